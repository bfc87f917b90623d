# Pontarlier-SCH request-grant scheduler

Pontarlier-SCH is the request-grant scheduler of a 32-port scheduled fabric
element, hardened as one flat block named `scheduler` on ASAP7 for a 15-year
central-office grade at 800 MHz. Inputs report new cells as increments of
1,024 virtual output queue counts, held with SEC-DED in eight SRAM counter
banks. Once per 16-cycle cell slot an iterative round-robin matcher (four
grant and accept iterations) pairs inputs with outputs that hold egress
credit, and each match leaves as a grant. A 576-bit cell bus crosses the
block in exactly two cycles, and an APB port on its own clock holds control
and status.

![Routed layout, run R8](runs/pictures/final-r8-small.png)

## Work toward release 1.1

The flow on main cuts the cells that layout adds (run records,
[runs/release-1.1.rst](runs/release-1.1.rst)). Its clean rebuild R11
placed 69,961 cells against 78,435 in release 1.0, with a cell area of
9,601.7 um2 against 10,382.9, and passed every sign-off check but rebuilt.
It was not released: the project's layout figures failed on the clock
transition (54.3 ps at an SRAM write clock pin, limit 40 ps) and the
core_clk skew (90.2 ps, limit 80 ps), the standard-cell power was 19.66 mW
against release 1.0's 19.5 mW, and the Liberty read-back of input hold at
FF differed from flat timing by 5.50 ps (limit 5.0 ps). The SRAM clocks
have since been put back on their leaf (run G24, 70,301 cells), and the
port registers' clock branches capped at six a clock net (run G25, 70,597
cells, one clock pin at 40.0 ps against the 40 ps limit). Those layouts
were checked with sign-off's extraction and the layout figures only, and
no whole sign-off run was made on them. Release 1.0 below stays the signed-off release; check out its tag
to rebuild it.

## Release 1.0

Release 1.0 is the layout of run R8, a clean rebuild by `make record` at
commit 6961072, with the hand-off views committed at 55f7633 and the whole
sign-off run with `--release` on that build (run R9). R8's whole sign-off
run passed every check but rebuilt, whose committed views were older. R9
ended in SIGNOFF PASS (30 passed, with the views and the recorded figures
compared; see [runs/route-r8.rst](runs/route-r8.rst)). The hand-off
views, the note that goes with them and the integration notes are in
[doc/handoff.rst](doc/handoff.rst) and
[doc/integration.rst](doc/integration.rst).

Closed in this release: the outline is fixed in the flow, the scan chains
are reordered by clock leaf after the tree (3,204 scan-link hold buffers
down to 641), scan_en is timed in the shift mode, the repair after global
routing keeps data transitions 10% under the limit, and make signoff
compares its figures with runs/signoff.csv (make record writes them).

Open: the SRAM figures are estimates from typical-only views; five compare
points of sign-off's RTL comparison rest on random runs (specification,
section 18); the DRC deck is sampled and LVS traces metal only; hold at FF
has 10.1 ps, the flow's margin; the burst run is written for depth 4 only.
Run R10, a clean-checkout `make signoff` of the release tag, ended in
SIGNOFF PASS in 41 minutes: 30 checks passed, the recorded figures compared
(18 of 18), the views rebuilt equal to the committed ones, and the project's
checks and the read-back of the views passed, every figure as above.

Each release is tagged (`v1.0`). A release is rebuilt from a clean clone
with its tag checked out and an empty build folder:

    git clone REPOSITORY pontarlier && cd pontarlier
    git checkout v1.0
    make signoff

`make signoff` compares every figure with the runs/signoff.csv of that tag,
and the rebuilt views with those committed in views/.

## Targets and results

