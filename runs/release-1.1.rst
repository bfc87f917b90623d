====================================================
Release 1.1: baseline, area attempts and release run
====================================================

1. R10: release 1.0 rebuilt from its tag
========================================

R10 is ``make signoff`` from a clean clone with the tag v1.0 (commit
8e8341a) checked out and an empty build folder, run as a new user would,
with an empty home folder. It took 41 minutes on seven cores and ended in
SIGNOFF PASS. The recorded figures compared (18 of 18), the hand-off views
were rebuilt equal to the committed ones (rebuilt, 7 of 7), and the
project's checks and the read-back of the views passed. Its layout equals
that of run R8 in every figure, 78,435 placed cells included, so R10 is the
baseline of the area work below.

Sign-off lines of R10::

   PASS  parasitics   3 of 3 items passed, 155 s
   SIGNOFF PARTIAL scheduler (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  crossings    11 of 11 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 211 s
   PASS  parasitics   3 of 3 items passed, 387 s
   PASS  electrical   13 of 13 items passed, 387 s
   PASS  slack        36 of 36 items passed, 388 s
   PASS  corners      11 of 11 items passed, 388 s
   PASS  macros       7 of 7 items passed, 527 s
   PASS  coverage     3 of 3 items passed, 651 s
   PASS  rtl          7 of 7 items passed, 734 s
   PASS  routing      6 of 6 items passed, 827 s
   PASS  bench        16 of 16 items passed, 915 s
   PASS  power        4 of 4 items passed, 916 s
   PASS  ir           2 of 2 items passed, 1054 s
   PASS  gatesim      24 of 24 items passed, 1513 s
   PASS  drc          3 of 3 items passed, 1569 s
   PASS  mutants      2 of 2 items passed, 1637 s
   PASS  exceptions   3 of 3 items passed, 1826 s
   PASS  clocks       16 of 16 items passed, 1826 s
   PASS  constrained  19 of 19 items passed, 1827 s
   PASS  sdc          23 of 23 items passed, 1831 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scheduler: 30 passed; not applicable: frozen, antenna, levels, faults

2. Area attempts, judged at global routing
==========================================

Each attempt below took one cause of the cells that layout adds, fixed it,
and ran the flow from the changed stage to global routing with seven
threads, where the size table of ``make cell-classes`` and the worst paths
were read. Runs G2 onwards keep the fixes that were kept before them.
Placed cells are counted as sign-off counts them. R10's figures at global
routing equal its final ones, as nothing is added after global routing.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10 10

   * - Class
     - R10
     - G1
     - G2
     - G4
     - G8
     - G11
     - G14
     - G23
   * - Synthesized logic
     - 56,538
     - 56,352
     - 56,230
     - 56,721
     - 56,928
     - 55,865
     - 55,865
     - 55,865
   * - Port buffers
     - 2,612
     - 2,604
     - 2,613
     - 2,627
     - 2,628
     - 2,629
     - 2,629
     - 2,629
   * - Clock buffers
     - 477
     - 595
     - 595
     - 700
     - 667
     - 850
     - 850
     - 722
   * - Slew and load repair buffers
     - 11,981
     - 6,190
     - 6,403
     - 9,061
     - 8,070
     - 7,862
     - 8,220
     - 7,589
   * - Setup repair cells
     - 1,506
     - 14,148
     - 13,810
     - 187
     - 0
     - 0
     - 0
     - 0
   * - Hold buffers, functional paths
     - 4,275
     - 4,444
     - 4,345
     - 3,575
     - 3,057
     - 2,092
     - 1,260
     - 2,008
   * - Hold buffers, scan links
     - 641
     - 609
     - 625
     - 823
     - 714
     - 986
     - 782
     - 677
   * - Placed cells as sign-off counts
     - 78,435
     - 85,347
     - 85,026
     - 74,099
     - 72,469
     - 70,689
     - 70,011
     - 69,895

G1, slew and load repair. A sample of R10's buffered nets showed that the
repair at placement buffers a slow net and never sizes a register: 3,663
x1 scan flops took 6,745 of its 11,533 buffers, where SDFHx2 to SDFHx4
cost one to six sites against four to six for a buffer. Drivers are now
sized to the transition limit less a margin before that repair
(flow/driver_sizing.tcl), gates whose inputs are already too slow being
left to it. The slew and load buffers fell from 11,981 to 6,190, but the
setup repair after the tree then added 14,303 buffers for a worst path of
+11.5 ps, short of the slack it reaches for beyond its margin.

G2, setup repair cells. The path into u_matcher.granted[639] was traced in
both databases before the repair after the tree. In R10 the reset
synchronizer's last stage, an x1 flop, drove 24.6 fF at 314 ps of
transition, because the scan reorder had joined its scan link to the flop's
own net after the repair at placement had buffered it. Links now join the
repeated net of the previous flop that passes nearest, flops of one leaf
are chained nearest first, and drivers are sized again after the reorder.
The worst path before the repair went from -72.5 to +16.9 ps, but the
repair still buffered for slack beyond its margin (13,408 buffers).

G3 to G7 kept the repair at sizing: the tool ignored a bar on buffering in
some runs (1,014 buffers in G5) and honoured an option that changes a few
cells at a time, each timed, in all (G7: ten resized cells, no buffer).

G4, hold buffers. Before hold repair, 768 request ingress registers, 576
west cell bus registers and 632 SRAM write inputs missed the 10 ps margin,
by 30 to 60 ps at the slow corner for the port registers (early-derated
reference pin against a late-derated port register) and under 30 ps at the
fast corner for the SRAMs. The hold cell was not the lever, as the repair
already used delay cells for 98% of its inserts. The port registers now get
a clock branch of their own fed one level above their leaf, and the SRAM
write and read clocks are fed two and one levels above their leaf. Hold
buffers on functional paths fell from 4,345 to 3,575.

G5 set the repair at placement to the 10% slew margin that the repair after
global routing keeps, as the latter otherwise buffered some 1,600 nets that
placement had left between 63 and 70 ps. G6 raised the hold margin after
the tree by 5 ps and was withdrawn: scan-link hold buffers rose from 784 to
2,265.

G8 changes each input port buffer to the smallest delay cell that meets
hold with setup and the transition limit kept, before the hold repair
(flow/port_hold.tcl), which took 1,431 port buffers and cut the hold
buffers after the tree from 3,333 to 2,273. G10 aimed it 10 ps further and
gained nothing.

G11 synthesized at high effort: 56,494 cells instead of 57,494, with the
clock met by the synthesis estimate. Maximum effort (G13, 56,366 cells)
gave a larger layout and was not kept; nor were a 20% sizing margin with
four passes (G12) or a denser placement (G15, 69,275 cells, a change of the
placement target that was not investigated further).

G14 has the hold repair mend the ends under the margin alone. The repair
after global routing found 162 ends under it and, padding ends that met it
narrowly too, added 1,076 buffers; mending the misses alone took 180, with
the margin still met. A driver-sizing step for hold ends before it mended
12 of 336 and was dropped.

G16 left the buffering after the scan reorder to the repair after global
routing (69,693 cells), but the candidate check of sign-off failed on
transitions: 51 pins over the 70 ps limit, up to 100.5 ps, at the inputs of
the port registers' clock branches. A level-4 clock net had taken 44 of
them. Placing each branch beside the buffer it parallels (G18) did not
cure it. G17, without the new branches, stayed within the limit at 70,918
cells. G19 to G21 cap the new branches per clock net (CLOCK_BRANCH_LIMIT):
6 gave 70,293 cells, 8 gave 69,645, and 10 gave 69,479 (G20) with the worst
clock pin at 46.6 ps on global-route estimates, where R10 read 43.9 ps and
signed off at 37.8 ps. G20's candidate check of sign-off had one data pin
over the limit (80.2 ps at SS), the far end of a 59 um cell bus wire whose
driver met the limit at 50.5 ps. Drivers are now sized for the slowest load
of their net as well (G22, 69,887 cells). G22's check then had one pin at
72.1 ps, the far end of a 60 um wire from an INVx6 that global routing read
at 53.9 ps, so sizing after global routing keeps a 25% margin (G23, 69,895
cells). G23's settings were rebuilt clean as run R11.

Worst slack at the end of global routing, setup at SS and hold, in ps. The
hold repair after global routing meets its 10 ps margin, and the rerouting
that follows it moves the estimate by a few ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Run
     - Setup
     - Hold
     - Worst setup before the repair after the tree
   * - R10
     - +29.7
     - +10.0
     - -72.5
   * - G1
     - +73.7
     - +10.2
     - +11.5
   * - G2
     - +52.6
     - +10.0
     - +16.9
   * - G8
     - +33.2
     - +10.0
     - -30.7
   * - G14
     - +28.7
     - +10.0
     - -1.0
   * - G22
     - +31.6
     - +9.5
     - +16.6
   * - G23
     - +30.3
     - +7.4
     - +16.6

3. R11: clean rebuild of the release 1.1 candidate
==================================================

R11 is ``make record`` from a clean clone at commit 82e8ce6, with seven
flow threads, in 53 minutes. It places 69,961 cells as sign-off counts
them, with a cell area of 9,601.7 um2 against 10,382.9 in release 1.0.
Sign-off's equivalence check of the routed netlist passed before the whole
run. The whole sign-off run passed every check but rebuilt, whose committed
views are release 1.0's, so it ended in SIGNOFF FAIL (28 passed). The
figures were not committed, and the release run was not made, because the
project's checks failed on the layout:

::

   FAIL  worst clock transition         54.3 ps at g_bank[6].u_bank.u_sram.memory/wclk, limit 40 ps
   FAIL  core_clk skew                  90.2 ps (207.6 to 297.7 ps), limit 80 ps
   PASS  setup slack                    49.0 ps, derated, at SS in func mode
   PASS  hold slack                     9.8 ps, derated, at FF in func mode
   PASS  worst data transition          64.9 ps at _103043_/B, limit 70 ps
   PASS  SLVT share                     4.0% (2773 of 69961 logic cells, taps, fill and decaps left out), limit 32%
   FAIL  FF input_hold    model   404.06 ps, flat   409.56 ps, difference  -5.50 ps, limit 5.0 ps

The SRAM write clock, fed two levels above its leaf and placed beside the
buffer there, drove its 25 fF pin over a long wire, and clocked the SRAMs
about 50 ps before the registers, which set the early end of the skew.
Standard-cell power was 19.66 mW (power_mw 79.149 less macro_power_mw
59.493), against 19.5 mW in release 1.0, with 722 clock buffers against
477. The Liberty model's input hold at FF differed from flat timing by
5.50 ps, over the read-back's 5.0 ps.

4. G24: SRAM clocks back on their leaf
======================================

G24 feeds the SRAM clock buffers from the leaf's own net again, placed
midway to the pins, as in release 1.0, and keeps the other fixes. It
places 70,301 cells at global routing, 301 over the target, because the
SRAM write inputs take their hold buffers again. Its routed layout was
checked with sign-off's extraction and the project's layout figures only;
no whole sign-off run was made on it. The skew came back within its limit,
and one clock net, feeding port register branches, stayed 1.8 ps over the
transition limit at SS::

   PASS  setup slack                    65.6 ps, derated, at SS in func mode
   PASS  hold slack                     10.2 ps, derated, at FF in func mode
   PASS  worst data transition          65.0 ps at _063254_/B, limit 70 ps
   FAIL  worst clock transition         41.8 ps at port_clock_buffer_27/A, limit 40 ps
   PASS  core_clk skew                  69.0 ps (228.4 to 297.3 ps), limit 80 ps
   PASS  clock trunk share on M5-M7     96.9% of 5565.8 um on 160 trunk nets
   PASS  SLVT share                     3.7% (2587 of 70301 logic cells, taps, fill and decaps left out), limit 32%

5. G25: at most six clock branches a net
========================================

G25 caps the port registers' clock branches at six a clock net (617 of
1,472 port registers on 45 branches) and keeps G24's SRAM clocks. It places
70,597 cells at global routing. The same checks as G24 passed but one: the
input of a level-6 tree buffer fed by such a net read 40.0 ps at SS, at the
limit of 40 ps, and the check counts that as failed. No whole sign-off run
was made on it::

   PASS  setup slack                    66.6 ps, derated, at SS in func mode
   PASS  hold slack                     9.8 ps, derated, at FF in func mode
   PASS  worst data transition          62.1 ps at _057610_/A, limit 70 ps
   FAIL  worst clock transition         40.0 ps at clkbuf_6_0__f_core_clk/A, limit 40 ps
   PASS  core_clk skew                  69.3 ps (228.5 to 297.8 ps), limit 80 ps
   PASS  SLVT share                     3.7% (2585 of 70597 logic cells, taps, fill and decaps left out), limit 32%

