Release 1.3, second layout: the SRAM clock lead of bank 1 row s3
=================================================================

Release 1.3's first layout (commit b1f47f8, runs 55 to 58, record 022) signed off, but the two
SRAMs of bank 1 row s3 led the registers by 34.3 and 34.5 ps at FF on the flow's extraction,
below the plan's window of 45 to 163 ps (pending row sram_lead_window, no attempt made). This
record gives the cause, three trials, and the second full layout of the same netlist that
replaces the first as release 1.3.

The cause
---------

The chains from the SRAM roots to the SRAMs (plan, SRAM clock structure) are built of BUFx12f
stations, and the delay model chooses each chain's tap and station count for the least miss
at both corners. On the first layout bank 1 row s3's chain (sram_clock_8) ran from the SRAM
root in the core through five buffers over 337 um. On the flow's extraction of the finished
layout (timer session on 6_final.odb with 6_final.spef, scratch), at FF::

    pin                              arrival (ps)
    SRAM root buffer, input          31.7
    SRAM root buffer, output         52.0      (20.3 ps: it drives ten chains' first buffers)
    chain buffer 0, output           70.3      (16.1 ps, beside the SRAM root)
    chain buffer 1, output           94.5      (105 um of wire, 7.2 ps)
    chain buffer 2, output          120.1      (120 um, 8.6 ps)
    pair buffer a, output           143.5      (113 um, 6.1 ps)

Each BUFx12f station costs 16 to 17 ps at FF and each hop of wire 6 to 9 ps. The registers'
mean arrival at FF is 180.5 ps there, so the pin at about 146 ps leads by 34 ps. In the tree
stage's own figures (the chain script's last round) the chain already came 36.5 ps later
than its aim, the latest of the twenty, and its lead of 49.2 ps at FF fell to 34.3 ps by the
finished layout's extraction, as the leads of bank 1's other rows fell by 9 to 15 ps. No tap
and station count of the old structure could bring it earlier: the model put it at the SRAM
root with the fewest stations that its hops allow. The two buffers in series at the root's
place, the SRAM root and the chain's first station beside it, take 36 ps at FF and serve only
to keep the chains' wire off the root net.

Trials (run 62)
---------------

Each trial starts from the first layout's placed database (3_place SHA-1 cf0d0054), at
8 threads, in a scratch work folder; the tree stage and its chain script run again. The
figures are the chain script's leads at the end of the tree stage and the clock report's
registers' mean on the tree database (placement estimates), and the flow's worst setup at
global route.

==  ===================================================  ==============  ==============  ==========
#   Change                                               FF leads (ps)   Registers'      Setup at
                                                         tree stage      mean FF / SS    global
                                                                         (ps)            route (ps)
==  ===================================================  ==============  ==============  ==========
--  first layout of release 1.3 (b1f47f8)                49.2 to 87.6    185.3 / 302.6   +35.4
7a  every chain may start on the root net, its first     68.1 to 83.8    245.9 / 363.0   not run
    buffer beside either end's SRAM root
7b  the three latest chains may, at the core's end       67.3 to 88.4    197.3 / 314.8   +0.1
7c  the three latest chains may, beside the root         65.2 to 87.0    187.8 / 307.1   +30.0
    buffer by the port
==  ===================================================  ==============  ==============  ==========

* 7a: seventeen of the twenty chains took the root net, and each first buffer's input (2.7 fF)
  at the far end of the 120 um root wire slowed the whole tree: the registers' mean rose by
  60 ps at both corners.
* 7b: only the three chains that the other taps leave latest at FF in the first round may
  start there (SRAM_CLOCK_ROOT_TAPS = 3): bank 1 row s3 (36.5 ps late), bank 0 row s0 (30.7)
  and bank 0 row s1 (17.4). The mean still moved 12 ps later, the root wire's slew at the first
  buffer in the core rose from 52 to 89 ps at SS, and setup at global route fell to +0.1 ps.
  This trial ran on through the flow on a clean clone of 8da1b29: the routed ECO left the flow's
  setup at +16.4 ps, on a path from tob_ready to a clock gate's enable, where the reference
  register's arrival had moved 19 ps and the gate's 11 ps. Its sign-off was stopped.
