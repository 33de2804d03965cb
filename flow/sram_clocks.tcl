# SRAM clocks on the register tree, SRAM_CLOCK_LEAD_FAST and SRAM_CLOCK_LEAD_SLOW ps ahead of the
# registers' mean arrival at the fast and the slow corner
#
# The SRAMs hang on the ungated tree through chains of the tree's own buffer, one chain for each
# pair of SRAMs whose clock pins face each other across a channel. A chain starts on a pin of the
# tree or on one of two SRAM roots, buffers on the root net beside its two ends: the tree's first
# buffer by the clock port, and the first buffer that the root net feeds in the core. Its hops are
# at most SRAM_CLOCK_HOP um, with a last buffer for each SRAM next to its pin. The chains' nets are
# clock nets on a wide rule on M6 and M7 (0.16 um, the first wide width of those layers' width
# table), so that a far SRAM's chain is quicker per um than the tree's own branches and its
# lead does not shrink with its distance from the root. Taps and chains are chosen for the least
# miss at both corners together, by a delay model of each corner that is fitted to the chains of
# the round before.

# The flow sources this file inside a procedure, so what the procedures below share is global.
global sram_scenes sram_lead sram_taps sram_target sram_register_mean sram_tap_arrivals sram_chains
global sram_root_nets root_net model dbu hop
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_scenes { fast slow }
set sram_lead(fast) $::env(SRAM_CLOCK_LEAD_FAST)
set sram_lead(slow) $::env(SRAM_CLOCK_LEAD_SLOW)

# Rising arrival at a pin, midway between early and late
proc clock_arrival { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 941 "No rising clock arrival at $pin: $text"
  }
  expr { ($early + $late) / 2.0 }
}

proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  list $x $y
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc distance { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

# Least squares fit of delay = fixed + per_buffer * buffers + per_um * length; the old model stays
# where the chains don't tell the three apart.
proc fit_chain_model { samples old } {
  set sums [lrepeat 3 [lrepeat 4 0.0]]
  foreach sample $samples {
    lassign $sample buffers length delay
    set row [list 1.0 $buffers $length]
    for { set i 0 } { $i < 3 } { incr i } {
      for { set j 0 } { $j < 3 } { incr j } {
        lset sums $i $j [expr { [lindex $sums $i $j] + [lindex $row $i] * [lindex $row $j] }]
      }
      lset sums $i 3 [expr { [lindex $sums $i 3] + [lindex $row $i] * $delay }]
    }
  }
  for { set column 0 } { $column < 3 } { incr column } {
    set pivot $column
    for { set i $column } { $i < 3 } { incr i } {
      if { abs([lindex $sums $i $column]) > abs([lindex $sums $pivot $column]) } {
        set pivot $i
      }
    }
    if { abs([lindex $sums $pivot $column]) < 1e-6 * max(1.0, abs([lindex $sums 0 0])) } {
      return $old
    }
    set swap [lindex $sums $pivot]
    lset sums $pivot [lindex $sums $column]
    lset sums $column $swap
    for { set i 0 } { $i < 3 } { incr i } {
      if { $i == $column } { continue }
      set factor [expr { [lindex $sums $i $column] / [lindex $sums $column $column] }]
      for { set j $column } { $j < 4 } { incr j } {
        lset sums $i $j [expr { [lindex $sums $i $j] - $factor * [lindex $sums $column $j] }]
      }
    }
  }
  set model [lmap i {0 1 2} { expr { [lindex $sums $i 3] / [lindex $sums $i $i] } }]
  if { [lindex $model 1] <= 0 || [lindex $model 2] < 0 } {
    return $old
  }
  return $model
}

# The arrivals are read with the tree's placement parasitics.
estimate_parasitics -placement

# SRAM roots: buffers of the SRAMs' own on the root net, one beside its driver by the clock port
# and one beside the first buffer that the root net feeds in the core. The root net is one long
# wire into the core, so a pin at either end adds little more than its own capacitance to the
# registers' path, and each root feeds any number of chains. A chain may also start on the root net
# itself, with its first buffer beside the root buffer by the port: that buffer then drives the
# chain's first hop, and the chain saves the SRAM root's buffer and the buffer beside it. Its load
# is one buffer input at the root net's driver, off the far end of the long root wire. Chains whose
# first hop of wire hung on the root net slowed every register by 70 ps in a trial; first buffers
# at the core's end of the root net, without that wire, still moved the registers' mean 12 ps later
# and raised the root wire's slew at SS from 52 to 89 ps, and setup at global route fell from
# +35.4 to +0.1 ps (runs/022, trial 7b). The far SRAMs need it: bank 1 row s3's pair, at the end of
# the longest chain, led by only 34 ps at FF on release 1.3's first layout, where the window starts
# at 45 (plan, SRAM clock lead).
set port_net [[$block findBTerm clk] getNet]
set root_loads [$port_net getITerms]
if { [llength $root_loads] != 1 } {
  utl::error FLW 946 "The clock port drives [llength $root_loads] pins, where the tree has one root buffer."
}
set root_driver [[lindex $root_loads 0] getInst]
set root_net [[$root_driver findITerm Y] getNet]
set root_sinks [lmap iterm [$root_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]

# The chains' wide rule. M5 has no wide width that its vias allow, so it keeps its own width there.
create_ndr -name sram_clock_wide -width {M6:M7 0.16} -spacing {M6:M7 *2}

proc make_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  assign_ndr -ndr sram_clock_wide -net $name
  return $net
}

set sram_roots {}
foreach { name place } [list sram_clock_root_buffer [pin_location [lindex $root_sinks 0]] \
    sram_clock_port_root_buffer [pin_location [$root_driver findITerm Y]]] {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] $name]
  $root setLocation {*}$place
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $root_net
  [$root findITerm Y] connect [make_clock_net [string map {_buffer {}} $name]]
  lappend sram_roots $root
}
set sram_root_nets [lmap root $sram_roots { [$root findITerm Y] getNet }]
set root_places [list [pin_location [lindex $root_sinks 0]] [pin_location [$root_driver findITerm Y]]]

