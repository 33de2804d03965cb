Release 1.3: power and area recovery on a new full layout
==========================================================

Release 1.2 (8eac71f) put about 4,300 hold buffers into the layout across three repairs, at a
15 ps hold margin and with no setup margin, and its records said nothing of where the cells'
power went. Release 1.3 lays the same netlist out again in the same floorplan, with margins
taken from release 1.2's own endpoints, chains stitched along the clock gates, surplus hold
buffers taken back on the routed layout and a threshold swap for leakage. Every slack, lead,
power and drop figure rests on the SRAMs' typical-only views and is an estimate.

Where the power and area went in release 1.2
--------------------------------------------

``make power-breakdown`` (``scripts/power_breakdown.py``, run 46) reads the sign-off's
per-instance power table, its report and its activity, the finished DEF, the cell LEFs and
the stage DEFs. On release 1.2's sign-off (run 43, workload, SS)::

    group                         cells  area um2  internal  switching  leakage   total  share %
    clock network                  1524    445.52     2.861      3.658    0.106   6.625     24.9
    registers                     20580   7539.20     7.544      0.869    0.515   8.928     33.5
    combinational logic           54462   5978.82     1.413      2.350    1.039   4.802     18.0
    hold buffers                   4257    356.61     0.583      0.118    0.051   0.752      2.8
    port and repair buffers       15346   1205.65     0.789      4.248    0.496   5.533     20.8
    cells                        295166  45157.54    13.190     11.243    2.207  26.640    100.0
    macros, as the sign-off adds them (estimate)                                199.254

The cells' power is the sign-off's total (225.894 mW) less its macros' part (199.254 mW).
The macros' Liberty views give 132.054 mW; the sign-off adds the specification's 1.8 and 1.2
mW a macro on top. Fill, tap and decap (198,997 cells, 29,632 um2) draw nothing. A clock
net's switching, its register clock pins included, is booked on its driver.

* The clock network is a quarter of the cells' power: 5.03 mW in the 1,296 tree buffers, all
  BUFx12f, 1.39 mW in the 103 SRAM chain buffers and 0.20 mW in the 125 clock gates.
* The registers are a third, nearly all internal power. 17,789 of the 20,580 registers sit
  behind a clock gate, and the gates' enables are high 10.7% of the time (weighted by
  registers), so about 23% of the registers are clocked in a cycle.
* Leakage is 2.2 mW, 8.3% of the cells' power: 0.88 mW in the 11,635 SLVT cells of the logic
  and the repair buffers (14% and 25% of their area) and 1.33 mW in the LVT cells.
* The 13,273 ``rebuffer`` cells of the setup repairs draw 4.62 mW, most of it the switching of
  the wires they drive.

The hold buffers by the repair that put them in and by the pin they protect::

    stage               scan link SI  SRAM input  from an input port  register D  other   all
    after placement                1          10                   0           0      0    11
    after the tree              1317           0                 915         354      2  2588
    after global route           464           0                 128         920     49  1561
    routed ECO                    29           0                  27          41      0    97

Scan links took 1,811 of the 4,257 buffers but only 0.07 mW, and the 1,070 on paths from the
input ports 0.48 mW (those repairs see the inputs 15 ps early, as from an ideal driver).

Hold margins from measurement
-----------------------------

``make margins-tables`` writes every endpoint's hold slack at FF and setup slack at SS at the
view of each repair (the tree database with placement parasitics, the global-route database
with its routes), on the flow's extraction of the finished layout and on the sign-off's own
extraction, and ``make hold-margins`` compares them (run 46, release 1.2). The tables agree
with the flow's own reports on the finished layout and with run 43's endpoint slacks within
0.005 ps. The derivation and its figures are in the plan (Timing margins)::

    hold at FF, later - stage (ps)                 count    p1     p0.1    worst
    sign-off - flow extraction, near              18,913   -2.63   -3.65   -5.43
    flow extraction - after the tree, near        18,853   -3.52   -6.37   -9.43
    flow extraction - after global route, near    18,743   -3.48   -7.02  -12.20

The routed ECO now holds 6 ps on the extraction, and the two earlier repairs 10 ps. The tree
database does not time exactly as its repair saw it (two SRAM inputs read 11.1 and 13.1 ps
where the repair left 15.0), and the global-route database reads 2 ps worse on setup than
the flow's report of that stage; neither cause was found. Only endpoints whose driver is the
same in the finished layout count, which cannot see a later resize further up a path.

