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
FF, insertion 326.8 ps, trunks 93.9% and SLVT 2.9%. L7's routed layout is
drawn in runs/pictures/final-l7.png.

9. C1 to C4: closing repairs on the routed layout
=================================================

The closing stage (flow/closure_lp.tcl, a stage variant of its own that
make lp runs after L7's GDS) reads the routed layout with the flow's
extraction in all four scenes, repairs, places only new and resized cells
with every other cell locked, and routes only the nets on them. Run C1 was
one round. It stepped the tree buffer clkbuf_2_1__f__010361_, which drives
four leaf buffers behind the matcher's clock gate over 51 um, from BUFx12
to BUFx24 (far loads 41.7 to 34.7 ps), repaired the 13 data pins over
66.5 ps (15 resized, 12 buffers) and inserted 33 hold buffers. After
routing hold at FF read 9.91 ps, so C2 repeats a round while the routed
result misses. C2 signed off (run R21, below), but sign-off read hold at
FF +7.28 ps where the stage read +10.12 ps.

Sign-off's timing of C2 was matched end by end in single-scene sessions
of the layout tool with sign-off's SPEF (section 11), and the stage's
sessions were compared with it. Two causes account for the difference.
The stage read the constraints before any parasitics, so the port budgets
counted from the mean clock arrival of another register, 2.2 ps later at
FF (req_data[22] into g_input[0]'s port_data[22]: 145.95 ps at
g_bank[4]'s decode_delta[10] against 143.73 ps at the matcher's
granted[783]). With the scenes made on the extracted parasitics, the
flow's extraction still read the 459 ends under 12 ps at FF up to 2.2 ps
better than sign-off (median 1.0 ps). C3 repaired hold 4 ps past the
margin in the old sessions and was dropped: it added 740 hold buffers,
and the clock net above, routed again among 1,535 nets, read 41.8 ps. C4 is
the committed stage. It makes the scenes after the extraction, repairs
transitions in a first round of their own, and repairs hold 2 ps past the
flow's margin in the rounds after it. The part's base layout rebuilt from
its tree stage with the changed modes file was equal to L7's, DEF for DEF.

The table below gives the stage's own figures (flow extraction, all four
scenes) and sign-off's where a sign-off run was made.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14 14

   * - Figure
     - L7
     - C1
     - C2
     - C3
     - C4
   * - Cells added, resized
     - 
     - 45, 13
     - 46, 13
     - 748, 35
     - 535, 20
   * - Hold buffers
     - 3,207
     - 3,240
     - 3,241
     - 3,943
     - 3,730
   * - Cell area (flow's count), um2
     - 9,562.6
     - 9,565.1
     - 9,565.2
     - 9,606.1
     - 9,593.7
   * - Hold, FF, stage's view, ps
     - +3.48
     - +9.91
     - +10.12
     - +14.03
     - +12.03
   * - Hold, FF, sign-off, ps
     - +3.5
     - 
     - +7.28
     - 
     - +11.35
   * - Worst data transition, stage's view, ps
     - 77.5
     - 66.2
     - 66.2
     - 66.3
     - 66.2
   * - Worst clock transition, stage's view, ps
     - 41.7
     - 38.6
     - 38.6
     - 41.8
     - 37.7

C4's check with sign-off (--only parasitics,slack,electrical,power, in
7.8 minutes) passed every item::

    PASS  power        4 of 4 items passed, 447 s
    PASS  electrical   13 of 13 items passed, 466 s
    PASS  slack        36 of 36 items passed, 469 s
    figures: power_mw=74.695 period_ns=1.25 setup_slack_ns=0.0396 hold_slack_ns=0.011354

The stage takes 4 to 7 minutes after L7's GDS, of which detailed routing
of the changed nets is a few seconds a round.

10. R21 and R22: whole sign-off runs of C2 and C4
=================================================

R21 is the part's chain of make signoff-lp on C2's build, run by hand in
one script at 32d1aad with C2's version of the stage in the working tree
(that version differs from the committed one as section 9 says): sign-off's extraction, make handoff and
make handoff-views (the views copied before the whole run), then the whole
run with --record, and make lp-checks and make handoff-check beside it. It
passed in 54 minutes, with hold at FF +7.28 ps, under the flow's 10 ps
margin::

    SIGNOFF PASS scheduler_lp: 30 passed; not applicable: antenna, levels, faults, record

