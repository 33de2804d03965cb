# SLVT share and query latency checks, included by the top Makefile

PYTHON ?= python3

.PHONY: slvt-share slvt-share-broken latency-figures latency-figures-broken pin-table pin-table-broken \
  hand-off-gds hand-off-gds-broken

# SLVT share of the latest layout, or of the synthesized netlist before there is one
SLVT_RESULTS = build/flow/results/asap7/constance_qb/base
SLVT_INPUT ?= $(firstword $(wildcard $(addprefix $(SLVT_RESULTS)/,6_final.def 5_route.def 4_cts.def 3_place.def)) \
  build/synth/constance_qb.v)
SLVT_BROKEN_DIR = build/scripts/slvt_share_broken

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(SLVT_INPUT)

# The check must fail on a copy in which every LVT inverter and buffer is turned into SLVT
slvt-share-broken:
	@mkdir -p $(SLVT_BROKEN_DIR)
	sed -E 's/\b((INV|BUF)x[0-9a-z]+)_ASAP7_75t_L\b/\1_ASAP7_75t_SL/g' $(SLVT_INPUT) > $(SLVT_BROKEN_DIR)/$(notdir $(SLVT_INPUT))
	@! $(PYTHON) scripts/slvt_share.py $(SLVT_BROKEN_DIR)/$(notdir $(SLVT_INPUT)) || \
	  { echo "slvt-share-broken: the check passed on the copy"; exit 1; }
	@echo "slvt-share fails on the copy with SLVT inverters and buffers, as it must"

# Query latency of each bank from the bench figures of the newest sign-off run, or of LATENCY_REPORT
LATENCY_REPORT ?=
LATENCY_BROKEN_DIR = build/scripts/latency_broken

latency-figures:
	$(PYTHON) scripts/latency_figures.py $(LATENCY_REPORT)

# The check must fail on a copy of a bench report with bank 2 one cycle late and bank 3's figures gone
LATENCY_BROKEN_SOURCE ?= $(or $(LATENCY_REPORT),build/signoff_bench/report.json)

latency-figures-broken:
	@test -f $(LATENCY_BROKEN_SOURCE) || { echo "latency-figures-broken: no report $(LATENCY_BROKEN_SOURCE)"; exit 1; }
	@mkdir -p $(LATENCY_BROKEN_DIR)
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
	  figures.update({name: 8.0 for name in figures if "query_latency_bank2" in name}); \
	  [figures.pop(name) for name in list(figures) if "query_latency_bank3" in name]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(LATENCY_BROKEN_SOURCE) $(LATENCY_BROKEN_DIR)/report.json
	@! $(PYTHON) scripts/latency_figures.py $(LATENCY_BROKEN_DIR)/report.json || \
	  { echo "latency-figures-broken: the check passed on the copy"; exit 1; }
	@echo "latency-figures fails on the copy with a late and a missing bank, as it must"
	@if $(PYTHON) -c 'import json, sys; sys.exit("gatesim" not in json.load(open(sys.argv[1]))["checks"])' $(LATENCY_BROKEN_SOURCE); then \
	  rm -rf $(LATENCY_BROKEN_DIR)/netlist && mkdir -p $(LATENCY_BROKEN_DIR)/netlist/gatesim && \
	  cp $(LATENCY_BROKEN_SOURCE) $(LATENCY_BROKEN_DIR)/netlist/report.json && \
	  for netlist in synth final; do mkdir -p $(LATENCY_BROKEN_DIR)/netlist/gatesim/$$netlist && \
	    cp $(dir $(LATENCY_BROKEN_SOURCE))gatesim/$$netlist/run.test=latency.*.log $(LATENCY_BROKEN_DIR)/netlist/gatesim/$$netlist/ || exit 1; done && \
	  sed -i 's/^FIGURE query_latency_bank1_cycles .*/FIGURE query_latency_bank1_cycles 8/' \
	    $(LATENCY_BROKEN_DIR)/netlist/gatesim/final/run.test=latency.seed2.log && \
	  ! $(PYTHON) scripts/latency_figures.py $(LATENCY_BROKEN_DIR)/netlist/report.json && \
	  echo "latency-figures fails on the copy whose final netlist answers bank 1 in 8 cycles, as it must"; \
	else echo "latency-figures-broken: $(LATENCY_BROKEN_SOURCE) simulated no netlist, so the netlist case was not run"; fi

