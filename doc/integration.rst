=============================================
Pontarlier-SCH scheduler: integration notes
=============================================

1. Block
========

The scheduler is delivered as one hard block, ``scheduler``, built flat in
the ASAP7 kit. It sits between the link-layer receive block to the west and
the cell crossbar to the east. Its behaviour at the ports is specified in
"Pontarlier-SCH scheduler: ports and registers", and its structure in
"Pontarlier-SCH scheduler: specification".

The 800 MHz part to integrate is release 1.5's ECO part, level
scheduler_eco2 ("Pontarlier-SCH scheduler: specification", section 22):
release 1.4's part with recovered power (section 21), with a set of spare
cells in its base layers, and a fix of UNCORRECTABLE_QUEUE made in metal
alone (section 8 below). Its base, level scheduler_spare, is the same
layout without the fix; it is the mask set that later metal fixes start
from, and it is not handed off as a part of its own. Release 1.4's part,
release 1.2 and the grade of release 1.3 at 900 MHz (section 20) stay
delivered for chips already built on them. To the chip all of them are
the same block: the same outline, pins, pin order, abstract and power
grid, so the chip's floorplan takes any of them. Their timing views, clock
arrivals, scan chains and netlists differ. Release 1.5's part has release
1.4's clocks, resets and port timing, and release 1.4's function but for
UNCORRECTABLE_QUEUE (section 8), the one register that its patch changes.

The block is delivered with the views listed below, built by ``make
handoff`` (views/scheduler_eco2/ for release 1.5's part, views/scheduler_lp/
for release 1.4's part, views/ for release 1.2, views/scheduler_900/ for
the 900 MHz grade). "Pontarlier-SCH scheduler: hand-off note" gives their
runs and the measured figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Layout of the block
   * - LEF
     - Outline, pins and obstructions
   * - Liberty
     - Timing of the block at the SS and FF corners
   * - Netlist
     - Final netlist with scan chains
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints of the func and shift modes, with the derates

2. Clocks
=========

The block has two clocks, listed below. Both enter at the centre of the
south edge.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - func
     - shift
     - Notes
   * - core_clk
     - 800 MHz, or 900 MHz in the 900 MHz grade
     - 100 MHz
     - Drives all logic except the APB bridge
   * - apb_clk
     - 100 MHz
     - 100 MHz
     - Asynchronous to core_clk

Both clocks must run while either reset is asserted. The insertion delay of
each clock inside the block is at most 350 ps, with at most 80 ps of skew.
The measured arrivals at the registers, with the derates, are listed below
(layout figures of run R14 for release 1.2, of run R23 for release 1.4's
part, of run R17 for the 900 MHz grade). The chip clock tree is balanced
to the part that it takes: release 1.4's core_clk arrivals are 36 to
38 ps later than release 1.2's at SS, and 15 to 22 ps later at FF.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Part
     - SS
     - FF
   * - core_clk
     - Release 1.4, 800 MHz
     - 257.4 to 326.8 ps, 9,720 sinks
     - 147.4 to 184.1 ps
   * - core_clk
     - Release 1.2, 800 MHz
     - 219.6 to 290.8 ps, 9,720 sinks
     - 125.1 to 169.5 ps
   * - core_clk
     - 900 MHz grade
     - 222.8 to 299.5 ps, 9,720 sinks
     - 126.7 to 171.2 ps
   * - apb_clk
     - Release 1.4, 800 MHz
     - 71.0 to 72.3 ps, 84 sinks
     - 39.2 to 40.6 ps
   * - apb_clk
     - Release 1.2, 800 MHz
     - 72.9 to 75.7 ps, 84 sinks
     - 40.0 to 42.6 ps
   * - apb_clk
     - 900 MHz grade
     - 75.0 to 76.3 ps, 84 sinks
     - 41.0 to 43.2 ps

The port budgets in section 4 count from the mean clock arrival at the
block's port registers. The chip clock tree must therefore be balanced to
the block's insertion delay, so that the neighbours' registers and the
block's port registers see the same edge together.

3. Resets
=========

