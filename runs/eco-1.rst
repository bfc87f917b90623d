=================================================
Pontarlier-SCH: runs of release 1.2, ECO eco1
=================================================

1. Purpose
==========

Release 1.2 adds UNCORRECTABLE_QUEUE ("Pontarlier-SCH scheduler: ports and
registers", section 9.4) as a functional ECO on the routed database of
release 1.1 ("Pontarlier-SCH scheduler: specification", section 19). The
trial runs E1 to E5 patched release 1.1's database of run R12, rebuilt
unchanged in a copy of that build. Each was judged by sign-off runs with
--only on the ECO level. Release 1.2 itself is run R14, a clean rebuild of
both levels by make record (section 4).

2. Trial runs
=============

The trials are listed below. Cells added, moved and nets rerouted are the
frozen check's figures where it was run.

.. list-table::
   :header-rows: 1
   :widths: 7 37 10 10 10 26

   * - Run
     - Change
     - Added
     - Moved
     - Rerouted
     - Result
   * - E1
     - First patch and layout, start cells don't-touch
     - n/a
     - n/a
     - n/a
     - Repair buffered 292 nets over the whole block
   * - E2
     - Nets outside the patch don't-touch too
     - 461
     - 8
     - 1,044
     - equiv failed on the 12 new registers, frozen failed
   * - E3
     - Candidate nets ranked by logic levels, start cells locked through
       repair, decap cells kept, new registers at their clock reference
     - n/a
     - n/a
     - n/a
     - Superseded by E4 before its sign-off runs
   * - E4
     - New registers as scan flops in chain 0
     - 484
     - 0
     - 1,117
     - equiv, frozen, structure, crossings, slack, electrical passed
   * - E5
     - The flow's list of cells not to use in the ECO's repairs
     - 478
     - 0
     - 1,098
     - equiv and frozen passed, parasitics failed
   * - E6
     - New registers named with escaped brackets
     - 478
     - 0
     - 1,098
     - parasitics, equiv, frozen passed

3. Records
==========

3.1 E1: repair reached the whole block
--------------------------------------

The first patch copied 190 cells, added 12 registers and removed 113 cells
that were left without a load. With only the start cells marked
don't-touch, design repair found 240 transition violations on the global
routes and inserted 319 buffers in 292 nets, most of them outside the
patch, because the estimates read slower than sign-off's extraction on
long nets. The fix marks every net outside the patch don't-touch as well.
In E2 the repair then inserted 254 buffers, all on the patch's own nets
(the priority chain and the read multiplexer drive nets of 50 to 100 um
from x1 cells).

3.2 E2: a false match and moved start cells
-------------------------------------------

Sign-off's equivalence check failed on E2, as below.

::

    FAIL  equiv        5 of 6 items passed
            fail registers: 12 of 9788 registers' next states differ from the synthesised netlist:
            u_control_registers.queue_input[0], ... and 7 more
    FAIL  frozen       8 of 10 items passed
            fail placement: 121 changes: _059600_ (was 116.1 78.3 MY, is 116.046 78.3 MY), ...

The patch had mapped a net of the new netlist that buffers the core reset
(u_core_reset_sync.stage[2]) onto a routed net that ORs the reset with a
rarely true register clear. The two were equal on every drawn vector, so
the patch's own check on vectors of another seed passed. Simulation of the
routed ECO netlist on other seeds showed one differing vector in 16,384 at
queue_valid and queue_more. The fix ranks the routed nets of one signature
by their logic levels above registers and ports, buffers not counted, and
takes the fewest, and the patch is checked on two other seeds. Earlier,
the same check had rejected two patches built from 16,384 and 65,536
vectors (8 and then 2 differing register inputs), which shows that it fails
on a wrong patch.

Eight start inverters had moved by one to three sites. The repairs legalize
their own buffers and shifted unlocked neighbours, so the start cells now
stay locked until the database is written. The 113 removed cells and the
12 new registers are listed under the frozen table's except.

3.3 Review findings in E3 and E4
--------------------------------

E3 and E4 take the review's findings DR-35 to DR-37 ("Pontarlier-SCH
scheduler: design review"). The new registers now start at their clock
reference, u_control_registers.access_acknowledge, on leaf
clknet_leaf_210_core_clk at the south edge. They were legalized within
4 um of it (x 80.4 to 84.6 um, y 1.6 to 5.7 um). Only FILLER cells are
removed, so the 1,969 decap cells of release 1.1 stay. The new registers
are SDFHx1 flops spliced into chain 0 after their clock reference, and the
ECO writes its own chain report. In E4 the patch removed 114 cells.

3.4 E5: cells not to use
------------------------

E4's repairs had taken 22 INVxp33, which the flow's list of cells not to use
bars. E5 sets that list and frees the delay cells for hold repair alone, as
the flow does after the tree. E5 adds 478 cells, all of the flow's kinds.

3.5 E6: names of the new registers
----------------------------------

Sign-off's extraction of E5 failed, as below.

::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 28 of 73210 loaded nets have no or partial parasitics (unrouted or open?):
            _007538_, clknet_leaf_210_core_clk, eco1_net_1, eco1_net_10, eco1_net_11 and 23 more

Every net was routed and the router reported no violation. The 28 nets are
those of the new registers' pins. The database keeps the brackets of the
registers read from the netlist escaped (u_core_reset_sync.stage\[0\]), and
the DEF writes them so, while the new registers were created as
queue_input[0], which a reader of the DEF takes as bit 0 of a bus. E4 had
the same fault, which its runs did not show because they left out the
parasitics check. E6 creates the new registers with escaped brackets, and
its extraction passed.
