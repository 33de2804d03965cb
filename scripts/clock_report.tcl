# Clock arrival at the registers and SRAM clock pins, and utilization, of a clock tree database

set database $::env(CLOCK_DB)
set platform $::env(FLOW_HOME)/platforms/asap7

# SRAM count and lead windows
set srams_expected [expr { [info exists ::env(CLOCK_SRAMS)] ? $::env(CLOCK_SRAMS) : "" }]
if { ![string is integer -strict $srams_expected] || $srams_expected <= 0 } {
  utl::error FLW 964 "CLOCK_SRAMS must be the number of SRAMs, not \"$srams_expected\"."
}
foreach scene { slow fast } {
  set name CLOCK_LEAD_WINDOW_[string toupper $scene]
  set text [expr { [info exists ::env($name)] ? $::env($name) : "" }]
  if { [catch { llength $text } words] || $words != 2
       || ![string is double -strict [lindex $text 0]] || ![string is double -strict [lindex $text 1]]
       || [lindex $text 0] >= [lindex $text 1] } {
    utl::error FLW 964 "$name must be the least and the most lead in ps, not \"$text\"."
  }
  set window($scene) $text
  puts "SRAM_LEAD_WINDOW $scene [lindex $text 0] [lindex $text 1]"
}

read_db $database

