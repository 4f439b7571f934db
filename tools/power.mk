# MACRO ENABLE COUNTS
# The workload run of the locked bench on a copy of the RTL, with verif/enable_count.sv bound into each
# macro wrapper, counts the edges at which each macro is enabled. COUNT_RTL names the copy.
COUNT_DIR ?= $(SIM_BUILD)/enable_count
COUNT_RTL ?= $(sort $(wildcard $(SIM_ROOT)/rtl/*.sv))
COUNT_TB ?= $(SIM_ROOT)/tb/altair_bse_tb.sv

.PHONY: enable-count

enable-count:
	rm -rf $(COUNT_DIR) && mkdir -p $(COUNT_DIR)
	$(POPPY) verilate --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module altair_bse_tb --Mdir $(COUNT_DIR)/obj -o bench $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) \
		$(COUNT_RTL) $(COUNT_TB) $(SIM_ROOT)/verif/enable_count.sv > $(COUNT_DIR)/build.log 2>&1 \
		|| { tail -20 $(COUNT_DIR)/build.log; exit 1; }
	cd $(SIM_ROOT) && timeout 300 $(COUNT_DIR)/obj/bench +test=workload +period_ns=8.333 > $(COUNT_DIR)/workload.log 2>&1
	grep -E '^(ENABLES|BENCH)' $(COUNT_DIR)/workload.log
	[ "$$(grep -c '^ENABLES' $(COUNT_DIR)/workload.log)" -eq 8 ] && grep -qx 'BENCH PASS' $(COUNT_DIR)/workload.log
