======================================================================
Pontarlier-SCH: runs of release 1.5, the spare base and its metal ECO
======================================================================

1. Purpose
==========

Release 1.5 is release 1.4's part with a set of spare cells in its base
layers (level ``scheduler_spare``) and a fix of UNCORRECTABLE_QUEUE made
in metal alone on that base (level ``scheduler_eco2``), as "Pontarlier-SCH
scheduler: specification", section 22, plans them. The runs below were
made in the working build, in stage variants of the part's build folder
(build/flowlp, variants spare and eco2), on seven flow threads unless
noted. Power figures are sign-off's on the part's workload: the bench run
``+test=workload`` with its default seed, 2,475 core_clk cycles of 1.25 ns,
in the func mode at the typical corner, 100% of pins annotated, each SRAM
at its Liberty power and 3 mW.

2. Placement of the spare set
=============================

The set's stage (flow/spare_insert.tcl) takes the part's routed database,
places each module's cells in runs of filler cells near its grid point,
refills what is left of each removed filler, ties every spare input low
and routes the 64 tie nets alone with every other wire held
(flow/route_held.tcl). Three ways of placing the set were tried on the
20-cell module of the first plan before the committed one, and were not
kept.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Placement
     - Result
   * - Any free run of sites near the point
     - The router found no access point for 32 pins
   * - Runs whose pins the router can reach
     - 61 routing violations, most of them shorts between tie wires and
       the M2 inside SDFHx1
   * - The module at its point, the flops where they fit
     - Tie wires of up to 30 um, and a tied clock pin at 45 ps in the
       layout figures
   * - Each module built round a pair of SDFHx1 whose M2 clears the held
       wires (committed)
     - Clean routing, every module compact (7 to 15 rows)

