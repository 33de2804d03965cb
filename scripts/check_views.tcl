# Load check of the hand-off views at one corner, read as the chip reads them

set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set check_dir $::env(VIEW_CHECK_DIR)
set failures 0

proc fail { message } {
  global failures
  puts "FAIL  $message"
  incr failures
}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor { L SL R } {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(VIEW_LEF)

# Pins of the abstract, with their direction, supplies apart. They are taken before any
# Liberty is read, since reading one can set the direction of a LEF pin.
set master [[ord::get_db] findMaster constance_qb]
if { $master eq "NULL" } {
  fail "no constance_qb in $::env(VIEW_LEF)"
  exit 1
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in { POWER GROUND } } {
    lappend lef_supplies [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

# Timing views: the kit's cells at the corner, then the block's model
set lib_dir $platform/lib/NLDM
foreach vt { LVT SLVT } {
  foreach group { AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz } {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach group { AO_RVT_${tag}_nldm_211120.lib.gz INVBUF_RVT_${tag}_nldm_220122.lib.gz
  OA_RVT_${tag}_nldm_211120.lib.gz SIMPLE_RVT_${tag}_nldm_211120.lib.gz } {
  read_liberty $lib_dir/asap7sc7p5t_[subst $group]
}
read_liberty $::env(VIEW_LIB)

# Pins and supplies of the model, and its hold checks at the table's first clock transition
set lib_cells [get_lib_cells -quiet */constance_qb]
if { [llength $lib_cells] != 1 } {
  fail "[llength $lib_cells] Liberty cells named constance_qb"
  exit 1
}
set lib_pins {}
foreach port [get_lib_pins [get_full_name [lindex $lib_cells 0]]/*] {
  dict set lib_pins [get_name $port] [get_property $port direction]
}

set file [open $::env(VIEW_LIB)]
set lines [split [read $file] "\n"]
close $file
set lib_supplies {}
set templates {}
set first_transitions {}
set holds {}
set lib_groups {}
set pin ""
set pin_direction 0
set related ""
set type ""
set index_row 0
foreach line $lines {
  if { [regexp {^\s*lu_table_template\((\w+)\)} $line -> template] } {
    set variables {}
  } elseif { [regexp {^\s*variable_(\d) : (\w+);} $line -> number variable] } {
    lappend variables $variable
    dict set templates $template $variables
  } elseif { [regexp {^\s*index_1\("([-0-9.e]+)} $line -> first] } {
    if { $index_row } {
      set first_transition $first
    } else {
      dict set first_transitions $template $first
    }
  } elseif { [regexp {^\s*pg_pin\("?([^")]+)"?\)} $line -> name] } {
    lappend lib_supplies $name
  } elseif { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> name] } {
    set pin $name
    set pin_direction 1
  } elseif { [regexp {^\s*direction : (\w+);} $line -> direction] } {
    if { $pin_direction } {
      dict set lib_groups $pin $direction
      set pin_direction 0
    }
  } elseif { [regexp {^\s*related_pin : "?([^";]+)"?;} $line -> related] } {
  } elseif { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
  } elseif { [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template] } {
    set index_row 1
    set first_transition ""
    if { [dict exists $first_transitions $template] } {
      set first_transition [dict get $first_transitions $template]
    }
  } elseif { $index_row && [regexp {^\s*values\("([^"]*)"} $line -> row] } {
    set index_row 0
    if { [string match hold_* $type] } {
      if { [lrange [dict get $templates $template] 0 1] ne {related_pin_transition constrained_pin_transition} } {
        fail "hold table of $pin is not indexed by clock and data transition ($template)"
        continue
      }
      if { $first_transition eq "" || $first_transition != 0 } {
        fail "hold table of $pin starts at a clock transition of $first_transition ps"
        continue
      }
      dict lappend holds $pin [tcl::mathfunc::max {*}[split $row ","]]
    }
  }
}
if { [dict size $holds] == 0 } {
  fail "no hold checks in $::env(VIEW_LIB)"
}

# Both views name the same pins, in the same direction. A bus declares its bits to the reader
# even where a bit has no pin group of its own, and so no capacitance and no arcs, so the
# groups in the file are compared as well as the ports that the reader made.
foreach name [dict keys $lef_pins] {
  if { ![dict exists $lib_pins $name] } {
    fail "LEF pin $name missing from the Liberty"
  } elseif { [dict get $lib_pins $name] ne [dict get $lef_pins $name] } {
    fail "$name is [dict get $lef_pins $name] in the LEF and [dict get $lib_pins $name] in the Liberty"
  }
  if { ![dict exists $lib_groups $name] } {
    fail "LEF pin $name has no pin group in the Liberty"
  } elseif { [dict get $lib_groups $name] ne [dict get $lef_pins $name] } {
    fail "$name is [dict get $lef_pins $name] in the LEF and [dict get $lib_groups $name] in its Liberty group"
  }
}
foreach name [lsort -unique [concat [dict keys $lib_pins] [dict keys $lib_groups]]] {
  if { ![dict exists $lef_pins $name] } {
    fail "Liberty pin $name missing from the LEF"
  }
}
if { [lsort $lef_supplies] ne [lsort $lib_supplies] } {
  fail "supplies [lsort $lef_supplies] in the LEF, [lsort $lib_supplies] in the Liberty"
}
puts "views check: [dict size $lef_pins] signal pins and supplies [lsort $lef_supplies] in the LEF,\
  [dict size $lib_pins] ports and [dict size $lib_groups] pin groups in the Liberty"

# Chip-level stand-in: one instance, its pins on ports of the same names
set buses {}
foreach name [dict keys $lef_pins] {
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> base bit] } {
    dict lappend buses $base $bit
  } elseif { [regexp {^\w+$} $name] } {
    dict set buses $name {}
  } else {
    fail "pin name $name is neither a plain name nor a bus bit"
  }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  set bits [lsort -integer [dict get $buses $base]]
  if { [llength $bits] == 0 } {
    set direction [dict get $lef_pins $base]
    set range ""
  } else {
    set direction [dict get $lef_pins "$base\[[lindex $bits 0]\]"]
    set range "\[[lindex $bits end]:0\] "
    if { [lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1 } {
      fail "bus $base has bits $bits"
    }
  }
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set top $check_dir/constance_qb_chip.v
set file [open $top w]
puts $file "// Chip-level stand-in for the load check of the views; generated by scripts/check_views.tcl"
puts $file "module constance_qb_chip ([join [lsort [dict keys $buses]] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  constance_qb u_constance_qb ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file
read_verilog $top
link_design constance_qb_chip

# Every pin of the instance has its Liberty port
set unmatched 0
foreach pin [get_pins u_constance_qb/*] {
  if { [get_property $pin liberty_port] eq "" } {
    fail "instance pin [get_full_name $pin] has no Liberty port"
    incr unmatched
  }
}
puts "views check: [llength [get_pins u_constance_qb/*]] instance pins linked, $unmatched without a Liberty port"

# Hold asked at the inputs beyond a zero input delay, which the constraints count from the
# reference register's early arrival as the sign-off does, at an ideal clock transition and the
# worst data transition of each table
set sdc $::env(VIEW_SDC)
if { ![regexp {constance_qb_(\w+)_(\w+)\.sdc$} $sdc -> mode sdc_corner] || $sdc_corner ne $corner } {
  fail "$sdc is not named for a mode at the $corner corner"
  exit 1
}
set file [open $sdc]
set text [read $file]
close $file
if { ![regexp "Reference register clock arrival at the $corner corner: early (\[-0-9.\]+) ps" $text -> early] } {
  fail "no early arrival of the reference register at the $corner corner in $sdc"
} elseif { [dict size $holds] > 0 } {
  set worst ""
  dict for { pin values } $holds {
    set hold [tcl::mathfunc::max {*}$values]
    if { $worst eq "" || $hold > $worst } {
      set worst $hold
      set worst_pin $pin
    }
  }
  puts "views check: worst hold at an input is [format %.2f $worst] ps after the clock pin ($worst_pin),\
    the reference register's early arrival [format %.3f $early] ps"
  puts "FIGURE input_hold_beyond_reference_${mode}_${corner}_ps [format %.2f [expr { $worst - $early }]]"
}

# The mode's constraints as after the chip's clock tree. The clock is then propagated and the
# model's arcs carry the block's own latency. With an ideal clock the timer would take the model's
# shortest tree path off every arc, and the port delays against the reference register would not hold.
set ::clock_tree_built 1
read_sdc $sdc
foreach { check label side } { max setup input min hold input max setup output min hold output } {
  if { $side eq "input" } {
    set ports [list -from [all_inputs -no_clocks]]
  } else {
    set ports [list -to [all_outputs]]
  }
  with_output_to_variable text { report_checks -path_delay $check {*}$ports -format full_clock -digits 2 }
  puts $text
  set slacks [lmap { match slack } [regexp -all -inline {\s([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] { set slack }]
  if { [llength $slacks] == 0 } {
    fail "report_checks -path_delay $check reports no path at the ${side}s"
    continue
  }
  set slack [tcl::mathfunc::min {*}$slacks]
  puts "FIGURE ${side}_${label}_slack_${mode}_${corner}_ps $slack"
}

if { $failures > 0 } {
  puts "views check: $failures failures in $mode mode at the $corner corner"
  exit 1
}
puts "views check: $mode mode at the $corner corner read and timed"
