============================================
Pontarlier-SCH scheduler: hand-off note
============================================

1. Block
========

``scheduler`` is one flat ASAP7 block of 210.06 by 106.11 um with eight
64x64 SRAM macros, delivered as four parts that the chip's floorplan
takes alike: three at 800 MHz, of which release 1.5's ECO part is the one
to integrate, and a 900 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - 
     - Release 1.5, 800 MHz, ECO part
     - Release 1.2, 800 MHz
     - Release 1.4, 800 MHz with recovered power
     - Release 1.3, 900 MHz grade
   * - Layout
     - Release 1.4's part with 704 spare cells in its filler sites (the
       base, level scheduler_spare) and the fix of UNCORRECTABLE_QUEUE
       made on it in metal alone, with 22 of the spares (specification,
       section 22)
     - Release 1.1's layout with the functional ECO of UNCORRECTABLE_QUEUE
       ("Pontarlier-SCH scheduler: specification", section 19)
     - Release 1.2's RTL with clock gating of registers that hold behind
       an enable, laid out in full with the part's repairs and closing
       stage (specification, section 21)
     - Release 1.2's RTL laid out in full at 900 MHz (specification,
       section 20)
   * - Run, checkout
     - R26 at 4eee94c, signed off again by R27 at 6733c27
     - R14, 166b294
     - C4 (built by make lp, 53d5230), signed off by R22 and by the
       release run R24 at 4e69548
     - R17 (see the README for its checkout)
   * - Placed cells
     - 70,699
     - 70,841
     - 69,995
     - 70,895
   * - Standard-cell power on the workload
     - 15.21 mW
     - 19.31 mW
     - 15.20 mW
     - 21.68 mW (at 900 MHz)
   * - Views
     - views/scheduler_eco2/
     - views/
     - views/scheduler_lp/
     - views/scheduler_900/

Release 1.5's ECO part takes release 1.4's place as the 800 MHz part to
integrate: the same pins, pin order, outline, grid and abstract, and
release 1.4's function but for UNCORRECTABLE_QUEUE. A write of that
register now clears only what the last read returned, so software reads
it again after its clearing write ("Pontarlier-SCH scheduler: ports and
registers", section 9.4; integration notes, section 8). The part has its
own Liberty models, netlist, SPEF, clock arrivals and scan chains (chain 0
holds the two added registers, 649 flops). Its base, the spare base, is
the same layout without the fix: it is the mask set from which later
metal fixes start, and it is not handed off as a part of its own. Release
1.4's part and release 1.2 stay in views/ for chips already built on
them.

The views below are built by ``make handoff`` (release 1.2), ``make
signoff-lp`` (release 1.4's part), ``make signoff-eco2`` (release 1.5's
part) and ``make signoff-900`` (the 900 MHz grade) from each routed
layout, and the committed ones equal them, as sign-off's rebuilt check of
each level showed. The four parts have the same outline, pins, pin order
and power grid, and their abstracts (LEF) are equal. The Liberty models, the netlist, the
SPEF, the SDC's reference pins and the GDS differ. Release 1.1 (tag v1.1,
runs R12 and R13) and release 1.0 (tag v1.0) have their views in their
tags.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The routed block, with the SRAMs as references to the kit's macro
   * - LEF
     - Outline, signal pins on M4 to M7 at their edges, VDD and VSS on the
       M9 straps, M1 to M8 obstructed over the die
   * - Liberty
     - Timing models at SS and FF from sign-off's extraction, with the
       long-life derates
   * - Netlist
     - Final netlist, with and without power pins
   * - SPEF
     - Sign-off's extraction at SS and FF
   * - SDC
     - func and shift at SS and FF, with the derates of each corner
   * - Long-life set-up
     - The set-up script and the derates and limits that it writes from
       the installed kit

2. Measured figures
===================