Hold on the scan links
----------------------

``make scan-links`` (``flow/scan_links.tcl``, ``scripts/scan_links.py``) lists each scan link
with the hold buffers on it, the clock arrival of both flops at FF and its length. On
release 1.2 and on this release::

    links                          release 1.2: links  buffered  buffers   1.3: links  buffered  buffers
    inside one leaf                           19,540       674      674        19,255         0        0
    between leaves behind one gate               162        28       34         1,137        69       84
    between gates                                860       672    1,032           170       103      118
    all                                       20,562             1,740         20,562               202

Inside a leaf the two flops' clocks differ by under 5 ps, and the buffers there were the 15
ps margin's alone. Between gates the mean arrival difference is near zero too, but the part
of the clock path below the common point is derated early at one flop and late at the other,
and the links were longest (9.3 um on average). The chains are now stitched along the gates
(plan, Clocking and scan), which took the links between gates from 860 to 170. The 1.3
figures are those of the release layout (run 55), the same as trial 2's (run 48).

Layout trials
-------------

Each trial is a full layout of the same netlist in a scratch work folder at 8 threads (runs 47
to 50), judged at the tree and global-route stages on the flow's timer and, once routed, by a
sign-off run of the timing and power groups alone. Runs at the same settings and thread count
gave the same layout, stage for stage.

==  ===============================================  ==========  ===========  ========  =========  ===========
#   Change                                           Hold bufs   Setup SS     Hold FF   Cells'     Result
                                                     (final)     (sign-off)   (s-o)     power mW
==  ===============================================  ==========  ===========  ========  =========  ===========
1   tree of BUFx4f/6f/12f, chains along the gates,   2,414       +44.6        +5.4      not run    stopped
    power recovery after the tree, hold margins      before the  (flow,       (flow)
    5 and 5, takeback at 3 ps, power recovery on     takeback    routed)
    the routed database
2   margins of the plan (10, 10, 6 ps; setup 45,     1,641       +31.6        +3.2      24.957     routed
    40, 32), own SLVT to LVT swap, chains first
3   2, RVT libraries and LEF read from the           2,808 by    -            -         not run    stopped
    floorplan on, setup 48 in the routed ECO         global
                                                     route
4   2, RVT LEF read in the routed ECO alone, setup   1,641       +17.7        +5.6      24.066     slew over
    48, LVT to RVT swap                                                                            on 3 pins
5   4, the swapped cells' edges within 120 ps at     1,641       +46.1        +5.6      24.296     release
    SS, flops of drive 2 to 4 to SDFHx1
==  ===============================================  ==========  ===========  ========  =========  ===========

* Trial 1 routed with +44.6 ps of setup and +5.4 ps of hold on the flow's extraction, and the
  takeback removed 1,166 of 2,414 hold buffers. The power recovery on the routed database
  resized 14,368 cells, 7,042 of them to smaller footprints, so 15,615 nets were routed again,
  and the router ended with shorts on M6 that the extraction refused (89 faults). The routed
  ECO now changes flavours only within a footprint, by its own script.
* Trial 2: the tree repair put in 1,141 hold buffers and the global-route repair 1,161 (release
  1.2: 2,588 and 1,561); the takeback removed 990 of 2,379 on the routed layout and the ECO's
  hold repair added 252. 12,499 SLVT cells went to LVT. The sign-off's setup (+31.6 ps) fell
  short of +35 on paths that the swap had brought to 32 ps on the extraction, which is how the
  setup margin of 48 ps was found (plan, Timing margins).
* Trial 3 changed the placement: with the RVT LEF read from the start, the tree had 1,234
  leaves instead of 1,323, the repairs put in 2,808 hold buffers before the route, and detailed
  routing still had 1,209 markers at its fifth iteration. It was stopped there, and the RVT LEF
  is read by the routed ECO alone.
* Trial 4 swapped 55,424 LVT cells to RVT, which took the leakage from 1.47 to 1.02 mW. The
  sign-off found three repair buffers' outputs at up to 328.5 ps (limit 320) and the worst
  setup at +17.7 ps on ``u_bank2.u_merge.merged[94]`` to ``u_query_east.response_row[94]``,
  where the flow's extraction read +54.3 ps: the path's three RVT gates drive 11 to 13 fF with
  edges of 150 to 210 ps, and the sign-off's extraction gave the AO32 2 fF more, which cost
  16 ps there and 37 ps along the path.
