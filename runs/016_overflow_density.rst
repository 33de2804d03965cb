Global-route overflow at the south wheel pairs
==============================================

The layout of commit 8c88617 (run 27) started detailed routing with 3 tracks of overflow on
3 gcell edges, at the east corner of bank 2's wheel pair and beside bank 3's wheels (record
012). Runs 24 and 25 had 1 to 2 tracks at the same places. This record finds why the margin
there was so thin and what removed it. All trials (run 28 in the runs table) used run 27's
synthesized netlist (75,934 instances) on 8 threads, the thread count of CI and of the
sign-off, and went to global route. Slack figures rest on the SRAMs' typical-only views and
are estimates.

Where the overflow sat
----------------------

The router's congestion report on run 27 and on the first trials listed the edges left
over or full after the last incremental route. Almost all lay in three kinds of place::

    H 24 25  (99.18, 92.91)     the 12 um gap between bank 2's pair and its row
    H 26 28  (315.21, 87.78)    the 10 um gap between bank 3's pair and its row
    H 29 30  (98.61, 145.35)    the 1.4 um gap between bank 2's pair and bank 0's
    V 27 28  (273.60, 145.92)   beside bank 1 wheel h1's read-data pins

(direction, capacity, usage, edge). Each south pair stands over the mouths of slice channels
of its row, and the channels' wires leave sideways through the gap under the pair, so the
horizontal edges in that gap run full on M2, M4 and M6. That is the cause the first round of
record 012 found for the 5 um gaps, at a smaller scale.

Trials
------

We first took the wheels' pin edges for the cause. A wheel macro has its 256 read-data and
256 write-data pins on every M4 track of two 12.3 um stretches of its pin edge, and placed
cells stood at the 2 um halo in front of them. Placement blockages in front of those
stretches (trials A and B) made the overflow worse, because the cells they moved out went
into the gaps under the pairs. The gaps themselves were the cause.

=====  ==========================================================  ===================
Trial  Change against run 27                                       Overflow, each GR
=====  ==========================================================  ===================
none   run 27 (8c88617)                                            3, 3, 3, 3
A      hard blockage 4 um beyond the halo at the wheels' data pins 85, 41, 12, 12
B      blockage at 50% density, 8 um beyond the halo               100, 34, 27, 27
D      bank 2's pair 13 um and bank 3's 14 um above their rows     1, 1, 3, 1
E      as D, and M5 and M7 keep 15% instead of 25% back            1, 2, 3
G      placement density 0.50 instead of 0.55                      1, 1, 1, 1
F      D and G together                                            0 in every route
=====  ==========================================================  ===================

The columns give the tracks over after the flow's first global route and after each
incremental route of its repairs. The last one is what detailed routing starts from.

D raised the two south pairs. Bank 2's pair can only gain a micrometre, since it overlaps
bank 0's pair in x and the gap between them falls to 0.43 um, inside both pairs' halos, where
it only ever held wires. Bank 3's pair has nothing above it and gained 4 um. D left one track
on M7 beside bank 1's wheel, and E showed that a smaller reserve on M5 and M7 only let the
router crowd the same edges further, so E was dropped.

G lowers the placer's target density. Cells take 27% of the area that the macros leave, so at
0.55 the placer was free to pack the band's logic along the wheels and in the gaps, and at
0.50 it spreads them. Alone it left one track on M7 at the mouth of bank 3's slice 1 channel.
F, the two together, ends every global route with no edge over. Its tightest area is
127% of what detailed routing can fill at (312.4, 119.7) um, beside bank 3 wheel h0's pins,
where run 27 had 126%.

Results
-------

=================================  ===========  ===========
Figure (flow, ps)                  run 27       trial F
=================================  ===========  ===========
global route, setup slack (FLW)    +11.8        +40.5
global route wire length (um)      2,201,767    2,281,351
overflow before detailed routing   3 tracks     0
detailed route and ECO (s)         137          97
finish, slow setup                 +17.5        +36.9
finish, slow hold                  +23.9        +26.2
finish, fast setup                 +187.5       +182.2
finish, fast hold                  +4.6         +13.8
router DRC markers                 0            0
=================================  ===========  ===========

The wire length grew by 3.6% with the spread. Setup and hold both gained, but placement
noise alone moved setup at global route by up to 40 ps between the trials (D +1.2, G +23.1,
F +40.5), so we do not credit the density with the gain. ``make check-route``,
``make check-keepout`` and ``make check-floorplan`` passed on F.

Commit b71712b takes D and G into the floorplan script and the flow settings. Its layout
from a clean clone (run 30) is the one that the fourth whole sign-off judged (record 017).

Not done
--------

- Trials A, B and E were deleted after they were read, so their slack was not kept.
- We did not split the demand by layer or by net class this time, as record 012 did. The
  kinds of place above come from the congestion report's edge positions alone.
- The margin is still thin at the wheels' pin edges (127% at bank 3 wheel h0). A netlist
  with more logic in the band could bring overflow back there.
