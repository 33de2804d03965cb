Constance-QB plan
=================

Constance-QB is the request-for-quote book slice of a trading ASIC. It keeps, for 256
instruments, both sides and four size tiers, a row of the best dealer quotes in price
order. Quotes arrive on four 96-bit west ports, wait in a queue per port and cross a 4x4
crossbar to the bank of their tier. Each of the four banks holds its 512 rows (256
instruments, two sides) of eight 64-bit entries in eight row macros, and keeps a timing
wheel of 64 buckets in two more macros so that quotes leave the book when they expire.
A query from the east edge reads one whole row back at a fixed latency of 7 cycles, and
each change of a row's best entry is sent east as a 128-bit top-of-book update. A
register block on the south edge holds identification, status, counters and a parity
error injection.

The block is flat, in ASAP7, with one clock ``clk`` at 853.333 ps (1171.875 MHz). It has
two modes, ``func`` (scan_en held at 0) and ``shift`` (scan_en held at 1, 4.0 ns). The
top module is ``constance_qb`` and its sizing parameter ``ENTRIES`` is 8, accepted from 4
to 8. Everything that can be seen at the ports, including the book's rules and the
formats, is specified in the interface specification. This document
explains how the design meets it and derives the sizes and margins behind the
floorplan, the clocking and the power grid.


Units
-----

**Port queues.** Each quote port has an input register and an 8-entry queue beside the
west edge. Every quote pin goes straight into the input register, and the queue and the
crossbar work only on registered state. A quote with size not 0 and lifetime 0 is
rejected as it leaves the input register. The handshake takes it and the port's rejected
counter counts it, but it is not queued. Ready is registered and counts the quote in the
input register as if it were queued, so it falls only when the input register and the
queue together hold eight quotes, and every port absorbs a burst of eight quotes whatever
their tiers.

**Crossbar.** Each bank has a round-robin arbiter that picks one of the port queue heads
addressed to it, so at most one quote per bank and four in all move each cycle. The
crossbar keeps 4 credits per bank, one for each entry of the bank's input queue. It
spends a credit on every quote it sends and gets it back two cycles after the bank's
``in_pop`` pulse, when the quote has left the input queue, so the crossbar never needs the
bank's queue state in the same cycle. A bank with no credit may therefore hold fewer than
four quotes. A port whose head waits for a bank without credit holds back its quotes for
other tiers too, which is why the bank keeps its input queue short when queries compete
for its frames (see Bank load per tick interval).

**Bank engine.** Each bank (``qb_bank``, one per tier) works in two-cycle frames and does
one row operation or one query per frame: an insert, an eviction, an owed read or a
query. The wheel's bucket read uses only the wheel macros, so it shares a frame with any
row operation that is not an insert. Nothing issues before the bank's row clear has
finished. It holds a 4-entry input queue, a query register, the
row pipeline, a 512-bit due register, a 512-bit owed map, a 4-entry top-of-book update
queue, its 24-bit tick count and its sequence number.

**Timing wheel.** Each bank's wheel is two 64x256 macros. Bucket b is word b of both
macros, and row r owns bit r[7:0] of the macro that r[8] selects. An insert sets its
row's bit in bucket expiry[5:0], where expiry is the bank's count when the insert issues
plus the quote's lifetime (1 to 63 ticks). It reads the word in its read slot and writes
it in the write slot of the next frame (edge R+3), because every macro input, the write
data included, comes from a register. The bucket read's clear is written the same way,
as a zero word at R+3. An insert in the next frame that reads the same word of the same
macro (equal address and equal r[8]) therefore takes the pending write data, zero after
a clear, in place of the macro's word. A bucket read reads word b of both macros, so it
waits one frame when a write to address b of either macro is pending. That can happen
only after an insert issued under the old count just before a count change, because an
insert under count c writes buckets c+1 to c+63, so the bucket read waits at most once
for each count change, and never while the bank is urgent, because inserts are held
back then until the bucket read has issued. The wheel bit is set for every quote with size not 0, even one that is then
dropped as worst, because the rank is known only two cycles after the wheel read. Such a
bit, and the bit of an entry that was later replaced, only causes an eviction that finds
nothing. When the count changes, the bucket read loads both words of the new current
bucket into the due register (merged with any rows still due) and writes them back as
zero. An eviction removes every entry whose expiry stamp is at or below the count, the
same test that every row operation and query applies in merge stage 1. The due register
then issues one eviction per set bit, lowest row first within each group of 64 rows.
The scan moves the lowest group that has a set bit into its working word, clearing the
group in the register at that edge, and evicts from the working word. A query that finds
an expired entry marks its row due. The mark is dropped while the row already waits in
the working word, because that eviction is still to come and removes the entry. A mark
taken before the bucket read sets a bit that the bucket read also sets, so the row is
evicted once. A mark at the very edge at which its group is loaded is not seen as
waiting and sets the bit again, which costs one eviction that finds nothing. That needs a
query in that exact cycle, so it happens at most once for each query in flight when the
bank turns urgent, and the margin of Bank load per tick interval covers it.

**Response path.** The east input register takes the query and passes it to the bank of
its tier, whose query register takes the next read slot. The compacted answer appears
in the bank's merged-row register, and the east output register samples the register of
the queried bank at edge 7 after the transfer. A query writes nothing back, so its answer
never feeds the forward.

**Top-of-book stage.** Next to the east edge, a round-robin arbiter looks at the heads of
the four update queues and moves at most one update per cycle into a 2-entry output
buffer, whose head drives tob_data. It decides from registered state only, so the pop
signals into the banks start at flops.

**Register block.** It sits at the south edge, in the gap between the two south banks,
with the tick register. It answers the register port, keeps its own 24-bit tick count,
and counts the event pulses of the ports and banks in 32-bit counters.

**Reset synchronizer.** rst_n passes a two-stage synchronizer (``reset_sync``, two
DFFASRHQNx1 flops that assert asynchronously and release on the clock, kept out of the
scan chains). Its output srst_n resets every control register synchronously and gates
every ready, valid and reg_ack.


Frames and the row pipeline
---------------------------

All four banks run the same frame phase, which starts when the reset ends. The first
cycle of a frame is the read slot, in which the row macros and the wheel macros may only
read, and the second is the write slot, in which they may only write. A single-port
macro therefore never sees a read and a write at one edge. Take R as the edge at which a
row operation's read slot reads the row macros.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - What is loaded
   * - R
     - row macro read (all four slices of the row's depth) and, for an insert or the
       bucket read, the wheel macro read
   * - R+1
     - merge stage 1: per entry the parity check, the expiry check, the dealer match and
       the price compare with the quote, and the wheel's new word into its write register
   * - R+2
     - merge stage 2: rank, shift, drop beyond ENTRIES and compaction into the
       merged-row register, while the next frame's macro read takes place
   * - R+3
     - row and wheel write-back (write slot of the next frame), the best compare with the update
       into the update queue (or the owed map when the queue is full), and the event
       pulses to the register block
   * - R+4
     - the east stage may take the update into its output buffer

The next row operation reads at R+2, one edge before the write-back. If it is on the
same row, merge stage 1 takes the merged-row register instead of the macro data. This
forward and the wheel's pending-write forward (see Timing wheel) are the only bypasses. An operation two frames later reads at R+4 and finds the
row already written at R+3. Take two quotes for the same row in back-to-back frames as
an example. The second reads stale data at R+2, but its stage 1 at R+3 takes the first
quote's merged row, so the second merge starts from the first one's result. A query in
between breaks the chain without harm, because the operation after the query reads at
R+4 from the macro.

In each read slot the scheduler takes the first of these that is ready:

#. a query, which is never held back because its response has a fixed cycle
#. urgent eviction work, which is a due eviction while the bank is urgent (the pending
   bucket read then goes with it, since inserts are held back)
