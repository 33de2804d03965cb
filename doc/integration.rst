Constance-QB integration notes
==============================

Constance-QB is one of the four request-for-quote book slices of the trading chip. It is a
flat ASAP7 block with one clock, ``clk`` at 853.333 ps, and an active-low asynchronous
reset, ``rst_n``. This page is for the chip team that places the block. The behaviour at
the ports is in the Constance-QB interface specification.

Placement on the chip
---------------------

The quote decoders abut the west edge, the query, response and top-of-book logic sits to
the east, and the time base, register bus, scan access, clk and rst_n come in from the
south. The north edge has no pins. Coordinates are in um from the die's lower-left corner.
Every figure in this section and the next is from run 30, the layout of commit 9361852. The
outline, ports, pins and pin order have not changed since: the sign-offs of release 1.3
(run 64), release 1.4 (run 76) and release 1.5 (run 88) found 0 changes in each against release 1.2's finished
layout, and ``make pin-table`` on release 1.3's finished DEF (run 63) writes the same pins as
doc/pins.rst holds from run 30 (not rerun on the layouts of releases 1.4 and 1.5).
Release 1.5's figures below name runs 88 to 92, on one layout built from commits 6a0f7fe,
a1e490a and f04dd02, whose flow inputs are the same. Release 1.4's name runs 75 to 78. Release 1.3's name runs 63 to 67, on
clones of commits 1bb960c and 60bb263; runs 69 to 73, the release pipeline again on a clean
clone of the release commit 68757f4, built the same routed and finished databases and gave
the same sign-off figures, clock report and views.

Outline
~~~~~~~

=====  ===============  ==================  =================
Area   Lower left (um)  Upper right (um)    Size (um)
=====  ===============  ==================  =================
die    (0, 0)           (403.812, 289.440)  403.812 x 289.440
core   (2.160, 2.160)   (401.652, 287.280)  399.492 x 285.120
=====  ===============  ==================  =================

Pins
~~~~

The pin table (Constance-QB pins) gives every pin with its direction, layer and position
along its edge, and it is generated from the finished layout's DEF. The floorplan script
places the pins in the order of ``flow/pin_order.cfg``, spread over the central band on the
west and east edges and over the gap between the two south banks on the south edge. Bus
bits alternate between the edge's two layers, and each pin sits on its layer's track
nearest that place, so the spacing varies a little from pin to pin.

=====  ====  ==============  =====================  ==================================
Edge   Pins  Layers          Span (um)              Pin size, x by y (um)
=====  ====  ==============  =====================  ==================================
west   392   M4 196, M6 196  y 87.324 to 202.128    M4 0.084 x 0.024, M6 0.070 x 0.032
east   666   M4 333, M6 333  y 87.276 to 202.192    M4 0.084 x 0.024, M6 0.070 x 0.032
south  115   M5 58, M7 57    x 188.028 to 215.772   M5 0.024 x 0.084, M7 0.032 x 0.070
=====  ====  ==============  =====================  ==================================

From south to north, the west edge carries quote0 to quote3 and the east edge tob_*, resp_*
and query_*. From west to east, the south edge carries scan_in, scan_en and the register
inputs, then clk (M7 at x 203.344), rst_n and tick, then reg_ack, reg_rdata and scan_out.

Keep-out
~~~~~~~~

The chip's process monitor needs the 24 x 24 um area centred at 40% of the die width from
the west edge and at half the die height. The block keeps it free of cells and macros and
of routing on M1 to M4, so the monitor's own wiring can use those layers there.

===========================  ==================  ==================
Area                         Lower left (um)     Upper right (um)
===========================  ==================  ==================
monitor area                 (149.525, 132.720)  (173.525, 156.720)
block's blockage             (149.472, 132.570)  (173.556, 156.870)
===========================  ==================  ==================

