# Pontarlier-SCH request-grant scheduler

Pontarlier-SCH is the request-grant scheduler of a 32-port scheduled fabric
element, hardened as one flat block named `scheduler` on ASAP7 for a 15-year
central-office grade at 800 MHz, with a 900 MHz speed grade that the
chip's floorplan takes in its place. Inputs report new cells as increments of
1,024 virtual output queue counts, held with SEC-DED in eight SRAM counter
banks. Once per 16-cycle cell slot an iterative round-robin matcher (four
grant and accept iterations) pairs inputs with outputs that hold egress
credit, and each match leaves as a grant. A 576-bit cell bus crosses the
block in exactly two cycles, and an APB port on its own clock holds control
and status.

![Routed layout of release 1.5's ECO part, the 800 MHz part to integrate, run R26](runs/pictures/final-r26-small.png)

## Release 1.5: the 800 MHz part as it tapes out, with spare cells and a metal-only ECO

Release 1.5 is the 800 MHz part as it goes to tape-out (specification,
section 22), in two levels, both under the part's limits
(signoff/scheduler_lp.limits.toml, power_mw at most 76.87 mW):

- `scheduler_spare` (signoff/scheduler_spare.toml), the base: release 1.4's
  routed part with 704 spare cells, 32 modules on an 8 by 4 grid, put into
  its filler sites, with only their tie nets routed and every other cell
  and wire as release 1.4 has them. SIGNOFF PASS (run S1, and run R25 in
  the release clone, 30 passed) with release 1.4's timing and power: setup
  +39.6 ps, hold at FF +11.4 ps, power_mw 74.697 mW (+1.7 uW).
- `scheduler_eco2` (signoff/scheduler_eco2.toml), the ECO's part: the fix
  of UNCORRECTABLE_QUEUE's clear window made on the base's routed layout by
  wiring 22 spare cells alone, with no cell added, removed, moved or
  resized. A write now clears only what the last read returned, so an
  event between software's read and its clearing write is still reported
  after the write (interface document, section 9.4). SIGNOFF PASS (run
  R26, 30 passed, figures recorded, and run R27 with the release
  bars at the release commit, 31 passed): setup +39.6 ps, hold at FF
  +11.0 ps, power_mw 74.700 mW. **It is the 800 MHz part to
  integrate**, with its views in views/scheduler_eco2 (hand-off note).

The fix is written as logic over nets that the base already routes beside
the register (`eco/scheduler_eco2.logic`), gate by gate on the set's types
and placed in the spare module beside the register file, with one x2 gate
in the next module, and mapped, checked and wired by `make eco2-map` and
`make eco2`. It rewires 42 nets with every other wire held. It changes the
masks of M1 (via landings) to M7 and V1 to V6; the base layers and M8,
V8, M9 and V7 are the base's, as sign-off's frozen check shows. Five
earlier attempts, which copied the synthesized cones or let the mapper
spread the gates, missed setup or the 70 ps transition limit (runs F1 to
F5). Runs are recorded in [runs/release-1.5.rst](runs/release-1.5.rst).

| Figure | Release 1.4 (R22) | Spare base (R25) | ECO's part (R26) | Limit or target |
|---|---|---|---|---|
| power_mw | 74.695 mW | 74.697 mW | 74.700 mW | at most 76.87 mW |
| Standard-cell power | 15.201 mW | 15.203 mW | 15.206 mW | at most 17.38 mW |
| Setup slack, SS, func / shift | +39.6 / +389.1 ps | +39.6 / +389.2 ps | +39.6 / +333.2 ps | >= 0 |
| Hold slack, FF / SS | +11.4 / +27.7 ps | +11.4 / +27.7 ps | +11.0 / +27.7 ps | >= 0, 10 ps kept |
| Worst data / clock transition, SS | 64.2 / 39.1 ps | 64.2 / 39.1 ps | 64.2 / 39.1 ps | at most 70 / 40 ps |
| core_clk insertion / skew, SS | 326.8 / 69.4 ps | 326.8 / 69.4 ps | 326.8 / 69.1 ps | at most 350 / 80 ps |
| Static IR drop, VDD / VSS | 1.62% / 1.58% | 1.62% / 1.58% | 1.62% / 1.58% | at most 2% |
| Placed cells / cell area | 69,995 / 9,595.1 um2 | 70,699 / 9,679.1 um2 | 70,699 / 9,679.1 um2 | area at most 9,720.3 um2 |
| Cells added, removed, resized, moved | | 704, 0, 0, 0 | 0, 0, 0, 0 | 0 for the ECO |

![The nets that the ECO rewired, run R26](runs/pictures/eco2-r26.png)

**Release 1.5 is released** at commit 6733c27 (tag v1.5 on the commit
that adds its run records). Its release run is not one `make signoff` of
all six levels in one call: the fix closed in the session that released
it, too late for a run of about five hours to end within it. As the
release allows, the release run is instead the two new levels' whole
sign-off and a clean rebuild of every released level's DEF, all in one
fresh clone with an empty HOME and build folder:

- R25, at abb48e1: the layouts of all five built levels rebuilt by their
  `build/release/LEVEL.built` targets, the DEFs of `scheduler`,
  `scheduler_eco1`, `scheduler_900` and `scheduler_lp` (before and after
  its closing stage) equal to their recorded checksums, and the spare
  base's whole sign-off, SIGNOFF PASS with its recorded figures compared.
  No input of those levels changes between abb48e1 and 6733c27: at
  6733c27 `make -n` in that clone finds nothing to be done for `gds`,
  `eco`, `spare` and `eco2`, and lists only the floorplan check's DEF
  export and the cell-class report for `g900` and `lp`.
- R26, at 4eee94c in the same clone: `make signoff-eco2` built the ECO's
  part from the spare base and was stopped at its extraction, so that
  `make handoff-views` could write the views before the sign-off's rebuilt
  check; `make signoff-eco2-run SIGNOFF_FLAGS=--record` then extracted,
  built the views again, signed the part off (30 passed, the views equal)
  and ran the project's checks and the read-back of the views. Its views
  and figures are what 6733c27 adds.
- R27, at 6733c27 in the same clone: the ECO's whole sign-off with the
  release bars (`signoff run signoff/scheduler_eco2.toml --release`) on
  R26's build, with the committed views and the recorded figures
  compared: SIGNOFF PASS, 31 passed, in 67 minutes.

The released levels were not signed off again: their DEFs equal those
that R24 signed off at release 1.4.

## Release 1.4: the 800 MHz part with recovered power

The part with recovered power is the 800 MHz part with its standard-cell
power on the sustained workload 10% under release 1.2's, with the same
function cycle for cycle at the ports, the same pins in the same order,
the same outline and the same power grid (specification, section 21). It
is the level `scheduler_lp` (signoff/scheduler_lp.toml): release 1.2's
limits, the goal power_mw of at most 76.87 mW, and the level's own goals of
at most 17.38 mW of standard cells and at most release 1.2's 9,636.3 um2
of cell area. It signs off (run R22: SIGNOFF PASS, 30 passed, on the
layout that the committed flow builds, run C4, and run R23: a clean `make
signoff-lp` in a fresh clone, 31 passed, DEF equal to C4's), with hold at
FF +11.4 ps, over the flow's 10 ps margin. **Release 1.4 is released**:
its release run R24, one clean `make signoff` of all four levels at
4e69548 in a fresh clone with an empty HOME and build folder, ended in
SIGNOFF PASS at `scheduler`, `scheduler_eco1`, `scheduler_900` and
`scheduler_lp` in 232 minutes, with the part's DEF equal to C4's and
every level's figures compared with the recorded ones. It is tagged v1.4. The runs
are recorded in [runs/lowpower.rst](runs/lowpower.rst). Release 1.4's
part takes release 1.2's place as the 800 MHz part to integrate (hand-off
note, section 1).

The power comes from clock gating in the RTL: a patch on release 1.2's RTL
(`eco/scheduler_lp.patch`) gates 3,792 registers that hold behind an
enable with 68 more clock gates, with scan_en on each gate's test enable.
A lockstep run of both RTLs (`make lockstep`, in CI) and per-unit proofs
(`make equivalence-lp`) show the ports unchanged. The flow gives each
corner its own mode in the repairs, leaves out the setup repair's finish,
which had upsized 14,341 cells for 0.9 ps, repairs after global routing in
a step of the part's own, and ends with a closing stage on the routed
layout that mends the transitions and the hold margin that the repairs on
global routes did not see (flow/lowpower.mk).

Power figures are sign-off's on the bench run `+test=workload` with its
default seed, 2,475 cycles at 1.25 ns, 100% of pins annotated, at the
typical corner. SRAM power is an estimate from the typical-only model.

| Figure | Release 1.2 (R14, at this level: M1) | Part (C4 at 53d5230, whole sign-off run R22) | Limit or target |
|---|---|---|---|
| power_mw | 78.802 mW | 74.695 mW | at most 76.87 mW |
| Standard-cell power | 19.309 mW | 15.201 mW (-21.3%) | at most 17.38 mW |
| Clock tree / register / other standard-cell power | 4.49 / 8.65 / 6.17 mW | 3.38 / 5.91 / 5.91 mW | |
| Setup slack, SS, func / shift | +47.3 / +278.9 ps | +39.6 / +389.1 ps | >= 0, repaired to 10 ps |
| Hold slack, FF / SS | +10.2 / +29.3 ps | +11.4 / +27.7 ps | >= 0, 10 ps kept |
| Worst data transition, SS | 66.3 ps | 64.2 ps | at most 70 ps |
| Cell area | 9,636.3 um2 | 9,595.1 um2 | at most 9,636.3 um2 |
| Placed / synthesized cells | 70,841 / 56,140 | 69,995 / 54,718 | |
| Static IR drop, VDD / VSS | 1.64% / 1.60% | 1.62% / 1.58% | at most 2% |
| core_clk insertion delay, SS | 290.8 ps | 326.8 ps | at most 350 ps |
| core_clk skew, SS / FF | 71.1 / 44.4 ps | 69.4 / 36.7 ps | at most 80 ps |
| Worst clock transition, SS | 38.7 ps | 39.1 ps | at most 40 ps |
| Trunks on M5 to M7 / SLVT share | 96.7% / 3.9% | 93.8% / 2.9% | at least 90% / at most 32% |
| Hold buffers (not needed at sign-off's timing) | 2,986 | 3,730 (992) | |
| Clock gates / gated registers | 46 / 4,099 | 114 / 7,891 | |

## Release 1.3: the 900 MHz speed grade

Release 1.3 adds a 900 MHz speed grade of the block for 115.2 Gb/s links
(specification, section 20). It is release 1.2's RTL, with
UNCORRECTABLE_QUEUE, synthesized and laid out in full at a core_clk period
of 1.111 ns with the committed floorplan and flow, and it has the same
pins in the same order, the same outline, the same abstract and the same
power grid as release 1.2. It signs off at the level `scheduler_900`
(signoff/scheduler_900.toml), whose limits change only the period, the
crossing bound and the SRAM power of the IR analysis, and whose [frozen]
table keeps release 1.2's ports, pins, pin order, outline and grid. The
800 MHz levels are built and signed off as released.

The grade closed timing with the implementation alone, without an RTL
change: synthesis at the shorter period and one flow step of the grade's
own, a second design repair after the setup repair of global routing,
which the first layout needed for 18 pins over the 70 ps transition limit.
Its bench is release 1.2's with a patch that plans the ecc and random
runs against the slot schedule (`eco/scheduler_900.patch`), because
release 1.2's bench passed only while one APB period was exactly eight
core cycles. The runs are recorded in [runs/grade-900.rst](runs/grade-900.rst).

The grade's figures are those of run R17, a clean `make signoff-900`
with its figures recorded, and its release run R18 on the same build,
beside release 1.2's of run R14. Figures that touch the SRAMs are
estimates from their typical-only views.

| Figure | Release 1.2 (R14, 166b294) | 900 MHz grade (R17, 6ab56f9) | Limit or target |
|---|---|---|---|
| core_clk period, func | 1.25 ns | 1.111 ns | |
| Setup slack, SS, func / shift | +47.3 / +278.9 ps | +52.5 / +279.4 ps | >= 0, repaired to 10 ps |
| Setup slack, FF, func / shift | +411.3 / +756.7 ps | +319.9 / +672.9 ps | >= 0 |
| Hold slack, FF / SS | +10.2 / +29.3 ps | +8.3 / +28.2 ps | >= 0, repaired to 10 ps |
| SLVT share | 3.9% | 6.8% (4,853 of 70,895) | at most 32%, target under 10% |
| Placed cells, as sign-off counts them | 70,841 | 70,895 | within 3% of release 1.2 |
| Synthesized cells | 56,140 | 56,798 | |
| Cell area | 9,636.3 um2 | 9,841.2 um2 | within 3% of release 1.2 |
| Standard-cell power (power_mw less macro_power_mw) | 19.31 mW | 21.68 mW | within 15% of release 1.2 |
| Static IR drop, VDD / VSS | 1.64% / 1.60% | 1.84% / 1.80% (SRAMs at 3.375 mW) | at most 2% |
| Worst data / clock transition, SS | 66.3 / 38.7 ps | 67.4 / 37.9 ps | 70 / 40 ps |
| core_clk insertion delay, SS | 290.8 ps | 299.5 ps | at most 350 ps |
| core_clk skew, SS (earliest and latest sink) | 71.1 ps (credit_registered[38] 219.6 ps, bank 7 SRAM wclk 290.8 ps) | 76.7 ps (port_data[13] of input 8 at 222.8 ps, matcher out_first[29] at 299.5 ps) | at most 80 ps |
| core_clk skew, FF | 44.4 ps | 44.5 ps | at most 80 ps |
| Clock trunks on M5 to M7 | 96.7% | 95.6% | at least 90% |
| Hold buffers | 2,986 | 2,411 | at most release 1.2's |
| Grants and updates a slot, uncontended latency | 32, 32, 28 cycles | 32, 32, 28 cycles | 32, 32, at most 30 |

## Releases

Each release is named by its commit below. A tag of the same name marks
it in the repository where the release was made, but tags do not travel
with every clone, so the commit is the reference.

| Release | Tag | Commit | Runs | What it is |
|---|---|---|---|---|
| 1.5 | v1.5 | 6733c27 (signed off by R25 to R27; the tag adds its run records) | S1, F6, R25, R26, R27 | the 800 MHz part as it tapes out: spare base and metal-only ECO |
| 1.4 | v1.4 | 4e69548 (signed off by R24; the tag adds its run records) | C4, R22, R23, R24 | the 800 MHz part with recovered power, beside releases 1.2 and 1.3 |
| 1.3 | v1.3 | 63acfeb019c5 (signed off by R18; the tag adds its run records) | R17, R18 | the 900 MHz grade beside release 1.2 |
| 1.2 | v1.2 | c1a4290758a5 | R14, R15 (R16 rebuilt it) | UNCORRECTABLE_QUEUE by ECO on release 1.1 |
| 1.1 | v1.1 | dceed6bc9c9f | R12, R13 | release 1.0 with fewer cells |
| 1.0 | v1.0 | 8e8341a88cf7 | R8, R9 | first release |

A release is rebuilt from a clean clone with its commit checked out and an
empty build folder:

    git clone REPOSITORY pontarlier && cd pontarlier
    git checkout COMMIT
    make signoff

At release 1.5's commit `make signoff` builds and signs off all six
levels in one call, builds side by side on seven flow threads and whole
sign-off runs one at a time; it has not been run as one call (see release
1.5's section above for what was run instead).

At release 1.4's commit `make signoff` rebuilds and signs off all four
levels in turn, each with the project's checks and the read-back of its
views: `scheduler` (release 1.1's layout), `scheduler_eco1` (release 1.2),
`scheduler_900` (release 1.3) and `scheduler_lp` (release 1.4). Run R24
did so as one make call in a clean clone at 4e69548, with an empty HOME
and build folder, in 232 minutes on seven flow threads: SIGNOFF PASS
at all four levels, with the DEFs of release 1.1's layout and release
1.2's ECO equal to R23's and the part's equal to C4's, and the recorded
figures of each level compared (run records, low-power part, section 13).
Each level also has a command of its own, run in a clean clone:

| Level | Release | Command |
|---|---|---|
| `scheduler` | 1.1 (the ECO's base) | `make signoff`, which goes on to the other three |
| `scheduler_eco1` | 1.2 | `make signoff-eco`, after `make gds` has built release 1.1 |
| `scheduler_900` | 1.3 | `make signoff-900` |
| `scheduler_lp` | 1.4 | `make signoff-lp` |
| `scheduler_spare` | 1.5 (the base) | `make signoff-spare`, which builds the part first where it is missing |
| `scheduler_eco2` | 1.5 (the part to integrate) | `make signoff-eco2`, which builds the spare base first where it is missing |

At release 1.3's commit `make signoff` rebuilds its three levels (run R19,
177 minutes), at release 1.2's its two levels, and at 1.1's and 1.0's
that release alone.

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

At release 1.2's commit (c1a4290758a5) `make signoff` rebuilds release
1.1's database, signs it off, runs the ECO on it and signs off the ECO
level, each with the project's checks and the read-back of its views. Run
R16 did so in a clean clone at 5c6abb2, which adds only the 900 MHz
grade's limits to release 1.2: both levels passed with R14's DEFs and
figures again, and the project's checks of the ECO level, which R14 had
run only afterwards, passed within make's own run (runs/eco-1.rst, section
4.3). At release 1.1's commit `make signoff` ends with the failed read-back
of input hold at FF that that release lists. The committed hand-off views
in views/ are release 1.2's, and release 1.1's are at its commit. The ECO's trial runs E1 to E6 and the runs of release 1.2 are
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

`make signoff` compares every figure with the runs/signoff.csv of the
commit checked out, and the rebuilt views with those committed in views/
(see Releases for each release's commit).

## Targets and results

The 900 MHz grade's figures stand against its targets in the release 1.3
table above. The targets of the specification are listed below against the
figures of the routed design of release 1.2, the ECO level of run R14 (sign-off's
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

Release 1.5 is released (commit 6733c27, tag v1.5): the spare base
`scheduler_spare` signs off (runs S1 and R25) with release 1.4's figures,
and the ECO's part `scheduler_eco2`, the 800 MHz part to integrate,
signs off (runs R26 and R27) with cells added, removed, resized and moved
all 0, its routed netlist proved equal to the patched RTL's, and every
limit and goal met. Its release run is the fallback that the release
allows, not one `make signoff` of all six levels (see its section above).
Open for release 1.5: the fix takes every logic spare of the one module
within 10 um of the register file, so a second fix there must reach
farther (design review, DR-102); it changes the masks of M1 to M7 and V1
to V6, as the held router is not bounded by layer (DR-103); one BUFx4 of
the fix adds a stage and no drive (DR-104); the worst hold at FF falls
from +11.4 to +11.0 ps, at a port input that the fix does not touch,
which was not traced; the 0.7 uW switching rise of the base's unchanged
cells (runs/release-1.5.rst, section 4) was not traced.

Release 1.4, the part with recovered power, is released (commit 4e69548, tag
v1.4): it signs off at its level (run R22, on run C4's
layout) with every limit and goal met and hold at FF +11.4 ps, and its
release run R24, one clean `make signoff` of all four levels, ended in
SIGNOFF PASS at every level (see its section above and specification,
section 21.9). 992 of the part's 3,730
hold buffers are not needed at sign-off's timing, 285 of them from its
closing stage, which keeps 2 ps over the margin in its own view. The
equivalence checker proves the part's changed
units but refutes the bank pipeline and the whole block, as expected for
registers that now hold while idle, so their equality at the ports rests
on the lockstep run.

Release 1.3 is signed off at all three levels. The 900 MHz grade:
run R17, a clean `make signoff-900` with its figures recorded at 6ab56f9,
ended in SIGNOFF PASS at `scheduler_900` (30 passed, with the committed
views rebuilt and the frozen table held against release 1.2's routed DEF),
and its project checks (four-state reset run, scan shift through all 16
chains, layout figures) and the read-back of its views passed. Run R18,
the whole sign-off run of the grade with `--release` on R17's build,
at 63acfeb, ended in SIGNOFF PASS (31 passed, the committed views and the 18 recorded figures compared, in 39 minutes). Release 1.2's levels: run R16, a clean `make signoff` at
5c6abb2, ended in SIGNOFF PASS at `scheduler` (29 passed) and
`scheduler_eco1` (31 passed), each with the recorded figures compared and
its project checks and read-back passed, and R17 rebuilt both of their
DEFs equal to R14's at the code of release 1.3. No item is pending, so
signoff/pending holds no row.

Open: the worst hold at FF of the 900 MHz grade is 8.3 ps, under the
flow's 10 ps repair margin (an APB input); 685 of the grade's 2,411 hold
buffers were found not to be needed at sign-off, and neither a mode for
each corner in the flow (run D, more buffers and 3.4% more cell area) nor
the removal step tried on a copy is part of the flow (specification,
section 20.7); skew at SS is 76.7 ps against 80 ps; the read-back of the
Liberty models compares at a 1.25 ns clock in both grades; the SRAM
figures are estimates from typical-only views; five compare points of
sign-off's RTL comparison rest on random runs; the DRC deck is sampled
and LVS traces metal only. Release 1.2's own bench keeps its dependence on
the 1.25 ns clock ratio, which the grade's bench patch removes.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, and again on the patched copy of release 1.2 (`make
bench-eco`), the lock, design and bench checks of the 900 MHz grade at
1.111 ns (`make bench-900`), the lock, design, bench, coverage and mutant
checks of the part with recovered power on its patched copy (`make
bench-lp`) and its early sign-off after global placement (`make
early-lp`), the same checks of release 1.5's ECO on its patched copy
(`make bench-eco2`) with the window run on both RTLs (`make
eco2-window-case`), the early sign-off of release 1.5's two levels on the
part's placement (`make early-spare`, `make early-eco2`), the lockstep run of release 1.2 and that part (`make
lockstep`), synthesis and the layout flow through global placement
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
alone. `make g900` lays out the 900 MHz grade in build/flow900, and `make
signoff-900` rebuilds and signs off that grade alone, with its views,
project checks and read-back. `make lp` and `make signoff-lp` do the same
for the part with recovered power in build/flowlp, and `make lp-corners`
reports its slack for each mode at each corner. `make lp-closure-case`
gives the part's closing stage a bad input (its routed layout with one
port's wires taken off and every layer blocked over the pin) and passes
only if the stage stops without writing a database. `make -k
lp-closure-cases` runs it with four more bad inputs, one for each other
part of the stage's end check (setup, hold, data transition and a scene
without paths), each of which must stop the stage with that part's message.
Both run outside CI, since they need the routed layout. `make spare`
puts the spare set into the part's routed layout, `make spare-report`
lists the spares and their spread, and `make spare-route-case` gives the
stage that routes listed nets with every other wire held three bad inputs,
each of which must stop it. `make eco2-map` maps the ECO onto the spares,
`make eco2-map-case` gives the mapper eleven bad inputs, each of which must
stop it, and `make eco2` builds the ECO's layout.
`make model` runs the ordering models (outside CI). `make power-breakdown
POWER_RUN=<sign-off run folder>` writes the run's power by group, unit and
component to build/power/<run folder name>, with register power split into
clock pins and the rest, and `make power-estimate` gives the same tables for
a placed layout before extraction. `make help` lists the other targets.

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