# Pin table of the finished layout for the integration notes. It reads the DEF as it stands,
# so run it after the finish.
PIN_TABLE_DEF ?= $(ECO_RESULTS)/6_final.def
PIN_TABLE_OUT ?= doc/pins.rst
PIN_TABLE_RUN ?=
PIN_TABLE_BROKEN_DIR ?= build/scripts/pin_table_broken

pin-table:
	$(PYTHON) scripts/pin_table.py $(PIN_TABLE_DEF) --out $(PIN_TABLE_OUT) $(if $(PIN_TABLE_RUN),--run "$(PIN_TABLE_RUN)")

# The table must not be written from a copy of the DEF in which clk has lost its placement and
# tob_ready's shape loses a coordinate
pin-table-broken:
	@test -f $(PIN_TABLE_DEF) || { echo "pin-table-broken: no DEF $(PIN_TABLE_DEF)"; exit 1; }
	@mkdir -p $(PIN_TABLE_BROKEN_DIR)
	@rm -f $(PIN_TABLE_BROKEN_DIR)/pins.rst
	sed -e '/^ *- clk + NET clk /,/;$$/s/^ *+ \(FIXED\|PLACED\) ( [-0-9]* [-0-9]* ) [A-Z]* ;$$/        ;/' \
	  -e '/^ *- tob_ready + NET tob_ready /,/;$$/s/^\( *+ LAYER [^ ]* ( [-0-9]* [-0-9]* )\) ( \([-0-9]*\) [-0-9]* )$$/\1 ( \2 )/' \
	  $(PIN_TABLE_DEF) > $(PIN_TABLE_BROKEN_DIR)/6_final.def
	@! cmp -s $(PIN_TABLE_DEF) $(PIN_TABLE_BROKEN_DIR)/6_final.def || \
	  { echo "pin-table-broken: the copy was not changed"; exit 1; }
	@$(PYTHON) scripts/pin_table.py $(PIN_TABLE_BROKEN_DIR)/6_final.def --out $(PIN_TABLE_BROKEN_DIR)/pins.rst \
	  > $(PIN_TABLE_BROKEN_DIR)/pin_table.log; status=$$?; cat $(PIN_TABLE_BROKEN_DIR)/pin_table.log; \
	  test $$status -eq 1 && test ! -e $(PIN_TABLE_BROKEN_DIR)/pins.rst && \
	  grep -q "^FAIL  DEF read: line [0-9]*: pin clk has no placement" $(PIN_TABLE_BROKEN_DIR)/pin_table.log && \
	  grep -q "^FAIL  DEF read: line [0-9]*: point expected at .* - tob_ready " $(PIN_TABLE_BROKEN_DIR)/pin_table.log && \
	  echo "pin-table fails on the DEF with an unplaced and a garbled pin, as it must"

# The hand-off GDS and the finished layout's GDS must be byte for byte the GDS that the last
# sign-off run read, whose SHA-256 its report lists among the inputs. Run it after the sign-off
# and the views.
HAND_OFF_REPORT ?= build/signoff/constance_qb/report.json
HAND_OFF_GDS ?= build/views/constance_qb.gds $(ECO_GDS)
HAND_OFF_BROKEN_DIR = build/scripts/hand_off_broken

hand-off-gds:
	$(PYTHON) scripts/check_hand_off.py --config $(CONFIG) --report $(HAND_OFF_REPORT) $(HAND_OFF_GDS)

