# Well taps: rows cut at the keep-out, the stock taps, and taps for rows still out of reach

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Rows leave the hard placement blockages with the macros' halo, because a rail that runs
# along the edge of the keep-out loses its vias to the routing blockage there.
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set blocked [$blockage getBBox]
  set box_x_min [expr { [$blocked xMin] - $halo_x }]
  set box_y_min [expr { [$blocked yMin] - $halo_y }]
  set box_x_max [expr { [$blocked xMax] + $halo_x }]
  set box_y_max [expr { [$blocked yMax] + $halo_y }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= $box_y_max || [$row_box yMax] <= $box_y_min ||
         [$row_box xMin] >= $box_x_max || [$row_box xMax] <= $box_x_min } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x_min [$row_box xMin]
    set x_max [$row_box xMax]
    set y [$row_box yMin]
    set left_sites [expr { ($box_x_min - $x_min) / $site_width }]
    set right_start [expr { $x_min + int(ceil(double($box_x_max - $x_min) / $site_width)) * $site_width }]
    set right_sites [expr { ($x_max - $right_start) / $site_width }]
    odb::dbRow_destroy $row
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $x_min $y $orient HORIZONTAL $left_sites $site_width
    }
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

# stock taps and end caps
set tap_distance 25
tapcell \
  -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows shorter than 14 um beside the macros, the slice channels above all, can come out of the
# stock command without a tap. We add one wherever a stretch of row lies farther than the tap
# distance from every tap of its own row, so that each cell has a tap within reach on both wells.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set reach [expr { $tap_distance * $dbu }]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_WELLTAP" && [$inst getMaster] ne $tap_master } {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y [expr { $x + $tap_width / 2 }]
}
set added 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_min [$row_box xMin]
  set row_max [$row_box xMax]
  set y [$row_box yMin]
  set site_width [[$row getSite] getWidth]
  set covered $row_min
  set stretches {}
  set centers {}
  if { [dict exists $taps_by_row $y] } {
    set centers [lsort -integer [dict get $taps_by_row $y]]
  }
  foreach x $centers {
    if { $x < $row_min || $x > $row_max } {
      continue
    }
    if { $x - $reach > $covered } {
      lappend stretches $covered [expr { $x - $reach }]
    }
    set covered [expr { max($covered, $x + $reach) }]
  }
  if { $covered < $row_max } {
    lappend stretches $covered $row_max
  }
  foreach {start end} $stretches {
    set count [expr { int(ceil(double($end - $start) / (2 * $reach))) }]
    for { set index 0 } { $index < $count } { incr index } {
      set x [expr { $start + ($end - $start) * (2 * $index + 1) / (2 * $count) - $tap_width / 2 }]
      set x [expr { $row_min + (($x - $row_min) / $site_width) * $site_width }]
      set x [expr { min(max($x, $row_min), $row_max - $tap_width) }]
      set tap [odb::dbInst_create $block $tap_master "CHANNEL_TAP_${added}"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      incr added
    }
  }
}
puts "Added $added taps where rows ran farther than $tap_distance um from one."
