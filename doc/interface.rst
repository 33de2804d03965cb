Constance-QB interface specification
====================================

Constance-QB keeps the request-for-quote book of 256 instruments in four size tiers.
Dealer quotes enter on four west ports and are merged into the book of their tier, where
every instrument and side is a row of at most ``ENTRIES`` quotes in price order. A query
on the east edge returns one whole row at a fixed latency, and every change of a row's
best quote leaves on the east edge as a top-of-book update. A tick strobe from the chip's
time base ages the quotes, and a register port on the south edge gives identification,
status, counters and a parity error injection. This document gives everything that can
be seen at the ports, so that the block can be verified from it alone.

The block has one clock, ``clk``, at 853.333 ps, and every port is synchronous to it
apart from ``rst_n``. Cycle n is the clock period that starts at rising edge n. A
valid/ready transfer happens in cycle n when valid and ready are both high in that cycle,
and the block captures it at edge n+1. Senders keep valid and the data steady until the
transfer, and no ready in the block depends on a valid in the same cycle. The parameter
``ENTRIES`` sets the entries kept per row. It is 8 by default and may be 4 to 8, which
changes neither the port widths nor the latencies.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 8 54

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - quote0_valid .. quote3_valid
     - in
     - 1 each
     - west
     - a quote is offered on port 0 to 3
   * - quote0_ready .. quote3_ready
     - out
     - 1 each
     - west
     - the port takes a quote. It is low while the port's input register and its queue
       together hold eight quotes, while rst_n is low and until the row clear has
       finished. A rejected quote taken as the eighth also drops ready for one cycle,
       although only seven quotes are then held
   * - quote0_data .. quote3_data
     - in
     - 96 each
     - west
     - quote (format below)
   * - query_valid
     - in
     - 1
     - east
     - a query is offered
   * - query_ready
     - out
     - 1
     - east
     - the query port takes a query (conditions under Query port)
   * - query_data
     - in
     - 16
     - east
     - query (format below)
   * - resp_valid
     - out
     - 1
     - east
     - high for one cycle, exactly 7 cycles after a query transfer, with no backpressure
   * - resp_tag
     - out
     - 5
     - east
     - tag of the query answered
   * - resp_row
     - out
     - 512
     - east
     - the row (format below)
   * - tob_valid
     - out
     - 1
     - east
     - a top-of-book update is offered
   * - tob_ready
     - in
     - 1
     - east
     - the consumer takes the update
   * - tob_data
     - out
     - 128
     - east
     - top-of-book update (format below)
   * - reg_req
     - in
     - 1
     - south
     - register request, held until reg_ack
   * - reg_we
     - in
     - 1
     - south
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 12
     - south
     - word address
   * - reg_wdata
     - in
     - 32
     - south
     - write data
   * - reg_ack
     - out
     - 1
     - south
     - one-cycle acknowledge
   * - reg_rdata
     - out
     - 32
     - south
     - read data, valid with reg_ack of a read
   * - tick
     - in
     - 1
     - south
     - one-cycle strobe from the chip's time base
   * - clk
     - in
     - 1
     - south
     - the clock
   * - rst_n
     - in
     - 1
     - south
     - reset, active low, asynchronous assertion
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable, held at 0 in functional mode
   * - scan_in
     - in
     - 16
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - south
     - scan chain outputs, tied to 0 in the RTL and driven by the chains in the layout

That is 392 pins on the west edge, 666 on the east edge and 115 on the south edge. In
functional mode scan_en is held at 0 and scan_in is ignored. In shift mode (scan_en held
at 1, 4.0 ns period) the 16 chains shift, and each chain inverts from one flop to the
next because the scan flop has only an inverted output.


Formats
-------

Every format is given most significant bit first. Prices and sizes are unsigned.

**Quote (96 bits).** A quote with size 0 is a withdrawal. The origin stamp is set by the
upstream decoder and is only carried to the top-of-book update.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - price
     - [95:64]
     - unsigned fixed point
   * - size
     - [63:48]
     - 0 withdraws the dealer's entry
   * - instrument
     - [47:40]
     - 0 to 255
   * - side
     - [39]
     - 0 bid, 1 ask
   * - tier
     - [38:37]
     - size tier, selects the book (bank) 0 to 3
   * - dealer
     - [36:31]
     - 0 to 63
   * - lifetime
     - [30:25]
     - ticks until expiry, 1 to 63
   * - firm
     - [24]
     - carried into the entry
   * - origin
     - [23:0]
     - origin stamp