Six modules of the middle of the core sit away from their points, since
near them few runs of 25 free sites have M2 clear of the held wires (4 of
276 within 11 um of module 3,1's point). Their farthest cells lie 30.9 um
(3,1), 31.8 um (4,1), 22.5 um (4,0), 15.8 um (2,1), 15.6 um (5,1) and
11.0 um (3,0) from their points; the other modules lie within 1 to 10 um.

The picture below shows where the 704 spare cells stand, drawn by
flow/picture_spares.tcl from run S1's DEF (runs/pictures/spares-s1.png).

.. image:: pictures/spares-s1.png

3. S1: the spare base
=====================

S1 is make spare at the committed set of 22 cells a module, then a whole
sign-off run of ``scheduler_spare`` (36 minutes on eleven cores, 11.3 GB
at its largest process) and make spare-checks. The stage placed 704
cells, removed 3,027 fillers and added 220, tied 1,472 inputs on 64 nets,
and routed those nets with all 72,815 other nets equal to release 1.4's
DEF. The rebuild is repeatable: a second make spare gave the same DEF.

::

   SIGNOFF PASS scheduler_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       cells_added 704, cells_removed 0, cells_moved 0, nets_rerouted 64
   PASS  ir           drop/VDD 1.6166 %, drop/VSS 1.5843 %

The table below gives S1 beside release 1.4's part (run R22, the same
layout as R24's), with sign-off's figures and the project's layout
figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4 (R22)
     - Spare base (S1)
     - Limit or target
   * - power_mw
     - 74.695 mW
     - 74.697 mW
     - at most 76.87 mW
   * - Standard-cell power
     - 15.201 mW
     - 15.203 mW
     - at most 17.38 mW
   * - Setup, SS, func / shift
     - +39.6 / +389.1 ps
     - +39.6 / +389.2 ps
     - at least 0
   * - Hold, FF / SS
     - +11.35 / +27.7 ps
     - +11.36 / +27.7 ps
     - at least 0, 10 ps kept
   * - Worst data / clock transition, SS
     - 64.2 / 39.1 ps
     - 64.2 / 39.1 ps
     - at most 70 / 40 ps
   * - core_clk insertion, SS / FF
     - 326.8 / 184.1 ps
     - 326.8 / 184.1 ps
     - at most 350 ps
   * - core_clk skew, SS / FF
     - 69.4 / 36.7 ps
     - 69.4 / 36.7 ps
     - at most 80 ps
   * - Trunks on M5 to M7 / SLVT share
     - 93.8% / 2.9%
     - 93.8% / 2.8%
     - at least 90% / at most 32%
   * - Static IR drop, VDD / VSS
     - 1.62% / 1.58%
     - 1.62% / 1.58%
     - at most 2%
   * - Placed / synthesized cells
     - 69,995 / 54,718
     - 70,699 / 54,718
     -
   * - Cell area
     - 9,595.1 um2
     - 9,679.1 um2
     - at most 9,720.3 um2
   * - Wire length
     - 552,302 um
     - 552,706 um
     -

The worst paths are release 1.4's: setup at SS from g_input[21]'s
port_data[20] into g_bank[5]'s entry_delta[61], hold at FF from
u_egress_credit's outstanding[211] into out_eligible[26]'s scan input,
and hold at SS from the matcher's grant_pointer_next[86] into
grant_pointer[86]. The core_clk skew runs from u_egress_credit's
credit_registered[64] (257.4 ps at SS) to bank 4's SRAM write clock
(326.8 ps). The SLVT share falls by 0.1 point, as the spare cells are
LVT. The four-state run passed on the base's netlist (0 unknown outputs)
and the scan shift run passed on its 16 chains of release 1.4's lengths
(647 to 84 flops).

The spares by type, with the distance from every register to the nearest
module (make spare-report), are given below. The register file's
registers lie at most 22.2 um from a module (95th percentile 14.7 um),
and the furthest register of the block 34.7 um, in the request matrix.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Max (um)
     - 95th (um)
     - Median (um)
   * - Every register
     - 34.70
     - 25.31
     - 11.07
   * - Matcher
     - 34.26
     - 30.21
     - 17.08
   * - Request matrix
     - 34.59
     - 27.68
     - 14.67
   * - Register file
     - 22.22
     - 14.71
     - 8.16
   * - APB bridge
     - 22.46
     - 22.12
     - 14.99
   * - Banks (each)
     - 15.2 to 19.6
     - 13.5 to 18.2
     -

4. S2: the base's power beside release 1.4's
============================================

S2 is make power-breakdown on S1's and R22's sign-off runs, on the same
workload, in mW. The 64 spare flops count among the register clock pins
with no power, as their clocks are tied.

::

    Group                         R22 cells   R22 total   S1 cells   S1 total
    Clock tree buffers and gates        757      3.3786        757     3.3788
    Register clock pins                9788      4.2341       9852     4.2341
    Other register power                  0      1.6759          0     1.6761
    Combinational logic               44644      1.6148      45284     1.6155
    Repair buffers                    11076      4.1508      11076     4.1514
    Hold buffers                       3730      0.1468       3730     0.1468
    SRAMs, Liberty                        8     35.4942          8    35.4942
    SRAMs, assumed                        0     24.0000          0    24.0000
    Total                             70003     74.6952      70707    74.6969

The spare cells draw 0.79 uW, all of it leakage, against the plan's
0.87 uW, and no internal or switching power. Leakage of the standard cells
rises from 0.1242 to 0.1250 mW. The rest of the 1.7 uW difference is
switching on the repair buffers and the clock tree (0.6 and 0.1 uW),
whose cells and wires are release 1.4's; its cause was not traced. No
clock pin is added to the tree.

5. W1 and W2: the register change on the bench
==============================================

W1 is make eco2-window-case: the window run with the ECO's model and bench
on release 1.4's RTL, and then on the patched RTL.

::

   release 1.4: BENCH FAIL APB read 0x014: apb_prdata mismatch, expected 0x80001103 seen 00000000
   patched:     BENCH PASS
   eco2-window-case: PASS, the window run fails on release 1.4's RTL and passes on the ECO's

W2 is sign-off's lock, design, bench, coverage and mutant checks on the
patched copy (make bench-eco2), with the window run after the ecc run in
one simulation: 12 runs pass, 100% of lines and 98.9% of branches are
covered, and 29 of 30 and 19 of 20 mutants are caught. The survivors are
the part's two (specification, section 21.8).

6. F1: the first ECO
====================

F1 is make eco2-map and make eco2 on S1's layout. The mapper
(scripts/eco_spare.py) found the 12 changed and 2 added registers with
vectors focused near the rare clearing write, and rewrote each changed
input as its old value overridden by a product term, which took 78 logic
spares against 166 for the synthesized cones copied, plus 19 BUFx4 for
nets that grew by more than 30 um. The added registers took the two
SDFHx1 of module 3,0, in scan chain 0 after status[2] and status[1],
with their clocks on those registers' leaf nets.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Spares used
     - SDFHx1
     - NAND2x1
     - AOI21x1
     - OAI21x1
     - BUFx4
   * - 99 in 18 modules
     - 2
     - 23
     - 13
     - 11
     - 19

The rest are 9 NOR2x1, 7 AND2x2, 5 OR2x2, 5 AO21x1, 3 AO22x1 and 2
INVx2. 192 nets were touched, 186 routed with every other wire held, 0
routing and antenna violations, and 72,786 held nets equal to the base's.
The touched nets' wire grew from 1,112 to 5,955 um, most of it on M4 to
M6. Every mapper check stopped on its bad input (make eco2-map-case: a
register left on its old net, a spare used twice, a tie left on a used
input, a cell outside the set, a spare out of reach, a command other than
a connection, a wrong chain report, and a reach too short to build the
fix).

The stage's timing missed, so it wrote no database::

   ECO2: func_slow       -148.82      28.49              9                0
   ECO2: worst data transition 464.8 ps at spare_5_2_OAI21x1_0/A1, 225 pins over the limit
   ECO2: worst clock transition 39.0 ps at clkbuf_leaf_8__010361_/A, 0 pins over the limit
   Error: eco2_timing.tcl, 163 ECO2: the result misses: setup -148.82 ps in func_slow; 225 data pins over the transition limit

Before the 19 buffers it missed setup by 497.6 ps with 258 pins over
70 ps. The cause is the spread of the patch: its gates stand on x1 spares
in 18 modules, up to 86 um from the pins that they drive, and existing
cells now drive long new wires. Hold met 10 ps in every scene.

7. F2 and F3: the patch at the shared control nets
==================================================

F1's per-bit gates came from each data register's own next state. The new
next state of each data bit is its old one except where a clearing write
meets a VALID that an event set after the last read, in which case the
register holds. F2 and F3 let the mapper look for such a change at the
shared control nets of the old cones: each net is forced to 0 and to 1 on
every vector, the value that each vector needs is read off, and where it
is the old value with a small product term added or removed, only that
net's loads move to a new net.

One net serves: _024540_, the AND4 ahead of the clear net _046338_,
becomes ``_024540_ & !(queue_valid & queue_valid_unread)``. Its one load
(_091192_/A) moves to the new net, built of an AOI21x1 and three INVx2, and
all 10 data bits and queue_valid take the new behaviour with no gate of
their own. queue_more and the two added registers match no existing net,
so their cones are still copied, down to the banks' error flags.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 20 20 20

   * - Run
     - Spares (logic, BUFx4, flops)
     - Nets
     - func_slow setup / hold
     - func_fast setup / hold
     - Data pins over 70 ps
   * - F1
     - 78, 19, 2
     - 192
     - -148.8 ps / +28.5 ps
     - +370.5 ps / +11.8 ps
     - 225 (464.8 ps)
   * - F2
     - 55, 17, 2
     - 138
     - -164.5 ps / -5.5 ps
     - +369.7 ps / -11.1 ps
     - 185 (311.7 ps)
   * - F3
     - 56, 14, 2
     - 128
     - -118.8 ps / +27.2 ps
     - +348.5 ps / +11.5 ps
     - 149 (320.9 ps)

F2's hold misses were on an added flop's scan input, and F3 puts a spare
BUFx4 on each. F3 also pulls each gate towards the registers that it
serves and raises the mapper's reach to 120 um, since the pull took some
gates beyond 90 um from far leaves of the copied cones. Its spares stand
in 14 modules, most of them in 2_0, 3_0, 3_1 and 3_2, with a median
distance of 22 um to the nearest other pin of each joined net. Hold meets
10 ps in every scene, and the worst clock transition is 37.8 ps.

F3 misses setup at queue_more_unread (-118.8 ps) and queue_more
(-80.3 ps), whose copied cones start at the banks' error flags across the
die and pass the weak AND3x1 _062812_ (305 ps of transition), and at
req_ready[31] and [27] (-6.8 and -3.4 ps), output ports that the patch
does not touch. The last two were not explained. Sums of products over
nearby nets for the three copied registers were correct but took 67 to
83 gates, more than the spares near the register file's south group. The
mapper's self-checks passed on F3's edits (make eco2-map-case).

A fourth mapping (F4, not laid out) wrote the three copied registers'
next states as sums of products over nearby nets chosen one at a time.
Within 20 um of the south group, none of the 2,819 driven nets equals an
internal signal of the synthesized cones, so the search settled on
unrelated nets: two of the three inputs took 10 and 5 products over 10 and
7 nets, the third stayed ambiguous, the cover grew to 78 gates, and in one
run the mapper's own check refused a don't-care guessed from 509 of 1,024
input combinations. The method was not kept.

8. F5 and F6: the fix over the base's own nets
==============================================

F5 and F6 write the fix as logic over nets that the base already routes
beside the register (eco/scheduler_eco2.logic, read by make eco2-map with
``--logic``): the event and its inverse, the register's write, VALID and
MORE, the reset and its inverse, access_start, the register's decode and
the banks' flags. Nothing is copied from the synthesized cones, so no new
wire reaches the banks across the die. Runs F5 and F6 were made on R25's
spare base (section 9), in its build folder, on five flow
threads.

F5 gave the next states as expressions and let the mapper cover them: 22
gates, 2 flops and 4 BUFx4, 28 spares in modules 1_0, 2_0, 2_1 and 3_0,
56 nets touched. It met setup and hold, but missed the data transition
limit at 72 pins, up to 175.6 ps at spare_1_0_AOI21x1_0/A1::

   ECO2: func_slow         33.29      29.16              0                0
   ECO2: func_fast        389.70      11.64              0                0
   ECO2: worst data transition 175.6 ps at spare_1_0_AOI21x1_0/A1, 72 pins over the limit

The cause is drive, not delay. The spares are x1 cells (INVx2, AND2x2,
OR2x2, XOR2x2 and XNOR2x2 aside), and the cover spread the gates over
four modules up to 45 um apart. The worst pins sat on nets from x1 outputs
to other modules: the added flops' QN to module 1_0 (174.6 ps), a NOR2x1
in 3_0 to 2_1 (158.1 ps). Base nets with weak drivers also grew: the
event's INVx1 (18.0 ps in the base, 125.0 ps with two loads at 8 and
20 um), access_write's SDFHx1 QN (35.3 ps, 88.8 ps with one load 14 um
away) and the banks' OA331x1 (20.6 ps, 93.4 ps).