The best figure with every other limit of the layout met is therefore G24
and G25's 70,300 to 70,600 cells, short of 70,000 by the SRAM write hold
buffers that the early SRAM clock of R11 saved, and the clock branches of
the port registers are held back by the transition limit of the nets that
feed them. A release needs a whole sign-off run of such a layout, with the
branches capped lower or fed by a buffer of their own, and its views.

6. G26 to G36: clean builds, power and the release candidate
=============================================================

G24 and G25 had been run again from the tree stage of an earlier build,
whose chain report the scan reorder had already rewritten. The chains as
stitched now go to a report of their own, which the reorder reads, so that
a run from the tree stage starts where a clean build does. Each run below
was built with seven flow threads and judged on its routed layout with
sign-off's extraction (``signoff run --only parasitics``), the project's
layout figures, sign-off's power check (``--only power``) and
``make cell-classes``. Standard-cell power is power_mw less macro_power_mw
(59.493 mW in every run). None of these had a whole sign-off run.

G26 steps a clock buffer to the next stronger size while its net reads
slower than 36 ps (the 40 ps limit less 10%) on the estimates after the
branches are added; 23 buffers were stepped and the worst clock pin went
from 46.0 to 36.0 ps on those estimates. Its routed layout met every layout
figure (worst clock pin 39.4 ps at SS), but it placed 70,949 cells,
standard-cell power was 21.32 mW and 7.5% of the logic was SLVT. The hold
repair after the tree had left eight SRAM write-data ends of bank 3 short of
hold, mended them with setup slack, and then ran a setup repair of its own
that resized 19,862 cells (14,552 up, 4,786 to SLVT, 5.8% more area) for 12
ends that missed setup by up to 58 ps. G27 (branch limit 10) did the same
(19,969 cells resized). G28, a clean rebuild of G25's flow without the
stepping, resized 18,900: the resize came with the SRAM clocks back on their
leaf, and G24 and G25, run from the tree stage of older builds, had not
shown it. G29 let the hold repair after the tree leave setup misses for the
setup repair after it; the tool then repaired the functional mode on its
own and placed 82,029 cells, 17,155 of them setup repair cells. It was
withdrawn.

