# Scan chains stitched again along the clock tree's leaves and gates
#
# Chains stitched by place alone cross from one leaf of the tree to the next at every other flop,
# and a link whose capturing flop is clocked later than its launching one misses hold by the skew
# (Q to SI has no logic). Each chain takes whole leaf clusters, flop after flop within one leaf.
# A hop between two clock gates also loses the common clock path down to the gates, and with it
# the derates' credit: in release 1.2 four in five such hops carried hold buffers, against one in
# thirty links inside a leaf. So the leaves behind one gate are visited one after another, and a
# chain enters each gate's group once where the strips allow.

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

# The clock gate above each leaf, walking up through the tree's buffers. Leaves with no gate
# above them form a group each.
proc leaf_group { net } {
  set leaf [$net getName]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return $leaf }
    set cell [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $cell] } { return [[$driver getInst] getName] }
    if { ![regexp {^(BUF|INV|CKINV)} $cell] } { return $leaf }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } { return $leaf }
  }
}

proc centroid { members } {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set count [llength $members]
  list [expr { $sum_x / $count }] [expr { $sum_y / $count }]
}

# Groups in order of their centres' x, each group's leaves together, cut into strips of equal
# flop count, one a chain. A group is split only where a strip ends.
set groups [dict create]
dict for {leaf members} $leaves {
  dict lappend groups [leaf_group [$block findNet $leaf]] [list {*}[centroid $members] [llength $members] $members]
}
set group_ranked {}
dict for {group group_leaves} $groups {
  set flops [concat {*}[lmap leaf $group_leaves { lindex $leaf 3 }]]
  lappend group_ranked [list [lindex [centroid $flops] 0] $group [lsort -integer -index 0 $group_leaves]]
}
set ranked {}
foreach entry [lsort -integer -index 0 $group_ranked] {
  foreach leaf [lindex $entry 2] {
    lappend ranked [list {*}$leaf [lindex $entry 1]]
  }
}
set strips [lrepeat $chains {}]
set done 0
foreach leaf $ranked {
  set chain [expr { min($chains - 1, (2 * $done + [lindex $leaf 2]) * $chains / (2 * $total)) }]
  lset strips $chain [concat [lindex $strips $chain] [list $leaf]]
  incr done [lindex $leaf 2]
}

# Each chain runs up the west half of its strip and down the east half, group by group, so that
# it starts and ends at the south edge. Within a group the next leaf is the nearest one left, and
# within a leaf the next flop.
foreach iterm [lmap inst [$block getInsts] { expr { [is_scan_flop $inst] ? [$inst findITerm SI] : [continue] } }] {
  $iterm disconnect
}
set lengths {}
set hops 0
set gate_hops 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set strip [lindex $strips $chain]
  set parts [dict create]
  foreach leaf $strip {
    dict lappend parts [lindex $leaf 4] $leaf
  }
  set units {}
  dict for {group part} $parts {
    set flops [concat {*}[lmap leaf $part { lindex $leaf 3 }]]
    lappend units [list {*}[centroid $flops] [llength $flops] $part]
  }
  set units [lsort -integer -index 0 $units]
  set count [tcl::mathop::+ 0 {*}[lmap unit $units { lindex $unit 2 }]]
  set west {}
  set east {}
  set seen 0
  foreach unit $units {
    if { 2 * $seen + [lindex $unit 2] <= $count } {
      lappend west $unit
    } else {
      lappend east $unit
    }
    incr seen [lindex $unit 2]
  }
  set order [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]

  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set previous [lindex $heads $chain]
  set length 0
  foreach unit $order {
    set unit_leaves [lindex $unit 3]
    while { [llength $unit_leaves] > 0 } {
      set nearest 0
      set nearest_distance -1
      set index 0
      foreach leaf $unit_leaves {
        set distance [expr { abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y) }]
        if { $nearest_distance < 0 || $distance < $nearest_distance } {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set left [lindex $unit_leaves $nearest 3]
      set unit_leaves [lreplace $unit_leaves $nearest $nearest]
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
    incr gate_hops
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
  along [dict size $leaves] clock leaves in [dict size $groups] gate groups, [expr { $hops - $chains }] hops between leaves,\
  [expr { $gate_hops - $chains }] between groups; removed $removed idle buffers."
