First whole sign-off run
========================

``signoff run signoff/constance_qb.toml -j 8`` ran on run 9's finished layout (flow of
commit 236f7c4, sign-off configuration of commit eb873ac). It took about 90 minutes and up
to 26 GB. The main lines of the report:

::

    PASS  size         2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[10], ...
    PASS  crossings    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: quote0_valid
    PASS  corners      11 of 11 items passed
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.000451 ns (at least 0), quote0_data[52] to u_crossbar.g_bank[0].u_arbiter.last[0]$_SDFFE_PP1P_/D; 1 of 47034 endpoints miss
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 238 of the die's 1189 windows; --seed draws others

The bench, coverage, lock, placement and grid checks passed as well. Power at the typical
corner is 227 mW with the macros' stated 1.8 and 1.2 mW each, and the static drop is
1.48% on VDD and 1.24% on VSS, against 3%. Both figures rest on the SRAMs' estimates.
Hold at the fast corner closes with 9.3 ps to spare. Every slack touching a macro rests on
its typical-only view and is an estimate.

Causes and what followed
------------------------

The unread inputs are the write-data bits that no register takes (only CONTROL bits 0, 4
and 5 are writable). They are now allowed with that reason (commit e3e222c).

quote0_valid reaches an AND gate straight from the pin. The global placement buffered
every port, and the placement repair, which rebuilds logic cones, folded that one buffer
into the gate. The setup miss is on another quote-port path, 0.45 ps short, where the
flow's own extraction had +7.8 ps. Both stand in signoff/pending.

Two attempts to hold the port buffers through repair were run to GDS in a separate build
folder and were not kept. Marking every port buffer dont-touch before repair and
buffering the ports that still met logic afterwards put a second stage on 71 quote and
query ports and left -12.4 ps at the slow corner. Buffering the unbuffered ports ahead of
repair instead stopped the clock-tree stage, because the flow's own steps may not
reconnect a dont-touch cell (ODB-0370 on a port buffer's supply pin). The next attempt is
an ECO on the routed database that buffers quote0_valid and sizes the one failing path.

The sdc, constrained, exceptions, clocks, goals, faults and record checks were still
running when the machine running the sign-off stopped, and their results were lost with
the build folder. They are in the next whole run's record. The run was made without
``--record``, so it left no runs/signoff.csv.
