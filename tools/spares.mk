# SPARE ADEQUACY
# Two changed cones of the earlier releases are cut out of their final netlists, mapped by gatesyn onto
# the combinational spare masters of release 1.3 alone, proved equal to the cut-out cones by eqcheck,
# and bound to the nearest free spares. spare-adequacy binds against release 1.3's layout (SPARE_LIST,
# SPARE_DEF), spare-adequacy-plan against the plan, with every spare at its cluster's centre and the
# outside pins where release 1.2's layout has them.
ADEQUACY_DIR ?= $(ROOT)/build/eco_1_3/adequacy
SPARE_PLAN ?= $(ROOT)/build/eco_1_3/spare_plan.json
SPARE_LIST ?= $(BUILD)/results/ihp-sg13g2/altair_bse/eco_1_3/spares.txt
SPARE_DEF ?= $(BUILD)/results/ihp-sg13g2/altair_bse/eco_1_3/6_final.def
SPARE_PLAN_DEF ?= $(BUILD)/results/ihp-sg13g2/altair_bse/eco_1_2/6_final.def
SPARE_LIMIT_UM ?= 150
SPARE_THREADS ?= 4

SPARE_SCRIPT = python3 $(ROOT)/scripts/spare_adequacy.py
SPARE_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_LEFS = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef

# CONES
# Release 1.1's cone is every cell that its ECO added. Slice 0's cone of release 1.2 is group 0's cells
# and the feed and repair buffers that only group 0 drives or reads; the feeds shared with the other
# groups stay outside, so their outputs are inputs of the cone.
SPARE_CONES := cone_1_1 cone_1_2_g0
SPARE_CONE_cone_1_1 = --netlist $(ECO_RESULTS)/6_final.v --cones $(ECO_CONES)
SPARE_CONE_cone_1_2_g0 = --netlist $(P12_RESULTS)/6_final.v --cones $(P12_CONES) --select 'p12_g0_.*' \
	--serving 'p12_(feed|repair)_.*'

.PHONY: spare-masters $(SPARE_CONES:%=spare-cone-%) spare-cones spare-adequacy spare-adequacy-plan

# Without a clock the mapping is for area; effort max gave slice 0's cone 27 cells against 34.
# $(1) cone
define spare_cone
$(SPARE_SCRIPT) extract $(SPARE_CONE_$(1)) --liberty $(SPARE_LIB) $(SPARE_LEFS) --module $(1) \
	--out $(ADEQUACY_DIR)/$(1)
$(GATESYN) --top $(1) --lib $(SPARE_LIB) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(sed 's/^/--dont-use /' $(ADEQUACY_DIR)/barred.txt) \
	--effort max --threads $(SPARE_THREADS) --stat $(ADEQUACY_DIR)/$(1)/mapped_cells.txt \
	-o $(ADEQUACY_DIR)/$(1)/$(1)_mapped.v $(ADEQUACY_DIR)/$(1)/$(1)_logic.v > $(ADEQUACY_DIR)/$(1)/map.log 2>&1 \
	|| { tail -20 $(ADEQUACY_DIR)/$(1)/map.log; exit 1; }
rm -rf $(ADEQUACY_DIR)/$(1)/equivalence && mkdir -p $(ADEQUACY_DIR)/$(1)/equivalence/in
cp $(ADEQUACY_DIR)/$(1)/$(1).v $(ADEQUACY_DIR)/$(1)/$(1)_mapped.v $(ADEQUACY_DIR)/$(1)/equivalence/in/
cd $$(realpath $(ADEQUACY_DIR)/$(1)/equivalence) && $(EQCHECK) in/$(1).v in/$(1)_mapped.v --top $(1) \
	--lib $(SPARE_LIB) --paired --threads $(SPARE_THREADS) --wall 600 --report report.json --log eqcheck.log \
	> eqcheck.out 2>&1; echo $$? > exit_code
sed -n '/^[A-Z]/{s/^/$(1): /p;q}' $(ADEQUACY_DIR)/$(1)/equivalence/eqcheck.out
[ "$$(cat $(ADEQUACY_DIR)/$(1)/equivalence/exit_code)" -eq 0 ]
endef

# The spare masters are the plan's combinational cells; every other cell of the library is barred.
spare-masters:
	mkdir -p $(ADEQUACY_DIR)
	$(SPARE_SCRIPT) masters --plan $(SPARE_PLAN) --liberty $(SPARE_LIB) > $(ADEQUACY_DIR)/masters.txt
	$(SPARE_SCRIPT) masters --plan $(SPARE_PLAN) --liberty $(SPARE_LIB) --others > $(ADEQUACY_DIR)/barred.txt

$(SPARE_CONES:%=spare-cone-%): spare-cone-%: spare-masters
	$(call spare_cone,$*)

spare-cones: $(SPARE_CONES:%=spare-cone-%)

# $(1) source of the spares, $(2) layout of the outside pins, $(3) name of the report
define spare_report
$(SPARE_SCRIPT) report $(foreach cone,$(SPARE_CONES),--cone $(ADEQUACY_DIR)/$(cone)/$(cone)_ports.json \
	$(ADEQUACY_DIR)/$(cone)/$(cone)_mapped.v) $(1) --def $(2) --masters $(ADEQUACY_DIR)/masters.txt \
	--liberty $(SPARE_LIB) $(SPARE_LEFS) --limit-um $(SPARE_LIMIT_UM) \
	--json $(ADEQUACY_DIR)/$(3).json --text $(ADEQUACY_DIR)/$(3).txt
