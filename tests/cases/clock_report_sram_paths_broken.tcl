# Copies of a finished database: one SRAM read data pin left open, one hold buffer on an SRAM
# input with its input open (one is put in where the layout has none), and one SRAM clock net
# with a second driver

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set out_dir $::env(CLOCK_BROKEN_DIR)

# Open read data pin
set macro [lindex $macros 0]
set read_data [$macro findITerm {rd_out[0]}]
set read_net [$read_data getNet]
$read_data disconnect
puts "Left [$macro getName]/rd_out\[0\] open."
write_db $out_dir/read_open.odb
$read_data connect $read_net

# Open hold buffer input
set hold ""
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    while { $hold eq "" && $net ne "NULL" } {
      set driver ""
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver [$candidate getInst]
        }
      }
      if { $driver eq "" || [$driver findITerm A] eq "NULL" } {
        break
      }
      if { [regexp {^hold[0-9]+$} [$driver getName]] } {
        set hold $driver
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
if { $hold ne "" } {
  set hold_input [$hold findITerm A]
  set hold_net [$hold_input getNet]
  $hold_input disconnect
  puts "Left the input of [$hold getName] open."
  write_db $out_dir/hold_open.odb
  $hold_input connect $hold_net
} else {
  # A layout with no hold buffer on an SRAM input (release 1.3) gets one in the copy: a buffer
  # named as the repairs name theirs, between an SRAM input and its net, with its input open.
  set macro [lindex $macros 0]
  set pin ""
  foreach iterm [$macro getITerms] {
    if { $pin eq "" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk" } {
      set pin $iterm
    }
  }
  if { $pin eq "" } {
    error "No connected SRAM input to put a hold buffer on."
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if { $master eq "NULL" } {
    error "No BUFx2_ASAP7_75t_L in the database's libraries."
  }
  set hold [odb::dbInst_create $block $master hold999999]
  $hold setLocation {*}[$macro getLocation]
  $hold setPlacementStatus PLACED
  set pin_net [$pin getNet]
  $pin disconnect
  set hold_net [odb::dbNet_create $block hold_case_net]
  $pin connect $hold_net
  [$hold findITerm Y] connect $hold_net
  puts "Put hold999999 with its input open on [$macro getName]/[[$pin getMTerm] getName]."
  write_db $out_dir/hold_open.odb
  $pin disconnect
  odb::dbInst_destroy $hold
  odb::dbNet_destroy $hold_net
  $pin connect $pin_net
}

# Second driver on an SRAM clock net
set macro [lindex $macros 0]
set clock_net [[$macro findITerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set buffer [$iterm getInst]
  }
}
set twin [odb::dbInst_create $block [$buffer getMaster] sram_clock_twin]
$twin setLocation {*}[$buffer getLocation]
$twin setPlacementStatus PLACED
[$twin findITerm A] connect [[$buffer findITerm A] getNet]
[$twin findITerm Y] connect $clock_net
puts "Gave [$clock_net getName] a second driver."
write_db $out_dir/clock_short.odb
