# Layout of Constance-QB: the OpenROAD flow scripts with flow/config.mk, run by laypnr

LAYOUT_WORK ?= build/flow
LAYOUT_NETLIST ?= build/synth/constance_qb.v
LAYOUT_SDC ?= constraints/constance_qb_func.sdc
LAYOUT_THREADS ?= 8
LAYOUT_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

LAYOUT_HOME := $(abspath $(LAYOUT_WORK))
LAYOUT_RESULTS := $(LAYOUT_HOME)/results/asap7/constance_qb/base
LAYOUT_STAMPS := $(LAYOUT_HOME)/stamps
LAYOUT_FLOORPLAN := $(LAYOUT_HOME)/floorplan
LAYOUT_KIT := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(LAYOUT_KIT)/asap7_tech_1x_201209.lef \
  $(foreach flavor,L SL R,$(LAYOUT_KIT)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(LAYOUT_KIT)/fakeram_256x128.lef $(LAYOUT_KIT)/fakeram7_64x256.lef
LAYOUT_DEF := $(LAYOUT_RESULTS)/3_place.def

# The flow's own synthesis never runs: the netlist and the SDC are copied in by the refresh
# below, and -o keeps make from judging any stage by the dates of these files. Their content
# decides instead, through the stamps.
LAYOUT_OLD_FILES := $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc \
  $(LAYOUT_FLOORPLAN)/pins.tcl $(LAYOUT_FLOORPLAN)/macros.tcl \
  $(abspath flow/tapcell.tcl) $(abspath flow/pdn.tcl) $(abspath flow/global_route_layers.tcl)
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(LAYOUT_HOME) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) CHAIN_ROUTING_TCL=$(abspath tools/chain_routing.tcl) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  $(foreach file,$(LAYOUT_OLD_FILES),-o $(file))
LAYOUT_WRITE_VIEWS = $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/write_views.tcl
PYTHON ?= python3

# Inputs of each stage beyond the stock scripts; each stage also hashes its own part of flow/config.mk.
LAYOUT_DESIGN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC)
LAYOUT_GENERATOR_INPUTS = $(LAYOUT_NETLIST) flow/floorplan.py flow/pin_order.cfg
LAYOUT_FLOORPLAN_INPUTS = flow/scan_replace.tcl flow/tapcell.tcl flow/pdn.tcl \
  $(addprefix $(LAYOUT_FLOORPLAN)/,floorplan.mk macros.tcl pins.tcl)
LAYOUT_PLACE_INPUTS = flow/scan_stitch.tcl flow/place_repair.tcl
LAYOUT_CTS_INPUTS = flow/cts_prepare.tcl flow/scan_reorder.tcl flow/sram_clocks.tcl flow/cts_repair.tcl
LAYOUT_ROUTE_INPUTS = flow/global_route_layers.tcl flow/chain_nets.tcl tools/chain_routing.tcl flow/route_eco.tcl \
  flow/hold_takeback.tcl flow/vt_swap.tcl flow/flop_sizing.tcl
LAYOUT_FINISH_INPUTS = flow/layer_rc.tcl
LAYOUT_GDS_INPUTS = $(LAYOUT_RESULTS)/6_final.def flow/gds_pins.py

# stamp NAME, config part, files, action when the hash changes
define layout_stamp
	@sha256sum $(3) > $(LAYOUT_STAMPS)/$(1).new
	@awk 'BEGIN { part = "design" } /^# (design|floorplan|placement|clock tree|routing|finishing)$$/ { part = substr($$0, 3) } \
	  part == "$(2)"' flow/config.mk | sha256sum >> $(LAYOUT_STAMPS)/$(1).new
	@if cmp -s $(LAYOUT_STAMPS)/$(1).new $(LAYOUT_STAMPS)/$(1); then rm $(LAYOUT_STAMPS)/$(1).new; \
	else echo "layout: $(1) inputs changed"; $(4) && mv $(LAYOUT_STAMPS)/$(1).new $(LAYOUT_STAMPS)/$(1); fi
endef

.PHONY: layout-refresh floorplan place cts global-route stage-defs route finish views layout-times layout-slack check-floorplan check-floorplan-broken check-keepout check-keepout-broken layout-picture