Both resets are active low and may be asserted and released at any time.
Each is synchronized inside the block, and its path from the pin to the
first synchronizer stage is held within one core_clk period (1.25 ns, or
1.111 ns in the 900 MHz grade). The minimum lengths and
the effect of each reset are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum low time
     - Effect
   * - core_rst_n
     - 80 ns (64 core_clk at 800 MHz, 8 apb_clk), which serves every
       part; the 900 MHz grade needs 64 core_clk (71.1 ns)
     - Clears every core_clk register that has a reset. req_ready is low
       from the first cycle in which the core domain is in reset, and
       grant_valid, grant_data and cell_bus_out are 0 from the next. APB
       transfers end with apb_pslverr once the APB side sees the reset.
   * - apb_rst_n
     - 40 ns (4 apb_clk)
     - Clears the APB bridge. apb_pready is low in every cycle in which
       the APB domain is in reset. A write in progress may still take
       effect. The core ports go on unchanged.

A reset of one domain leaves the other domain's registers unchanged. The
core domain leaves reset three core_clk edges after core_rst_n is first
sampled high, and slot 0 begins in the next cycle. The counter banks then
initialize for 64 cycles, and req_ready rises at s = 0 of slot 4. If
apb_rst_n is released first, every APB transfer ends with apb_pslverr until
the core reset status clears.

4. Port timing
==============

The block is timed with the budgets below. Each is the delay outside
the block in the func mode, from the mean clock arrival at the port
registers, and the neighbour's logic and the chip wiring must fit within
it. Every port is timed with a BUFx2_ASAP7_75t_L driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Ports
     - Direction
     - Budget
     - Clock
   * - req_valid, req_data
     - In
     - 500 ps
     - core_clk
   * - req_ready
     - Out
     - 500 ps
     - core_clk
   * - grant_valid, grant_data
     - Out
     - 550 ps
     - core_clk
   * - credit_return
     - In
     - 600 ps
     - core_clk
   * - cell_bus_in
     - In
     - 625 ps
     - core_clk
   * - cell_bus_out
     - Out
     - 625 ps
     - core_clk
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - In
     - 4 ns
     - apb_clk
   * - apb_prdata, apb_pready, apb_pslverr
     - Out
     - 4 ns
     - apb_clk
   * - scan_en, scan_in
     - In
     - 4 ns
     - core_clk, chain 15 on apb_clk, shift mode
   * - scan_out
     - Out
     - 4 ns
     - core_clk, chain 15 on apb_clk, shift mode

The budgets are the same in nanoseconds in every part, so the neighbours'
clock-to-output and wire delays need not shrink with the 900 MHz clock.

Every request, grant, credit and cell bus port is registered inside the
block, so no path runs through it from one port to another.

5. Edges and layers
===================

The pins are placed as listed below. W is the die width, which is fixed at
the first synthesis and given in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 32

   * - Edge
     - Ports
     - Layers
     - Order
   * - North
     - req_valid, req_ready, req_data, grant_valid, grant_data
     - M5, M7
     - Input i centred at x = (i + 0.5) W / 32
   * - South
     - credit_return
     - M5, M7
     - Output j centred at x = (j + 0.5) W / 32
   * - South
     - APB, scan_en, scan_in, scan_out, core_clk, core_rst_n, apb_clk,
       apb_rst_n
     - M5, M7
     - At the centre
   * - West
     - cell_bus_in
     - M4, M6
     - Over the whole edge
   * - East
     - cell_bus_out
     - M4, M6
     - Over the whole edge

Signals and clocks use M1 to M7 inside the block, and its power grid uses
M8 and M9.

6. Power
========

The block has one supply, VDD and VSS, with its power pins on the M9 straps
of its grid. The grid uses M8 and M9 above the M1 and M2 rails. The block's
static IR drop is at most 2% per rail, measured from its M9 pins with 3 mW
taken for each of the eight SRAMs. The analysis assumes the supply
connection points below, and the chip grid must feed the block there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Assumed
   * - Bumps
     - 16 um pads on a 26.25 um pitch, in two rows whose pads span y = 18.5
       to 34.5 um and y = 71.6 to 87.6 um, eight to a row, VDD and VSS
       staggered
   * - Feed points
     - The M9 straps of the bump's net under its pad, four points a strap
   * - Straps
     - M9 every 6 um, VSS centred 3.08 um and VDD 6.08 um from the west
       edge

