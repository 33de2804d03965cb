# Scan shift and four-state simulation (poppy) and the clock report (laypnr), included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIM_THREADS ?= 4
SIM_RUN = poppy sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SIM_MACROS = sim/fakeram_256x128.sv sim/fakeram7_64x256.sv
SIM_RESULTS = build/flow/results/asap7/constance_qb/base

# Run-time copies of the kit's cell models. The kit models RVT only, so each copy takes the names of
# one flavor. Flop and latch outputs get 10 ps, so that in a netlist without delays no flop or macro
# sees a value launched at the same edge, whatever the number of clock buffers in front of it.
SIM_KIT_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SIM_CELL_DIR = build/scripts/cells
SIM_CELLS = $(SIM_CELL_DIR)/asap7sc7p5t_L.v $(SIM_CELL_DIR)/asap7sc7p5t_SL.v $(SIM_CELL_DIR)/asap7sc7p5t_R.v

.PHONY: scan-shift scan-shift-broken xcheck xcheck-broken clock-report clock-report-broken

$(SIM_CELL_DIR)/asap7sc7p5t_%.v: $(SIM_KIT_CELLS) tools/sim.mk
	@test -n "$(SIM_KIT_CELLS)" || { echo "sim: no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' $(SIM_KIT_CELLS) > $@.part
	mv $@.part $@

# Scan shift through all 16 chains with scan_en held at 1
SCAN_NETLIST ?= $(SIM_RESULTS)/3_place.v
SCAN_DIR ?= build/scripts/scan_shift

scan-shift: $(SIM_CELLS)
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) \
	  $(addprefix --library ,$(SIM_CELLS) $(SIM_MACROS)) --out $(SCAN_DIR)
	$(SIM_RUN) --top scan_shift_tb scripts/scan_shift_tb.sv $(SIM_CELLS) $(SIM_MACROS) $(SCAN_NETLIST) \
	  +pattern=$(SCAN_DIR)/pattern.mem +dump=$(SCAN_DIR)/scan_out.txt +cycles=$$(cat $(SCAN_DIR)/cycles) \
	  > $(SCAN_DIR)/sim.log 2>&1 || { tail -n 20 $(SCAN_DIR)/sim.log; echo "SCAN SHIFT FAIL: the simulation failed"; exit 1; }
	$(PYTHON) scripts/scan_shift.py compare --out $(SCAN_DIR) --dump $(SCAN_DIR)/scan_out.txt

# The check must fail on broken chains: in copies of the netlist the first scan flop's SI is tied
# low (cut), the first two scan flops trade their SI nets (swap), and the first scan flop loses its
# clock, which leaves the chain whole and can only be seen in the simulation.
SCAN_BROKEN_DIR = build/scripts/scan_shift_broken
SCAN_FLOP_PIN = (SDFHx\d_ASAP7_75t_\w+\s[^;]*?\.

scan-shift-broken: $(SIM_CELLS)
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-broken: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_BROKEN_DIR)
	perl -0pe 's/$(SCAN_FLOP_PIN)SI\()[^)]*/$${1}1\x27b0/' $(SCAN_NETLIST) > $(SCAN_BROKEN_DIR)/cut.v
	perl -0pe 's/$(SCAN_FLOP_PIN)SI\()([^)]*)(.*?)$(SCAN_FLOP_PIN)SI\()([^)]*)/$$1$$5$$3$$4$$2/s' \
	  $(SCAN_NETLIST) > $(SCAN_BROKEN_DIR)/swap.v
	perl -0pe 's/$(SCAN_FLOP_PIN)CLK\()[^)]*/$${1}1\x27b0/' $(SCAN_NETLIST) > $(SCAN_BROKEN_DIR)/clock.v
	@set -e; for fault in cut swap clock; do \
	  ! cmp -s $(SCAN_NETLIST) $(SCAN_BROKEN_DIR)/$$fault.v || { echo "scan-shift-broken: $$fault changed nothing"; exit 1; }; \
	  status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_NETLIST=$(SCAN_BROKEN_DIR)/$$fault.v \
	    SCAN_DIR=$(SCAN_BROKEN_DIR)/$$fault > $(SCAN_BROKEN_DIR)/$$fault.log 2>&1 || status=$$?; \
	  grep -E "^(SCAN SHIFT FAIL| +[0-9]+ .*FAIL)" $(SCAN_BROKEN_DIR)/$$fault.log; \
	  test $$status -ne 0 && grep -q "^SCAN SHIFT FAIL" $(SCAN_BROKEN_DIR)/$$fault.log || \
	    { echo "scan-shift-broken: the check passed on the $$fault netlist"; exit 1; }; \
	done
	@echo "scan-shift fails on the cut, swapped and unclocked chains, as it must"