layout-refresh:
	@test -f $(LAYOUT_NETLIST) || { echo "layout: no netlist $(LAYOUT_NETLIST); run synthesis first"; exit 1; }
	@test -f $(LAYOUT_SDC) || { echo "layout: no constraints $(LAYOUT_SDC)"; exit 1; }
	@mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_STAMPS)
	@test -f $(LAYOUT_RESULTS)/1_2_yosys.v || rm -f $(LAYOUT_STAMPS)/design
	@test -f $(LAYOUT_FLOORPLAN)/floorplan.mk || rm -f $(LAYOUT_STAMPS)/generator
	$(call layout_stamp,design,design,$(LAYOUT_DESIGN_INPUTS),\
	  cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v && cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc && \
	  rm -f $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_RESULTS)/1_synth.sdc)
	$(call layout_stamp,generator,none,$(LAYOUT_GENERATOR_INPUTS),\
	  $(PYTHON) flow/floorplan.py --netlist $(LAYOUT_NETLIST) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --pin-order flow/pin_order.cfg --out $(LAYOUT_FLOORPLAN))
	$(call layout_stamp,floorplan,floorplan,$(LAYOUT_FLOORPLAN_INPUTS),rm -f $(LAYOUT_RESULTS)/2_*)
	$(call layout_stamp,place,placement,$(LAYOUT_PLACE_INPUTS),rm -f $(LAYOUT_RESULTS)/3_*)
	$(call layout_stamp,cts,clock tree,$(LAYOUT_CTS_INPUTS),rm -f $(LAYOUT_RESULTS)/4_*)
	$(call layout_stamp,route,routing,$(LAYOUT_ROUTE_INPUTS),rm -f $(LAYOUT_RESULTS)/5_*)
	$(call layout_stamp,finish,finishing,$(LAYOUT_FINISH_INPUTS),rm -f $(LAYOUT_RESULTS)/6_*)

# stages, each with a DEF and a netlist of its database
floorplan place cts route: layout-refresh
	$(LAYOUT_FLOW) $@
	@set -e; for stage in 2_floorplan 3_place 4_cts 5_route; do \
	  odb=$(LAYOUT_RESULTS)/$$stage.odb; def=$(LAYOUT_RESULTS)/$$stage.def; \
	  if [ -f $$odb ] && { [ ! $$def -nt $$odb ] || [ flow/write_views.tcl -nt $$def ]; }; then \
	    ODB_FILE=$$odb DEF_FILE=$$def VERILOG_FILE=$(LAYOUT_RESULTS)/$$stage.v $(LAYOUT_WRITE_VIEWS); fi; \
	done

# DEF and netlist of the placed, tree and routed databases where they are missing or older, for the
# scripts that read a stage's DEF (the power breakdown) after a build that ran only the finished
# layout's targets, which write none
stage-defs:
	@set -e; for stage in 3_place 4_cts 5_route; do \
	  odb=$(LAYOUT_RESULTS)/$$stage.odb; def=$(LAYOUT_RESULTS)/$$stage.def; \
	  test -f $$odb || { echo "stage-defs: no database $$odb"; exit 1; }; \
	  if [ ! -f $$def ] || [ $$odb -nt $$def ] || [ flow/write_views.tcl -nt $$def ]; then \
	    ODB_FILE=$$odb DEF_FILE=$$def VERILOG_FILE=$(LAYOUT_RESULTS)/$$stage.v $(LAYOUT_WRITE_VIEWS); fi; \
	  test -s $$def || { echo "stage-defs: no DEF $$def"; exit 1; }; \
	done

# global routes alone, to judge overflow and timing before detailed routing
global-route: layout-refresh
	$(LAYOUT_FLOW) grt
	@odb=$(LAYOUT_RESULTS)/5_1_grt.odb; def=$(LAYOUT_RESULTS)/5_1_grt.def; \
	  if [ ! $$def -nt $$odb ] || [ flow/write_views.tcl -nt $$def ]; then \
	    ODB_FILE=$$odb DEF_FILE=$$def VERILOG_FILE=$(LAYOUT_RESULTS)/5_1_grt.v $(LAYOUT_WRITE_VIEWS); fi

