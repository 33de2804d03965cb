# Pin order along each edge, read by flow/floorplan.py. West and east pins run from
# south to north, south pins from west to east. Each line under an edge names ports
# by a regular expression on the port name without its index; bus bits follow in order and
# the pins alternate between the layers named with the edge.

[west M4 M6]
quote0_(valid|ready|data)
quote1_(valid|ready|data)
quote2_(valid|ready|data)
quote3_(valid|ready|data)

[east M4 M6]
tob_(valid|ready|data)
resp_(valid|tag)
resp_row
query_(valid|ready|data)

[south M5 M7]
scan_in
scan_en
reg_(req|we|addr|wdata)
clk
rst_n
tick
reg_(ack|rdata)
scan_out