**Entry (64 bits).** An entry is empty when its size is 0, and the all-zero word is an
empty entry with good parity. The parity bit makes the XOR of all 64 bits zero.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - price
     - [63:32]
     - from the quote
   * - size
     - [31:16]
     - from the quote, never 0 in a stored entry
   * - dealer
     - [15:10]
     - from the quote
   * - expiry
     - [9:2]
     - tick count modulo 256 at which the entry leaves the book
   * - firm
     - [1]
     - from the quote
   * - parity
     - [0]
     - even parity over the word

For example, a bid of dealer 5 at price 100 (0x64) and size 10 with expiry 20 is the
entry 0x0000_0064_000A_1451, whose parity bit is 1 because the other fields hold nine
ones.

**Row (512 bits).** The row of tier t is addressed by the row index r = {side,
instrument} (9 bits). Entry k occupies resp_row[64k+63:64k], and entry 0 is the best.
The surviving entries fill entries 0 upward in rank order with no gaps, and every entry
after the last, as well as entries ENTRIES to 7, is all zero.

**Query (16 bits).**

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - tag
     - [15:11]
     - echoed on resp_tag
   * - tier
     - [10:9]
     - book to read
   * - side
     - [8]
     - 0 bid, 1 ask
   * - instrument
     - [7:0]
     - 0 to 255

**Top-of-book update (128 bits).**

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - instrument
     - [127:120]
     - row of the update
   * - side
     - [119]
     - row of the update
   * - tier
     - [118:117]
     - book of the update
   * - best
     - [116:54]
     - entry 0 of the row without its parity bit (entry[63:1]), zero when the row is empty
   * - count
     - [53:50]
     - number of entries in the row, 0 to ENTRIES
   * - cause
     - [49:48]
     - 0 quote, 1 eviction, 2 parity drop, 3 conflated
   * - origin
     - [47:24]
     - origin stamp of the quote for cause 0, the bank's 24-bit tick count otherwise
   * - sequence
     - [23:0]
     - per tier, 0 for the first update after reset, then +1 for each update, wrapping


The book
--------

Each tier has its own book of 512 rows, so a quote changes only the row {side,
instrument} of its own tier. A row holds at most one entry per dealer. The rules below
are applied by every row operation, which is one of:

* an insert, for a quote with size not 0
* a withdrawal, for a quote with size 0
* an eviction, for a row that the timing wheel or a query has marked due
* an owed read, for a row whose update could not be queued during a top-of-book stall

A row operation first drops from the row every entry that fails parity, then every entry
that has expired, and for an insert or a withdrawal the dealer's earlier entry. An insert
then places the new entry at its rank. Bids rank by higher price and asks by lower price.
On equal prices the entry that was already in the row stays ahead, so a dealer who
requotes at an unchanged price goes behind the other entries at that price. Whatever
ranks beyond ENTRIES is dropped and counted as dropped as worst, whether that is the new
quote or an entry that it pushed out. The row is then written back compacted.

A word that fails parity is counted as a parity drop and nothing else, whatever its
fields hold. An all-zero word whose parity bit has been inverted therefore counts as a
parity drop too.

**Expiry.** Each bank keeps a 24-bit tick count, which is 0 after reset, and the low 8
bits of it age the entries. An insert stores expiry = (count + lifetime) mod 256, using
the count of the bank at the time of its row operation. An entry has expired when
(expiry - count) mod 256 is 0 or at least 64. The timing wheel marks every row that
received an insert as due at the tick that makes the count equal to that insert's expiry,
so every entry leaves the book at its expiry tick. With ticks at least 4,096 cycles
apart, every such eviction is done before the next tick. For example, a quote with
lifetime 3 merged while the count is 254 gets expiry 1, is still in the book at counts
255 and 256, and leaves when the count becomes 257.