The ends were SRAM inputs on nets that also start long paths: write_count
is both the stored codeword and an operand of the forwarding adder, whose
sum the check encoder takes to write_check. G30 gives each such net a
buffer at the SRAM pins that drives them alone (282 nets, flow/sram_inputs.tcl),
so that hold delay stays off the other loads. The resize was gone, the
SRAM ends met hold with almost no hold buffers, and the standard-cell power
fell to 19.77 mW at 3.9% SLVT, with every layout figure met at 71,110 cells.

From G30 on:

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 10 10 10 20

   * - Run
     - Change
     - Placed cells
     - Standard-cell power, mW
     - Worst clock pin, ps (SS)
     - Worst data pin, ps (SS)
     - Layout figures
   * - G30
     - SRAM inputs on nets of their own, branch limit 6
     - 71,110
     - 19.77
     - 37.7
     - 66.4
     - all met
   * - G31
     - G30, branch limit 10
     - 70,304
     - 19.81
     - 42.4
     - 72.7
     - clock and data transition failed
   * - G32
     - G30, SDFHx4 barred
     - 71,826
     - 18.59
     - 40.4
     - 71.8
     - clock and data transition failed
   * - G33
     - G30, branch limit 8
     - 70,306
     - 19.74
     - 38.9
     - 63.1
     - all met
   * - G36
     - G33, scan flops downsized after global routing
     - 70,477
     - 19.24
     - 38.6
     - 66.3
     - all met

