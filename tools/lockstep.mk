# LOCKSTEP CHECKS
# Release 1.1's RTL, with every module renamed, runs beside release 1.2's RTL or netlist, and release
# 1.3's RTL beside release 1.4's, built by poppy's Verilator interface. Registers start from random
# values. LOCKSTEP_SEED, when set, replaces the bench's own seed of the random stimulus.
LOCKSTEP := $(ROOT)/build/lockstep
LOCKSTEP_NETLIST ?= $(BUILD)/results/ihp-sg13g2/altair_bse/eco_1_2/6_final.v
LOCKSTEP_NETLIST_DIR ?= $(LOCKSTEP)/netlist
LOCKSTEP_FAULTS := lane2_low_only write_enable_next_cell
LOCKSTEP_SEED ?=
LOCKSTEP_OPTIONS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique --top-module lockstep_tb
LOCKSTEP_RUN_OPTIONS := +verilator+rand+reset+2 +verilator+seed+1 $(if $(LOCKSTEP_SEED),+seed=$(LOCKSTEP_SEED)) \
	+workload=$(ROOT)/tests/cases/workload_stimulus.hex

.PHONY: lockstep lockstep-netlist lockstep-faults p14-lockstep p14-lockstep-netlist p14-lockstep-unmasked

# $(1) work folder, $(2) the design's sources and the models they need, $(3) further options,
# $(4) the reference's sources and $(5) their module prefix, release 1.1's and r11_ when left out
define lockstep_build
rm -rf $(1) && mkdir -p $(1)
python3 $(ROOT)/scripts/lockstep_rename.py --prefix $(or $(5),r11_) --out $(1)/reference \
	$(or $(4),$(ECO_RTL_FILES)) > $(1)/reference.f
$(POPPY) verilate $(LOCKSTEP_OPTIONS) $(3) --Mdir $(1)/obj -o lockstep $(2) $$(cat $(1)/reference.f) \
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

# $(1) netlist, $(2) work folder
define lockstep_netlist_models
@[ -f "$(1)" ] || { echo "$@: $(1) is missing"; exit 1; }
rm -rf $(2)_models && mkdir -p $(2)_models
cp $(1) $(2)_models/netlist.v
$(YOSYS) -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(SIM_CELL_LIBERTY); \
	write_verilog -noattr $(2)_models/cells.v"
endef

# the design's sources for lockstep_build, $(1) work folder
LOCKSTEP_NETLIST_SOURCES = $(1)_models/cells.v $(ROOT)/tb/clock_gate_cell.sv $(SIM_SRAM_MODELS) $(1)_models/netlist.v

lockstep-netlist: $(ECO_SRC)/.patched
	$(call lockstep_netlist_models,$(LOCKSTEP_NETLIST),$(LOCKSTEP_NETLIST_DIR))
	$(call lockstep_build,$(LOCKSTEP_NETLIST_DIR),$(call LOCKSTEP_NETLIST_SOURCES,$(LOCKSTEP_NETLIST_DIR)),-DLOCKSTEP_NETLIST)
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

# RELEASE 1.3 AGAINST RELEASE 1.4
# Release 1.3's sources are release 1.2's. Release 1.4 sets bit 37 of a winner word where release 1.3
# reads 0, so that bit of winner words is left out (LOCKSTEP_WAITED) and the words in which it differs
# are counted; the run fails when there are none. p14-lockstep-unmasked compares the bit as well and
# must fail on it alone.
P14_LOCKSTEP := $(P14)/lockstep
P14_LOCKSTEP_NETLIST := $(P14_RESULTS)/6_final.v
P14_LOCKSTEP_DESIGN := $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(P14_RTL_FILES)
P14_LOCKSTEP_OPTIONS := -DLOCKSTEP_REFERENCE_1_3 -DLOCKSTEP_WAITED