**Rejection.** A quote with size not 0 and lifetime 0 is taken by its port's handshake,
counted as accepted and as rejected for that port, and dropped. It changes nothing else.
A quote with size 0 withdraws the dealer's entry whatever its lifetime, and it is counted
as a withdrawal even when the dealer had no entry in the row.


Quote ports
-----------

A port takes a quote whenever its ready is high, and a burst of eight quotes per port is
always absorbed. The quote then goes to the bank of its tier. Quotes of one port that go
to one tier are merged in the order the port took them. No order is defined between
quotes of different ports, nor between quotes of one port for different tiers.

The block sustains one quote per cycle, spread evenly over the four tiers (one quote of
each tier in every four, in any order), as long as no tier gets more than one query
every 16 cycles on average over a tick interval, ticks are at least 4,096 cycles apart,
tob_ready is high and top-of-book updates stay below one per cycle on average. With the
tiers drawn at random, one tier can for a while get more quotes than its bank takes, one
every two cycles, and the ports then hold their ready low for a few cycles now and then.
The queries may come in bursts, even on one tier, because the query port then waits
for the inserts (see Query port). Runs of several quotes for one tier on one port are
not covered.


Query port
----------

A query transferred in cycle 0 is answered in cycle 7, whatever else the block is doing:
resp_valid is high for exactly that one cycle, with resp_tag equal to the query's tag and
resp_row holding the row. There is no backpressure on the response. resp_tag and
resp_row carry no meaning while resp_valid is low.

The answer is the row as the bank's row operations have left it, with entries that fail
parity or have expired at the bank's current count dropped and the rest compacted from
entry 0 up. A query writes nothing back and counts nothing. If it dropped an entry, it
marks the row due, and one eviction then drops the entry from the book, counts it and
sends the update.

query_ready is low in each of these cases:

* in the cycle after every query transfer, so at most one query is taken every two cycles
* while any bank is behind. A frame passes over a quote when a quote of the bank's tier
  waits in the bank and the bank does other work in that frame (a query, an eviction, an
  owed read, or the bucket read that an insert must wait for). The bank is behind after a
  frame that passes over a quote when an earlier one started at most three frames (six
  cycles) before it. With edge F starting that second frame and edge G starting the frame
  in which the bank takes the last quote waiting in it, query_ready is low from cycle F+1
  to cycle G+1. Frames that pass over a quote four or more frames apart, as queries
  spread over the tiers do, leave query_ready high
* while any bank has a late owed read, which it has after an owed row has waited 16 frames
  with room in the bank's update queue. With edge F starting the 16th such frame, or the
  first frame after it with no eviction due, and edge G starting the frame of the owed
  read, query_ready is low from cycle F+2 to cycle G, except while the update queue has no
  room. While evictions are due it can also be low for one cycle when the eviction scan
  moves on to its next group of 64 rows
* while any bank is urgent, which it is only while it has evictions outstanding (its due
  register is not empty, or a bucket read is pending) and at least 1,528 frames (3,056
  cycles) have passed since its tick count last changed
* while any bank is starved, which it is from the moment the quote at the head of its
  input queue has waited 8 frames until that quote's row operation issues
* while rst_n is low and until the row clear has finished

Frames start at the odd edges (see Tick). A quote transferred in cycle n on a port with
an empty queue waits in its bank from cycle n+2 and can first take the frame that starts
at edge n+3 or n+4, whichever is odd. A query transferred in cycle m takes the frame that
starts at edge m+2 or m+3, whichever is odd. For example, a quote and a query for one
tier transferred together in an even cycle n, with the block otherwise idle, both want
the frame that starts at edge n+3. The query takes it, the quote takes the next one, and
query_ready is low only in cycle n+1. If a second query for that tier is transferred in
cycle n+2, it takes the frame at edge n+5 and passes over the quote a second time, the
quote takes the frame at edge n+7, and query_ready is low in cycles n+1, n+3 and n+6 to
n+8.

At other times query_ready is high, so with no traffic and no evictions it never falls.
Under the rated quote load of Quote ports, with a full bucket due in every bank at every
tick, queries offered at one every 16 cycles per tier are taken as they come, and at most
a few wait at a tick behind a momentary stop, so none pile up from one tick interval to
the next.


