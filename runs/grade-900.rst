==================================================
Pontarlier-SCH: runs of the 900 MHz speed grade
==================================================

1. Purpose
==========

The 900 MHz grade is release 1.2's RTL laid out in full at a core_clk
period of 1.111 ns ("Pontarlier-SCH scheduler: specification", section
20). Run T1 timed release 1.2's routed layout at the new period. Runs A
and B are the grade's layouts with the committed floorplan and flow, each
in the folder build/flow900 with seven flow threads, and were judged by
sign-off runs with --only at the level ``scheduler_900``.

2. T1: release 1.2 at 1.111 ns
==============================

T1 is sign-off's timing group at the level ``scheduler_900`` on run R14's
routed ECO layout (-D layout=FOLDER). It was started before the first
layout of the grade. Setup at SS in the func mode misses::

   FAIL  slack        35 of 36 items passed, 302 s
           fail setup/func/SS: -0.091663 ns (at least 0), g_input[8].u_ingress.port_data[17]$_DFFE_PP_/QN
                to g_bank[2].u_bank.u_update_queue.entry_delta[38]$_DFFE_PP_/D; 781 of 20726 endpoints miss,
                by 31.19 ns in all

Grouped by path class from the timer's endpoint list, the worst slack is
-91.7 ps in the update queue's take and merge (729 of 2,064 rows miss),
-43.9 ps in the counter bank's forwarding into the request matrix's
source flops (25 of 265), -38.0 ps in the matcher (27 of 3,714), and
positive in every other class (specification, section 20.2). The 781
failing endpoints start at 31 flops, 702 of the paths at 12 port_data
flops. In the shift mode the worst path is the APB crossing into
access_read_data at +139.9 ps against the 1.111 ns bound, through three
cells of the ECO's read multiplexer.

3. A: first layout at 900 MHz
=============================

A is make g900 with the committed flow and the grade's constraints. The
synthesis script reads the grade's SDC, so the netlist is mapped for
1.111 ns (56,806 cells, worst slack by its own estimate -45.5 ps). After
the clock tree, on placement estimates, setup at SS read -36.0 ps (3.2% of
the period), within the 5% target. The run went on to GDS in one make
call, so that figure was read after routing. Sign-off's timing group::

   FAIL  electrical   11 of 13 items passed, 302 s
           fail slew/func/SS: 18 pins over; worst _097259_/A 0.09288 ns (at most 0.07), _097258_/Y 0.09287 ns (at most 0.07)
   PASS  slack        36 of 36 items passed, 302 s

Setup met at +42.9 ps (SS, func) and hold at +9.5 ps (FF). The pins over
the limit sit on seven nets of synthesized cells, the worst an AO32x1
driving an INVx13. The flow's report after global routing already showed
them, after its design repair: the setup repair that follows upsized the
loads and left the drivers as they were.

4. B: design repair after the setup repair
==========================================

B repeats A from the saved clock tree database, with design repair run
once more behind the setup repair of global routing
(flow/global_route_900.tcl). That repair found 24 pins over its 63 ps aim,
resized 31 cells and added 23 buffers. The detailed router left no
violation, and global routing ended with no gcell edge short of tracks.
Sign-off's runs with --only on B::

   PASS  electrical   13 of 13 items passed, 374 s
   PASS  slack        36 of 36 items passed, 374 s
   PASS  corners      11 of 11 items passed, 374 s
   PASS  frozen       8 of 8 items passed, 178 s
   PASS  power        4 of 4 items passed, 494 s
   PASS  ir           2 of 2 items passed, 674 s
   FAIL  bench        15 of 16 items passed, 380 s
           fail run/test=ecc: BENCH FAIL ECC_CORRECTED[4] after writes to other registers mismatch:
                register 0x030 expected 00000001 (mask ffffffff) seen 00000000

The bench failure is not the layout's: the ecc run fails on the RTL at
every core period tried other than 1.25 ns (section 5).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A
     - B
   * - Setup, SS func / shift
     - +42.9 / +272.3 ps
     - +52.5 / +279.4 ps
   * - Hold, FF / SS
     - +9.5 / +28.2 ps
     - +8.3 / +28.2 ps
   * - Pins over the data transition limit
     - 18
     - 0 (67.4 ps worst at SS)
   * - Placed cells, as sign-off counts them
     - 70,872
     - 70,895
   * - Hold buffers
     - 2,411
     - 2,411

