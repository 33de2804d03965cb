Mutants and coverage
====================

``signoff run --only lock,design,bench,coverage,mutants`` on commit 8c0ca19 (7 minutes at
6 cores): coverage passed, and the mutant check caught 24 of 30 in the draw over all
modules against a bar of 26 while the control draw passed.

::

    FAIL  mutants      1 of 2 items passed, 411 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The survivors are the clock of a counter's clock gate inverted, a wheel macro's clock
inverted, the second synchronizer stage clocked on the other edge, bit 1 of the
parity-drop cause in bank 3, the lost reset of a pipeline flag in bank 3, and a wheel read
select stuck so that an ask-row insert ORs in the bid half's bucket word. The last one
only makes evictions that find nothing. The parity run injects into one bank, and the
reset run waits for the readies instead of checking their exact cycle, which is why the
cause bit and the synchronizer edge survive. The item stays in signoff/pending until the
bench catches them.

The bench then gained an exact check of the cycle in which the readies rise after reset
(cycle 259), parity injection into each of the four banks with the cause and every
bank's counter checked, and ticks 8 cycles apart in the tick sweep. The same check on the
working tree of commit 54eaf7a (run 6, 6.5 minutes at 6 cores) passed both draws:

=======================  ==========  ==========
Draw                     run 5       run 6
=======================  ==========  ==========
all modules (bar 26)     24 of 30    27 of 30
control logic (bar 14)   passed      20 of 20
=======================  ==========  ==========

The three survivors are not visible at the ports. The accepted-quote counter of port 2
clocked on the other edge counts half a cycle early, and the specification does not say
in which cycle a counter includes an event. Bank 1's bid-side wheel macro clocked on the
other edge reads and writes half a cycle early, which only timing can show. The lost
reset of bank 3's ``s1_wheel_bucket`` clears itself two cycles after the reset ends,
during the row clear.

The accepted-quote counter of port 2 clocked on the other edge is now caught by the
exact-cycle counter check of the cases run. The interface specification (Register port)
now says that a read of a port counter taken in cycle n counts the quotes transferred up
to cycle n-2, and the run reads each port's accepted and rejected counter with one quote
transferred two, one and zero cycles before the read is taken. The read one cycle after
the transfer is the one that tells the mutant apart, since the early counter already
includes that quote. With the RTL of commit 91bd552 and the new check, the bench was built
with Verilator on the design's file list with copies of the counter in place of the
originals. With only port 2's accepted counter on the inverted clock, the cases run failed
with one error (count 20, expected 19) and the other eleven runs passed. With every event
counter on the inverted clock, the cases run failed on both counters of all four ports.
``signoff run --only lock,design,bench`` on the unchanged RTL passed all 15 bench items,
with 2.1 s of simulation for the twelve runs.

``make test`` on commit 27bea9c, with the new check (4 cores, 9 minutes for the mutants),
then passed both draws, with 28 of 30 caught over all modules and 20 of 20 in control
logic. The two survivors left are bank 1's wheel macro clocked on the other edge and the
lost reset of bank 3's ``s1_wheel_bucket``, as above.