Top-of-book port
----------------

A bank queues an update after an insert, withdrawal or eviction when the upper 63 bits of
entry 0 differ between the row before and after the operation. A change to any other
entry, or to the count alone, sends nothing. The cause is 0 for inserts and withdrawals.
For an eviction it is 2 if any entry of that row failed parity in that operation, and 1
otherwise. An owed read always sends the row's current best, with cause 3.

An update stays on tob_data with tob_valid high until tob_ready takes it. Updates of one
tier leave in sequence order, and the order between tiers is free. The update of a quote
transferred in cycle 0 has tob_valid high in cycle 8 or 9, depending on the frame phase,
when its bank, the east stage and tob_ready leave it no cause to wait. The
specification's limit is 9 cycles.

While tob_ready is low, updates wait in the east stage's 2-entry output buffer, which the
four tiers share, and then in each bank's 4-entry update queue, so at most six updates of
one tier are held. When a stall starts with the block quiet and only one tier sends
updates, its seventh update is the first that cannot be held. An update that finds its
bank's update queue full is not queued.
Instead the bank sets the row's bit in its 512-bit owed map and counts a top-of-book
stall, once for every update diverted this way. Queries, inserts and evictions go on
during the stall. When the queue has room again, the bank reads each owed row and queues
the row's current best with cause 3 and the tick count as origin, whether or not it
changed. The row's owed bit clears when that update is queued. The bank reads the owed
rows 64 at a time: the lowest group of 64 rows that holds an owed row, lowest row first.
Rows owed after their group was taken wait for a later turn.

Once the update queue has room, the bank issues an owed read within 38 cycles, and each
further one within 38 cycles of the one before, whatever the queries and quotes do, as
long as the bank has no eviction due. Due evictions go first, because they must be done
before the next count change, and the owed reads then follow within 38 cycles of the
frame in which the last due eviction issues. With tob_ready high, no eviction due and no
other tier sending, a tier's cause-3 updates therefore leave at most 38 cycles apart.

Sequence numbers are given out as updates enter a bank's update queue, so each tier's
stream has no gaps and no repeats. When the block has gone quiet after a stall, the last
update delivered for each row carries that row's current best, and the changes made to a
row while it was owed arrive merged in one cause-3 update.


Tick
----

tick is a one-cycle strobe. The block registers it at the south edge, and each bank then
increments its count at its next frame boundary. Counted from edge 0 of the last reset
(see Reset), the frame boundaries are the odd edges, so a tick in an even cycle t changes
the count at edge t+3 and a tick in an odd cycle t at edge t+2. The register block keeps
its own 24-bit count of ticks for TICK_COUNT.

Ticks must be at least 4,096 cycles apart. Closer ticks, down to two cycles apart, count
late buckets as below, but an entry may then be answered or kept after its expiry tick.
Two ticks in consecutive cycles, the first in an even cycle, reach the banks in the same
frame and advance their counts only once, while TICK_COUNT counts both. No tick should be
given before the row clear has finished, because the specification does not say whether
such a tick is counted.

A quote transferred three or more cycles before a tick, into an otherwise idle bank,
takes the old count for its expiry, and one transferred one or more cycles after the tick
takes the new count. Between these the order is free. A query transferred in the cycle of
a tick or later uses the new count, and one transferred two or more cycles before it the
old count. For a query one cycle before the tick the order is free.

**Late buckets.** A count change counts a late bucket in its bank when the bank has
eviction work outstanding in the cycle before it. The new bucket's rows then join the
outstanding ones. Eviction work is outstanding while a row marked
due waits for its eviction, while a bucket that the count has passed waits for its read,
and while a bucket read is in flight. A bucket read is in flight from the count change
that calls for it to the end of the second frame after the frame in which it issues, when
its rows have reached the due search, and this holds for an empty bucket too.

On an otherwise idle bank the read issues in the frame that ends with the count change,
so it is in flight for the next four cycles. A second count change 2 or 4 cycles after
the first then counts a late bucket, and one 6 or more cycles after it counts none. For a
first tick in cycle t, counted as above, that gives:

