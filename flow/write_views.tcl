# DEF and netlist of a stage's database, for the checks, the picture and the equivalence proof
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
write_verilog $::env(VERILOG_FILE)

# Tap, filler and decap cells have no function and no Liberty view, so the netlist leaves them out.
set netlist [open $::env(VERILOG_FILE)]
set text [read $netlist]
close $netlist
regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\n} $text {} text
set netlist [open $::env(VERILOG_FILE) w]
puts -nonewline $netlist $text
close $netlist
