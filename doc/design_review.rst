Design review
=============

The plan was reviewed twice before design work. Each review worked concrete cases
through the plan and kept only the faults it could show with a failing case. The
specification (plan.rst and interface.rst) carries every fix below. The tests named are
runs of the top-level testbench, selected by the plusarg shown, and the floorplan
findings are held by the floorplan check (scripts/check_floorplan.py). The tables record
what covers each fault, not the results of those runs.


First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - rst_n falls, and with a synchronous two-stage synchronizer and synchronous reset
       every ready, tob_valid and reg_ack stays live for two to three edges. Up to 12
       quotes are taken and up to 3 updates leave while the block is in reset.
     - serious
     - The synchronizer flops assert asynchronously (DFFASRHQN, outside the scan chains),
       and srst_n gates every ready, valid and reg_ack.
     - +test=reset, with rst_n asserted in mid-traffic at both frame phases and an access
       in the first cycle after the row clear
   * - 2
     - The kit's fakeram_256x128 model ORs a write into the old word. After reset the
       memory is unknown and stays so, and a dealer who quotes 0x64 and then 0x65 is
       stored with a corrupted expiry and parity.
     - serious
     - Our own overwrite models of both macros, named under [[macro]] in the sign-off
       configuration, are used in every simulation, and the row clear zeroes every row.
     - +test=rewrite, on the RTL and on both netlists
   * - 3
     - tob_ready held low fills a bank's update queue and the bank stops issuing. A query
       taken in cycle 12 has no row in cycle 19, and a full bucket misses the next tick.
     - serious
     - Queries never wait on the update queue. Row operations go on, a full queue sets
       the row's bit in a 512-bit owed map, and owed rows are read and sent with cause
       conflated once there is room.
     - +test=tob_stall
   * - 4
     - Queries to tier 0 every 2 or 4 cycles take bank 0's read slots. Its input queue
       fills, and head-of-line blocking in the port queues stops all four quote ports.
     - serious
     - query_ready also falls while any bank is behind, from the second of two frames
       within four in which a quote waited in it and the bank did other work, until its
       input queue is empty, and the throughput guarantee is stated per tier (one query
       every 16 cycles on average over a tick interval).
     - +test=query_flood, with its query burst at a quote per cycle and its query rate
       against quotes on random tiers, and +test=urgency, with its bursty throughput
       intervals
   * - 5
     - Evictions become urgent when the evictions left equal the frames left, but queries
       taken in the last cycles still take read slots, so two rows are still due at the
       next tick.
     - serious
     - The urgency margin counts the three queries already taken. The second review
       replaced the rule by the fixed threshold URGENT_FRAME = 1,528. An urgent bank with
       few rows still due gives the evictions only every second or third frame, bounded
       by the groups of 64 rows still due against the frames left.
     - +test=urgency, and +test=query_flood with its query rate against quotes on random
       tiers
   * - 6
     - In the frame after a tick an insert and the bucket read both need the single-port
       wheel macro. One of them is lost, leaving an entry that is never evicted or a
       bucket that is never cleared, and holding the insert instead makes quote to
       update 10 cycles.
     - serious
     - The bucket read takes the first frame without an insert after the count changes.
       An insert under the new count never writes the current bucket.
     - +test=tick_sweep
   * - 7
     - A query reads a row whose best entry has expired or fails parity. It shows the
       stale best, counts the parity error once per query, and the top-of-book stream
       disagrees until a row operation touches the row.
     - minor
     - The query leaves such entries out, counts nothing and marks the row due, so that
       one eviction drops, counts and updates. The injection inverts only entry 0's
       parity bit.
     - +test=parity
   * - 8
     - A dealer's requote on port 1 overtakes the earlier quote, which waits on port 0
       behind a quote for another tier, and the stale price stays in the book.
     - minor
     - The interface specification states that order is kept within a port and free
       between ports, so upstream sends one dealer's quotes for one row on one port.
     - the interface specification, Where requests meet, and +test=cases, which shows
       both orders on two ports
   * - 9
     - The register block was to sit between the south banks in a gap of 5.5 um.
     - minor
     - The macro rows are flush with the west and east core edges, which leaves about
       29.6 um between the banks of a row for the register block and the south pins.
     - the floorplan check (scripts/check_floorplan.py)
   * - 10
     - The core was sized with the plain flop's area, so the placed design starts at
       about 63.3% instead of 62%.
     - minor
     - The starting utilization counts every flop at the scan flop's area (0.3645 um2).
     - the floorplan check (scripts/check_floorplan.py), which measures utilization
       after the scan swap
   * - 11
     - The wheel macro's view is typical-only too, and the macro pin counts were wrong.
     - minor
     - Both macros take the 10% derate, and figures resting on them are marked as
       estimates. The pin counts come from the macro views: 267 signal pins on the row
       macro and 521 on the wheel macro.
     - no test, held by the sign-off configuration and the plan, Memories

