First synthesis at full size
============================

We synthesized the whole block at the slow corner (SS, LVT and SLVT, macros' typical-only
views with the 10% derate) to count cells before choosing ``ENTRIES``. The RTL was the
working tree just before commit 3f77aec (the bank and the periphery were still being
edited, so these are a first look). The run is ``make synth`` with ``ENTRIES`` 8, 6 and 4.

================  ========  ========  ========
ENTRIES           8         6         4
================  ========  ========  ========
cells             75,742    68,690    63,455
flops             20,192    19,624    19,056
row macros        32        24        16
wheel macros      8         8         8
cell area (um2)   11,802.5  10,938.8  10,243.3
SLVT share        4.3%      3.3%      3.6%
estimated slack   +2.4 ps   +4.0 ps   +3.7 ps
================  ========  ========  ========

The count at ``ENTRIES`` 8 is 11% under the planned 85,000, and a smaller ``ENTRIES``
only moves it further away, so ``ENTRIES`` stays at 8, the end of its range. We pad
nothing and cut no function. Below 8 the row macros of unused slices drop out of the
netlist, which the 40-macro floorplan would not fit either. An earlier pass of the bank
RTL gave 94,908 cells with 19,214 cells a bank. Its group-wise due scan and ring-buffer
queues brought the bank down to 14,659 cells, which explains most of the gap to the plan's
estimate.

The worst estimated paths were the reset synchronizer's output into the gated outputs
(``u_reset_sync.u_stage2`` to ``reg_ack``, +2.4 ps) and the forward select into merge
stage 1 (``u_merge.take_depth`` to ``better``, +3.9 ps). Both slacks rest on the
typical-only macro views and are estimates.

The equivalence proof of this netlist against the RTL passed (40 macros compared at
their pins, 42 s). The early sign-off run on it failed one item, ``sdc driver/func`` on
``rst_n``, which had a driving cell but no port entry. The sign-off configuration now
names its driver.
