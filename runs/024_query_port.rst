Release 1.4: the query port's flow control
==========================================

Two testbench cases written from the interface specification failed on release 1.3's RTL,
and a third failed on the first mend. This record gives the causes, the RTL changes, the
tests, and the new layout of the mended RTL with its sign-off.

The defects
-----------

**A query burst takes the quote throughput below one per cycle.** Port 0 offers a quote in
every cycle from cycle 279 (tiers in turn, lifetime 63), and 256 tier-0 queries are offered
back to back from cycle 479. On release 1.3's RTL the queries were taken by cycle 1,288 and
quote0_ready was low in 193 of those cycles. Over three tick intervals with a full bucket due
in every bank at each tick and each interval's 256 queries per tier sent as bursts at its
start, port 0 took 785 quotes per 1,000 cycles (the testbench's burst throughput part, with
anchor entries on the ask rows; 806 without them). The query port stopped only while a
bank's crossbar credits were 0. A credit comes back two cycles after its quote leaves the
input queue, and query_ready is registered with two query registers behind it, so each
returning credit let a few more queries reach bank 0. Bank 0 then inserted in about 3 frames
of 7, where one quote per cycle over four tiers needs one frame in two, and the head of port
0's queue, waiting for tier 0, held back the quotes for the other tiers.

**A query flood holds back owed top-of-book updates.** Tier 1 holds six updates against
tob_ready low and ten rows go to the owed map; then queries for tier 1 take every frame of
bank 1 for 6,000 cycles while tob_ready is high. No cause-3 update came during the flood,
and the first came 5,982 cycles after the last held update, 11 cycles after the flood
ended. A late owed read ranked ahead of inserts but below queries, and nothing lowered
query_ready for it.

**Late owed reads took the evictions' frames.** With the first mend (commit c317f97) the
directed burst and the flood passed, but the burst throughput part gave 986 quotes per
1,000 cycles. In that part the evictions' own updates (bid rows without an anchor) come at
about one per cycle in the eviction phases, fill the update queues and divert rows to the
owed maps. Each late owed read then went ahead of the due evictions, which rank below
inserts. Bank 1 reached the urgency frame (1,528) with 30 evictions left, its urgent
evictions took its insert frames, and port 0 lost 166 quotes in the three intervals. The
owed read's hold on the query port also kept queries out while the read itself could not
issue.

The changes
-----------

============  ==========================================================================
Commit        Change
============  ==========================================================================
c317f97       The crossbar's full-queue signal goes. A bank raises ``behind`` after a frame
              that went to other work while a quote waited in it, until its input queue is
              empty, and ``owed_due`` while a late owed read has room for its update.
              query_ready falls while either is high in any bank.
1f22b2a       A late owed read goes ahead of inserts only while no eviction is due, and
              ``owed_due`` falls while one is due.
============  ==========================================================================

The interface specification now states both query_ready rules with the cycles at which they
act, the owed reads' order (64 rows at a time) and their longest wait (38 cycles, after any
due evictions), and the plan's Crossbar, Bank load per tick interval, Starved inserts and
owed reads and the scheduler's order agree with it.

Tests
-----

Three parts join existing testbench runs after a reset, so the bench keeps its twelve runs:
the directed burst (run query_flood), the burst throughput part (run urgency, FIGURE
burst_quotes_per_kcycle) and the owed reads under a query flood (run tob_stall, bound
OWED_READ_BOUND of 38 cycles). Each was seen to fail on release 1.3's RTL with the figures
above. Run 74, ``make test`` on commit ad738d5: lock, design, bench (15 of 15 items),
coverage and mutants passed, 29 of 30 and 20 of 20 mutants caught, the survivor being
mutant 15 as before.

On 1f22b2a the directed burst takes the 256 queries in 1,020 cycles with quote0_ready high
throughout, the burst throughput part gives 1,000 quotes per 1,000 cycles on seven seeds
with 35 to 51 queries of an interval still waiting at the next tick (59 to 125 with
c317f97), and the flood's ten cause-3 updates come 38 cycles apart at most. The query
flood part's tier takes 241 quotes per 1,000 cycles (release 1.3: 246), and the starved
quote's update latency in the backlog run is 13 cycles (release 1.3: 28).

Three hand-made faults in the scheduler, in scratch copies of the RTL, were run against the
new parts in the simulator:

=============================================  ========================================
Fault                                          Result
=============================================  ========================================
``behind`` never set                           directed burst, burst throughput (623)
                                               and query flood fail
``owed_due`` never set                         owed flood fails
``owed_due`` set while evictions are due       every run passed, so a part was added
=============================================  ========================================