The first review also recomputed and found sound the memory arrangement, the field
widths and pin counts, the forward between row operations, the back-to-back wheel
read-modify-writes, the modulo-256 expiry compare for lifetimes 1 to 63, the latency
counts, the fit of the macro rows and staggered wheels, and the macro read and write
paths. Macro hold at the fast corner closes by only a few picoseconds with the early
SRAM clock, so hold buffers are still expected there.


Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - All four ports send tier-0 quotes, so every frame of bank 0 could hold an insert.
       The bucket read needs a frame without one and never gets it, so the bucket is
       never read, its entries stay in the book past their expiry and the bucket is
       never cleared.
     - serious
     - A pending bucket read makes the bank urgent after URGENT_FRAME frames like any
       outstanding eviction, and an urgent bucket read takes its frame from the inserts.
     - +test=backlog
   * - 2
     - With ticks further apart than 4,096 cycles the frames left before the earliest
       next tick reach zero 2,048 frames after a count change, and the urgency test then
       holds with no eviction outstanding. query_ready stays low until the next tick.
     - serious
     - A bank is urgent only while its due register is not empty or a bucket read is
       pending, and only from URGENT_FRAME = 2,048 - 512 - 1 - 3 - 4 = 1,528 frames
       after its count changed.
     - +test=idle_ticks, and +test=urgency for the deadline
   * - 3
     - The plan withdraws on size 0 and rejects on lifetime 0. A withdrawal sent with
       lifetime 0 is rejected, and the dealer's old quote stays in the book until it
       expires.
     - serious
     - Size 0 withdraws whatever the lifetime. Only a quote with size not 0 and lifetime
       0 is rejected, at the port queue input, where it is taken, counted and dropped.
     - +test=cases
   * - 4
     - The query zeroes an expired or parity-failing entry in its place. When that is
       entry 0, the answer's best is empty while entry 1 holds a live quote, and the row
       is no longer best first without gaps.
     - serious
     - A query drops and compacts like a row operation on its own copy. It writes
       nothing back, counts nothing, sends no update, and marks the row due if it
       dropped anything.
     - +test=parity, and +test=cases
   * - 5
     - One tier gets a query every frame, and queries win every read slot. A quote at
       the head of that bank's input queue waits as long as the queries last, because
       query_ready falls only when the queue is full, and it is not.
     - serious
     - When the head quote has waited INSERT_WAIT = 8 frames the bank is starved, and
       query_ready stays low until that quote issues.
     - +test=query_flood and +test=backlog
   * - 6
     - Owed rows were to be read in free frames. With an insert in every frame there is
       none, so after a top-of-book stall the last state of an owed row is never sent.
     - serious
     - An owed read that has waited OWED_WAIT = 16 frames with room in the update queue
       and no eviction due goes ahead of inserts and holds query_ready low until it
       issues. Owed rows are taken 64 at a time, the owed bit clears when the update is
       queued, and sequence numbers are given at the queue, so each tier's stream has
       no gaps.
     - +test=backlog and +test=tob_stall, with its owed reads under a query flood and
       against due evictions


Changes since the reviews
-------------------------

Two changes to the bank were made after both reviews. Each had a review of its own
afterwards (Third review, below).

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan writes the wheel word in the write slot of the same frame as its read,
       which leaves no cycle to register the new word in front of the macro.
     - minor
     - The wheel writes in the next frame's write slot. An insert that reads the same
       word in that frame takes the pending write data, and a bucket read that would
       meet the pending write waits one frame.
     - +test=tick_sweep and +test=urgency
   * - 2
     - Queries after a tick find expired entries and mark their rows due again while
       the rows' group already waits in the eviction scan. The group is reloaded and
       evicted twice, and under a query flood the last rows of a full bucket miss the
       next tick (two late buckets).
     - serious
     - A query mark, and an owed-map stall alike, is dropped while the row already waits
       in the scan's working word, so a row is evicted at most once for each bucket.
     - +test=urgency


Third review: the changes since the reviews
-------------------------------------------