The monitor area's centre is (161.525, 144.720). The block's own blockage is the monitor
area snapped outward to the site (0.054 um) and row (0.270 um) grid, and it is kept free of
cells and of all M1 to M4 shapes. It holds a hard placement blockage and routing blockages
on M1 to M4, and no standard-cell row crosses it, so no rail, tap or fill cell lands
there. The buses and the power grid's straps pass over it on M5 and above. On run 30's
layout the keep-out check found no M1 to M4 shape and no instance inside the monitor area,
and so it did on release 1.3's (run 65), release 1.4's (run 77) and release 1.5's (run 89).


Power
-----

The block has one supply pair, VDD and VSS. Its pins are vertical M9 stripes over the
height of the core, and the chip's grid connects to them. Signals use M2 to M7, and M8 and
M9 carry only the block's power mesh.

===  ======  ==========  ==========  =================  =================  ================
Pin  Shapes  Width (um)  Pitch (um)  Centres, x (um)    x (um)             y (um)
===  ======  ==========  ==========  =================  =================  ================
VDD  18      1.600       21.600      14.960 to 382.160  14.160 to 382.960  2.151 to 287.289
VSS  19      1.600       21.600      4.160 to 392.960   3.360 to 393.760   2.151 to 287.289
===  ======  ==========  ==========  =================  =================  ================

The grid is set by ``flow/pdn.tcl``. Widths, the spacing between the VDD and VSS strap of a
pair and the pitch from one VDD strap to the next are in um. Offsets are from the core's
lower-left corner.

=====  ==========  =====  =======  =====  ======  ==============================================
Layer  Direction   Width  Spacing  Pitch  Offset  Use
=====  ==========  =====  =======  =====  ======  ==============================================
M1     along rows  0.018           0.54           standard cell rails
M2     along rows  0.018           0.54           standard cell rails
M5     vertical    0.120  0.072    5.4    0.3     core straps
M5     vertical    0.120  0.072    4.0    2.0     straps over the macros, down to their M4 pins
M6     horizontal  0.288  0.096    5.4    0.513   core straps
M7     vertical    0.544  10.256   21.6   5.0     only where they join M6 to M8
M8     horizontal  1.600  9.200    21.6   2.0     mesh
M9     vertical    1.600  9.200    21.6   2.0     mesh and the block's supply pins
=====  ==========  =====  =======  =====  ======  ==============================================

The grid was planned for a static drop of at most 3% per rail inside the block. The
statement of work sets that target, like its others, at SS, 0.63 V and 100 C, where 3% is
18.9 mV, and the specification's limits judge power and drop at SS. Run 37, the whole
sign-off of release 1.1, is the first to do so:

======================================  ======  ==========  ===============  ===============
Run                                     Corner  Power (mW)  VDD drop         VSS drop
======================================  ======  ==========  ===============  ===============
run 90, release run of release 1.5      SS      223.7       1.64% (10.4 mV)  1.31% (8.3 mV)
run 76, sign-off of release 1.4         SS      223.8       1.76% (11.1 mV)  1.50% (9.5 mV)
run 64, sign-off of release 1.3         SS      223.6       1.82% (11.5 mV)  1.57% (9.9 mV)
run 56, release 1.3's first layout      SS      223.5       1.80% (11.3 mV)  1.54% (9.7 mV)
run 43, sign-off of release 1.2         SS      225.9       1.75% (11.1 mV)  1.56% (9.8 mV)
run 37, sign-off of release 1.1         SS      225.9       1.75% (11.0 mV)  1.57% (9.9 mV)
run 31, sign-off of release 1.0         TT      229.9       1.45% (10.1 mV)  1.50% (10.5 mV)
trial at SS on release 1.0's layout     SS      226.3       1.58% (10.0 mV)  1.57% (9.9 mV)
run 30, the flow's final report         SS      232         2.73% (17.2 mV)  2.93% (18.4 mV)
======================================  ======  ==========  ===============  ===============

