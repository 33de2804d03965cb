# Synthesis (gatesyn) and equivalence (eqcheck) targets, included by the top Makefile

ENTRIES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/constance_qb.v
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_SDC ?= constraints/constance_qb_func.sdc
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_CLOCK_GATING ?= 0
SYNTH_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Liberty: slow corner, LVT for flops and clock cells, SLVT where paths need it, macros last
SYNTH_KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB_DIR = build/synth/lib
SYNTH_LIBERTY = $(addprefix $(SYNTH_LIB_DIR)/, \
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
    asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib \
    asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib \
    asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib \
    asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib)
SYNTH_DRIVER_LIBERTY = $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
SYNTH_MACRO_LIBERTY = $(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram7_64x256.lib
SYNTH_ALL_LIBERTY = $(SYNTH_LIBERTY) $(SYNTH_DRIVER_LIBERTY) $(SYNTH_MACRO_LIBERTY)

SYNTH_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LEF = $(SYNTH_KIT_LEF)/asap7_tech_1x_201209.lef \
    $(SYNTH_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(SYNTH_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(SYNTH_KIT_LEF)/fakeram_256x128.lef \
    $(SYNTH_KIT_LEF)/fakeram7_64x256.lef
SYNTH_RC = $(FLOW_HOME)/platforms/asap7/setRC.tcl

.PHONY: synth equiv synth-force-hash

synth: $(SYNTH_NETLIST)

# Run-time copies of the kit's Liberty
$(SYNTH_LIB_DIR)/%.lib: $(SYNTH_KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

$(SYNTH_LIB_DIR)/%.lib: $(SYNTH_KIT_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Content stamp: rewritten only when the hash of every input changes, so dates alone never rerun synthesis.
$(SYNTH_DIR)/inputs.sha256: synth-force-hash
	@test -n "$(SYNTH_RTL)" || { echo "synth: no RTL files in design.json"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_SDC_DIR)/sdc.tcl $(SYNTH_SCRIPT) tools/synth.mk && \
	   echo "ENTRIES=$(ENTRIES) SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING)" && \
	   echo "$(notdir $(SYNTH_ALL_LIBERTY)) $(SYNTH_LEF) $(SYNTH_RC)" && \
	   gatesyn --version; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 | $(SYNTH_ALL_LIBERTY)
	rm -f $@
	SYNTH_OUT=$(SYNTH_DIR) ENTRIES=$(ENTRIES) SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
	SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_DRIVER_LIBERTY=$(SYNTH_DRIVER_LIBERTY) \
	SYNTH_MACRO_LIBERTY="$(SYNTH_MACRO_LIBERTY)" SYNTH_LEF="$(SYNTH_LEF)" SYNTH_RC=$(SYNTH_RC) \
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt

# Equivalence of EQ_NETLIST with the RTL. eqcheck refuses paths through links and inputs in its
# working folder, so it runs in the real folder with its inputs in in/.
# EQ_SCAN=1 is for a netlist with stitched chains: scan_en is held low and scan_out is compared on neither side.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR ?= build/eq/$(EQ_NAME)
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_SCAN ?= 0
EQ_LIBERTY ?= $(SYNTH_LIBERTY) $(SYNTH_DRIVER_LIBERTY)
EQ_BUDGET_S ?= 3600

equiv: | $(SYNTH_ALL_LIBERTY)
	@test -n "$(SYNTH_RTL)" || { echo "equiv: no RTL files in design.json"; exit 1; }
	@test -f $(EQ_NETLIST) || { echo "equiv: $(EQ_NETLIST) is missing"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top constance_qb -G ENTRIES=$(ENTRIES) --threads 4 \
	    $(addprefix --lib ,$(SYNTH_ALL_LIBERTY)) \
	    $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
ifeq ($(EQ_SCAN),1)
	perl -0pe 's{^(module\s+constance_qb\s*\([^;]*)}{my $$h = $$1; $$h =~ s/\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*\))//; $$h}me; \
	    s{^(\s*)output(\s+\[15:0\])?\s+scan_out\s*;}{$$1wire$$2 scan_out;}m' $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	@! grep -q -E "^\s*output.*\bscan_out\b" $(EQ_DIR)/in/netlist.v || { echo "equiv: scan_out is still an output"; exit 1; }
else
	cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
endif
	if [ -d $(EQ_HINTS) ]; then cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'constance_qb'"; \
	  echo "verilog_design2_top: 'constance_qb'"; \
	  echo "liberty_files: [$$(realpath $(EQ_LIBERTY) $(SYNTH_MACRO_LIBERTY) | sed "s/.*/'&'/" | paste -s -d, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  if [ "$(EQ_SCAN)" = 1 ]; then echo "constants: {scan_en: 0}"; fi; \
	  if [ -d $(EQ_DIR)/in/hints ]; then echo "hints: ['in/hints']"; fi; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) || exit 1; \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -n 5 eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "equiv: $(EQ_NETLIST) FAILED (eqcheck exit $$status)"; exit 1; fi; \
	    echo "equiv: $(EQ_NETLIST) is equivalent to the RTL"