endef

spare-adequacy: spare-cones
	$(call spare_report,--spares $(SPARE_LIST),$(SPARE_DEF),adequacy)

spare-adequacy-plan: spare-cones
	$(call spare_report,--plan $(SPARE_PLAN),$(SPARE_PLAN_DEF),adequacy_plan)

# FIX CONE
# A fix's cone (FIX_SOURCE, module FIX_MODULE) mapped by gatesyn onto the combinational spare masters
# alone, and the mapping proved equal to the source by eqcheck. spare-fix-cone-fault proves a copy of
# that mapping with two inputs of its first a21oi swapped, which must fail; it leaves the mapping as
# it is, so that nothing built from it goes stale.
FIX_DIR ?= $(ROOT)/build/eco_1_4/fix
FIX_SOURCE ?= eco/fix_1_4.v
FIX_MODULE ?= fix_1_4

.PHONY: spare-fix-cone spare-fix-cone-fault

# $(1) folder, $(2) mapped netlist
define fix_prove
rm -rf $(1) && mkdir -p $(1)/in
cp $(FIX_SOURCE) $(2) $(1)/in/
cd $$(realpath $(1)) && $(EQCHECK) in/$(notdir $(FIX_SOURCE)) in/$(notdir $(2)) --top $(FIX_MODULE) --lib $(SPARE_LIB) \
	--paired --threads $(SPARE_THREADS) --wall 600 --report report.json --log eqcheck.log > eqcheck.out 2>&1; \
	echo $$? > exit_code
sed -n '/^[A-Z]/{s/^/$(FIX_MODULE): /p;q}' $(1)/eqcheck.out
endef

spare-fix-cone:
	$(MAKE) --no-print-directory spare-masters ADEQUACY_DIR=$(FIX_DIR)
	$(GATESYN) --top $(FIX_MODULE) --lib $(SPARE_LIB) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(sed 's/^/--dont-use /' $(FIX_DIR)/barred.txt) \
		--effort max --threads $(SPARE_THREADS) --stat $(FIX_DIR)/mapped_cells.txt \
		-o $(FIX_DIR)/$(FIX_MODULE)_mapped.v $(FIX_SOURCE) > $(FIX_DIR)/map.log 2>&1 \
		|| { tail -20 $(FIX_DIR)/map.log; exit 1; }
	$(call fix_prove,$(FIX_DIR)/equivalence,$(FIX_DIR)/$(FIX_MODULE)_mapped.v)
	[ "$$(cat $(FIX_DIR)/equivalence/exit_code)" -eq 0 ]

spare-fix-cone-fault:
	@[ -f $(FIX_DIR)/$(FIX_MODULE)_mapped.v ] || { echo "spare-fix-cone-fault: run spare-fix-cone first"; exit 1; }
	mkdir -p $(FIX_DIR)/fault
	awk '/sg13g2_a21oi_1/ && !done { inside = 1 } inside && /\.A1\(/ { sub(/\.A1\(/, ".B1_("); } \
		inside && /\.B1\(/ && !/B1_/ { sub(/\.B1\(/, ".A1("); } inside && /\);/ { inside = 0; done = 1 } \
		{ sub(/\.B1_\(/, ".B1("); print }' $(FIX_DIR)/$(FIX_MODULE)_mapped.v > $(FIX_DIR)/fault/$(FIX_MODULE)_mapped.v
	! cmp -s $(FIX_DIR)/$(FIX_MODULE)_mapped.v $(FIX_DIR)/fault/$(FIX_MODULE)_mapped.v
	$(call fix_prove,$(FIX_DIR)/fault/equivalence,$(FIX_DIR)/fault/$(FIX_MODULE)_mapped.v)
	[ "$$(cat $(FIX_DIR)/fault/equivalence/exit_code)" -ne 0 ]
	@echo "spare-fix-cone-fault: the proof fails on the copy with swapped inputs"

# A cone without an a21oi: spare-fix-cone-swap proves a copy of the mapping whose first nand2 is a nor2,
# which must fail.
.PHONY: spare-fix-cone-swap

spare-fix-cone-swap:
	@[ -f $(FIX_DIR)/$(FIX_MODULE)_mapped.v ] || { echo "spare-fix-cone-swap: run spare-fix-cone first"; exit 1; }
	mkdir -p $(FIX_DIR)/swap
	awk '/sg13g2_nand2_1/ && !done { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' \
		$(FIX_DIR)/$(FIX_MODULE)_mapped.v > $(FIX_DIR)/swap/$(FIX_MODULE)_mapped.v
	! cmp -s $(FIX_DIR)/$(FIX_MODULE)_mapped.v $(FIX_DIR)/swap/$(FIX_MODULE)_mapped.v
	$(call fix_prove,$(FIX_DIR)/swap/equivalence,$(FIX_DIR)/swap/$(FIX_MODULE)_mapped.v)
	[ "$$(cat $(FIX_DIR)/swap/equivalence/exit_code)" -ne 0 ]
	@echo "spare-fix-cone-swap: the proof fails on the copy with a nor2 for the first nand2"
