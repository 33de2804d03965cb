Fourth whole sign-off and release 1.0
=====================================

Commit 9361852 carries the west input register, the keep-out measured from the outline, the
repairs of the third sign-off's two failures (drivers on both edges in 8c88617, slew on the
scan-enable trees in 97fe55f) and the floorplan of record 016. We cloned it into an empty
folder, linked build/ to an empty folder and ran ``make signoff SIGNOFF_ARGS=--record``
(run 31 in the runs table). That target synthesizes, runs the flow at 8 threads (run 30),
runs ``signoff run signoff/constance_qb.toml -j 8 --record`` and then the project's own
checks. The release run followed in the same clone (run 32). Every slack, power and drop
figure rests on the SRAMs' typical-only views and is an estimate.

Run 31
------

The target took 1 hour 48 minutes: 7 minutes for synthesis and the flow, 98 for the sign-off
and 4 for the own checks. The sign-off ended::

    SIGNOFF PASS constance_qb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because the clone has no locked copy beside it to compare with,
and ``record`` because the run wrote its figures (runs/signoff.csv, committed as written).
``signoff run signoff/constance_qb.toml --only lock`` in the main checkout, whose locked files
are those of 9361852, passed (2 of 2 items).
The two classes that failed in run 23 passed::

    PASS  electrical   13 of 13 items passed, 923 s
      slew/func/SS: 0 pins over; worst u_bank3.u_owed.u_owed_gate.u_cell/SE 0.2675 ns (at most 0.32)
    PASS  sdc          22 of 22 items passed, 5854 s

=====================================  ========================  ========================
Figure                                 Run 23 (09f854a)          Run 31 (9361852)
=====================================  ========================  ========================
verdict                                SIGNOFF FAIL, 25 pass     SIGNOFF PASS, 27 pass
setup slack, func, SS / TT / FF (ps)   +25.4 / +142.7 / +189.3   +47.5 / +142.7 / +191.7
hold slack, func, SS / TT / FF (ps)    +20.5 / +17.3 / +9.0      +27.1 / +20.2 / +10.5
worst slew at SS (ps, limit 320)       363.7, 13 pins over       267.5
clock arrival, mean, SS / FF (ps)      291.6 / 181.4             308.8 / 192.5
clock skew / worst port skew (ps)      53.7 / 32.9               45.9 / 23.5
static IR drop, VDD / VSS              1.49% / 1.56%             1.45% / 1.50%
power at the workload, TT (mW)         229.5, 199.3 macros       229.9, 199.3 macros
wire length (um)                       1,904,935                 1,971,917
placed cells, cell area (um2)          95,186, 15,434            96,952, 15,605
DRC deck, judged markers               0 in 238 windows          0 in 238 windows
mutants, control mutants               28 of 30, 20 of 20        29 of 30, 20 of 20
sign-off time                          2 h 3 min                 1 h 38 min
=====================================  ========================  ========================

The worst setup path at SS runs from bank 0's update-queue count to the top-of-book head
register (``u_bank0.u_update_queue.count[1]`` to ``u_tob_east.head_data[29]``). The worst
hold path at FF is a scan link into port queue 3 (``u_bank0.u_scheduler.s0_valid`` to
``u_port_queue3.g_entry[0].word[5]/SI``). The sign-off's worst VSS drop lies at an SRAM clock
buffer beside bank 2's wheel pair (102.06, 144.18 um), and its worst VDD drop at an SRAM
clock buffer on the north core edge (335.88, 287.01 um).

The project's own checks all passed after the sign-off::

    SCAN SHIFT PASS: 16 chains, 20578 of 20578 scan flops, 2668 shift cycles (.../6_final.v)
    XCHECK PASS: 700 cycles after reset, quotes accepted 182 182 168 170, 114 queries, ...  (RTL)
    XCHECK PASS: 700 cycles after reset, quotes accepted 182 182 168 170, 114 queries, ...  (6_final.v)
    SLVT SHARE PASS: 11.69% of standard cells are SLVT, at most 28%
    LATENCY PASS: every bank answers within 7 cycles, the worst in 7
    floorplan targets met
    keep-out clear in the finished layout

The clock report read the SRAM clock lead on the flow's extraction as 38.1 ps at FF (7.4 to
73.5 ps over the 40 SRAMs) and 70.9 ps at SS (23.0 to 122.3 ps). SS lies inside the plan's
window of 21 to 161 ps, and FF misses the window of 45 to 163 ps, as the pending list says.

