=============================================
R5 to R7: fixed outline, scan reorder, repair
=============================================

1. Runs
=======

These runs hold the frozen outline in the flow and attack the largest
class of instances that the layout adds out of proportion, the hold buffers
on scan links. They also time scan_en in the shift mode and set repair
targets against the transition limits. Each run went from the same
synthesized netlist to GDS in about five minutes, and was judged by sign-off
checks run alone (``--only``).

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Run
     - Change
     - Sign-off checks run
   * - R5a
     - Die and core fixed at 210.06 by 106.11 um. Scan chains reordered by
       clock leaf after the tree. scan_en timed from its port in the shift
       mode.
     - slack, electrical, clocks, constrained, sdc, exceptions, crossings
   * - R5b
     - R5a, with a 10% slew margin in the repair after global routing and
       a 28 ps transition target for the tree builder
     - slack, electrical, crossings
   * - R6
     - R5b without the 28 ps target, from a clean checkout by make record.
       Stopped once equiv had failed.
     - whole run, stopped
   * - R7
     - R6 with the scan_out rewiring of the reorder mended
     - equiv, slack, electrical

2. Scan-link hold buffers
=========================

In run R4, 3,204 of the 7,175 hold buffers sat on scan links. A scratch
timing session on R4's databases in the shift set-up at FF, with every hold
buffer removed, gave the hold slack of each scan input::

   placed, ideal clocks:    9,760 scan inputs, 6 under the 10 ps margin, 0 under 0, worst +8.9 ps
   clock tree, no buffers:  9,760 scan inputs, 2,423 under the 10 ps margin, 1,026 under 0, worst -20.9 ps

So the links met hold until the tree was built, and the skew between leaf
nets made them miss. The chains had been stitched by location before the
tree existed, and 4,155 links joined flops on different leaf nets. The
reorder keeps each chain's flops and ports and takes all its flops of one
leaf in a row, which left 755 such links::

   Scan: links between leaf nets 4155 before and 755 after reordering, 55 idle buffers removed

The instances by class (``make cell-classes``) compare as below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - R4
     - R5a
     - R7
   * - Hold buffers, scan links
     - 3,204
     - 642
     - 641
   * - Hold buffers, functional paths
     - 3,971
     - 4,276
     - 4,275
   * - Slew and load repair buffers
     - 12,436
     - 11,936
     - 11,981
   * - Setup repair cells
     - 188
     - 1,540
     - 1,506
   * - Placed cells as sign-off counts them
     - 79,990
     - 78,366
     - 78,435

The setup repair after the tree met a worst path of -72.5 ps into
u_matcher.granted[639] in R5a, against +62.4 ps in R4, and closed it by
resizing 19,447 cells and adding 751 buffers. Its cause was not traced.

3. Transitions
==============

A scratch session on R5a with the limits lowered to 60 ps on data and 36 ps
on clocks listed the nets nearest the limits at SS. Of the 86 data nets
above 60 ps, 59 were driven by the x1 full adder (50 carry and 9 sum
outputs, into the next adder), and none was a long wire. Every clock net
above 32 ps was a trunk net of 45 to 110 um with 3 to 10 leaf buffers,
mostly below the request matrix's clock gates::

   39.1 clknet_2_1__f__010326_ clkbuf_2_1__f__010326_/BUFx12 loads=8 hpwl=59.3 at clkbuf_leaf_14__010326_/A
   36.1 clknet_leaf_8_core_clk clkbuf_leaf_8_core_clk/BUFx12 loads=5 hpwl=71.9 at u_request_matrix.g_bank[7].u_clock_gate.gate/CLK

R5b set a 10% margin for the repair after global routing, whose wires are
the extracted ones, and a 28 ps target for the tree builder.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at SS
     - R5a
     - R5b
     - Limit
   * - Worst data transition
     - 67.5 ps
     - 61.3 ps
     - 70 ps
   * - Data nets above 60 ps
     - 86
     - about 27
     - 
   * - Worst clock transition
     - 39.1 ps
     - 45.0 ps
     - 40 ps

The data margin works and stays. The 28 ps tree target raised a gated
trunk net (clknet_2_2__f__010325_, 49 um, 9 loads) to 45.0 ps, over the
limit, so the target went back to 32 ps.

4. The equivalence miss of R6
=============================

R6 was the first whole run with these changes. Its equiv check failed::

   FAIL  equiv        5 of 6 items passed, 168 s
           fail registers: 133 of 9776 registers' next states differ from the synthesised netlist:
           g_bank[6].u_bank.count_saturated, g_bank[6].u_bank.u_update_queue.entry_delta[0], ...

The reorder had rewired the input of the repair buffer that took the old
last flop's output towards scan_out. In chain 0 that buffer also drove two
functional gates, which then took the new last flop's output. The reorder
now gives scan_out a buffer of its own where the port shares its net, and
leaves repair buffers in place while anything else is on them. R7 repeats
R6 with the mend::

   PASS  equiv        6 of 6 items passed, 32 s
   PASS  electrical   13 of 13 items passed, 248 s
   PASS  slack        36 of 36 items passed, 248 s

R5a and R5b carried the same fault, so their slack, transition and class
figures are those of a netlist with two wrong connections. The project's
equivalence proof in CI reads the netlist after global placement, before
the reorder, so it could not catch this. Sign-off's equiv check, which reads
the final netlist, did.

5. Slack
========

Sign-off's worst slacks of these runs, in ps, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Check
     - R4
     - R5a
     - R5b
     - R7
   * - Setup, func, SS
     - +39.9
     - +43.7
     - +47.5
     - +43.8
   * - Setup, shift, SS
     - +568.0
     - not read
     - +565.6
     - +566.3
   * - Hold, FF (both modes)
     - +9.9
     - +10.3
     - +10.3
     - +10.1

Nothing else was run on R5a to R7. The whole run of these settings is R8.
