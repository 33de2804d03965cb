# Constance-QB: RTL to signed-off layout

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/constance_qb.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

include tools/synth.mk
include tools/layout.mk
include tools/margins.mk
include scripts/scripts.mk
include tools/sim.mk

.PHONY: model bench test early check-slack equiv-placed check-route equiv-final own-checks ci signoff readme-picture

# reference model and its cases
model:
	$(PYTHON) model/check_model.py

# testbench on the RTL, as sign-off runs it
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_bench

# the test command: model, bench and mutants
test: model
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_test

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(LAYOUT_DEF) -j $(SIGNOFF_JOBS) --out build/signoff_early

# placed slack against the pending list
check-slack: place
	$(PYTHON) scripts/check_slack.py --report $(LAYOUT_HOME)/reports/asap7/constance_qb/base/3_detailed_place.rpt \
	  --pending signoff/pending

# the last netlist of the flow against the RTL
equiv-placed: place
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(LAYOUT_RESULTS)/3_place.v EQ_SCAN=1

# router DRC markers of the routing and of the ECO, and the ECO layout's slack against the pending list
check-route: eco
	$(MAKE) --no-print-directory eco-slack | grep "^slack 6_final" > $(LAYOUT_HOME)/final_slack.log
	$(PYTHON) scripts/check_route.py --drc $(LAYOUT_HOME)/reports/asap7/constance_qb/base/5_route_drc.rpt \
	  --slack $(LAYOUT_HOME)/final_slack.log --pending signoff/pending
ifeq ($(CHAIN_ECO),1)
	$(PYTHON) scripts/check_route.py --drc $(LAYOUT_HOME)/reports/asap7/constance_qb/eco/6_0_eco_drc.rpt \
	  --slack $(LAYOUT_HOME)/final_slack.log --pending signoff/pending
endif

# the final netlist against the RTL, with the RVT logic of the routed ECO's threshold swap
EQ_RVT_LIBERTY = $(addprefix $(SYNTH_LIB_DIR)/,asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib \
  asap7sc7p5t_AO_RVT_SS_nldm_211120.lib asap7sc7p5t_OA_RVT_SS_nldm_211120.lib)
equiv-final: eco $(EQ_RVT_LIBERTY)
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(ECO_RESULTS)/6_final.v EQ_SCAN=1 \
	  EQ_LIBERTY="$(SYNTH_LIBERTY) $(SYNTH_DRIVER_LIBERTY) $(EQ_RVT_LIBERTY)"

# everything CI runs, in order
ci: test synth place check-floorplan early check-slack equiv-placed route finish eco check-keepout check-chains check-chains-broken power-breakdown-broken hold-margins-broken scan-links-broken check-route clock-report-broken equiv-final views views-check views-check-broken layout-picture

# the project's own checks on the finished layout
own-checks: eco
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(ECO_RESULTS)/6_final.v XCHECK_DIR=build/scripts/xcheck_final
	$(MAKE) --no-print-directory slvt-share SLVT_INPUT=$(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-chains
	$(MAKE) --no-print-directory check-chains-broken
	$(MAKE) --no-print-directory power-breakdown-broken
	$(MAKE) --no-print-directory hold-margins-broken
	$(MAKE) --no-print-directory scan-links
	$(MAKE) --no-print-directory scan-links-broken
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-keepout

# whole sign-off on the finished layout, then the power breakdown and the project's own checks
signoff: synth eco
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory latency-figures LATENCY_REPORT=build/signoff/constance_qb/report.json
	$(MAKE) --no-print-directory power-breakdown
	$(MAKE) --no-print-directory own-checks

# the small picture at the head of the README, from the latest layout picture
readme-picture: layout-picture
	convert $(LAYOUT_HOME)/layout.png -resize 640x -colors 32 runs/layout.png