Run 90 is on the layout of commit 6a0f7fe (release 1.5). The macros drew 199.3 mW of the total
and the cells 24.5 mW, and the worst points lie at (335.88, 287.01) um on VDD, at an SRAM clock
buffer by the north core edge, and at (160.81, 286.74) um on VSS, at another. Run 76 is on the
layout of commit 1f22b2a (release 1.4, the RTL with the query port mended, laid out anew). In run 76 the macros drew 199.3 mW of the total and the cells 24.5 mW, and the
worst points lie at (335.9, 287.0) um on VDD, at an SRAM clock buffer by the north core edge,
and at (336.1, 286.7) um on VSS beside it. Run 64 is on the layout of commit 1bb960c (release
1.3, a new layout of the same netlist), run
56 on release 1.3's first layout (commit b1f47f8), run 43 on that of commit 8eac71f (the chain
ECO on release 1.1's layout), run 37 on that of commit c4392ae, the others on that of commit
9361852. The trial at SS ran only the sign-off's power and IR classes, not a whole sign-off. In
run 64 the macros drew 199.2 mW of the total and the cells 24.4 mW (release 1.2: 26.6 mW), and
the worst points lie at (160.8, 3.0) um on VDD, at an SRAM clock buffer by the south core edge,
and at (67.9, 286.7) um on VSS, at an SRAM clock buffer by the north core edge. In
runs 37 and 43 they lay at (28.3, 3.0) um on VDD and at (102.1, 144.2) um on VSS. Every
figure in the table rests on the SRAMs' typical-only views, and the first four also on the
statement of work's macro power, so all of them are estimates.

Supply model
~~~~~~~~~~~~

