# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

# Reads RTL_FILES and the flow constraints, writes the netlist, reports and the equivalence reference into $(1).
synthesize = RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1

# LAYOUT
# The stock flow runs with the router in place of openroad. Its .odb files are the router's own, so
# other tools get DEF.
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_TOOL_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)
FLOW_TOOL = OPENROAD_EXE=$(LAYPNR)
layout_script = $(LAYPNR) -exit $(1)

# EQUIVALENCE
# The last netlist of the flow against the RTL, with the SRAMs compared at their pins. Scan shift is
# held off. The checker refuses paths through a symbolic link and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
EQCHECK ?= eqcheck
EQCHECK_TOOL_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
EQCHECK_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# The scan chains drive scan_out after layout, where the RTL ties it low, so the reference is written
# without scan_out and the netlist's copy keeps it as an inner wire.
define drop_scan_out
python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	text, ports = re.subn(r",\s*scan_out\s*\)", ")", text, count=1); \
	text, outputs = re.subn(r"\boutput\s+\[8:0\]\s+scan_out\s*;", "wire [8:0] scan_out;", text, count=1); \
	sys.exit("no scan_out port in " + sys.argv[1]) if ports + outputs != 2 else open(sys.argv[2], "w").write(text)' $(1) $(2)
endef

# $(1) work folder, $(2) netlist, $(3) synthesis folder with the stages
define check_equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(GATESYN) ref --top altair_bse $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) --remove-port scan_out \
	-o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1
$(call drop_scan_out,$(2),$(1)/in/$(notdir $(2)))
cp -r $(3)/stages $(1)/in/stages
printf '%s\n' \
	"input_paths:" \
	"  - ['in/reference.v', 'in/reference.v.boxes']" \
	"  - ['in/$(notdir $(2))', 'in/reference.v.boxes']" \
	"verilog_design1_top: 'altair_bse'" \
	"verilog_design2_top: 'altair_bse'" \
	"liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQCHECK_LIBS),'$(lib)')))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['clk', 'ring_clk']" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"hints: ['in/stages']" \
	"threads: $(NUM_CORES)" \
	"budget_wall_s: 1200" \
	"report_json: report.json" \
	"log_file: eqcheck.log" > $(1)/job.yaml
cd $(1) && $(EQCHECK) --config job.yaml
endef

space := $(subst ,, )
comma := ,

# CHANGED REGISTERS
# Two netlists compared register by register; $(4) lists the registers whose next state differs.
# The checker ends with 1 when it finds differences, which is what an ECO expects here.
# $(1) work folder, $(2) golden netlist, $(3) changed netlist, $(4) list
define changed_registers
rm -rf $(1) && mkdir -p $(1)/in
cp $(2) $(1)/in/golden.v
cp $(3) $(1)/in/changed.v
cd $(1) && { $(EQCHECK) in/golden.v in/changed.v --top altair_bse $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) \
	--paired --clock clk --clock ring_clk --threads $(NUM_CORES) --wall 600 --report report.json --log eqcheck.log \
	> eqcheck.out 2>&1; echo $$? > exit_code; }
cat $(1)/eqcheck.out
[ "$$(cat $(1)/exit_code)" -eq 1 ]
python3 tools/changed_registers.py $(1)/report.json $(4)
endef
