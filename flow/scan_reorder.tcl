# Scan chains stitched again along the clock tree's leaves
#
# Chains stitched by place alone cross from one leaf of the tree to the next at every other flop,
# and a link whose capturing flop is clocked later than its launching one misses hold by the skew
# (Q to SI has no logic). Here each chain takes whole leaf clusters, flop after flop within one
# leaf, so only the hops between leaves can miss.

set block [ord::get_db_block]

proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc is_scan_flop { inst } {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# The net that feeds the first flop of a chain: the port's net, or the output of its buffers
# or inverter pairs (the repair also uses the clock inverters CKINV).
proc chain_head { bterm } {
  set net [$bterm getNet]
  while { 1 } {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    foreach iterm $loads {
      if { [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]] } {
        return $net
      }
    }
    if { [llength $loads] != 1 || ![regexp {^(BUF|HB|INV|CKINV)} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      utl::error FLW 950 "[$bterm getName] reaches no scan flop through buffers."
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# The pin that takes the last flop's output towards a scan output: a buffer input, or the port.
# Repair may have put one buffer on both the last flop's logic loads and the way out, so the
# walk stops at the first net with other loads. Moving that buffer's input would hand its logic
# loads to the new last flop.
proc chain_tail { bterm } {
  set load $bterm
  set net [$bterm getNet]
  while { 1 } {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $driver eq "" } {
      utl::error FLW 951 "[$bterm getName] has no driver."
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] || $loads > 1 } {
      return $load
    }
    if { ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      utl::error FLW 951 "[$bterm getName] is driven by [$inst getName], not by a chain."
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

# ports and flops by clock leaf
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] ne "NULL" } {
  incr chains
}
set heads {}
set tails {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  lappend heads [chain_head [$block findBTerm "scan_in\[$chain\]"]]
  lappend tails [chain_tail [$block findBTerm "scan_out\[$chain\]"]]
}
set leaves [dict create]
set total 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[center $inst]]
    incr total
  }
}

# Leaves in order of their centres' x, cut into strips of equal flop count, one a chain
set ranked {}
dict for {leaf members} $leaves {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set count [llength $members]
  lappend ranked [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $count $members]
}
set ranked [lsort -integer -index 0 $ranked]
set strips [lrepeat $chains {}]
set done 0
foreach leaf $ranked {
  set chain [expr { min($chains - 1, (2 * $done + [lindex $leaf 2]) * $chains / (2 * $total)) }]
  lset strips $chain [concat [lindex $strips $chain] [list $leaf]]
  incr done [lindex $leaf 2]
}

# Each chain runs up the west half of its strip and down the east half, so that it starts and
# ends at the south edge. Within a leaf the next flop is the nearest one left.
foreach iterm [lmap inst [$block getInsts] { expr { [is_scan_flop $inst] ? [$inst findITerm SI] : [continue] } }] {
  $iterm disconnect
}
set lengths {}
set hops 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set strip [lindex $strips $chain]
  set count [tcl::mathop::+ 0 {*}[lmap leaf $strip { lindex $leaf 2 }]]
  set west {}
  set east {}
  set seen 0
  foreach leaf $strip {
    if { 2 * $seen + [lindex $leaf 2] <= $count } {
      lappend west $leaf
    } else {
      lappend east $leaf
    }
    incr seen [lindex $leaf 2]
  }
  set order [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]

  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set previous [lindex $heads $chain]
  set length 0
  foreach leaf $order {
    set left [lindex $leaf 3]
    while { [llength $left] > 0 } {
      set nearest 0
      set nearest_distance -1
      set index 0
      foreach member $left {
        set distance [expr { abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) }]
        if { $nearest_distance < 0 || $distance < $nearest_distance } {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lassign [lindex $left $nearest] flop x y
      set left [lreplace $left $nearest $nearest]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      incr length
    }
    incr hops
  }
  lappend lengths $length

  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
}

# Buffers and inverters that placement put between a flop and the next SI now drive nothing.
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || ([llength [$net getBTerms]] == 0 &&
         [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]] == 0) } {
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
puts "Stitched $chains scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops\
  along [dict size $leaves] clock leaves, [expr { $hops - $chains }] hops between leaves; removed $removed idle buffers."
