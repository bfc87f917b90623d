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

![Routed layout, run R3 (R4 repeats it)](runs/pictures/final-r3-small.png)

## Targets and results

The targets of the specification are listed below against the figures of
the routed design. Every figure comes from run R4, the clean rebuild and whole
sign-off run of `make signoff` (see [runs/route-r3.rst](runs/route-r3.rst)),
whose figures equal those of run R3. The last column names the check that
gave each figure. Figures that touch the SRAMs rest on
their typical-only timing and power views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup slack, SS 0.63 V 100 C, OCV and aging | >= 0 at 1.25 ns | +39.9 ps (func), +568.0 ps (shift) | sign-off slack |
| Hold slack, SS and FF | >= 0 | +9.9 ps (FF), +32.1 ps (SS) | sign-off slack |
| apb_clk | 10 ns | met (crossings bounded by 1.25 ns) | sign-off slack |
| Maximum transition, data | 70 ps | 67.6 ps (SS) | layout figures |
| Maximum transition, clock | 40 ps | 39.8 ps (SS) | layout figures |
| Clock insertion delay | <= 350 ps | 249.4 ps mean at SS (sign-off), 291.0 ps latest derated sink at SS | sign-off clocks, layout figures |
| Clock skew | <= 80 ps | 31.6 ps (sign-off), 33.9 ps at SS and 20.7 ps at FF (derated spread) | sign-off clocks, layout figures |
| Clock trunk length on M5 to M7 | >= 90% | 95.7% of 4,630 um on 118 trunk nets | layout figures |
| SLVT share of instances | <= 32% | 1.9% (1,510 of 79,990) | layout figures |
| Starting utilization | 47% | 47.0% | floorplan check |
| Outline | about 2:1, east-west | 210.06 x 106.11 um (1.98:1) | sign-off placement |
| Static IR drop per rail | <= 2% | 1.64% (11.5 mV) | sign-off ir |
| Throughput | 32 grants and 32 updates per slot | 32 and 32 | bench workload |
| Uncontended latency | <= 30 cycles | 28 cycles | bench latency |
| Size | about 50,000 placed cells | 57,486 synthesized, 79,990 placed | sign-off size, placement |
| DRC, LVS, routing | clean | 0 markers beyond stock, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Coverage | 90% lines and branches | 100% lines, 98.8% branches | sign-off coverage |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | sign-off mutants |

## Status

The whole sign-off runs R3 and R4 end in SIGNOFF PASS, and the project's own
checks (four-state reset run, scan shift through all 16 chains, layout
figures) pass on the same routed design. No item is pending, so signoff/pending holds no
row. The clock tree is the tree builder's from the pin, not the plan's
spine, which gave 237 ps of skew (see the specification's clocking section). The RTL
is frozen from this release on, with the outline fixed at 210.06 by
106.11 um (22,289 um2) for 47% starting utilization. Later RTL changes need
a reason from a report, a review or a failing test.

The block places at about 80,000 instances against the plan's 50,000. The
matcher and the request matrix are each about twice their planned size, and
QUEUE_DEPTH is at its lowest accepted value (4) to come nearest the plan.
The specification explains the counts by unit.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, synthesis and the layout flow through global placement
with its checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies, floorplan and scan targets), the equivalence
proof of the placed netlist against the RTL, and the early sign-off of the
constraints and taps. `make signoff` rebuilds everything from a clean
checkout to GDS and runs the whole sign-off and the project's own checks.
`make model` runs the ordering models (outside CI). `make help` lists the
other targets.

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
| [runs/README.rst](runs/README.rst) | run table and run records |