* Trial 5 keeps a swapped cell's output edge within 120 ps at SS: 10,141 SLVT cells went to
  LVT and 47,746 LVT cells to RVT, and 437 of 2,071 flops of drive 2 to 4 went to SDFHx1. The
  fill beside RVT cells must be RVT, so the fill list holds both flavours.

Release 1.3 beside release 1.2
------------------------------

``make power-breakdown`` on release 1.3's sign-off (run 56, workload, SS; the release layout of
run 55), beside run 46's figures for release 1.2 (run 43)::

    group                     release 1.2: cells  area um2  leakage   total    1.3: cells  area um2  leakage   total
    clock network                          1524    445.52    0.106   6.625         1803    404.45    0.089   6.092
    registers                             20580   7539.20    0.515   8.928        20580   7532.39    0.513   8.953
    combinational logic                   54462   5978.82    1.039   4.802        54710   6006.79    0.363   3.758
    hold buffers                           4257    356.61    0.051   0.752         1641    143.45    0.003   0.410
    port and repair buffers               15346   1205.65    0.496   5.533        15153   1147.30    0.217   5.083
    cells (fill, tap and decap draw 0)           15525.80    2.207  26.640               15234.38    1.185  24.296

    release 1.3, by power kind       internal  switching  leakage   total
    clock network                       2.408      3.595    0.089   6.092
    registers                           7.539      0.901    0.513   8.953
    combinational logic                 1.016      2.378    0.363   3.758
    hold buffers                        0.328      0.079    0.003   0.410
    port and repair buffers             0.601      4.265    0.217   5.083
    cells                              11.892     11.218    1.185  24.296
    macros, as the sign-off adds them (estimate)                   199.245

The sign-off's total is 223.541 mW (release 1.2: 225.894), its macros' part 199.245 mW, and
the cells' part 24.296 mW, 8.8% below release 1.2's 26.640 mW. The cell area
(cell_area_um2) is 15,234.4 um2 against 15,525.8.

* Clock network, -0.533 mW: the tree has 1,580 buffers (529 BUFx4f, 326 BUFx6f, 725 BUFx12f)
  where release 1.2 had 1,296 BUFx12f, and draws 4.52 mW against 5.03; the 98 SRAM chain
  buffers draw 1.36 mW and the 125 clock gates 0.21 mW. The leaves with small loads took the
  smaller buffers.
* Registers, +0.025 mW: nearly all of it is the internal power of the clock pins, which no
  layout change reaches; 437 flops of drive 2 to 4 went to SDFHx1.
* Combinational logic, -1.044 mW, of which leakage -0.676 mW: 69% of the logic's area is now
  RVT and 3.3% SLVT (release 1.2: 14% SLVT, the rest LVT).
* Hold buffers, -0.342 mW: 1,641 buffers against 4,257, 143.45 um2 against 356.61.
* Port and repair buffers, -0.450 mW, most of it leakage (-0.279) from the threshold swap;
  their switching, the wires they drive, stays at 4.27 mW.
* SLVT is 3.49% of the standard cells (own check), against 12.10%.

The hold buffers by the repair that put them in and by the pin that they protect, release 1.2
(run 46) and release 1.3 (run 56)::

    stage               release 1.2: SI  SRAM  port     D  other   all     1.3: SI  SRAM  port    D  other   all
    after placement                   1    10     0     0      0    11            2     1     0    0      0     3
    after the tree                 1317     0   915   354      2  2588          148     0   597  146      0   891
    after global route              464     0   128   920     49  1561           73     3   218  169     32   495
    routed ECO                       29     0    27    41      0    97           40     0   133   79      0   252
    all                            1811    10  1070  1315     51  4257          263     4   948  394     32  1641

SI is a scan link, SRAM an SRAM input, port a path from an input port, D a register D pin. The
repairs put in 110 buffers after placement, 1,141 after the tree and 1,161 after global route;
the takeback on the routed layout removed 990 of the 2,379 that reached it, and the routed ECO
then added 252 (2,379 - 990 + 252 = 1,641). Of the placement repair's 110, 107 are gone from the
finished layout, and of the tree database's 1,221, 327. The 948 buffers on paths from the input ports are the largest kind left:
the repairs see those inputs 15 ps early, as from an ideal driver, and this release does not
change the constraints.