# The flow's GDS merge depends on its phony check-klayout target, so it streams the GDS again on
# every call, with new dates in the header. We keep the flow off both GDS files and merge through
# the gds stamp instead, once for each final DEF. The merge leaves the top's pins on their pin
# datatype alone: flow/gds_pins.py copies them onto the metal and checks that the routing's vias
# came through.
# The RVT cells enter the database only in the routed ECO (flow/vt_swap.tcl), so the merge's
# technology file is written again with their LEF, or KLayout places them without it.
LAYOUT_GDS := $(LAYOUT_RESULTS)/6_final.gds
LAYOUT_MERGE_LEFS = $(LAYOUT_KIT)/fakeram_256x128.lef $(LAYOUT_KIT)/fakeram7_64x256.lef \
  $(LAYOUT_KIT)/asap7sc7p5t_28_SL_1x_220121a.lef $(LAYOUT_KIT)/asap7sc7p5t_28_R_1x_220121a.lef
LAYOUT_MERGE_LYT = $(LAYOUT_HOME)/objects/asap7/constance_qb/base/klayout.lyt
finish: layout-refresh
	$(LAYOUT_FLOW) -o $(LAYOUT_RESULTS)/6_1_merged.gds -o $(LAYOUT_GDS) finish
	@test -f $(LAYOUT_GDS) || rm -f $(LAYOUT_STAMPS)/gds
	$(call layout_stamp,gds,finishing,$(LAYOUT_GDS_INPUTS) tools/layout.mk,\
	  rm -f $(LAYOUT_RESULTS)/6_1_merged.gds $(LAYOUT_GDS) $(LAYOUT_MERGE_LYT) && \
	  $(LAYOUT_FLOW) ADDITIONAL_LEFS="$(LAYOUT_MERGE_LEFS)" gds && \
	  grep -q asap7sc7p5t_28_R_1x $(LAYOUT_MERGE_LYT) && \
	  ! grep -q "Macro not found in LEF" $(LAYOUT_HOME)/logs/asap7/constance_qb/base/6_1_merge.log && \
	  $(PYTHON) flow/gds_pins.py $(LAYOUT_GDS) --top constance_qb)

# Metal-only ECO on the finished layout, as its own flow variant: the SRAM clock chains are routed
# again on their wide rule (flow/sram_chain_eco.tcl, with the router's per-net layer range from
# tools/eco_chain_layers.tcl), the flow's final report extracts and writes the 6_final files, and
# the GDS is merged once for each final DEF, as for the base variant. Since the chains go first in
# the main route, the ECO no longer gains (runs/022) and runs only with CHAIN_ECO=1. ECO_RESULTS
# and the rest name the finished layout that the checks, views and sign-off read: the ECO's with
# CHAIN_ECO=1, the main flow's otherwise.
CHAIN_ECO ?= 0
ifeq ($(CHAIN_ECO),1)
ECO_RESULTS := $(LAYOUT_HOME)/results/asap7/constance_qb/eco
ECO_LOGS := $(LAYOUT_HOME)/logs/asap7/constance_qb/eco
ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=eco
else
ECO_RESULTS := $(LAYOUT_RESULTS)
ECO_LOGS := $(LAYOUT_HOME)/logs/asap7/constance_qb/base
ECO_FLOW = $(LAYOUT_FLOW)
endif
ECO_INPUTS = $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.sdc flow/sram_chain_eco.tcl \
  flow/global_route_layers.tcl tools/eco_chain_layers.tcl
ECO_GDS := $(ECO_RESULTS)/6_final.gds

