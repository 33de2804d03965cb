CI run through placement
========================

``make ci`` through ``.ci/run`` on a clean clone of commit c2b2eab, with an empty HOME,
took 18 min 53 s on this machine while other runs shared it. Every step passed. The
mutant check is open and listed in signoff/pending.

====================================  ======================================================
Step                                  Result
====================================  ======================================================
model checks                          36 passed, 0 failed
bench, coverage                       design 14/14, bench 15/15, coverage 3/3 (mutants open)
synthesis                             74,546 cells, 20,192 registers, 40 macros
floorplan check                       every target met, 62.04% after the scan swap
early sign-off on the placed DEF      lock n/a (no locked copy beside a clone), placement,
                                      exceptions, constrained and sdc pass
placed slack                          worst setup slack +28.3 ps, TNS 0
equivalence of the placed netlist     EQUIVALENT (scan_en held at 0, 40 macros at their pins)
====================================  ======================================================

From the floorplan check::

    PASS  utilization: 62.04% after the scan swap (cells 13278 um2, macros 57392 um2, core 113903 um2), target 61 to 63%
    PASS  pin sides: 666 east, 115 south, 392 west
    PASS  scan chains: 16 chains of 1261 to 1262 flops, 20190 of 20190 scan flops on them

The worst placed path is the stage 1 expiry check in bank 2
(``u_bank2.u_merge.expiry_drop[2]``, +30.7 ps among register paths), and the placed
design holds 9,889 SLVT cells of about 90,700 standard cells (10.9%). The slacks rest on
the SRAMs' typical-only views and are estimates.