F6 writes the fix gate by gate (``gate`` statements) on the set's types
and places each gate (``place``). Three choices keep every new wire short
or strongly driven:

- Every gate but one stands in module 3_0, 8 um from the register; the one
  gate in 2_0, 19 um away, is an AND2x2, and an INVx2 drives its far input.
- Weak base nets take no load or one short one: the read strobe is
  access_start & decode & !C (the register's write C holds access_write),
  so access_write's weak QN is not used, and the flops take the event's
  inverse from its AND2x2 where they can.
- The base's own terms do part of the work: with CK on _091218_/B, the
  base's _046364_ is !VK and its _046366_ VALID's next state; the OA211
  _091229_ makes the unread MORE term X = !S & B, and MORE's cone takes
  X & !MK on the pins that read it. Two gates rest on exclusive inputs: the
  read and the reset are never 1 together, since access_start holds the
  reset flop's inverted output, and X is 0 under reset, since B holds
  !RST. Each OR of those pairs is an XOR, and the NOR an XNOR.

The added flops' scan inputs take the set's two hold buffers of 3_0
(HB1xp67 and HB4xp67) in place of BUFx4, which leaves the BUFx4 free. The
mapper's own check passed: the patched netlist agrees with the
synthesized one at every register input on 32,768 uniform and 32,768
focused vectors of two further seeds. The stage met every part of its end
check::

   ECO2: func_slow         33.29      29.13              0                0
   ECO2: func_fast        389.70      12.06              0                0
   ECO2: shift_slow       308.63      29.13              0                0
   ECO2: shift_fast       766.91      12.06              0                0
   ECO2: worst data transition 66.2 ps at _071192_/D, 0 pins over the limit
   ECO2: worst clock transition 37.7 ps at clkbuf_leaf_8__010361_/A, 0 pins over the limit

The worst setup and transition are not the fix's: the paths through the
42 rewired nets have at least +301.5 ps of setup and +16.8 ps of hold in
the stage's reports (5_3_eco2_setup.rpt and 5_3_eco2_hold.rpt), and the
worst setup, +33.29 ps in both F5 and F6, lies elsewhere; sign-off times
the base's worst at +39.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 20 20 20

   * - Run
     - Spares (logic, buffers, flops)
     - Nets
     - func_slow setup / hold
     - func_fast setup / hold
     - Data pins over 70 ps
   * - F5
     - 22, 4, 2
     - 56
     - +33.3 ps / +29.2 ps
     - +389.7 ps / +11.6 ps
     - 72 (175.6 ps)
   * - F6
     - 16, 4, 2
     - 42
     - +33.3 ps / +29.1 ps
     - +389.7 ps / +12.1 ps
     - 0 (66.2 ps, a base pin)

F6 uses 22 spares: all 20 of module 3_0 (its 2 SDFHx1, 2 NAND2x1, 2
NOR2x1, AOI21x1, OAI21x1, 2 AO22x1, AND2x2, OR2x2, AO21x1, XOR2x2,
XNOR2x2, 2 INVx2, BUFx4, HB1xp67 and HB4xp67) and the AND2x2 and BUFx4 of
module 2_0. The module beside the register is thus used up: a second fix
there would have to reach module 2_0 or farther. The mapper buffers
every net that grows by more than 30 um with the free BUFx4 nearest its
driver, which put module 2_0's BUFx4 at the far end of the INVx2's net
(design review, DR-104); the result without it was not tried. 39 nets were routed with every other
wire held; 42 nets differ from the base's DEF, three of them only by
losing a load.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Wire of the 42 nets in the base, um
     - In F6, um
   * - M2
     - 56.2
     - 11.4
   * - M3
     - 62.4
     - 16.2
   * - M4
     - 53.6
     - 173.9
   * - M5
     - 11.2
     - 123.6
   * - M6
     - 26.6
     - 98.5
   * - M7
     - 14.7
     - 25.0

The vias of the 42 nets change on every level from V1 (VIA12: 199 to
223) to V6 (VIA67: 10 to 27), and M1 carries V1's landings. The fix so
costs the masks of M1 to M7 and V1 to V6; M8, V8, M9 and V7 are as in the
base (the frozen table of scheduler_eco2). The router took M4 to M6 for
the wires between 3_0 and the register and to 2_0, as M2 and M3 there are
full of the base's held wires. A fix that kept to fewer layers would need
the held router to be bounded by layer, which it was not asked to do.

Run F7 is make eco2-map-case on F6's mapping, which the mapper rebuilt
equal to F6's edits. Every check stopped on its bad input: the seven
spoiled copies of the edits (a register left on its old net, a spare used
twice, a tie left on a used input, a cell outside the set, a spare out of
reach, a command other than a connection, a chain report that differs
from the patched netlist), a reach of 5 um, and three spoiled copies of
the logic::

   eco_spare: .../gate_type.logic:67: a gate is a logic type of the spare set with its inputs: gate CK   = AND3x1(A: C, B: NVV)
   eco_spare: .../place_type.logic:129: spare_2_0_OR2x2_0 is a OR2x2, not a AND2x2
   eco_spare: .../place_twice.logic:118: NMK2 or spare_3_0_INVx2_0 is placed twice

9. R25: every layout rebuilt, and the base's sign-off
=====================================================

R25 is a clean clone of abb48e1 with an empty HOME and an empty build
folder, on seven flow threads. It built release 1.1's layout, release
1.2's ECO, the 900 MHz grade, the part with recovered power and the spare
base, each with make's target for its level (build/release/LEVEL.built,
as make signoff builds them), from 12:47 to 14:09 UTC on 25 December.
Every DEF of the released levels equals the checksum that its release
recorded (runs/lowpower.rst, section 13):

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Level
     - DEF md5 in R25
     - As recorded
   * - scheduler
     - 02fbcb8e3c10e8945b8082bb3c3b3da6
     - equal
   * - scheduler_eco1
     - 65c0bea70f693248e629ed8e8a9c265c
     - equal
   * - scheduler_900
     - c2a72e90bc0eed56db3d188c2f3184fa
     - equal
   * - scheduler_lp, before the closing stage
     - 0ea9a73376b11f4ac9d717e226bec39e
     - equal
   * - scheduler_lp
     - 96d4406529417d0b1f883a559b68d04e
     - equal

