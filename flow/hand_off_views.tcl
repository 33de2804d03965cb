# Hand-off views of the finished block at one corner
#
# Each corner is written in a session of its own: with both corners loaded, the fast model
# took the slow corner's clock-to-output and hid hold misses at the top. The constraints are
# the block's own without its port drivers, since the model would count the driving cell
# into every arc and the chip brings its own drivers.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
read_spef $::env(RESULTS_DIR)/6_final.spef
utl::info FLW 950 "Views at $corner: setup [format %.2f [sta::worst_slack -max]] ps, hold [format %.2f [sta::worst_slack -min]] ps."
write_timing_model -library_name constance_qb_$corner $::env(VIEW_DIR)/constance_qb_$corner.lib

# Abstract once, with the slow session
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/constance_qb.lef
}
