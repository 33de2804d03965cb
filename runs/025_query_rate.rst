Release 1.5: the query rate under random tiers
==============================================

A testbench part written from the interface specification showed that release 1.4's query
port took fewer queries than the plan guarantees once the quotes' tiers are drawn at random.
Its mend let the same part show a second, older weakness, urgent evictions that stop a bank's
inserts, and the first layout of the mended RTL missed the slew limit on one net. This record
gives the causes, the changes, the tests, and the new layout with its sign-off.

The defects
-----------

**The query port stopped for every tier after one passed-over quote.** With one quote per
cycle on random tiers and ports, a full bucket due in every bank at every tick, and a query
every 4 cycles with the tiers in turn, release 1.4 took 3,693 to 3,897 of the 4,096 queries
offered in four tick intervals, with up to 403 still waiting at a tick (query rate part, eight
seeds and the sign-off's own draw). A bank raised ``behind`` after any frame that went to other work while a quote waited
in it, and cleared it only when its input queue was empty. With random tiers a bank's queue
seldom stands empty, so a single query frame stopped the query port for all tiers for many
cycles, and the four banks' stops left the port taking fewer than one query in four cycles.
Release 1.3's RTL, without ``behind``, took all of them.

**Urgent evictions stopped the inserts.** With the behind rule mended (1174dd6), the query rate
part's quote count failed on some draws: 27 quotes short on simulator seed 3 in the query_flood
run, where the sign-off's gate simulation found it, and 4 of 120 standalone draws (release
1.3's RTL: 4 of 120 as well). A bank that draws more than its share of quotes before frame
1,528 still has some dozens of evictions due when it turns urgent, and urgent evictions took
every frame until done. Its inserts stopped for up to 70 frames, its input queue and credits
filled, and the port queues whose head waited for it filled behind it. The other failing draw
had no urgency: a port queue filled behind a bank whose credits had run out for a few cycles.

**A weak driver on a long net after the hold takeback.** On the first layout of 1174dd6 (run 83)
the sign-off's electrical class failed on one net: an INVx1 drove both of bank 3's wheel
macros' write-data pin 6 at 468 ps against the limit of 320 ps (477 ps on the flow's
extraction). Before the routed ECO a BUFx12f hold buffer had driven that net, and the hold
takeback removed it, since its timing does not see the joined net's wire until the net is
routed again.

The changes
-----------

============  ==========================================================================
Commit        Change
============  ==========================================================================
bdcb459       Testbench: the query rate part (query_flood run), with QUERY_WAIT_BOUND = 4.
1174dd6       A bank raises ``behind`` only when two frames within four pass over a waiting
              quote; it still clears it when its input queue is empty.
51447d7       The due register counts its groups of 64 rows that still hold a due row. Once
              the bucket read is done, an urgent bank takes evictions ahead of inserts only
              every third frame while 192 frames per group plus 8 are left, every other frame
              while 128 per group plus 8 are left, and in every frame otherwise.
6a0f7fe       The routed ECO reads the slew again on its final extraction and, where a pin is
              within 10 ps of its limit, repairs it and routes the touched nets again.
============  ==========================================================================

The interface specification's Query port section states the new behind rule with its cycles
and an example of one and of two queries against a quote, and that queries at one every 16
cycles per tier are taken as they come under the rated quote load. The plan's Bank load per
tick interval, Starved inserts and owed reads, Eviction deadline and Timing margins sections
agree.

Tests
-----

The query rate part joins the query_flood run after a reset, so the bench keeps its twelve
runs. Every row of every bank first gets an anchor that no later quote beats, and from cycle T
ticks come every 4,096 cycles, a quote is offered in every cycle on a random tier and port
(lifetime 1, so every tick makes all 512 rows of every bank due), and a query every 4 cycles
with the tiers in turn. It checks that at most QUERY_WAIT_BOUND queries wait at each tick and
that 12,288 quotes are taken in the 12,288 cycles from T+4,096. A quote waits in the bench
until its port takes it, so none is lost; quotes short below count the cycles of the window in
which no quote was taken.

=============================  ======================================  =================
RTL                            queries waiting at the four ticks       quotes short
=============================  ======================================  =================
release 1.4 (seeds 1 to 4)     60-128 / 138-240 / 218-315 / 324-379    0
release 1.3 (seeds 1 to 4)     0 / 0 / 0 / 0                           0
1174dd6 (20 seeds)             0 / 0 / 0 / 0                           0
1174dd6 (120 draws)            0                                       4 draws fail
51447d7 (120 draws)            0                                       2 draws fail (1, 4)
=============================  ======================================  =================

