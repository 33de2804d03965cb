Routed-database ECO and RTL freeze
==================================

Run 11 is the flow of commit 0476bc2 from the clock tree to GDS, on this machine with 8
threads. It is run 9's layout with an ECO stage at the end of detailed routing
(``flow/route_eco.tcl``), which mends the two misses of the first whole sign-off run
(record 007). The ECO itself took under a minute.

Causes
------

**Port buffer.** quote0_valid met an AND2x4 straight from its pin: the placement repair
rebuilds logic cones and folded that port's buffer into the gate. The ECO looks for
every port that meets anything but a buffer or an inverter and buffers it; only
quote0_valid did.

**Setup at the slow corner.** The worst paths run from the quote ports through the
crossbar's request and grant logic to its arbiter and grant flops: 16 cells after the
port buffer on the worst one. The input budget counts from the mean clock arrival
(354 ps at the launch register), while the arbiter flops' leaf is reached 63 ps earlier,
so these flops capture early. Setup repair could not win the last 4 ps on the extracted
layout, whatever area it was allowed. The flops' own paths out had 85 to 440 ps to
spare, so the ECO hands their clock pins to a BUFx12f on a branch of their leaf, which
clocks them 18 ps later at the slow corner and 12 to 14 ps later at the fast one
(last[0] of bank 0: setup +7.85 to +23.37 ps, hold +66.1 ps at its data pin). A flop qualifies with setup under ECO_SETUP_MARGIN (16
ps, twice the gap of 8.3 ps seen between the flow's extraction and sign-off's on this
path), paths out above four times the assumed 20 ps, and hold at the fast corner, scan
input included, above 20 ps.

The ECO's own lines, from the detailed-route log:

::

    ECO 5_2_route_pre_eco: slow setup 7.85 ps, hold 32.60 ps
    ECO 5_2_route_pre_eco: fast setup 180.93 ps, hold 9.14 ps
    ECO skew: u_crossbar.g_bank[0].u_arbiter.last[0]$_SDFFE_PP1P_ setup 7.85, out 424.49, hold 22.80: later clock.
    ECO skew: u_crossbar.g_bank[0].u_arbiter.last[1]$_SDFFE_PP1P_ setup 11.98, out 440.76, hold 21.64: later clock.
    ECO skew: u_crossbar.g_bank[3].u_arbiter.last[1]$_SDFFE_PP1P_ setup 12.60, out 386.24, hold 24.51: later clock.
    ECO skew: u_crossbar.g_bank[3].u_arbiter.last[0]$_SDFFE_PP1P_ setup 13.32, out 432.50, hold 33.17: later clock.
    ECO skew: u_crossbar.grant[2]$_SDFF_PP0_ setup 13.98, out 85.79, hold 25.09: later clock.
    ECO skew: u_crossbar.grant[1]$_SDFF_PP0_ setup 14.66, out 92.36, hold 24.57: later clock.
    ECO skew: u_crossbar.grant[15]$_SDFF_PP0_ setup 15.83, out 104.60, hold 31.94: later clock.
    ECO skew: 4 clock pins of clknet_leaf_154_clk one buffer later, at 178.9965 146.88.
    ECO skew: 3 clock pins of clknet_leaf_152_clk one buffer later, at 180.648 141.66.
    ECO: 1 ports meet logic with no buffer.
    ECO: port buffer on quote0_valid (INPUT) at 0.035 115.792.
    ECO: 3 new or changed cells, 0 removed, 0 nets to route again.
    ECO 5_2_route_eco: slow setup 16.58 ps, hold 32.60 ps
    ECO 5_2_route_eco: fast setup 180.93 ps, hold 9.14 ps

The nets that the buffers split lost their wires when the buffers went in, so no other
net was routed again. After the finish, the flow's extraction gives +16.4 ps of setup at
the slow corner and +9.5 ps of hold at the fast one, with no router DRC marker, and the
final netlist is proved equivalent to the RTL (``make check-route equiv-final``).

Worst endpoints of the finished layout at the slow corner (setup) and the fast corner
(hold), from ``make layout-slack``:

::

    u_bank1.u_scheduler.s0_expiry[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1133.04 1116.63   16.41 (MET)
    u_crossbar.g_bank[1].u_arbiter.last[1]$_SDFFE_PP1P_/D (SDFHx3_ASAP7_75t_L) 1105.38 1088.18   17.21 (MET)
    u_crossbar.grant[14]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L) 1100.41 1082.43   17.99 (MET)

    u_query_east.east_query[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  235.17  244.63    9.46 (MET)
    u_bank3.u_input_queue.g_entry[2].held[36]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  202.58  215.37   12.78 (MET)

Trials that were not kept
-------------------------

Setup repair alone, to a 12 ps margin, on the ECO's extracted layout: it resized two
cells and left the worst path at +7.99 ps. A first version of the port test counted
inverters as logic and buffered 61 ports that sign-off already passes; with the hold
padding that a hold repair then added to 54 endpoints, setup fell to -11.0 ps. The port
test now counts inverters as buffers, as sign-off does, and hold is repaired only where
it fails.

Sign-off on the ECO layout
--------------------------

``signoff run signoff/constance_qb.toml --only slack,electrical,clocks -j 6 --out
build/signoff_quick`` on run 11's layout (stopped by its own 25 minute time-out before
clocks ended):

::

    FAIL  electrical   13 of 14 items passed, 1309 s
            fail pending/port_buffers: nothing fails under the pending row constance_qb:electrical:port_buffers: remove the row
    FAIL  slack        42 of 43 items passed, 1313 s
            fail pending/setup/func/SS: nothing fails under the pending row constance_qb:slack:setup/func/SS: remove the row

Both rows left signoff/pending (commit 3d15911). The whole run on this layout is
record 009.

RTL freeze outline
------------------

The RTL is frozen at commit 8c0ca19 (doc/plan.rst, RTL freeze). The outline, from the
synthesized netlist at 62% starting utilization with flops at the scan flop's area and
1.4 to 1, as ``flow/floorplan.py`` wrote it and sign-off's size and placement checks
read it back (``--only size,placement``):

================  ==========  ===========  ===========
Outline           Width (um)  Height (um)  Area (um2)
================  ==========  ===========  ===========
die               403.812     289.440      116,879
core              399.492     285.120      113,903
================  ==========  ===========  ===========

The sign-off configuration bounds die_area_um2 at 116,880 from commit fec2c74 on.