The spare base's DEF has md5 e0d12ab356747c8f50b94e6f27fe8bcc; S1's
was not recorded. Its whole sign-off (make signoff-spare-run, on ten
cores, from 14:15 to 15:01 UTC) passed with S1's figures, compared with
runs/signoff.csv by the record check, and the project's checks (four-state
run, scan shift, layout figures in five sessions) passed::

    SIGNOFF PASS scheduler_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup at SS +39.6 ps, hold at FF +11.4 ps, power_mw 74.697 mW, cell area
9,679.1 um2 and 70,699 placed cells are S1's.

10. R26: the ECO's part built and signed off
============================================

R26 ran in R25's clone at 4eee94c, on twelve cores. make signoff-eco2
removed the ECO's folders, found the spare base up to date, synthesized
the patched copy, and rebuilt the mapping and the layout equal to F6's
(the same edits, DEF md5 598bde9eff1307a5b3b4e4d0cc87fcf2), with its
pictures. It was stopped at its extraction, so that make handoff-views
could write the views into views/scheduler_eco2 before the sign-off's
rebuilt check read them. make signoff-eco2-run SIGNOFF_FLAGS=--record then
extracted again, built the views again, ran the whole sign-off (68
minutes), the project's checks and the read-back of the views::

    PASS  rebuilt      7 of 7 items passed, 15 s
    PASS  frozen       9 of 9 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 974 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scheduler_eco2: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found 0 changes to ports, pins, pin order, outline, base