The sign-off configuration gives no sources for the drop analysis, so the sign-off feeds
each net over its block pins on their top layer (the sign-off's documentation, layout, ir).
In run 31 the sources were the 18 VDD and 19 VSS pin shapes on M9, each 1.6 um wide and running
from y 2.151 to 287.289 um, and every point along them was held at the supply. No current
flows along any M9 segment in that run's current report. The block's figures therefore
assume that the chip feeds every M9 strap along its whole length.

The flow's final report calls the same analysis without a source file. We reran that step
on run 30's layout (record 018) and got 2.73% and 2.93% again. Its analysis also takes the
M9 pins as sources along their length, with no current along any M9 segment, and changing
the default bump pitch changed nothing. The two figures thus share one supply model and
differ in their load. The flow's report reads no workload, so it applies the timer's default
activity to every net and takes the macros' power from their views alone. That puts 99.7 mW
in the standard cells and 132 mW in the macros. The sign-off takes the activity of the
testbench's workload and adds the statement of work's 1.8 mW per row macro and 1.2 mW per
wheel macro, which in run 31 gave 30.6 mW in the cells and 199.3 mW in the macros. The
cells draw their current through the M1 and M2 rails and the via stack, and the macros take
theirs from the macro grid on M5, so three times the cell power gives the larger drop. The
flow's worst points lie on cells in the middle of the core, at (247.3, 128.8) um on VDD and
(246.8, 129.1) um on VSS, while run 31's lie at (335.9, 287.0) um on the north core edge on VDD
and (102.1, 144.2) um on VSS. The sign-off's figure is the one judged against the limit.

What the chip's grid must give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M9 straps cannot carry the block's current along their length. Fed only at their ends,
the trial of record 018 gave 135 mV (21.4%) on VDD. The chip must connect to every VDD and
VSS strap from above, through bumps or a grid of its own, at points no more than about 43 um
apart along each strap. On the flow's load in that trial, such points added 2.4 mV to the
drop of straps fed along their length, points 72 um apart added 8.8 mV and points 144 um
apart 33.9 mV.

===========================  ========================================================
Item                         Requirement at SS, 0.63 V
===========================  ========================================================
current                      223.7 mW, about 355 mA on each rail (run 90,
                             estimate), about 20 mA for each M9 strap
feed points                  on every one of the 18 VDD and 19 VSS M9 straps, at most
                             about 43 um apart along each
drop left outside the block  8.5 mV (1.36 points) on VDD and 10.6 mV (1.69 points) on
                             VSS, of the 18.9 mV limit (run 90)
===========================  ========================================================

The drop left outside the block covers the chip's grid up to the feed points and the drop
along the straps between them, about 2.4 mV at a 43 um spacing, so about 8.2 mV remains
for the chip's grid itself on VSS and about 6.1 mV on VDD. These shares rest on run 90 and,
for the spacing, on the flow's load, and are estimates. The chip's drop at the feed points adds to the block's own one for one.


Clock, reset and modes
----------------------

==========  ======================================================================
Item        What the block expects
==========  ======================================================================
clk         one clock, 853.333 ps in func mode and 4.0 ns in shift mode (see
            Clock below)
rst_n       asynchronous assertion, which must reach the block within one clock
            period. It is synchronized inside, and every ready, valid and reg_ack
            output falls as soon as rst_n falls
scan_en     held at 0 in func and at 1 in shift
tick        one-cycle strobe, synchronous to clk, at least 4,096 cycles apart
==========  ======================================================================

After reset the block clears its rows with every ready low. Counting the first clock
edge that samples rst_n high as edge 0, the readies rise in cycle 259. The register port
answers during the clear, so ``STATUS.clear_done`` can be polled.

Clock
~~~~~

One tree of 1,373 buffers runs from clk to the 20,608 register clock pins, with 125 clock
gates on the register groups, and the SRAM clock chains add 82 buffers (run 88's power
breakdown). The figures below are the clock report on the layout of release 1.5 (commit
6a0f7fe, run 89) in func mode, with clk driven as the constraints drive it. The report gives
the registers' mean arrival, their spread and the SRAM lead on the flow's own extraction, and
those figures are used here. It gives the earliest and latest arrivals on placement estimates
only.

===================================  ==============  ==============  ===========================
Figure (ps)                          FF              SS              Source
===================================  ==============  ==============  ===========================
registers' mean clock arrival        192.4           309.3           run 89, extracted
spread of the register arrivals      25.3            34.9            run 89, extracted
earliest to latest register arrival  185.5 to 205.8  301.2 to 324.3  run 89, placement estimate
SRAM clock lead, mean over the 40    69.6            110.0           run 89, extracted, estimate
SRAM clock lead, range over the 40   60.7 to 77.1    90.0 to 124.5   run 89, extracted, estimate
SRAMs outside the window             0               0               run 89, extracted, estimate
window for the lead                  45 to 163       21 to 161       plan, estimate
===================================  ==============  ==============  ===========================

The port budgets are counted from the registers' mean clock arrival, not from the clock
at the clk pin. Both SDC files take that arrival from the timer through at_mean_arrival,
so sign-off counts the budgets from the arrival on its own extraction.

The SRAM clock pins hang on the register tree ahead of the registers' mean arrival by a
lead, through chains on a wide rule from two SRAM roots on the root net, three of them from
the root net itself by the port (plan, SRAM clock structure). The window is the one the plan
derives (SRAM clock lead), the range in which the SRAM inputs meet hold without hold buffers and
the read data meets hold at the flops, with 10 ps of margin. On the layouts of releases 1.3
to 1.5 all 40 SRAMs lead inside the window at both corners on the extraction (on placement
estimates 8 lead by less than 45 ps at FF in release 1.5); on release 1.3's first layout
(b1f47f8) the two of bank 1 row s3 led by only 34.3 and 34.5 ps at FF. Since release 1.3 the
chains go first in the main route, held to M6 and M7, and on release 1.5's layout two
chain nets keep 4.6 and 4.75 um of narrow or tapered wire beyond their pins (pending list,
sram_chain_rule). No hold buffer remains on an SRAM input,
against 11 on 8 pins in release 1.2 and 245 in release 1.0. The lead asks nothing more of
the chip's clock, but every figure here that touches an SRAM rests on the macros'
typical-only views and is an estimate.

In shift mode scan_en is held at 1 and clk runs at 4.0 ns on the same tree. Every port
then has a budget of 1.6 ns from the same mean arrival, and rst_n keeps its bound of one
functional period. The 16 chains hold 1,273 to 1,303 flops each on release 1.5's final
netlist (run 89), stitched along the clock gates, so a load takes 1,303 shift cycles, 5.2 us.

What the chip's clock must give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ===================================================================
Item         Requirement
===========  ===================================================================
period       853.333 ps in func mode, 4.0 ns in shift mode
driver       at least the drive of a BUFx4_ASAP7_75t_R with an ideal input, the
             driving cell that the constraints set on clk in both modes
slew at clk  no slower than that driver gives into the pin's load, about 20 ps at
             SS and 10 ps at FF
jitter       covered only up to the constraints' clock uncertainty of 26 ps for
             setup and 8 ps for hold
===========  ===================================================================

The constraints set no input transition on clk, so the timer drives the pin from the
BUFx4's output with an ideal input. clk drives one BUFx12f, the tree's first buffer,
through 0.28 fF of wire on run 22's extraction (commit 09f854a, not measured again on run
30), about 2.5 fF at SS and 3.0 fF at FF with
the buffer's input. The slews above are read from the kit's BUFx4 tables at that load
and a zero input slew, at or a little outside the tables' smallest entries (5 ps and
2.88 fF), and are not the output of a timing run.
A slower edge at the pin delays the whole tree and moves the mean arrival that the port
budgets count from.


