# Synthesis of constance_qb with gatesyn (run by tools/synth.mk)

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count 4

# Libraries
# The first library sets the units, so the standard cells come first and the macros last.
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty $lib
}
# The RVT buffers are read only because the constraints name them as port drivers.
read_liberty -dont_use {*_ASAP7_75t_R} $::env(SYNTH_DRIVER_LIBERTY)
foreach lib $::env(SYNTH_MACRO_LIBERTY) {
    read_liberty $lib
}

# Cells
# DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Layout estimate
read_lef $::env(SYNTH_LEF)
flow_source $::env(SYNTH_RC)
# Register paths get 5% on top of the sign-off derate, as room for the scan flops and for placement.
set_layout_estimate -figures {derate 0.05}

# Design
read_rtl -top constance_qb -parameter ENTRIES=$::env(ENTRIES) {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity, so that the sign-off RTL comparison pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells ICGx2_ASAP7_75t_L
}

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
# Sign-off counts port budgets from the registers' mean clock arrival. A clock latency of zero
# gives synthesis the same reference, where its own tree estimate would move every port path.
set_clock_latency 0 [get_clocks clk]

# Build
synthesize -effort high -stages $out_dir/hints
write_hints $out_dir/hints

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt

# Cell summary
set cells 0
set slvt 0
set flops 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        incr macros
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[string match DFF* $master]} {
        incr flops
    }
}
set report [open $out_dir/estimate.txt]
set estimate_slack 1e30
foreach {match slack} [regexp -all -inline {slack (-?[0-9.]+)} [read $report]] {
    set estimate_slack [expr {min($estimate_slack, $slack)}]
}
close $report

set summary [open $out_dir/summary.txt w]
puts $summary "entries $::env(ENTRIES)"
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_percent %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "estimate_slack_ps %.1f" $estimate_slack]
puts $summary [format "ideal_wire_slack_ps %.1f" [worst_slack -max]]
close $summary

write_netlist $out_dir/constance_qb.v