* 7c: the same three chains start beside the root buffer by the port instead, where their
  pins load the root net's driver and not the far end of its wire. The mean moves 2.5 ps at FF
  and 4.5 at SS, setup at global route is +30.0 ps, and the leads at the tree stage lie 65.2 to
  87.0 ps at FF and 103.0 to 133.0 ps at SS. The chains are longer from there (bank 1 row s3's
  485 um on the rule against 363), but the two buffers in series at the SRAM root are gone.

Trial 7c is commit 1bb960c (flow/sram_clocks.tcl, SRAM_CLOCK_ROOT_TAPS in flow/config.mk), and
the release layout is its flow on a clean clone.

The release layout
------------------

Commit 1bb960c, cloned beside the locked limits with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--record`` (runs 63 and 64). The synthesized netlist has SHA-1 c35aaf6c, release
1.2's. The flow at 8 threads (run 63, 23 minutes) gave 5_route SHA-1 52a5381b and 6_final.def
68873d6b; a second build of the same commit at 4 threads in a scratch folder gave the same
6_final.def. Flow figures: setup +43.6 ps and hold +10.7 ps after the routed ECO, 0 router
markers, global route 1 track over on one M3 edge (0 edges short of free tracks), 718 hold
buffers taken back.

SRAM clock leads on the flow's extraction (clock report of the own checks, estimates):

=======  ===========  ==============  ==============  ========  =========================
Corner   Window (ps)  Release 1.3,    Release 1.3     Outside   Release 1.2
                      first layout
=======  ===========  ==============  ==============  ========  =========================
FF       45 to 163    34.3 to 81.7    50.9 to 79.2    0         48.3 to 81.5
SS       21 to 161    56.2 to 122.6   74.1 to 120.6   0         82.4 to 120.8
=======  ===========  ==============  ==============  ========  =========================

Bank 1 row s3 now leads by 55.9 and 56.1 ps at FF; the least is bank 1 row s2's, 50.9 and
51.0 ps. The spread at FF fell from 47.5 to 28.3 ps. No hold buffer sits on an SRAM input
(first layout: 4 on 6 pins), the SRAM chains hold 102 buffers (98), and the worst SRAM input
hold at FF is +26.0 ps (bank 1 row s1 d0). The pending row sram_lead_window is gone.

The whole sign-off (run 64, 94 minutes) ended::

    SIGNOFF PASS constance_qb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  frozen       ports, pins, pin_order, outline: 0 changes
    PASS  slack        setup/func/SS 0.045377 ns, scan_in[1] to u_bank2.u_wheel.wdata[5]$_SDFF_PP0_/SI
                       hold/func/FF  0.007492 ns, u_bank1.u_scheduler.row_ce[2]$_SDFF_PP0_/QN to u_bank1.u_row_s1_d0.u_macro/ce_in
    PASS  electrical   slew/func/SS: 0 pins over; worst u_bank3.u_owed.u_owed_gate.u_cell/SE 0.2782 ns (at most 0.32)
    PASS  clocks       port_skew/func/FF/clk 0.020159 ns, SS 0.026146 ns (at most 0.042667)
    PASS  ir           drop/VDD 1.8249 %, drop/VSS 1.5662 % (at most 3)
    PASS  power        223.6 mW on the run test=workload, mode func, corner SS
    PASS  drc          the deck ran on 238 of the die's 1189 windows; 141905 markers in 16 stock rules not judged

``make power-breakdown`` then passed in the target. The own checks stopped at the chain check:
on this layout two chain nets are over its bound, sram_clock_9_2 with 17.31 um off the rule
(11.30 of it tapered M6) and sram_clock_14_2 with 4.27 um, each against 3.00 um, and the
pending row sram_chain_rule still named the first layout's three nets, so the check failed on
sram_clock_14_2, as it must. Commit 60bb263 names the two nets in that row, drops
sram_lead_window and gives cell_power_target and grt_overflow this layout's figures; it changes
no input of the flow or of the sign-off's layout. The clone was moved to 60bb263 and ``make
own-checks`` passed there (run 65): scan shift of the final netlist (16 chains of 1,267 to
1,298 flops), the four-state reset check on the RTL and the final netlist, SLVT 3.43%, the clock
report, the chain check (OPEN, with the two nets of sram_chain_rule) and its failing cases, the
failing cases of the power breakdown, the margin comparison and the scan-link listing, the scan
links (200 hold buffers on 20,562 links, worst hold 10.72 ps), the floorplan check (utilization
62.23%) and the keep-out check. ``make signoff`` was not run again on a clean clone of 60bb263.
runs/signoff.csv is committed as run 64 wrote it.