The 120 draws are standalone runs of the part with simulator seeds 101 to 220, in scratch
builds of the testbench (not the sign-off). On 51447d7 the query_flood run passes on simulator
seeds 1 to 24, where seed 3 failed on 1174dd6. The two draws that still fail take 1 and 4
quotes fewer than the 12,288 cycles (the ports held their ready low), from a port queue that
filled behind a bank whose credits ran out, with no urgency; release 1.3's RTL fails 4 of the
same 120 draws. With the tiers drawn at random one tier can for a while get more quotes than
its bank takes, so the part's check of a quote in every cycle goes beyond the interface
(Quote ports).

Hand-made faults in scratch copies of the RTL, run in the simulator:

=====================================================  ====================================
Fault                                                  Result
=====================================================  ====================================
behind as in release 1.4                               query rate fails (up to 403 waiting)
urgent evictions in every frame (1174dd6)              query_flood fails on seed 3
urgent share at one frame in three whatever is due     urgency and backlog runs fail (211
                                                       rows not evicted before the tick,
                                                       late buckets)
=====================================================  ====================================

Two other behind rules were tried in scratch builds and dropped: behind while two or more
quotes wait (7 queries waiting at the last tick on one of six seeds), and behind after a
passed-over quote until at most one waits (2 quotes short on one of six seeds).

Layout and sign-off
-------------------

Run 83 is the flow of 1174dd6 on a clean clone (the first layout of the mended RTL): 76,220
synthesized cells, 2 tracks over on 2 gcell edges at the east corner of bank 2's wheel pair,
13 chain nets over the chain check's bound. Its sign-off (run 84) failed the electrical class
on the slew above and the gate simulation on the quote loss of seed 3, and was stopped after
the DRC class. Run 85 tried a partial placement blockage (at most 50% density) in the gaps
between the wheel pairs and their rows, where the channel wires leave sideways: at global
route it ended 8 edges over and +20.9 ps, against 2 and +31.9 ps, and was stopped there. Run
86 is the flow of 1174dd6 with the slew step of the routed ECO in a scratch worktree: the step
found -157.3 ps of slew slack, routed 2 nets again and left +58.2 ps.

Run 88 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 6a0f7fe beside the locked
limits with an empty build folder (91 minutes, 4,040 s of it in the timing classes). On this
layout the routed ECO's slew step found +34.9 ps and did nothing. The sign-off ended in
SIGNOFF PASS with 29 classes passed, lock and frozen among them, and wrote runs/signoff.csv;
the latency figures and the power breakdown passed, and the own checks stopped at the chain
check, whose pending row still named the first layout's nets. Run 89 is ``make own-checks`` in
the same clone moved to a1e490a: passed.

====================================  ============  ============  ============
Sign-off figure                       Release 1.3   Release 1.4   Release 1.5
====================================  ============  ============  ============
setup slack, func, SS (ps)            +45.4         +39.0         +40.9
hold slack, func, FF (ps)             +7.5          +10.4         +9.2
power, workload, SS (mW)              223.6         223.8         223.7
cells' power (mW)                     24.356        24.502        24.471
hold buffers                          1,476         1,415         1,543
cell area (um2)                       15,229.2      15,359.4      15,386.6
synthesized cells                     75,894        77,978        77,316
chain nets over the bound             2             13            2
overflow before detailed routing      0             4             1
====================================  ============  ============  ============

Every figure above rests on the SRAMs' typical-only views and is an estimate. The cells'
power stays 8.1% below release 1.2's where the target is 10% (pending cell_power_target).
The synthesized cell count moves by about 2,000 between netlists that differ in a few flops:
release 1.4's netlist against release 1.3's has 1,704 more INVx1 and 1,567 more OA332x1 and
1,246 fewer OA222x2, spread over the whole design rather than in the changed logic, as
synthesis maps the same logic differently. The chain nets over the bound and the overflow
also move from layout to layout (13 and 2 on run 83, 2 and 1 on run 88); no cause beyond
that was found.

Run 90 is the release run, ``signoff run signoff/constance_qb.toml --release -j 8``, in run
88's clone moved to a1e490a: SIGNOFF PASS, 30 classes passed, lock, frozen and record (28 of
28) among them, with run 88's figures (worst slew 276.6 ps at SS, port skew 14.4 ps at FF and
18.5 ps at SS, drop 1.64% on VDD and 1.31% on VSS). Run 91, in the same clone: ``make views``,
``make views-check``, ``make hand-off-gds`` and ``make hand-off-gds-broken`` passed, and the
hand-off GDS and the finished GDS are both SHA-1 4a01c0da, the GDS that run 90 read. Run 92
is ``make ci`` through ``.ci/run`` on a clean clone of f04dd02 with an empty HOME and a bare
environment: passed in 49 minutes, beside run 88.

Not done
--------

The hand-made faults cover the new rules' main choices, not their margins: no fault moved
the share bounds' 8 frames. The residual quote loss on 2 of 120 random draws is not mended
(README, Open items). ``make pin-table`` was not rerun; the frozen class shows 0 pin changes.
The integration notes' hand-off view tables (reference registers, port delays, model slacks)
were not regenerated on this layout.