Three changes had no review of their own: the wheel write in the next frame, the query
mark dropped while a row waits in the eviction scan, and the west input register with
the reset of the output data registers (plan, Changes after the freeze), which was
reviewed before its RTL was committed. Each was reviewed separately, from the statement
of work and the plan alone, by working concrete cases edge by edge. The faults below are
the ones the reviews could show with a failing case. Most are faults of the plan's
wording, where a plausible build from the text would fail. For each, the Fix column says
what the RTL does and what the plan now states.

Wheel write in the next frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Bucket b is "word b of both macros", so "the same word" can be read as the same
       address only. Two back-to-back inserts to bucket 2 on different sides would
       then write one macro's word into the other, and row 261's bit in h1 word 2 is
       lost, so its quote never expires.
     - minor
     - The RTL forwards only on equal address and equal r[8], and a bucket read waits
       on a pending write to its address in either macro. The plan now says so.
     - no directed test (minor)
   * - 2
     - The plan did not say when the bucket read's clear is written. Written in the
       read's own write slot, it could meet an insert's write to the same macro at one
       edge and lose the insert's bit.
     - minor
     - The clear is a pending write like an insert's, written at R+3, and an insert in
       the next frame forwards its zero word. The plan now says so.
     - +test=tick_sweep
   * - 3
     - Nothing in the plan bounded the bucket read's wait. A build that waits on any
       pending wheel write starves under urgency, because each frame the read gives up
       goes to an insert whose write blocks it again.
     - minor
     - The RTL waits only on a pending write to the same address, which only an insert
       issued under the old count can make, and holds inserts back while urgent with a
       bucket read pending. The plan now states the bound of one wait per count change.
     - +test=urgency and +test=backlog
   * - 4
     - Stale text: "this forward is the only bypass", a flop inventory without the wheel
       write register, and the eviction budget silent on the wait frame.
     - minor
     - Plan text corrected (both bypasses, 1,060 wheel write flops, the margin covers
       the wait).
     - none needed (text)
   * - 5
     - A tick during the row clear could start a bucket read while the clear writes the
       wheel.
     - minor
     - The RTL issues nothing before clear_done, and the pending bucket read goes after
       the clear. The plan now says so.
     - +test=reset_tick

Query mark dropped while the row waits in the scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan listed the bucket read below due evictions as a row operation. With
       every frame of tier 0 taken by inserts and one query every 16 cycles, 191 marked
       rows would be evicted before the bucket read and again after it, 707 frames of
       work in the 520 left after urgency, and the bucket would be late.
     - serious
     - The bucket read uses only the wheel macros and goes in the first frame without an
       insert, beside that frame's row operation, and with urgency inserts are held back
       until it has issued. Marked rows are then merged into the bucket's rows and
       evicted once. The plan now says so.
     - +test=bucket_marks
   * - 2
     - The second review's fix said an owed-map stall is dropped "alike". If that meant
       the eviction scan, an insert's update diverted while its row waits there would
       be lost, because the later eviction finds the best unchanged.
     - serious
     - The RTL drops a stall only while its row waits in the owed map's own working
       word, where the owed read still to come sends the row's current best. The plan
       now says so.
     - +test=owed_word
   * - 3
     - A mark at the very edge at which its group is loaded into the working word is
       not seen as waiting, so it sets the bit again and the row gets a second eviction
       that finds nothing.
     - minor
     - No change. It needs a query in that exact cycle, so it happens at most once for
       each of the three queries in flight when the bank turns urgent, within the
       budget's margin of 4 frames (1,528 + 3 + 1 + 512 + 3 = 2,047 of 2,048). The plan
       now states it.
     - +test=urgency (no late bucket)
   * - 4
     - The plan did not state the lifetime bound and the expiry test that the wheel
       relies on. A lifetime of 64 would put the bit in the bucket being read and the
       entry would never be evicted.
     - minor
     - The lifetime field has 6 bits (1 to 63 ticks) and every stage 1 removes stamps at
       or below the count. The plan now states both.
     - no directed test (minor)