.PHONY: eco
ifeq ($(CHAIN_ECO),1)
eco: finish
	@mkdir -p $(ECO_RESULTS) $(LAYOUT_STAMPS)
	$(call layout_stamp,eco,finishing,$(ECO_INPUTS),rm -f $(ECO_RESULTS)/6_*)
	@set -e; if [ ! -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb; \
	  cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc; \
	  ECO_CHAIN_LAYERS_TCL=$(abspath tools/eco_chain_layers.tcl) $(ECO_FLOW) run \
	    RUN_SCRIPT=$(abspath flow/sram_chain_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco > /dev/null; \
	  grep "FLW-099[0-7]" $(ECO_LOGS)/6_0_eco.log; \
	  test -f $(ECO_RESULTS)/6_1_fill.odb; \
	  cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	fi
	@set -e; if [ ! -f $(ECO_RESULTS)/6_final.odb ] || [ $(ECO_RESULTS)/6_1_fill.odb -nt $(ECO_RESULTS)/6_final.odb ]; then \
	  rm -f $(ECO_RESULTS)/6_final.*; \
	  $(ECO_FLOW) do-6_report; \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	fi
	@test -f $(ECO_GDS) || rm -f $(LAYOUT_STAMPS)/eco_gds
	$(call layout_stamp,eco_gds,finishing,$(ECO_RESULTS)/6_final.def flow/gds_pins.py,\
	  rm -f $(ECO_RESULTS)/6_1_merged.gds $(ECO_GDS) $(LAYOUT_HOME)/objects/asap7/constance_qb/eco/klayout.lyt && \
	  $(ECO_FLOW) ADDITIONAL_LEFS="$(LAYOUT_MERGE_LEFS)" do-gds && \
	  $(PYTHON) flow/gds_pins.py $(ECO_GDS) --top constance_qb)
else
eco: finish
endif

# worst slack of the ECO's finished layout at each corner, with the worst paths
.PHONY: eco-slack
eco-slack:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "layout: no ECO layout $(ECO_RESULTS)/6_final.odb"; exit 1; }
	@SLACK_STAGE=6_final $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/stage_slack.tcl) RUN_LOG_NAME_STEM=slack_6_final > /dev/null
	@grep "^slack" $(ECO_LOGS)/slack_6_final.log
	@cp $(ECO_LOGS)/slack_6_final.log $(LAYOUT_HOME)/worst_paths_eco_6_final.log