# Utilization: standard cells (taps included) and macros over the core
set block [ord::get_db_block]
set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match FILLER* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { ([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu }]
if { $core_area <= 0 || $macro_area <= 0 || $cell_area <= 0 } {
  utl::error FLW 960 "No core, macro or cell area in $database."
}
puts "FIGURE core_area_um2 [format %.1f $core_area]"
puts "FIGURE macro_area_um2 [format %.1f $macro_area]"
puts "FIGURE cell_area_um2 [format %.1f $cell_area]"
puts "FIGURE utilization_pct [format %.2f [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]"

# Liberty by corner, as the flow reads it
set lib_dir $platform/lib/NLDM
define_corners slow fast
foreach { corner tag } { slow SS fast FF } {
  foreach vt { LVT SLVT } {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_RVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_RVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_RVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# Functional mode with the built tree, placement parasitics as at the clock tree stage
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $::env(CLOCK_SDC)
estimate_parasitics -placement

# Rising arrival at a pin, midway between early and late
proc rising_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 961 "No rising clock arrival at [get_full_name $pin] at the $scene corner."
  }
  expr { ($early + $late) / 2.0 }
}

# Clock pins: flops and the SRAMs, without the clock gates
set register_pins {}
set sram_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match fakeram* $cell] } {
    lappend sram_pins $pin
  } elseif { [regexp {^(SDF|DFF)} $cell] } {
    lappend register_pins $pin
  }
}
set macro_insts [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set macros [llength $macro_insts]
if { [llength $register_pins] == 0 || [llength $sram_pins] != $macros || $macros != $srams_expected } {
  utl::error FLW 962 "Found [llength $register_pins] register and [llength $sram_pins] SRAM clock pins for $macros SRAMs,\
    where $srams_expected SRAMs are expected."
}
set sram_names [lmap pin $sram_pins { file dirname [get_full_name $pin] }]

# Each SRAM's lead at one corner, listed and checked against that corner's window. Prints
# "SRAM_LEAD scene parasitics instance ps" for every SRAM and "SRAM_LEAD_OUTSIDE" for those off
# the window, so that the FIGURE lines keep one form.
proc report_sram_leads { scene parasitics leads } {
  lassign $::window($scene) low high
  set outside 0
  foreach name $::sram_names lead $leads {
    puts "SRAM_LEAD $scene $parasitics $name [format %.1f $lead]"
    if { $lead < $low || $lead > $high } {
      puts "SRAM_LEAD_OUTSIDE $scene $parasitics $name [format %.1f $lead] [expr { $lead < $low ? "below" : "above" }]"
      incr outside
    }
  }
  set suffix [expr { $parasitics eq "placement" ? "" : "_$parasitics" }]
  puts "FIGURE clock_sram_lead_spread_${scene}${suffix}_ps\
    [format %.1f [expr { [tcl::mathfunc::max {*}$leads] - [tcl::mathfunc::min {*}$leads] }]]"
  puts "FIGURE clock_sram_outside_window_${scene}${suffix} $outside"
}

# Insertion delay and its spread per pin group, and the SRAMs' lead on the registers. The
# skew here is the spread of arrivals over the group; the timer's skew follows launch and
# capture pairs and takes the clock gates and the uncertainty in.
foreach scene { slow fast } {
  foreach { group pins } [list registers $register_pins sram $sram_pins] {
    set arrivals [lmap pin $pins { rising_arrival $pin $scene }]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean($group) [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set group_arrivals($group) $arrivals
    puts "FIGURE clock_${group}_pins_$scene [llength $arrivals]"
    puts "FIGURE clock_${group}_insertion_min_${scene}_ps [format %.1f $low]"
    puts "FIGURE clock_${group}_insertion_max_${scene}_ps [format %.1f $high]"
    puts "FIGURE clock_${group}_insertion_mean_${scene}_ps [format %.1f $mean($group)]"
    puts "FIGURE clock_${group}_skew_${scene}_ps [format %.1f [expr { $high - $low }]]"
  }
  puts "FIGURE clock_sram_lead_${scene}_ps [format %.1f [expr { $mean(registers) - $mean(sram) }]]"
  set leads [lmap arrival $group_arrivals(sram) { expr { $mean(registers) - $arrival } }]
  puts "FIGURE clock_sram_lead_min_${scene}_ps [format %.1f [tcl::mathfunc::min {*}$leads]]"
  puts "FIGURE clock_sram_lead_max_${scene}_ps [format %.1f [tcl::mathfunc::max {*}$leads]]"
  report_sram_leads $scene placement $leads

  foreach check { setup hold } {
    with_output_to_variable text { report_clock_skew -scene $scene -$check -digits 3 }
    if { ![regexp "(\\S+) $check skew" $text -> skew] } {
      utl::error FLW 963 "No $check skew at the $scene corner: $text"
    }
    puts "FIGURE clock_timer_${check}_skew_${scene}_ps [format %.1f $skew]"
  }
}
# The SRAMs' lead again with the layout's own parasitics: the extraction beside a finished
# database, or else its global routes. The figures above stay on placement estimates, so that
# stages can be compared.
set spef [file rootname $database].spef
if { [file exists $spef] } {
  foreach scene { slow fast } {
    read_spef -corner $scene $spef
  }
  set parasitics extracted
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
  set parasitics global_route
} else {
  set parasitics ""
  puts "clock report: no extraction or global routes in $database, so placement estimates alone"
}
if { $parasitics ne "" } {
  foreach scene { slow fast } {
    set arrivals [lmap pin $register_pins { rising_arrival $pin $scene }]
    set register_mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set leads [lmap pin $sram_pins { expr { $register_mean - [rising_arrival $pin $scene] } }]
    puts "FIGURE clock_registers_insertion_mean_${scene}_${parasitics}_ps [format %.1f $register_mean]"
    puts "FIGURE clock_registers_skew_${scene}_${parasitics}_ps\
      [format %.1f [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]]"
    puts "FIGURE clock_sram_lead_${scene}_${parasitics}_ps [format %.1f [expr { [tcl::mathop::+ {*}$leads] / [llength $leads] }]]"
    puts "FIGURE clock_sram_lead_min_${scene}_${parasitics}_ps [format %.1f [tcl::mathfunc::min {*}$leads]]"
    puts "FIGURE clock_sram_lead_max_${scene}_${parasitics}_ps [format %.1f [tcl::mathfunc::max {*}$leads]]"
    report_sram_leads $scene $parasitics $leads
  }
}
# SRAM clock buffers: from each SRAM clock pin back through buffers and inverters whose output
# feeds no register, up to the first cell that also clocks registers. The flow names these
# buffers sram_clock_*, but repair can add unnamed ones on the same nets.
set buffer_masters {^(BUF|HB|INV|CKINV|DLY)}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc feeds_registers { net } {
  if { [info exists ::net_feeds_registers($net)] } {
    return $::net_feeds_registers($net)
  }
  set ::net_feeds_registers($net) 0
  set found 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { ![regexp $::buffer_masters [$master getName]] } {
      set found 1
      break
    }
    set output [[$iterm getInst] findITerm Y]
    if { [$output getNet] ne "NULL" && [feeds_registers [$output getNet]] } {
      set found 1
      break
    }
  }
  set ::net_feeds_registers($net) $found
}

set sram_clock_buffers [dict create]
foreach inst $macro_insts {
  set net [[$inst findITerm clk] getNet]
  while { $net ne "NULL" && [set driver [net_driver $net]] ne ""
          && [regexp $buffer_masters [[$driver getMaster] getName]] && ![feeds_registers $net] } {
    dict set sram_clock_buffers [$driver getName] 1
    set net [[$driver findITerm A] getNet]
  }
}
set named [llength [lsearch -all [dict keys $sram_clock_buffers] sram_clock_*]]
puts "FIGURE clock_sram_clock_buffers [dict size $sram_clock_buffers]"
puts "FIGURE clock_sram_clock_buffers_named $named"

# Hold buffers on the SRAM inputs: from each address, data and enable pin back through buffers,
# delay cells and inverters to the logic that drives it. Lone inverters are passed as well,
# because the scan flops that launch these inputs have an inverted output only. The repair
# names the buffers it adds for hold hold<N>.
set path_buffers [dict create]
set hold_buffers [dict create]
set input_pins 0
set held_pins 0
foreach inst $macro_insts {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL" } {
      continue
    }
    incr input_pins
    set net [$iterm getNet]
    set held 0
    while { $net ne "NULL" && [set driver [net_driver $net]] ne "" && [regexp $buffer_masters [[$driver getMaster] getName]] } {
      dict set path_buffers [$driver getName] 1
      if { [regexp {^hold[0-9]+$} [$driver getName]] } {
        dict set hold_buffers [$driver getName] 1
        dict set sram_hold_buffers([$inst getName]) [$driver getName] 1
        set held 1
      }
      set net [[$driver findITerm A] getNet]
    }
    incr held_pins $held
    incr sram_held_pins([$inst getName]) $held
  }
}
if { $input_pins == 0 } {
  utl::error FLW 966 "No SRAM input pin is connected in $database."
}
puts "FIGURE sram_input_pins $input_pins"
puts "FIGURE sram_input_path_buffers [dict size $path_buffers]"
puts "FIGURE sram_input_hold_buffers [dict size $hold_buffers]"
puts "FIGURE sram_input_pins_with_hold_buffers $held_pins"

