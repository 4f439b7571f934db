# SIMULATION
# The reset check runs in poppy, in four states. The scan shift runs the netlist in Verilator, with
# cell models built from Liberty and our own model of the clock gate, which Liberty leaves out.
POPPY ?= poppy
VERILATOR ?= verilator
YOSYS ?= yosys
SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD := $(SIM_ROOT)/build/verif
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAM_MODELS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
SIM_CELL_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_CELL_LIBERTY := $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SIM_SRAM_LIBERTY := $(SIM_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: xcheck scan-shift long-runs

# An include must not take the default goal from the Makefile that includes it.
SIM_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# UNKNOWN OUTPUTS AFTER RESET
# XCHECK_RTL may name another copy of the RTL, to see the check fail on it.
XCHECK_DIR ?= $(SIM_BUILD)/xcheck
XCHECK_RTL ?= $(sort $(wildcard $(SIM_ROOT)/rtl/*.sv))

xcheck:
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	printf '%s\n' +define+FUNCTIONAL $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(XCHECK_RTL) \
		$(SIM_ROOT)/tb/reset_x_tb.sv > $(XCHECK_DIR)/files.f
	cd $(XCHECK_DIR) && for order in ring engine; do \
		$(POPPY) sim -f files.f --timescale 1ns/1ps --top reset_x_tb --seed 1 $$([ $$order = engine ] && echo +engine_first) \
			> sim_$$order.log 2>&1; echo "exit $$?" >> sim_$$order.log; grep -E 'ERROR|XCHECK|reset X' sim_$$order.log; \
	done; \
	[ "$$(cat sim_ring.log sim_engine.log | grep -c -e '^XCHECK PASS' -e '^exit 0')" -eq 4 ]

# LONG BENCH RUNS
# Runs of the top-level bench too long for the sign-off's list, built by poppy's Verilator interface.
# saturation_grid saturates every accumulator of a 256-cell grid, which gives the largest noise sum.
# LONG_RTL and LONG_TB may name other copies of the RTL and the bench.
LONG_DIR ?= $(SIM_BUILD)/long
LONG_RTL ?= $(sort $(wildcard $(SIM_ROOT)/rtl/*.sv))
LONG_TB ?= $(SIM_ROOT)/tb/altair_bse_tb.sv
LONG_RUNS := saturation_grid

long-runs:
	rm -rf $(LONG_DIR) && mkdir -p $(LONG_DIR)
	$(POPPY) verilate --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module altair_bse_tb --Mdir $(LONG_DIR)/obj -o bench $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) \
		$(LONG_RTL) $(LONG_TB) > $(LONG_DIR)/build.log 2>&1 || { tail -20 $(LONG_DIR)/build.log; exit 1; }
	cd $(SIM_ROOT) && for run in $(LONG_RUNS); do \
		timeout 900 $(LONG_DIR)/obj/bench +test=$$run +period_ns=8.333 > $(LONG_DIR)/$$run.log 2>&1; \
		echo "exit $$?" >> $(LONG_DIR)/$$run.log; grep -E '^(BENCH|ERROR|exit)' $(LONG_DIR)/$$run.log | head -12; \
	done; \
	for run in $(LONG_RUNS); do \
		grep -q '^BENCH FAIL' $(LONG_DIR)/$$run.log && exit 1; \
		[ "$$(grep -v '^exit' $(LONG_DIR)/$$run.log | grep -v '^- ' | tail -1)" = "BENCH PASS" ] || exit 1; \
		grep -qx 'exit 0' $(LONG_DIR)/$$run.log || exit 1; \
	done; echo "long runs passed: $(LONG_RUNS)"

# SCAN SHIFT
# The latest netlist of the flow, copied first so that a run of the flow can't change it midway.
SCAN_DIR ?= $(SIM_BUILD)/scan
SCAN_RESULTS ?= $(SIM_ROOT)/build/flow/results/ihp-sg13g2/altair_bse/base
SCAN_NETLIST ?= $(firstword $(foreach stage,6_final 5_route 4_cts 3_place,$(wildcard $(SCAN_RESULTS)/$(stage).v)))

scan-shift:
	@[ -n "$(SCAN_NETLIST)" ] || { echo "scan-shift: no netlist in $(SCAN_RESULTS)"; exit 1; }
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	$(YOSYS) -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(SIM_CELL_LIBERTY); write_verilog -noattr $(SCAN_DIR)/cells.v"
	python3 $(SIM_ROOT)/scripts/scan_chains.py $(SCAN_DIR)/netlist.v --liberty $(SIM_CELL_LIBERTY) \
		--liberty $(SIM_SRAM_LIBERTY) --args $(SCAN_DIR)/chains.args > $(SCAN_DIR)/chains.txt; \
		echo $$? > $(SCAN_DIR)/chains.status; cat $(SCAN_DIR)/chains.txt
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique -j 8 \
		--Mdir $(SCAN_DIR)/obj --top-module scan_shift_tb -o scan_shift_tb $(SCAN_DIR)/cells.v \
		$(SIM_ROOT)/tb/clock_gate_cell.sv $(SIM_SRAM_MODELS) $(SCAN_DIR)/netlist.v $(SIM_ROOT)/tb/scan_shift_tb.sv \
		> $(SCAN_DIR)/build.log 2>&1 || { tail -20 $(SCAN_DIR)/build.log; exit 1; }
	$(SCAN_DIR)/obj/scan_shift_tb +verilator+rand+reset+2 +verilator+seed+1 $$(cat $(SCAN_DIR)/chains.args) \
		> $(SCAN_DIR)/sim.log 2>&1; cat $(SCAN_DIR)/sim.log | grep -v '^-'; \
		[ "$$(cat $(SCAN_DIR)/chains.status)" -eq 0 ] && [ "$$(grep -c '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log)" -eq 1 ]

.DEFAULT_GOAL := $(SIM_DEFAULT_GOAL)