#. an owed read that has waited OWED_WAIT = 16 frames with room in the update queue and
   no eviction due, which also holds the query port off until it issues
#. an insert or withdrawal from the head of the input queue
#. a due eviction
#. an owed read, when the update queue has room for it

A pending bucket read takes the wheel macros in every frame whose row operation is not an
insert, alongside whatever that frame issues, so it never waits behind due evictions.

An owed read is issued only when the update queue has room, counting the updates still
in the pipeline, so that its own update is never diverted again. The owed map is scanned
like the due register, through a working word of 64 rows. An update diverted for a row
that already waits in that working word sets no bit, because the owed read still to come
sends the row's current best, which includes the diverted change. An owed read that
is diverted again sets its row anew.


Latency
-------

A transfer in cycle 0 is captured at edge 1. Whether the read slot falls at edge 3 or 4
depends only on the frame phase. A query that reads at edge 3 leaves its answer in the
merged-row register at edge 5, and that register next loads at edge 7, so the east
output register still finds the answer there at edge 7. Both phases therefore answer in
cycle 7.

.. list-table:: Query to response
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Read at 3
     - Read at 4
   * - east input register
     - 1
     - 1
   * - bank query register
     - 2
     - 2
   * - row macro read
     - 3
     - 4
   * - merge stage 1
     - 4
     - 5
   * - merged-row register (compacted answer)
     - 5
     - 6
   * - east output register, resp_valid in cycle 7
     - 7
     - 7

.. list-table:: Quote to top-of-book, no contention
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Read at 4
     - Read at 5
   * - input register
     - 1
     - 1
   * - port queue
     - 2
     - 2
   * - bank input queue (crossbar)
     - 3
     - 3
   * - row macro read, wheel read
     - 4
     - 5
   * - merge stage 1
     - 5
     - 6
   * - merged-row register
     - 6
     - 7
   * - update queue, row write-back
     - 7
     - 8
   * - east output buffer, tob_valid
     - 8
     - 9

The query takes 7 cycles in every bank, as the statement of work asks. The quote's
update is out in 8 or 9 cycles, which meets the specification's limit of 9 exactly. Contention adds
to the quote path only: a busy port queue, a lost crossbar arbitration, a query or urgent
work in the bank's frame, or another bank's update in the east stage.


Bank load per tick interval
---------------------------

Ticks come at least 4,096 cycles apart, which gives each bank 2,048 frames per tick
interval. One quote per cycle spread evenly over four tiers is 1,024 inserts per bank.
A bucket can mark all 512 rows, which costs up to 512 evictions and one frame for the
bucket read.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Work per bank and tick interval
     - Frames
   * - frames available
     - 2,048
   * - inserts at one quote per cycle over four tiers
     - 1,024
   * - evictions of a full bucket
     - up to 512
   * - bucket read
     - 1
   * - left for queries and owed reads
     - 511
   * - guaranteed queries, one per 16 cycles per tier
     - 256

The guarantee is stated per tier, over a tick interval, and with 255 frames spare. The
queries of a tier may come as one burst, and a bank whose every frame went to queries
would fall behind its inserts, which need one frame in two. A full input queue is too
late a sign for the query port, because the query path reacts three frames later and a
port whose head waits for a bank holds back its quotes for the other tiers. A bank is
therefore behind as soon as a second frame within four goes to other work while a quote
waits in it, and stays behind until its input queue is empty. While any bank is behind
the query port stops. A bank under a query burst passes over its waiting quotes in
consecutive frames, so it splits its frames between the queries and the inserts that
arrive, its queue never fills, and no port waits for it. The inserts of every tier keep
flowing, and the queries pay.

Queries spread over the tiers reach a bank at most once in four frames, even when the
query port catches up at its full rate of one query every two cycles, and a single frame
taken from the inserts is made up by the bank on its own, since the inserts need only one
frame in two. Stopping the port for such a frame, until the queue had drained, would stop
every tier's queries for as long as one bank's queue took to empty. With one quote per
cycle on random tiers the queues seldom stand empty, and the four banks' stops would
leave the port short of the guaranteed queries. Frames that pass over a quote four or
more frames apart therefore leave the port running.


Eviction deadline
-----------------

A bank must finish a bucket's evictions before its count changes again, or the next
bucket's rows pile onto the due register. Evictions rank below inserts, so under a
steady insert load they wait. A bank therefore becomes urgent when it has evictions
outstanding (a non-empty due register or a pending bucket read) and at least
URGENT_FRAME frames have passed since its count last changed. While any bank is urgent
query_ready is low and urgent work goes ahead of inserts, in every frame or, with few rows
still due, in every second or third frame (below).

URGENT_FRAME = 2,048 - 512 - 1 - 3 - 4 = 1,528. Of the 2,048 frames, 512 bound the
evictions the due register can hold, 1 is the bucket read, 3 are the queries that can
still reach the bank after it turns urgent, because query_ready is registered and the
query path is two registers deep, and 4 are margin. The margin also covers the
bucket read's one wait behind a pending wheel write and the evictions that a query mark
at a group's load edge repeats (see Timing wheel). A fixed
threshold saves counting the set bits of a 512-bit register every cycle.

For example, let a tick make a full bucket current in bank 0 while all four ports send
tier-0 quotes, so that every frame could hold an insert. Nothing is evicted at first,
since the bucket read needs a frame without an insert. At frame 1,528 the bank becomes
urgent. The three queries in flight take three frames, and the bucket read and 512
evictions take 513 more, so the bank is done at frame 2,044, four frames before the
earliest next count change.

