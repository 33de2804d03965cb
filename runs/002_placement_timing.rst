Placement timing
================

The first placement of the full netlist (flow through ``make place``, slow corner, ideal
clocks, 5% derates and 26 ps uncertainty) missed by far:

===========================  ==========  ==========
                             first run   final run
===========================  ==========  ==========
worst setup slack            -223.6 ps   +44.5 ps
total negative slack         -4,327 ps   0
minimum period               1,076.9 ps  799 ps
utilization after scan swap  62.05%      62.05%
utilization after placement  63.9%       64%
===========================  ==========  ==========

The paths showed two causes. The flow's repair at the floorplan stage ran before any
dont-use list was read and swapped about 38,000 cells to RVT, so every later path was
slow. ``flow/dont_use.tcl`` now sets the list before that step. The repair before
legalization was also lost again, because legalization moved cells up to 40 um into the
slice channels. Repair now runs after legalization (``flow/place_repair.tcl``).

In the final run the worst path runs from ``u_port_queue1`` through the crossbar into
``u_bank2.u_scheduler`` (+44.5 ps). Next come the row-macro reads into the merge
stage 1 compares (+46 to +53 ps). Those rest on the macros' typical-only views, so they
are estimates. A global-route trial on the placed design used 29.6% of the tracks (48% on
M6), with 663 overflowing edges at the slice-channel bottoms of bank 3 and at the east
pin edges of the north wheel pairs.

The picture at the head of the README (``runs/layout.png``) is from run 4 on the same floorplan. The early sign-off run on the placed DEF
passed lock, placement (taps on all 90,920 cells), sdc, constrained and exceptions.
