====================================
P1 and P2: fenced and unfenced bands
====================================

1. Run
======

P1 was the first placement of the full design on the designed floorplan
(die 221.4 x 111.8 um, QUEUE_DEPTH 8). The north and south bands, which hold
the request and grant ports and the credit and APB ports, were exclusive
fences, as were the two 10 um cell-bus columns.

2. Result and diagnosis
=======================

Setup met with +69.8 ps. The picture showed both bands about 80% empty,
because the placer keeps every cell outside a fence out of it, while the
port registers alone fill only a fraction of a 12 um band. The logic that
was pushed out crowded the middle, and 3,739 global-routing cells were over
their adjusted capacity.

.. image:: pictures/place-01.png
   :width: 600

3. Fix and outcome
==================

P2 removed the band fences and kept the column fences. The ports are placed
in input and output order along their edges, and their registers follow
them without a fence. Overflow fell to 1,844 cells, and setup stayed met at
+55.7 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS ps
     - Overflow cells
     - Utilization at placement
   * - P1
     - +69.8
     - 3,739
     - 57.6%
   * - P2
     - +55.7
     - 1,844
     - 57.1%
