=======================================
Pontarlier-SCH scheduler: design review
=======================================

1. Findings
===========

The plan of the scheduler was reviewed twice against the requirements,
and more faults were found while it was turned into the specification.
Each finding is listed below with its failing case, its severity, the fix
as built and the bench run or flow run that covers it. DR-1 to DR-12 come
from the first review, DR-13 to DR-16 from the second, DR-17 to DR-21
from the specification work, DR-22 to DR-30 from a reading of the
signed-off design and its flow, DR-31 and DR-32 from a reading of
release 1.0, DR-33 to DR-39 from a review of the ECO of release 1.2
(specification section 19), DR-40 from its first sign-off runs, DR-41
and DR-42 from a reading of release 1.1, DR-43 to DR-57 from a review of
the 900 MHz speed grade's plan (specification section 20), DR-58 from the
grade's first bench run, DR-59 and DR-60 from a reading of release 1.2,
DR-61 to DR-73 from a review of the plan of the 800 MHz part with
recovered power (specification section 21), DR-74 to DR-76 from a
reading of release 1.3, DR-77 from the part's closing runs, DR-78 from a
reading of the closing stage's end check, DR-79 to DR-98 from a review
of the plan of release 1.5's spare set and metal-only ECO (specification
section 22) and its first runs, and DR-99 to DR-104 from the ECO's runs F5
and F6 and a reading of its result.
Section numbers refer to "Pontarlier-SCH scheduler: specification".

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - DR-1
     - At QUEUE_DEPTH 4, inputs 0 to 3 of one bank send at s = 15 and
       again at s = 0, and eight messages reach a queue whose ready was
       computed when it was empty, so three are lost.
     - High
     - The port register holds a message until the update queue takes it,
       req_ready is low while it holds one, and the queue takes one message
       per cycle only into a matching or free entry (section 6.4).
     - burst, at QUEUE_DEPTH 4 and at the chosen depth, with count
       conservation checked by the scoreboard
   * - DR-2
     - Queue (5, 9) holds one cell and input 5 sends an increment for it
       at s = 13, but the grant step at s = 0 still reads last = 1 and the
       link layer is told that the queue is empty.
     - Medium
     - last is captured at the accept step and means that the completed
       count was one, so a later grant of the same queue can follow.
     - last_flag
   * - DR-3
     - Inputs 0 to 3 of bank 0 send at s = 13, and input 3, taken last,
       requests an idle output. Its matrix bit appears after the last grant
       step of the next slot, so the grant leaves 28 cycles after the
       request, close to the limit of 30.
     - Medium
     - Increments issue oldest first, the budget is derived (section 8),
       and a stage added on the path needs a new budget.
     - latency, and the bank model
   * - DR-4
     - A decrement writes half 0 of a word while an increment of half 1
       reads the same word in the same cycle, and the macro does not
       define the read data.
     - Medium
     - The issue stage passes over an operation whose word is written in
       that cycle.
     - random, with adjacent outputs of one input back to back, against
       the SRAM model that flags the case
   * - DR-5
     - A double error in half 0 zeroes the whole word while the matrix
       keeps the request of half 1, whose next grant wraps its count to
       16,777,215 and drains the output's credit with phantom grants.
     - High
     - Each half is its own codeword and is written back as 0 by a masked
       write with its own matrix update. A decrement of 0 stays 0.
     - ecc
   * - DR-6
     - A core reset clears the read data and the acknowledge while the APB
       side synchronizes the acknowledge, and the read ends with OKAY and
       zero or changing data.
     - High
     - The holding registers have no reset, and the APB side ends an
       outstanding request with apb_pslverr once the core reset status is
       set.
     - resets, with a core reset in each apb_clk cycle of a read and of a
       write
   * - DR-7
     - Pointers, credits and grant registers sit behind clock gates that
       open only at s = 8 and 9, while the slot counter stays at 0 in
       reset, so grant_valid is unknown for up to nine cycles after it.
     - Medium
     - Each clock gate's enable includes its domain's synchronized reset.
     - Four-state simulation after reset, and resets with a core reset in
       every slot cycle
   * - DR-8
     - An APB setup phase in the 10 to 20 ns before the APB side sees a
       core reset raises a request that is never acknowledged, so
       apb_pready stays low for the whole reset.
     - Medium
     - The status synchronizer resets to the in-reset value, an outstanding
       request ends with apb_pslverr, and the core reset lasts at least
       80 ns (section 2.2).
     - resets, with apb_rst_n released first and an access in its first
       cycle, and random_start
   * - DR-9
     - A 5 um bus column over the 71 um between the bands holds 355 um2,
       and one register stage needs 302 um2 before drivers, repeaters and
       taps.
     - High
     - The columns are 10 um wide (710 um2), and the bus is budgeted at
       about 4,600 placed cells.
     - Placement run, floorplan check
   * - DR-10
     - An outline sized on the first netlist misses 0.07 um2 per flop for
       the scan swap and 0.8 points of taps, so the placed design reads
       about 52% against a frozen 47%.
     - Medium
     - Starting utilization counts the cells after the scan swap, the taps
       and the macros at the start of placement.
     - Floorplan check against sign-off's utilization figure
   * - DR-11
     - With about 1,250 sinks per slice, the clock levels below each spine
       tap carry about 3,000 um of wire against the spine's 240 um and may
       route on M4, and apb_clk is not covered.
     - Medium
     - A trunk is every clock net above the last buffer level, of both
       clocks, routed on M5 to M7.
     - Trunk-share check on the routed design
   * - DR-12
     - The typical-only SRAM is derated 10% late at SS and 10% early at
       FF but only 5% on the other sides, which sign-off's 10% rule for
       typical-only instances does not accept.
     - High
     - The SRAM takes 0.90 early and 1.10 late at every corner, with the
       aging derate on top (section 15).
     - SDC read at each corner
   * - DR-13
     - Output j has capacity 1 and inputs 0 and 1 are backlogged for it.
       Its credit returns at s = 3, so it grants input 0 in iteration 3 of
       every slot, and its pointer, which moves only for iteration-1
       matches, never reaches input 1.
     - High
     - Eligibility of every output and input is sampled once at the end of
       s = 15 and used in all four iterations.
     - random, with outputs of capacity 1 and returns after s = 0
   * - DR-14
     - Output j has capacity 8 and 5 cells outstanding. A rewrite of 8
       that reloads the credit count, or a core reset followed by a
       restored capacity, lets 13 cells head for an 8-cell buffer.
     - High
     - Each output keeps an outstanding count that a CAPACITY write does
       not change, and software keeps CAPACITY at 0 after a core reset
       until the egress buffer drains.
     - apb, with CAPACITY written while cells are outstanding, and resets
   * - DR-15
     - During an APB read of a capacity of 8 the core raises its
       acknowledge and then enters reset. The clock gate of the read-data
       register, opened by the reset, loads 0, and the read ends with 0
       and no error.
     - High
     - The holding registers have no clock gate and load through a plain
       load enable, which a reset never asserts.
     - resets, with a core reset in each apb_clk cycle of a read
   * - DR-16
     - 65 messages of 262,143 cells to one queue pass 16,777,215, and a
       wrapping count drops the queue from the matrix with millions of
       cells pending.
     - Medium
     - Counts and merged increments saturate at 16,777,215 and set the
       sticky STATUS.SATURATED.
     - burst, with the largest increments to one queue until it saturates
   * - DR-17
     - A queued increment of queue (1, 4) issues at s = 2, the cycle in
       which the iteration-1 decrement of (1, 4) becomes pending. Merged
       into the issuing entry, the decrement is lost and a cell that does
       not exist is granted later.
     - High
     - Decrements never merge with increments. The order of the two is
       free, because every grant follows a completed count of at least one
       and only the input's own decrement can lower it.
     - random, last_flag, and the bank model
   * - DR-18
     - A message for count (2, 7) arrives in the cycle in which the queued
       entry of (2, 7) issues. Merged into that entry, it is added after
       the pipeline has read the delta, and its cells are lost.
     - High
     - A message merges only into an entry that does not issue in the same
       cycle, and an issuing entry counts as free.
     - random, and the bank model
   * - DR-19
     - Two operations on one count issue in cycles c and c+1. The second
       reads the SRAM before the first writes it, and forwarding into the
       decode stage alone misses the first result.
     - High
     - The write stage forwards into the decode stage and into the add
       stage (section 6.5).
     - random, with increments of one count in consecutive cycles, and the
       bank model
   * - DR-20
     - An operation writes 0 for an uncorrectable count, and the next
       operation on it, issued a cycle later, takes the forwarded 0 while
       its own SRAM read still shows the bad word, so the error is counted
       twice and a second delta is dropped.
     - Medium
     - Errors are checked only on a count read from the SRAM.
     - ecc, with operations back to back on a corrupted count
   * - DR-21
     - An uncorrectable error zeroes queue (3, 6) between the grant step
       and the accept step that match it, which breaks the plan's rule that
       only decrements of matched inputs clear bits during matching.
     - Low
     - The rule names the exception, and the grant's decrement of 0 stays 0
       and sets STATUS.UNDERFLOW.
     - ecc
   * - DR-22
     - The eleven unit testbenches were run by no target, so a unit could
       break without a failing run.
     - Medium
     - make unit runs each at the depth it is written for, and the two
       benches with a QUEUE_DEPTH parameter again at depth 4. It is part of
       make ci. A failing run stays in as a listed miss. None fails.
     - make unit (13 runs), make unit-case for the bad inputs
   * - DR-23
     - The reference model fixed the queue depth at 4, so the top-level
       testbench could not run any other accepted depth.
     - Medium
     - The model takes QUEUE_DEPTH from the testbench. Runs at 8 and 16
       set the design's depth through a second top, and their figures must
       equal those at 4 (32 grants and 32 updates per slot, 28 cycles of
       uncontended latency, and the latency from each arrival cycle). The
       burst run is written for depth 4 and is not run at 8 or 16, and no
       depth run holds more than four increments in a queue.
     - make depths (workload, latency and random at 4, 8 and 16), make
       depths-case
   * - DR-24
     - scan_en was held by case analysis in both sign-off modes, so its
       buffer tree to the scan flops and clock gates was timed only inside
       the flow.
     - Medium
     - The shift mode times scan_en from its port against the 4 ns scan
       budget of both clocks. The func mode still holds it at 0.
     - Sign-off timing of the shift mode
   * - DR-25
     - The bench held credit returns back at s = 7, so a return on the
       edge of a grant to the same output was never tested.
     - Medium
     - None needed in the RTL. The random run now meets a grant with a
       return at outstanding count 0 (twice, once with an underflow) and at
       capacity, and fails if the coincidence did not occur.
     - random, and the patched cases of make credit-rtl-return-first and
       its three companions
   * - DR-26
     - Five compare points of the register-by-register RTL check (the
       parity error sum) rest on random cycles.
     - Low
     - Not closed. The check builds the 32-input sum as its own adder
       tree, and no synthesis setting gives a netlist that it can prove
       equal (section 18).
     - Sign-off rtl check (random runs), and the equivalence proof of the
       placed netlist through the counter and status bit that the sum feeds
   * - DR-27
     - The final run record showed no timing path.
     - Low
     - The record gives the worst setup path at SS of each mode and the
       worst hold path at FF, from sign-off's reports.
     - The run record of the signed-off run
   * - DR-28
     - The routed-run table had one cell too many in a row and no overflow
       for R1 to R3.
     - Low
     - The table is corrected from the logs that remain. R1's log was
       overwritten, which the table says.
     - The run table
   * - DR-29
     - make signoff always recorded its figures, so the record check never
       compared a run with the last one.
     - Medium
     - make record writes runs/signoff.csv, and make signoff compares with
       it.
     - The whole sign-off run of make signoff
   * - DR-30
     - Data transitions reached 67.6 of 70 ps and clock transitions 39.8 of
       40 ps, with no stated repair target.
     - Medium
     - The repair after global routing keeps data 10% under the limit,
       which buffers the full-adder carry nets that were nearest it. Clock
       targets are unchanged (section 13), because a lower target for the
       tree builder raised a gated trunk net to 45 ps.
     - Layout figures of the signed-off run
   * - DR-31
     - The equivalence proof of make ci reads the netlist after global
       placement, ahead of the clock tree, the scan reorder and the
       repairs. A fault made there, such as the rewired repair buffer of
       the first scan reorder, is seen only by the whole sign-off run.
     - Medium
     - ``make equiv-routed`` runs sign-off's equivalence check alone on the
       routed netlist, and ``make signoff`` runs it before the whole run,
       so that no whole run starts on a netlist that is not proved. The
       README says which netlist each equivalence run covers.
     - make equiv-routed on every routed candidate of release 1.1 (run
       records, release 1.1)
   * - DR-32
     - The designed clock spine (run C1, 237 ps of skew) stayed in the flow
       behind an option that no run used.
     - Low
     - The spine's script and option were removed (section 13). Its last
       result stays in the run records.
     - Flow files of release 1.1
   * - DR-33
     - The ECO's patch changed only the RTL. The bench of release 1.1 still
       lists 0x014 as unmapped, and its apb run fails on the patched copy
       (apb_pslverr expected 1, seen 0). No run checks the new register.
     - High
     - The patch also changes the model and the bench (interface section
       9.4): first capture in every bank and both halves, MORE, events in
       two and three banks in one cycle, a clear swept across the cycle of
       an event, a core reset in mid-traffic and accesses in the first
       cycles after reset, each with a self-check that its case occurred.
     - make bench-eco (runs ecc, resets and apb of the ECO level), in CI
   * - DR-34
     - The ECO level's [frozen] table had no except list and no goals, so
       frozen failed on the removed cells and the new clock sinks, and the
       ECO's targets were not checked.
     - High
     - The removed cells and the new registers are listed under except,
       and cells_added, nets_rerouted and cells_moved are goals set from
       the section's estimate (section 19.5).
     - frozen and goals of the ECO level's whole sign-off run
   * - DR-35
     - The new registers were placed at the mean of their data pins, 20 to
       50 um north of the leaf net that they join, whose 15 sinks lie within
       6 um of the south edge. The frozen tree cannot be repaired, and the
       leaf's transition was estimated at about 100 ps against 40 ps.
     - High
     - Each new register starts at the place of its clock reference and is
       legalized beside it. The combinational cells follow their pins.
     - clocks and electrical of the ECO level's whole sign-off run, layout
       figures of the ECO
   * - DR-36
     - The 12 new registers were plain flops on no chain, so the block was
       no longer fully scanned, and no check would have shown it.
     - Medium
     - They are scan flops, spliced into chain 0 right after their clock
       reference, and the ECO writes its own chain report.
     - make scan-shift on the ECO's layout (make signoff)
   * - DR-37
     - Removing the filler cells with the tool's command also removed the
       1,969 decap cells of release 1.1, and filler placement put none back.
     - Medium
     - Only cells of the FILLER masters are removed.
     - Decap count of the ECO's layout (cell classes in the run record)
   * - DR-38
     - An error that arrives after software read UNCORRECTABLE_QUEUE and
       before its clearing write lands (one core cycle or tens of cycles)
       is cleared with the old contents. Only a write in the event's own
       cycle keeps it.
     - Medium
     - The rule is kept as specified. The interface document states the
       window, and ECC_UNCORRECTABLE[b] still counts the error, so software
       compares the counters after a clear.
     - ecc run of the ECO level (clear swept across the event's cycle)
   * - DR-39
     - The estimate of nets_rerouted counted the router's neighbours as many
       again as the patch's nets, without a measured basis.
     - Low
     - The estimate is kept as written before the first run, and the
       measured figure of each ECO run is recorded beside it.
     - runs/eco-1.rst
   * - DR-40
     - The patch matched a net of the new netlist that buffers the core
       reset to a routed net of reset ORed with a rare register clear, equal
       on every drawn vector. The 12 new registers then differed from the
       synthesized netlist, which sign-off's equivalence check showed.
     - High
     - Among routed nets of one signature the one with the fewest logic
       levels is taken, and the patched netlist is compared on vectors of
       two other seeds before it is written.
     - equiv of the ECO level
   * - DR-41
     - make handoff-check failed on input hold at FF (model 5.46 ps more
       than flat timing, limit 5.0 ps). The layout tool timed AO32x1
       _091113_, whose inputs A2 and A3 share req_data[0]'s net, as
       switching together, 5.9 ps faster than sign-off's timer.
     - Medium
     - The session that writes the models times each input on its own.
       Every compared path agrees within 1.5 ps at both corners.
     - make handoff-check on both levels (run records, release 1.1
       section 8)
   * - DR-42
     - Skew rose from 32.3 ps (release 1.0) to 71.3 ps (release 1.1), and
       its earliest sink was not read.
     - Low
     - The clocking section gives the skew of release 1.2 with its earliest
       and latest sinks and the early port-register branches.
     - Specification section 13, from the ECO level's sign-off run
   * - DR-43
     - The speed grade's plan placed the request matrix's inputs in the
       SRAM class with 199.8 ps to spare. They are the banks' write_request
       and write_last flops after the forwarding and the saturating add,
       which miss by 23.4 and 23.2 ps at 1.111 ns on release 1.2's layout.
     - High
     - The forwarding class names them, and their slack is reported on
       its own for each layout of the grade (section 20.2): +95.7 and
       +74.7 ps in run B.
     - Run T1 and sign-off's slack on run B
   * - DR-44
     - The RTL lever of the plan could not keep the ports' timing: a stage
       in the update path makes a lone request visible at s = 7, after the
       last grant step, and one in the forwarding moves the last decrement
       past s = 14.
     - High
     - The lever is limited to changes that keep every port cycle for
       cycle, and neither stage qualifies (section 20.3). The grade met
       its clock without an RTL change.
     - Run B's sign-off slack
   * - DR-45
     - The clock latency lever was misread: the failing launch flops are
       12 port_data flops on ordinary leaves, clocked later than their
       capture flops, and moving a register's clock costs hold on its
       input paths, not skew.
     - Medium
     - Section 20.3 gives the lever's effect and cost from run T1's
       clock arrivals, and the branch limit of eight loads.
     - Run T1 (not used in the grade's runs)
   * - DR-46
     - The plan had no hold targets, though SLVT and a faster clock leave
       less hold slack, and runs A and B read +9.5 and +8.3 ps at FF, under
       the flow's 10 ps.
     - Medium
     - Targets for the hold margin and the hold buffers, and the hold
       repair's use of the common path (section 20.7). The worst hold at
       FF, 8.3 ps, is an APB input and meets the limit.
     - Sign-off's slack and the layout figures at the grade's level
   * - DR-47
     - The IR estimate started from 43.3 mW of current. Sign-off's drop
       analysis of release 1.2 drew 78.7 mW, with each SRAM at its Liberty
       power plus the assumed power, and its worst drop lay at the SRAM
       pins.
     - Medium
     - Section 20.4 scales the analysed power and estimates 1.84%. Run B
       measured 1.84% on VDD and 1.80% on VSS.
     - Sign-off's ir on run B and on the grade's release run
   * - DR-48
     - The plan called the grade's flow the committed one, but the grade
       adds a design repair after the setup repair of global routing, which
       run A needed for 18 pins over the 70 ps limit.
     - Medium
     - The step is the grade's own file (flow/global_route_900.tcl), named
       in section 20.6, and the 800 MHz builds do not read it.
     - Runs A and B; the rebuilt DEFs of release 1.2 in run R16
   * - DR-49
     - The shift mode's worst path was left out, though the crossing bound
       tightens in both modes, and the fall of release 1.2's shift slack
       was not traced.
     - Medium
     - Section 20.2 traces it to three cells of the ECO's read multiplexer
       (139.3 ps). At 1.111 ns it reads +139.9 ps on release 1.2's layout
       and +279.4 ps on run B.
     - Run T1, run B
   * - DR-50
     - The plan gave the changed limits only, with no gate for routing, no
       hold or SLVT target and no rule for a grade that misses.
     - Medium
     - Section 20.1 lists the grade's targets.
     - The grade's sign-off runs and layout figures
   * - DR-51
     - The SLVT lever's effect was judged from the block's share, 3.9%;
       the worst path already had 15 of its 33 logic cells in SLVT, and
       registers are not sized.
     - Low
     - Section 20.3 gives the effect on the worst path, about 99 ps of
       the 101.7 ps needed, and names the launch flop's delay.
     - Run T1
   * - DR-52
     - The port paths had no lever: req_ready read +1.2 ps at 1.111 ns on
       release 1.2's layout, and 833 endpoints lay under the 10 ps margin.
     - Medium
     - The port paths keep their budgets and are repaired with the rest.
       Run B's outputs meet by +110.1 ps and its inputs by +136.9 ps.
     - Sign-off's slack on run B
   * - DR-53
     - The counts of the path table did not reconcile with the timer's
       summary.
     - Low
     - Section 20.2 states the counting rule (one row for each D, SI and
       output pin), and run T1 has a record.
     - runs/grade-900.rst, section 2
   * - DR-54
     - At 900 MHz the bench's core reset of 64 cycles lasts 71.1 ns, under
       the 80 ns minimum of section 2.2, so the resets would not be tested
       at the stated length.
     - Medium
     - Section 20.5 derives the grade's need (47.8 ns) and sets its
       minimum at 64 core_clk, the bench's length.
     - The resets and random_start runs at 1.111 ns (make bench-900)
   * - DR-55
     - The power estimate's 2.5% of extra area had no source.
     - Low
     - The estimate is the clock's ratio alone. Run B measured 21.68 mW.
     - Sign-off's power on run B
   * - DR-56
     - The placement lever was given no cost, though the north band is
       crowded with pins and trunks.
     - Low
     - Section 20.3 names the cost. Run B kept 95.6% of its trunks on M5
       to M7, and its global routing left no gcell edge short of tracks.
     - Layout figures and global routing of run B
   * - DR-57
     - The synthesis lever reported the worst slack only; total negative
       slack grew.
     - Low
     - Section 20.3 gives both.
     - Synthesis reports of run A
   * - DR-58
     - The bench's ecc run failed at 1.111 ns on release 1.2's RTL and on
       release 1.1's, where the RTL and the reference model agreed. Its
       error reads, its write sweep and the random run's credit check
       followed the phase of APB writes, which repeats only at 1.25 ns.
     - High
     - The grade's bench patch (eco/scheduler_900.patch) plans those
       events from the model's state and from core_clk edges, and checks
       that each planned error was made.
     - make bench-900 in make ci; runs at 1.25, 1.2, 1.111 and 1.0 ns and
       a sweep of 41 periods (runs/grade-900.rst, section 5)
   * - DR-59
     - Release 1.1's record held that the layout tool gives no common path
       credit, so that hold repair adds buffers sign-off does not need. The
       tool does credit it; the flow's single mode gives both corners the
       widest derates, so FF is timed with the SS late derate.
     - Medium
     - Measured on run A: 685 of 2,411 hold buffers are not needed at
       sign-off. A mode for each corner (run D) cut the tree stage's hold
       buffers but made its setup repair size 14,380 cells up and ended
       with more hold buffers and 3.4% more cell area, so the grade keeps
       one mode, with 2,411 hold buffers against release 1.2's 2,986. The
       removal step freed 548 in a trial on a copy and is not in the flow
       (section 20.7).
     - Runs A, C and D; the hold buffer counts of the cell classes report
   * - DR-60
     - The release tags are local to one clone: v1.0 and v1.1 had to be
       made again in a new checkout.
     - Low
     - The README names the commit of every release beside its tag, and
       how to rebuild each from that commit.
     - README, release section
   * - DR-61
     - The plan gated the ingress port registers, 510 of whose 768 sit on
       early clock branches for input hold, and gave no figure for hold at
       the request inputs behind the new gates.
     - High
     - The gates stay. The early branches are placed one level above the
       leaf inside each gated branch, which stays behind its gate.
       Sign-off's hold of the part is given for the request inputs with
       the worst hold paths (section 21.6).
     - Runs L2 and R20, sign-off's slack check
   * - DR-62
     - The bank pipeline stages S1 to S3 hold their last value while idle
       in the part where release 1.2 loaded new values, so a
       register-for-register proof of the two RTLs cannot pass on them,
       and the plan did not say how they are shown equal.
     - High
     - Section 21.4 says which groups are register-equal and which are
       equal only at the ports; the equivalence checker's results and a
       lockstep simulation of both RTLs cover them (section 21.8).
     - make equivalence-lp and make lockstep (section 21.8)
   * - DR-63
     - The plan did not find why run D's tree-stage setup repair sized
       14,380 cells up, and put the cost of lever 1 at nothing while run
       D ended 3.4% larger.
     - High
     - The cause is the layout tool's finish of setup repair, which runs
       once the few-cell steps have met the margin from a miss under 4% of
       the period. It recurs in the single mode: the part's first layout
       (run L0) upsized 14,341 cells for 0.9 ps. The part leaves the finish
       out (SKIP_LAST_GASP), and setup repair after global routing runs
       only where a mode misses its margin.
     - Runs L0, L1, L3, L4 and R20 and the tree-stage trials (section 21.5)
   * - DR-64
     - Hold between registers on different gates and skew with the new
       gated branches were not estimated, where release 1.2's skew was 8.9
       ps under the limit.
     - Medium
     - The part's sign-off gives hold at SS and FF in both modes and the
       layout figures give skew with its earliest and latest sinks
       (section 21.6).
     - Sign-off's slack and clocks checks; make lp-checks
   * - DR-65
     - The enables of the new gates had no timing budget: the gates sit
       about 150 ps earlier on the tree than the registers, and some
       enables come from a 500 ps input or a 128-input OR.
     - Medium
     - Sign-off times the clock-gating setup checks of every gate with the
       rest; its worst gating slack is given in section 21.6.
     - Sign-off's slack check, gating items
   * - DR-66
     - Only the total power was a goal, while the part's aim is the
       standard cells' share, and the plan's reason against gating the
       SRAMs' clocks was the wrong way round: the model would have shown
       a large saving.
     - High
     - The level has its own goals on standard-cell power (power_mw less
       macro_power_mw, at most 17.38 mW) and on cell area (at most
       9,636.3 um2). Section 21.3 gives the SRAM saving that the model
       would show and why it is not taken, and every figure with SRAM
       power is marked as an estimate.
     - Sign-off's goals check at scheduler_lp
   * - DR-67
     - The expected saving of lever 4 counted the leaf buffers that lever
       2 counted again; at the clock pins alone it is 2.75 mW.
     - Medium
     - Section 21.3 gives each lever's share once.
     - Section 21.3; runs L1 and L2
   * - DR-68
     - Repair buffers, 4.24 mW, were not weighed as a lever.
     - Low
     - Section 21.3 weighs them; 3.23 mW of them are on the cell bus,
       whose registers switch every cycle.
     - Section 21.2, by unit
   * - DR-69
     - The saving of taking SDFHx4 registers back to smaller sizes was put
       under 0.1 mW where it is up to 0.4 mW.
     - Low
     - Section 21.3 gives 0.4 mW; the flow's flop downsizing and the
       part's power recovery after global routing act on them.
     - Runs L4 and R20
   * - DR-70
     - The plan gave no method for judging an idea before routing, and
       lever 4 cannot show at placement.
     - Medium
     - Section 21.3 gives the stage at which each lever is judged and what
       counts as timing nearly met; the part's runs were taken to routing
       and measured by sign-off's power check.
     - Section 21.5
   * - DR-71
     - The cost column named no area or IR figure for the levers, against
       an area target with no margin.
     - Medium
     - Section 21.3 gives the gates' area and the IR direction; the part's
       area and IR are in section 21.6.
     - Sign-off's goals and IR checks
   * - DR-72
     - The claim that every reader of S1 to S3 is qualified by its stage's
       valid flag was loose: the read codeword is selected by
       decode_index[0], forwarding is qualified by the later stage's
       valid, and write_index is unknown after power-up.
     - Medium
     - Section 21.4 states each reader and its qualifier. Unknown values
       after power-up reach no port, counter or SRAM write: the four-state
       run passes on the part's RTL and routed netlist, and the lockstep
       run resets in mid-traffic.
     - make xcheck at the part; make lockstep
   * - DR-73
     - The split of register power into clock pins and the rest is
       approximate, as the kit's clock-pin power depends on the other
       pins' states, and the plan did not say so.
     - Low
     - Section 21.2 says so.
     - Section 21.2
   * - DR-74
     - flow/global_route_900.tcl renames and redefines the flow's own
       procedure repair_timing_helper, so the grade's build depends on the
       flow scripts' internals.
     - Medium
     - The part's repair after global routing is a step of its own in
       plain commands (flow/global_route_lp.tcl, with
       SKIP_INCREMENTAL_REPAIR). The grade with that step in place of its
       own did not rebuild R17's DEF (run X1), so the grade's file stays
       (section 21.5).
     - Run X1
   * - DR-75
     - The 900 MHz grade holds 8.3 ps at FF, under the flow's 10 ps hold
       margin.
     - Medium
     - The part repairs hold with each corner's own derates, and its worst
       hold at FF and SS are given with their paths (section 21.6). The
       flow alone left 3.5 ps at FF (run L7); the closing stage on the
       routed layout keeps the margin, +11.4 ps at FF and +27.7 ps at SS
       (run R22).
     - Sign-off's slack check at scheduler_lp (runs R20 and R22)
   * - DR-76
     - A power figure depends on its workload, and the records did not
       give the run, seed, cycles and annotated share beside it.
     - Low
     - Each power figure of the part's records names them.
     - runs/lowpower.rst
   * - DR-77
     - The closing stage's timing of the routed layout read hold at FF
       2.8 ps better than sign-off's (run C2: +10.12 against +7.28 ps),
       so the part signed off under the 10 ps margin. Its modes were made
       before any parasitics, so the port budgets counted from another
       register's clock arrival, 2.2 ps later, and its extraction read
       some nets faster.
     - Medium
     - The stage makes its modes on the extracted parasitics and repairs
       hold 2 ps past the margin, the largest remaining difference
       measured over the 459 ends under 12 ps (section 21.5).
     - Runs C2, R21, C4 and R22
   * - DR-78
     - The closing stage's end check had been seen to stop only on routing
       violations and clock transitions; its setup, hold and data
       transition parts and its stop on a scene without paths had had no
       bad input.
     - Medium
     - make lp-closure-cases gives each part a bad input of its own and
       passes only where the stage stops with that part's message alone
       (runs/lowpower.rst, section 15).
     - Runs K4 to K8
   * - DR-79
     - The register search of release 1.2's ECO draws uniform vectors, on
       which a clearing write of UNCORRECTABLE_QUEUE is rare:
       queue_valid's next state differs on 31 of 4,194,304 vectors, so
       queue_valid, queue_input[3] and queue_output[0] and [1] were not
       found changed.
     - High
     - The ECO's mapper adds vectors focused near those where a difference
       was seen, in two rounds, and finds all 12 changed and 2 added
       registers. Sign-off's equiv check compares the routed netlist with
       the patched RTL's.
     - Run F1 (build/eco2/map.rpt); run R26: sign-off's equiv at
       scheduler_eco2 proved all 9,790 registers' next states
   * - DR-80
     - The spare set's area takes the base over the part's cell-area goal
       of release 1.2's 9,636.3 um2.
     - High
     - The spare levels' goal is release 1.2's area plus the set's,
       9,720.3 um2, stated with the set's area (section 22.2).
     - Run S1: cell area 9,679.1 um2, goals passed
   * - DR-81
     - The clock leaf of the register nearest a spare flop is most often
       behind a clock gate (7,892 of 9,788 flops are), and an added
       register on a gated leaf would load only when that gate opens.
     - High
     - The mapper joins an added register's clock to the leaf of a
       register that has the same clock in the synthesized netlist (the
       status registers of the register file, on the ungated clock).
     - Run F1; run R26: sign-off's equiv proved all 9,790 registers'
       clocks and edges
   * - DR-82
     - The set had no delay cell, so a hold miss that a fix causes could
       be mended only by a detour, and the plan said that synthesis and
       layout bar every *xp* cell, which hold repair does not.
     - Medium
     - Each module holds an HB1xp67 and an HB4xp67, and the text is
       corrected (section 22.2).
     - Run S1 (704 spare cells, every module complete by make spare-
       report)
   * - DR-83
     - Nothing showed that the set can build the fix near the register
       file: the synthesized cones, copied, take 166 spare gates of types
       that the set lacks.
     - Medium
     - The mapper rewrites each changed input as its old value overridden
       by a small product term (78 logic spares and 19 buffers over 18
       modules), and then finds one control net whose change carries the
       queue's 10 data bits and VALID with four spares. The copied cones
       of queue_more and the added registers missed setup by up to
       118.8 ps, from weak spares on long nets. The fix written as logic
       over the base's own nets beside the register, gate by gate and
       placed, takes 22 spares (section 22.5).
     - Runs F1 to F6; run R26: SIGNOFF PASS at scheduler_eco2
   * - DR-84
     - Release 1.2's patch removes cells that lose their loads, and a
       metal-only ECO removes none.
     - Medium
     - The mapper's edits are connections alone and its check refuses any
       other command; dead cells stay placed.
     - make eco2-map-case (forbidden case); sign-off's frozen check at
       scheduler_eco2
   * - DR-85
     - The floorplan check counts every SDFH flop that is on no chain, and
       the spare flops are on none.
     - Low
     - Not a fault of the flow as built: that check reads the placed
       database, ahead of the set, which is put into the routed layout.
       The scan shift run reads the chain report, which names no spare
       flop of the base.
     - Run S1 and make spare-checks
   * - DR-86
     - A spare flop joined to a leaf adds a clock pin and a wire to a leaf
       whose transition is 39.1 ps against 40 ps.
     - Medium
     - The ECO's timing stage reports and bounds every clock pin's
       transition.
     - Run F1: worst clock transition 39.0 ps, none over 40 ps; run R26:
       39.1 ps at SS, as in the base
   * - DR-87
     - The ECO's frozen table kept only the grid's layers, where the
       request keeps every layer that the fix does not need, and the
       base's frozen table was missing.
     - Medium
     - Section 22.6 gives both tables. The fix's nets use every layer
       from M1 to M7 and V1 to V6 (run F6), so the ECO keeps M8, V8, M9
       and V7 with the base layers.
     - Run S1 (frozen passed); run R26: frozen passed, 9 of 9 items
   * - DR-88
     - The patch changed only the RTL, the run list named a run that the
       bench lacked, and the checks that change were not listed.
     - Medium
     - The patch carries the model and the bench, the window run follows
       the ecc run after a core reset so that the list stays at 12 runs,
       and section 22.7 lists every changed check with its reason.
     - make bench-eco2 and make eco2-window-case
   * - DR-89
     - The interface document's register map and its table of meeting
       accesses still said that any write clears UNCORRECTABLE_QUEUE.
     - Low
     - Both now refer to section 9.4 for the ECO's part, and a read in the
       cycle of an event is a row of its own.
     - Interface document, sections 9.2 and 9.3
   * - DR-90
     - VALID at 0 with MORE at 1 can now be read, which releases up to 1.4
       never show, and software could take it for an empty register.
     - Low
     - Section 9.4 gives its meaning.
     - The window run checks the state
   * - DR-91
     - The note that an event loaded after the read means the read
       returned VALID at 0 is not true after a read, a write and then an
       event.
     - Low
     - The note is removed.
     - Interface document, section 9.4
   * - DR-92
     - A read abandoned by an APB reset after it reached the core domain
       still marks the fields as read, and the document did not say so.
     - Low
     - Section 9.4 says so.
     - Interface document, section 9.4; no run abandons such a read
   * - DR-93
     - The term queue_more_kept in queue_more_unread's load branch is
       redundant on every reachable state, since queue_more_unread is 1
       only with MORE at 1, so a mutant there cannot be caught by a run.
     - Low
     - Left as is: the equivalence checks compare next states from any
       state, where the term matters, and a mutant there would be a
       sequentially equivalent survivor.
     - Listed; no mutant fell on it in three draws
   * - DR-94
     - ASAP7 has no diode cell, so a metal-only fix can mend an antenna
       fault only by moving wires, and the plan named no antenna check.
     - Low
     - The held route runs the router's antenna bridging and
       check_antennas on the routed nets and stops on a violation.
     - Runs S1, F1 and R26: 0 antenna violations
   * - DR-95
     - SDFH has only QN, so a flop spliced into a chain inverts the rest
       of it, and the plan said nothing of the chain report.
     - Low
     - The mapper writes the chain report with the spliced flops, and its
       check compares it with the patched netlist's chains.
     - make eco2-map-case (chain case, run F7); run R26: the scan shift
       run passed on 16 chains, chain 0 at 649 flops
   * - DR-96
     - The plan did not say how the spare cells reach the supplies.
     - Low
     - The set's stage connects every spare cell's supply pins to VDD and
       VSS.
     - Run S1: grid and lvs passed
   * - DR-97
     - Whether sign-off's clocks, constrained and structure checks accept
       flops with tied clocks and cells with open, constant outputs was
       not known.
     - Medium
     - Checked by a whole sign-off run of the base.
     - Run S1: SIGNOFF PASS, 29 passed
   * - DR-98
     - The model and the bench of the window were not written apart from
       the RTL: a diff of the two copies, with the RTL change, was read
       before they were written.
     - Low
     - Listed. The window run's expected values follow from the queues
       used and the interface document, section 9.4, not from the model,
       and an exhaustive model of section 9.4, run to a depth of 10
       cycles against the RTL's next-state logic, agreed with it.
     - make eco2-window-case
   * - DR-99
     - The mapper's cover of the fix spread its gates over four modules up
       to 45 um apart on x1 spares, and new loads at 8 to 20 um took weak
       base drivers (the event's INVx1, access_write's SDFHx1 QN, the
       banks' OA331x1) from 18 to 35 ps to 89 to 125 ps: 72 pins over the
       70 ps limit (run F5).
     - High
     - The fix is written gate by gate and placed (section 22.5): all but
       one gate in the module beside the register, x2 cells on every net
       that leaves a module, no load on access_write's QN and one short
       load on the event's inverter.
     - Runs F5 and F6: worst data transition 66.2 ps, on a base pin
   * - DR-100
     - Two gates of the fix are an XOR and an XNOR that stand for an OR and
       a NOR, which holds only while their inputs are never 1 together:
       the register's read and the reset, and the unread MORE term and the
       reset.
     - Medium
     - Both follow from the netlist's structure: access_start holds the
       reset flop's inverted output, and the term is 0 under reset since
       its B input holds !RST (section 22.5). The mapper's vectors and
       sign-off's equivalence check of the routed netlist against the
       patched RTL's cover them.
     - Run F6 (the mapper's check); run R26: sign-off's equiv proved every
       output and register
   * - DR-101
     - The fix reads three base nets whose function its own moved pins
       change (_046364_, _046366_ and _046375_). The mapper's internal
       values take those nets at their base function, so its cover check
       alone would not see a fault there.
     - Medium
     - The mapper's final check simulates the patched netlist, moves
       included, against the synthesized one at every register input, and
       sign-off's equivalence check proves the routed netlist.
     - Run F6; run R26: sign-off's equiv proved every output and register
   * - DR-102
     - The fix uses every logic spare of module 3_0, the only module within
       10 um of the register file, so a second fix there must reach module
       2_0 (19 um) or farther, on x1 cells.
     - Medium
     - Listed for the next tape-out's set (section 22.9): a second module
       beside the register file, or x2 variants of the inverting types.
     - Run F6 (make eco2-map's report)
   * - DR-103
     - The fix changes the masks of M1 to M7 and V1 to V6, where a
       metal-only ECO is cheaper on fewer layers. The held router took M4
       to M6 for wires that M2 and M3, full of held wires, could not take.
     - Low
     - Listed (section 22.9). The frozen table keeps M8, V8, M9 and V7.
     - Run F6 (layer report); run R26: frozen passed
   * - DR-104
     - The mapper buffers every net that grows by more than 30 um with the
       free BUFx4 nearest its driver, within 30 um. Once module 3_0's was
       taken, that put module 2_0's BUFx4 beside the AND2x2 at the far end
       of the INVx2's net: a further stage, with no drive added where the
       wire is.
     - Low
     - Listed. The buffer stays, as the stage met the limits with it; the
       result without it was not tried.
     - Run F6
