Testbench: late buckets under a query flood
===========================================

The urgency run (ticks exactly 4,096 cycles apart, every row of bank 2 due at one count,
queries flooding tier 2) failed on commit 7282f23. Its report:

::

    rows 457 to 511 get no count-1 eviction update before the tick at cycle 6550
    bank 2 late-bucket counter reads 2 (expected 0)

Evictions started on time when the bank turned urgent, one a frame, but after row 63 the
scan reloaded group 0 instead of group 1 and evicted rows 1 to 63 a second time (62
frames). Queries between the tick and the evictions found the expired entries and marked
their rows due again, after the group had moved into the scan's working word. The
urgency rule counts at most one eviction a row, so the second pass pushed 55 rows past
the next tick.

The fix (commit 8c0ca19) drops a query mark, and likewise an owed-map stall, when the row
already waits in the working word. All twelve runs then pass, and the bench check in
sign-off passes (15 of 15 items).
