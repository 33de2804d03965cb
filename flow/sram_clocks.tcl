# SRAM clocks on the register tree, SRAM_CLOCK_LEAD ps ahead of the registers' mean arrival at
# the corner SRAM_CLOCK_CORNER
#
# The nets of the tree next to the SRAMs are mostly leaves, too late for the aim, so each SRAM is
# fed from an earlier net further in, by a chain of buffers of its own at most SRAM_CLOCK_HOP um
# apart. The tree's own nets then take no long wires. The chain's delay is foretold from its
# length, first by a guess and then by a fit to the delays measured in the round before.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corner $::env(SRAM_CLOCK_CORNER)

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

# Least squares fit of delay = a + b * length
proc fit_line { lengths delays } {
  set count [llength $lengths]
  set mean_length [expr { [tcl::mathop::+ {*}$lengths] / double($count) }]
  set mean_delay [expr { [tcl::mathop::+ {*}$delays] / double($count) }]
  set covariance 0.0
  set variance 0.0
  foreach length $lengths delay $delays {
    set covariance [expr { $covariance + ($length - $mean_length) * ($delay - $mean_delay) }]
    set variance [expr { $variance + ($length - $mean_length) ** 2 }]
  }
  set slope [expr { $variance > 0 ? max(0.0, $covariance / $variance) : 0.1 }]
  list [expr { $mean_delay - $slope * $mean_length }] $slope
}

# ungated nets of the tree of the clock's own polarity, with their driver's arrival and pin places
set port_net [[$block findBTerm clk] getNet]
set frontier [list [list $port_net 0]]
set candidates {}
while { [llength $frontier] > 0 } {
  lassign [lindex $frontier 0] net inverted
  set frontier [lrange $frontier 1 end]
  set places {}
  set driver ""
  foreach iterm [$net getITerms] {
    lappend places [pin_location $iterm]
    if { [$iterm isOutputSignal] } {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master_name] } {
      lappend frontier [list [[$inst findITerm Y] getNet] $inverted]
    } elseif { [regexp {^(INV|CKINV)} $master_name] } {
      lappend frontier [list [[$inst findITerm Y] getNet] [expr { !$inverted }]]
    }
  }
  if { $driver ne "" && !$inverted } {
    lappend candidates [list $net [clock_arrival $driver $corner] $places]
  }
}

set mean [mean_clock_arrival clk $corner]
set target [expr { $mean - $::env(SRAM_CLOCK_LEAD) }]
utl::info FLW 943 "Registers' mean clock arrival [format %.1f $mean] ps at the $corner corner; SRAM clocks aim at\
  [format %.1f $target] ps, from [llength $candidates] nets of the ungated tree."

# SRAM clock pins that the tree step left open
set sram_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL" } {
    lappend sram_pins [$inst findITerm clk]
  }
}
if { [llength $sram_pins] == 0 } {
  utl::error FLW 942 "No SRAM clock pin was left open by the tree step."
}

# Buffers along the way from a tap to a pin, across first and then up or down; returns the
# first buffer's input.
proc build_chain { index tap pin } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  lassign $tap tap_x tap_y
  lassign [pin_location $pin] pin_x pin_y
  set across [expr { $pin_x - $tap_x }]
  set upward [expr { $pin_y - $tap_y }]
  set length [expr { abs($across) + abs($upward) }]
  set count [expr { max(1, int(ceil($length / ($::env(SRAM_CLOCK_HOP) * $dbu)))) }]
  set net [odb::dbNet_create $block "sram_clock_${index}_$count"]
  $pin connect $net
  set ::sram_chains($index) [list net $net]
  for { set step [expr { $count - 1 }] } { $step >= 0 } { incr step -1 } {
    set way [expr { $length * $step / double($count) }]
    if { $way <= abs($across) } {
      set x [expr { round($tap_x + ($across < 0 ? -$way : $way)) }]
      set y $tap_y
    } else {
      set x $pin_x
      set y [expr { round($tap_y + ($upward < 0 ? -1 : 1) * ($way - abs($across))) }]
    }
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_${index}_$step"]
    lappend ::sram_chains($index) cell $buffer
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    if { $step > 0 } {
      set net [odb::dbNet_create $block "sram_clock_${index}_$step"]
      lappend ::sram_chains($index) net $net
      $input connect $net
    }
  }
  return $input
}

proc remove_chain { index } {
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

# Rounds: choose each SRAM's tap, build its chain, legalize, measure and fit the chains' delay.
# A net feeds four chains at most.
set model {25.0 0.5}
for { set round 0 } { $round < 2 } { incr round } {
  lassign $model fixed per_um
  set taken [dict create]
  set lengths {}
  set index 0
  foreach pin $sram_pins {
    lassign [pin_location $pin] pin_x pin_y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival places
      if { [dict exists $taken $net] && [dict get $taken $net] >= 4 } {
        continue
      }
      foreach place $places {
        set length [expr { (abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)) / double($dbu) }]
        # 1 ps off the aim weighs as much as 8 um of chain.
        set cost [expr { abs($arrival + $fixed + $per_um * $length - $target) + $length / 8.0 }]
        if { $best eq "" || $cost < $best_cost } {
          set best [list $net $place $length]
          set best_cost $cost
        }
      }
    }
    lassign $best net place length
    dict incr taken $net
    if { [$pin getNet] ne "NULL" } {
      $pin disconnect
      remove_chain $index
    }
    [build_chain $index $place $pin] connect $net
    lappend lengths $length
    incr index
  }
  detailed_placement
  estimate_parasitics -placement

  set delays {}
  set arrivals {}
  set index 0
  foreach pin $sram_pins {
    set arrival [clock_arrival "[[$pin getInst] getName]/clk" $corner]
    lappend arrivals $arrival
    lappend delays [expr { $arrival - [clock_arrival "sram_clock_buffer_${index}_0/A" $corner] }]
    incr index
  }
  set spread [expr { max([tcl::mathfunc::max {*}$arrivals] - $target, $target - [tcl::mathfunc::min {*}$arrivals]) }]
  utl::info FLW 944 "SRAM clocks, round $round: [format %.1f [tcl::mathfunc::min {*}$arrivals]] to\
    [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps at the $corner corner, up to [format %.1f $spread] ps off the aim,\
    chains up to [format %.0f [tcl::mathfunc::max {*}$lengths]] um."
  set model [fit_line $lengths $delays]
}

foreach scene [lmap scene [sta::scenes] { $scene name }] {
  set sram_mean [expr { [tcl::mathop::+ {*}[lmap pin $sram_pins {
    clock_arrival "[[$pin getInst] getName]/clk" $scene }]] / [llength $sram_pins] }]
  utl::info FLW 945 "SRAM clocks come [format %.1f [expr { [mean_clock_arrival clk $scene] - $sram_mean }]] ps ahead of\
    the registers' mean at the $scene corner."
}