# Four-state reset check of the RTL, or of XCHECK_NETLIST when given
XCHECK_NETLIST ?=
XCHECK_RTL ?= $(SIM_RTL_FILES)
XCHECK_DIR ?= build/scripts/xcheck
XCHECK_CYCLES ?= 700
XCHECK_DESIGN = $(if $(XCHECK_NETLIST),$(SIM_CELLS) $(XCHECK_NETLIST),$(firstword $(SIM_CELLS)) $(XCHECK_RTL))

xcheck: $(SIM_CELLS)
	@test -n "$(XCHECK_RTL)" || { echo "XCHECK FAIL: no RTL files in design.json"; exit 1; }
	@test -z "$(XCHECK_NETLIST)" || test -f "$(XCHECK_NETLIST)" || { echo "XCHECK FAIL: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	$(SIM_RUN) --top xcheck_tb tests/xcheck/xcheck_tb.sv $(SIM_MACROS) $(XCHECK_DESIGN) +cycles=$(XCHECK_CYCLES) \
	  > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	  grep "^XCHECK" $(XCHECK_DIR)/xcheck.log | head -n 11; \
	  if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log; then \
	    tail -n 5 $(XCHECK_DIR)/xcheck.log; echo "xcheck: FAILED ($(or $(XCHECK_NETLIST),RTL), simulator exit $$status)"; exit 1; fi

# The check must fail on an RTL copy whose port queue count keeps no reset, and on one whose
# response register no longer loads zero in reset
XCHECK_BROKEN_DIR = build/scripts/xcheck_broken

xcheck-broken: $(SIM_CELLS)
	@mkdir -p $(XCHECK_BROKEN_DIR)/count $(XCHECK_BROKEN_DIR)/response
	sed "/^ *count <= '0;/d" rtl/qb_port_queue.sv > $(XCHECK_BROKEN_DIR)/count/qb_port_queue.sv
	sed "s/(scan_en | ~srst_n)/(scan_en)/" rtl/qb_query_east.sv > $(XCHECK_BROKEN_DIR)/response/qb_query_east.sv
	@set -e; for fault in count:qb_port_queue response:qb_query_east; do \
	  dir=$(XCHECK_BROKEN_DIR)/$${fault%%:*}; module=$${fault##*:}; \
	  ! cmp -s rtl/$$module.sv $$dir/$$module.sv || { echo "xcheck-broken: $$module.sv is unchanged"; exit 1; }; \
	  status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_NETLIST= XCHECK_DIR=$$dir \
	    XCHECK_RTL="$$(echo $(SIM_RTL_FILES) | sed "s|rtl/$$module.sv|$$dir/$$module.sv|")" \
	    > $$dir/make.log 2>&1 || status=$$?; grep "^XCHECK ERROR" $$dir/make.log | head -n 2; \
	  grep "^XCHECK FAIL" $$dir/make.log; \
	  test $$status -ne 0 && grep -q "^XCHECK FAIL" $$dir/make.log || \
	    { echo "xcheck-broken: the check passed on the $$fault RTL"; exit 1; }; \
	done
	@echo "xcheck fails on the port queue without its count reset and on the response register without its reset load, as it must"

# Clock arrival and utilization of the clock tree database, each SRAM's clock lead against its
# corner's window, and the buffers on the SRAMs' clock and input paths
CLOCK_DB ?= $(SIM_RESULTS)/4_cts.odb
CLOCK_SDC ?= constraints/constance_qb_func.sdc
CLOCK_DIR ?= build/scripts/clock_report
CLOCK_SRAMS ?= 40

# Lead windows in ps, least and most, from "Constance-QB plan", section "SRAM clock lead". SRAMs
# outside are listed and counted, and the report does not fail on them.
CLOCK_LEAD_WINDOW_FAST ?= 45 163
CLOCK_LEAD_WINDOW_SLOW ?= 21 161

clock-report:
	@test -f $(CLOCK_DB) || { echo "CLOCK REPORT FAIL: no database $(CLOCK_DB)"; exit 1; }
	@mkdir -p $(CLOCK_DIR)
	@CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) FLOW_HOME=$(FLOW_HOME) CLOCK_SRAMS="$(CLOCK_SRAMS)" \
	  CLOCK_LEAD_WINDOW_FAST="$(CLOCK_LEAD_WINDOW_FAST)" CLOCK_LEAD_WINDOW_SLOW="$(CLOCK_LEAD_WINDOW_SLOW)" \
	  laypnr -exit -no_init -threads $(SIM_THREADS) scripts/clock_report.tcl > $(CLOCK_DIR)/clock_report.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|SRAM_|HOLD_WORST|DERATE|TIMER|WHATIF)|^clock report: no |ERROR|^Error" $(CLOCK_DIR)/clock_report.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^clock report: figures read" $(CLOCK_DIR)/clock_report.log; then \
	    echo "CLOCK REPORT FAIL: $(CLOCK_DB) (see $(CLOCK_DIR)/clock_report.log)"; exit 1; fi; \
	  echo "clock report: figures of $(CLOCK_DB) in $(CLOCK_DIR)/clock_report.log"