# Tap pins: the SRAM roots' outputs, the port root's input on the root net (where a chain's first
# buffer takes the root's place), inputs of buffers and clock gates on ungated nets of the
# clock's own polarity below the root net, and the drivers of those nets
set frontier [list [list $root_net 0]]
set sram_taps [lmap root $sram_roots { list [[$root findITerm Y] getNet] [$root getName]/Y [pin_location [$root findITerm Y]] }]
lappend sram_taps [list $root_net [[lindex $sram_roots 1] getName]/A [lindex $root_places 1]]
set tree_nets 0
while { [llength $frontier] > 0 } {
  lassign [lindex $frontier 0] net inverted
  set frontier [lrange $frontier 1 end]
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [$iterm isOutputSignal] } {
      lappend points $iterm
    } elseif { [regexp {^(BUF|HB)} $master_name] && [lsearch -exact $sram_roots $inst] < 0 } {
      lappend points $iterm
      lappend frontier [list [[$inst findITerm Y] getNet] $inverted]
    } elseif { [regexp {^(INV|CKINV)} $master_name] } {
      lappend frontier [list [[$inst findITerm Y] getNet] [expr { !$inverted }]]
    } elseif { [string match ICG* $master_name] } {
      lappend points $iterm
    }
  }
  if { $inverted || $net eq $root_net } {
    continue
  }
  incr tree_nets
  foreach iterm $points {
    lappend sram_taps [list $net [iterm_name $iterm] [pin_location $iterm]]
  }
}

# The chains load the nets they tap, and that moves the registers' arrivals as well, so the
# aim and the taps' arrivals are measured afresh in each round, with the chains of the round
# before in place.
proc measure_aim { } {
  foreach scene $::sram_scenes {
    set ::sram_register_mean($scene) [mean_clock_arrival clk $scene]
    set ::sram_target($scene) [expr { $::sram_register_mean($scene) - $::sram_lead($scene) }]
    set ::sram_tap_arrivals($scene) [lmap tap $::sram_taps { clock_arrival [lindex $tap 1] $scene }]
  }
}

measure_aim
utl::info FLW 943 "Registers' mean clock arrival [format %.1f $sram_register_mean(fast)] ps at the fast corner and\
  [format %.1f $sram_register_mean(slow)] ps at the slow one; SRAM clocks aim at [format %.1f $sram_target(fast)] and\
  [format %.1f $sram_target(slow)] ps, from [llength $sram_taps] pins on $tree_nets nets of the ungated tree."

# SRAM clock pins that the tree step left open, in pairs less than half a hop apart
set sram_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL" } {
    lappend sram_pins [$inst findITerm clk]
  }
}
if { [llength $sram_pins] == 0 } {
  utl::error FLW 942 "No SRAM clock pin was left open by the tree step."
}
set hop [expr { $::env(SRAM_CLOCK_HOP) * $dbu }]
set groups {}
set left $sram_pins
while { [llength $left] > 0 } {
  set pin [lindex $left 0]
  set left [lrange $left 1 end]
  set group [list $pin]
  set nearest ""
  foreach other $left {
    set gap [distance [pin_location $pin] [pin_location $other]]
    if { $gap < $hop / 2 && ($nearest eq "" || $gap < $nearest_gap) } {
      set nearest $other
      set nearest_gap $gap
    }
  }
  if { $nearest ne "" } {
    lappend group $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
  }
  lappend groups $group
}