The drop of the chip grid up to those points adds to the block's own, and
is not in the block's figure. The chip's IR budget must therefore hold its
share outside the block's 2%.

7. Cell bus
===========

cell_bus_out in cycle c+2 equals cell_bus_in in cycle c. The latency is
exactly two core_clk cycles, with one register stage at the west edge and
one at the east edge. The bus has no handshake,
is never stalled and is not clock gated. A core reset clears both stages,
so cell_bus_out is 0 from the second cycle in which the core domain is in
reset until two cycles after the reset ends, and the cells on the bus in
that time are lost.

8. Software rules
=================

Software must follow the rules below. Registers are specified in
"Pontarlier-SCH scheduler: ports and registers", section 9.

* After a core reset CAPACITY is 0 for every output, so no output is
  granted. Keep CAPACITY[j] at 0 until the egress buffer of output j has
  drained, and then write its capacity in cells. Cells granted before the
  reset are not counted by the block.
* A CAPACITY write changes only the limit. Cells already granted still
  count against the new value.
* Enable and capacity writes take effect from the next eligibility
  sample, at the end of a slot.
* Rewrite the configuration after every core reset. A write that meets a
  core reset ends with apb_pslverr and may or may not have taken effect.
* An access to an unmapped address, or while the core is in reset, ends
  with apb_pslverr and has no effect.
* STATUS bits are sticky and cleared by writing 1. Counters stop at their
  largest value and are cleared by any write, and an event in the cycle of
  that write is lost.
* ECC_INJECT corrupts a stored count and is meant for test only. An
  uncorrectable error sets the count of one queue to 0, and the block does
  not recover the cells of that queue by itself.
* UNCORRECTABLE_QUEUE is read, the queue that it names is announced, and
  the register is written to clear it. On release 1.5's part a write
  clears only what the last read returned, so read it again after the
  write: VALID at 1 names a queue whose event arrived between the read and
  the write, and MORE at 1 says that further events arrived, whose banks
  the ECC_UNCORRECTABLE counters give. At start-up read the register before
  the first clearing write. On the earlier parts and the spare base a write
  clears everything, and the counters are compared before and after the
  read instead ("Pontarlier-SCH scheduler: ports and registers", section
  9.4).

9. Scan
=======

The block has 16 scan chains with their ports on the south edge. Chains 0
to 14 are clocked by core_clk and chain 15 by apb_clk. The modes are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 38

   * - Mode
     - scan_en
     - Clocks
     - Resets
     - scan_in, scan_out
   * - func
     - 0
     - 800 and 100 MHz
     - As driven
     - scan_in ignored, scan_out not used
   * - shift
     - 1
     - 100 MHz both
     - Held high
     - Shift in and out, 4 ns budgets

The chains and their lengths in the delivered netlist (run R14) are listed
below. Chain 0 holds the 12 registers of UNCORRECTABLE_QUEUE from release
1.2. Each chain inverts at every flop, because the scan flop has only an
inverted output.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chains
     - Clock
     - Flops per chain
     - Ports
   * - 0
     - core_clk
     - 659
     - scan_in[0], scan_out[0]
   * - 7
     - core_clk
     - 647
     - scan_in[7], scan_out[7]
   * - 1 to 6, 8 to 14
     - core_clk
     - 646
     - scan_in[c], scan_out[c]
   * - 15
     - apb_clk
     - 84
     - scan_in[15], scan_out[15]

Release 1.4's part has its own chains, stitched by location in its own
layout (run R23's netlist): chains 0 to 13 hold 647 flops, chain 14 holds
646 and chain 15, on apb_clk, 84, with the same ports. The scan shift run
of that netlist passed on all 16 chains. Release 1.5's ECO part keeps
those chains and splices its two added registers of UNCORRECTABLE_QUEUE
into chain 0, by metal, which then holds 649 flops; the spare flops of the
set are on no chain.

scan_en is timed in the shift mode from its port with a 4 ns budget on
each clock. Clock gates take scan_en on their test enable, so every flop
shifts. A
capture cycle with scan_en at 0 is covered by the func mode timing. In the
delivered netlist scan_out carries the chain ends and toggles in the func
mode, so it must not be used there.

10. Sign-off status
===================

The sign-off status of this release is given in the README.