Beside release 1.2 (run 43) and the first layout (run 56), sign-off, estimates:

=========================  ==============  ==============  ==============
Figure                     Release 1.2     1.3, first      1.3, release
=========================  ==============  ==============  ==============
setup, func, SS            +25.070 ps      +46.148 ps      +45.377 ps
hold, func, FF             +13.837 ps      +5.618 ps       +7.492 ps
power, workload, SS        225.894 mW      223.541 mW      223.603 mW
cells' power, SS           26.640 mW       24.296 mW       24.356 mW
cell area                  15,525.8 um2    15,234.4 um2    15,229.2 um2
hold buffers               4,257           1,641           1,476
static drop VDD / VSS      1.75% / 1.56%   1.80% / 1.54%   1.82% / 1.57%
port skew, FF              24.3 ps         23.2 ps         20.2 ps
worst slew, SS             248 ps          319.2 ps        278.2 ps
wire length                1,964,690 um    1,945,236 um    1,942,390 um
SLVT share                 12.10%          3.49%           3.43%
SRAM lead at FF, least     48.3 ps         34.3 ps         50.9 ps
=========================  ==============  ==============  ==============

The cells' power is 8.6% below release 1.2's, where the target is 10% (pending,
cell_power_target). ``make power-breakdown`` on run 64 (workload, SS)::

    group                          cells  internal  switching  leakage    total
    clock network                   1807     2.431      3.653    0.090    6.173
    registers                      20580     7.560      0.907    0.514    8.981
    combinational logic            54682     1.021      2.386    0.367    3.773
    hold buffers                    1476     0.295      0.067    0.003    0.366
    port and repair buffers        15066     0.607      4.252    0.204    5.063
    cells                         294000    11.915     11.264    1.177   24.356
    macros, as the sign-off adds them (estimate)                        199.246

    hold buffers by stage: after placement 2, after the tree 919, after global route 324, routed ECO 231
    by the pin they protect: scan link SI 264, SRAM input 0, path from an input port 834, register D 357, other 21

The clock network draws 0.081 mW more than on the first layout: the tree is the same (1,580
buffers: 529 BUFx4f, 326 BUFx6f, 725 BUFx12f), and the SRAM chains have 102 buffers and draw
1.41 mW against 1.36.

The release run, ``signoff run signoff/constance_qb.toml --release -j 8``, followed in the same
clone at 60bb263 (run 66, 111 minutes, beside the CI run)::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS constance_qb: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views`` and ``make views-check`` passed on a second build of 1bb960c in a scratch folder
at 4 threads, whose 6_final.def equals run 63's (run 67); the hand-off tables in the integration
notes are from those views. In the release clone ``make views``, ``make views-check``, ``make
hand-off-gds`` and ``make hand-off-gds-broken`` were started after the release run and had not
finished when this record was written.

``make ci`` through ``.ci/run`` on a clean clone of 60bb263 with an empty HOME and a bare
environment (run 68) passed every step up to the clock report's failing cases and stopped
there after 50 minutes: the case that leaves a hold buffer on an SRAM input with its input open
found no such buffer on this layout, which has none. f3766f4 puts one in the copy where the
layout has none; in the release clone the mended case failed the report for its own reason
(FLW-0968, the open input of hold999999). In the CI clone, with that file, the steps of ``make
ci`` from the clock report's failing cases on were started under the same bare environment and
had not finished when this record was written; ``make ci`` as a whole was not run again.

Release 1.3 on a clean clone of 68757f4 (runs 69 to 73)
--------------------------------------------------------

