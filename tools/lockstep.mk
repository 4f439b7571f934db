# LOCKSTEP CHECK OF RELEASE 1.1 AGAINST RELEASE 1.2
# Release 1.1's RTL, with every module renamed, runs beside release 1.2's RTL or netlist, built by
# poppy's Verilator interface. Registers start from random values. LOCKSTEP_SEED, when set, replaces
# the bench's own seed of the random stimulus.
LOCKSTEP := $(ROOT)/build/lockstep
LOCKSTEP_NETLIST ?= $(BUILD)/results/ihp-sg13g2/altair_bse/eco_1_2/6_final.v
LOCKSTEP_NETLIST_DIR ?= $(LOCKSTEP)/netlist
LOCKSTEP_FAULTS := lane2_low_only write_enable_next_cell
LOCKSTEP_SEED ?=
LOCKSTEP_OPTIONS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique --top-module lockstep_tb
LOCKSTEP_RUN_OPTIONS := +verilator+rand+reset+2 +verilator+seed+1 $(if $(LOCKSTEP_SEED),+seed=$(LOCKSTEP_SEED)) \
	+workload=$(ROOT)/tests/cases/workload_stimulus.hex

.PHONY: lockstep lockstep-netlist lockstep-faults

# $(1) work folder, $(2) release 1.2's sources and the models they need, $(3) further options
define lockstep_build
rm -rf $(1) && mkdir -p $(1)
python3 $(ROOT)/scripts/lockstep_rename.py --prefix r11_ --out $(1)/r11 $(ECO_RTL_FILES) > $(1)/r11.f
$(POPPY) verilate $(LOCKSTEP_OPTIONS) $(3) --Mdir $(1)/obj -o lockstep $(2) $$(cat $(1)/r11.f) \
	$(ROOT)/verif/lockstep_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# A run that times out or crashes leaves no pass line.
define lockstep_simulate
cd $(ROOT) && timeout 1800 $(1)/obj/lockstep $(LOCKSTEP_RUN_OPTIONS) > $(1)/sim.log 2>&1; echo "exit $$?" >> $(1)/sim.log
grep -E '^(LOCKSTEP|exit)' $(1)/sim.log
endef

# Only one line LOCKSTEP PASS, no LOCKSTEP FAIL and a zero exit pass.
define lockstep_passed
[ "$$(grep -c '^LOCKSTEP PASS$$' $(1)/sim.log)" -eq 1 ] && ! grep -q '^LOCKSTEP FAIL' $(1)/sim.log && \
	grep -qx 'exit 0' $(1)/sim.log
endef

# RTL AGAINST RTL
lockstep: $(ECO_SRC)/.patched $(P12_SRC)/.patched
	$(call lockstep_build,$(LOCKSTEP)/rtl,$(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(P12_RTL_FILES),)
	$(call lockstep_simulate,$(LOCKSTEP)/rtl)
	$(call lockstep_passed,$(LOCKSTEP)/rtl)

# RTL AGAINST THE NETLIST
# Cell models come from Liberty, with our own model of the clock gate, as for the scan shift. The
# netlist is copied first so that a run of the flow can't change it midway. Scan stays off.
lockstep-netlist: $(ECO_SRC)/.patched
	@[ -f "$(LOCKSTEP_NETLIST)" ] || { echo "lockstep-netlist: $(LOCKSTEP_NETLIST) is missing"; exit 1; }
	rm -rf $(LOCKSTEP_NETLIST_DIR)_models && mkdir -p $(LOCKSTEP_NETLIST_DIR)_models
	cp $(LOCKSTEP_NETLIST) $(LOCKSTEP_NETLIST_DIR)_models/netlist.v
	$(YOSYS) -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(SIM_CELL_LIBERTY); \
		write_verilog -noattr $(LOCKSTEP_NETLIST_DIR)_models/cells.v"
	$(call lockstep_build,$(LOCKSTEP_NETLIST_DIR),$(LOCKSTEP_NETLIST_DIR)_models/cells.v $(ROOT)/tb/clock_gate_cell.sv \
		$(SIM_SRAM_MODELS) $(LOCKSTEP_NETLIST_DIR)_models/netlist.v,-DLOCKSTEP_NETLIST)
	$(call lockstep_simulate,$(LOCKSTEP_NETLIST_DIR))
	$(call lockstep_passed,$(LOCKSTEP_NETLIST_DIR))

# PLANTED FAULTS
# Each fault patch edits a copy of eco/rtl_1_2.patch. The faulty release 1.2 is built from the frozen
# sources and the three patches in a folder of its own, and the check must fail on it with at least
# one enable mismatch and no error of the bench itself.
LOCKSTEP_FAULT_RTL = $(patsubst rtl/%,$(LOCKSTEP)/fault_$(1)/src/rtl/%,$(RTL_FILES))

.PRECIOUS: $(LOCKSTEP)/fault_%/src/.patched

$(LOCKSTEP)/fault_%/src/.patched: eco/faults/%.patch $(P12_PATCHES) $(RTL_FILES) tb/altair_bse_tb.sv
	rm -rf $(LOCKSTEP)/fault_$* && mkdir -p $(LOCKSTEP)/fault_$*/eco_copy $(LOCKSTEP)/fault_$*/src
	cp -r eco $(LOCKSTEP)/fault_$*/eco_copy/
	patch -d $(LOCKSTEP)/fault_$*/eco_copy -p1 --no-backup-if-mismatch -s < $(ROOT)/eco/faults/$*.patch
	cp -r rtl tb $(LOCKSTEP)/fault_$*/src/
	$(foreach patch,$(P12_PATCHES),patch -d $(LOCKSTEP)/fault_$*/src -p1 --no-backup-if-mismatch -s \
		< $(LOCKSTEP)/fault_$*/eco_copy/$(patch) &&) true
	touch $@

$(LOCKSTEP)/fault_%/check/sim.log: $(LOCKSTEP)/fault_%/src/.patched $(ECO_SRC)/.patched FORCE
	$(call lockstep_build,$(LOCKSTEP)/fault_$*/check,$(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(call LOCKSTEP_FAULT_RTL,$*),)
	$(call lockstep_simulate,$(LOCKSTEP)/fault_$*/check)

lockstep-faults: $(foreach fault,$(LOCKSTEP_FAULTS),$(LOCKSTEP)/fault_$(fault)/check/sim.log)
	@for fault in $(LOCKSTEP_FAULTS); do \
		log=$(LOCKSTEP)/fault_$$fault/check/sim.log; \
		counts=$$(sed -n 's/^LOCKSTEP mismatches: ports \([0-9]*\), memory \([0-9]*\), enables \([0-9]*\), bench \([0-9]*\)$$/\1 \2 \3 \4/p' $$log); \
		set -- $$counts; \
		if [ $$# -ne 4 ]; then echo "lockstep-faults: $$fault: the check did not finish"; exit 1; fi; \
		if grep -q '^LOCKSTEP PASS' $$log || grep -qx 'exit 0' $$log; then echo "lockstep-faults: $$fault: the check passed"; exit 1; fi; \
		if [ $$4 -ne 0 ]; then echo "lockstep-faults: $$fault: the bench itself failed"; exit 1; fi; \
		if [ $$3 -eq 0 ]; then echo "lockstep-faults: $$fault: no enable mismatch"; exit 1; fi; \
		echo "lockstep-faults: $$fault caught: enables $$3, memory $$2, ports $$1"; \
	done