SDFHx4 has a clock pin of 0.65 fF against 0.48 fF for SDFHx1 to SDFHx3, and
in G33 its 2,367 flops drew 3.0 mW, 1.28 uW each against 0.77 to 0.86 uW for
the other sizes. Barring it (G32) cut the standard-cell power to 18.59 mW,
but the tree built for the lighter clock pins had 528 buffers and larger
leaves, whose port registers spread wider: one branch feed read 40.4 ps
at sign-off, and with eight branches a net (G34, and G35 with a 15% slew
margin after global routing) branch nets read up to 65.9 and 89.2 ps on the
estimates after the tree even at BUFx24; both were stopped there. G36 keeps
SDFHx4 for the tree and placement and, with the global routes, takes each
scan flop above x1 to the smallest size that keeps its output within the
sizing target after global routing (52.5 ps) and its setup slack 10 ps
past the margin (flow/flop_downsizing.tcl): 688 of 4,195 flops, for
19.24 mW. G36 ran from the resizing step of placement on the global
placement of the stopped G34, whose netlist does not depend on the cells
barred; a run of G33's settings on G35's global placement gave 70,204
cells and 19.60 mW, so such reruns move by about 100 cells. G36's settings
are those of run R12.

G36's figures, read on its routed layout::

   PASS  setup slack                    47.2 ps, derated, at SS in func mode
   PASS  hold slack                     10.0 ps, derated, at FF in func mode
   PASS  worst data transition          66.3 ps at _102174_/B, limit 70 ps
   PASS  worst clock transition         38.6 ps at clkbuf_2_0__f__010329_/A, limit 40 ps
   PASS  core_clk skew                  71.3 ps (219.4 to 290.7 ps), limit 80 ps
   figures: power_mw=78.732