# The check must pass on the hand-off GDS against a report that lists its own SHA-256, and fail
# on a copy with one byte in the middle changed
hand-off-gds-broken:
	@test -f $(firstword $(HAND_OFF_GDS)) || { echo "hand-off-gds-broken: no GDS $(firstword $(HAND_OFF_GDS))"; exit 1; }
	@mkdir -p $(HAND_OFF_BROKEN_DIR)
	cp $(firstword $(HAND_OFF_GDS)) $(HAND_OFF_BROKEN_DIR)/constance_qb.gds
	$(PYTHON) -c 'import hashlib, json, sys, tomllib; \
	  key = tomllib.load(open(sys.argv[1], "rb"))["files"]["gds"]; \
	  digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	  json.dump({"inputs": {key: digest}}, open(sys.argv[3], "w"))' \
	  $(CONFIG) $(firstword $(HAND_OFF_GDS)) $(HAND_OFF_BROKEN_DIR)/report.json
	$(PYTHON) -c 'import os, sys; stream = open(sys.argv[1], "r+b"); stream.seek(os.path.getsize(sys.argv[1]) // 2); \
	  byte = stream.read(1)[0]; stream.seek(-1, 1); stream.write(bytes([byte ^ 0x01]))' $(HAND_OFF_BROKEN_DIR)/constance_qb.gds
	@! cmp -s $(firstword $(HAND_OFF_GDS)) $(HAND_OFF_BROKEN_DIR)/constance_qb.gds || \
	  { echo "hand-off-gds-broken: the copy was not changed"; exit 1; }
	@$(PYTHON) scripts/check_hand_off.py --config $(CONFIG) --report $(HAND_OFF_BROKEN_DIR)/report.json \
	  $(firstword $(HAND_OFF_GDS)) || { echo "hand-off-gds-broken: the check failed on the unchanged GDS"; exit 1; }
	@$(PYTHON) scripts/check_hand_off.py --config $(CONFIG) --report $(HAND_OFF_BROKEN_DIR)/report.json \
	  $(HAND_OFF_BROKEN_DIR)/constance_qb.gds > $(HAND_OFF_BROKEN_DIR)/check.log 2>&1; \
	  status=$$?; cat $(HAND_OFF_BROKEN_DIR)/check.log; \
	  test $$status -eq 1 && grep -q "^FAIL  $(HAND_OFF_BROKEN_DIR)/constance_qb.gds differs from the GDS that the sign-off read" \
	    $(HAND_OFF_BROKEN_DIR)/check.log && \
	  echo "hand-off-gds fails on the GDS with one byte changed, as it must"

# SRAM clock chains of the finished layout: each net on the chains' wide rule may run off the rule
# for at most CHAIN_ALLOWANCE um per pin, for the pin access (plan, SRAM clock structure). The DEF
# is the ECO stage's. Nets over the bound pass only where the pending list's sram_chain_rule row
# names each of them.
CHAIN_DEF ?= $(ECO_RESULTS)/6_final.def
CHAIN_ALLOWANCE ?= 1.0
CHAIN_BROKEN_DIR = build/scripts/check_chains_broken
CHAIN_CHECK = $(PYTHON) scripts/check_chains.py $(addprefix --lef ,$(LAYOUT_LEFS)) --allowance $(CHAIN_ALLOWANCE)

.PHONY: check-chains check-chains-broken

check-chains:
	@test -f $(CHAIN_DEF) || { echo "check-chains: no DEF $(CHAIN_DEF)"; exit 1; }
	$(CHAIN_CHECK) --pending signoff/pending $(CHAIN_DEF)

