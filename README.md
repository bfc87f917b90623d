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

![Routed layout of release 1.2, run R14](runs/pictures/final-r14-small.png)

## Release 1.2

Release 1.2 adds the register UNCORRECTABLE_QUEUE (offset 0x014), which
names the queue of the first uncorrectable counter error, as a functional
ECO on the routed database of release 1.1 (specification, section 19;
ports and registers, section 9.4). The RTL, constraints and layout scripts
of release 1.1 are unchanged (`git diff v1.1` touches none of them; the flow gains the
ECO's own files, and the session that writes the Liberty models times
inputs on one net one at a time), so
make rebuilds release 1.1's database first. The change to the RTL, the
model and the testbench is the patch `eco/eco1.patch`, which make applies
to a copy. The ECO synthesizes the patched copy, copies the changed
registers' cones into the routed netlist, places and routes the new cells
with every start cell locked, and signs off at the level
`scheduler_eco1` (signoff/scheduler_eco1.toml) with the same limits, a
[frozen] table and its own goals.

Release 1.2 is run R14, a clean `make record` of both levels at commit
166b294 with an empty HOME, in 109 minutes. Both levels end in SIGNOFF
PASS: `scheduler` with 28 checks passed, `scheduler_eco1` with 30 (the
committed views rebuilt, frozen and the ECO's goals included). The project's
checks passed on both levels (see Status), and the read-back of the views
passes at both corners on both (runs/eco-1.rst).

| Figure | Release 1.1 (R12/R13, ff9119e) | Release 1.2 (R14, 166b294) | Target of release 1.2 |
|---|---|---|---|
| Placed cells, as sign-off counts them | 70,477 | 70,841 | |
| Synthesized cells | 56,486 | 56,140 | |
| Cell area | 9,599.5 um2 | 9,636.3 um2 | |
| Standard-cell power (power_mw less macro_power_mw) | 19.24 mW (78.732 - 59.493) | 19.31 mW (78.802 - 59.493) | |
| Setup slack, SS, func | +47.2 ps | +47.3 ps | >= 0, repaired to 10 ps |
| Hold slack, FF | +10.2 ps | +10.2 ps | >= 0, repaired to 10 ps |
| Cells added by the ECO | | 478 (190 copied, 12 registers, 276 repair buffers) | at most 800 |
| Cells removed, resized, moved by the ECO | | 114, 0, 0 | moved: 0 |
| Nets rerouted by the ECO | | 1,098 | at most 2,700 |
| ECO's own run time | | 2 min 47 s (a rebuild to GDS: 6 min 57 s) | |

Each release is rebuilt from its tag: `git checkout v1.2` (or `v1.1`,
`v1.0`) in a clean clone, then `make signoff`. At v1.2 that rebuilds
release 1.1's database, signs it off, runs the ECO on it and signs off the
ECO level, each with the project's checks and the read-back of its views.
At v1.1 and v1.0 it rebuilds that release alone (at v1.1 it ends with the
failed read-back of input hold at FF that the tag lists). The committed
hand-off views (views/) are release 1.2's, and release 1.1's are in its
tag. The ECO's trial runs E1 to E6 and the runs of release 1.2 are
recorded in [runs/eco-1.rst](runs/eco-1.rst).

## Release 1.1

Release 1.1 is the layout of run R12, a clean rebuild by `make record` at
commit ff9119e, with the hand-off views and the recorded figures committed
at 25ef819 and the whole sign-off run with `--release` on that build (run
R13). It takes out cells that the layout added without cause (run records,
[runs/release-1.1.rst](runs/release-1.1.rst)), with every limit of the
specification met:

| Figure | Release 1.0 (R8/R9, 6961072) | Release 1.1 (R12/R13, ff9119e) | Target of release 1.1 |
|---|---|---|---|
| Placed cells, as sign-off counts them | 78,435 | 70,477 | at most 70,000: missed by 477 |
| Synthesized cells | 57,486 | 56,486 | |
| Cell area | 10,382.9 um2 | 9,599.5 um2 | at most 10,383 um2 |
| Standard-cell power (power_mw less macro_power_mw) | 19.54 mW (79.035 - 59.493) | 19.24 mW (78.732 - 59.493) | at most 19.5 mW |
| Setup slack, SS, func | +43.8 ps | +47.2 ps | >= 0, repaired to 10 ps |
| Hold slack, FF | +10.1 ps | +10.2 ps (sign-off), +10.0 ps (layout figures) | >= 0, repaired to 10 ps |
| Worst data / clock transition, SS | 64.3 / 37.8 ps | 66.3 / 38.6 ps | 70 / 40 ps |
| core_clk skew, SS | 32.3 ps | 71.3 ps | at most 80 ps |
| SLVT share | 2.4% | 3.9% | at most 32% |

The target of 70,000 placed cells was missed by 477, after the attempts
that the run records list (G1 to G36). What limits it: the SRAM write
inputs and the input port registers need hold delay (2,254 hold buffers on
functional paths and 282 buffers of the SRAM inputs), the port registers'
clock branches are capped at eight a clock net by the clock transition
limit of the nets that feed them, and the place-and-route tool times the
long-life derates without crediting the common clock path, which sign-off
credits, so part of the 2,982 hold buffers is more than sign-off needs
(run records, release 1.1, section 6). The skew rose from 32.3 to 71.3 ps,
within its 80 ps limit; the latest sink is an SRAM write clock pin, and the
port registers on their own branches are clocked about one buffer early by
design. Which sink is the earliest was not read.

The read-back of the Liberty models (`make handoff-check`) failed at
release 1.1 on input hold at FF, where the model asked 5.46 ps more than
flat timing (limit 5.0 ps). The layout tool, which writes the models, timed
an AO32x1 whose inputs A2 and A3 share one net as switching together, and
sign-off's timer times them one at a time. The models are now written the
second way, and the Liberty views of release 1.1's layout were rebuilt and
committed after the tag. The read-back then passes at both corners, every
compared path within 1.47 ps (run records, release 1.1, section 8).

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

Each release is tagged (`v1.0`, `v1.1`). A release is rebuilt from a clean
clone with its tag checked out and an empty build folder:

    git clone REPOSITORY pontarlier && cd pontarlier
    git checkout v1.1
    make signoff

`make signoff` compares every figure with the runs/signoff.csv of that tag,
and the rebuilt views with those committed in views/.

## Targets and results

The targets of the specification are listed below against the figures of
the routed design of release 1.2, the ECO level of run R14 (sign-off's
report, runs/signoff.csv and the layout figures), and its release run R15
on the same build. Release 1.1's figures are in the release table above
and in its tag. Figures that
touch the SRAMs rest on their typical-only timing and power views and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup slack, SS 0.63 V 100 C, OCV and aging | >= 0 at 1.25 ns | +47.3 ps (func), +278.9 ps (shift) | sign-off slack |
| Hold slack, SS and FF | >= 0 | +10.2 ps (FF, sign-off), +10.0 ps (FF, layout figures), +29.3 ps (SS) | sign-off slack, layout figures |
| apb_clk | 10 ns | met (crossings bounded by 1.25 ns) | sign-off slack |
| Maximum transition, data | 70 ps | 66.3 ps (SS) | layout figures |
| Maximum transition, clock | 40 ps | 38.7 ps (SS) | layout figures |
| Clock insertion delay | <= 350 ps | 290.8 ps latest derated sink at SS | layout figures |
| Clock skew | <= 80 ps | 71.1 ps at SS, 44.4 ps at FF (derated spread) | layout figures |
| Clock trunk length on M5 to M7 | >= 90% | 96.7% of 5,553 um on 160 trunk nets | layout figures |
| SLVT share of instances | <= 32% | 3.9% (2,763 of 70,841) | layout figures |
| Starting utilization | 47% | 46.7% | floorplan check, layout figures |
| Outline | 22,285 to 22,295 um2, about 2:1 | 210.06 x 106.11 um (22,289.5 um2) | sign-off goals |
| Static IR drop per rail | <= 2% | 1.64% VDD (11.5 mV), 1.60% VSS | sign-off ir |
| Throughput | 32 grants and 32 updates per slot | 32 and 32 | bench workload |
| Uncontended latency | <= 30 cycles | 28 cycles | bench latency |
| Size | plan 50,000 placed cells, release 1.1 at most 70,000 placed (specification, section 4) | 56,140 synthesized, 70,841 placed | sign-off size |
| Cell area and standard-cell power | at most release 1.0's 10,383 um2 and 19.5 mW | 9,636.3 um2, 19.31 mW (release 1.1: 9,599.5 um2, 19.24 mW) | sign-off size and power |
| DRC, LVS, routing | clean | 0 markers beyond stock, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Coverage | 90% lines and branches | 100% lines, 98.9% branches (patched RTL) | sign-off coverage |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | sign-off mutants |

## Status

Release 1.2 is signed off. Run R14, a clean `make record` at 166b294,
ended in SIGNOFF PASS at both levels: `scheduler` (28 passed, release
1.1's figures again) and `scheduler_eco1` (30 passed, with the committed
views rebuilt, the frozen table and the ECO's goals). Run R15, the whole
sign-off run of the ECO level with `--release` on R14's build at e253c86,
ended in SIGNOFF PASS (31 passed, the committed views and the 18 recorded
figures compared, in 40.5 minutes). The project's checks (four-state reset run, scan shift through
all 16 chains, layout figures) and the read-back of the views passed on
both levels. On the ECO level the four-state run failed in R14 because its
list of the patched RTL was read too early, and make stopped ahead of the
other checks. With the list fixed, `make eco-checks` ran all three on R14's
build and they passed (runs/eco-1.rst, section 4). No item is pending, so
signoff/pending holds no row. The RTL of release 1.1 is frozen with the
outline of 210.06 by 106.11 um, and release 1.2 changes it only through
the ECO's patch.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, and again on the patched copy of release 1.2 (`make
bench-eco`), synthesis and the layout flow through global placement
with its checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies, floorplan and scan targets), the equivalence
proof of the placed netlist against the RTL, and the early sign-off of the
constraints and taps, with the unit testbenches and the top-level runs at
depths 8 and 16. `make signoff` rebuilds everything from a clean checkout
to GDS, builds the hand-off views, runs the whole sign-off with its figures
compared with runs/signoff.csv, and runs the project's own checks and the
read-back of the views. `make record` does the same and writes the figures
instead. `make handoff` builds the views alone.
`make eco` applies release 1.2's patch to a built release 1.1 and routes
it, and `make signoff-eco` redoes the ECO on it and signs off the ECO level
alone.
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
