Runs
====

Each row is a run that decided something. Slack is at the slow corner in func mode, with
the macros' typical-only views, so every slack is an estimate. Hold, overflow and DRC
count only once the clock tree and routing exist.

====  ==================  ========  ==========  =========  =========  ==========  ========  ===========  ==========================
Run   Stage reached       Commit    WNS (ps)    TNS (ps)   Hold (ps)  Overflow    DRC       Area (um2)   Record
====  ==================  ========  ==========  =========  =========  ==========  ========  ===========  ==========================
1     synthesis           7282f23   +2.4        0          n/a        n/a         n/a       11,802.5     001_first_synthesis.rst
2     placement, first    7282f23   -223.6      -4,327     n/a        n/a         n/a       n/a          002_placement_timing.rst
3     placement, final    7282f23   +44.5       0          n/a        663 edges   n/a       n/a          002_placement_timing.rst
4     placement (CI)      c2b2eab   +28.3       0          n/a        n/a         n/a       13,278       005_ci_placement.rst
====  ==================  ========  ==========  =========  =========  ==========  ========  ===========  ==========================

Runs 2 and 3 used the netlist of run 1. The overflow of run 3 is from a global-route
trial on the placed design. Run 4 is ``make ci`` on a clean clone of c2b2eab with an empty
HOME, and its area is the cell area right after the scan swap. Bench and sign-off check
runs are recorded in 003_bench_urgency.rst and 004_mutants.rst (runs 5 and 6).