The figures below come from the project's layout figures on each part's
routed layout and from sign-off's report of its level: run R26 for
release 1.5's part, run R14 for release 1.2 and run R23 for release 1.4's
part (layout C4; core_clk at 1.25 ns), and run R17 for the 900 MHz grade
(1.111 ns). Slack is given as func /
shift.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.5, 800 MHz
     - Release 1.2, 800 MHz
     - Release 1.4, 800 MHz
     - 900 MHz grade
   * - Setup slack at SS, derated
     - +39.6 / +333.2 ps
     - +47.3 / +278.9 ps
     - +39.6 / +389.1 ps
     - +52.5 / +279.4 ps
   * - Hold slack at SS, derated
     - +27.7 / +27.7 ps
     - +29.3 / +29.3 ps
     - +27.7 / +27.7 ps
     - +28.2 / +28.2 ps
   * - Hold slack at FF, derated
     - +11.0 / +11.0 ps
     - +10.0 / +10.0 ps
     - +11.4 / +11.4 ps
     - +8.8 / +8.8 ps
   * - Worst transition, data, at SS (limit 70 ps)
     - 64.2 ps
     - 66.3 ps
     - 64.2 ps
     - 67.4 ps
   * - Worst transition, clock, at SS (limit 40 ps)
     - 39.1 ps
     - 38.7 ps
     - 39.1 ps
     - 37.9 ps
   * - Clock trunk length on M5 to M7 (at least 90%)
     - 93.8% of 6,617 um
     - 96.7% of 5,553 um
     - 93.8% of 6,617 um
     - 95.6% of 5,372 um
   * - core_clk insertion and skew at SS
     - 326.8 ps, 69.1 ps
     - 290.8 ps, 71.1 ps
     - 326.8 ps, 69.4 ps
     - 299.5 ps, 76.7 ps
   * - Static IR drop, VDD and VSS
     - 1.62%, 1.58%
     - 1.64%, 1.60%
     - 1.62%, 1.58%
     - 1.84%, 1.80%

3. Outline, pins and supply
===========================

The die is 210.06 by 106.11 um with the core 1.08 um inside each edge. The
request and grant pins are on the north edge, the credit, APB, scan, clock
and reset pins on the south edge, cell_bus_in on the west edge and
cell_bus_out on the east edge, as "Pontarlier-SCH scheduler: integration
notes" gives them. VDD and VSS are the M9 straps, every 6 um. The drop
analysis assumed 16 um bumps on a 26.25 um pitch in two rows, fed into the
straps under each pad (integration notes, section 6).

4. Estimates and open items
===========================

The SRAMs have only a typical view, so every path and power figure that
touches them is an estimate, taken with 10% derates on both sides. The
Liberty models' clock-to-output arcs are derated by script, because the
model writer leaves the derates out. The models are written with the
inputs of a gate that share one net timed one at a time, as sign-off's
timer does, because the layout tool's default shortened such early delays
and the models asked up to 7 ps more input hold than flat timing. On the
compared paths they agree with flat timing within 1.5 ps. The models leave
out the scan_out bounds that the SDC sets with exceptions. The DRC deck is
sampled on 49 of 242 windows, and LVS traces the metal only, because the
kit has no device extraction for the cells. Five compare points of
sign-off's RTL comparison (the parity error sum) rest on random runs. The
hold margin at FF is the flow's 10 ps (10.0 ps) in release 1.2, and
11.4 ps in release 1.4's part, whose closing stage repairs to 12 ps in its
own timing of the routed layout, and 11.0 ps in release 1.5's part, at a
port input that its fix does not touch. In the
900 MHz grade the worst hold at FF, 8.8 ps in the layout figures and 8.3 ps
in sign-off's report, is the APB input apb_paddr[4] into the bridge, under
the flow's 10 ps and over the limit. The
read-back of the models times both sides with core_clk at 1.25 ns in all
four parts. It compares the model with flat timing on the same clock, which
the period does not enter, but its slack figures are not those of 900 MHz.

Each Liberty model is written by ``make handoff`` in a session of its own,
with only its corner's libraries and parasitics loaded, so that the FF
model does not take the SS corner's delays, which would hide hold misses
at the chip's level. In the committed models of the three earlier parts, the
smallest rising clock-to-output delay of every output at FF is 0.52 to
0.58 of the same arc's at SS (for grant_data[0] of release 1.4's part,
210.3 ps against 378.5 ps), as a read of the Liberty files showed.

Release 1.5's part carries the spare set of its base: 618 of the set's
640 logic cells and flops stay tied, in the 31 modules other than 3_0,
for later fixes in metal. Its own
fix used every logic spare of module 3_0, the module beside the register
file, so a later fix there reaches module 2_0 or farther
(specification, section 22.9). A metal fix on this part changes the
masks from M1 up; the grid above M7 has stayed the base's.
