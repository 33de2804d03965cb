# Scan order, SRAM clocks and timing repair on the built tree

set flow_dir [file dirname [info script]]
source $flow_dir/scan_reorder.tcl
estimate_parasitics -placement

# Port budgets count from the built tree's mean arrival, so the constraints are read again with
# the tree in place, once to place the SRAM clocks and once more for the repair.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
source $flow_dir/sram_clocks.tcl
read_sdc $::env(TREE_SDC_FILE)

# The hand-off models carry no port drivers, so hold at the inputs is repaired as from an ideal
# driver: their minimum input delays drop by the BUFx2's delay at the fast corner, about 15 ps.
# The later stages keep this from the tree's constraints; sign-off keeps the BUFx2 on both edges.
set hold_inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] ne "rst_n" } {
    lappend hold_inputs $port
  }
}
set_input_delay {*}[at_mean_arrival clk] -min -15 $hold_inputs
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Spare setup slack goes to power and area first, down to the setup margin, and the repair
# then mends setup and hold with this stage's own margins (the global-route repair reads
# SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN).
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing_helper
detailed_placement
utl::info FLW 931 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_metrics 4 "cts final"
