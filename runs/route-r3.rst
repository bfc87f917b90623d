=================================
R3: routed design, SIGNOFF PASS
=================================

1. Run
======

R3 repeats R2 with the apb_paddr[1:0] entry under [[allow]] and the via
arrays from M5 to M8 limited to eight cuts. The whole sign-off run took
36 minutes with four cores and ended in SIGNOFF PASS.

.. image:: pictures/final-r3.png
   :width: 600

2. Sign-off lines
=================

The verdict and the check lines of the run are::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  lvs          7 of 7 items passed, 238 s
   PASS  macros       7 of 7 items passed, 453 s
   PASS  crossings    8 of 8 items passed, 483 s
   PASS  equiv        6 of 6 items passed, 596 s
   PASS  parasitics   3 of 3 items passed, 637 s
   PASS  electrical   13 of 13 items passed, 638 s
   PASS  slack        36 of 36 items passed, 638 s
   PASS  corners      11 of 11 items passed, 638 s
   PASS  routing      6 of 6 items passed, 1056 s
   PASS  bench        16 of 16 items passed, 1057 s
   PASS  power        4 of 4 items passed, 1069 s
   PASS  rtl          7 of 7 items passed, 1257 s
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  coverage     3 of 3 items passed, 1350 s
   PASS  gatesim      24 of 24 items passed, 1616 s
   PASS  drc          3 of 3 items passed, 1747 s
   PASS  mutants      2 of 2 items passed, 1861 s
   PASS  clocks       16 of 16 items passed, 2160 s
   PASS  exceptions   3 of 3 items passed, 2160 s
   PASS  constrained  19 of 19 items passed, 2160 s
   PASS  sdc          23 of 23 items passed, 2162 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +39.9 ps
   * - Setup slack, shift, SS
     - +568.0 ps
   * - Hold slack, FF (func and shift)
     - +9.9 ps
   * - Hold slack, SS
     - +32.1 ps
   * - core_clk latency and skew at SS
     - 249.4 ps, 31.6 ps
   * - Clock slew at the typical corner
     - 24.5 ps
   * - Port register skew
     - 16.3 ps
   * - Static IR drop
     - 1.64% (11.5 mV)
   * - Power on the workload
     - 78.9 mW, of which 59.5 mW in the SRAMs (estimate)
   * - Placed cells, cell area
     - 79,990, 10,454 um2
   * - Utilization (cells, taps and macros)
     - 57.4%
   * - Router violations, DRC markers beyond stock
     - 0, 0

R4, the clean rebuild of make signoff, gave the same verdict and the same
figures. The project's checks on R4's routed design (make layout-figures
with the SPEF that sign-off extracted, make xcheck on the routed netlist,
make scan-shift on the routed database), run by make signoff, gave a trunk
share of 95.7% on M5 to M7, an SLVT share of 1.9%, a worst transition of
67.6 ps on data and 39.8 ps on clocks at SS, and a starting utilization of
47.0%. The four-state run found no unknown control output after reset, and
all 16 chains shifted in exactly their length.

3. What was not checked
=======================

The SRAM's timing and power come from its typical-only views, so every
figure that touches an SRAM is an estimate. The DRC deck ran on 49 of the
die's 242 windows, as sign-off samples a large die, and 42,983 markers in
the 14 rules that stock blocks break too were not judged. LVS traced metal
and vias to the cells' pins and extracted no device, because the kit has no
LVS deck. The shift mode was not searched for crossings. Five compare
points of the netlist against the RTL (the parity-error sum registers)
rest on 20,000 random cycles, not on a proof.
