==========================================
R8 and R9: clean rebuild and release run
==========================================

1. Runs
=======

R8 is ``make record`` from a clean checkout at commit 6961072: synthesis to
GDS with the fixed outline, the scan reorder and the repair targets of runs
R5a to R7, then sign-off's extraction, the hand-off views, the whole
sign-off run with its figures written to runs/signoff.csv, the project's
checks and the read-back of the views. It took 44 minutes. Every sign-off
check passed but rebuilt, because the committed views were still those of
run R4. The read-back of the Liberty models failed on the output paths
(+39.70 ps at SS, +10.54 ps at FF), because their writer left the derates
out of the clock-to-output arcs.

The models are now derated by script (flow/handoff/model_derate.tcl). The
views were rebuilt on R8's database and committed at 55f7633, and the
read-back then passed. R9 is the whole sign-off run with ``--release`` on
R8's build and the checkout at 55f7633, which compares both the views and
the recorded figures.

.. image:: pictures/final-r8.png
   :width: 600

2. Sign-off lines of R8
=======================

::

   PASS  parasitics   3 of 3 items passed, 156 s
   SIGNOFF PARTIAL scheduler (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   FAIL  rebuilt      1 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  macros       7 of 7 items passed, 132 s
   PASS  crossings    11 of 11 items passed, 139 s
   PASS  lvs          7 of 7 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 483 s
   PASS  electrical   13 of 13 items passed, 484 s
   PASS  corners      11 of 11 items passed, 484 s
   PASS  bench        16 of 16 items passed, 624 s
   PASS  coverage     3 of 3 items passed, 679 s
   PASS  power        4 of 4 items passed, 691 s
   PASS  routing      6 of 6 items passed, 855 s
   PASS  ir           2 of 2 items passed, 910 s
   PASS  rtl          7 of 7 items passed, 987 s
   PASS  gatesim      24 of 24 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 1402 s
   PASS  mutants      2 of 2 items passed, 1521 s
   PASS  exceptions   3 of 3 items passed, 2061 s
   PASS  clocks       16 of 16 items passed, 2061 s
   PASS  constrained  19 of 19 items passed, 2062 s
   PASS  sdc          23 of 23 items passed, 2063 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL scheduler (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

2.1 Sign-off lines of R9
------------------------

R9 took 38 minutes with four cores::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  crossings    11 of 11 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  macros       7 of 7 items passed, 128 s
   PASS  lvs          7 of 7 items passed, 185 s
   PASS  rtl          7 of 7 items passed, 436 s
   PASS  bench        16 of 16 items passed, 503 s
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  electrical   13 of 13 items passed, 649 s
   PASS  parasitics   3 of 3 items passed, 650 s
   PASS  slack        36 of 36 items passed, 651 s
   PASS  corners      11 of 11 items passed, 651 s
   PASS  routing      6 of 6 items passed, 894 s
   PASS  power        4 of 4 items passed, 896 s
   PASS  ir           2 of 2 items passed, 1088 s
   PASS  gatesim      24 of 24 items passed, 1128 s
   PASS  drc          3 of 3 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 1378 s
   PASS  exceptions   3 of 3 items passed, 2276 s
   PASS  clocks       16 of 16 items passed, 2276 s
   PASS  constrained  19 of 19 items passed, 2276 s
   PASS  sdc          23 of 23 items passed, 2278 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scheduler: 30 passed; not applicable: frozen, antenna, levels, faults

3. Worst paths
==============

The worst path of each mode is listed below, from sign-off's reports of the
same layout (run R9).

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 28

   * - Check
     - Path
     - Slack
     - Limited by
   * - Setup, func, SS
     - g_input[8].u_ingress.port_data[4] to
       g_bank[2].u_bank.u_update_queue.entry_delta[89], 48 points
     - +43.8 ps
     - The take of a message into the update queue: match of the incoming
       request against four entries, merge select and delta add, at 1.40 ns
       of arrival with the SS derates against 1.445 ns required
   * - Setup, shift, SS
     - u_apb_bridge.access_address[4] (apb_clk) to
       u_control_registers.access_read_data[7] (core_clk)
     - +566.3 ps
     - The 1.25 ns bound of the crossing (set_max_delay), not the 10 ns
       shift period
   * - Hold, func and shift, FF
     - u_cell_bus_east.data_out[325] to u_cell_bus_east.data_out[340]
     - +10.1 ps
     - The flow's hold margin of 10 ps, at which hold repair stops. The
       link is a scan link of the east cell bus stage, which the timer
       keeps in both modes.

The setup path's report, in part::

   Startpoint: g_input[8].u_ingress.port_data[4]$_DFFE_PP_
   Endpoint: g_bank[2].u_bank.u_update_queue.entry_delta[89]$_DFFE_PP_
                                           1.4013   data arrival time
                                -0.0380    1.4354   clock uncertainty
                                 0.0264    1.4618   clock reconvergence pessimism
                                -0.0167    1.4451   library setup time
                                           0.0438   slack (MET)

4. Figures
==========

The layout figures of the project's checks on R8 are listed below, against
run R4.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R4
     - R8
     - Limit
   * - Setup slack, func, SS
     - +39.9 ps
     - +43.8 ps
     - 0
   * - Hold slack, FF
     - +9.9 ps
     - +10.1 ps
     - 0
   * - Hold slack, SS
     - +32.1 ps
     - +30.1 ps
     - 0
   * - Worst data transition, SS
     - 67.6 ps
     - 64.3 ps
     - 70 ps
   * - Worst clock transition, SS
     - 39.8 ps
     - 37.8 ps
     - 40 ps
   * - core_clk insertion, latest sink at SS
     - 291.0 ps
     - 289.4 ps
     - 350 ps
   * - core_clk skew at SS
     - 33.9 ps
     - 32.3 ps
     - 80 ps
   * - Trunk share on M5 to M7
     - 95.7%
     - 95.9%
     - 90%
   * - SLVT share
     - 1.9%
     - 2.4%
     - 32%
   * - Placed cells
     - 79,990
     - 78,435
     - 100,000
   * - Global routing overflow
     - 734
     - 668
     - no edge short of tracks

The worst clock transition is now at an SRAM clock buffer's output
(sram_wclk_buffer_3, 37.8 ps), and the worst data transition at a gate
input (64.3 ps), no longer on a full-adder carry.
