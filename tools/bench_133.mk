# BENCH OF THE 133 MHZ GRADE ON RELEASE 1.4'S RTL
# Release 1.4's patched sources and grade/tb_133.patch in a copy, and every run of grade/design_133.json
# with +period_ns of its first clock added last, as sign-off runs them. poppy's Verilator interface
# builds the bench.
BENCH133_DIR ?= $(ROOT)/build/grade_133/bench
BENCH133_JOBS ?= 2
BENCH133_PATCHES = $(P14_PATCHES) grade/tb_133.patch

.PHONY: bench-133 bench-133-fault

# $(1) work folder, $(2) patches applied to the copy in their order
define bench_133_build
rm -rf $(1) && mkdir -p $(1)/src
cp -r $(ROOT)/rtl $(ROOT)/tb $(1)/src/
$(foreach patch,$(2),patch -d $(1)/src -p1 --no-backup-if-mismatch -s < $(abspath $(patch)) &&) true
$(POPPY) verilate --binary --timing -j $(BENCH133_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--top-module altair_bse_tb --Mdir $(1)/obj -o bench $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) \
	$(patsubst rtl/%,$(1)/src/rtl/%,$(RTL_FILES)) $(1)/src/tb/altair_bse_tb.sv > $(1)/build.log 2>&1 \
	|| { tail -20 $(1)/build.log; exit 1; }
endef

# One log a run, named after its plusargs. A run passes on exit 0 with BENCH PASS as its last line
# before the simulator's own lines, and no BENCH FAIL. runs.txt holds a line for each.
define bench_133_simulate
python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); period = design["clocks"][0]["period_ns"]; \
	print("\n".join(f"{args} +period_ns={period}" for args in design["bench"]["plusargs"]))' \
	$(ROOT)/grade/design_133.json > $(1)/runs.list
[ -s $(1)/runs.list ]
cd $(ROOT) && while read -r args; do \
	log=$(1)/$$(echo $$args | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g').log; \
	timeout 120 $(1)/obj/bench $$args > $$log 2>&1; echo "exit $$?" >> $$log; \
	if grep -qx 'exit 0' $$log && ! grep -q '^BENCH FAIL' $$log \
		&& [ "$$(grep -v -e '^exit' -e '^- ' $$log | tail -1)" = "BENCH PASS" ]; then result=pass; else result=FAIL; fi; \
	printf '%-28s %-4s %s\n' "$$(basename $$log .log)" $$result "$$(grep -m1 '^waited:' $$log)"; \
done < $(1)/runs.list | tee $(1)/runs.txt
[ "$$(wc -l < $(1)/runs.txt)" -eq "$$(wc -l < $(1)/runs.list)" ]
endef

bench-133:
	$(call bench_133_build,$(BENCH133_DIR)/rtl,$(BENCH133_PATCHES))
	$(call bench_133_simulate,$(BENCH133_DIR)/rtl)
	! grep -q ' FAIL ' $(BENCH133_DIR)/rtl/runs.txt

# Release 1.4's planted fault, the flag sampled when the dump becomes due. backpressure must fail, and
# each random run must fail in its second part alone, random_held, whose winner words wait across a dump.
BENCH133_FAULT ?= eco/faults/waited_at_due.patch

bench-133-fault:
	rm -rf $(BENCH133_DIR)/fault && mkdir -p $(BENCH133_DIR)/fault/eco
	cp eco/rtl_1_4.patch $(BENCH133_DIR)/fault/eco/
	patch -d $(BENCH133_DIR)/fault -p1 --no-backup-if-mismatch -s < $(BENCH133_FAULT)
	$(call bench_133_build,$(BENCH133_DIR)/fault/bench,$(patsubst eco/rtl_1_4.patch,$(BENCH133_DIR)/fault/eco/rtl_1_4.patch,$(BENCH133_PATCHES)))
	$(call bench_133_simulate,$(BENCH133_DIR)/fault/bench)
	grep -q '^test=backpressure  *FAIL ' $(BENCH133_DIR)/fault/bench/runs.txt
	for seed in 1 2 19; do \
		log=$(BENCH133_DIR)/fault/bench/test=random,seed=$$seed.log; \
		awk '/^random_held: starts/ { held = 1 } /^ERROR/ { if (held) late++; else early++ } \
			END { exit !(late > 0 && early == 0) }' $$log \
			|| { echo "random seed $$seed: no error, or an error before random_held"; exit 1; }; \
		echo "random seed $$seed: $$(grep -c '^ERROR' $$log) error lines, all in random_held"; \
	done