An urgent bank with few rows still due would need only a small part of the frames left,
yet taking every frame for them stops its inserts, and with quotes on random tiers a bank
that drew more than its share reaches frame 1,528 with some dozens due. Its input queue then
fills within a few frames, and the port queues whose head waits for it fill behind it. So
once the bucket read is done, the bank counts its groups of 64 rows that still hold a due
row (G, the scan's working word included, at most 64 evictions each) and compares them with
the frames left before frame 2,048. While 192 G + 8 frames are left, urgent evictions go
ahead of the inserts in every third frame, while 128 G + 8 are left in every other frame,
and otherwise in every frame as before. The evictions also take every frame that no insert
wants, so they finish sooner than these bounds, and the 8 frames cover the queries still in
flight and the turn that a switch of share can skip. For example, 40 rows due in one group
at frame 1,528 take at most 120 frames at one frame in three, and the bank still inserts in
two frames of every three.

Urgency needs outstanding work, so between ticks far apart, or with an empty bucket, the
query port never stops for it. A count change that finds evictions outstanding is counted
as a late bucket, and the new bucket is ORed into the due register.


Starved inserts and owed reads
------------------------------

Queries always win the read slot, and the query port can send one query per frame to
one tier. Two frames within four that pass over a waiting quote make its bank behind
(``behind``, see Bank load per tick interval), which stops the query port until the bank's
input queue is empty.
When the head quote has still waited INSERT_WAIT = 8 frames, as it can behind urgent
evictions, the bank raises ``starved``, and query_ready stays low until that quote
issues. The queries already accepted still take their frames first.

Owed reads have the lowest priority, so a bank busy with inserts or queries in every
frame would never send its conflated updates. An owed read that has waited OWED_WAIT =
16 frames with room in the update queue therefore goes ahead of inserts, and the bank
raises ``owed_due``, which keeps query_ready low until the read issues. Up to two
queries accepted before query_ready fell still take their frames, so the read issues at
most 18 frames after the first frame with room, and the next one at most 19 frames after
it (38 cycles). The late owed read and owed_due both wait while an eviction is due. The
evictions have the next count change as their deadline and the owed reads have none, and
under a query burst with a full bucket an owed read taken ahead of the evictions leaves
them for the urgent frames, which then take the inserts' frames. Owed rows are taken
like due rows, 64 at a time: the lowest group of 64 rows that holds an owed row moves
into the scan's working word when the word is empty, and is read lowest row first. Rows
owed after their group was taken wait for a later turn.


Reset and row clear
-------------------

The synchronizer flops assert asynchronously, so srst_n falls as soon as rst_n does, and
the gating forces every ready, valid and reg_ack low before the next clock edge. The
control registers reset synchronously on srst_n, because no scan flop of the kit has an
asynchronous reset. Only control state is reset, which covers the state machines,
pointers, valid bits, counters, the due register and the owed map. Data registers such
as queue entries and row registers are not reset, since they are never used without a
valid bit. The registers that drive output data are the exception (resp_tag, resp_row,
the output buffer's head entry on tob_data, and reg_rdata). Their clock gates also open
while srst_n is low and they load zero, so that a chip's gate simulation sees no unknown
at any output after reset. resp_row loads zero through its bank selects, which are reset,
so its path gains no gate.

Take edge 0 as the first edge that samples rst_n high. srst_n rises after edge 1, and
from edge 2 every bank writes zero to one address of all eight row macros per cycle
(addresses 0 to 255, so both depths of all slices at once) and to one wheel word in each
wheel macro while the address is below 64. The last write is at edge 257. A STATUS
read taken in cycle 257 or later sees clear_done, and the readies rise together in
cycle 259, one cycle later than the banks' own clear_done, because each unit registers
it once more before it gates a ready. The register port takes a request
from cycle 1 on, and a request held across the reset is acknowledged in cycle 3, so
STATUS.clear_done can be polled during the clear. The memories start
unknown in simulation, and the clear is what makes them zero.


Storage formats
---------------

A row of 512 bits is split over four slices of 128 bits. Slice c (0 to 3) holds entry
2c in word bits [63:0] and entry 2c+1 in word bits [127:64]. Each slice has two macros,
one per depth. Row r lives at depth r[8] (the side) and address r[7:0] (the
instrument). A bank's row macros are named ``u_row_s<c>_d<d>`` and its wheel macros
``u_wheel_h<h>``, each wrapper holding its macro as ``u_macro``, and the four banks are
``u_bank0`` to ``u_bank3`` (tier = index). The floorplan script finds the macros by these
names.

With ENTRIES below 8, entries ENTRIES to 7 are written as zero and read as empty, so the
memories, ports and latencies stay as they are.

The wheel's bucket b is word b of both wheel macros, bit r[7:0] of macro r[8] belongs to
row r, and the due register is the two 256-bit words side by side, bit r for row r.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 16 34

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Signal pins
   * - rows
     - fakeram_256x128
     - 32
     - 16.72 x 84.0
     - 1,404.5 each, 44,943 in all
     - 267: 128 read data, 128 write data, 8 address, we, ce, clk
   * - wheel
     - fakeram7_64x256
     - 8
     - 33.25 x 46.8
     - 1,556.1 each, 12,449 in all
     - 521: 256 read data, 256 write data, 6 address, we, ce, clk

The 40 macros cover 57,392 um2. Every signal pin of both macros is on the left edge on
M4, and their supply pins are M4 straps across the whole macro. The plan's figure of 267
signal pins holds for the row macro only. The wheel macro's 512 data pins take every M4
track (48 nm) of two 12.3 um stretches of its 46.8 um edge, so that edge must face open
routing space and never another macro.

Both macros have typical-only timing views (0.7 V, 25 C), with 218 ps from clock to read
data and 50 ps of setup and hold. We take 240 ps for the read (a 10% derate) at every
corner, and every figure that rests on these views is an estimate. Each macro is used
behind a wrapper (``row_ram``, ``wheel_ram``) and has a simulation model of our own in
sim/, because the kit's row model ORs each write into the old word, which would corrupt
every rewritten row, and the kit has only an empty stub for the wheel.


Area and floorplan
------------------

The planned size is 75,894 cells and 40 macros at ENTRIES = 8, the count of release 1.0's
synthesized netlist (run 31). The statement of work gives 85,000 cells, about 42,000 of
them in the four banks, 7,000 in the port queues and 5,000 in the response path. That
figure was an estimate made before the RTL was written, and no logic is added or removed
to reach it. The first synthesis already counted 75,742 (run 1). The estimate column of
the area table below follows the statement of work's figure. The flop count can be checked
from the register inventory:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Registers
     - Flops (estimate)
   * - per bank: input queue 384, merge stage 1 about 640, merged row 512, due 512,
       owed 512, update queue 512, query, counts and control about 170
     - about 3,240, so 13,000 for four
   * - port queues, 4 x 8 x 96, and input registers, 4 x 97
     - 3,460
   * - east input and output registers and output buffer
     - about 800
   * - register block counters and control
     - about 1,200
   * - wheel write registers, per bank 256 data, address and valid
     - about 1,060
   * - total
     - about 19,500

That agrees with the plan's 20,000 flops. We count every flop at the area of the scan
flop SDFHx1 (0.3645 um2), because scan flops replace the plain ones right after the
floorplan and that is the netlist that is placed. The plain DFFHQNx1 is 0.2916 um2, and
sizing with it would leave the placed design at 63.3% instead of 62%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Estimate
     - Run 30, commit 9361852
   * - flops
     - 20,000, 7,290 um2 at 0.3645
     - 20,578 scan flops and the 2 synchronizer flops
   * - other cells
     - 65,000, 5,850 um2 at 0.09
     - 55,314
   * - standard cells, flops at the scan flop's size
     - about 13,100 um2
     - 13,482 um2
   * - 40 macros
     - 57,392 um2
     - 57,392 um2
   * - core
     - about 113,800 um2 at 62%
     - 113,903 um2 at 62.22%
   * - design area after the finish
     - not estimated
     - 73,473 um2, 64.5% of the core

At 1.4 to 1 the core is about 399 x 285 um. The outline was fixed from the first
synthesized netlist at RTL freeze (see RTL freeze) and has stayed fixed since. The last
column is the floorplan script's count of the netlist that runs 23, 27 and 30 placed, and
the design area of run 30 after the finish.

**Macro rows.** The row macros stand in two rows of 16 along the north and south core
edges, tier 0 and tier 1 in the north row and tier 2 and tier 3 in the south row. The two
depths of a slice face each other across a 12 um channel, so that both pin edges open onto
the channel, where the slice's stage 1, merge and write registers are placed. The north
row stands MY and R0. Each macro's 128 read-data pins take the lower 37 um of its pin
edge, so the south row stands upside down (R180 and MX) to bring them to the band as well.
Upright, the south row drew the merge logic to the channel bottoms against the core edge,
and its wires overflowed there (record 012). Adjacent slices stand back to back with 1 um
between them. A slice is 2 x 16.72 + 12 = 45.44 um wide and a bank 4 x 45.44 + 3 = 184.8
um. Each macro row is flush with the west and east core edges, and the two banks of a row
leave a gap of 29.9 um between them. The macros snap to the 48 nm grid that puts their
pins on the M4 tracks, so the channels come out 24 nm wider or narrower than 12 um and a
bank 40 nm narrower (table below). The register block, the tick register and the south
pins use the gap in the south row.

**Central band.** Between the macro rows lies a band 285.12 - 2 x 84 = 117.1 um high,
113.1 um between the rows' 2 um halos. It holds the port queues and crossbar at its west
end beside the quote pins, the response output register and the top-of-book stage at its
east end, and each bank's scheduler, rank logic and wheel beside its own macros.

**Wheels.** A bank's two wheel macros stand back to back, 1 um apart, on the band's edge
next to their bank, each with its pin edge facing open band. The north pairs stand 10 um
from their macro row so that the mouths of the slice channels behind them stay open for
routing (record 012). The channels' wires leave sideways through the gap under a south
pair, so bank 3's pair, which has nothing above it, stands 14 um from its row (record 016). East of the keep-out the band has room to stagger the
pairs, so bank 1's and bank 3's never overlap in x. West of it there is no such room. Bank
0's pair stands its 2 um halo beyond the 6 um clearance that the script keeps in front of
the keep-out, and bank 2's pair stands 29.8 um from the west core edge and 13 um above its
row, so that the strip in front of the quote pins stays open for the input registers' hold
buffers and its wheel's read data can leave east under the pair's corner (records 012 and
016). The two west pairs therefore overlap in x from 74.0 to 99.4 um, with 0.43 um between
them, which lies inside both halos and holds only wires. Beside a single pair the band
keeps 117.1 - 46.8 = 70.3 um of height free of macros for the west-to-east buses, and where
the west pairs overlap it keeps 23.5 um, the two gaps to the rows and the one between the
pairs.

**Keep-out.** The chip places the 24 x 24 um keep-out from the block's outline, centred at
40% of the die width from the west edge and at half the die height, at (161.525, 144.720)
um on the frozen die. Snapped outward to the site and row grid it covers x 149.472 to
173.556 and y 132.570 to 156.870. It lies in the band between the two west banks and clear
of the macro rows. A wheel in that x range would reach into it, so no wheel is placed
there, and both west wheel pairs fit west of it. The nearest macro, bank 0's wheel h1,
stands 7.99 um west of it, where the floorplan script asks for at least the 2 um halo. The
keep-out gets a hard placement blockage, routing blockages on M1 to M4 and no
standard-cell rows, so no rail, tap or fill lands in it, and the buses and the grid's
straps pass over it on M5 and above. The floorplan check counts every M1 to M4 shape and
every instance inside it in the finished layout, and found none in runs 27 (commit
8c88617) and 30 (commit 9361852).

.. list-table:: Floorplan of run 30 (commit 9361852), in um from the die's lower-left corner
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Aim
     - As built
   * - north macro row
     - flush with the core edge
     - y 203.280 to 287.280
   * - south macro row
     - flush with the core edge
     - y 2.184 to 86.184
   * - slice channel
     - 12
     - 11.976 or 12.024, about 8 of it between the halos
   * - gap between slices
     - 1
     - 1.000
   * - bank
     - 184.8
     - 184.760, the west banks from x 2.168 and the east banks to x 401.632
   * - gap between the banks of a row
     - not set
     - 29.944, x 186.928 to 216.872
   * - central band
     - not set
     - 117.096, y 86.184 to 203.280
   * - wheel pair
     - 67.5 x 46.8
     - 67.476 or 67.524 x 46.8
   * - wheel pair to its row
     - 10, bank 2's 13, bank 3's 14
     - 10.032 north, 13.032 bank 2, 14.040 bank 3
   * - bank 2's pair to the west core edge
     - 29.8
     - 29.802
   * - bank 2's pair to bank 0's, x 73.962 to 99.438
     - not set
     - 0.432
   * - keep-out
     - 24 x 24 at (161.525, 144.720)
     - x 149.472 to 173.556, y 132.570 to 156.870
   * - keep-out to the nearest macro (bank 0, wheel h1)
     - at least 2
     - 7.986
   * - keep-out to the band's edges
     - at least 2
     - 46.386 below, 46.410 above
   * - halo around every macro
     - 2
     - 2 for placement, and no rows within 2

Runs 22 and 27 (commits 09f854a and 8c88617) had the same macro placement and keep-out
except for the two south pairs, which stood 12.024 um (bank 2) and 10.008 um (bank 3) from
their rows.

**Placement density.** Cells take 27% of the area that the macros leave. The placer's
target density is 0.50, because at 0.55 it packed the band's logic along the wheels and in
the gaps under the south pairs, and global routing ended one to three tracks over there
(runs 24, 25 and 27). With the density and the two gaps above, the layout of run 30 starts
detailed routing with no overflow (record 016).

**Pins.** The west and east pins are spread over the band less 1 um at each end, y 87.184
to 202.280 um, on M4 and M6. On the east edge that is 333 pins on each layer, one every
0.346 um, and on the west edge 196, one every 0.587 um. The 115 south pins go over the
south gap less 1 um at each end, x 187.928 to 215.872 um, on M5 and M7, one every 0.48 um
on each layer. Each pin then sits on its layer's track nearest its place.

**Taps.** Rows shorter than 14 um beside a macro, such as the 8 um rows of a slice channel,
can come out of the standard command without a tap. Our own script then adds a tap
wherever a stretch of row lies farther than the 25 um tap distance from every tap of its
row. In runs 23 (commit 09f854a) and 27 (commit 8c88617) the standard command's 2,290 taps
left no such stretch, so the script added none, and in run 23 no cell lay farther than
12.42 um from a tap, against the specification's 30 um.


Clocking and scan
-----------------

The block has one clock tree, from ``clk``, built of BUFx4f, BUFx6f and BUFx12f and routed
as clock nets on M5 to M7, the layers its wire estimate assumes. Up to release 1.2 it was built
of BUFx12f alone; the tree builder now gives the leaves with small loads the smaller buffers
(runs/022). Clock gates (ICGx2 behind
``clock_gate``) sit on the large register groups: the queue entries, the merge stage 1 and
merged-row registers, the due register, the response stages and the counters. Their test
enable is scan_en, so every gated flop shifts in shift mode.

The clock pins of the SRAMs are left off the tree when it is built and hang on it
afterwards, ahead of the flops, so that the lead gives the read path time back and pays
most of the macro's hold. How they hang on it is set out under "SRAM clock structure"
below.

In run 23 (commit 09f854a) the tree had 1,328 buffers and 74 clock gates, which the flow
sized from ICGx1 to ICGx5, and it reached 20,620 clock pins, those of the 20,580 registers
and the 40 SRAMs. The sign-off measured it in func mode as follows.

.. list-table:: Clock tree, run 23 (commit 09f854a)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (ps)
     - FF
     - TT
     - SS
   * - registers' mean clock arrival
     - 181.4
     - 220.1
     - 291.6
   * - worst port register's distance from the mean
     - 30.6
     - 31.6
     - 32.9

The port budgets count from the registers' mean clock arrival and not from the clk pin,
because the constraints take that arrival from the timer (at_mean_arrival). The registers
at the ports must stay within 42.7 ps of it (the specification's 5% of the period), which
leaves at least 9.8 ps. The sign-off gives 53.7 ps of clock skew over the registers, and
the worst clock slew was 23.9 ps at TT against the specification's 60 ps.

Every flop except the two synchronizer flops becomes a scan flop of the same drive (SDFHx1
for nearly all) after the floorplan. Sixteen chains are stitched by location after global
placement, and stitched again along the tree's leaves once the tree is built, because a
link into a flop clocked later than the one before it misses hold by the skew (Q to SI has
no logic). The stitching rule is that a chain takes whole leaves, flop after flop within a
leaf, and takes the leaves behind one clock gate one after another, so that it enters each
gate's group once where the strips allow. A link between two gates loses the common clock
path down to the gates, and with it the derates' credit: in release 1.2, whose chains took
leaves by place alone, 672 of the 860 links between gates carried 1,032 hold buffers, against
674 buffers on the 19,540 links inside a leaf. Chains are still cut into strips of equal flop
count at leaf boundaries, so their lengths stay within one leaf of each other. In run 23 (commit 09f854a) the chains held 1,274 to 1,306 of the 20,578 scan
flops, so the longest load takes 1,306 cycles, 5.2 us at the 4.0 ns shift clock. scan_en
gets two buffer trees of its own, one for the flops' SE pins and one for the clock gates'
test enables. Run 23 found 13 pins over the 320 ps slew limit on one net of the clock
gates' tree, because scan_en is constant under case analysis in both modes and no timing
step saw the trees switch. Since commit 97fe55f the routed-database ECO repairs slew and
load with that case analysis lifted (record 015). The scan flop has only the output QN, so
each chain inverts at every flop, and the shift simulation expects that.

The SRAMs take no part in scan. Their clocks run free in both modes and their enables come
from flops that shift, so during a load the 40 macros read and write at random, and at a
capture their outputs reach flops with contents that nothing sets. Shift is unaffected,
since every chain link runs from flop to flop, and the paths into and out of the SRAMs in
shift mode are those of func mode with scan_en held. Capture through the SRAMs is not
tested: the project's scan test is the shift simulation, and ATPG is not in its scope.


SRAM clock lead
~~~~~~~~~~~~~~~

The lead L is the registers' mean clock arrival T less the arrival at an SRAM's clock pin, so
the SRAM is clocked at T - L. Addresses, write data and enables leave flops and are captured by
the SRAM, and read data leaves the SRAM and is captured by flops. A larger lead therefore helps
hold at the SRAM inputs and setup on the read data, and it costs setup at the SRAM inputs and
hold on the read data. The macro's view gives 218 ps from clock to read data and 50 ps of setup
and hold at every corner, and it is derated by 10%, so the read takes 196.2 ps early and 239.8 ps
late. With a flop launching or capturing at T + d, a path delay D (clock to output included), the
clock uncertainty of 26 ps for setup and 8 ps for hold and a margin m, the four checks bound the
lead as follows:

* hold at an SRAM input: L >= 50 + 8 + m - d - D
* setup at an SRAM input: L <= 853.3 - 50 - 26 - m - d - D
* hold at a flop taking read data: L <= 196.2 + D - t_hold - 8 - m - d
* setup at a flop taking read data: L >= 239.8 + D + t_setup + 26 + m - 853.3 - d

Every slack of these checks moves one for one with an SRAM's own lead. We took the slacks and
leads of each of the 40 SRAMs from the finished layout of commit 290e26c, extracted by the flow,
in one session for each corner, and kept the tightest SRAM for each bound. The margin m is 10 ps,
a little more than the gap between the flow's extraction and sign-off's on the same paths (8.3
and 7.7 ps in two earlier runs). At the fast corner the least lead is the one at which the SRAM
inputs meet hold with no hold buffers. Hold buffers can make up for less, since those inputs have
over 130 ps of setup to spare at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 14 34 22 15 15

   * - Corner
     - Binding check
     - SRAM
     - Lead, slack (ps)
     - Bound (ps)
   * - FF
     - SRAM input hold, without hold buffers
     - bank 0, row s3 d1
     - 86.1, 51.1
     - L >= 35.0 + 10 = 45
   * - FF
     - read-data hold
     - bank 0, wheel h0
     - 64.0, 109.1
     - L <= 173.1 - 10 = 163
   * - SS
     - SRAM input hold
     - bank 1, row s0 d1
     - 145.8, 134.4
     - L >= 11.4 + 10 = 21
   * - SS
     - read-data setup
     - bank 0, row s3 d0
     - 148.1, 138.4
     - L >= 9.7 + 10 = 20
   * - SS
     - read-data hold
     - bank 0, wheel h0
     - 122.7, 48.7
     - L <= 171.4 - 10 = 161
   * - SS
     - SRAM input setup
     - bank 2, row s2 d0
     - 99.2, 139.8
     - L <= 238.9 - 10 = 229

The fast corner's window is thus 45 to 163 ps and the slow corner's 21 to 161 ps. The setup checks
bind nothing at the fast corner, where the SRAM inputs would allow a lead of 481 ps and the read
data would still meet setup with the SRAM clocked 225 ps after the registers. An
SRAM branch built like the tree scales its lead with the tree from the fast corner to the slow
one, by about the registers' ratio of insertion delays (333.4 / 210.7 = 1.58 on that layout). The
point furthest inside both windows is then a lead of 80 ps at the fast corner and 130 ps at the
slow one, 35 ps above the fast corner's least and 31 ps below the slow corner's most. The read
paths were repaired against the leads they had, so each bound holds for the layout it was read
from, and all of them rest on the macros' typical-only views and are estimates.

The flow aims at those two leads (SRAM_CLOCK_LEAD_FAST and SRAM_CLOCK_LEAD_SLOW). In
runs 22 to 31 (the structure of release 1.0, below) most SRAMs fell short of the aim: on
the flow's extraction of run 30 (commit 9361852) 24 of the 40 led by less than 45 ps at FF
(7.4 to 73.5 ps), and their inputs met hold with 245 hold buffers.


SRAM clock structure
~~~~~~~~~~~~~~~~~~~~

Each pair of SRAMs whose clock pins face each other across a channel shares a chain of
BUFx12f, the tree's own buffer, with a last buffer beside each of the two pins. The 32 row
SRAMs lie in two rows, one along the south edge (banks 2 and 3) and one along the north
edge (banks 0 and 1), each clock pin on the die's edge side, and the eight wheel macros sit
in two rows across the middle. The clock port is on the south edge, at x = 203 um, and the
tree's root buffer beside it.

Where the SRAMs can be tapped. The depth map of release 1.0's tree (run 30's layout,
placement estimates after repair) gives the arrival at each depth of buffers below the port:

.. list-table:: Depth map of the register tree, run 30 (commit 9361852), estimates
   :header-rows: 1
   :widths: 16 16 34 34

   * - Depth
     - Buffers
     - Arrival at FF (ps)
     - Arrival at SS (ps)
   * - 0 (root, by the port)
     - 1
     - 4
     - 7
   * - 1 (first in the core)
     - 1
     - 36
     - 51
   * - 2
     - 3
     - 65 to 72
     - 97 to 103
   * - 3
     - 12
     - 88 to 104
     - 137 to 155
   * - 4
     - 23
     - 106 to 134
     - 168 to 202
   * - 5
     - 76
     - 122 to 160
     - 193 to 244
   * - 6 to 8
     - 1,305
     - 139 to 199
     - 221 to 306

The registers' mean is 194 ps at FF, so an SRAM must be clocked by 149 ps at FF (a lead
of at least 45 ps), and since a chain scales with the tree by about 1.6 from FF to SS, by
at least about 91 ps at FF as well, or its lead at SS passes 161 ps. Along the north row
the earliest tree buffer within 60 um of each SRAM sits at depth 5 to 7 and arrives at 144
to 195 ps at FF, too late for even one more stage; the buffers that are early enough
(depth 0 to 3) stand 93 to 188 um away. Along the south row only the root buffer by the
port is both near and early; elsewhere the nearest buffers arrive as late as in the north.
The wheels have depth 2 and 3 buffers within 60 um (66 to 104 ps). A tap on the register
tree's buffer nearest each pair therefore serves the wheels but not the rows: a row chain
must start high in the tree and cover the distance faster than the tree's own branches,
which reach the same corners in five to seven stages. The chains' delays bear this out: with the 70 um hops of release
1.0 on narrow wire, a chain took about 0.3 ps per um at FF plus a buffer's 15 to 20 ps,
and a far corner 328 um from the root arrived at 173 to 189 ps at FF.

The structure chosen:

* Two SRAM roots, each one BUFx12f on the root net: one beside the tree's root buffer by
  the port (arrival about 16 ps at FF), which serves the south rows, and one beside the
  first buffer in the core (about 33 ps), which serves the north rows and the wheels. A
  pin at either end of the root net adds its own capacitance and no wire to the registers'
  path. Chains on the root net itself, without the SRAM roots, slowed every register by
  70 ps in a trial, because their pins at the far end of the long root wire load it.
* Since release 1.3's second layout, up to three chains that no other tap brings to their aim
  start on the root net itself, with their first buffer beside the root buffer by the port
  (SRAM_CLOCK_ROOT_TAPS). That buffer drives the chain's first hop, so the chain saves the SRAM
  root's buffer and the buffer beside it, which took 36 ps at FF on the first layout, for one
  buffer input at the root net's driver. The three are the chains that the other taps leave
  latest at FF in the first round. At the core's end of the root wire the same three first
  buffers moved the registers' mean 12 ps later and left setup at global route at +0.1 ps, and
  with all twenty chains free to start there the mean moved 60 ps (runs/023, trials 7a to 7c).
* Chains on a wide rule, 0.16 um on M6 and M7 (the first wide width in those layers' width
  table, five times the least) at twice the spacing, with hops of up to 150 um, and the
  tree's trunks and the chains kept on M6 and M7. M7 at 0.16 um has about a fifth of the
  narrow wire's resistance per um, so a far SRAM's chain no longer loses to the tree's
  branches. M5 has no wide width that its vias allow, so it stays narrow.
* The tap and the number of stations of each chain are chosen, as before, for the least
  miss at both corners by a delay model fitted to the chains of the round before, with up
  to four stations beyond what the hops need, so that near SRAMs can be slowed to the aim.
  A tree net other than the root's outputs feeds two chains at most.

Structures tried on the way, each judged on the flow's extraction of the routed layout
(runs/019):

.. list-table:: SRAM clock structures, flow's extraction, FF lead over the 40 SRAMs
   :header-rows: 1
   :widths: 52 24 24

   * - Structure
     - FF lead (ps)
     - SRAMs below 45 ps at FF
   * - Release 1.0: one SRAM root in the core, 70 um hops, narrow wire (run 30)
     - 7.4 to 73.5
     - 24
   * - Two SRAM roots, 70 um hops, narrow wire (placement estimate)
     - 10.8 to 84.5
     - 12 (estimate)
   * - Two SRAM roots, 120 to 170 um hops, a rule of two to four times the width on M5
       to M7 (the router kept the least width: none of those widths is in the width
       table)
     - 14.9 to 82.3
     - 10
   * - Two SRAM roots, 150 um hops, 0.16 um on M6 and M7, clock trunks on M5 to M7
     - 32.4 to 82.8
     - 2
   * - Chains on the root net itself, 0.16 um on M6 and M7 (registers 70 ps later)
     - 43.1 to 79.4
     - 1 to 4
   * - The chosen structure: two SRAM roots, 150 um hops, 0.16 um on M6 and M7, clock
       trunks on M6 and M7
     - 39.3 to 82.8
     - 2
   * - Release 1.3: the same, with the three latest chains starting beside the root buffer
       by the port (runs/023)
     - 50.9 to 79.2
     - 0

What it costs the registers' tree: the tree is built as before, and the SRAM chains add 103
buffers, against 115 before. Beyond the two SRAM roots' pins on the root net, a tree net
carries at most two chains' first buffers, as before. On the trial layout of the chosen
structure the registers' mean arrival is 187.2 ps at FF and 303.3 ps at SS on the flow's
extraction, with a spread of 34.1 and 44.3 ps, against 188.3 and 304.2 ps and 37.1 and
44.3 ps on run 30's layout. The hold buffers on the SRAM inputs fall from 245 (run 30) to
11, on 8 pins. The tree's trunks move from M5 to M7 to M6 and M7.

Figures of the chosen structure on the trial layout (commit 2fd1598's flow at 8 threads,
the flow's extraction, estimates resting on the SRAMs' typical-only views):

.. list-table:: SRAM clock lead of the chosen structure, trial layout, estimates
   :header-rows: 1
   :widths: 10 20 14 14 14 14 14

   * - Corner
     - Window (ps)
     - Mean
     - Least
     - Most
     - Spread
     - Outside
   * - FF
     - 45 to 163
     - 67.8
     - 39.3
     - 82.8
     - 43.5
     - 2
   * - SS
     - 21 to 161
     - 105.7
     - 76.7
     - 123.5
     - 46.8
     - 0

On release 1.1's layout the two SRAMs below the FF window are bank 0's row s1 d0 and d1
(39.3 and 39.6 ps). Their chain runs 42 um on narrow M5 at the output of its second buffer,
off the wide rule, where the flow's estimate had priced it on M7 and put their lead at
68 ps. Release 1.2 routes the chains again on their rule in a metal-only ECO (below), and
on its layout every SRAM lies inside both windows: 48.3 to 81.5 ps at FF and 82.4 to
120.8 ps at SS (clock report on the flow's extraction, estimates; runs/021). Their inputs meet
hold at FF by 26.7 and 27.8 ps with no hold buffer: the least lead of 45 ps was derived
from the tightest SRAM input path of an older layout, and their own paths are longer.
On release 1.3's first layout (runs/022) the two SRAMs of bank 1 row s3, on the longest chain,
led by 34.3 and 34.5 ps at FF, below the window: their chain came from the SRAM root in the core
through five buffers, and no tap of the old structure brought it earlier. On release 1.3's
layout, where that chain and bank 0's rows s0 and s1 start on the root net by the port, all 40
lie inside both windows: 50.9 to 79.2 ps at FF and 74.1 to 120.6 ps at SS (clock report on the
flow's extraction, estimates; runs/023), with no hold buffer on an SRAM input.

The four checks that bound the lead, read again on the trial layout (the flow's
extraction, with the constraints' 5% derate on cells and wires and 10% on the macros,
common-path pessimism removed; estimates):

.. list-table:: Worst slack of the lead's four checks over the 40 SRAMs, trial layout
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - FF, ps (SRAM)
     - SS, ps (SRAM)
   * - hold at an SRAM input
     - +26.7 (bank 0, row s1 d0)
     - +96.2 (bank 1, row s1 d0)
   * - setup at an SRAM input
     - +445.5 (bank 2, row s0 d0)
     - +208.1 (bank 2, row s1 d0)
   * - hold at a flop taking read data
     - +89.3 (bank 3, row s0 d1)
     - +47.2 (bank 3, row s0 d1)
   * - setup at a flop taking read data
     - +281.5 (bank 0, row s1 d0)
     - +80.0 (bank 0, row s1 d1)

The block's worst hold at FF, +14.2 ps, now ends at a scan flop's SI pin
(u_bank0.u_due.due[295]) and no longer at an SRAM input. The hold buffers on the SRAM
inputs are 11, on 8 pins of bank 1's wheel h1, bank 2's row s1, bank 3's row s2 and bank
3's wheel h0. Those SRAMs lead by 64.0 to 82.5 ps at FF and their inputs keep 39.5 to 77.6
ps of hold there, well over the repair's 15 ps margin, so these pins did not need the
buffers themselves; why the repair put them there (a net shared with a flop, or the
estimates of the tree stage) was not traced. The chains' taps: the south row hangs on the SRAM root by the port through
six or seven stages, the north row and the eight wheels on the SRAM root in the core
through four or five, and two north pairs (bank 0 row s0, bank 1 row s3) on the tree's
first net in the core through three. The clock report
(`make clock-report`) lists each SRAM's lead at both corners and the SRAMs outside each
window.

The chains' wire on the routed layout. A chain net is meant to keep its wide rule on M6 and
M7 everywhere but at its pins, where the router needs a via stack from the pin's layer (M1
at a buffer, M4 at an SRAM's clock pin) up to M6, with small landings on the layers
between. On the layouts so far such an access takes 0.1 to 0.3 um of wire. The routed
layout's check (`make check-chains`) therefore allows each chain net 1.0 um of wire off M6
and M7, or narrower than the rule, for each of its pins, and fails above that. Release
1.1's layout has 60 of the 103 nets over this bound, the worst bank 0 row s1's with 43.2 um
(42.8 um of it on M5), and the last nets into the SRAM pins ran 2 to 3 um on M4.

Release 1.1's cells and places are frozen, so release 1.2 mends the chains by a metal-only
ECO on its finished layout (`make eco`, runs/021). Every chain net over the rule loses its
wires and is routed again, held to M6 and M7 but for its pins, and nets in the way are
moved. The nets still off the rule after that route are routed once more. The channels
between the SRAM rows leave little room, since a chain's wire takes five M6 or M7 tracks,
so 4 nets stay over the bound there (the worst 6.3 um, mostly narrow M6 and M7). They are
listed on the pending list (sram_chain_rule), and the check fails on any other net over the
bound.

Power grid
----------

M1 and M2 carry the standard cell rails, and straps on M5 and M6 run over the core. A
macro grid of M5 straps reaches down to the macros' M4 supply straps, which cross each
macro every 0.768 um for each net. M7 straps serve only to tie M6 to M8. They stand 21.6
um apart so that M7 stays free for signals, and a VDD and VSS pair takes 1.1 um of every
21.6 um. M8 and M9 form a mesh that carries power alone, and the block's supply pins are
its M9 straps over the full height of the core, 18 for VDD and 19 for VSS in run 23
(commit 09f854a). Signals are routed on M2 to M7, and clocks on M5 to M7.

.. list-table:: Power grid, widths and pitches in um
   :header-rows: 1
   :widths: 10 16 12 12 12 12 26

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
     - Offset
     - Use
   * - M1, M2
     - along rows
     - 0.018
     - none
     - 0.54
     - 0
     - standard cell rails
   * - M5
     - vertical
     - 0.120
     - 0.072
     - 5.4
     - 0.3
     - core straps
   * - M5
     - vertical
     - 0.120
     - 0.072
     - 4.0
     - 2.0
     - macro grid, down to the M4 supply straps
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - core straps
   * - M7
     - vertical
     - 0.544
     - 10.256
     - 21.6
     - 5.0
     - ties M6 to M8
   * - M8
     - horizontal
     - 1.600
     - 9.200
     - 21.6
     - 2.0
     - mesh
   * - M9
     - vertical
     - 1.600
     - 9.200
     - 21.6
     - 2.0
     - mesh and supply pins

The pitch runs from one VDD strap to the next, and the spacing lies between the VDD and VSS
straps of a pair. The core grid's offsets are from the core's lower-left corner. The V6 and
V8 arrays use cut pitches of 0.078 and 0.114 um, because the default arrays stand closer
than the DRC deck allows. At the macros' pin edges M6 is the only horizontal layer, and the
core's M6 strap pairs cross those edges every 5.4 um, so global routing keeps no capacity
back on M6 (record 012).

The static IR drop must stay within 3% of the supply on each rail. The statement of work
sets that target at SS, 0.63 V and 100 C, where 3% is 18.9 mV, and it is judged there at
the power of the testbench's workload (until release 1.0 it was judged at TT, 21 mV at 0.7
V). The macros' power is taken from their views' power tables and from the statement of
work's 1.8 mW per row macro and 1.2 mW per wheel macro (67.2 mW for the 40). In run 37
(commit c4392ae, release 1.1) the workload drew 225.9 mW at SS, 199.3 mW of it in the
macros, and the static drop with the M9 pins held at the supply along their length was
1.75% (11.0 mV) on VDD and 1.57% (9.9 mV) on VSS. That leaves 1.25 and 1.43 points of the
limit (7.9 and 9.0 mV) for the chip's grid, whose drop at the pins adds to the block's own
(integration notes, Power). The worst points lie at (28.3, 3.0) um on VDD, at the south
core edge, and at (102.1, 144.2) um on VSS. These power and drop figures rest on the SRAMs'
typical-only views and are estimates.


Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - clock, func mode
     - 853.333 ps, setup uncertainty 26 ps, hold 8 ps, 5% OCV on cells and nets
   * - clock, shift mode
     - 4.0 ns
   * - quote ports
     - 341 ps input and output delay (40% of the period)
   * - query and response
     - 384 ps (45%)
   * - top-of-book
     - 427 ps (50%)
   * - register port, tick and scan
     - 469 ps (55%)
   * - every port in shift mode
     - 1.6 ns
   * - macro read
     - 240 ps clock to data with the derate, 50 ps setup (estimate)
   * - SLVT cells
     - at most 28% of cells, with flops and the clock tree on LVT; logic with setup to spare
       goes to LVT and RVT in the routed ECO (Timing margins)

The macro read leaves about 853 - 240 - 26 = 587 ps plus the SRAM's clock lead L (at
least 21 ps at SS by the plan's window; the 637 ps first given here assumed L = 50 ps),
less the flop setup and OCV, for the parity, expiry, dealer and price checks of merge stage 1 (an estimate). The
forward reaches the same stage from the merged-row register through one multiplexer.
Merge stage 2 decides the rank of eight entries across all four slices, about 185 um.
The response row leaves a bank's merged-row register and reaches the east output
register in one cycle when the read slot fell at edge 4, over as much as 375 um from the
far slice of a west bank, with 512 bits abreast. We expect these three paths to set the
clock.


Timing margins
--------------

Hold is repaired three times on the way to the routed layout, each time on the best estimate
then at hand: after the tree on placement parasitics, after global route on the global routes,
and in the routed ECO on the flow's extraction. Each of the first two repairs pads an endpoint
up to its margin, and a buffer added on a pessimistic estimate stays in the layout. The margins
follow from the endpoint tables of release 1.2 (make margins-tables and make hold-margins,
runs/022), which give every endpoint's hold slack at FF and setup slack at SS at each repair's
view, on the flow's extraction of the finished layout and on the sign-off's own extraction.
Endpoints whose driver changed after the stage are left out, and only the endpoints that the
stage left near its target count (hold under 30 ps, setup under 60 ps).

.. list-table:: Estimate error on release 1.2, ps (later slack less the stage's; negative is optimistic)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Comparison
     - endpoints
     - 1st percentile
     - 0.1th percentile
     - worst
     - margin
   * - hold at FF, sign-off against flow extraction
     - 18,913
     - -2.63
     - -3.65
     - -5.43
     - routed ECO 6
   * - hold at FF, flow extraction against after the tree
     - 18,853
     - -3.52
     - -6.37
     - -9.43
     - tree 10
   * - hold at FF, flow extraction against after global route
     - 18,743
     - -3.48
     - -7.02
     - -12.20
     - global route 10
   * - setup at SS, sign-off against flow extraction
     - 105
     - +3.07
     - +3.00
     - +3.00
     - (routed ECO 32)
   * - the same on trial 2 of release 1.3, after the threshold swap
     - 1,211
     - -2.19
     - -12.80
     - -12.81
     - routed ECO 48
   * - setup at SS, sign-off against after the tree
     - 46
     - -1.01
     - -8.45
     - -9.28
     - tree 45
   * - setup at SS, sign-off against after global route
     - 236
     - +1.69
     - -4.40
     - -4.40
     - global route 40

The routed ECO is the last repair, so its hold margin must cover the whole gap between the
flow's extraction and the sign-off's: the worst seen, 5.4 ps, rounded up to 6 ps. The two
repairs on estimates aim that far plus the estimate's optimism at the 1st percentile, 6 + 3.5
= 10 ps each. The one endpoint in a hundred that the estimate flatters further is caught by
the routed ECO, which costs a few buffers there, where a margin at the worst error (12 ps and
more) would pad every endpoint by the tail of a few. Up to release 1.2 both repairs used 15
ps, set after 10 ps once left a 4 ps miss at an SRAM input, and the routed ECO mended only
what failed.

The setup target is +35 ps at the sign-off (SS). On release 1.2 the sign-off read at least
3.0 ps more setup slack than the flow's extraction on every endpoint near the limit, which
would give the routed ECO 35 - 3 = 32 ps. Once the threshold swap had brought a thousand
endpoints near the limit (trial 2 in runs/022), the sign-off read up to 12.8 ps less than the
extraction on some of them, so the routed ECO, the hold buffers' takeback and the swap hold
35 + 12.8, rounded to 48 ps, on the extraction. The two earlier repairs hold 35 ps plus the
worst by which their estimate flattered the sign-off: 45 ps after the tree (one endpoint sets it, and the tree
stage's figures mix in the later repairs' changes, so it is the weakest figure) and 40 ps
after global route. Every hold repair keeps the setup margin of its stage, so a hold buffer
cannot take a path below it, which is what two buffers did in release 1.1 (runs/021).

On the routed layout a hold buffer is taken out again where the hold slack behind it, less its
own delay at FF, stays at 6 ps or more on the extraction and the setup through its driver
stays at 48 ps or more (or only gains). A logic cell moves to the next higher threshold of the
same size (SLVT to LVT, then LVT to RVT) where the setup through it stays at 48 ps or more after
the swap and its output's edge stays within 120 ps at SS; a scan flop of drive 2 to 4 goes to
SDFHx1 on the same terms and where the hold at its inputs stays at 6 ps. Flops, clock gates and
the clock tree stay on LVT. A slow RVT edge on a long wire read 37 ps later at the sign-off
than on the flow's extraction in trial 4, which is why the edge is bounded as well.

The takeback's timing does not see the wire of a net that a removal joins until the net is
routed again, so a hold buffer that also drove a long net can leave a weak driver on it. On
the first layout of release 1.5's RTL an INVx1 was left on both wheel macros' write data of bank 3, 477 ps at
SS against the limit of 320 ps. The routed ECO therefore reads the slew once more on its
final extraction and, where any pin is within 10 ps of its limit, repairs the slew and routes
the touched nets again.


Reference model and directed cases
----------------------------------

``model/qb_model.py`` models the book at transaction level, with every command finished
before the next: the book's rules, the wheel, the due register, the top-of-book path
with its output buffer, update queues and owed map, the sequence numbers, the counters
and the register map. It has no notion of cycles, so it says nothing about latency,
urgency or starvation, which the testbench checks at the ports.

``model/make_cases.py`` writes the directed cases in tests/cases, whose format is
described in tests/cases/README.rst. ``make model`` runs ``model/check_model.py``, which
checks the model against hand-worked examples and checks that the committed cases equal
a fresh run of the generator.

The figures in this document come from the statement of work's cell estimate, the macro
views and arithmetic on them, except where a run is named. The measured figures are in the
runs table and the README.


RTL freeze
----------

The RTL was frozen as it stood at commit 8c0ca19. It passed the testbench, the reference
model's cases, coverage and the mutant bars, and its synthesized, placed and routed
netlists were proved equivalent to it. The changes made after the freeze, each for a
reason from a report or a review, are listed below, and the equivalence proofs of the
current flow are against the current RTL.

The outline is fixed from the synthesized netlist at 62% starting utilization, with flops
counted at the scan flop's area, and 1.4 to 1 (record 008):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 403.812
     - 289.440
     - 116,879
   * - Core (2.16 um inside the die)
     - 399.492
     - 285.120
     - 113,903

The die area joins the specification's limits as a goal in the sign-off configuration:
die_area_um2 at most 116,880. After freeze, an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

**West input register.** The worst setup paths of the routed layout at the slow corner
ran from the quote pins through the lifetime check and tier decode of the port queue,
the crossbar's credit test and round-robin arbiter into the grant registers: 16 cells
after the port buffer, inside the 341 ps input budget, and met only with a clock delayed
by hand on seven crossbar flops. The same pins also wrote the gated queue entries, whose
later clock made the fast corner ask for hold at the inputs. Each quote port now has an
input register of 97 flops on the ungated clock, and the quote data pins reach nothing
else. The queue, the lifetime check and the crossbar work one cycle later on the
register's output, so the arbitration paths start at a flop and have the whole period.

Ready stays registered. For cycle n+1 it is high when the entries left in the queue after
cycle n's commit and pop, plus the quote in the input register in cycle n unless it is
rejected, plus a quote transferred in cycle n, come to at most 7. The last term is
quote_valid and quote_ready, so quote_valid still reaches the ready flop through two
gates. The input register and the queue therefore hold eight quotes between them, and a
burst of eight is still taken back to back. A rejected quote counts as queued for the one
cycle it spends in the input register, so when it arrives as the eighth quote, ready
falls for one cycle although only seven are held. Nothing is lost by that. The accepted
and rejected counters count straight from the input register, so a read taken in cycle n
still counts the transfers up to cycle n-2.

The quote's top-of-book update moves from cycle 7 or 8 to cycle 8 or 9, which still meets
the limit of 9 with nothing to spare, and a query now sees a quote of the same row only
when it is transferred at least one cycle later than before (interface, Where requests
meet). Throughput, query latency and the port widths stay as they were.

**Query port flow control.** Three testbench cases failed against the interface. With
quotes on port 0 in every cycle and a burst of 256 tier-0 queries, port 0's ready fell
in 193 cycles, because the query port stopped only while a bank's credits were 0 and each
returning credit opened it again. Under a query flood on one tier, the owed reads of that
tier waited for as long as the flood lasted. With bursty queries and a full bucket due in
every bank at each tick, late owed reads took frames from the evictions, and the urgent
evictions that were left then took the inserts' frames. The crossbar's full-queue signal
is gone. Each bank now raises ``behind`` when two frames within four pass over a waiting
quote, and ``owed_due`` (Bank load per tick interval, Starved inserts and owed reads), the
query port stops while either is high, and a late owed read waits for due evictions. Query latency, the quote's update latency, the urgency
and starved rules and the port widths stay as they were.

**Outputs reset.** resp_tag, resp_row, tob_data and reg_rdata came from registers that
load only with a response, an update or a read, so they were unknown from reset until
then, and a chip's gate simulation would carry the unknown on from every output. Their
clock gates now also open while srst_n is low, and the registers load zero then.
