# Worst setup and hold slack of one stage's database at each corner, with its worst paths

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLACK_STAGE).odb $::env(SLACK_STAGE).sdc
set_propagated_clock [all_clocks]

# Parasitics as the stage knows them: the extracted SPEF of the finished layout for each corner,
# global routes after global routing, and placement estimates after the tree.
set spef $::env(RESULTS_DIR)/$::env(SLACK_STAGE).spef
if { [file exists $spef] } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  puts "slack $::env(SLACK_STAGE) $corner setup [format %.1f [sta::worst_slack -max -corner $corner]]\
    hold [format %.1f [sta::worst_slack -min -corner $corner]]"
}
report_tns -max
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap slew}
report_clock_skew -corner slow
report_clock_skew -corner fast
