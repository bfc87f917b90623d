=====================================
R1: first routed design and sign-off
=====================================

1. Run
======

R1 was the first run of the whole flow to GDS: the tree builder's core_clk
tree from the pin (the designed spine of run C1 gave 237 ps of skew and was
dropped), repair at both corners after the tree, global and detailed
routing on M2 to M7, fill and GDS, on the placement of run P6 with the new
power grid. The flow reported +32.8 ps of setup and +7.8 ps of
hold slack. The whole sign-off run was stopped after 24 minutes, once the
timing and layout groups had reported, because the faults below called for
a new layout.

2. Sign-off lines
=================

The failing items were::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between:
              scan_in[1], scan_in[2], scan_in[4]
   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.063185 ns (at least 0), scan_in[2] to
              u_matcher.grant_pointer[136]$_SDFFE_PP0P_/SI; 7 of 20700 endpoints miss

placement, grid, macros, parasitics, corners, routing, power and ir passed.

3. Diagnosis and fix
====================

The scan inputs fed the first flop of their chains directly. No port buffer
was placed on them, and with no cell between the port and the flop the
repair step had nothing to pad, so hold in shift mode failed by up to 63 ps.
The stitching script now gives each scan input a port buffer, and the
repair steps now time the shift mode too, reading the project SDC again
after the tree. The next run (R2) met hold in every mode.