The synthesized netlist of run 55 has SHA-1 c35aaf6c, the same as release 1.2's.

SRAM clock chains in the main route
-----------------------------------

The chain nets (98 on this layout, 103 in release 1.2) now go first in the main route and are
held to M6 and M7 by the router's own per-net setting (tools/chain_routing.tcl), so that they
find the five free tracks of their wide rule before the other nets fill the channels between
the SRAM rows. On the release layout the chain check (own check, 1.0 um a pin off the rule)
finds three nets over the bound: sram_clock_14_1 with 4.81 um, sram_clock_9_b with 3.93 um
and sram_clock_9_2 with 3.98 um, against 2.00, 2.00 and 3.00 um, mostly tapered M6 within a
few um of their pins. Release 1.2 had 4 nets over after its chain ECO, and release 1.1's main
route 60. The chain ECO, run on a trial of this layout, made the one net that it took up worse
(4.1 to 12.9 um), so it no longer runs (``CHAIN_ECO=1`` brings it back), and the pending row
sram_chain_rule stays, naming the three nets.

Global-route overflow
---------------------

The release layout's global route ends with 2 gcell edges on M3 one track each over the
capacity that the layer adjustment (0.25 on M3) leaves, both beside the pin edges of
``u_bank0.u_wheel_h0`` (x 69.5 um) and ``u_bank1.u_wheel_h1`` (x 273.6 um) at y 158.5 um. The
router reports 0 edges short of free tracks, its congestion total is 0 / 1 / 2 (horizontal,
vertical, total), and detailed routing ended with 0 markers. Release 1.2's main route, where the
chains were free and the chain ECO rerouted them afterwards, ended with 0. Three attempts at
global route from the release's tree database, at 8 threads in a scratch work folder (run 59):

==  =================================================  ===================  =============================
#   Change                                             Overflow (tracks)    Result
==  =================================================  ===================  =============================
6a  chains not held to M6 and M7, not first            0                    chain check: 60 of 98 nets
                                                                            over, worst 32.89 um; 2
                                                                            router markers left
6b  chains held to M6 and M7, without their priority   2 on 2 edges         same routes as the release
6c  release, with 60 congestion iterations             2 on 2 edges         router stopped at 29
==  =================================================  ===================  =============================

The hold on the chains' layers is thus what costs the two tracks, and the two attempts that keep
it leave them. Trial 6a went on through detailed routing and the routed ECO, which left two
markers, and the chain check then fails as it did on release 1.1. The release keeps the chains
held; the two tracks stand on the pending list (grt_overflow). These are the first full route's
figures; record 023 reads, on the release layout, the route that detailed routing starts from,
which has none, and the row goes.

The SRAM clock leads
--------------------