# Hand-off views of the ECO's layout: GDS, LEF, Liberty at each corner, netlist, SPEF and the constraints of both
# modes at each corner. Each corner's Liberty is written in a laypnr session of its own. Each
# mode's constraints at each corner take two openroad sessions, the sign-off's timer: one writes
# them from the block's constraints, and one reads them back and fails unless they give the
# block's worst port slacks. laypnr times an output delay with -reference_pin against another
# arrival of that pin than the sign-off does, and credits clock reconvergence on it.
VIEW_DIR ?= build/views
VIEW_HOME = $(abspath $(VIEW_DIR))
VIEW_TIMER_EXE ?= /usr/local/bin/openroad
VIEW_TIMER_FLOW = $(ECO_FLOW) OPENROAD_EXE=$(VIEW_TIMER_EXE)
views: eco
	@mkdir -p $(VIEW_HOME)
	grep -v '^set_driving_cell' $(LAYOUT_SDC) > $(ECO_RESULTS)/views.sdc
	@set -e; for corner in slow fast; do \
	  VIEW_SDC=views.sdc VIEW_DIR=$(VIEW_HOME) $(ECO_FLOW) CORNERS=$$corner run \
	    RUN_SCRIPT=$(abspath flow/hand_off_views.tcl) RUN_LOG_NAME_STEM=views_$$corner > /dev/null; \
	  grep "FLW-0958" $(ECO_LOGS)/views_$$corner.log; \
	  test -s $(VIEW_HOME)/constance_qb_$$corner.lib; \
	  for mode in func shift; do \
	    sdc=$(VIEW_HOME)/constance_qb_$${mode}_$$corner.sdc; \
	    rm -f $$sdc $(ECO_RESULTS)/hand_off_$${mode}_$$corner.slacks; \
	    for role in write check; do \
	      log=$(ECO_LOGS)/views_sdc_$${role}_$${mode}_$$corner.log; \
	      if [ $$role = write ]; then input="VIEW_SOURCE_SDC=$(abspath constraints)/constance_qb_$$mode.sdc"; last=0956; \
	      else input="VIEW_CHECK_SDC=$$sdc"; last=0959; fi; \
	      env $$input VIEW_DIR=$(VIEW_HOME) $(VIEW_TIMER_FLOW) CORNERS=$$corner run \
	        RUN_SCRIPT=$(abspath flow/hand_off_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$${role}_$${mode}_$$corner \
	        > /dev/null && status=0 || status=$$?; \
	      grep "FLW-095" $$log || true; \
	      if [ $$status -ne 0 ] || ! grep -q "FLW-$$last" $$log || [ ! -s $$sdc ]; then rm -f $$sdc; exit 1; fi; \
	    done; \
	  done; \
	done
	test -s $(VIEW_HOME)/constance_qb.lef
	cp $(ECO_RESULTS)/6_final.gds $(VIEW_HOME)/constance_qb.gds
	cp $(ECO_RESULTS)/6_final.v $(VIEW_HOME)/constance_qb.v
	cp $(ECO_RESULTS)/6_final.spef $(VIEW_HOME)/constance_qb.spef
	rm -f $(VIEW_HOME)/constance_qb_func.sdc $(VIEW_HOME)/constance_qb_shift.sdc
	@ls -l $(VIEW_HOME)

# Load check of the hand-off views as the chip reads them, one laypnr session for each corner and
# mode: the kit's LEF and the block's abstract, the corner's Liberty with the kit's cells, a stand-in
# top with one instance, and the mode's constraints. A warning, an error, "not found", a FAIL line of
# scripts/check_views.tcl or a session that does not reach its last line fails it.
VIEW_CHECK_DIR ?= build/views_check
VIEW_CHECK_HOME = $(abspath $(VIEW_CHECK_DIR))
VIEW_CHECK_SESSION = VIEW_LEF=$(VIEW_HOME)/constance_qb.lef FLOW_HOME=$(FLOW_HOME) \
  timeout 600 $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(abspath scripts/check_views.tcl)
VIEW_CHECK_ALARMS = '^\[(WARNING|ERROR)|^(warning|error)[: ]|not found'

# verdict on one session: log, exit status, what it checked
view_verdict = { grep -h "^FIGURE\|^FAIL" $(1); \
  alarms=$$(grep -c -i -E $(VIEW_CHECK_ALARMS) $(1)); \
  grep -i -E $(VIEW_CHECK_ALARMS) $(1) | head -5 | sed 's/^/FAIL  /'; \
  if [ $(2) -eq 0 ] && [ $$alarms -eq 0 ] && ! grep -q "^FAIL" $(1) && grep -q "^views check: $(3) read and timed" $(1); then \
    echo "pass  $(3)"; else echo "FAIL  $(3): exit status $(2), $$alarms warnings or errors, log $(1)"; false; fi; }

.PHONY: views-check views-check-broken
views-check:
	@mkdir -p $(VIEW_CHECK_HOME)
	@failed=0; for corner in slow fast; do for mode in func shift; do \
	  log=$(VIEW_CHECK_HOME)/$${mode}_$$corner.log; \
	  VIEW_CORNER=$$corner VIEW_LIB=$(VIEW_HOME)/constance_qb_$$corner.lib \
	    VIEW_SDC=$(VIEW_HOME)/constance_qb_$${mode}_$$corner.sdc VIEW_CHECK_DIR=$(VIEW_CHECK_HOME) \
	    $(VIEW_CHECK_SESSION) > $$log 2>&1; status=$$?; \
	  $(call view_verdict,$$log,$$status,$$mode mode at the $$corner corner) || failed=1; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "views-check: PASS, views in $(VIEW_HOME)"; \
	else echo "views-check: FAIL, views in $(VIEW_HOME)"; exit 1; fi

# The check must fail on views that the chip could not load: once on a fast Liberty without the pin
# quote0_data[69], and once on functional constraints that also load quote9_ready, a port the
# block does not have.
VIEW_BROKEN_HOME = $(VIEW_CHECK_HOME)/broken
views-check-broken:
	@mkdir -p $(VIEW_BROKEN_HOME)/liberty $(VIEW_BROKEN_HOME)/constraints
	awk '/^ *pin\("quote0_data\[69\]"\)/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } 1' \
	  $(VIEW_HOME)/constance_qb_fast.lib > $(VIEW_BROKEN_HOME)/liberty/constance_qb_fast.lib
	{ cat $(VIEW_HOME)/constance_qb_func_fast.sdc; echo 'set_load 4 [get_ports quote9_ready]'; } \
	  > $(VIEW_BROKEN_HOME)/constraints/constance_qb_func_fast.sdc
	@! cmp -s $(VIEW_HOME)/constance_qb_fast.lib $(VIEW_BROKEN_HOME)/liberty/constance_qb_fast.lib || \
	  { echo "views-check-broken: the pin was not removed"; exit 1; }
	@set -e; for case in liberty constraints; do \
	  dir=$(VIEW_BROKEN_HOME)/$$case; \
	  lib=$(VIEW_HOME)/constance_qb_fast.lib; sdc=$(VIEW_HOME)/constance_qb_func_fast.sdc; \
	  if [ $$case = liberty ]; then lib=$$dir/constance_qb_fast.lib; else sdc=$$dir/constance_qb_func_fast.sdc; fi; \
	  VIEW_CORNER=fast VIEW_LIB=$$lib VIEW_SDC=$$sdc VIEW_CHECK_DIR=$$dir $(VIEW_CHECK_SESSION) > $$dir/check.log 2>&1 \
	    && status=0 || status=$$?; \
	  if $(call view_verdict,$$dir/check.log,$$status,func mode at the fast corner); then \
	    echo "views-check-broken: the check passed on the broken $$case"; exit 1; fi; \
	done
	@grep -q "^FAIL  LEF pin quote0_data\[69\] has no pin group in the Liberty" $(VIEW_BROKEN_HOME)/liberty/check.log
	@grep -q "quote9_ready' not found" $(VIEW_BROKEN_HOME)/constraints/check.log
	@echo "views-check fails on the Liberty without a pin and on the constraints with an unknown port, as it must"

# wall time of each step of the last run
layout-times:
	@$(LAYOUT_FLOW) elapsed

# worst slack at each corner after the tree, global routing and the finish, with the worst paths
LAYOUT_LOGS := $(LAYOUT_HOME)/logs/asap7/constance_qb/base
layout-slack:
	@set -e; for stage in 4_cts 5_1_grt 6_final; do \
	  if [ -f $(LAYOUT_RESULTS)/$$stage.odb ]; then \
	    SLACK_STAGE=$$stage $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/stage_slack.tcl) RUN_LOG_NAME_STEM=slack_$$stage > /dev/null; \
	    grep "^slack" $(LAYOUT_LOGS)/slack_$$stage.log; cp $(LAYOUT_LOGS)/slack_$$stage.log $(LAYOUT_HOME)/worst_paths_$$stage.log; \
	  fi; \
	done

