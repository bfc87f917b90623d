=======================================
R2: M6 width markers of the power grid
=======================================

1. Run
======

R2 had port buffers on the scan inputs. Its whole sign-off run gave SIGNOFF
FAIL with slack, electrical, clocks, IR drop, routing and LVS passing.

2. Sign-off lines
=================

The failing items were::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 2 unread inputs not listed under [[allow]]
              what = "unread_input": apb_paddr[0], apb_paddr[1]
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 55 of 'Max. vertical width of M6 : 640nm' at (86.40, 86.08)
              in scheduler, (88.56, 86.08) in scheduler, (87.48, 89.08) in scheduler
              and 52 more; stock blocks have none

The bench and gate simulation did not build in this run, because the
reference model was being extended in the same tree while the run read it.
Their results in R2 say nothing about the design, and the goals check had
no bench figures as a consequence.

3. Diagnosis and fix
====================

apb_paddr[1:0] are byte-address bits that a register file of 32-bit words
does not read. They are now listed under [[allow]] with that reason.

The M6 markers lay over the SRAM row, where the via arrays stacked from the
M5 straps to the M8 straps left M6 landing shapes wider than the deck's
0.64 um. Every array from M5 to M8, in the core grid and in the SRAM grid,
is now at most eight cuts long (add_pdn_connect -max_rows 8), and R3 had no
M6 marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup ps
     - Hold ps
     - DRC markers
     - IR drop
   * - R2
     - +48.2
     - +9.8
     - 55
     - 1.34%
   * - R3
     - +39.9
     - +9.9
     - 0
     - 1.64%
