Constance-QB integration notes
==============================

Constance-QB is one of the four request-for-quote book slices of the trading chip. It is a
flat ASAP7 block with one clock, ``clk`` at 853.333 ps, and an active-low asynchronous
reset, ``rst_n``. This page is for the chip team that places the block. The behaviour at
the ports is in the interface specification (interface.rst).

Placement on the chip
---------------------

The quote decoders abut the west edge, the query, response and top-of-book logic sits to
the east, and the time base, register bus and scan access come in from the south. The
pin order is ``flow/pin_order.cfg``, and ``flow/floorplan.py`` turns it into pin
placement. The chip's process monitor needs the 24 x 24 um area centered at 40% of the
block's width from the west edge and half its height. The block keeps that area free of
cells and macros and of routing on M1 to M4, so the monitor's own wiring can use those
layers there.

Signals use M1 to M7. M8 and M9 carry only the block's power mesh, and its supply pins are
on M9. The grid was planned for a static drop of at most 3% per rail inside the block.
The chip's own drop adds to it, so the chip's budget must leave room for the block's.

Clock, reset and modes
----------------------

==========  ======================================================================
Item        What the block expects
==========  ======================================================================
clk         one clock, 853.333 ps in function (func mode), 4.0 ns in scan shift
            (shift mode); the chip's BUFx4-class driver
rst_n       asynchronous assertion; it must reach the block within one clock period.
            It is synchronized inside, and every ready, valid and reg_ack output falls
            as soon as rst_n falls
scan_en     held at 0 in func and at 1 in shift
tick        one-cycle strobe, synchronous to clk, at least 4,096 cycles apart
==========  ======================================================================

After reset the block clears its rows with every ready low. Counting the first clock
edge that samples rst_n high as edge 0, the readies rise in cycle 259. The register port
answers during the clear, so ``STATUS.clear_done`` can be polled.

Port budgets
------------

The budgets below are the outside delays that the block was closed against, counted
from the block's mean register clock arrival.

===========================  ===========  ================
Ports                        Delay (ps)   Load
===========================  ===========  ================
quote*                       341          4 fF
query_*, resp_*              384          4 fF
tob_*                        427          8 fF
reg_*, tick, scan_*          469          4 fF
every port in shift mode     1600         as in func
===========================  ===========  ================

Views
-----

``make views`` builds the hand-off views from the finished layout into build/views:

=============================  ==========================================================
File                           Content
=============================  ==========================================================
constance_qb.gds               the filled layout with its pins on the metal
constance_qb.lef               abstract, every occupied layer blocked over the die
constance_qb_slow.lib          timing model at the slow corner (SS)
constance_qb_fast.lib          timing model at the fast corner (FF)
constance_qb.v                 final netlist, without tap and filler cells
constance_qb.spef              parasitics from the flow's own extraction
constance_qb_func.sdc          constraints of func mode
constance_qb_shift.sdc         constraints of shift mode
=============================  ==========================================================

Each timing model is written in a session with only its own corner loaded, and from the
block's constraints without their port drivers, since a model would count the driving cell
into every arc. The models therefore ask for what the chip's own drivers must give. With an
ideal driver, the west quote inputs need up to 4.1 ps more hold at the fast corner than a
zero input delay gives (quote0_data[69] into its port queue). With the BUFx2 driver that the
port budgets assume, the block meets hold with 10.4 ps to spare at FF in the whole
sign-off run of record 009. Both SDC files source the
sign-off helper for at_mean_arrival, which the chip's timing must also provide, or replace
by the block's mean register clock arrival. The SRAM timing views are typical only, so
every arc through a macro is an estimate.