Port budgets
------------

The budgets below are the outside delays that the block was closed against, counted
from the block's mean register clock arrival (see Clock).

===========================  ===========  ================
Ports                        Delay (ps)   Load
===========================  ===========  ================
quote*                       341          4 fF
query_*, resp_*              384          4 fF
tob_*                        427          8 fF
reg_*, tick, scan_*          469          4 fF
every port in shift mode     1600         as in func
===========================  ===========  ================

Views
-----

``make views`` builds the hand-off views from the finished layout into build/views, or into
the folder that ``VIEW_DIR`` names:

==============================  ==========================================================
File                            Content
==============================  ==========================================================
constance_qb.gds                the filled layout with its pins on the metal
constance_qb.lef                abstract, every occupied layer blocked over the die
constance_qb_slow.lib           timing model at the slow corner (SS)
constance_qb_fast.lib           timing model at the fast corner (FF)
constance_qb.v                  final netlist, without tap and filler cells
constance_qb.spef               parasitics from the flow's own extraction
constance_qb_func_slow.sdc      constraints of func mode at SS
constance_qb_func_fast.sdc      constraints of func mode at FF
constance_qb_shift_slow.sdc     constraints of shift mode at SS
constance_qb_shift_fast.sdc     constraints of shift mode at FF
==============================  ==========================================================

Each timing model is written in a session with only its own corner loaded, and from the
block's func constraints without their port drivers, since a model would count the driving
cell into every arc. The models therefore ask for what the chip's own drivers must give. Their
check tables carry the block's derates, while their delay arcs are written without them, so
the chip's derates apply to those arcs as to any cell. The session reads the parasitics before
the constraints, so that at_mean_arrival chooses its register from extracted timing.

