# Port budgets count from the built tree's mean arrival, so the constraints are read again
# with the tree in place before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
utl::info FLW 931 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_metrics 4 "cts final"