The clock report on the release layout (run 56, flow's extraction) gives the SRAMs' lead at FF
from 34.3 to 81.7 ps and at SS from 56.2 to 122.6 ps. The two SRAMs of bank 1 row s3 lead by
34.3 and 34.5 ps at FF, below the plan's window of 45 to 163 ps; release 1.2 had all 40 inside
(48.3 to 81.5 ps at FF). They sit on the longest chain, sram_clock_8_1 (362.9 um on the rule
in 5 nets, none over the chain check's bound), and the tree's estimate already gave them 15.5
ps at FF, so the chain's tap on the tree, not its routing, sets their lead. Their input hold
at FF is +38.9 and +43.1 ps and their read-data hold +153 ps on the same extraction, and the
sign-off's worst hold at FF (+5.6 ps) lies at bank 1 row s1 d0's ce_in, an SRAM inside the
window. No attempt to move the tap was made in this release; the miss stands on the pending
list (sram_lead_window). Four hold buffers sit on 6 SRAM input pins (release 1.2: 11 on 8).
Record 023 finds the cause in the chain's structure, not its tap on the tree, and gives the
second layout (commit 1bb960c) that replaces this one as release 1.3, with all 40 SRAMs inside
both windows.

Sign-off of release 1.3
-----------------------

Commit b1f47f8, cloned beside the locked limits with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--record``: synthesis, the flow at 8 threads (run 55, 25 minutes to the routed
and finished databases) and the whole sign-off (run 56). The synthesized netlist has SHA-1
c35aaf6c, release 1.2's. The flow gave the same databases as the clean clone of 26d4575 before
the machine stopped (runs 52 and 53): 5_route SHA-1 027d9932, 6_final.def d194581f. The target
took 144 minutes to this point, the sign-off run about 117 of them, most of that in the sdc
class (6,973 s), and the sign-off ended::

    SIGNOFF PASS constance_qb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  frozen       4 of 4 items passed
      ports, pins, pin_order, outline: 0 changes
    PASS  slack        42 of 42 items passed
      setup/func/SS  0.046148 ns, u_bank2.u_merge.take_forward[0]$_SDFF_PP0_/QN to u_bank2.u_merge.keep[1]$_DFF_P_/D
      hold/func/FF   0.005618 ns, u_bank1.u_scheduler.row_ce[2]$_SDFF_PP0_/QN to u_bank1.u_row_s1_d0.u_macro/ce_in
    PASS  electrical   slew/func/SS: 0 pins over; worst _111663_/A3 0.3192 ns (at most 0.32)
    PASS  clocks       port_skew/func/FF/clk 0.023249 ns (at most 0.042667)
    PASS  ir           drop/VDD 1.7951 %, drop/VSS 1.5398 % (at most 3)
    PASS  power        223.5 mW on the run test=workload, mode func, corner SS
    PASS  drc          the deck ran on 238 of the die's 1189 windows; 141049 markers in 16 stock rules not judged

The frozen class starts from signoff/interface_1_2.def, written by scripts/interface_def.py from
release 1.2's finished DEF, and keeps the ports, pins, pin order and outline; its other figures
(93,887 cells added, 100,635 nets routed again) only say that the layout is new. The target then
stopped at the power breakdown, which reads the tree and routed stages' DEFs, since a build that
runs only the finished layout's targets writes none. In the same clone those three DEFs were
written from the stage databases by the flow's own view script, as ``make stage-defs`` now does
(934284a, with 1c2fc48 making the breakdown ask for it), and ``make power-breakdown``, on a copy
of run 56's output, and ``make own-checks`` passed: query latency 7 cycles in all four banks on
the RTL and both netlists, scan shift of the final netlist (16 chains of 1,267 to 1,298 flops),
the four-state reset check on the RTL and the final netlist, SLVT 3.49%, the clock report, the
chain check (OPEN, with the three nets of sram_chain_rule) and its three failing cases, the
failing cases of the power breakdown, the margin comparison and the scan-link listing, the scan
links, the floorplan check (utilization 62.23%) and the keep-out check. runs/signoff.csv is
committed as run 56 wrote it.

Beside release 1.2 (run 43, sign-off, estimates):

=========================  ==============  ==============
Figure                     Release 1.2     Release 1.3
=========================  ==============  ==============
setup, func, SS            +25.070 ps      +46.148 ps
hold, func, FF             +13.837 ps      +5.618 ps
power, workload, SS        225.894 mW      223.541 mW
cells' power, SS           26.640 mW       24.296 mW
cell area                  15,525.8 um2    15,234.4 um2
hold buffers               4,257           1,641
static drop VDD / VSS      1.75% / 1.56%   1.80% / 1.54%
port skew, FF              24.3 ps         23.2 ps
worst slew, SS             248 ps          319.2 ps
wire length                1,964,690 um    1,945,236 um
SLVT share                 12.10%          3.49%
=========================  ==============  ==============

The hold at FF is lower since every repair now aims at the plan's margins (10, 10 and 6 ps)
where release 1.2 padded every endpoint to 15 ps; the worst slew is the threshold swap's, kept
under the limit by its 120 ps bound on the swapped cells' own edges.

The release run, ``signoff run signoff/constance_qb.toml --release -j 8``, followed in the same
clone (run 57, 96 minutes, most of it again in the sdc class)::

    PASS  frozen       4 of 4 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS constance_qb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 56's. ``make views`` and ``make views-check`` then passed in that clone
(run 58; the hand-off tables are in the integration notes), and ``make hand-off-gds`` found the
hand-off GDS and the finished layout's GDS both SHA-1 45fa0e3c, the GDS that run 57 read;
``make hand-off-gds-broken`` failed on a copy with one byte changed, as it must.

``make ci`` through ``.ci/run`` on a clean clone of 5f29b15 with an empty HOME and a bare
environment passed in 85 minutes beside the release run (run 60), with the same routed
database as run 55, and so did a clean clone of 8e6a3a1, which adds ``make stage-defs``, in 72
minutes (run 61).
