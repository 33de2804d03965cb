# Clock wires and SRAM clock pins ahead of the tree

# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 and up (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder would put the 40 SRAM clock pins on a macro tree of their own, clocked well
# apart from the registers. We take them off the clock here, and flow/sram_clocks.tcl hangs them
# on the register tree once it is built.
set taken 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk" } {
    utl::error FLW 940 "SRAM [$inst getName] is not clocked by clk."
  }
  $pin disconnect
  incr taken
}
puts "Took $taken SRAM clock pins off the clock for the tree."
