Runs
====

Each row is a run that decided something. Slack is at the slow corner in func mode, with
the macros' typical-only views, so every slack is an estimate. Hold, overflow and DRC
count only once the clock tree and routing exist.

====  ==================  ========  ==========  =========  =========  ==========  ========  ===========  ==========================
Run   Stage reached       Commit    WNS (ps)    TNS (ps)   Hold (ps)  Overflow    DRC       Area (um2)   Record
====  ==================  ========  ==========  =========  =========  ==========  ========  ===========  ==========================
1     synthesis           7282f23   +2.4        0          n/a        n/a         n/a       11,802.5     001_first_synthesis.rst
2     placement, first    7282f23   -223.6      -4,327     n/a        n/a         n/a       n/a          002_placement_timing.rst
3     placement, final    7282f23   +44.5       0          n/a        663 edges   n/a       n/a          002_placement_timing.rst
4     placement (CI)      c2b2eab   +28.3       0          n/a        n/a         n/a       13,278       005_ci_placement.rst
7     GDS                 7282f23   +43.7       0          +8.2       39 tracks   0         73,328       006_clock_tree_routing.rst
8     GDS                 8c0ca19   +13.6       0          +10.6      83 tracks   0         73,301       006_clock_tree_routing.rst
9     GDS                 236f7c4   +7.8        0          +9.5       89 tracks   0         73,326       006_clock_tree_routing.rst
10    sign-off of run 9   236f7c4   -0.45       -0.45      +9.3       n/a         0         73,326       007_first_signoff.rst
11    GDS, routed ECO     0476bc2   +16.4       0          +9.5       89 tracks   0         73,326       008_eco_freeze.rst
12    sign-off of run 11  0476bc2   +9.5        0          +10.4      n/a         0         73,326       009_second_signoff.rst
13    GDS (CI)            c7a09d3   +16.4       0          +9.5       89 tracks   0         73,326       009_second_signoff.rst
14    GDS (CI)            21bd6ca   +16.4       0          +9.5       89 tracks   0         73,326       009_second_signoff.rst
15    GDS                 n/a       +17.1       0          +8.7       n/a         0         n/a          010_input_stage.rst
16    GDS                 a77d983   +34.0       0          +10.6      111 (1st)   0         73,596       010_input_stage.rst
17    GDS                 290e26c   +17.6       0          +8.7       237 tracks  0         n/a          011_keepout.rst
18    GDS (R6)            59ac0f5   +22.7       0          +4.1       0 tracks    0         n/a          012_overflow.rst
19    GDS                 7a0da0e   +20.6       0          +11.3      n/a         0         n/a          013_sram_clock.rst
20    GDS                 70d1013   +27.9       0          +12.9      50 tracks   0         73,424       012_overflow.rst
21    GDS (R3)            71ccb95   +16.2       0          +12.7      0 tracks    0         n/a          012_overflow.rst
22    GDS                 09f854a   +16.4       0          +12.7      0 tracks    0         73,290       015_third_signoff.rst
23    sign-off of run 22  09f854a   +25.4       0          +9.0       n/a         0         73,290       015_third_signoff.rst
24    GDS, trial          n/a       +49.9       0          +5.8       0 tracks    0         n/a          015_third_signoff.rst
25    trial, to routing   n/a       n/a         n/a        n/a        1 track     n/a       n/a          015_third_signoff.rst
26    GDS, routed ECO     97fe55f   +16.4       0          +12.7      0 tracks    0         73,302       015_third_signoff.rst
27    GDS (CI)            8c88617   +17.5       0          +4.6       3 tracks    0         73,388       015_third_signoff.rst
28    trials, to GR       n/a       n/a         n/a        n/a        0 to 27     n/a       n/a          016_overflow_density.rst
29    GDS, trial F        n/a       +36.9       0          +13.8      0 tracks    0         n/a          016_overflow_density.rst
30    GDS (clean clone)   9361852   +36.9       0          +13.8      0 tracks    0         73,473       016_overflow_density.rst
31    sign-off of run 30  9361852   +47.5       0          +10.5      n/a         0         73,473       017_fourth_signoff.rst
32    release of run 30   9361852   +47.5       0          +10.5      n/a         0         73,473       017_fourth_signoff.rst
33    GDS (CI)            a780d03   +36.9       0          +13.8      0 tracks    0         73,473       017_fourth_signoff.rst
34    GDS (SRAM trials)   scratch   +17.7       0          +14.2      0 tracks    0         73,394       019_sram_clock_structure.rst
35    GDS (trial 10)      2fd1598   +17.7       0          +14.2      0 tracks    0         73,394       019_sram_clock_structure.rst
36    GDS (clean clone)   c4392ae   +17.7       0          +14.2      0 tracks    0         73,394       020_fifth_signoff.rst
37    sign-off of run 36  c4392ae   +25.4       0          +13.9      n/a         0         73,394       020_fifth_signoff.rst
38    release, cut off    c4392ae   n/a         n/a        n/a        n/a         n/a       73,394       020_fifth_signoff.rst
39    GDS (CI)            c4392ae   +17.7       0          +14.2      0 tracks    0         73,394       020_fifth_signoff.rst
40    release (FAIL)      c4392ae   +25.4       0          +13.9      n/a         0         73,394       020_fifth_signoff.rst
41    release of run 36   c4392ae   +25.4       0          +13.9      n/a         0         73,394       020_fifth_signoff.rst
42    chain ECO trials    n/a       +17.3       0          +14.1      n/a         0         73,394       021_chain_eco.rst
43    sign-off, ECO       8eac71f   +25.1       0          +13.8      n/a         0         73,394       021_chain_eco.rst
44    release of run 43   8eac71f   +25.1       0          +13.8      n/a         0         73,394       021_chain_eco.rst
45    GDS and ECO (CI)    927b195   +17.3       0          +14.1      0 tracks    0         73,394       021_chain_eco.rst
46    analysis of run 43  77b6191   +25.1       0          +13.8      n/a         0         73,394       022_power_recovery.rst
47    trial 1, stopped    scratch   +44.6       0          +5.4       not kept    n/a       not kept     022_power_recovery.rst
48    trial 2             scratch   +31.6       0          +3.2       not kept    n/a       not kept     022_power_recovery.rst
49    trials 3 and 4      scratch   +17.7       0          +5.6       not kept    n/a       not kept     022_power_recovery.rst
50    trial 5             scratch   +46.1       0          +5.6       not kept    n/a       not kept     022_power_recovery.rst
51    sign-off (FAIL)     1254689   n/a         n/a        n/a        2 (1st)     n/a       73,102       022_power_recovery.rst
52    GDS (clean clone)   26d4575   +43.9       0          +10.5      2 (1st)     0         73,102       022_power_recovery.rst
53    sign-off, cut off   26d4575   n/a         n/a        n/a        n/a         n/a       73,102       022_power_recovery.rst
54    views (FAIL)        26d4575   n/a         n/a        n/a        n/a         n/a       73,102       022_power_recovery.rst
55    GDS (clean clone)   b1f47f8   +43.9       0          +10.5      2 (1st)     0         73,102       022_power_recovery.rst
56    sign-off of run 55  b1f47f8   +46.1       0          +5.6       n/a         0         73,102       022_power_recovery.rst
57    release of run 55   b1f47f8   +46.1       0          +5.6       n/a         0         73,102       022_power_recovery.rst
58    views of run 55     b1f47f8   n/a         n/a        n/a        n/a         n/a       73,102       022_power_recovery.rst
59    routing trials      scratch   n/a         n/a        n/a        0-2 (1st)   n/a       n/a          022_power_recovery.rst
60    make ci (CI)        5f29b15   +43.9       0          +10.5      2 (1st)     0         73,102       022_power_recovery.rst
61    make ci (CI)        8e6a3a1   +43.9       0          +10.5      2 (1st)     0         73,102       022_power_recovery.rst
62    SRAM clock trials   scratch   +16.4       0          +10.7      1 (1st)     0         73,090       023_sram_lead.rst
63    GDS (clean clone)   1bb960c   +43.6       0          +10.7      0           0         73,097       023_sram_lead.rst
64    sign-off of run 63  1bb960c   +45.4       0          +7.5       n/a         0         73,097       023_sram_lead.rst
65    own checks, run 63  60bb263   n/a         n/a        n/a        n/a         n/a       73,097       023_sram_lead.rst
66    release of run 63   60bb263   +45.4       0          +7.5       n/a         0         73,097       023_sram_lead.rst
67    views of run 63     60bb263   n/a         n/a        n/a        n/a         n/a       73,097       023_sram_lead.rst
68    make ci (FAIL)      60bb263   +43.6       0          +10.7      0           0         73,097       023_sram_lead.rst
69    GDS (clean clone)   68757f4   +43.6       0          +10.7      0           0         73,097       023_sram_lead.rst
70    sign-off of run 69  68757f4   +45.4       0          +7.5       n/a         0         73,097       023_sram_lead.rst
71    make ci (CI)        68757f4   +43.6       0          +10.7      0           0         73,097       023_sram_lead.rst
72    release of run 69   68757f4   +45.4       0          +7.5       n/a         0         73,097       023_sram_lead.rst
73    views of run 69     68757f4   n/a         n/a        n/a        n/a         n/a       73,097       023_sram_lead.rst
74    make test           ad738d5   n/a         n/a        n/a        n/a         n/a       n/a          024_query_port.rst
75    GDS (scratch)       1f22b2a   +44.4       0          +10.8      4 tracks    0         73,227       024_query_port.rst
76    sign-off (clone)    ad738d5   +39.0       0          +10.4      n/a         0         73,227       024_query_port.rst
77    own checks, run 76  e4281d0   n/a         n/a        n/a        n/a         n/a       73,227       024_query_port.rst
78    make ci (CI)        e4281d0   +44.4       0          +10.8      4 tracks    0         73,227       024_query_port.rst
79    release of run 76   9893f73   +39.0       0          +10.4      n/a         0         73,227       024_query_port.rst
80    views of run 76     e51a09e   n/a         n/a        n/a        n/a         n/a       73,227       024_query_port.rst
81    make ci (CI)        4899239   +44.4       0          +10.8      4 tracks    0         73,227       024_query_port.rst
82    make test           1174dd6   n/a         n/a        n/a        n/a         n/a       n/a          025_query_rate.rst
83    GDS (clean clone)   1174dd6   +41.6       0          +9.0       2 tracks    0         73,065       025_query_rate.rst
84    sign-off of run 83  6ec86d4   n/a         n/a        n/a        n/a         0         73,065       025_query_rate.rst
85    global route (tr.)  6ec86d4   +20.9       n/a        n/a        8 tracks    n/a       n/a          025_query_rate.rst
86    GDS (scratch)       1174dd6   +41.6       0          +9.0       2 tracks    0         73,065       025_query_rate.rst
87    make test           51447d7   n/a         n/a        n/a        n/a         n/a       n/a          025_query_rate.rst
88    sign-off (clone)    6a0f7fe   +40.9       0          +9.2       1 track     0         73,255       025_query_rate.rst
89    own checks, run 88  a1e490a   n/a         n/a        n/a        n/a         n/a       73,255       025_query_rate.rst
90    release of run 88   a1e490a   +40.9       0          +9.2       n/a         0         73,255       025_query_rate.rst
91    views of run 88     a1e490a   n/a         n/a        n/a        n/a         n/a       73,255       025_query_rate.rst
92    make ci (CI)        f04dd02   +45.5       0          +9.5       1 track     0         73,255       025_query_rate.rst
====  ==================  ========  ==========  =========  =========  ==========  ========  ===========  ==========================