proc make_net { index name } {
  set net [make_clock_net $name]
  lappend ::sram_chains($index) net $net
  return $net
}

proc make_buffer { index name place } {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] $name]
  lappend ::sram_chains($index) cell $buffer
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A chain of buffers at evenly spaced stations from the tap to the pins' middle, across first and
# then up or down. The last station is a buffer at each pin of a pair, or the one pin's own last
# buffer. Returns the first buffer's input.
proc build_chain { index tap pins stations } {
  set ::sram_chains($index) {}
  set places [lmap pin $pins { pin_location $pin }]
  set end_x [expr { round([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places])) }]
  set end_y [expr { round([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places])) }]
  set trunk [expr { [llength $pins] > 1 ? $stations - 1 : $stations }]
  set net [make_net $index "sram_clock_${index}_$trunk"]
  if { [llength $pins] > 1 } {
    foreach pin $pins place $places side { a b } {
      set buffer [make_buffer $index "sram_clock_buffer_${index}_$side" $place]
      set output [make_net $index "sram_clock_${index}_$side"]
      [$buffer findITerm Y] connect $output
      $pin connect $output
      [$buffer findITerm A] connect $net
    }
  } else {
    [lindex $pins 0] connect $net
  }

  lassign $tap tap_x tap_y
  set across [expr { $end_x - $tap_x }]
  set upward [expr { $end_y - $tap_y }]
  set length [expr { abs($across) + abs($upward) }]
  for { set step [expr { $trunk - 1 }] } { $step >= 0 } { incr step -1 } {
    set way [expr { $stations > 1 ? $length * $step / double($stations - 1) : $length }]
    if { $way <= abs($across) } {
      set place [list [expr { round($tap_x + ($across < 0 ? -$way : $way)) }] $tap_y]
    } else {
      set place [list $end_x [expr { round($tap_y + ($upward < 0 ? -1 : 1) * ($way - abs($across))) }]]
    }
    set buffer [make_buffer $index "sram_clock_buffer_${index}_$step" $place]
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
    if { $step > 0 } {
      set net [make_net $index "sram_clock_${index}_$step"]
      $input connect $net
    }
  }
  return $input
}

proc remove_chain { index pins } {
  foreach pin $pins {
    $pin disconnect
  }
  foreach {kind object} $::sram_chains($index) {
    if { $kind eq "cell" } {
      odb::dbInst_destroy $object
    }
  }
  foreach {kind object} $::sram_chains($index) {
    if { $kind eq "net" } {
      odb::dbNet_destroy $object
    }
  }
}

# Rounds: choose each chain's tap and stations, build the chains, legalize, measure and fit the
# chains' delay at each corner. A chain may take up to four stations beyond what its hops need,
# for delay. A tree net feeds SRAM_CLOCK_TAPS_PER_NET chains at most, because their load slows
# its registers against the rest. The SRAM roots, and the root net through first buffers beside
# the port root, feed any number.
set model(fast) {5.0 17.0 0.05}
set model(slow) {8.0 27.0 0.05}

# The cheapest tap and station count for one group, as {net place stations length cost miss_fast}.
# Taps on the root net count only where direct is true, and tree nets that already feed
# SRAM_CLOCK_TAPS_PER_NET chains in taken are passed over.
proc choose_plan { group direct taken } {
  global sram_taps sram_tap_arrivals sram_target sram_root_nets root_net model dbu hop
  set places [lmap pin $group { pin_location $pin }]
  set end [list [expr { [tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places]) }] \
    [expr { [tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places]) }]]
  set best ""
  foreach tap $sram_taps arrival_fast $sram_tap_arrivals(fast) arrival_slow $sram_tap_arrivals(slow) {
    lassign $tap net tap_name place
    if { $net eq $root_net && !$direct } {
      continue
    }
    if { [lsearch -exact $sram_root_nets $net] < 0 && $net ne $root_net && [dict exists $taken $net] && [dict get $taken $net] >= $::env(SRAM_CLOCK_TAPS_PER_NET) } {
      continue
    }
    set way [distance $place $end]
    set length [expr { $way / double($dbu) }]
    set needed [expr { max([llength $group], int(ceil($way / $hop)) + 1) }]
    for { set stations $needed } { $stations <= $needed + 4 } { incr stations } {
      # 1 ps off the aim at either corner weighs as much as 25 um of chain.
      lassign $model(fast) fixed per_buffer per_um
      set miss_fast [expr { $arrival_fast + $fixed + $per_buffer * $stations + $per_um * $length - $sram_target(fast) }]
      lassign $model(slow) fixed per_buffer per_um
      set miss_slow [expr { $arrival_slow + $fixed + $per_buffer * $stations + $per_um * $length - $sram_target(slow) }]
      set cost [expr { abs($miss_fast) + abs($miss_slow) + $length / 25.0 }]
      if { $best eq "" || $cost < [lindex $best 4] } {
        set best [list $net $place $stations $length $cost $miss_fast]
      }
    }
  }
  return $best
}