The build folders of runs 63 to 68 were lost when the machine was shut down, and ``make
signoff`` had not run whole on a clean clone of 60bb263 or later. Commit 68757f4 (60bb263's
pending list, f3766f4's mended clock-report case, records) was cloned beside the locked limits
with an empty build folder, and its pipeline was run again from the start:

* Run 69, the flow inside ``make signoff SIGNOFF_ARGS=--record`` at 8 threads (37 minutes,
  sharing the machine with run 71): synthesized netlist SHA-1 c35aaf6c (release 1.2's), 5_route
  SHA-1 52a5381b and 6_final.def SHA-1 68873d6b, both equal to run 63's, so the layout is run
  63's. The merged GDS is SHA-1 7a8cc46f, which differs from run 63's 7b4629a4 only as the
  merge's date stamps make every merge differ (record 021).
* Run 70, the sign-off of that build (107 minutes), then the latency figures, the power
  breakdown and the own checks, all in the same target, which ended with status 0::

      SIGNOFF PASS constance_qb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  Every figure equals run 64's: runs/signoff.csv as the run wrote it is byte for byte the
  committed copy. The power breakdown gives the table above (24.356 mW, 1,476 hold buffers),
  and the own checks the figures of run 65: scan shift of the final netlist (16 chains of
  1,267 to 1,298 flops), SLVT 3.43%, the clock report (SRAM leads FF 50.9 to 79.2 ps, SS 74.1
  to 120.6 ps, 0 outside; 102 SRAM clock buffers; 0 hold buffers on SRAM inputs), the chain
  check OPEN with the two nets of sram_chain_rule and its failing cases, the keep-out check.
* Run 71, ``make ci`` through ``.ci/run`` on a second clean clone of 68757f4, with an empty HOME
  and a bare environment (``env -i`` with PATH and HOME only): passed in 82 minutes, sharing the
  machine with runs 69 and 70. It ran the clock report's failing cases (all four fail the
  report, as they must), the final equivalence proof, the views with their load check and its
  failing case, and the layout picture.
* Run 72, ``signoff run signoff/constance_qb.toml --release -j 8`` in the clone of runs 69 and
  70::

      PASS  lock         3 of 3 items passed
      PASS  frozen       4 of 4 items passed
      PASS  record       25 of 25 items passed
      SIGNOFF PASS constance_qb: 30 passed; not applicable: antenna, rebuilt, levels, faults

* Run 73, ``make views`` and ``make views-check`` in the same clone, beside run 72: passed.
  The views give setup +43.16 ps and hold +20.46 ps at SS, +185.44 and +10.72 ps at FF, the
  reference registers and port delays of the integration notes' tables, and the hand-off
  constraints give the block's worst port slacks in each mode at each corner. After run 72,
  ``make hand-off-gds`` passed: the hand-off GDS and the finished GDS are both SHA-1 7a8cc46f,
  the GDS that run 72 read; ``make hand-off-gds-broken`` failed the copy with one byte changed,
  as it must.

Global route, read again on run 69's log. The first full route ends with 1 edge one track over
the adjusted capacity on M3 (vertical, beside the pin edge of ``u_bank0.u_wheel_h0`` at x 70.1,
y 158.5 um; congestion total 0 / 1 / 1), not on M5 as this record and the pending row said
before; the first layout's two edges were at the same wheel pin edges. The incremental update
after the global-route repair_design leaves 1 edge one track over (horizontal, at x 99.2, y
93.5 um). The update after repair_timing, whose guides detailed routing reads, prints no
overflow line and stores no congestion marker (the router says that the one marker in its
report is from an earlier route). Record 012 set the project's reading: the overflow before
detailed routing is the one left after the flow's repair and incremental routes, and judged
its trials so (R6: 2 tracks on its first route, 0 on its last). Read the same way, release
1.3's layout starts detailed routing with 0 tracks over, and the target is met; the pending row
grt_overflow, which took the first route's figure, goes (a commit after 68757f4, which changes
no input of the flow or of the sign-off). The first layout's final route was not read again,
since its log went with the build folder, so its figure in record 022 (2 tracks) stays that of
its first route.