Hold buffers and the flow's timer. The place-and-route tool times the
long-life derates without crediting the common part of launch and capture
clock paths, where sign-off's timer does. On G36's routed layout at FF, with
sign-off's extraction, the worst hold slack was 10.0 ps with that credit
and -15.9 ps without it, and of the 9,776 scan-in pins none was under
10 ps with it and 9,210 without it. Of the 2,982 hold buffers, 67 had less
than 15 ps of hold slack at their output with the credit, 1,888 had 15 to
25 ps, 826 had 25 to 35 ps and 201 more. Buffers whose slack exceeds their
own delay by the 10 ps margin could go without a hold miss at FF; this
probe did not time the SS corner or remove any, so the number that sign-off
would accept is not known. It is the largest cause left of the cells over
70,000 that this work found, and is left open.

7. R12 and R13: release 1.1
===========================

R12 is ``make record`` from a clean clone at commit ff9119e (G36's settings
in the committed flow), with seven flow threads and an empty HOME, in 49
minutes. Its layout equals G36's (70,477 placed cells, 688 flops downsized).
Sign-off's equivalence check of the routed netlist passed before the whole
run. The whole run passed every check but rebuilt, whose committed views
were still release 1.0's (28 passed), and the project's layout figures,
scan shift and four-state reset run passed. The read-back of the views
failed on one path::

   PASS  SS input_hold    model   334.47 ps, flat   338.80 ps, difference  -4.33 ps, limit 5.0 ps
   FAIL  FF input_hold    model   392.85 ps, flat   398.31 ps, difference  -5.46 ps, limit 5.0 ps
   PASS  FF output_setup  model   484.17 ps, flat   484.16 ps, difference  +0.00 ps, limit 5.0 ps

The compared path runs from req_data[0] through its port buffer, an AO32x1
and a hold buffer to its port register. The place-and-route tool, which
writes the model, timed the AO32x1 at 8.80 ps, and sign-off's timer at
14.17 ps, on the same extraction; the rest of the path agreed within
0.2 ps. The model therefore asks 5.46 ps more hold than flat timing. R11
had failed the same comparison by 5.50 ps. The open timer's own model
writer, tried on the same inputs, gave a single hold value of 88.78 ps for
the falling input, 12.9 ps less than flat timing (optimistic), so the
layout tool's model stays. The check stays failed and is listed in the
README.

Sign-off figures of R12 (runs/signoff.csv)::

   cell_area_um2  9599.49     power_mw  78.7321 (macro_power_mw 59.493)
   setup_slack_ns 0.047208    hold_slack_ns 0.010241
   synth_cells    56486       wire_length_um 540788

The layout figures of R12::

   PASS  setup slack                    47.2 ps, derated, at SS in func mode
   PASS  hold slack                     10.0 ps, derated, at FF in func mode
   PASS  worst data transition          66.3 ps at _102174_/B, limit 70 ps
   PASS  worst clock transition         38.6 ps at clkbuf_2_0__f__010329_/A, limit 40 ps
   PASS  core_clk insertion delay       290.7 ps at g_bank[7].u_bank.u_sram.memory/wclk over 9708 sinks, limit 350 ps
   PASS  core_clk skew                  71.3 ps (219.4 to 290.7 ps), limit 80 ps
   PASS  clock trunk share on M5-M7     96.7% of 5552.9 um on 160 trunk nets, limit 90%
   PASS  SLVT share                     3.9% (2760 of 70477 logic cells, taps, fill and decaps left out), limit 32%