West input register and output reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A quote and a query on one row: the quote reaches its bank one cycle later, so a
       query one cycle after the quote never sees it, and one two cycles after it may
       not. The interface's rule was left as it stood.
     - serious
     - The interface rule moves by one cycle (interface, Where requests meet), and the
       testbench checks it at every offset in both frame phases.
     - +test=visibility
   * - 2
     - The ready rule could be read so that the quote in the input register counts twice,
       and ready would then fall after seven quotes.
     - minor
     - The plan states the rule exactly. The RTL counts the queue after the cycle's
       commit and pop, the input register's quote unless rejected, and the transfer of
       the cycle, against 7.
     - +test=urgency (burst of eight)
   * - 3
     - A rejected quote taken as the eighth occupant drops ready for one cycle while
       only seven quotes are held.
     - minor
     - No change, because nothing is lost and decoding the reject at the pins would put
       logic back on them. The plan states it.
     - none (documented)
   * - 4
     - Zeroing resp_row by a gate in front of every D input would lengthen the response
       path that sets the clock.
     - minor
     - The response and output-buffer clock gates open in reset through their test
       enable, and the registers load the bank selects' zero, so no gate is added on
       those paths.
     - four-state reset check on the RTL and the final netlist
   * - 5
     - Plan text left untrue: the RTL freeze statement, data registers never reset, the
       flop inventory, the counters' read rule.
     - minor
     - Plan text corrected.
     - none needed (text)


Fourth review: the SRAM clock structure of release 1.1
------------------------------------------------------

