=================================================
P5a to P5c: queue depth 4 and placement settings
=================================================

1. Run
======

P5a placed the RTL at QUEUE_DEPTH 4, chosen at the first synthesis because
it brings the block nearest the planned size. Synthesis gave 57,494 cells
(65,656 at depth 8). The outline was sized again for 47% starting
utilization, counted after the scan swap with taps and macros, and came to
210.06 x 106.11 um. P5b stopped global placement from inserting repeaters,
which it had added ahead of the timing repair. P5c tried a placement density
of 0.55.

2. Result
=========

.. list-table::
   :header-rows: 1

   * - Run
     - WNS ps
     - Hold ps
     - Overflow cells
     - Placed cells
     - Cell area um2
   * - P5a
     - +72.6
     - -11.3
     - 2,501
     - 85,018
     - 10,286
   * - P5b
     - +99.6
     - -16.9
     - 2,787
     - 74,291
     - 9,275
   * - P5c
     - +77.1
     - -17.5
     - 2,954
     - 74,776
     - 9,316

P5b removed 10,700 repeaters that repair did not need, and setup improved by
27 ps. The lower density of P5c spread the logic, lengthened the bank paths
and raised overflow, so it was rejected. The worst path of P5b runs from a
request port register into the update queue's merge adder::

   g_input[0].u_ingress.port_data[17]/QN            75 ps
   ... XOR2, FAx1, OR2x4 (fanout 21), FAx1 x2, MAJx2, AND3x2 ...  31 cells
   g_bank[0].u_bank.u_update_queue.entry_delta[0]/D  arrival 1078.4, required 1178.0

The worst slack of the other path families was +131.7 ps in the bank's add
stage, +136.3 ps in the matcher's accept step, +338.8 ps from SRAM read to
decode and +805.9 ps on the cell-bus crossing. All 16 scan chains are
stitched (646 or 647 flops on chains 0 to 14, 84 on chain 15).

.. image:: pictures/place-05b.png
   :width: 600

3. Not checked
==============

Hold was not repaired at placement, and the 404 hold misses are all at SRAM
input pins. Congestion was read from the placement estimate only. The power
grid had M8 straps only over the SRAMs at this stage.