# Each first buffer on the root net loads every register's path: with all twenty chains free to
# take the root net at the core's end, seventeen did, and the registers' mean arrival rose by
# 60 ps at FF in a trial (runs/022, trial 7a). So only the SRAM_CLOCK_ROOT_TAPS groups that the
# other taps leave latest at the fast corner, and late at all, may start there; they are chosen
# in the first round.
set built 0
for { set round 0 } { $round < 3 } { incr round } {
  if { $round > 0 } {
    measure_aim
  }
  if { $round == 0 } {
    set lateness {}
    set taken [dict create]
    foreach group $groups {
      set plan [choose_plan $group 0 $taken]
      dict incr taken [lindex $plan 0]
      lappend lateness [list [llength $lateness] [lindex $plan 5]]
    }
    set direct_groups {}
    foreach item [lrange [lsort -real -decreasing -index 1 $lateness] 0 [expr { $::env(SRAM_CLOCK_ROOT_TAPS) - 1 }]] {
      if { [lindex $item 1] > 0 } {
        lappend direct_groups [lindex $item 0]
      }
    }
    set named {}
    foreach index $direct_groups {
      lappend named "[iterm_name [lindex $groups $index 0]] ([format %.1f [lindex $lateness $index 1]] ps late)"
    }
    utl::info FLW 948 "SRAM clocks: [llength $direct_groups] chains may start on the root net: [join $named {, }]."
  }
  set taken [dict create]
  set plans {}
  set index 0
  foreach group $groups {
    set best [choose_plan $group [expr { [lsearch -exact $direct_groups $index] >= 0 }] $taken]
    lassign $best net place stations length
    dict incr taken $net
    if { $built } {
      remove_chain $index $group
    }
    [build_chain $index $place $group $stations] connect $net
    foreach pin $group {
      lappend plans [list $index $stations $length]
    }
    incr index
  }
  set built 1
  detailed_placement
  estimate_parasitics -placement

  set misses {}
  set text {}
  set pins [concat {*}$groups]
  foreach scene $sram_scenes {
    set samples {}
    set arrivals {}
    foreach pin $pins plan $plans {
      lassign $plan index stations length
      set arrival [clock_arrival [iterm_name $pin] $scene]
      lappend arrivals $arrival
      lappend misses [expr { abs($arrival - $sram_target($scene)) }]
      lappend samples [list $stations $length [expr { $arrival - [clock_arrival "sram_clock_buffer_${index}_0/A" $scene] }]]
    }
    set model($scene) [fit_chain_model $samples $model($scene)]
    lappend text "[format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps at the $scene corner"
  }
  set buffers [llength [lsearch -all [concat {*}[lmap index [array names sram_chains] { set sram_chains($index) }]] cell]]
  utl::info FLW 944 "SRAM clocks, round $round: [join $text { and }], up to [format %.1f [tcl::mathfunc::max {*}$misses]] ps\
    off the aim; [llength $groups] chains up to [format %.0f [tcl::mathfunc::max {*}[lmap plan $plans { lindex $plan 2 }]]] um,\
    $buffers buffers."
}

foreach root $sram_roots {
  set net [[$root findITerm Y] getNet]
  if { [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy $root
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

foreach scene [lmap scene [sta::scenes] { $scene name }] {
  set mean [mean_clock_arrival clk $scene]
  set leads [lmap pin $sram_pins { expr { $mean - [clock_arrival [iterm_name $pin] $scene] } }]
  utl::info FLW 945 "SRAM clocks come [format %.1f [expr { [tcl::mathop::+ {*}$leads] / [llength $leads] }]] ps ahead of\
    the registers' mean at the $scene corner ([format %.1f [tcl::mathfunc::min {*}$leads]] to\
    [format %.1f [tcl::mathfunc::max {*}$leads]] ps)."
  foreach pin $sram_pins {
    utl::info FLW 947 "SRAM clock lead at the $scene corner: [iterm_name $pin]\
      [format %.1f [expr { $mean - [clock_arrival [iterm_name $pin] $scene] }]] ps."
  }
}