The third fault keeps the query port shut while a late owed read waits for evictions, which
costs queries and no quote, and no part saw it. A fourth part (owed reads against due
evictions, run tob_stall, commit 0451e5c) loads 496 rows of bank 2 with an entry that
expires behind a lasting best, diverts ten updates to the owed map, gives the tick and then
offers queries for the other tiers in every cycle. On the faulty copy query_ready stayed low
for 920 cycles and 22 queries were taken in the 963 cycles of the evictions; on 1f22b2a 481
were taken, query_ready was never low for more than 2 cycles in a row, and the ten owed
updates followed the last eviction 2 cycles apart. It also showed a one-cycle fall of
query_ready when the eviction scan moves to its next group of 64 rows, since the eviction
candidate drops for that cycle; the interface now states it, and the part allows 16 cycles.

Layout and sign-off
-------------------

Run 75 is the flow of 1f22b2a in a scratch worktree (22 minutes, 8 threads). The routed
layout has 0 router markers, setup +44.4 ps at SS and hold +10.8 ps at FF on the flow's
extraction. The global route that detailed routing starts from ends 4 tracks over the
adjusted capacity on 4 horizontal gcell edges at x = 99.2 to 99.8 um, y = 89 to 96 um, one
track each, all with free tracks; release 1.3's layout had 0 there. Thirteen SRAM clock chain
nets are over the chain check's bound, mostly as tapered M6 and M7 at the chain buffers (worst
sram_clock_12_3 8.84 um against 3.00 um), where release 1.3's had two. No layout change was
tried for either; both are on the pending list. The 40 SRAMs lead inside both windows on the
flow's extraction (FF 57.5 to 78.5 ps, SS 94.5 to 119.6 ps), and no hold buffer sits on an
SRAM input.

Run 76 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ad738d5 beside the locked
limits with an empty build folder. Its flow gave run 75's databases byte for byte (5_route
SHA-1 97822cab, 6_final.def 44f1e59b). The sign-off ended in SIGNOFF PASS with 29 classes
passed, lock and frozen among them, and wrote runs/signoff.csv; the latency figures and the
power breakdown passed, and the own checks stopped at the chain check, whose pending row did
not yet name the thirteen nets. Run 77 is ``make own-checks`` in the same clone moved to
e4281d0: passed.

====================================  ============  ============
Sign-off figure                       Release 1.3   Release 1.4
====================================  ============  ============
setup slack, func, SS (ps)            +45.4         +39.0
hold slack, func, FF (ps)             +7.5          +10.4
power, workload, SS (mW)              223.6         223.8
cells' power (mW)                     24.356        24.502
hold buffers                          1,476         1,415
cell area (um2)                       15,229.2      15,359.4
synthesized cells                     75,894        77,978
worst slew at SS (ps)                 278.2         288.7
port skew FF / SS (ps)                20.2 / 26.1   16.7 / 17.6
IR drop VDD / VSS (%)                 1.82 / 1.57   1.76 / 1.50
====================================  ============  ============

The worst setup path at SS runs from a row macro's read data to bank 0's merge stage, so it
rests on the SRAMs' typical-only views, and every figure above is an estimate. The cells'
power stays 8.0% below release 1.2's where the target is 10% (pending cell_power_target). The
registers' clock pins hold 8.97 mW of it and the clock network 6.24 mW.

Run 78 is ``make ci`` through ``.ci/run`` on a clean clone of a9350d4 with an empty HOME and a
bare environment. It stopped after 30 minutes at the chain check's failing case, which made
sram_clock_1_1 narrow, a net that is over the bound and named in the pending row on this
layout, so the check said OPEN where the case wants FAIL. The case now takes sram_clock_0_1
(e4281d0), and ``.ci/run`` was started again in the same clone at e4281d0.

Release
-------

Run 79 is the release run, ``signoff run signoff/constance_qb.toml --release -j 8``, in run 76's
clone moved to 9893f73, which commits run 76's runs/signoff.csv: SIGNOFF PASS, 30 classes
passed, lock, frozen and record (26 of 26) among them, with run 76's figures. Run 80, in the
same clone moved to e51a09e: ``make views``, ``make views-check``, ``make hand-off-gds`` and
``make hand-off-gds-broken`` passed, and the hand-off GDS and the finished GDS are both SHA-1
670c604c, the GDS that run 79 read. Run 81 is ``make ci`` through ``.ci/run`` on a clean clone
of 4899239 with an empty HOME and a bare environment: passed in 51 minutes beside the release
run, with the same finished layout.

Not done
--------

Nothing was tried against the chain rule, the overflow or the cells' power on this layout.
``make pin-table`` was not rerun; the frozen class shows 0 pin changes.