layers and layers M8, V8, M9 and V7, with cells added, removed, resized
and moved all 0 and 42 nets rerouted. The equivalence check proved all
1,058 outputs, 9,790 registers' next states, clocks and resets and 1,152
macro inputs of the routed netlist equal to the patched RTL's netlist.
The views rebuilt equal to those written from the first extraction. The
four-state run passed (0 unknown outputs), the scan shift run passed on
all 16 chains with chain 0 at 649 flops (9,790 in all), the layout
figures passed in five sessions, and the read-back of the views passed
(check_sdc, and flat timing read at SS and FF).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Spare base (R25)
     - ECO's part (R26)
     - Limit or target
   * - power_mw
     - 74.697 mW
     - 74.700 mW
     - at most 76.87 mW
   * - Standard-cell power
     - 15.203 mW
     - 15.206 mW
     - at most 17.38 mW
   * - Setup, SS, func / shift
     - +39.6 / +389.2 ps
     - +39.6 / +333.2 ps
     - at least 0
   * - Hold, FF / SS
     - +11.36 / +27.7 ps
     - +11.00 / +27.7 ps
     - at least 0, 10 ps kept
   * - Worst data / clock transition, SS
     - 64.2 / 39.1 ps
     - 64.2 / 39.1 ps
     - at most 70 / 40 ps
   * - core_clk insertion, SS / FF
     - 326.8 / 184.1 ps
     - 326.8 / 184.1 ps
     - at most 350 ps
   * - core_clk skew, SS / FF
     - 69.4 / 36.7 ps
     - 69.1 / 36.6 ps
     - at most 80 ps
   * - Trunks on M5 to M7 / SLVT share
     - 93.8% / 2.8%
     - 93.8% / 2.8%
     - at least 90% / at most 32%
   * - Static IR drop, VDD / VSS
     - 1.62% / 1.58%
     - 1.62% / 1.58%
     - at most 2%
   * - Placed / synthesized cells
     - 70,699 / 54,718
     - 70,699 / 55,139
     -
   * - Cell area
     - 9,679.1 um2
     - 9,679.1 um2
     - at most 9,720.3 um2
   * - Wire length / vias
     - 552,706 um / 764,775
     - 552,930 um / 765,187
     -