The block's own constraints refer every port delay to the clock pin of one register, through
a procedure of the sign-off (at_mean_arrival) that the chip does not have. It picks the
register whose arrival, midway between early and late, is nearest the mean of all registers.
The sign-off's timer then adds that pin's late arrival to every -max delay and its early
arrival to every -min delay, at the inputs and the outputs alike, with no clock reconvergence
credit. The hand-off constraints state the same delays as plain numbers and source nothing.
``flow/hand_off_sdc.tcl`` writes one file for each mode and corner, in the sign-off's timer
with only that corner loaded and the flow's parasitics, and keeps the block's clocks,
uncertainties, case analysis, loads, drivers, derates and exceptions. Each input delay is the
budget plus the reference register's arrival (late for -max, early for -min), and each output
delay the budget less it, both counted from the clock edge at the input of the clk driver.
Case analysis on scan_en moves the tree's arrivals, so shift mode has a reference register of
its own. On release 1.5's layout (commit 6a0f7fe, views of run 91) the files give:

=====  ======  ===================================================  ============  ===========  ==========
Mode   Corner  Reference register                                   Early (ps)    Late (ps)    Mean (ps)
=====  ======  ===================================================  ============  ===========  ==========
func   SS      u_bank1.u_update_queue.g_entry[1].held[100]          283.407       335.162      309.285
func   FF      u_bank2.u_owed.owed[35]                              176.946       207.800      192.373
shift  SS      u_bank2.u_scheduler.s0_origin[21]                    281.853       332.624      307.239
shift  FF      u_bank0.u_due.u_scan.word[9]                         177.382       206.446      191.913
=====  ======  ===================================================  ============  ===========  ==========

=====  ======  =====================  ======================
Mode   Corner  quote* inputs          quote*_ready outputs
               (-max / -min, ps)      (-max / -min, ps)
=====  ======  =====================  ======================
func   SS      676.162 / 283.407      5.838 / -283.407
func   FF      548.800 / 176.946      133.200 / -176.946
=====  ======  =====================  ======================

Every -max delay counts from the reference register's late arrival, so against the mean an
output's -max delay is smaller by half that register's spread (25.9 ps at SS, 15.4 ps at FF).
The chip's paths from the block's outputs keep that much less of the budget, and its paths
into the inputs gain the same. The -min delays count from the early arrival, so for hold too
the inputs gain and the outputs lose: the block accepts inputs that change that much earlier
than against the mean, and its outputs may change that much earlier.

The files set the propagated clock only when ``::clock_tree_built`` is 1, as the block's own
constraints do, so the chip must set it before it reads them. With an ideal clock the timer
takes the model's shortest clock tree path off every arc, and the port delays no longer count
from the reference register. The wider derate of the SRAMs applies only where their views are
read, as in flat timing of the block, because the chip has no such cells. The shift files
name their inputs with ``delete_from_list``, which the chip's timer must accept.

