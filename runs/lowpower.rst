=====================================================================
Pontarlier-SCH: runs of the 800 MHz part with recovered power
=====================================================================

1. Purpose
==========

The part with recovered power is release 1.2's RTL with the part's clock
gating, laid out in full at 800 MHz ("Pontarlier-SCH scheduler:
specification", section 21). Each run below was built with the committed
floorplan in a folder of its own under build/, and measured by sign-off
runs with --only at the level ``scheduler_lp``, each in its own --out
folder. Every power figure is sign-off's, on the bench run
``+test=workload`` with the bench's default seed, 2,475 core_clk cycles of
1.25 ns (3,093.75 ns), in the func mode at the typical corner, with 100%
of the pins annotated, and with each SRAM counted at its Liberty power and
3 mW. The SRAMs' share, 59.49 mW, is an estimate from their typical-only
model and is the same in every run.

2. M1: release 1.2 at this level
================================

M1 is sign-off's power check at the level ``scheduler_lp`` on run R14's
routed ECO layout (-D layout=FOLDER)::

   PASS  power        4 of 4 items passed
   figures: power_mw=78.802

It reads 78.802 mW, of which 19.309 mW is the standard cells', as in
R14's own sign-off, so the part's figures compare with release 1.2's.
make power-breakdown divides it by group and unit (specification, section
21.2), in 2 min 22 s.

3. R19: make signoff of release 1.3 in one call
===============================================

R19 is make signoff in a clean clone at 2697124 (release 1.3 with the
part's limits copied into signoff/), with an empty HOME and an empty build
folder, on seven flow threads, in 177 minutes. It built and signed off
release 1.1's layout, release 1.2's ECO and the 900 MHz grade in one make
call. The DEFs of the 800 MHz levels equal R14's byte for byte and the
grade's equals R17's.

::

    SIGNOFF PASS scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS scheduler_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS scheduler_900: 31 passed; not applicable: antenna, levels, faults

On each level the record check compared 18 figures, and the project's
checks passed (four-state run, scan shift of 16 chains, layout figures in
5 sessions, read-back of every view).

4. L0 to L2: the unchanged flow, the setup repair's finish, clock gating
========================================================================

L0 is make lp with the committed flow and no setting of the part's own,
on release 1.2's RTL. L1 repeats L0 from its placement with the setup
repair's finish left out (SKIP_LAST_GASP). L2 is L1's flow on the RTL with
the part's clock gating (eco/scheduler_lp.patch). Power is sign-off's, the
rest the flow's reports and the cell classes.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - M1 (R14)
     - L0
     - L1
     - L2
   * - power_mw
     - 78.802
     - 80.365
     - 78.955
     - 74.708
   * - Standard-cell power, mW
     - 19.309
     - 20.871
     - 19.461
     - 15.213
   * - Clock tree, register, combinational power, mW
     - 4.49, 8.65, 6.17
     - 4.44, 8.70, 7.73
     - 4.44, 8.63, 6.40
     - 3.38, 5.92, 5.92
   * - Cell area, um2
     - 9,636.3
     - 10,208.5
     - 9,739.6
     - 9,639.3
   * - Placed cells
     - 70,841
     - 71,336
     - 71,647
     - 70,163
   * - Hold buffers
     - 2,986
     - 4,082
     - 4,291
     - 3,947
   * - Clock gates
     - 46
     - 46
     - 46
     - 114

L0 drew 1.56 mW more than release 1.2, 1.29 mW of it in repair buffers
that were larger than release 1.2's (764 BUFx12f and 443 BUFx16f). The
tree stage's setup repair met its margin with 47 cells in three few-cell
rows and then, in its finish, sized 14,341 cells up (2,016 threshold
swaps, +6.9% of area) for 0.9 ps::

       3c |       0 |      47 |        0 |      0 |     1 |    +0.0% |   22.915 |        0.0 |      0 | ...
    final |       0 |   16616 |     1194 |      0 |    18 |    +6.9% |   23.837 |        0.0 |      0 | ...
    [INFO RSZ-0051] Resized 16616 instances: 14341 up, 0 up match, 259 down, 2016 VT

This is what run D of the 900 MHz grade met, in the flow's single mode
here, so it is not caused by the modes. The layout tool's finish runs when
the worst miss is under 4% of the period; run C of the grade never reached
it (tools/README.rst). With the finish left out (L1) the same repair
resized 121 cells, and the area fell by 469 um2. Its 1,194 buffers are
design repair of transitions, 620 of them on the scan enable tree, and
stay. Clock gating (L2) took 4.25 mW off the standard cells: 2.71 mW of
register power, 1.06 mW of clock tree and 0.48 mW of other logic. L2
signed off its timing (--only slack,electrical,clocks) with setup at
+43.8 ps and hold at +10.2 ps (FF) and +25.1 ps (SS), but one pin read
74.8 ps against the 70 ps limit.

5. Tree-stage trials: a mode for each corner
============================================

The repairs behind the tree and after global routing were given a mode for
each corner (flow/modes_corners.tcl), each with its own derates, in trials
from L0's placement without the clock gating. The flow's first scenes
cannot be removed, and a scene defined again under their names is timed
beside them (STA-3539), which is why run D's FF scene still carried SS's
derates. The modes file takes their mode over with no constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 12 12 12

   * - Tree stage
     - Miss before repair
     - Sized up, Vt swaps
     - Buffers
     - Area, final row
     - Hold buffers
   * - Single mode (L0)
     - -18.2 ps
     - 14,341, 2,016
     - 1,194
     - +6.9%
     - 2,954
   * - Single mode, finish left out
     - -18.2 ps
     - 109, 12
     - 1,194
     - +1.2%
     - 3,176
   * - Mode for each corner
     - -11.2 ps
     - 14,259, 2,181
     - 1,196
     - +6.4%
     - 2,135
   * - Mode for each corner, finish left out
     - -11.2 ps
     - 108, 13
     - 1,196
     - +1.2%
     - 2,262

With a mode for each corner and the finish left out, global routing ended
with 2,634 hold buffers against L0's 4,082 and 9,603.5 um2 against
10,208.5, and detailed routing left no violation. A lower near-miss price
in the tool did not stop the finish (19,427 cells up) and was not kept.

6. L3 to L8: the part's own step after global routing, and the margins
======================================================================

L3 is the tree stage with a mode for each corner and the finish left out,
on the gated RTL, and the part's own step after global routing
(flow/global_route_lp.tcl). Its setup repair after global routing started
at +15.2 ps, met the margin in its first row and then sized 4,684 cells
up in its final row to reach 49.1 ps (+1.2% of area). L4 repeats L3 from
its tree with setup repaired only where a mode misses its margin; it also
tried the tool's power recovery, which rebuilt 144 cones of logic and
changed neither area nor slack, and was dropped. L5 and L6 repaired hold
15 ps past its limit, L5 from the tree on and L6 after global routing
only. L7 is L4's flow without the power recovery, the committed flow. L8
is L7 with a margin of 20% on the last transition repair. Power, setup,
hold and transitions are sign-off's (--only power,slack,electrical), the
rest the flow's.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - L3
     - L4
     - L5
     - L6
     - L7
     - L8
   * - Standard-cell power, mW
     - 15.25
     - 15.15
     - 15.23
     - n/a
     - 15.16
     - 15.17
   * - Cell area, um2
     - 9,700.9
     - 9,559.3
     - 9,682.2
     - 9,696.4
     - 9,562.6
     - 9,582.1
   * - Hold buffers
     - 3,205
     - 3,207
     - 4,943
     - 4,975
     - 3,207
     - 3,214
   * - Setup, SS func, ps
     - +65.1
     - +40.4
     - +38.3
     - n/a
     - +39.6
     - +20.7
   * - Hold, FF, ps
     - +5.3
     - +2.9
     - -0.3
     - n/a
     - +3.5
     - -1.2
   * - Pins over 70 ps
     - 0
     - 1 (72.9 ps)
     - 1 (73.0 ps)
     - n/a
     - 1 (72.2 ps)
     - 2 (75.9 ps)

The 15 ps hold margin went mostly to scan links (2,255 buffers on them in
L5 against 742 in L3) and took the area over release 1.2's, while a port
input still missed hold at FF in L5. Sign-off read 140 ends at FF under
10 ps on L3 and 141 on L7, up to 7 ps under the flow's view on global
routes, most of them register inputs from ports. The pin over 70 ps on L7
is the A input of an AND4x1 (_099665_) at the end of a long net from a
BUFx5; the flow's repairs did not see it, with a 10% or a 20% margin.

L7's power by group, on the same workload (run L7, sign-off's power
check, make power-breakdown), in mW::

    Group                                Cells  Internal  Switching  Leakage   Total
    Clock tree buffers and gates           757    1.5103     1.8574   0.0081  3.3757
    Register clock pins                   9788    4.2341     0.0000   0.0000  4.2341
    Other register power                     0    1.1266     0.5081   0.0407  1.6754
    Combinational logic                  44644    0.7695     0.7872   0.0579  1.6146
    Repair buffers                       11064    1.2944     2.8400   0.0159  4.1503
    Hold buffers                          3207    0.0662     0.0400   0.0014  0.1076
    SRAMs, Liberty                           8   34.4518     0.0112   1.0312 35.4942
    SRAMs, assumed by the configuration      0                                24.0000
    Total                                69468   43.4529     6.0439   1.1552 74.6519

By unit, the ingress fell from 1.42 to 0.38 mW, the banks from 5.26 to
3.66 mW, the matcher from 2.05 to 1.47 mW, control and APB from 0.65 to
0.34 mW and the egress from 0.91 to 0.58 mW; the cell bus (6.37 mW) and
the request matrix (1.42 mW) stayed about as they were.

7. X1: the 900 MHz grade with the part's step
=============================================

X1 is make place gds of the 900 MHz grade with the grade's own step after
global routing (flow/global_route_900.tcl) replaced by the part's
(flow/global_route_lp.tcl, with the flow's single mode). Its clock tree
database equals R17's byte for byte, which shows that the committed
scripts build the released tree stage unchanged. Its DEF differs from
R17's: the flow's final report read setup +20.56 ps and hold -0.69 ps,
against R17's +36.51 and +7.64 ps. The grade keeps its own step.


8. R20: the whole sign-off run of L7
====================================

R20 is the part's chain of make signoff-lp on L7's build at 8028760, each
step run by hand in one script: extraction, make handoff, the whole
sign-off run of ``scheduler_lp`` (-j 4), make lp-checks and make
handoff-check, in 52 minutes. The views were copied into views/scheduler_lp
by make handoff-views only after the whole run had started, so its rebuilt
check found no committed view; a run with --only rebuilt afterwards passed
(7 of 7). runs/signoff.csv has no rows of the part yet, so its record check
could not compare.

::

    FAIL  electrical   11 of 13 items passed, 591 s
            fail slew/func/SS: 1 pins over; worst _099665_/A 0.07219 ns (at most 0.07)
    PASS  slack        36 of 36 items passed, 593 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR rebuilt      0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL scheduler_lp (not signed off): 28 passed; failed: electrical, rebuilt, record; not applicable: antenna, levels, faults

Every other check passed, among them bench, coverage, mutants, gatesim,
equiv, rtl, frozen, drc, lvs, clocks, ir and the goals (power_mw 74.652 mW,
standard-cell power 15.158 mW, cell area 9,564.0 um2). The four-state run,
the scan shift through 16 chains and the read-back of the views passed.
The layout figures failed in 2 of 5 sessions, on the data pin above and on
a clock transition of 41.5 ps at clkbuf_leaf_8__010361_/A, a leaf buffer
behind a clock gate (limit 40 ps); skew was 69.4 ps at SS and 36.7 ps at
FF, insertion 326.8 ps, trunks 93.9% and SLVT 2.9%.

9. Not run or not checked
=========================

The part is not signed off, and make signoff-lp was not run in one call
from a clean clone. No ECO stage was written for the last transition and
the hold margin. The removal of hold buffers that sign-off shows unneeded
was not run on the part, so that figure is not given. Power was measured
only on routed layouts, not at placement or global routing. Release 1.4's
release run of all four levels was not started.

The routed layout of L7 (runs/pictures/final-l7.png, drawn by
flow/picture.tcl from its DEF):

.. image:: pictures/final-l7-small.png