Runs 15 to 22 carry the west input register. Run 15 ran on a working tree that was never
committed, with the outputs' reset load on their clock gates' enable (record 010). Runs 17
to 19 and 21 ran on 4 threads with the input-register netlist of run 15 (17 to 19) or run
16 (21), on the flow of 290e26c (17 to 19) or 70d1013 (21) with only the changes of their
records, which main then took in as the commits named. Runs 15, 16, 20 and 22 ran on 8
threads. Overflow is what detailed routing started from, except where marked as the
first route's (1st). Their hold
figure is the fast corner's, from an ideal input driver in runs 16 to 26, and their area is
the design area after the finish where it was kept. Run 22 is the layout that the third
whole sign-off (run 23) rebuilt from a clean clone. Runs 24 and 25 were trials of other
scan-enable trees that were not committed. Run 27 is ``make ci`` on a clean clone of 8c88617 with an empty HOME, which passed in 57
minutes (most of it in the hand-off views and their read-back); it is the
layout of commit 8c88617, whose hold figure counts the inputs' minimum delays 15 ps early.
Run 28 is six trials to global route on run 27's netlist at 8 threads, and run 29 the one of
them that went on to the GDS (record 016). Run 30 is the flow of ``make signoff`` on a clean
clone of 9361852, which takes run 29's settings into the floorplan script and the flow, and
its routed database has the same SHA-1 as run 29's in the flow's log. Run 31 is the fourth whole
sign-off, the sign-off part of that ``make signoff``, and run 32 the release run
(``signoff run signoff/constance_qb.toml --release``) that followed it in the same clone. Run 33 is ``make ci`` on a clean clone of a780d03 with an empty HOME, which passed in 51
minutes. Run 34 is the eleven trials of SRAM clock structures of record 019, from run 30's
placed database in scratch clones; its row gives trial 10's figures, the same as trial 11's.
Run 35 is trial 10, the flow of commit 2fd1598 at 8 threads from the tree stage on. Run 36 is the flow of ``make signoff`` on a clean clone of c4392ae placed beside the locked
limits, run 37 the fifth whole sign-off in that target, and run 38 the release run that
followed it in the same clone, cut off with no verdict when the machine stopped. Run 39 is ``make ci`` on a clean clone of c4392ae with an
empty HOME, which passed in 54 minutes. Run 40 is the release run on the layout built again in the same
clone (same routed database), which failed only the record class against the release
commit's runs/signoff.csv, and run 41 the release run that passed with runs/signoff.csv as
run 37 wrote it (record 020).