The SRAM clock structure of release 1.1 (plan, SRAM clock structure) was reviewed before
its flow was signed off, from the statement of work and the plan alone, apart from the
design work. The review worked the least and most leads at FF and SS through the four
checks of the lead window, the wheel's read-modify-write with an insert in the same frame,
scan shift at 250 MHz beside the SRAMs, and what the structure costs the registers' tree.
Its figures were derived on paper from the plan's and are estimates, since they rest on
the SRAMs' typical-only views. The Covered by column names the run or report that holds
each finding; runs are those of the runs table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The window's bounds were read on the layout of commit 290e26c, and the leads come
       from a later layout with 234 fewer hold buffers, so "every slack moves one for one
       with the lead" compares new leads with old paths. The plan's "over 130 ps of setup
       to spare at the SRAM inputs at SS" would be 115.4 ps at the trial's most SS lead.
     - moderate
     - The clock report now gives each SRAM's worst slack of the four checks at both
       corners on the extracted layout, beside its lead, so the bounds are read on the
       layout that is signed off. On the layout of commit c4392ae the worst are input hold
       +26.7 ps and read-data hold +89.3 ps at FF, and input setup +208.1 ps and read-data
       setup +80.0 ps at SS; the plan gives them per check.
     - clock report (SRAM_PATHS lines) on the release layout; whole sign-off setup and
       hold classes
   * - 2
     - Bank 0's row s1 d0 and d1 lead by 39.3 and 39.6 ps at FF, below the window's 45:
       their inputs' hold at FF is +4.3 ps before the 10 ps margin on the plan's paths,
       about -4 ps at sign-off without hold buffers.
     - moderate
     - No change to the structure in this release. On the layout of commit c4392ae their
       inputs meet hold at FF by 26.7 and 27.8 ps with no hold buffer, with the 5% derate
       and the macro's 10%: the plan's least lead of 45 ps came from a tighter path on an
       older layout. Release 1.2's chain ECO brings them to 52.1 and 52.4 ps, inside the
       window, with input hold at FF of +40.4 and +41.3 ps on the flow's extraction, and
       the pending row sram_clock_lead is gone.
     - clock report (hold buffers per SRAM, SRAM_PATHS in_hold); sign-off hold class at
       FF; runs/021 (run 43)
   * - 3
     - Nothing holds a chain on the wide rule: that pair's chain lost 28.7 ps of lead to
       42 um of narrow M5, 0.68 ps per um. Any chain under 73.7 ps of estimated lead at FF
       could fall out of the window by a like detour, and the trial's mean is 67.8 ps.
     - moderate
     - In release 1.1 the trunks' layer floor (M6, CLOCK_TRUNK_MIN_LAYER) kept most of
       the chains' wire on the rule. Release 1.2 adds the routed layout's check of each
       chain net's wire by layer and width (``make check-chains``, at most 1.0 um off the
       rule for each pin, plan, SRAM clock structure), which fails on release 1.1's layout
       with 60 nets over, and a metal-only ECO that routes the chains again held to M6 and
       M7 with a per-net layer range. On its layout 4 nets stay over the bound (worst
       6.3 um), listed on the pending list (sram_chain_rule), and every SRAM leads inside
       both windows.
     - ``make check-chains`` and ``make check-chains-broken`` (make ci and the own checks);
       runs/021 (runs 42 and 43)
   * - 4
     - The lead is assumed to scale by the registers' ratio (1.58) from FF to SS, yet
       bank 0's wheel h0 went from 64.0 to 122.7 ps (1.92) on an earlier layout: chains
       with more wire slow less at SS than the tree. At 1.92 an SRAM aimed at 80 ps at FF
       would sit 7.4 ps inside the SS window's 161 ps. The aims 80 and 130 ps are 1.625
       apart, not 1.58.
     - moderate
     - No change: the chains are chosen against both corners' aims at once, and the trial
       layout's most SS lead is 123.5 ps, 37.5 ps inside. The clock report gives every
       SRAM's lead at both corners, so each ratio can be read, and counts SRAMs outside
       each window.
     - clock report (SRAM_LEAD lines at both corners) on the release layout
   * - 5
     - The SRAM views are typical only, derated by 10%. If the macro scaled like the cells
       (0.824 at FF, 1.325 at SS), read-data setup at SS at the least SS lead would keep
       about 18 ps, or -10.9 ps with the 10% kept on top.
     - moderate
     - No change: the kit gives no other view. A what-if with those derates in place of
       the macros' 10% gives read-data setup at SS of 30.9 ps (80.0 ps with the
       constraints' derate) and read-data hold at FF of 72.7 ps (89.3 ps) on the layout of
       commit c4392ae; every figure resting on the SRAM views is marked as an estimate.
     - clock report (WHATIF lines) on the release layout
   * - 6
     - The bounds omit OCV and common-path pessimism: with a 5% derate on the unshared
       clock paths, FF input hold at the least lead loses 16.4 ps, more than the 10 ps
       margin.
     - minor
     - The flow and the sign-off time with the constraints' 5% derate on cells and nets;
       the clock report prints the derates and the common-path setting the timer used, so
       the slacks of item 1 include them.
     - clock report (derate lines); sign-off timing classes
   * - 7
     - The plan does not say how the SRAMs behave in scan: their clocks are free and their
       enables come from scan flops, so all 40 macros read and write at random through a
       load, and their 6,144 outputs reach flops at capture with contents nothing sets.
     - moderate
     - No change to the RTL after its freeze. Shift is unaffected, since every chain link
       is flop to flop and the SRAM paths in shift mode are those of func mode with
       scan_en held. Capture through the SRAMs is not tested: the project's scan test is
       the shift simulation, and no ATPG is in its scope. The plan now says so.
     - scan shift simulation of the final netlist (16 chains); capture not covered
   * - 8
     - No routing, power or drop figures for the chosen structure, whose trunks move onto
       M6, the only horizontal layer at the macros' pin edges, and whose wide wires take
       about 4.5 narrow tracks each.
     - moderate
     - The whole sign-off of release 1.1 gives them.
     - runs 36 and 37 (global-route overflow, DRC, power and drop)
   * - 9
     - The port registers' distance from the mean and the clock slew on the 150 um wide
       hops are not reported for the trial.
     - minor
     - The whole sign-off of release 1.1 gives them.
     - run 37 (port skew, slew classes)
   * - 10
     - The wheels' chains are not described: their pins face outward, 67.5 um apart, not
       across a channel, and the plan says both that the core-end root serves them and
       that a tree buffer near them could.
     - minor
     - The clock report names each SRAM's tap and its stages. On the layout of commit
       c4392ae the eight wheels hang on the SRAM root in the core through four or five
       stages; the plan says so.
     - clock report (SRAM_TAP lines)
   * - 11
     - The wheel's read-modify-write with an insert in the same frame: the macro captures
       the written word at T - L, so capturing it is exactly the SRAM input hold check,
       and no SRAM-to-SRAM path exists, so the spread of leads enters no check.
     - none
     - No change.
     - none needed
   * - 12
     - In a netlist simulation without delays, a macro whose clock passes more buffers
       than its input register's could sample the next word.
     - minor
     - No change. The sign-off's gate simulation of the final netlist runs the bench's
       cases without delays and passes; no simulation with extracted delays was run.
     - sign-off gate simulation (final netlist); no delay-annotated simulation
   * - 13
     - The plan's read budget, 853 - 240 + 50 - 26 = 637 ps, adds 50 ps with no source.
     - minor
     - The 50 ps was the SRAM clock lead assumed before the window was derived. The plan
       now gives the budget with the lead as a term.
     - none needed (text)
   * - 14
     - No lead is reported at TT, the only corner at which the SRAM view is not scaled.
     - none
     - No change: the windows and the statement of work's checks are at FF and SS.
     - none