# Hold buffers per SRAM, and every input path traced to its driver. A buffer on these paths with
# its input open ends the trace above silently, so here it fails the report.
foreach inst $macro_insts {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    while { [set driver [net_driver $net]] ne "" && [regexp $buffer_masters [[$driver getMaster] getName]] } {
      set net [[$driver findITerm A] getNet]
      if { $net eq "NULL" } {
        utl::error FLW 968 "The path into $name/[[$iterm getMTerm] getName] ends at the open input of [$driver getName]."
      }
    }
  }
  set buffers [expr { [info exists sram_hold_buffers($name)] ? [dict size $sram_hold_buffers($name)] : 0 }]
  set pins [expr { [info exists sram_held_pins($name)] ? $sram_held_pins($name) : 0 }]
  puts "SRAM_HOLD_BUFFERS $name buffers $buffers pins $pins"
}

# Each SRAM's tap: going back from its clock pin, the first cell that also feeds registers or
# is not one of the flow's sram_clock_* buffers. A net with other than one driver fails, since
# the chain is then shorted or broken.
proc net_drivers { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  return $drivers
}

foreach inst $macro_insts {
  set name [$inst getName]
  set net [[$inst findITerm clk] getNet]
  set stages 0
  while 1 {
    set drivers [net_drivers $net]
    if { [llength $drivers] == 0 && [llength [$net getBTerms]] == 1 } {
      set tap [[lindex [$net getBTerms] 0] getName]
      break
    }
    if { [llength $drivers] != 1 } {
      utl::error FLW 969 "The clock net [$net getName] of $name has [llength $drivers] drivers."
    }
    set driver [[lindex $drivers 0] getInst]
    if { ![string match sram_clock_* [$driver getName]] || [feeds_registers $net] } {
      set tap [$driver getName]/[[[lindex $drivers 0] getMTerm] getName]
      break
    }
    incr stages
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 969 "The clock chain of $name ends at the open input of [$driver getName]."
    }
  }
  puts "SRAM_TAP $name tap $tap stages $stages"
}