Runs 2 and 3 used the netlist of run 1. The overflow of run 3 is from a global-route
trial on the placed design. Runs 10 and 12 are whole sign-off runs on the layouts of runs 9 and 11, with their own
extraction. Runs 13 and 14 are ``make ci`` on clean clones of c7a09d3 and 21bd6ca with an empty HOME. Runs 7 to 9
give the worst hold slack over both corners and the design area with the
macros (about 58,250 um2 of it). Run 4 is ``make ci`` on a clean clone of c2b2eab with an empty
HOME, and its area is the cell area right after the scan swap. Bench and sign-off check
runs are recorded in 003_bench_urgency.rst and 004_mutants.rst (runs 5 and 6). Run 42 is the twelve trials of the
metal-only ECO of the SRAM clock chains, from release 1.1's finished database in scratch flow
variants of the main checkout; its row gives the flow's slack of trial 11, the committed
one. Run 43 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 8eac71f placed
beside the locked limits, flow, ECO and sign-off, and run 44 the release run that followed
it in the same clone (record 021). Run 45 is ``make ci``
through ``.ci/run`` on a clean clone of 927b195 with an empty HOME, which passed in 28
minutes.


Run 46 is the analysis of release 1.2's finished layout and sign-off (run 43) by ``make
power-breakdown`` and ``make margins-tables hold-margins``, with run 43's figures. Runs 47 to 50
are the layout trials of release 1.3 in scratch work folders at 8 threads (record 022): their
slack and hold are the sign-off's timing and power groups on the routed layout, except run 47's,
which are the flow's extraction; run 49 holds trial 3, stopped in detailed routing, and trial 4,
whose figures the row gives. Run 51 is ``make signoff`` on a clean clone of 1254689, whose LVS
failed on the RVT cells that the GDS merge had placed as empty cells; it was stopped. Run 52 is
the flow of ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 26d4575 placed beside the
locked limits, run 53 the whole sign-off in that target, cut off with no verdict when the machine
stopped, and run 54 ``make views`` in that clone, which failed on the RVT cells (ODB-0421) and was
mended in b1f47f8. Run 55 is the flow of ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of b1f47f8 placed beside the locked limits, with the same routed and final databases as run 52
(5_route SHA-1 027d9932, 6_final.def d194581f), run 56 the whole sign-off in that target, run 57
the release run that followed it in the same clone, and run 58 ``make views``, ``make
views-check`` and ``make hand-off-gds`` there. Run 59 is three global-route trials from run 55's
tree database (record 022, Global-route overflow). Run 60 is ``make ci`` through ``.ci/run`` on a
clean clone of 5f29b15 with an empty HOME and a bare environment, which passed in 85 minutes
beside the release run (run 57), with the same routed database as run 55; run 61 is the same on
8e6a3a1, which adds ``make stage-defs`` and the records, and passed in 72 minutes, beside the
release run for its first 43. The overflow of runs 51 to 60 is tracks over the
adjusted capacity; no gcell edge was short of free tracks. Run 62 is trials 7a, 7b and 7c of
the SRAM clock chains' start (record 023): 7a and 7c to the tree stage or global route in a
scratch work folder, 7b through the flow on a clean clone of 8da1b29, whose figures the row
gives (the flow's, after the routed ECO; its sign-off was stopped). Run 63 is the flow of ``make
signoff SIGNOFF_ARGS=--record`` on a clean clone of 1bb960c placed beside the locked limits
(5_route SHA-1 52a5381b, 6_final.def 68873d6b), run 64 the whole sign-off in that target, after
which the power breakdown passed and the own checks stopped at the chain check on two nets that
the pending row did not yet name; run 65 ``make own-checks`` in the same clone moved to
60bb263, which names them; run 66 the release run there; run 67 ``make views`` and ``make views-check`` on a
second build of 1bb960c in a scratch folder, whose 6_final.def equals run 63's (the same targets
and ``make hand-off-gds`` in the release clone had not finished when this was written); and run 68 ``make ci`` through ``.ci/run`` on a
clean clone of 60bb263 with an empty HOME and a bare environment, beside the release run, which
stopped after 50 minutes at the clock report's failing cases (mended in f3766f4; the later steps were
started again in that clone, record 023).
Runs 69 to 73 are
release 1.3's pipeline again on clean clones of 68757f4, after the machine stop lost runs 63
to 68's build folders: run 69 the flow of ``make signoff SIGNOFF_ARGS=--record`` beside the
locked limits (routed and finished databases equal to run 63's), run 70 the sign-off, power
breakdown and own checks in that target, run 71 ``make ci`` through ``.ci/run`` on a second
clone with an empty HOME and a bare environment (the same finished DEF), run 72 the release
run in the first clone, and run 73 its views, load check and hand-off GDS comparison. The
overflow of runs 51 to 62 is the first route's (1st), as records 022 and 023 took it; runs
63, 68, 69 and 71 read 0 on the route that detailed routing starts from (read on run 69's
log, whose databases equal theirs; record 023).
Runs 74 to 78 are release 1.4's, the RTL with the query port mended (record 024): run 74
``make test`` on the working tree of ad738d5, run 75 the flow of 1f22b2a in a scratch worktree,
run 76 ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ad738d5 beside the locked
limits (the same routed and finished databases as run 75; its own checks stopped at the chain
check), run 77 ``make own-checks`` in that clone moved to e4281d0, and run 78 ``make ci``
through ``.ci/run`` on a clean clone of a9350d4 with an empty HOME and a bare environment,
which stopped at the chain check's failing case and was started again in the same clone at
e4281d0. The overflow of runs 75 and 78 is the reading of record 012.
Run 79 is the release run in run 76's clone moved to 9893f73, run 80 its views, load check and
hand-off GDS comparison in the clone moved to e51a09e, and run 81 ``make ci`` through
``.ci/run`` on a clean clone of 4899239 with an empty HOME and a bare environment.
Runs 82 to 92 are release 1.5's, the RTL with the query port's stop rule and the urgent
evictions' share mended (record 025): runs 82 and 87 ``make test`` on the working trees of
1174dd6 and 51447d7, run 83 the flow of 1174dd6 on a clean clone and run 84 its sign-off
(electrical and gate simulation failed, stopped after DRC), run 85 a partial placement
blockage under the wheel pairs, stopped at global route, run 86 the routed ECO's slew step on
run 83's database in a scratch worktree, run 88 ``make signoff SIGNOFF_ARGS=--record`` on a
clean clone of 6a0f7fe beside the locked limits, run 89 ``make own-checks`` in that clone
moved to a1e490a, run 90 the release run and run 91 the views, load check and hand-off GDS
comparison there, and run 92 ``make ci`` through ``.ci/run`` on a clean clone of f04dd02 with
an empty HOME and a bare environment. The overflow of runs 83, 85, 88 and 92 is the reading of
record 012; run 92's flow figures are its own.