Query latency
~~~~~~~~~~~~~

``make latency-figures`` reads the bench's figures on the RTL and the FIGURE lines of the
latency test that the sign-off's gate simulation ran on the synthesized and the final netlist
(four runs each, seeds 1 to 3 and all ones). Every bank answers in exactly 7 cycles on all
three:

========  ===========  ====================  ===============
Bank      RTL (bench)  synthesized netlist   final netlist
========  ===========  ====================  ===============
0         7            7                     7
1         7            7                     7
2         7            7                     7
3         7            7                     7
========  ===========  ====================  ===============

``make latency-figures-broken`` was seen to fail on a copy of the report with bank 2 at 8
cycles and bank 3's figures gone, and on a copy whose final netlist answers bank 1 in 8
cycles.

Hand-off views
~~~~~~~~~~~~~~

``make views`` and ``make views-check`` ran on the same layout in the main checkout (run 30's
routed database, rebuilt there at 8 threads with the same SHA-1). The views took 33 minutes at
4 threads. Every hand-off constraint file gave the block's port slacks within 0.001 ps, and
the load check passed in all four sessions::

    [INFO FLW-0959] constance_qb_func_slow.sdc gives the block's port slacks in func mode at slow.
    views check: 1173 signal pins and supplies VDD VSS in the LEF, 1173 ports and 1173 pin groups in the Liberty
    views check: 1173 instance pins linked, 0 without a Liberty port
    views check: worst hold at an input is 143.26 ps after the clock pin (quote0_data[28]), the reference register's early arrival 173.443 ps
    views check: func mode at the fast corner read and timed
    views-check: PASS, views in /work/main/build/views

Each of the four sessions (func and shift at SS and FF) printed no warning, no error and no
"not found", so nothing was unmatched or unread. ``make views-check-broken`` failed on the
Liberty without the pin group of quote0_data[69] and on constraints naming quote9_ready, as
it must.

No input asks for hold beyond a zero input delay: the worst asks 30.2 ps less at FF. The
figures are in the integration notes (Views).

Run 32, release 1.0
-------------------

Right after run 31 and its own checks, in the same clone and build folder, we ran
``signoff run signoff/constance_qb.toml -j 8 --release``. The clone's working tree differed
from 9361852 only in runs/signoff.csv, as run 31 had written it. The run took 1 hour 49
minutes and ended::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS constance_qb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At the release bars the record check compares every recorded figure with runs/signoff.csv
within 2%, and all 23 came out equal to run 31's (setup +47.511 ps, hold +10.451 ps, power
229.88 mW, wire length 1,971,917 um). ``lock`` was again not applicable in the clone, and the
main checkout's lock check stands in for it. Release 1.0 is therefore commit 9361852 with the
layout of run 30. It carries the open items below, none of them a limit of the
specification.

CI
~~

``bash .ci/run`` on a clean clone of a780d03 with an empty HOME passed in 51 minutes (run
33). Its layout is run 30's. The same on clean clones of 06ee8f7 and 56c385f, whose later
changes are documents and records, passed in 50 and 53 minutes.

Not checked, or open
--------------------

- The SRAM clock lead misses the plan's window at FF (pending row sram_clock_lead). The tree
  stage's log shows why a shift alone cannot mend it. At FF even the nearest SRAM's clock
  comes 13 ps after the aim of 109.1 ps (122.1 to 188.9 ps over the 40), and the leads spread
  over 66 ps at FF and 99 ps at SS. Moving every SRAM 38 ps earlier at FF would move the
  nearest ones about 60 ps earlier at SS, past the SS window's 161 ps. The far SRAMs' chains
  must get faster against the near ones, for example with fewer and stronger stages on M7.
  That was not tried.
- The DRC deck ran on 238 of the die's 1,189 windows, and 140,271 markers in 16 rules that
  stock blocks also break are not judged.
- The equivalence proofs compare with scan_en at 0 only, and leave the 16 scan outputs out.
  The scan shift simulation covers the chains.
- One mutant survives, a wheel macro clocked on the other edge (record 004).
- Every make target that depends on the finished layout merges the GDS again, since the
  flow's merge step always runs. The GDS that the sign-off read and the one in build/ after
  the own checks differ in their header dates, and we did not compare their shapes.