R22 is the same chain on C4's build, the layout that the committed stage
makes (53d5230; later edits there were comments), from 22:35 to 23:25: 49
minutes, with make lp-checks and make handoff-check beside the whole run.
Its rebuilt check compared the views that make handoff-views had copied
from C4 before the run, and --record wrote the level's 17 figures into
runs/signoff.csv, which later runs of the level compare with::

    PASS  slack        36 of 36 items passed, 950 s
    PASS  electrical   13 of 13 items passed, 948 s
    PASS  power        4 of 4 items passed, 1049 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    figures: ... cell_area_um2=9595.1 ... power_mw=74.695 period_ns=1.25 setup_slack_ns=0.0396 hold_slack_ns=0.011354 ... standard_cell_power_mw=15.201
    SIGNOFF PASS scheduler_lp: 30 passed; not applicable: antenna, levels, faults, record

The four-state run, the scan shift through 16 chains (9,788 flops), the
layout figures in all five sessions and the read-back of every view
passed. The table below sets C4 beside L7, with sign-off's figures and
the project's layout figures at sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - L7 (R20)
     - C4 (R22)
   * - power_mw, standard-cell power
     - 74.652, 15.158 mW
     - 74.695, 15.201 mW
   * - Cell area
     - 9,564.0 um2
     - 9,595.1 um2
   * - Setup, SS, func and shift
     - +39.6, +389.1 ps
     - +39.6, +389.1 ps
   * - Hold, FF and SS
     - +3.5, +19.0 ps
     - +11.4, +27.7 ps
   * - Worst data transition, SS
     - 72.2 ps
     - 64.2 ps
   * - Worst clock transition, SS
     - 41.5 ps
     - 39.1 ps (sram_wclk_buffer_0/Y)
   * - Hold buffers
     - 3,207
     - 3,730
   * - Placed cells, as sign-off counts them
     - 69,460
     - 69,995
   * - IR drop, VDD and VSS
     - 1.62%
     - 1.62%, 1.58%

Skew (69.4 ps at SS, 36.7 ps at FF), insertion (326.8 ps), trunks (93.8%)
and the SLVT share (2.9%) are as on L7. The standard-cell power rose by
0.043 mW, of which the 523 hold buffers take 0.039 mW (0.147 mW for
all 3,730, make power-breakdown on C4's check run).

C4's power by group, on the same workload (sign-off's power check of C4,
make power-breakdown), in mW::

    Group                                Cells  Internal  Switching  Leakage   Total
    Clock tree buffers and gates           757    1.5118     1.8588   0.0081  3.3786
    Register clock pins                   9788    4.2341     0.0000   0.0000  4.2341
    Other register power                     0    1.1265     0.5087   0.0407  1.6759
    Combinational logic                  44644    0.7694     0.7875   0.0579  1.6148
    Repair buffers                       11076    1.2944     2.8404   0.0159  4.1508
    Hold buffers                          3730    0.0877     0.0575   0.0016  0.1468
    SRAMs, Liberty                           8   34.4518     0.0112   1.0312 35.4942
    SRAMs, assumed by the configuration      0                                24.0000
    Total                                70003   43.4757     6.0641   1.1554 74.6952

By unit the ingress draws 0.38 mW, the banks and update queues 3.66 mW,
the request matrix 1.42 mW, the matcher 1.47 mW, the egress 0.58 mW, the
cell bus 6.40 mW, control and APB 0.34 mW and the clock trunk 0.95 mW.

11. Hold buffers that sign-off shows unneeded
=============================================

Release 1.3's method was repeated on C2 and on C4: each hold buffer timed
as sign-off times it (sign-off's SPEF, one session for each mode and
corner, each corner with its own derates), removed in trial steps by
falling margin (slack at its output less its own delay), the removals
kept only where no end fell newly under 10 ps, the kept set removed
together from a copy, routed again, extracted by sign-off's recipe and
timed. On C2 the sessions agreed with sign-off's own tables within
0.34 ps at every end inside the block, output ports aside. On C4 the layout tool's timing of ends fed
from input ports differed from sign-off's by up to 1 ps, as their budgets
count from another register, so the routed copy was also timed in
OpenROAD's timer, which matched sign-off's tables within 0.001 ps, and 9
buffers went back on its reading. The trimmed copies were not signed off
and are not the part's layout.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Needed at
     - Tree stage
     - Global routing
     - Closing stage
     - Total (C4)
   * - FF only
     - 1,477
     - 154
     - 233
     - 1,864
   * - SS only
     - 0
     - 0
     - 0
     - 0
   * - Both
     - 854
     - 11
     - 5
     - 870
   * - Transition limit at SS
     - 4
     - 0
     - 0
     - 4
   * - Neither
     - 587
     - 120
     - 285
     - 992
   * - All
     - 2,922
     - 285
     - 523
     - 3,730

