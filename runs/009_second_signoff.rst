Second whole sign-off run
=========================

Run 12 is ``signoff run signoff/constance_qb.toml -j 8 --record`` on the working tree of
commit fec2c74 (RTL of 8c0ca19, the frozen outline as a goal), on run 11's finished
layout (flow of commit 0476bc2, with the routed-database ECO). It took about 2 hours 20
minutes, most of it in the exceptions and constraint audit of the two slow-corner timing
sessions, which run on one thread each. It ended in SIGNOFF PASS:

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 238 of the die's 1189 windows; --seed draws others
            note: 142115 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS constance_qb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv was written by this run (``--record``). The next whole run compares its
main figures with it.

Figures
-------

==========================================  =================  =================
Figure                                      Run 10 (record 7)  Run 12
==========================================  =================  =================
setup slack, func, SS                       -0.45 ps           +9.5 ps
setup slack, func, TT / FF                  not kept           +130.1 / +186.7 ps
hold slack, func, FF / TT / SS              +9.3 ps at FF      +10.4 / +21.0 / +32.8 ps
setup slack, shift, SS                      not kept           +738.9 ps
port buffers                                quote0_valid none  every port
clock skew / port skew                      not kept           46.6 / 26.5 ps
static IR drop, VDD / VSS                   1.48% / 1.24%      1.48% / 1.24%
power, workload, TT                         227 mW             227.3 mW (199.3 in the macros)
die area                                    116,879 um2        116,879 um2 (goal 116,880)
mutants caught, all / control               not kept           90% / 100%
==========================================  =================  =================

Every slack, power and drop figure rests on the SRAMs' typical-only views and is an
estimate. The worst setup paths at SS still run from the quote ports into the crossbar,
now to bank 1's arbiter flops (quote0_data[52] to ``g_bank[1].u_arbiter.last[1]``, +9.5 ps),
which had +17.2 ps in the flow's own extraction. The worst hold at FF is query_data[3]
into ``u_query_east.east_query[3]`` (+10.4 ps).

What was not checked
--------------------

The DRC deck ran on a sample of 238 of the 1,189 windows of the die, and 142,115 markers in
13 rules that stock blocks also break were not judged. The mutant draw used the bench of
commit fec2c74, before the exact-cycle counter check, so it counted 27 of 30; the bench
of commit 27bea9c catches 28 of 30 (record 004). No [[fault]] is listed, so the faults
check had nothing to plant.

Commits after fec2c74 add the counter check to the bench, the hand-off views and CI
target, and new numbers for the ECO's messages. The whole sign-off was not run again on
them. ``make ci`` on a clean clone of c7a09d3 with an empty HOME (run 13) passed in 26
minutes and reproduced run 11's ECO and routed slack exactly, and ``make finish
check-route`` on commit 8b564a8 gave the same slack and no router DRC marker. ``make ci``
on a clean clone of 21bd6ca with an empty HOME (run 14) passed in 24 minutes, with 28 of 30
mutants caught.