p14-lockstep: $(P12_SRC)/.patched $(P14_SRC)/.patched
	$(call lockstep_build,$(P14_LOCKSTEP)/rtl,$(P14_LOCKSTEP_DESIGN),$(P14_LOCKSTEP_OPTIONS),$(P12_RTL_FILES),r13_)
	$(call lockstep_simulate,$(P14_LOCKSTEP)/rtl)
	$(call lockstep_passed,$(P14_LOCKSTEP)/rtl)

p14-lockstep-netlist: $(P12_SRC)/.patched $(P14_GDS)
	$(call lockstep_netlist_models,$(P14_LOCKSTEP_NETLIST),$(P14_LOCKSTEP)/netlist)
	$(call lockstep_build,$(P14_LOCKSTEP)/netlist,$(call LOCKSTEP_NETLIST_SOURCES,$(P14_LOCKSTEP)/netlist),-DLOCKSTEP_NETLIST \
		$(P14_LOCKSTEP_OPTIONS),$(P12_RTL_FILES),r13_)
	$(call lockstep_simulate,$(P14_LOCKSTEP)/netlist)
	$(call lockstep_passed,$(P14_LOCKSTEP)/netlist)

# Every other comparison must hold, and each mismatch shown must be res_data differing in bit 37
# alone (hex digit 7 of 16, its bit 1).
p14-lockstep-unmasked: $(P12_SRC)/.patched $(P14_SRC)/.patched
	$(call lockstep_build,$(P14_LOCKSTEP)/unmasked,$(P14_LOCKSTEP_DESIGN),-DLOCKSTEP_REFERENCE_1_3,$(P12_RTL_FILES),r13_)
	$(call lockstep_simulate,$(P14_LOCKSTEP)/unmasked)
	@log=$(P14_LOCKSTEP)/unmasked/sim.log; \
	counts=$$(sed -n 's/^LOCKSTEP mismatches: ports \([0-9]*\), memory \([0-9]*\), enables \([0-9]*\), bench \([0-9]*\)$$/\1 \2 \3 \4/p' $$log); \
	set -- $$counts; \
	if [ $$# -ne 4 ]; then echo "$@: the check did not finish"; exit 1; fi; \
	if grep -q '^LOCKSTEP PASS' $$log || grep -qx 'exit 0' $$log; then echo "$@: the check passed"; exit 1; fi; \
	if [ $$1 -eq 0 ] || [ $$2 -ne 0 ] || [ $$3 -ne 0 ] || [ $$4 -ne 0 ]; then \
		echo "$@: ports $$1, memory $$2, enables $$3, bench $$4; port mismatches alone expected"; exit 1; fi; \
	awk '/^LOCKSTEP MISMATCH/ { shown++; a = $$9; b = $$11; \
		x = index("0123456789abcdef", substr(a, 7, 1)) - 1; y = index("0123456789abcdef", substr(b, 7, 1)) - 1; \
		if ($$3 != "ports:" || $$7 != "res_data" || substr(a, 1, 6) != substr(b, 1, 6) || substr(a, 8) != substr(b, 8) \
			|| int(x / 4) != int(y / 4) || x % 2 != y % 2 || x == y) other++ } \
		END { exit !(shown > 0 && other == 0) }' $$log \
		|| { echo "$@: a mismatch other than bit 37 of res_data"; exit 1; }; \
	echo "$@: fails on bit 37 of res_data alone, $$1 port cycles; $$(sed -n 's/^LOCKSTEP waited: //p' $$log)"

# RELEASE 1.4 AGAINST THE 133 MHZ GRADE
# The grade must match release 1.4 at every port in every cycle, so nothing is left out. The RTL run takes
# the grade's sources and the netlist run its final netlist.
G133_LOCKSTEP ?= $(G133)/lockstep
G133_LOCKSTEP_NETLIST = $(G133_FINAL)/6_final.v
G133_LOCKSTEP_OPTIONS := -DLOCKSTEP_REFERENCE_1_4
G133_LOCKSTEP_FAULT := hold_restart

.PHONY: g133-lockstep g133-lockstep-netlist g133-lockstep-fault

g133-lockstep: $(P14_SRC)/.patched $(G133_SRC)/.patched
	$(call lockstep_build,$(G133_LOCKSTEP)/rtl,$(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(G133_RTL_FILES), \
		$(G133_LOCKSTEP_OPTIONS),$(P14_RTL_FILES),r14_)
	$(call lockstep_simulate,$(G133_LOCKSTEP)/rtl)
	$(call lockstep_passed,$(G133_LOCKSTEP)/rtl)

g133-lockstep-netlist: $(P14_SRC)/.patched $(G133_GDS)
	$(call lockstep_netlist_models,$(G133_LOCKSTEP_NETLIST),$(G133_LOCKSTEP)/netlist)
	$(call lockstep_build,$(G133_LOCKSTEP)/netlist,$(call LOCKSTEP_NETLIST_SOURCES,$(G133_LOCKSTEP)/netlist),-DLOCKSTEP_NETLIST \
		$(G133_LOCKSTEP_OPTIONS),$(P14_RTL_FILES),r14_)
	$(call lockstep_simulate,$(G133_LOCKSTEP)/netlist)
	$(call lockstep_passed,$(G133_LOCKSTEP)/netlist)

# A copy of the grade's RTL in which an accumulator restarts from 1 after a scan, one bit off, must fail
# with a memory or port mismatch and no error of the bench itself.
g133-lockstep-fault: $(P14_SRC)/.patched $(G133_SRC)/.patched grade/faults/$(G133_LOCKSTEP_FAULT).patch
	rm -rf $(G133_LOCKSTEP)/fault && mkdir -p $(G133_LOCKSTEP)/fault/src/rtl
	cp $(G133_RTL_FILES) $(G133_LOCKSTEP)/fault/src/rtl/
	patch -d $(G133_LOCKSTEP)/fault/src -p1 --no-backup-if-mismatch -s < grade/faults/$(G133_LOCKSTEP_FAULT).patch
	$(call lockstep_build,$(G133_LOCKSTEP)/fault/check,$(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) \
		$(addprefix $(G133_LOCKSTEP)/fault/src/rtl/,$(notdir $(G133_RTL_FILES))),$(G133_LOCKSTEP_OPTIONS),$(P14_RTL_FILES),r14_)
	$(call lockstep_simulate,$(G133_LOCKSTEP)/fault/check)
	@log=$(G133_LOCKSTEP)/fault/check/sim.log; \
	counts=$$(sed -n 's/^LOCKSTEP mismatches: ports \([0-9]*\), memory \([0-9]*\), enables \([0-9]*\), bench \([0-9]*\)$$/\1 \2 \3 \4/p' $$log); \
	set -- $$counts; \
	if [ $$# -ne 4 ]; then echo "$@: the check did not finish"; exit 1; fi; \
	if grep -q '^LOCKSTEP PASS' $$log || grep -qx 'exit 0' $$log; then echo "$@: the check passed"; exit 1; fi; \
	if [ $$4 -ne 0 ]; then echo "$@: the bench itself failed"; exit 1; fi; \
	if [ $$1 -eq 0 ] && [ $$2 -eq 0 ]; then echo "$@: no port or memory mismatch"; exit 1; fi; \
	echo "$@: $(G133_LOCKSTEP_FAULT) caught: ports $$1, memory $$2, enables $$3"

# RELEASE 1.4 AGAINST RELEASES 1.5 AND 2.1
# Each fixed layout's final netlist beside release 1.4's RTL, with nothing left out: the fix changes
# only what follows an assertion of ring_rst_n just after an update, which these runs don't drive (the
# ring is reset once, at the start, with both resets).
P15_LOCKSTEP := $(P15)/lockstep
G21_LOCKSTEP := $(G21)/lockstep

.PHONY: p15-lockstep-netlist g21-lockstep-netlist

p15-lockstep-netlist: $(P14_SRC)/.patched $(P15_GDS)
	$(call lockstep_netlist_models,$(P15_RESULTS)/6_final.v,$(P15_LOCKSTEP)/netlist)
	$(call lockstep_build,$(P15_LOCKSTEP)/netlist,$(call LOCKSTEP_NETLIST_SOURCES,$(P15_LOCKSTEP)/netlist),-DLOCKSTEP_NETLIST \
		-DLOCKSTEP_REFERENCE_1_4,$(P14_RTL_FILES),r14_)
	$(call lockstep_simulate,$(P15_LOCKSTEP)/netlist)
	$(call lockstep_passed,$(P15_LOCKSTEP)/netlist)

g21-lockstep-netlist: $(P14_SRC)/.patched $(G21_GDS)
	$(call lockstep_netlist_models,$(G21_RESULTS)/6_final.v,$(G21_LOCKSTEP)/netlist)
	$(call lockstep_build,$(G21_LOCKSTEP)/netlist,$(call LOCKSTEP_NETLIST_SOURCES,$(G21_LOCKSTEP)/netlist),-DLOCKSTEP_NETLIST \
		-DLOCKSTEP_REFERENCE_1_4,$(P14_RTL_FILES),r14_)
	$(call lockstep_simulate,$(G21_LOCKSTEP)/netlist)
	$(call lockstep_passed,$(G21_LOCKSTEP)/netlist)

# The mutant that survives the sign-off's draw on releases 1.5 and 2.1 (read_accumulator stuck at 0 in
# the high macro's enable) planted in a copy of release 1.5's RTL must fail against release 1.4's RTL
# with enable mismatches alone: the lockstep bench checks each cell's enables against the plan's table.
P15_LOCKSTEP_MUTANT := high_enable_every_read

.PHONY: p15-lockstep-mutant

p15-lockstep-mutant: $(P14_SRC)/.patched $(P15_SRC)/.patched eco/faults/$(P15_LOCKSTEP_MUTANT).patch
	rm -rf $(P15_LOCKSTEP)/mutant && mkdir -p $(P15_LOCKSTEP)/mutant/src/rtl
	cp $(P15_RTL_FILES) $(P15_LOCKSTEP)/mutant/src/rtl/
	patch -d $(P15_LOCKSTEP)/mutant/src -p1 --no-backup-if-mismatch -s < eco/faults/$(P15_LOCKSTEP_MUTANT).patch
	$(call lockstep_build,$(P15_LOCKSTEP)/mutant/check,$(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) \
		$(addprefix $(P15_LOCKSTEP)/mutant/src/rtl/,$(notdir $(P15_RTL_FILES))),-DLOCKSTEP_REFERENCE_1_4,$(P14_RTL_FILES),r14_)
	$(call lockstep_simulate,$(P15_LOCKSTEP)/mutant/check)
	@log=$(P15_LOCKSTEP)/mutant/check/sim.log; \
	counts=$$(sed -n 's/^LOCKSTEP mismatches: ports \([0-9]*\), memory \([0-9]*\), enables \([0-9]*\), bench \([0-9]*\)$$/\1 \2 \3 \4/p' $$log); \
	set -- $$counts; \
	if [ $$# -ne 4 ]; then echo "$@: the check did not finish"; exit 1; fi; \
	if grep -q '^LOCKSTEP PASS' $$log || grep -qx 'exit 0' $$log; then echo "$@: the check passed"; exit 1; fi; \
	if [ $$3 -eq 0 ] || [ $$1 -ne 0 ] || [ $$2 -ne 0 ] || [ $$4 -ne 0 ]; then \
		echo "$@: ports $$1, memory $$2, enables $$3, bench $$4; enable mismatches alone expected"; exit 1; fi; \
	echo "$@: $(P15_LOCKSTEP_MUTANT) caught by $$3 enable mismatches, no port or memory mismatch"