LAYOUT_CHECK = $(PYTHON) scripts/check_floorplan.py --floorplan-def $(LAYOUT_RESULTS)/2_floorplan.def \
  --config flow/config.mk --area $(LAYOUT_FLOORPLAN)/floorplan.mk $(addprefix --lef ,$(LAYOUT_LEFS))

check-floorplan: place
	$(LAYOUT_CHECK) --placed-def $(LAYOUT_DEF)

# The check must fail on a layout that misses its targets: here the first mirrored row macro is
# turned back to R0, the keep-out loses its placement blockage and scan_in[3] is cut from its chain.
check-floorplan-broken: place
	@mkdir -p $(LAYOUT_HOME)/broken
	sed -e '/u_bank0.u_row_s0_d0.u_macro fakeram_256x128/s/) FN ;/) N ;/' -e '/^ *- PLACEMENT RECT/d' \
	  -e 's/^\( *- scan_in\[3\] ( PIN scan_in\[3\] )\) ( [^ ]* [^ ]* )/\1/' \
	  $(LAYOUT_DEF) > $(LAYOUT_HOME)/broken/3_place.def
	@$(LAYOUT_CHECK) --placed-def $(LAYOUT_HOME)/broken/3_place.def > $(LAYOUT_HOME)/broken/check.log; \
	  status=$$?; cat $(LAYOUT_HOME)/broken/check.log; \
	  test $$status -eq 1 && grep -q "^FAIL  macro orientation" $(LAYOUT_HOME)/broken/check.log && \
	  grep -q "^FAIL  keep-out placement blockage" $(LAYOUT_HOME)/broken/check.log && \
	  grep -q "^FAIL  scan chains" $(LAYOUT_HOME)/broken/check.log && echo "check-floorplan fails on the broken layout, as it must"

