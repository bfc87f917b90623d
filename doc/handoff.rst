============================================
Pontarlier-SCH scheduler: hand-off note
============================================

1. Block
========

``scheduler`` is one flat ASAP7 block of 210.06 by 106.11 um with eight
64x64 SRAM macros, delivered in two speed grades that the chip's floorplan
takes alike.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - Release 1.2, 800 MHz
     - Release 1.3, 900 MHz grade
   * - Layout
     - Release 1.1's layout with the functional ECO of UNCORRECTABLE_QUEUE
       ("Pontarlier-SCH scheduler: specification", section 19)
     - Release 1.2's RTL laid out in full at 900 MHz (specification,
       section 20)
   * - Run, checkout
     - R14, 166b294
     - R17 (see the README for its checkout)
   * - Placed cells
     - 70,841
     - 70,895
   * - Views
     - views/
     - views/scheduler_900/

A third part, the 800 MHz part with recovered power (level
``scheduler_lp``, specification section 21), has its views in
views/scheduler_lp/, written by make handoff from run C4 and compared by
the rebuilt check of its sign-off run R22 (SIGNOFF PASS). Its abstract
equals release 1.2's, its standard-cell power on the workload is
15.20 mW against release 1.2's 19.31 mW, and its hold at FF is +11.4 ps.
Its release run, one make signoff of all four levels, has not been made,
so release 1.2 stays the 800 MHz part to integrate until release 1.4 is
tagged.

The views below are built by ``make handoff`` (release 1.2) and ``make
signoff-900`` (the 900 MHz grade) from each routed layout, and the
committed ones equal them, as sign-off's rebuilt check of each level
showed. Both grades have the same outline, pins, pin order and power grid,
and their abstracts (LEF) are equal. The Liberty models, the netlist, the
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

The figures below come from the project's layout figures on each grade's
routed layout and from sign-off's report of its level: run R14 for release
1.2 (core_clk at 1.25 ns) and run R17 for the 900 MHz grade (1.111 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 800 MHz func
     - 800 MHz shift
     - 900 MHz func
     - 900 MHz shift
   * - Setup slack at SS, derated
     - +47.3 ps
     - +278.9 ps
     - +52.5 ps
     - +279.4 ps
   * - Hold slack at SS, derated
     - +29.3 ps
     - +29.3 ps
     - +28.2 ps
     - +28.2 ps
   * - Hold slack at FF, derated
     - +10.0 ps
     - +10.0 ps
     - +8.8 ps
     - +8.8 ps
   * - Worst transition, data, at SS (limit 70 ps)
     - 66.3 ps
     - 66.3 ps
     - 67.4 ps
     - 67.4 ps
   * - Worst transition, clock, at SS (limit 40 ps)
     - 38.7 ps
     - 38.7 ps
     - 37.9 ps
     - 37.9 ps
   * - Clock trunk length on M5 to M7 (at least 90%)
     - 96.7% of 5,553 um
     -
     - 95.6% of 5,372 um
     -
   * - core_clk insertion and skew at SS
     - 290.8 ps, 71.1 ps
     -
     - 299.5 ps, 76.7 ps
     -
   * - Static IR drop, VDD and VSS
     - 1.64%, 1.60%
     -
     - 1.84%, 1.80%
     -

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
hold margin at FF is the flow's 10 ps (10.0 ps) in release 1.2. In the
900 MHz grade the worst hold at FF, 8.8 ps in the layout figures and 8.3 ps
in sign-off's report, is the APB input apb_paddr[4] into the bridge, under
the flow's 10 ps and over the limit. The
read-back of the models times both sides with core_clk at 1.25 ns in both
grades. It compares the model with flat timing on the same clock, which
the period does not enter, but its slack figures are not those of 900 MHz.