The picture of the routed layout is runs/pictures/final-r12.png. Its views
and figures were committed at 25ef819 and pulled into the same clone, where
R13 is the whole sign-off run with ``--release``.

R13 ended in SIGNOFF PASS in 36 minutes::

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  slack        36 of 36 items passed, 700 s
   PASS  power        4 of 4 items passed, 933 s
   PASS  clocks       16 of 16 items passed, 2123 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scheduler: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 is tagged v1.1. Against the targets of this work: 70,477 placed
cells against 70,000 (missed by 477), 9,599.5 um2 of cell area against
10,383, and 19.24 mW of standard-cell power against 19.5 mW (19.54 in
release 1.0), with every limit of the specification met and the layout
figures within their limits.

8. Liberty models: input hold at FF
====================================

The failed read-back of R12 came from the place-and-route tool's delay
calculation, not from the slew, the arc, the derate or the parasitics. On
the compared path both tools saw the same input slew at _091113_/A2 (10.69
ps), the same load on _044352_ (0.634 fF, effective 0.629 fF), the same arc
(A2 falling to Y falling, positive unate) and the same early cell derate
(0.912). Both read 14.60 ps from the same conditional table. The pins A2
and A3 of that AO32x1 are both on net784, and the layout tool by default
times inputs that share a net as switching together, which took 5.90 ps
off the delay before derating and 0.8 ps off the output slew. Sign-off's
timer times the inputs one at a time. Each tool's timing of the cell is
given below.

.. list-table:: Timing of AO32x1 _091113_ at FF, early, R12's extraction
   :header-rows: 1

   * - Timer
     - Input slew (ps)
     - Load (fF)
     - Arc
     - Cell delay (ps)
     - Output slew (ps)
   * - Sign-off's timer
     - 10.69
     - 0.634
     - A2 fall to Y fall
     - 13.32
     - 6.00
   * - Layout tool, as in R12
     - 10.69
     - 0.634
     - A2 fall to Y fall
     - 7.95
     - 5.19
   * - Layout tool, inputs timed one at a time
     - 10.69
     - 0.634
     - A2 fall to Y fall
     - 13.32
     - 6.01

The session that writes the models now times such inputs one at a time,
through a setting kept with the tool's files (tools/README.rst). The views
were rebuilt on R12's DEF and sign-off parasitics, and only the two
Liberty models changed. The failed line of the read-back, before and
after::

   FAIL  FF input_hold    model   392.85 ps, flat   398.31 ps, difference  -5.46 ps, limit 5.0 ps
   PASS  FF input_hold    model   398.35 ps, flat   398.31 ps, difference  +0.04 ps, limit 5.0 ps

Every compared path of the read-back is given below.

.. list-table:: Model less flat timing (ps), limit 5.0 ps
   :header-rows: 1

   * - Path
     - SS before
     - SS after
     - FF before
     - FF after
   * - input_setup, req_data[0]
     - -0.44
     - -0.06
     - -0.21
     - -0.02
   * - input_hold, req_data[0]
     - -4.33
     - +0.11
     - -5.46
     - +0.04
   * - output_setup, grant_valid[0]
     - -1.47
     - -1.47
     - +0.00
     - +0.00

The same comparison, run by hand on other inputs, had failed before the
change on req_valid[15] (setup -5.86 ps at SS, hold -7.09 ps at FF),
req_valid[1] (hold -5.08 ps at SS) and req_data[600] (hold -5.98 ps at FF).
After it, these and req_data[300], req_data[410], cell_bus_in[100] and
credit_return[5] agree within 0.11 ps at both corners. The change moved the
hold tables of 838 of 1,549 input groups and the setup tables of up to 602,
by at most 14.2 ps, and the minimum periods of the
clocks by up to 3.7 ps. The clock-to-output arcs and clock tree paths did
not change. The damaged views were all caught. Sign-off was not run again
on the rebuilt views.