The project's checks on B passed: the four-state run on the RTL and on the
routed netlist, the scan shift through all 16 chains (9,788 flops), and the
layout figures (skew 76.7 ps at SS, insertion 299.5 ps, trunk share 95.6%,
SLVT 6.8%). The read-back of B's views passed at both corners, every
compared path within 0.05 ps of flat timing.

.. image:: pictures/final-r17-small.png

The picture is of run R17, whose layout equals B's (section 8).

5. The ecc run at other clock ratios
====================================

With +period_ns=1.111 the bench's ecc run fails on release 1.2's RTL and
on release 1.1's alike, and at 1.2, 1.15, 1.1 and 1.0 ns as well. At the
failing check the reference model holds the same counts as the RTL, so the
bench's own expectation (one counted error for each error it plants) is
what fails.

Two mechanisms were found, both in the bench's planning of events
against the slot schedule, whose phase follows the APB writes and so moves
with the clock ratio. At 1.25 ns one APB period is exactly eight core
cycles, so each phase repeats and the bench passed by that alone.

- count_error sent its two messages together. After a first message
  handshaken at s = 14 or 15, the zero increment issued two cycles behind
  it, took the count forwarded from S3 and read no SRAM copy, and its own
  write then stored a clean codeword. At 1.111 ns bank 4's first message
  was handshaken at s = 14 of slot 223.
- queue_write_trial timed its reads from the APB setup, and the number of
  core cycles from the setup to the register write moves by one with the
  phase of the two clocks, so the sweep could step over the landing.
- The random run's credit check handshook its message at a phase that
  follows an APB write. Handshaken at s = 15 or 0, the count is matched
  only by the accept step of s = 7, after the check has looked. It passed
  at 1.111 ns and failed at 1.0 and 1.11 ns.

The grade's patch (eco/scheduler_900.patch) changes the bench alone. The
zero increment waits until the first message's write has completed, and
the bench fails with its own message unless the model holds the planted
error and every bank's model counters equal the expected counts. The
sweep counts from a core_clk edge a fixed number of edges before the one
that samples the request, and the credit check's message is handshaken at
s = 4. No check was removed or loosened. With the patch, the 12 runs pass
in the simulator at 1.25, 1.2, 1.111 and 1.0 ns, and the ecc and random
runs at every period from 0.90 to 1.30 ns in steps of 10 ps (the ecc run
before the patch failed at 38 of those 41). The ecc run also passed in
Verilator at 1.25 and 1.111 ns. Three faults planted in copies of the RTL
(a bank that never raises its corrected flag, bank 4's flag masked in the
register file, a register write that wins over an event in the same cycle)
each failed the patched ecc run at 1.25, 1.111, 1.26 and 1.0 ns. The
simulators round the half period of 0.5555 ns to 0.556 ns, so the runs at
1.111 ns run at 1.112 ns. Release 1.2's levels keep their own bench.

6. C: the committed build, and hold buffers
===========================================

C is make g900 from an empty grade folder with B's settings committed and
the sources taken from the grade's own patched copy. Its DEF equals B's
byte for byte, so B's sign-off results hold for C, and the committed views
of the grade (views/scheduler_900) were written from C.

