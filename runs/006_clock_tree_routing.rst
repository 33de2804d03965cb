Clock tree, routing and GDS
===========================

The first tree (stock settings on the placed design) gave +12.9 ps of setup, about
200 ps of skew at the clock gates and needed 15,310 hold buffers, most of them on scan
inputs. The chains were stitched by place alone, so 12,152 of the 20,183 links crossed
from one clock leaf to another, and 6,778 of those had under 10 ps of hold slack, while
none of the 8,031 links within a leaf did. The chains are now stitched again after the
tree, leaf by leaf (``flow/scan_reorder.tcl``), which leaves 833 crossings. The SRAM clock
pins come off clk before the tree and hang on the ungated register tree through their
own buffers (``flow/sram_clocks.tcl``).

Runs 7 and 8 went from the placed database to GDS. Run 7 used the netlist of commit
7282f23, run 8 the netlist of commit 8c0ca19 (the bank fix).

================================  =================  =================
Slack in ps, slow / fast          run 7              run 8
================================  =================  =================
after the tree, setup             +5.7 / +154.4      -50.4 / +155.9
after the tree, hold              +29.0 / +15.0      +28.0 / +15.0
after global routing, setup       +17.9 / +162.0     -44.3 / +132.4
after global routing, hold        +23.6 / +15.0      +19.2 / +15.0
after detailed routing, setup     +43.7 / +184.6     +13.6 / +165.5
after detailed routing, hold      +24.8 / +8.2       +29.8 / +10.6
global-route overflow (tracks)    39                 83
router DRC markers                0                  0
hold buffers                      5,944              5,155
================================  =================  =================

Detailed-routing slack is from the flow's extraction of the finished layout, not from
sign-off. An earlier run with a 10 ps hold margin left one hold miss of -4.4 ps at an
SRAM address pin, so the margin is 15 ps. The stages take about 6 to 7 minutes from
floorplan to GDS at 8 threads (placement 100 s, tree 80 s, global routing 42 s,
detailed routing 65 to 91 s, finish 57 s).

The SRAM clocks come 70.6 ps ahead of the registers' mean at the slow corner and 24.7 ps
at the fast one, where the plan asked for about 50 ps. The corner SRAMs lie 100 to 200 um
from any net that is early enough, and a chain of buffers is no faster than the tree.
Hold repair covers their inputs, which have over 200 ps of setup slack. The global route
ends with overflow on edges that still have free tracks, and detailed routing closes with
no marker.

Run 8's clock-tree netlist was not equivalent to the RTL
--------------------------------------------------------

The four-state reset check failed on the clock-tree netlist of run 8 (663 unknown
outputs) while it passed on the placed one, and the equivalence proof of that netlist
ended with the verdict NOT-EQUIVALENT (exit 1).

An inverter that fed logic from ``u_bank3.u_merge.merged[103]`` now took
``merged[388]``. The leaf-by-leaf restitch had moved the input of the buffer between the
old last flop of a chain and scan_out, and repair had given that buffer logic loads as
well, so they moved to the new last flop. The walk towards scan_out now stops at the
first net that has other loads (commit 236f7c4). Run 9 repeated the tree, routing and
finish with the fix: its clock-tree netlist is proved equivalent, the four-state check
passes on it, and the finished layout has no router DRC marker, with +7.8 / +32.7 ps of
setup / hold slack at the slow corner and +180.9 / +9.5 ps at the fast corner.