The worst setup at SS in the func mode and the worst hold at SS are the
base's paths. Two figures move with the fix. The worst shift-mode setup at
SS has the base's ends, u_apb_bridge.access_address[1] to queue_input[0],
whose clear now passes the fix's gates: it falls from +389.2 to +333.2
ps. The worst hold at FF, +11.0 ps in both modes, is from the
port req_data[753] into g_input[31]'s port_data[9], a path that the fix
does not touch; why it fell 0.36 ps was not traced. The core_clk tree now
has 9,722 sinks, the two added registers on the leaf of the status
register status[2] (clknet_leaf_101_core_clk). The synthesized netlist is the patched RTL's (55,139 cells);
the placed cells are the base's, as no cell was added. 22 of the set's
640 logic cells and flops are used (section 8); the other 618 stay tied.

11. R27: the release run's sign-off of the ECO's part
=====================================================

R27 is the ECO's whole sign-off with the release bars, in R25's clone at
6733c27, the release commit, on R26's build: ``signoff run
signoff/scheduler_eco2.toml -j 4 --release`` on fourteen cores, in 67
minutes (16:43 to 17:50 UTC). At that commit the committed views are
R26's and runs/signoff.csv holds its 17 figures, which the rebuilt and
record checks compared::

    PASS  rebuilt      7 of 7 items passed, 6 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scheduler_eco2: 31 passed; not applicable: antenna, levels, faults

Every figure is R26's. The project's checks and the read-back of the
views were not run again in R27; R26 ran them on the same build.

12. Not run or not checked
==========================

- The release run is not one make signoff of all six levels in one call
  (README, release 1.5): it is R25's rebuild of every layout with the
  released DEFs compared and the spare base's sign-off, and R26 and R27
  for the ECO's part. The four released levels were not signed off again;
  their DEFs equal those that R24 signed off.
- R25's spare sign-off ran at abb48e1, not at the release commit. Between
  the two, no input of the spare base changed: at 6733c27 make -n in that
  clone finds nothing to be done for gds, eco, spare and eco2, and lists
  only the floorplan check's DEF export and the cell-class report for g900
  and lp.
- make power-breakdown was not run on R26, so the ECO's power is given as
  sign-off's totals and groups only (+3.5 uW over the base).
- The switching rise of 0.7 uW on the base's unchanged cells (section 4)
  and the hold at FF falling 0.36 ps at a port input that the fix does not
  touch (section 10) were not traced.
- Whether the fix meets its limits without the BUFx4 that the mapper put
  at the far end of the INVx2's net (section 8) was not tried.