# The check must fail on a copy of the finished layout where one chain net that keeps its rule
# (CHAIN_NARROW_NET) runs narrow on M7, on a copy with one point of that net garbled, and against
# a pending row that leaves out one of the nets over the bound (or, with no net over it, a row
# that names a net that is not)
CHAIN_NARROW_NET ?= sram_clock_0_1
check-chains-broken:
	@test -f $(CHAIN_DEF) || { echo "check-chains-broken: no DEF $(CHAIN_DEF)"; exit 1; }
	@mkdir -p $(CHAIN_BROKEN_DIR)
	awk '/^ *- /{net = ($$2 == "$(CHAIN_NARROW_NET)")} net && /^ *NEW M7 \( /{sub(/NEW M7 \(/, "NEW M7 TAPER (")} {print}' \
	  $(CHAIN_DEF) > $(CHAIN_BROKEN_DIR)/narrow.def
	@! cmp -s $(CHAIN_DEF) $(CHAIN_BROKEN_DIR)/narrow.def || { echo "check-chains-broken: the narrow copy was not changed"; exit 1; }
	@$(CHAIN_CHECK) --pending signoff/pending $(CHAIN_BROKEN_DIR)/narrow.def > $(CHAIN_BROKEN_DIR)/narrow.log; status=$$?; \
	  tail -n 2 $(CHAIN_BROKEN_DIR)/narrow.log; \
	  test $$status -eq 1 && grep -q "^FAIL  over the bound and not named in the 'sram_chain_rule' row: .*$(CHAIN_NARROW_NET)" \
	    $(CHAIN_BROKEN_DIR)/narrow.log && \
	  echo "check-chains fails on the copy where $(CHAIN_NARROW_NET) runs narrow on M7, as it must"
	awk '/^ *- /{net = ($$2 == "$(CHAIN_NARROW_NET)")} net && !done && sub(/NEW M7 \(/, "NEW M7 [") {done = 1} {print}' \
	  $(CHAIN_DEF) > $(CHAIN_BROKEN_DIR)/6_final.def
	@line=$$(grep -n -m 1 "NEW M7 \[" $(CHAIN_BROKEN_DIR)/6_final.def | cut -d: -f1); \
	  test -n "$$line" || { echo "check-chains-broken: the copy was not changed"; exit 1; }; \
	  $(CHAIN_CHECK) $(CHAIN_BROKEN_DIR)/6_final.def > $(CHAIN_BROKEN_DIR)/garbled.log; status=$$?; \
	  cat $(CHAIN_BROKEN_DIR)/garbled.log; \
	  test $$status -eq 2 && grep -q "^FAIL  .*: line $$line: unparsed" $(CHAIN_BROKEN_DIR)/garbled.log && \
	  grep -q "^check-chains: FAIL" $(CHAIN_BROKEN_DIR)/garbled.log && \
	  echo "check-chains fails on the copy with a garbled point of $(CHAIN_NARROW_NET) at line $$line, as it must"
	@if grep -q "^sram_chain_rule" signoff/pending; then \
	  sed -E '/^sram_chain_rule/s/(sram_clock_[0-9a-z_]+) [0-9.]+ um, //' signoff/pending > $(CHAIN_BROKEN_DIR)/pending; \
	  left=$$(diff signoff/pending $(CHAIN_BROKEN_DIR)/pending | grep -o -m 1 "sram_clock_[0-9a-z_]* [0-9.]* um, " | cut -d' ' -f1); \
	else \
	  { cat signoff/pending; echo "sram_chain_rule  $(CHAIN_NARROW_NET) 3.00 um, off its rule"; } > $(CHAIN_BROKEN_DIR)/pending; \
	  left=""; fi; \
	  ! cmp -s signoff/pending $(CHAIN_BROKEN_DIR)/pending || { echo "check-chains-broken: the pending copy was not changed"; exit 1; }; \
	  $(CHAIN_CHECK) --pending $(CHAIN_BROKEN_DIR)/pending $(CHAIN_DEF) > $(CHAIN_BROKEN_DIR)/pending.log; status=$$?; \
	  tail -n 2 $(CHAIN_BROKEN_DIR)/pending.log; \
	  if [ -n "$$left" ]; then \
	    test $$status -eq 1 && grep -q "^FAIL  over the bound and not named in the 'sram_chain_rule' row: .*$$left" \
	      $(CHAIN_BROKEN_DIR)/pending.log && \
	    echo "check-chains fails when the pending row leaves out $$left, as it must"; \
	  else \
	    test $$status -eq 1 && echo "check-chains fails on a pending row with no net over the bound, as it must"; fi