# Nothing of the finished layout may lie in the keep-out: no wire, via, pin or fill shape on M1
# to M4 and no instance at all. The final DEF has lost the routing blockages by then, so the
# shapes themselves are counted.
KEEPOUT_CHECK = $(PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(LAYOUT_LEFS)) --final-def

check-keepout: eco
	$(KEEPOUT_CHECK) $(ECO_RESULTS)/6_final.def

# The check must fail on a finished layout with a logic cell moved to the keep-out's centre, an
# M3 wire added there to the first routed net, and a routing point of a later net garbled.
check-keepout-broken: eco
	@mkdir -p $(LAYOUT_HOME)/broken
	awk '/^DIEAREA / { x = int($$3 + 0.4 * ($$7 - $$3)); y = int($$4 + 0.5 * ($$8 - $$4)) } \
	  /^(COMPONENTS|NETS) / { section = $$1 } /^END / { section = "" } \
	  section == "COMPONENTS" && !moved && / \+ PLACED \( / && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ { \
	    sub(/\+ PLACED \( -?[0-9]+ -?[0-9]+ \)/, "+ PLACED ( " x " " y " )"); moved = 1 } \
	  section == "NETS" && wired && /^ *- / { armed = 1 } \
	  section == "NETS" && armed && !garbled && / NEW M2 \( / { sub(/ NEW M2 \( /, " NEW M2 [ "); garbled = 1 } \
	  { print } \
	  section == "NETS" && !wired && /^ *\+ ROUTED / && !/;$$/ { print "      NEW M3 ( " x " " y - 1000 " ) ( " x " " y + 1000 " )"; wired = 1 }' \
	  $(ECO_RESULTS)/6_final.def > $(LAYOUT_HOME)/broken/6_final.def
	@$(KEEPOUT_CHECK) $(LAYOUT_HOME)/broken/6_final.def > $(LAYOUT_HOME)/broken/keepout.log; \
	  status=$$?; cat $(LAYOUT_HOME)/broken/keepout.log; \
	  test $$status -eq 1 && grep -q "^FAIL  final DEF read: .* 1 statements not read: statement at line [0-9]*: via \[ " $(LAYOUT_HOME)/broken/keepout.log && \
	  grep -Eq "^FAIL  keep-out net wires on M1 to M4: 1 inside \((signal|clock) M3 1\)" $(LAYOUT_HOME)/broken/keepout.log && \
	  grep -q "^FAIL  keep-out instances: 1 inside (standard cell 1)" $(LAYOUT_HOME)/broken/keepout.log && \
	  echo "check-keepout fails on the broken layout, as it must"

# picture of the latest stage's DEF
layout-picture: place
	@def=$(LAYOUT_DEF); if [ $(ECO_RESULTS)/6_final.def -nt $(LAYOUT_RESULTS)/3_place.odb ]; then def=$(ECO_RESULTS)/6_final.def; \
	  else for stage in 6_final 5_route 4_cts; do \
	    if [ $(LAYOUT_RESULTS)/$$stage.def -nt $(LAYOUT_RESULTS)/3_place.odb ]; then def=$(LAYOUT_RESULTS)/$$stage.def; break; fi; \
	  done; fi; echo "layout: picture of $$def"; \
	  LAYOUT_DEF=$$def LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_PICTURE=$(LAYOUT_HOME)/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/layout_picture.tcl

# Scan links of the finished layout: hold buffers, clock arrivals at both flops and length, one
# line a link (flow/scan_links.tcl), and the summary by how the two flops share the tree
SCAN_LINKS_TABLE ?= $(LAYOUT_HOME)/scan_links.tsv
.PHONY: scan-links
scan-links:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "scan-links: no layout $(ECO_RESULTS)/6_final.odb"; exit 1; }
	@rm -f $(SCAN_LINKS_TABLE)
	@LINKS_STAGE=6_final LINKS_OUT=$(SCAN_LINKS_TABLE) $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/scan_links.tcl) \
	  RUN_LOG_NAME_STEM=scan_links > /dev/null
	@grep "^scan links:" $(ECO_LOGS)/scan_links.log
	$(PYTHON) scripts/scan_links.py $(SCAN_LINKS_TABLE)