992 of C4's 3,730 hold buffers are not needed at sign-off's timing for the
10 ps margin (678 of C2's 3,241), against 685 of 2,411 on the 900 MHz
grade's run A. With the 992 removed and the nets routed again, hold at FF
read +10.00 ps and at SS +23.02 ps, and setup moved by under 0.1 ps at SS.
Of the closing stage's 523, 285 are not needed: its 2 ps margin in its own
view covers the worst difference from sign-off, so it pads the ends where
the difference is smaller. The 992 are mostly the smallest cells (525 of
1,523 HB1xp67 and 194 of 364 BUFx2), and 141 of 845 sit on scan links. No
buffer is needed at SS alone. The four BUFx2 of the transition row pass
hold without them, but 17 pins then reach up to 84.7 ps at SS.

12. R23: make signoff-lp in one call
====================================

R23 is make signoff-lp in a clean clone at 9bd15db, with an empty HOME and
an empty build folder, on seven flow threads, in 88 minutes. It built
release 1.1's layout and release 1.2's ECO for the frozen table, then the
part from synthesis through the closing stage, and signed it off. Its
closing stage's DEF equals C4's byte for byte, and the part's base layout
equals L7's. The record check compared the figures that R22 wrote::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scheduler_lp: 31 passed; not applicable: antenna, levels, faults

The four-state run, the scan shift of 16 chains (9,788 flops), the layout
figures in five sessions and the read-back of every view passed. .ci/run
passed on a clean clone of 9bd15db with an empty HOME in 18.2 minutes.

13. R24: the release run of release 1.4
=======================================

R24 is make signoff in a clean clone at 4e69548, with an empty HOME and an
empty build folder, on seven flow threads, in 232 minutes (01:42 to 05:34
UTC on 25 December). It built and signed off release 1.1's layout, release
1.2's ECO, the 900 MHz grade and the part with recovered power in one make
call::

    SIGNOFF PASS scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS scheduler_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS scheduler_900: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS scheduler_lp: 31 passed; not applicable: antenna, levels, faults

The record check compared 18 figures at each released level and 19 at
scheduler_lp with runs/signoff.csv. At scheduler_eco1, scheduler_900 and
scheduler_lp the rebuilt check passed 7 of 7 items, comparing the
committed views with those that the run built. On each level the
four-state run, the scan shift of 16 chains, the layout figures in five
sessions and the read-back of every view passed. The DEFs compare byte for
byte as below.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Level
     - DEF md5
     - Equal to
   * - scheduler
     - 02fbcb8e3c10e8945b8082bb3c3b3da6
     - R23's
   * - scheduler_eco1
     - 65c0bea70f693248e629ed8e8a9c265c
     - R23's
   * - scheduler_900
     - c2a72e90bc0eed56db3d188c2f3184fa
     - the working build's of the grade
   * - scheduler_lp, before the closing stage
     - 0ea9a73376b11f4ac9d717e226bec39e
     - L7's and R23's
   * - scheduler_lp
     - 96d4406529417d0b1f883a559b68d04e
     - C4's and R23's

Sign-off's figures at scheduler_lp equal R22's: power_mw 74.695 mW, of
which 15.201 mW standard cells, setup +39.6 ps (SS func), hold +11.35 ps
(FF) and +27.7 ps (SS), IR drop 1.62%, 69,995 placed cells and
9,595.1 um2. The released levels read as recorded: setup +47.2, +47.3 and
+52.5 ps, hold at FF +10.2, +10.2 and +8.3 ps, power_mw 78.732, 78.802 and
88.455 mW for scheduler, scheduler_eco1 and scheduler_900.

14. K1 to K3: the closing stage on a bad input
===============================================

The closing stage had two stops of its own, a scene without paths and
unrouted nets at its end, and neither had been seen to fail. K1 to K3 ran
the stage on bad inputs made by flow/closure_case.tcl from R23's routed base
layout of the part, in R23's clone and build folder with the changed files
copied in, as the stage variant closure_case (make lp-closure-case).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Input and stage
     - Result
   * - K1
     - The wires of the output port net cell_bus_out[100] taken off; the
       committed stage; four threads
     - The stage routed the net again and ended with C4's figures (hold at
       FF +12.03 ps in its own timing, no pin over a limit) and wrote its
       database, as it should: this input needs no stop
   * - K2
     - K1's input with every routing layer blocked over that port's pin,
       2 um round it; the committed stage; four threads
     - The stage ended without an error and wrote its database, with 761
       routing violations left by its last detailed route (corner spacing
       among the cell_bus_out nets at the east edge), 22 nets touching
       others' metal in its extractions and three clock pins at up to
       63.5 ps (limit 40 ps): its check for unrouted nets passed
   * - K3
     - The stage with the end check below, seven threads: first on the
       part's own base layout, then on K2's input
     - On the base layout, the DEF equals C4's byte for byte (md5
       96d4406529417d0b1f883a559b68d04e). On K2's input the stage stopped
       without a database: ``Closure: the result misses: 761 routing
       violations (...); 3 clock pins over the transition limit``, and
       make lp-closure-case passed

