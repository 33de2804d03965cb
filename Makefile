# Constance-QB: RTL to signed-off layout

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/constance_qb.toml
SIGNOFF_JOBS ?= 8

include tools/synth.mk
include tools/layout.mk
include scripts/scripts.mk
include tools/sim.mk

.PHONY: model bench test early check-slack equiv-placed ci signoff readme-picture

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

# everything CI runs, in order
ci: test synth place check-floorplan early check-slack equiv-placed layout-picture

# whole sign-off on the finished layout
signoff: finish
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

# the small picture at the head of the README, from the latest layout picture
readme-picture: layout-picture
	convert $(LAYOUT_HOME)/layout.png -resize 640x -colors 32 runs/layout.png