Hold buffers were audited on run A's routed layout, timed as sign-off
times it (one session for each mode and corner, each corner with its own
derates, sign-off's extraction), which agreed with sign-off's own tables
within 0.74 ps at every end inside the block. Each buffer was removed in
trials, and the 685 that could go were then removed together from a copy,
routed again and extracted with sign-off's rules.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Needed at
     - Tree stage
     - Global routing
     - Total
     - Share
   * - FF only
     - 1,380
     - 51
     - 1,431
     - 59%
   * - SS only
     - 0
     - 0
     - 0
     - 0%
   * - Both
     - 294
     - 1
     - 295
     - 12%
   * - Neither
     - 551
     - 134
     - 685
     - 28%

With the 685 removed, the worst hold at FF stayed 9.44 ps (the APB input
into access_address[2], under 10 ps in run A already), the worst at SS
went from 28.23 to 23.26 ps, and setup moved by 0.04 ps. Counted one
setting at a time, the single mode's widest derates account for about 350
of the 685, the timing of a gate's inputs on one net as switching together
for 42 to 47, and the rest is the repair's own surplus in its view. A
scripted removal step on a copy of run A removed 548 with no end newly
under 10 ps; the router left no violation. That step, and the larger
greedy set, were not run through sign-off's whole run and are not part of
the grade's flow.

7. D: a mode for each corner
============================

D gave each corner a mode of its own behind the clock tree, so that the
flow's repairs time FF with FF's derates. It ran from C's placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, flow's own reports
     - C
     - D
   * - Worst setup after the tree, before repair
     - -50.4 ps
     - -37.3 ps
   * - Cells sized up by the tree stage's setup repair
     - 0
     - 14,380
   * - Hold buffers, tree stage and global routing
     - 2,225 and 186
     - 1,926 and 400
   * - Hold buffers in all
     - 2,411
     - 2,471
   * - Cell area
     - 9,839.8 um2
     - 10,178.9 um2
   * - Setup at the final report
     - +36.5 ps
     - +26.9 ps

The mode for each corner cut the tree stage's hold buffers by 299, but the
tree stage's setup repair then sized up 14,380 cells, where C's had left
the 4.5% miss to the repair after global routing, and the faster paths
took 214 more hold buffers there. D was not timed by sign-off, and the
flow keeps one mode.

8. R17 and R18: release 1.3
===========================

R17 is make signoff-900 with --record in a clean clone at 6ab56f9, with an
empty HOME and an empty build folder, on seven flow threads, in 60
minutes. It first built release 1.1's layout and release 1.2's ECO, whose
DEFs equal R14's, then the grade, whose DEF equals runs B and C. The whole
sign-off run of the grade passed, with the committed views rebuilt equal
and the frozen table held against release 1.2's routed DEF; its figures
were written to runs/signoff.csv.

::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  frozen       8 of 8 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 449 s
    PASS  slack        36 of 36 items passed, 486 s
    PASS  ir           2 of 2 items passed, 1144 s
    PASS  bench        16 of 16 items passed, 1150 s
    PASS  drc          3 of 3 items passed, 1652 s
    PASS  clocks       16 of 16 items passed, 2229 s
    SIGNOFF PASS scheduler_900: 30 passed; not applicable: antenna, levels, faults, record

The project's checks and the read-back passed::

    xcheck rtl: PASS control outputs unknown in 0 checks over 662 core_clk and 82 apb_clk cycles after reset
    xcheck netlist: PASS control outputs unknown in 0 checks over 662 core_clk and 82 apb_clk cycles after reset
    scan_shift placed: PASS 16 of 16 chains shift a pattern in exactly their length, 9788 flops
    layout_figures: PASS in 5 sessions
    PASS  SS output_setup  model   293.04 ps, flat   294.62 ps, difference  -1.59 ps, limit 5.0 ps
    handoff-check: PASS, every view read back

Sign-off's figures: setup +52.5 ps (SS func), +279.4 ps (SS shift); hold
+8.3 ps (FF), +28.2 ps (SS); 70,895 placed cells, 56,798 synthesized,
9,841.2 um2; 88.455 mW, of which 66.771 mW is the SRAMs' and 21.68 mW the
standard cells'; IR drop 1.84% (12.9 mV); 32 grants and 32 updates a slot,
28 cycles of uncontended latency. The layout figures give skew 76.7 ps at
SS and 44.5 ps at FF, insertion 299.5 ps, trunk share 95.6% and SLVT 6.8%.

R18 is the whole sign-off run of the grade with --release on R17's build,
with the clone at 63acfeb (R17's commit with the recorded figures), in 39
minutes. It compared the committed views and the 18 recorded figures.

::

    PASS  rebuilt      7 of 7 items passed, 6 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scheduler_900: 31 passed; not applicable: antenna, levels, faults

9. Not run or not checked
=========================

Run D was not timed by sign-off. The removal of unneeded hold buffers ran
on copies of run A only and not through sign-off's whole run. No test pattern
set was written for the grade, as for the earlier releases. make signoff was not run as one call at the release commit; its
parts ran as R16 and R17. The read-back of the models times both sides at
1.25 ns.
