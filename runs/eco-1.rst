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

4. Release runs
===============

4.1 R14: clean rebuild of both levels
-------------------------------------

R14 is make record in a clean clone at 166b294 with an empty HOME, on 14
cores at 7 threads, in 109 minutes. The base level rebuilt release 1.1's
database with a DEF equal to run R12's, and the ECO rebuilt E6's DEF
exactly. Both whole sign-off runs passed, as below.

::

    SIGNOFF PASS scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       11 of 11 items passed, 231 s
            note: placement: frozen.except allows 114 changes
            note: clock_tree: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS scheduler_eco1: 30 passed; not applicable: antenna, levels, faults, record

The ECO's figures against its goals and against the estimate of the
specification's section 19.5 are below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Estimate
     - Goal
     - R14
   * - cells_added
     - 400
     - at most 800
     - 478 (190 copied, 12 registers, 276 repair buffers)
   * - cells_removed
     - 113
     -
     - 114
   * - cells_resized
     -
     -
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 1,350
     - at most 2,700
     - 1,098

The ECO itself took 2 min 47 s (patched copy and synthesis 26 s, netlist
patch 79 s, placement, repair and routing 38 s, final report and GDS 24 s),
where the base level's rebuild from synthesis to GDS took 6 min 57 s. The
sign-off runs took most of the 109 minutes.

The project's checks on the ECO level did not all run in R14. The list of
the patched RTL for the four-state run was read before the copy existed,
so that run had no RTL and failed, and make stopped before the scan shift
and layout figures. make eco-checks, with the list fixed (e253c86), then ran
them on R14's build, as below.

::

    xcheck rtl: PASS control outputs unknown in 0 checks over 662 core_clk and 82 apb_clk cycles after reset
    xcheck netlist: PASS control outputs unknown in 0 checks over 662 core_clk and 82 apb_clk cycles after reset
    scan_shift placed: PASS 16 of 16 chains shift a pattern in exactly their length, 9788 flops
    layout_figures: PASS in 5 sessions
    PASS  core_clk skew                  71.1 ps (219.6 ps at u_egress_credit.credit_registered[38]$_SDFF_PP0_/CLK
                                         to 290.8 ps at g_bank[7].u_bank.u_sram.memory/wclk), limit 80 ps
    PASS  hold slack                     10.0 ps, derated, at FF in func mode
    PASS  setup slack                    278.9 ps, derated, at SS in shift mode

The read-back of the views passed at both corners on both levels (ECO
level: every compared path within 1.47 ps of flat timing). Setup in the
shift mode fell from 350.2 ps (release 1.1) to 278.9 ps, still far from 0,
and was not traced to its path.

The figures of release 1.2 beside release 1.1's are below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (R12)
     - Release 1.2 (R14)
   * - Placed cells
     - 70,477
     - 70,841
   * - Cell area
     - 9,599.5 um2
     - 9,636.3 um2
   * - Standard-cell power
     - 19.24 mW
     - 19.31 mW
   * - Setup slack, SS, func
     - +47.2 ps
     - +47.3 ps
   * - Hold slack, FF (sign-off)
     - +10.2 ps
     - +10.2 ps
   * - Worst data / clock transition, SS
     - 66.3 / 38.6 ps
     - 66.3 / 38.7 ps
   * - core_clk skew, SS
     - 71.3 ps
     - 71.1 ps

4.2 R15: release run of the ECO level
-------------------------------------

R15 is the whole sign-off run of the ECO level with --release on R14's
build, with the clone at e253c86 (R14's commit with the recorded figures
and the fixed checks), in 40.5 minutes. It compared the committed views
and the 18 recorded figures.

::

    PASS  rebuilt      7 of 7 items passed, 7 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scheduler_eco1: 31 passed; not applicable: antenna, levels, faults

4.3 R16: clean make signoff of release 1.2
------------------------------------------

R14's ECO level ran its project checks only afterwards, on its own build
(section 4.1). R16 is make signoff in a clean clone at 5c6abb2 (release
1.2 with the limits of the 900 MHz grade added to signoff/), with an empty
HOME and an empty build folder, on seven flow threads, in 93 minutes. Both
levels rebuilt R14's DEFs exactly, and both whole sign-off runs passed with
the recorded figures compared.

::

    SIGNOFF PASS scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scheduler_eco1: 31 passed; not applicable: antenna, levels, faults

The project's checks passed on both levels, from make's own run this time.

::

    xcheck rtl: PASS control outputs unknown in 0 checks over 662 core_clk and 82 apb_clk cycles after reset
    xcheck netlist: PASS control outputs unknown in 0 checks over 662 core_clk and 82 apb_clk cycles after reset
    scan_shift placed: PASS 16 of 16 chains shift a pattern in exactly their length, 9788 flops
    layout_figures: PASS in 5 sessions
    handoff-check: PASS, every view read back

On the ECO level the layout figures equal R14's (setup +47.3 ps at SS,
hold +10.0 ps at FF, skew 71.1 ps, SLVT 3.9%), and the read-back of the
views agreed with flat timing within 1.47 ps at both corners.

5. Not run or not checked
=========================

The 12 new registers are on chain 0 and shift in the scan shift run, but no
test pattern set was written for them. The ECO's patch is proved only by
sign-off's equivalence check, and the patch's own check on random vectors
is a screen, which missed the false match of E2. Release 1.1's record put
part of its hold buffers down to a layout tool that gives no common path
credit; the 900 MHz grade's runs showed that it does give it, and that the
extra hold delay comes from the flow's derates (specification, section
20.7). The power figure rests on the typical-only SRAM views, as in
release 1.1.