A second session reads each file back on the flat block and compares the worst slack of the
paths from the inputs and to the outputs, setup and hold, with that of the block's own
constraints. ``make views`` fails where any of the four differs by more than 0.5 ps, and it was
seen to fail on a copy of the func file at FF whose south -min input delay was raised by
1 ps (input hold 10.991 against 10.455 ps, on run 16's layout). On run 30 no slack differed
by more than 0.001 ps, and so on runs 67, 78 and 91 (releases 1.3 to 1.5). The last
column times the same hand-off files through the models in the load check
below, where the chip's clk driver and the models' tables add their own differences:

=====  ======  ============  ===============  ===============  ==============
Mode   Corner  Check         Block's SDC,     Hand-off SDC,    Hand-off SDC,
                             flat (ps)        flat (ps)        models (ps)
=====  ======  ============  ===============  ===============  ==============
func   SS      input setup   51.834           51.833           51.66
func   SS      output setup  84.251           84.252           83.56
func   SS      input hold    45.036           45.035           44.83
func   SS      output hold   96.930           96.930           97.15
func   FF      input setup   203.438          203.439          203.38
func   FF      output setup  193.351          193.351          193.29
func   FF      input hold    29.657           29.657           30.94
func   FF      output hold   44.480           44.480           44.49
shift  SS      input setup   1952.253         1952.253         910.46
shift  SS      output setup  1981.082         1981.082         1980.68
shift  SS      input hold    43.481           43.481           43.27
shift  SS      output hold   116.741          116.741          98.70
shift  FF      input setup   2142.673         2142.673         923.80
shift  FF      output setup  2153.624         2153.623         2153.56
shift  FF      input hold    30.093           30.093           31.38
shift  FF      output hold   54.438           54.438           44.05
=====  ======  ============  ===============  ===============  ==============

The models are written in func mode, with scan_en held at 0, so shift mode timed through them
still sees the functional paths. Its input setup through the models is therefore 1.0 to 1.2 ns
below the flat figure, and its output hold up to 18 ps lower. The table is from run 91, on
release 1.5's layout. Run 78's flat figures on release 1.4's layout differed from these by up
to 20 ps, run 67's on release 1.3's by up to 16 ps from run 78's, and run 30's figures on
release 1.0's layout differed from run 67's by up to 40 ps.

Every figure on this page rests in part on the SRAMs' typical-only views and is an estimate.

``make views-check`` loads the views as the chip would, in one session for each corner and
mode. The session reads the kit's technology and cell LEFs with the block's abstract, the
corner's Liberty of the block with the kit's LVT and SLVT libraries and RVT buffers, a generated
top (``constance_qb_chip``) with one instance of the block, and the mode's constraints. It
compares the pins of the LEF with the ports and pin groups of the Liberty, by name and
direction, checks that every pin of the instance has its Liberty port, and runs
``report_checks`` at the inputs and the outputs. A warning, an error, "not found", a FAIL line
or a session that stops early fails it. On run 91 (release 1.5) all four sessions passed, as
on runs 30, 67 and 78, with 1,173 signal
pins and the supplies VDD and VSS on both sides. ``make views-check-broken`` shows the check
failing once on a fast Liberty without the pin group of ``quote0_data[69]`` and once on func
constraints that also load ``quote9_ready``, a port the block does not have. The first case
is caught only by the comparison of pin groups, since the Liberty reader still makes the bit
from the bus declaration.

The load check also reports, from each Liberty, how much hold the worst input asks beyond a
zero input delay counted from the reference register's early arrival, as the hand-off files
and the sign-off count it. The figure is the hold constraint at an ideal clock transition and
the worst data transition, less that arrival. On run 91 (release 1.5) the worst input is
``quote1_data[16]`` at both corners:

=====  ======  ===================  ===================  ===================
Mode   Corner  Hold after the       Early arrival of     Beyond a zero
               clock pin (ps)       the reference (ps)   input delay (ps)
=====  ======  ===================  ===================  ===================
func   FF      154.83               176.946              -22.12
shift  FF      154.83               177.382              -22.55
func   SS      254.68               283.407              -28.73
shift  SS      254.68               281.853              -27.17
=====  ======  ===================  ===================  ===================

A zero input delay therefore covers hold at every input, by at least 22.1 ps at FF before the
8 ps hold uncertainty. Through the models, with the clk driver's transition, the worst input
hold slack after that uncertainty is 30.94 ps in func mode at FF.


What was not checked
--------------------

* Every slack, power and drop figure rests on the SRAMs' typical-only views.
* The spacing of the chip's feed points was tried only on the flow's load (record 018), not
  on the workload's.
* The sign-off's DRC deck runs on a sample of 238 of the die's 1,189 windows, and 142,668
  markers in 14 rules that stock blocks also break are not judged (run 88).
* Two SRAM clock chain nets keep 4.6 and 4.75 um of narrow or tapered wire beyond their
  pins, over the chain check's bound (plan, SRAM clock structure; pending list,
  sram_chain_rule).
* The equivalence proofs hold scan_en at 0 and leave the scan outputs out. The scan chains
  are covered by the shift simulation of the final netlist.
* No flat timing of the block inside a chip was run. Hold there can come out a few ps worse
  than in the block alone, and the block keeps 9.2 ps of hold slack at FF (run 88; release
  1.4: 10.4 ps, release 1.3: 7.5 ps).