=================  ==============================  ================================
First tick         Second tick counts a late       Second tick counts no late
                   bucket in every bank            bucket
=================  ==============================  ================================
even cycle t       in cycle t+2 to t+5             in cycle t+6 or later
odd cycle t        in cycle t+2 to t+4             in cycle t+5 or later
=================  ==============================  ================================


Register port
-------------

The block takes a request in cycle n when reg_req is high, reg_ack is low and no other
request is in progress. It raises reg_ack for one cycle in cycle n+2, with reg_rdata
holding the read data for a read. The master holds reg_req, reg_we, reg_addr and
reg_wdata steady until it sees reg_ack, and may drop reg_req or present the next request
in the cycle after. A master that keeps reg_req high therefore gets one access every
three cycles. Addresses are word addresses. Writes to read-only or unmapped addresses
are ignored, and unmapped addresses read 0.

.. list-table::
   :header-rows: 1
   :widths: 13 15 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5142_0001
     - identification
   * - 0x001
     - CONTROL
     - RW
     - 0
     - bit 0 inject_arm, which clears itself when the injection is done, and bits [5:4]
       inject_bank. Other bits read 0. A write taken in cycle n takes effect at edge n+2
       and wins over the self-clear at that edge
   * - 0x002
     - STATUS
     - RO
     - 0
     - bit 0 clear_done, set when the row clear has finished
   * - 0x003
     - TICK_COUNT
     - RO
     - 0
     - bits [23:0] ticks since reset
   * - 0x004
     - CONFIG
     - RO
     - ENTRIES
     - bits [3:0] ENTRIES
   * - 0x010 + 4p
     - port p accepted
     - RO
     - 0
     - quotes taken by port p's handshake, rejected ones included
   * - 0x011 + 4p
     - port p rejected
     - RO
     - 0
     - quotes of port p rejected for lifetime 0 with size not 0
   * - 0x040 + 16b
     - bank b inserts
     - RO
     - 0
     - row operations for quotes with size not 0, whether or not the quote ranked
   * - 0x041 + 16b
     - bank b withdrawals
     - RO
     - 0
     - row operations for quotes with size 0
   * - 0x042 + 16b
     - bank b dropped as worst
     - RO
     - 0
     - quotes or entries dropped beyond ENTRIES
   * - 0x043 + 16b
     - bank b evictions
     - RO
     - 0
     - entries removed because they expired, by any row operation
   * - 0x044 + 16b
     - bank b parity drops
     - RO
     - 0
     - entries removed because they failed parity, by any row operation
   * - 0x045 + 16b
     - bank b late buckets
     - RO
     - 0
     - count changes that found eviction work outstanding (see Tick)
   * - 0x046 + 16b
     - bank b top-of-book stalls
     - RO
     - 0
     - updates diverted to the owed map

Here p is 0 to 3 and b is the tier, 0 to 3. Counters are 32 bits wide and wrap. Once the
block is quiet, the inserts and withdrawals of the four banks add up to the quotes
accepted minus the quotes rejected on the four ports. A read of port p's accepted or
rejected counter taken in cycle n counts the quotes that port p transferred up to cycle
n-2. A quote transferred in cycle n-1 or n is not included, and the next read includes it.
A TICK_COUNT read taken in cycle n counts the ticks up to cycle n-1.

**Parity error injection.** While inject_arm is set, the next row that bank inject_bank
writes back gets the parity bit of its entry 0 inverted, and inject_arm then clears. Every
row operation writes its row back, even an eviction that finds nothing to remove, so arm
the injection while that bank has no eviction outstanding if a particular quote's write
is to receive it. The injection changes no update, since the update compares only the
upper 63 bits of entry 0.


Reset
-----

The block has one clock domain, so a reset acts on all of it at once. When rst_n goes
low, a two-stage synchronizer with asynchronous assertion forces every ready, resp_valid,
tob_valid and reg_ack low at once, without waiting for a clock edge, and every control
register is reset at the following clock edges. From the second clock edge of a reset on,
and for as long as rst_n stays low, resp_tag, resp_row, tob_data and reg_rdata are zero. Everything in flight is lost: quotes in
the queues are never merged, queries in flight are never answered, and queued or owed
updates are never sent. The tick counts, the sequence numbers and all counters return to
0, and inject_arm clears. The clock must run during the reset.