# Slacks of the four checks that bound each SRAM's lead, on the extracted parasitics only
proc worst_check { scene delay what args } {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -format end -digits 3 -no_line_splits {*}$args
  }
  set worst {}
  foreach line [split $text \n] {
    if { [regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack] } {
      if { $worst eq {} || $slack < [lindex $worst 0] } {
        set worst [list [format %.1f $slack] $endpoint]
      }
    }
  }
  if { $worst eq {} } {
    utl::error FLW 975 "No $delay path $what at the $scene corner."
  }
  return $worst
}

proc sram_pins { name direction } {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == $direction"]
  lmap pin $pins { expr { [get_property $pin name] eq "clk" ? [continue] : $pin } }
}

proc rising_arrivals { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 976 "No rising clock arrival at [get_full_name $pin] at the $scene corner."
  }
  list $early $late
}

# Cell and wire delays, early and late, on one SRAM of each macro: its clock to read data arc,
# the wire into its clock pin, the last chain buffer and the wire into that buffer
proc sample_delays { scene } {
  set delays {}
  foreach inst $::derate_sample {
    set name [$inst getName]
    set clock_iterm [$inst findITerm clk]
    set buffer [net_driver [$clock_iterm getNet]]
    set upstream [net_driver [[$buffer findITerm A] getNet]]
    set output [lindex [lmap iterm [$inst getITerms] {
      expr { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue] } }] 0]
    set stations [list [$upstream getName]/Y [$buffer getName]/A [$buffer getName]/Y $name/clk \
      $name/[[$output getMTerm] getName]]
    set times [lmap station $stations { rising_arrivals [get_pins $station] $scene }]
    foreach kind { other_net other_cell macro_net macro_cell } from [lrange $times 0 end-1] to [lrange $times 1 end] {
      foreach side { early late } index { 0 1 } {
        dict lappend delays $kind,$side [expr { [lindex $to $index] - [lindex $from $index] }]
      }
    }
  }
  return $delays
}

# Ratio of a derated delay to the same delay with no derate
proc derate_ratio { mode scene key } {
  set ratios [lmap derated [dict get $::delays($mode,$scene) $key] plain [dict get $::delays(none,$scene) $key] {
    if { abs($plain) < 1e-6 } {
      utl::error FLW 976 "A zero $key delay at the $scene corner gives no derate."
    }
    expr { $derated / $plain }
  }]
  format %.3f [tcl::mathfunc::max {*}$ratios]
}

