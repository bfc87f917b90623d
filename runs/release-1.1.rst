====================================================
Release 1.1: baseline, area attempts and release run
====================================================

1. R10: release 1.0 rebuilt from its tag
========================================

R10 is ``make signoff`` from a clean clone with the tag v1.0 (commit
8e8341a) checked out and an empty build folder, run as a new user would,
with an empty home folder. It took 41 minutes on seven cores and ended in
SIGNOFF PASS. The recorded figures compared (18 of 18), the hand-off views
were rebuilt equal to the committed ones (rebuilt, 7 of 7), and the
project's checks and the read-back of the views passed. Its layout equals
that of run R8 in every figure, 78,435 placed cells included, so R10 is the
baseline of the area work below.

Sign-off lines of R10::

   PASS  parasitics   3 of 3 items passed, 155 s
   SIGNOFF PARTIAL scheduler (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  crossings    11 of 11 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 211 s
   PASS  parasitics   3 of 3 items passed, 387 s
   PASS  electrical   13 of 13 items passed, 387 s
   PASS  slack        36 of 36 items passed, 388 s
   PASS  corners      11 of 11 items passed, 388 s
   PASS  macros       7 of 7 items passed, 527 s
   PASS  coverage     3 of 3 items passed, 651 s
   PASS  rtl          7 of 7 items passed, 734 s
   PASS  routing      6 of 6 items passed, 827 s
   PASS  bench        16 of 16 items passed, 915 s
   PASS  power        4 of 4 items passed, 916 s
   PASS  ir           2 of 2 items passed, 1054 s
   PASS  gatesim      24 of 24 items passed, 1513 s
   PASS  drc          3 of 3 items passed, 1569 s
   PASS  mutants      2 of 2 items passed, 1637 s
   PASS  exceptions   3 of 3 items passed, 1826 s
   PASS  clocks       16 of 16 items passed, 1826 s
   PASS  constrained  19 of 19 items passed, 1827 s
   PASS  sdc          23 of 23 items passed, 1831 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scheduler: 30 passed; not applicable: frozen, antenna, levels, faults