The stage now writes no database where the last detailed route left
violations (counted in its report), setup is under 0 or a hold end under
the flow's 10 ps margin in any scene, or a data or clock pin is over its
transition limit, each on the extraction of the final result. Sign-off
would have failed K2's layout on its drc and electrical items; the stage
now stops first. Only the routing and clock transition parts of the check
were seen to fail (K3); its setup, hold and data transition parts, and the
stop on a scene without paths, were given a bad input each in K4 to K7
(section 15).

15. K4 to K8: the other parts of the end check
==============================================

K4 to K8 gave each remaining part of the end check a bad input of its own,
made by flow/closure_case.tcl from the part's routed base layout in the
working build, each in a stage variant of its own (closure_case_KIND),
at four threads. A case passes only where the stage stops with an error,
writes no database, and its stop message names that case's part alone.

.. list-table::
   :header-rows: 1
   :widths: 8 40 40 12

   * - Run
     - Bad input
     - Stop
     - Time
   * - K4
     - The eight SLVT cells of the worst func_slow path (33.25 ps, into
       g_bank[5]'s entry_delta[61]) swapped for their LVT twins of the same
       footprint and set dont_touch, so that the path reads -22.89 ps
     - Every other figure met (hold at FF +12.03 ps, worst data transition
       66.2 ps); ``Closure: the result misses: setup -22.85 ps in
       func_slow``
     - 429 s
   * - K5
     - Every cell and net of the worst func_fast hold path (req_data[80]
       into g_input[3]'s port_data[8], +2.76 ps) set dont_touch, three
       cells and three nets
     - Still missed after four rounds; ``Closure: the result misses: 1 hold
       ends under 10 ps in func_fast; 1 hold ends under 10 ps in
       shift_fast``
     - 485 s
   * - K6
     - The net and driver of the worst data pin at the start (77.5 ps at
       _099665_/A) set dont_touch
     - Still missed after four rounds; ``Closure: the result misses: 1 data
       pins over the transition limit``
     - 576 s
   * - K7
     - A shift mode file that keeps the long-life derates and limits and
       defines no clock
     - At the first figures, ahead of any repair; ``Closure: no max path in
       scene shift_slow``
     - 22 s
   * - K8
     - make -k -j 2 lp-closure-cases: the blocked pin of K3 and K4 to K7
     - All five passed, the pin case with K3's message
     - 981 s

Each new target was also seen to fail on a bad input of its own: the scene
case without its shift mode file (the stage wrote its database with C4's
figures, and the target failed with "the stage ended without an error"), a
wrong expected message ("did not stop on its scene check alone") and a
missing mode file ("stopped for another reason"). The part's results were
not written, and the released DEF's md5 stayed
96d4406529417d0b1f883a559b68d04e.

Two limits of the check were found. The stop on a scene without paths
guards the stage's input, not its result, as it comes at the first figures.
The transition part reads cell input pins alone, so the part's 1,074 output
ports are judged by sign-off's electrical check only, and a net of a type
other than signal or clock would be skipped (the layout has none).

16. Not run or not checked
==========================

Power was measured only on routed layouts, not at placement or global
routing.

The routed layout of C4 (runs/pictures/final-c4.png, drawn by
flow/picture.tcl from its DEF):

.. image:: pictures/final-c4-small.png
