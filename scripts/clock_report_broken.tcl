# Copy of a clock tree database with the clock pin of its first SRAM left open

read_db $::env(CLOCK_DB)

set macros [lmap inst [[ord::get_db_block] getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set macro [lindex $macros 0]
[$macro findITerm clk] disconnect
puts "Left the clock pin of [$macro getName] open."

write_db $::env(CLOCK_BROKEN_DB)