# Error of the repairs' slack estimates against the finished layout and the sign-off, from the
# endpoint tables that make margins-tables writes (hold at FF, setup at SS)
MARGINS_DIR ?= build/margins
HOLD_MARGINS_TABLES ?= --tree $(MARGINS_DIR)/4_cts.tsv --global-route $(MARGINS_DIR)/5_1_grt.tsv \
  --final $(MARGINS_DIR)/6_final.tsv --signoff $(MARGINS_DIR)/signoff_fast.tsv $(MARGINS_DIR)/signoff_slow.tsv
HOLD_MARGINS_CASES = tests/cases/hold_margins
HOLD_MARGINS_BROKEN_DIR = build/scripts/hold_margins_broken

.PHONY: hold-margins hold-margins-broken

hold-margins:
	$(PYTHON) scripts/hold_margins.py $(HOLD_MARGINS_TABLES)

# The report must come out of four copies of a valid table, and fail on a table with a garbled
# slack, on one with an unknown column, on a missing table and on tables with no endpoint in common
hold-margins-broken:
	@mkdir -p $(HOLD_MARGINS_BROKEN_DIR)
	@valid=$(HOLD_MARGINS_CASES)_valid.tsv; \
	  $(PYTHON) scripts/hold_margins.py --tree $$valid --global-route $$valid --final $$valid --signoff $$valid \
	    > $(HOLD_MARGINS_BROKEN_DIR)/valid.log || { cat $(HOLD_MARGINS_BROKEN_DIR)/valid.log; \
	    echo "hold-margins-broken: the report failed on the valid table"; exit 1; }
	@set -e; valid=$(HOLD_MARGINS_CASES)_valid.tsv; \
	  for case in garbled columns missing elsewhere; do \
	    table=$(HOLD_MARGINS_CASES)_$$case.tsv; \
	    case $$case in \
	      garbled) expect="FAIL  $$table: line 4: hold_fast '17.O7' is not a slack";; \
	      columns) expect="FAIL  $$table: line 1: cannot read the columns hold_ff setup_slow";; \
	      missing) expect="FAIL  $$table: cannot be read (No such file or directory)";; \
	      elsewhere) expect="FAIL  the four tables have no endpoint in common";; \
	    esac; \
	    log=$(HOLD_MARGINS_BROKEN_DIR)/$$case.log; \
	    $(PYTHON) scripts/hold_margins.py --tree $$valid --global-route $$valid --final $$table --signoff $$valid \
	      > $$log && status=0 || status=$$?; \
	    grep "^FAIL" $$log; \
	    test $$status -eq 1 && grep -qxF "$$expect" $$log && grep -qx "hold-margins: FAIL" $$log || \
	      { echo "hold-margins-broken: the $$case case did not fail as it must (exit status $$status)"; exit 1; }; \
	    echo "hold-margins fails on the $$case table, as it must"; \
	  done

# Power and area of the finished layout's cells by group, from the power table, report and activity
# of the sign-off run in POWER_SIGNOFF. The stage DEFs and the SPEF written before the routed ECO
# tell which repair added each hold buffer.
POWER_SIGNOFF ?= build/signoff/constance_qb
POWER_DEF ?= $(ECO_RESULTS)/6_final.def
POWER_STAGES ?= $(LAYOUT_RESULTS)
POWER_OUT_DIR ?= build/scripts
POWER_BROKEN_DIR ?= build/scripts/power_breakdown_broken
POWER_CASES = tests/cases/power_breakdown
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py $(addprefix --lef ,$(LAYOUT_LEFS))

.PHONY: power-breakdown power-breakdown-broken