# The report must fail on a missing database, on a copy with one SRAM clock pin left open, on a
# copy with one SRAM taken out (39 of the 40 SRAMs), on a copy with every SRAM input left open,
# on a missing SRAM count and on lead windows that are too short, reversed, not numbers or
# missing. The SRAM path slacks need the finished database and its extraction, and must fail on
# an extraction cut short, on an open read data pin and on constraints that leave one SRAM's
# paths untimed. The hold buffer and tap tracing must fail on a hold buffer with its input open
# and on an SRAM clock net with two drivers. Each case must fail for its own reason.
CLOCK_BROKEN_DIR ?= build/scripts/clock_report_broken
CLOCK_BROKEN_CASES = missing open removed inputs count_missing window_short window_reversed window_text window_missing \
  spef_truncated read_open sdc_cut hold_open clock_short
CLOCK_FINAL_DB ?= $(ECO_RESULTS)/6_final.odb
CLOCK_CUT_SRAM = u_bank0.u_row_s0_d0.u_macro

clock-report-broken:
	@test -f $(CLOCK_DB) || { echo "clock-report-broken: no database $(CLOCK_DB)"; exit 1; }
	@mkdir -p $(CLOCK_BROKEN_DIR)
	CLOCK_DB=$(CLOCK_DB) CLOCK_BROKEN_DB=$(CLOCK_BROKEN_DIR)/4_cts.odb \
	  laypnr -exit -no_init -threads $(SIM_THREADS) scripts/clock_report_broken.tcl > $(CLOCK_BROKEN_DIR)/break.log 2>&1 \
	  || { tail -n 5 $(CLOCK_BROKEN_DIR)/break.log; exit 1; }
	CLOCK_DB=$(CLOCK_DB) CLOCK_BROKEN_DB=$(CLOCK_BROKEN_DIR)/removed.odb \
	  laypnr -exit -no_init -threads $(SIM_THREADS) tests/cases/clock_report_sram_removed.tcl > $(CLOCK_BROKEN_DIR)/remove.log 2>&1 \
	  || { tail -n 5 $(CLOCK_BROKEN_DIR)/remove.log; exit 1; }
	CLOCK_DB=$(CLOCK_DB) CLOCK_BROKEN_DB=$(CLOCK_BROKEN_DIR)/inputs.odb \
	  laypnr -exit -no_init -threads $(SIM_THREADS) tests/cases/clock_report_sram_inputs_open.tcl > $(CLOCK_BROKEN_DIR)/inputs.log 2>&1 \
	  || { tail -n 5 $(CLOCK_BROKEN_DIR)/inputs.log; exit 1; }
	@test -f $(CLOCK_FINAL_DB) && test -f $(basename $(CLOCK_FINAL_DB)).spef || \
	  { echo "clock-report-broken: no database $(CLOCK_FINAL_DB) with its extraction"; exit 1; }
	CLOCK_DB=$(CLOCK_FINAL_DB) CLOCK_BROKEN_DIR=$(CLOCK_BROKEN_DIR) \
	  laypnr -exit -no_init -threads $(SIM_THREADS) tests/cases/clock_report_sram_paths_broken.tcl > $(CLOCK_BROKEN_DIR)/paths.log 2>&1 \
	  || { tail -n 5 $(CLOCK_BROKEN_DIR)/paths.log; exit 1; }
	ln -sf $(abspath $(basename $(CLOCK_FINAL_DB)).spef) $(CLOCK_BROKEN_DIR)/read_open.spef
	ln -sf $(abspath $(CLOCK_FINAL_DB)) $(CLOCK_BROKEN_DIR)/truncated.odb
	awk '/^\*D_NET/ { if (++nets > 1000) exit } { print }' $(basename $(CLOCK_FINAL_DB)).spef > $(CLOCK_BROKEN_DIR)/truncated.spef
	ln -sf $(abspath $(CLOCK_FINAL_DB)) $(CLOCK_BROKEN_DIR)/final.odb
	ln -sf $(abspath $(basename $(CLOCK_FINAL_DB)).spef) $(CLOCK_BROKEN_DIR)/final.spef
	{ cat $(CLOCK_SDC); echo 'set_false_path -to [get_pins -of_objects [get_cells $(CLOCK_CUT_SRAM)] -filter "direction == input"]'; } \
	  > $(CLOCK_BROKEN_DIR)/cut.sdc
	@set -e; for fault in $(CLOCK_BROKEN_CASES); do \
	  database=$(CLOCK_DB); sdc=$(CLOCK_SDC); srams="$(CLOCK_SRAMS)"; fast="$(CLOCK_LEAD_WINDOW_FAST)"; slow="$(CLOCK_LEAD_WINDOW_SLOW)"; \
	  case $$fault in \
	    missing) database=$(CLOCK_BROKEN_DIR)/missing.odb; reason="no database";; \
	    open) database=$(CLOCK_BROKEN_DIR)/4_cts.odb; reason="FLW-0961";; \
	    removed) database=$(CLOCK_BROKEN_DIR)/removed.odb; reason="FLW-0962";; \
	    inputs) database=$(CLOCK_BROKEN_DIR)/inputs.odb; reason="FLW-0966";; \
	    count_missing) srams=""; reason="FLW-0964";; \
	    window_short) fast="45"; reason="FLW-0964";; \
	    window_reversed) fast="163 45"; reason="FLW-0964";; \
	    window_text) slow="21 161ps"; reason="FLW-0964";; \
	    window_missing) slow=""; reason="FLW-0964";; \
	    spef_truncated) database=$(CLOCK_BROKEN_DIR)/truncated.odb; reason="FLW-0965";; \
	    read_open) database=$(CLOCK_BROKEN_DIR)/read_open.odb; reason="FLW-0967";; \
	    sdc_cut) database=$(CLOCK_BROKEN_DIR)/final.odb; sdc=$(CLOCK_BROKEN_DIR)/cut.sdc; reason="FLW-0975";; \
	    hold_open) database=$(CLOCK_BROKEN_DIR)/hold_open.odb; reason="FLW-0968";; \
	    clock_short) database=$(CLOCK_BROKEN_DIR)/clock_short.odb; reason="FLW-0969";; \
	  esac; \
	  log=$(CLOCK_BROKEN_DIR)/$$fault.log; status=0; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_DB=$$database CLOCK_SDC=$$sdc \
	    CLOCK_DIR=$(CLOCK_BROKEN_DIR)/$$fault CLOCK_SRAMS="$$srams" CLOCK_LEAD_WINDOW_FAST="$$fast" CLOCK_LEAD_WINDOW_SLOW="$$slow" \
	    > $$log 2>&1 || status=$$?; grep -E "ERROR|FAIL" $$log; \
	  test $$status -ne 0 && grep -q "^CLOCK REPORT FAIL" $$log && grep -q "$$reason" $$log && \
	    ! grep -qs "^clock report: figures read" $(CLOCK_BROKEN_DIR)/$$fault/clock_report.log || \
	    { echo "clock-report-broken: the report did not fail on the $$fault case for its reason ($$reason)"; exit 1; }; \
	done
	@echo "clock-report fails on a missing database, an open SRAM clock, a missing SRAM, open SRAM inputs, a missing SRAM count, each bad lead window, a cut extraction, an open read data pin, untimed SRAM paths, an open hold buffer and a shorted SRAM clock, as it must"