When rst_n rises, the synchronizer releases the reset at the second clock edge. Each
bank then writes zero to all 512 rows and to its 64 wheel buckets, one address per
cycle in every macro of the bank at once, which takes 256 cycles. All four banks run
this row clear together. Until it has finished, every quote ready and query_ready,
resp_valid and tob_valid stay low. Take edge 0 as the first rising edge of clk that
samples rst_n high, and cycle n as the period that starts at edge n. Every quote ready
and query_ready then rise together in cycle 259, after every reset. A STATUS read taken
in cycle 257 or later returns clear_done 1, and one taken earlier returns 0. The
register port is served throughout the row clear, so clear_done can be polled.

The first cycle in which a ready is high is an ordinary cycle. A quote or a query
transferred in it is served like any other, and a query then reads an empty row, all
zero. A register request held across the reset is taken in cycle 1 and acknowledged in
cycle 3.


Where requests meet
-------------------

**A quote and a query on one row.** A bank serves one row operation or one query per
two-cycle frame, and a query always takes the first frame it can, ahead of any row
operation. The answer reflects exactly the row operations that took their frame before
the query's. A row operation in the frame just before takes effect through a forward of
its merged row, so an answer never mixes old and new data. When the quote's port and
bank have nothing else queued, a query transferred before the quote, in the same cycle or
one cycle after it does not see the quote, and one transferred three or more cycles after
it does. For a query two cycles after the quote the order is free, and it depends on the
frame phase. A query transferred after the quote's update has left the block always sees
the quote.

**Two row operations on one row.** Inserts, withdrawals, evictions and owed reads of one
row in back-to-back frames chain through the same forward, so each starts from the
result of the one before and no change is lost.

**An insert against a tick and its bucket read.** An insert uses the count of its own
frame (see Tick for when that is the new count). The bucket read takes the first frame
without an insert after the count changes, so inserts are never delayed by a tick until
evictions become urgent. An insert under the new count writes a bucket between count+1
and count+63, never the current one, and an insert under the old count wrote its bucket
before the bucket read, so neither is lost. If an insert reaches a row before that row's
eviction, it drops the expired entries itself and counts them, its update (if any) has
cause 0, and the eviction then finds nothing.

**Two quotes of one dealer.** On one port and one tier they are merged in the order the
port took them, so the book keeps the second. On two ports the order is free, and the
book may keep either. Upstream therefore sends all quotes of one dealer for one row on
one port.

**A transfer against reset.** No transfer completes on any port while rst_n is low. No
quote, query or top-of-book transfer completes until the row clear has finished, and the
register port is served from the release of the reset on.

**Updates during a top-of-book stall.** They are held and then conflated through the
owed map as described under Top-of-book port, with cause 3 and per-tier sequence numbers
without gaps.

**An expired or parity-failing entry seen by a query.** The answer leaves the entry out
and compacts the rest, and the query counts nothing. The eviction that follows drops and
counts the entry once and sends the update if entry 0 changed, with cause 2 when the
entry failed parity. A second query before that eviction gives the same answer, and the
entry is still counted only once.

**A withdrawal with lifetime 0.** It withdraws the dealer's entry and is not rejected.

**Queries flooding one tier.** The query port takes at most one query every two cycles,
which is one per frame of the bank. Every query is answered in exactly 7 cycles. Quotes
and owed reads for that tier still get frames, because query_ready falls while the bank
is behind or has a late owed read. Queries for the other tiers wait while query_ready is
low.

**Ticks far apart.** A bank is urgent only while it has evictions outstanding, so between
ticks that are far apart, with no bank behind or starved and no late owed read,
query_ready is low only in the cycle after each transferred query.

**Reset of the clock domain.** See Reset. No other clock domain exists, so no port is
ever served by logic that is still in reset.

**An access in the first cycle after the row clear.** It is served, as under Reset.
