# RING RESET CASE ON A NETLIST
# The bench's ring_reset_update case alone on a routed netlist, built by poppy's Verilator interface with
# cell models from Liberty and our own model of the clock gate, as for the lockstep check. Registers
# start from random values. RR_NETLIST names the final netlist, RR_TB the bench that holds the case,
# RR_DIR the work folder and RR_PERIOD the clk period in ns. The netlist is copied first so that a run of
# the flow can't change it midway.
RR_PERIOD ?= 8.333
RR_WORK = $(abspath $(RR_DIR))

.PHONY: ring-reset-netlist

# An include must not take the default goal from the Makefile that includes it.
RR_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# The run passes on exit 0 with the case's summary, BENCH PASS as its last line before the simulator's
# own lines, and no BENCH FAIL. A missing or cut log fails.
ring-reset-netlist:
	@[ -n "$(RR_NETLIST)" ] && [ -n "$(RR_TB)" ] && [ -n "$(RR_DIR)" ] \
		|| { echo "$@: set RR_NETLIST, RR_TB and RR_DIR"; exit 1; }
	@[ -f "$(RR_NETLIST)" ] || { echo "$@: $(RR_NETLIST) is missing"; exit 1; }
	@[ -f "$(RR_TB)" ] || { echo "$@: $(RR_TB) is missing"; exit 1; }
	rm -rf $(RR_WORK) && mkdir -p $(RR_WORK)
	cp $(RR_NETLIST) $(RR_WORK)/netlist.v
	$(YOSYS) -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(SIM_CELL_LIBERTY); \
		write_verilog -noattr $(RR_WORK)/cells.v"
	$(POPPY) verilate --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique --top-module altair_bse_tb \
		--Mdir $(RR_WORK)/obj -o bench $(RR_WORK)/cells.v $(ROOT)/tb/clock_gate_cell.sv $(SIM_SRAM_MODELS) \
		$(RR_WORK)/netlist.v $(abspath $(RR_TB)) > $(RR_WORK)/build.log 2>&1 || { tail -20 $(RR_WORK)/build.log; exit 1; }
	cd $(ROOT) && timeout 900 $(RR_WORK)/obj/bench +verilator+rand+reset+2 +verilator+seed+1 +test=ring_reset_update \
		+period_ns=$(RR_PERIOD) > $(RR_WORK)/sim.log 2>&1; echo "exit $$?" >> $(RR_WORK)/sim.log
	grep -E '^(ring_reset_update|BENCH|exit)' $(RR_WORK)/sim.log
	! grep -q '^BENCH FAIL' $(RR_WORK)/sim.log
	grep -q '^ring_reset_update: [0-9]* cases' $(RR_WORK)/sim.log
	[ "$$(grep -v -e '^exit' -e '^- ' $(RR_WORK)/sim.log | tail -1)" = "BENCH PASS" ]
	grep -qx 'exit 0' $(RR_WORK)/sim.log

.DEFAULT_GOAL := $(RR_DEFAULT_GOAL)
