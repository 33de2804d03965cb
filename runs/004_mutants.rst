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
