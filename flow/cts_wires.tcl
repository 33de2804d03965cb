# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 and up (19 ohm/um)
set_wire_rc -clock -layer M5