power-breakdown: stage-defs
	@for file in $(POWER_SIGNOFF)/report.json $(POWER_SIGNOFF)/power/instances.tsv \
	  $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_DEF); do \
	  test -f $$file || { echo "power-breakdown: no $$file"; exit 1; }; done
	$(POWER_BREAKDOWN) --power $(POWER_SIGNOFF)/power/instances.tsv --report $(POWER_SIGNOFF)/report.json \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl --def $(POWER_DEF) \
	  --place-def $(POWER_STAGES)/3_place.def --cts-def $(POWER_STAGES)/4_cts.def \
	  --route-def $(POWER_STAGES)/5_route.def --pre-eco-names $(POWER_STAGES)/5_2_route_pre_eco.spef \
	  --out $(POWER_OUT_DIR)/power_breakdown.txt --csv $(POWER_OUT_DIR)/power_breakdown.csv

# The breakdown must come out of the small layout in tests/cases, and must fail on its power table
# with a garbled line and with a column gone, on its DEF without NETS and cut short, and on a copy
# of the layout without hold buffers
POWER_CASE = $(POWER_BREAKDOWN) --report $(POWER_CASES)/report.json --activity $(POWER_CASES)/activity.tcl \
  --cts-def $(POWER_CASES)/cts.def --pre-eco-names $(POWER_CASES)/pre_eco.list

power-breakdown-broken:
	@mkdir -p $(POWER_BROKEN_DIR)
	@$(POWER_CASE) --power $(POWER_CASES)/instances.tsv --def $(POWER_CASES)/final.def \
	  --route-def $(POWER_CASES)/final.def > $(POWER_BROKEN_DIR)/good.log || \
	  { cat $(POWER_BROKEN_DIR)/good.log; echo "power-breakdown-broken: the breakdown failed on the good case"; exit 1; }
	@echo "power-breakdown gives a breakdown of the good case"
	@failed=0; \
	for case in "instances_garbled.tsv final.def final.def line 5: 5 fields, the header has 6" \
	  "instances_no_leakage.tsv final.def final.def no column leakage_w in the header" \
	  "instances.tsv final_no_nets.def final.def no NETS section" \
	  "instances.tsv final_truncated.def final.def the file ends inside NETS" \
	  "instances_no_hold.tsv final_no_hold.def final_no_hold.def group 'hold buffers' is empty"; do \
	  set -- $$case; power=$$1; def=$$2; route=$$3; shift 3; message="$$*"; log=$(POWER_BROKEN_DIR)/$${def%.def}_$${power%.tsv}.log; \
	  $(POWER_CASE) --power $(POWER_CASES)/$$power --def $(POWER_CASES)/$$def --route-def $(POWER_CASES)/$$route > $$log; \
	  status=$$?; tail -n 2 $$log; \
	  if test $$status -eq 1 && grep -qF "$$message" $$log && grep -q "^power-breakdown: FAIL" $$log; then \
	    echo "power-breakdown fails on $$power with $$def, as it must"; \
	  else echo "power-breakdown-broken: no failure on $$power with $$def, status $$status"; failed=1; fi; \
	done; exit $$failed

# The scan link summary must fail on a table with a garbled count and on one with a wrong column
.PHONY: scan-links-broken
scan-links-broken:
	@mkdir -p build/scripts
	@set -e; for case in garbled columns; do \
	  $(PYTHON) scripts/scan_links.py tests/cases/scan_links/$$case.tsv > build/scripts/scan_links_$$case.log 2>&1 \
	    && status=0 || status=$$?; cat build/scripts/scan_links_$$case.log; \
	  test $$status -eq 1 && grep -q "^scan-links: FAIL  tests/cases/scan_links/$$case.tsv: line" build/scripts/scan_links_$$case.log || \
	    { echo "scan-links-broken: the $$case table did not fail as it must"; exit 1; }; \
	  echo "scan-links fails on the $$case table, as it must"; \
	done