The targets of the specification are listed below against the figures of
the routed design. Every figure comes from run R8 (layout figures and
runs/signoff.csv), and its release run R9 on the same build. Figures that
touch the SRAMs rest on their typical-only timing and power views and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup slack, SS 0.63 V 100 C, OCV and aging | >= 0 at 1.25 ns | +43.8 ps (func), +566.3 ps (shift) | sign-off slack |
| Hold slack, SS and FF | >= 0 | +10.1 ps (FF), +30.1 ps (SS) | sign-off slack, layout figures |
| apb_clk | 10 ns | met (crossings bounded by 1.25 ns) | sign-off slack |
| Maximum transition, data | 70 ps | 64.3 ps (SS) | layout figures |
| Maximum transition, clock | 40 ps | 37.8 ps (SS) | layout figures |
| Clock insertion delay | <= 350 ps | 289.4 ps latest derated sink at SS | layout figures |
| Clock skew | <= 80 ps | 32.3 ps at SS, 18.4 ps at FF (derated spread) | layout figures |
| Clock trunk length on M5 to M7 | >= 90% | 95.9% of 4,617 um on 118 trunk nets | layout figures |
| SLVT share of instances | <= 32% | 2.4% (1,855 of 78,435) | layout figures |
| Starting utilization | 47% | 47.0% | floorplan check, layout figures |
| Outline | 22,285 to 22,295 um2, about 2:1 | 210.06 x 106.11 um (22,289.5 um2) | sign-off goals |
| Static IR drop per rail | <= 2% | 1.64% VDD (11.5 mV), 1.60% VSS | sign-off ir |
| Throughput | 32 grants and 32 updates per slot | 32 and 32 | bench workload |
| Uncontended latency | <= 30 cycles | 28 cycles | bench latency |
| Size | plan 50,000 placed cells, now 57,500 synthesized and 78,400 placed (specification, section 4) | 57,486 synthesized, 78,435 placed | sign-off size, make cell-classes |
| DRC, LVS, routing | clean | 0 markers beyond stock, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Coverage | 90% lines and branches | 100% lines, 98.8% branches | sign-off coverage |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | sign-off mutants |

## Status

Run R9, the whole sign-off run with `--release` on run R8's clean build,
ends in SIGNOFF PASS. Run R8 passed every sign-off check but rebuilt, and
the project's own checks (four-state reset run, scan shift
through all 16 chains, layout figures) passed on the same routed design.
No item is pending, so signoff/pending holds no row. The committed views
and runs/signoff.csv are release 1.0's, so `make signoff` on main, whose
flow has changed since (see above), fails rebuilt and the comparison of
the recorded figures until a new layout is recorded. The RTL is frozen with
the outline of 210.06 by 106.11 um, which the flow now takes as fixed.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, synthesis and the layout flow through global placement
with its checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies, floorplan and scan targets), the equivalence
proof of the placed netlist against the RTL, and the early sign-off of the
constraints and taps, with the unit testbenches and the top-level runs at
depths 8 and 16. `make signoff` rebuilds everything from a clean checkout
to GDS, builds the hand-off views, runs the whole sign-off with its figures
compared with runs/signoff.csv, and runs the project's own checks and the
read-back of the views. `make record` does the same and writes the figures
instead. `make handoff` builds the views alone.
`make model` runs the ordering models (outside CI). `make help` lists the
other targets.

Three equivalence runs cover different netlists. The proof in `make ci`
covers the netlist after global placement, ahead of the clock tree, the
scan reorder and the repairs. `make equiv-routed` runs sign-off's
equivalence check alone on the routed netlist; `make signoff` runs it
before the whole sign-off run, whose own equivalence check covers the same
routed netlist.

The project needs these installed tools:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off (only SIGNOFF PASS is signed off) |
| OpenROAD-flow-scripts, OpenROAD, KLayout | the layout flow, pictures, GDS |
| Verilator | the sign-off bench and gate simulation |
| rumur | the ordering models (`make model`) |
| synthesis, layout, simulation and equivalence tools | see [tools/README.rst](tools/README.rst) |

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the block's specification, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | ports and registers |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [signoff/pending](signoff/pending) | open sign-off items (none) |
| [doc/handoff.rst](doc/handoff.rst) | hand-off note of the release |
| [runs/README.rst](runs/README.rst) | run table and run records |
