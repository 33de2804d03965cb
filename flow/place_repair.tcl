# Setup repair on the legal placement, then legalization of the repaired cells. The flow repairs
# setup first after the clock tree, but the placed database is held to the period already.
# Repair ahead of legalization lost up to 200 ps, since legalization moves some cells by 40 um.
# This step of the flow sets no dont-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
utl::info FLW 930 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_metrics 3 "detailed place" true false