if { $parasitics ne "extracted" } {
  puts "clock report: no extraction beside $database, so no SRAM path slacks, derates or what-if"
} else {
  # Nets that the extraction lacks keep their placement estimates in the timer, so every net on
  # an SRAM pin is looked up in the file itself
  set spef_names [dict create]
  set extracted [dict create]
  set in_nets 0
  set channel [open $spef]
  while { [gets $channel line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set in_nets 1
      set key [lindex [split $line] 1]
      if { [dict exists $spef_names $key] } {
        set key [dict get $spef_names $key]
      }
      dict set extracted [string map {\\ {}} $key] 1
    } elseif { !$in_nets && [regexp {^(\*[0-9]+) (\S+)$} $line -> key name] } {
      dict set spef_names $key $name
    }
  }
  close $channel

  # Open SRAM pins and nets missing from the extraction
  set sram_nets [dict create]
  foreach inst $macro_insts {
    foreach iterm [$inst getITerms] {
      if { [$iterm isSpecial] || [$iterm getSigType] in { POWER GROUND } } {
        continue
      }
      if { [$iterm getNet] eq "NULL" } {
        utl::error FLW 967 "SRAM pin [$inst getName]/[[$iterm getMTerm] getName] is open."
      }
      dict set sram_nets [$iterm getNet] 1
    }
  }
  foreach net [dict keys $sram_nets] {
    if { ![dict exists $extracted [string map {\\ {}} [$net getName]]] } {
      utl::error FLW 965 "Net [$net getName] on an SRAM pin is not in $spef."
    }
  }
  puts "FIGURE sram_nets_extracted [dict size $sram_nets]"

  foreach scene { fast slow } {
    foreach check { in_hold in_setup out_hold out_setup } {
      set worst($check) {}
    }
    foreach name $sram_names {
      set inputs [sram_pins $name input]
      set outputs [sram_pins $name output]
      set slack(in_hold) [lindex [worst_check $scene min "into $name" -to $inputs] 0]
      set slack(in_setup) [lindex [worst_check $scene max "into $name" -to $inputs] 0]
      set slack(out_hold) [lindex [worst_check $scene min "from $name" -through $outputs] 0]
      set slack(out_setup) [lindex [worst_check $scene max "from $name" -through $outputs] 0]
      puts "SRAM_PATHS $scene $name in_hold $slack(in_hold) in_setup $slack(in_setup)\
        out_hold $slack(out_hold) out_setup $slack(out_setup)"
      foreach check { in_hold in_setup out_hold out_setup } {
        if { $worst($check) eq {} || $slack($check) < [lindex $worst($check) 0] } {
          set worst($check) [list $slack($check) $name]
        }
      }
    }
    foreach check { in_hold in_setup out_hold out_setup } {
      lassign $worst($check) value name
      set worst_paths($scene,$check) "$value $name"
      puts "SRAM_PATHS_WORST $scene $check $name $value"
      puts "FIGURE sram_${check}_worst_${scene}_ps $value"
    }
  }

  lassign [worst_check fast min "in the block"] value endpoint
  set endpoint_sram [expr { [file dirname $endpoint] in $sram_names ? "sram" : "not_sram" }]
  puts "FIGURE hold_worst_fast_ps $value"
  puts "HOLD_WORST fast $endpoint $endpoint_sram"

  # Derates as the timer applies them, each delay over the same delay with every derate removed
  set derate_sample {}
  foreach inst $macro_insts {
    if { ![info exists sampled([[$inst getMaster] getName])] } {
      set sampled([[$inst getMaster] getName]) 1
      lappend derate_sample $inst
    }
  }
  foreach scene { fast slow } {
    set delays(sdc,$scene) [sample_delays $scene]
  }

  # What-if on the SRAMs' own cell delays. The timer takes one factor per side for all
  # corners, so the early factor is read at FF and the late one at SS.
  set whatif_early 0.824
  set whatif_late 1.325
  set_timing_derate -early -cell_delay $whatif_early [get_cells $sram_names]
  set_timing_derate -late -cell_delay $whatif_late [get_cells $sram_names]
  foreach { scene delay check } { slow max out_setup fast min out_hold } {
    set worst_whatif {}
    foreach name $sram_names {
      set value [lindex [worst_check $scene $delay "from $name" -through [sram_pins $name output]] 0]
      if { $worst_whatif eq {} || $value < [lindex $worst_whatif 0] } {
        set worst_whatif [list $value $name]
      }
    }
    set whatif($scene,$check) $worst_whatif
  }
  foreach scene { fast slow } {
    set delays(whatif,$scene) [sample_delays $scene]
  }
  unset_timing_derate
  foreach scene { fast slow } {
    set delays(none,$scene) [sample_delays $scene]
  }

  foreach scene { fast slow } {
    foreach kind { macro_cell macro_net other_cell other_net } {
      puts "DERATE $scene $kind early [derate_ratio sdc $scene $kind,early] late [derate_ratio sdc $scene $kind,late]"
    }
  }
  puts "TIMER crpr [expr { [sta::crpr_enabled] ? "enabled" : "disabled" }]"

  set early_sdc [derate_ratio sdc fast macro_cell,early]
  set early_whatif [derate_ratio whatif fast macro_cell,early]
  set late_whatif [derate_ratio whatif slow macro_cell,late]
  if { abs($early_whatif - $whatif_early) < 0.002 && abs($late_whatif - $whatif_late) < 0.002 } {
    set mode replacing
  } elseif { abs($early_whatif - $whatif_early * $early_sdc) < 0.002 } {
    set mode "on top of"
  } else {
    utl::error FLW 976 "The what-if derates gave $early_whatif and $late_whatif on the SRAMs."
  }
  puts "WHATIF sram_cell_derate early $whatif_early late $whatif_late, $mode the SDC's (applied $early_whatif and $late_whatif)"
  foreach { scene check } { slow out_setup fast out_hold } {
    lassign $whatif($scene,$check) value name
    puts "WHATIF $scene $check worst $value $name, against $worst_paths($scene,$check) with the SDC's derates"
  }
}
puts "clock report: figures read from $database"
