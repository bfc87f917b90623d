=======================================
Pontarlier-SCH scheduler: specification
=======================================

1. Design
=========

The scheduler matches the 32 inputs of a scheduled fabric element to its 32
outputs once per cell slot. A slot is 16 core_clk cycles, which is 20 ns at
800 MHz and one 256-byte cell at the link rate of 102.4 Gb/s. Inputs report
new cells as increments of the count of a virtual output queue (input i,
output j). The 1,024 counts are kept in eight SRAM counter banks, and a flop
matrix holds whether each queue is non-empty and whether it holds exactly
one cell. An iterative round-robin matcher with four grant and accept
iterations pairs inputs with outputs that hold egress credit. Each match
leaves as a grant on the input's grant port and goes back to its counter
bank as a decrement.

A 576-bit cell bus of the link layer passes through the block from west to
east in exactly two register stages. Control and status registers sit
behind an APB port on a clock of their own. The neighbours are the link-layer
receive block to the west and the cell crossbar to the east.

The block is built flat as one level, ``scheduler``, in the ASAP7 kit. It
is hardened for a 15-year central-office life, so its timing carries aging
derates on top of on-chip variation. Its main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Value
   * - Core clock
     - core_clk, 800 MHz (1.25 ns)
   * - Control clock
     - apb_clk, 100 MHz, asynchronous to core_clk
   * - Cell slot
     - 16 core_clk cycles (20 ns)
   * - Sustained throughput
     - 32 request updates and 32 grants per slot
   * - Uncontended latency
     - At most 30 cycles from request to grant (28 by design, section 8)
   * - Queues
     - 1,024 counts of 24 bits, SEC-DED protected
   * - Size
     - About 56,500 synthesized and 70,000 to 71,000 placed standard cells, and eight
       64x64 SRAM macros (section 4)
   * - Outline
     - Rectangle of about 2:1, wider east to west, 47% starting utilization
   * - Timing corners
     - Setup at SS 0.63 V 100 C, hold at SS and FF
   * - Layers
     - Signals and clocks on M1 to M7, power grid on M8 and M9

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The two clocks are listed below. They are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 12 32

   * - Clock
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
     - Logic
   * - core_clk
     - 1.25 ns
     - 10 ns
     - 38 ps
     - 8 ps
     - Request ports, counter banks, matrix, matcher, credits, grants,
       cell bus, register file
   * - apb_clk
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps
     - APB bridge

Every signal that crosses between the clocks goes through a synchronizer,
or is held stable by a holding register while a synchronized qualifier
selects it (section 10). The crossings and the asynchronous reset inputs are
bounded by a maximum delay of one core_clk period (1.25 ns) and are not
checked for hold.

2.2 Resets
----------

Both resets are active low and asynchronous at the pins. Each passes a
synchronizer into its own domain, three core_clk stages for core_rst_n and
two apb_clk stages for apb_rst_n, so that assertion and release are both
synchronous inside. Every register that has a reset uses a synchronous one,
because no ASAP7 scan flop has an asynchronous reset. Both clocks must run
while either reset is asserted.

A reset must stay low until every synchronizer and handshake that it
clears has settled. The steps are listed below. Each synchronizer is
counted as its stages plus one period, because its first sample can miss a
change that comes close to an edge.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Reset
     - Step
     - Time
   * - core_rst_n
     - The reset synchronizer (three stages) puts the core domain in reset
     - 4 core_clk, 5 ns
   * -
     - The reset status synchronizer in apb_clk (two stages) sets its
       output
     - 3 apb_clk, 30 ns
   * -
     - The APB side ends an outstanding request with apb_pslverr and
       lowers its request
     - 1 apb_clk, 10 ns
   * -
     - The request synchronizer in core_clk (two stages) sees the request
       low
     - 3 core_clk, 3.75 ns
   * -
     - Needed
     - 48.75 ns
   * - apb_rst_n
     - The reset synchronizer (two stages) puts the APB domain in reset
     - 3 apb_clk, 30 ns
   * -
     - The next apb_clk edge clears the bridge's request
     - 1 apb_clk, 10 ns
   * -
     - The request synchronizer in core_clk sees the request low
     - 3 core_clk, 3.75 ns
   * -
     - The core side lowers its acknowledge
     - 1 core_clk, 1.25 ns
   * -
     - After the release the APB domain stays in reset for two apb_clk
       edges, and its acknowledge synchronizer samples again only then
     - Less 2 apb_clk, 20 ns
   * -
     - Needed
     - 25 ns

The minimum lengths are set in whole periods of both clocks with the margin
shown below.

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 24

   * - Reset
     - Needed
     - Minimum low time
     - Margin
   * - core_rst_n
     - 48.75 ns
     - 80 ns (64 core_clk, 8 apb_clk)
     - 31.25 ns
   * - apb_rst_n
     - 25 ns
     - 40 ns (4 apb_clk, 32 core_clk)
     - 15 ns

A core reset of this length lasts longer than the status latency into
apb_clk plus one apb_clk cycle, so the APB side always sees it. An APB
reset must last until the core side has lowered the acknowledge of an
abandoned request, because the APB side would otherwise take that
acknowledge as the end of its next transfer. What each reset clears is
given in section 11.

2.3 Modes
---------

The block has the two modes listed below. scan_en is 0 by case analysis in
func and is timed from its port in shift.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 10 20 30

   * - Mode
     - core_clk
     - apb_clk
     - scan_en
     - Resets
     - Timed paths
   * - func
     - 1.25 ns
     - 10 ns
     - 0
     - As driven
     - All register paths and every port budget
   * - shift
     - 10 ns
     - 10 ns
     - Timed from its port
     - Held inactive
     - Every register path, scan_en and every port budget

3. Ports
========

The ports are summarized below by interface. Their fields and behaviour are
specified in "Pontarlier-SCH scheduler: ports and registers". Each budget
is the delay outside the block, counted from the mean clock arrival at the
port registers.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 12 26

   * - Interface
     - Ports
     - Pins
     - Edge
     - Budget
   * - Request ingress
     - req_valid, req_ready, req_data
     - 832
     - North
     - In 500 ps, req_ready out 500 ps
   * - Grant egress
     - grant_valid, grant_data
     - 416
     - North
     - Out 550 ps
   * - Credit return
     - credit_return
     - 128
     - South
     - In 600 ps
   * - Cell bus
     - cell_bus_in, cell_bus_out
     - 576, 576
     - West, east
     - In 625 ps, out 625 ps
   * - APB
     - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
       apb_prdata, apb_pready, apb_pslverr
     - 81
     - South
     - In and out 4 ns
   * - Scan
     - scan_en, scan_in, scan_out
     - 33
     - South
     - In and out 4 ns, shift mode
   * - Clocks and resets
     - core_clk, core_rst_n, apb_clk, apb_rst_n
     - 4
     - South
     - Resets bounded by 1.25 ns

Every port is timed with a BUFx2_ASAP7_75t_L driver and a 5 fF load. Every
input and output of the request, grant, credit and cell bus interfaces is
registered at the port.

4. Units
========

The RTL is split into the units below, one module per file. The estimates
are synthesized cells. The last column gives the cells of each unit at
QUEUE_DEPTH 4, from a synthesis run that keeps the units apart (the flat
synthesis of the whole block gives 57,494 cells, with 9,776 registers).

.. list-table::
   :header-rows: 1
   :widths: 15 18 8 33 12 14

   * - Unit
     - Module
     - Copies
     - Contents
     - Estimate
     - Measured at first synthesis
   * - Request ingress
     - request_ingress
     - 32
     - Port register, parity check, one-per-slot throttle
     - 2,500
     - 3,488
   * - Counter bank
     - counter_bank
     - 8
     - SRAM wrapper, update queue, read-modify-write pipeline, SEC-DED
       codec
     - 21,000
     - 15,261
   * - Request matrix
     - request_matrix
     - 1
     - Request and last flags, row update
     - 6,000
     - 11,237
   * - Matcher
     - matcher
     - 1
     - 32 grant and 32 accept round-robin arbiters, pointers
     - 13,000
     - 20,094
   * - Egress credits
     - egress_credit
     - 1
     - Outstanding counts, eligibility
     - 2,500
     - 2,293
   * - Grant egress
     - grant_egress
     - 1
     - Grant registers, parity
     - 1,000
     - 1,449
   * - Cell bus
     - cell_bus_stage
     - 2
     - One register stage each
     - 2,300
     - 3,487
   * - Control
     - apb_bridge, control_registers
     - 1 each
     - APB bridge, register file, handshake
     - 2,500
     - 3,062
   * - Slot counter
     - slot_timer
     - 1
     - Slot cycle and slot number
     - 30
     - 32
   * - Top
     - scheduler
     - 1
     - Reset and status synchronizers
     - 10
     - 79
   * - Total
     -
     -
     -
     - 50,840
     - 60,488

The estimates count all copies of a unit. The cell bus grows to about 4,600
placed cells with its port buffers and repeaters. counter_bank contains the
modules update_queue, secded_encoder and secded_decoder, and matcher
contains one round_robin_arbiter for each grant and each accept arbiter.

SRAMs, clock gates and synchronizers are used only through their wrappers.
sram_64x64 holds the fakeregfile_64x64 macro with both of its clocks on
core_clk. clock_gate holds an ICGx1_ASAP7_75t_L cell whose test enable is
driven by scan_en. synchronizer is a plain chain of flops with a parameter
for the number of stages and the reset value.

The size parameter QUEUE_DEPTH is the depth of each bank's update queue. It
is planned at 8 and accepted from 4 to 16. Throughput does not depend on it
(section 6.4). At the first synthesis each step changed the size by about
1,600 cells over the eight banks, twice the plan's figure, and the block
came to 65,656 cells at depth 8. The matcher (20,094 cells against 13,000)
and the request matrix (11,237 against 6,000) are the main excess. The depth
is therefore set to 4, the value that comes nearest the plan's 50,000
placed instances. The block is neither padded nor cut, so the measured size
replaces the plan's: about 56,500 synthesized and 70,000 to 71,000 placed
cells with the flow of release 1.1's work, 78,435 in release 1.0, within
the ceiling of 100,000.

The matcher's excess comes from its arbiters and its pipeline. Each of the
64 round-robin arbiters is a five-level parallel-prefix network, which a
step within one 1.25 ns cycle needs, where the estimate assumed a ripple
chain. The 1,024 grant bits are also registered between the grant and the
accept steps. The request matrix holds 1,024 request and 1,024 last flags,
each with its own row-update and clear logic, at about five cells a flag
against the estimate's three. The counter banks came in under their
estimate, and the request ingress and cell bus above it by their port
registers' clear and parity gates.

The placed instances of the signed-off runs of release 1.0 (R8 in the run
records) and release 1.1 (R12), and of the clean rebuild R11, which was not
released, are listed below by class, from ``make cell-classes``. Sign-off's count of
placed cells leaves out the taps, row ends, decap and macros.

.. list-table::
   :header-rows: 1
   :widths: 35 13 13 13 13 13

   * - Class
     - Run R4
     - Run R8, release 1.0
     - Run R11, not released
     - Run R12, release 1.1
     - Share in R12
   * - Synthesized logic
     - 56,691
     - 56,538
     - 55,865
     - 55,865
     - 75.0%
   * - SRAM macros
     - 8
     - 8
     - 8
     - 8
     - 0.0%
   * - Clock gates
     - 46
     - 46
     - 46
     - 46
     - 0.1%
   * - Tie cells
     - 32
     - 32
     - 32
     - 32
     - 0.0%
   * - Taps and row ends
     - 2,942
     - 2,942
     - 2,942
     - 2,942
     - 3.9%
   * - Port buffers
     - 2,618
     - 2,612
     - 2,629
     - 2,629
     - 3.5%
   * - scan_en buffer tree
     - 327
     - 327
     - 327
     - 327
     - 0.4%
   * - Clock buffers
     - 477
     - 477
     - 722
     - 720
     - 1.0%
   * - Slew and load repair buffers
     - 12,436
     - 11,981
     - 7,592
     - 7,594
     - 10.2%
   * - Setup repair cells
     - 188
     - 1,506
     - 0
     - 0
     - 0.0%
   * - SRAM input buffers
     - 0
     - 0
     - 0
     - 282
     - 0.4%
   * - Hold buffers on functional paths
     - 3,971
     - 4,275
     - 2,012
     - 2,254
     - 3.0%
   * - Hold buffers on scan links
     - 3,204
     - 641
     - 736
     - 728
     - 1.0%
   * - Decap
     - 1,265
     - 1,253
     - 1,085
     - 1,065
     - 1.4%
   * - Total
     - 84,205
     - 82,638
     - 73,996
     - 74,492
     - 100%
   * - Placed cells as sign-off counts them
     - 79,990
     - 78,435
     - 69,961
     - 70,477
     -

The largest class added by the layout is the slew and load repair at
placement. Flops leave synthesis mostly at x1 drive, and an x1 scan flop
reaches the 70 ps limit at the SS corner with about 5 fF of load, so most
flop outputs with more than a few loads or over 20 um of wire get one
buffer (6,953 of the buffers in run R4 were behind a flop). Functional hold
buffers are mainly on the input port registers of the request ingress
(1,617 in run R5a) and of the west cell bus stage (1,228), whose inputs
have a minimum outside delay of 0 from the mean clock arrival, and on the
SRAM write inputs (about 960), which need about 50 ps of hold.

In run R4 the scan-link hold buffers were out of proportion. The chains were
stitched by location before the tree, and 4,155 of their links joined flops
on different leaf nets. With ideal clocks every link met hold with 9 ps or
more, but with the tree built 2,423 links were under the flow's 10 ps
margin. The chains are now reordered by leaf once the tree is built
(section 17), which leaves 755 such links and cuts the scan-link hold
buffers from 3,204 to 641. Synthesis to placement then adds 20,949
instances (36%) instead of 22,504 (39%). The setup repair cells rose from
188 to about 1,540 in run R5a, the first with the reorder. Its worst setup
path before the repair after the tree, into u_matcher.granted[639], was
-72.5 ps, against +62.4 ps in run R4. The cause of that change was not
traced, and the repair closed it by resizing.

The work toward release 1.1 took out what the layout added without cause,
each cause judged on a layout (runs G1 to G36 in the run records). The
repair at placement buffered slow nets and never sized a register, so
drivers are now sized first (section 15). The scan reorder had joined links
to flops' own nets after they were buffered, which loaded x1 flops (the
path into u_matcher.granted[639] started at 314 ps of transition); links
now join the nearest repeated net (section 17). Setup repair reached for
slack beyond its margin with up to 14,300 buffers, and now changes a few
cells at a time. Input port buffers become delay cells where that meets
hold, port registers can be clocked above their leaf (section 13), the hold
repair mends only the ends under its margin, and SRAM inputs on shared nets
get a buffer of their own, without which the hold repair sent the tool into
a setup repair that resized about 20,000 cells. Synthesis at high effort
gave 1,000 fewer cells. Run R11, a clean rebuild, placed 69,961 cells, but
its SRAM write clocks broke the clock transition and skew limits and its
standard-cell power was 19.66 mW, so it was not released.

Release 1.1 is run R12: 70,477 placed cells against 78,435, a cell area of
9,599.5 um2 against 10,382.9, and 19.24 mW of standard-cell power against
19.54 mW, with every limit of this specification met. The target of 70,000
cells was missed by 477. What limits it: the SRAM write inputs and the port
registers need hold delay (2,254 functional hold buffers and 282 SRAM input
buffers), the port registers' clock branches are capped at eight a clock
net by the clock transition limit of the nets that feed them, and the
place-and-route tool times the derates without crediting the common clock
path that sign-off credits, so part of the 2,982 hold buffers is more than
sign-off needs (section 15).

Release 1.2 is run R14, the ECO of section 19 on release 1.1's database:
70,841 placed cells (478 added, 114 removed), a cell area of 9,636.3 um2
and 19.31 mW of standard-cell power. Synthesis of the patched RTL gives
56,140 cells, 346 fewer than release 1.1's, because the synthesized netlist
differs elsewhere too, but only the changed registers' cones enter the
layout.

5. Slot schedule and matching
=============================

5.1 Slot schedule
-----------------

The slot cycle s runs from 0 to 15, starting in the first cycle after the
core reset ends. The work of each unit in one slot is listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 20

   * - s
     - Matcher
     - Counter banks
     - Credits and grants
   * - 0, 2, 4, 6
     - Grant step of iterations 1 to 4, on the live matrix
     - Increments
     -
   * - 1, 3, 5, 7
     - Accept step of iterations 1 to 4
     - Increments, decrements of earlier iterations
     -
   * - 2, 4, 6, 8
     - Matches of the previous accept step become pending decrements
     - Decrements first
     -
   * - 8 (end)
     - Pointers move for matches of iteration 1
     - Decrements first
     - Outstanding counts and grant registers updated
   * - 9
     -
     -
     - grant_valid and grant_data driven for one cycle
   * - 11
     -
     - Last cycle in which a decrement issues
     -
   * - 15 (end)
     - Matches cleared, eligibility sampled for the next slot
     - Every decrement of the slot has completed
     -

5.2 Matcher
-----------

Eligibility is sampled once per slot, at the end of s = 15. An output is
eligible while OUTPUT_ENABLE is set and its outstanding count is below its
CAPACITY, and an input is eligible while INPUT_ENABLE is set. All four
iterations of the next slot use these samples, so a credit that returns
during a slot counts from the next one.

In a grant step each eligible, unmatched output j picks, among the
eligible, unmatched inputs whose request bit (i, j) is set, the first one at
or after its grant pointer G[j]. In the accept step each unmatched input i
picks, among the outputs that granted it, the first one at or after its
accept pointer A[i]. The pair is then matched and masked for the rest of the
slot. The last flag of the match is taken from the matrix in the accept
cycle. At the end of s = 8, G[j] moves to i+1 and A[i] to j+1 for matches of
iteration 1 only.

Each step is one cycle. An arbiter finds the first request at or after its
pointer as a parallel prefix. A thermometer mask from the pointer selects
the requests at or after it, and a prefix OR over the masked and over the
unmasked vector finds the first set bit of each. OR is associative, so the
prefix over 32 bits takes five levels, as the carry computation does in
"Boolean algebra, Boolean functions and circuits", section "The adder".

5.3 Credits and grants
----------------------

egress_credit keeps an 8-bit outstanding count per output. It rises by one
at the end of s = 8 for each matched output and falls by the registered
credit return in every cycle, stopping at 0. A CAPACITY write changes only
the limit, never the count. After a core reset software keeps CAPACITY at 0
until the egress buffer has drained, because the cells granted before the
reset are no longer counted.

grant_egress loads the grant registers at the end of s = 8 and drives
grant_valid for one cycle at s = 9. grant_data holds {parity, slot, last,
output} until the next grant of the same input. The slot field is the slot
number modulo 32, counted from the end of the core reset.

6. Request ingress and counter banks
====================================

6.1 Request ingress
-------------------

Each input has a port register that is loaded at the handshake and holds
the message until the bank's update queue takes it. Parity is checked on
the port register in the next cycle. A message with even parity is then
dropped and counted, and it still counts as the input's message for its
slot. req_ready is low while the core domain is in reset or the banks are
initializing, while the port register holds a message, and while the input
has already sent in the current slot.

6.2 Word format
---------------

Bank b holds the counts of inputs 4b to 4b+3 for all 32 outputs in one
64x64 1R1W SRAM with a bit write mask. The word address is {input[1:0],
output[4:1]}, and output[0] selects the half. The fields of a word are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Contents
   * - 29:0
     - Half 0
     - Codeword of the count of output {output[4:1], 0}, data at 23:0 and
       check bits at 29:24
   * - 31:30
     - Spare
     - Written as 0
   * - 61:32
     - Half 1
     - Codeword of the count of output {output[4:1], 1}, same layout
   * - 63:62
     - Spare
     - Written as 0

Every write is masked to one 32-bit half, so operations on the two halves
of a word never disturb each other.

6.3 SEC-DED code
----------------

Each half is its own (30,24) Hsiao code word, with 24 data bits and 6 check
bits. The H matrix is given in the source of the codec, secded_encoder.
Its properties are the following.

* Every column has odd weight and all 30 columns differ. The check bits
  have the six weight-1 columns, and the data bits use all twenty weight-3
  columns and four of the six weight-5 columns, which is the least total
  weight.
* Each row therefore covers 13 or 14 data bits, so every check bit is an
  XOR of 13 or 14 data bits and every syndrome bit an XOR of 14 or 15
  received bits, four levels of two-input XOR.
* The minimum distance is 4. A zero syndrome means no error. A syndrome that
  equals a column marks a single error at that bit, which is inverted. A
  syndrome of even weight marks a double error, and an odd weight that
  matches no column marks three or more. Both are uncorrectable.
* The code is linear, so the codeword of a zero count is all zeros. The
  initialization writes and the write-back of an uncorrectable half use
  this.

The encoder and the syndrome are linear functions. Each of their outputs
is therefore a sum of degree-one monomials in the XOR normal form of
"Boolean algebra, Boolean functions and circuits", section "It is not the
field", and the codec is written directly in that form.

6.4 Update queue
----------------

Each bank has one update queue of QUEUE_DEPTH entries. An entry holds one
increment and is identified by its count (input and output). Every cycle
the bank issues at most one operation and takes at most one message, by
the rules below.

* Issue. Pending decrements go first, the lowest input first, and then the
  oldest queued increment. A candidate whose SRAM word is being written in
  this cycle is passed over and the next one in the same order is tried.
  If none remains, the cycle is a bubble.
* Take. The port registers of the bank are served lowest input first. A
  message merges into a queued entry for the same count that does not
  issue in this cycle, or else takes a free entry, where an entry that
  issues in this cycle counts as free. If neither exists, the message stays
  in its port register and no other input is tried in that cycle.
* Decrements. A match becomes a pending decrement of its input from the
  cycle after the accept step. The bank holds one per input, because each
  input is matched at most once per slot. Decrements never merge with
  increments and never wait for queue space.

Merged increments add with saturation at 16,777,215. A bank takes at most
four messages and issues at most four decrements per slot, so it uses 8 of
its 16 issue cycles. Because the port registers hold what the queue cannot
take, no depth from 4 to 16 loses a message, and the depth sets only how
many increments can wait and merge.

6.5 Read-modify-write pipeline
------------------------------

An operation passes through the four stages listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Stage
     - Cycle
     - Work
   * - Issue
     - c
     - Select the operation and drive the SRAM read address
   * - S1
     - c+1
     - SRAM read data, SEC-DED decode and correction, forwarding from S3
   * - S2
     - c+2
     - Saturating add or decrement, forwarding from S3, encode
   * - S3
     - c+3
     - Masked SRAM write and matrix write, both at the end of the cycle

The new count is visible to the matcher from cycle c+4. An operation on the
same count issued at c+1 takes the result from S3 into its S2, and one
issued at c+2 takes it into its S1. An operation issued at c+3 on the same
word is passed over, because the macro does not define a read of the word
that it writes in the same cycle. From c+4 on the SRAM holds the new value.

Every decrement of a slot completes by the end of s = 15, so a queue
emptied by a grant is absent from the next slot's matrix. The last
decrements become pending at s = 8. A bank holds at most four, on four
different words, and only an increment of the same input can block one of
them. The last decrement therefore issues by s = 11 and completes at the
end of s = 14, one cycle ahead of the deadline.

6.6 Errors, saturation and initialization
-----------------------------------------

A count read from the SRAM with a single error is corrected, and the bank
reports it to ECC_CORRECTED. A count with an uncorrectable error is written
back as 0 with request and last cleared, the operation's delta is dropped,
and the other half of the word is not touched. Errors are checked only on a
count read from the SRAM, because a forwarded count is newer than the SRAM
copy. An increment that passes 16,777,215 saturates and sets
STATUS.SATURATED. A decrement of 0 leaves 0 and sets STATUS.UNDERFLOW.

ECC_INJECT inverts codeword bit 0, and bit 1 for a double error, in the next
write of the selected bank other than an initialization write, a write-back
of 0 included. After a core reset each bank writes all-zero words to its 64
addresses in 64 cycles with a full mask, and no operation issues and no
message is taken before that ends.

7. Request matrix and ordering rules
====================================

The matrix holds request[i][j] (count not zero) and last[i][j] (count
exactly one) in 2,048 flops, with one clock gate per bank. Its only writer
is the S3 stage of the owning bank, one count per bank per cycle, so the
matrix always equals the counts of the operations that have completed. The
rules that keep the matcher correct are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Reason
   * - Every decrement of slot n updates the matrix by the end of s = 15
       of slot n
     - A queue emptied by a grant must be absent from slot n+1
   * - A queue is granted at most once per slot
     - Each input is matched once per slot
   * - A bit cleared during matching belongs to an input already matched,
       or to a count zeroed by an uncorrectable error
     - Clears come only from the slot's decrements and from uncorrectable
       write-backs
   * - A bit set during matching is a real cell
     - Increments only raise counts, and they saturate instead of wrapping
   * - Increments and decrements of one count apply in either order, and
       decrements do not merge with increments
     - Every grant follows a completed count of at least one, and only the
       input's own decrement can lower it
   * - A message merges only into an entry that does not issue in the same
       cycle
     - An issuing entry's delta has already been read
   * - No word is read in the cycle in which it is written
     - The macro does not define the read data
   * - The last flag of a match goes out in grant_data
     - It means that the completed count was one at the accept step, so a
       later grant of the same queue can follow

A grant that meets a count zeroed by an uncorrectable error decrements 0,
which stays 0 and sets STATUS.UNDERFLOW.

8. Uncontended latency
======================

The specification's limit is 30 cycles from the handshake of a request to
its grant, with no contention on the queue. No contention means that the
queue holds no earlier cell and that, while the request waits, no other
input requests its output, its input requests no other output, both are
enabled and the output is below its capacity. Other inputs of the bank may
send and be granted. The path of a request that arrives in cycle t is listed
below, where w counts the cycles that it waits behind earlier takes and
operations of its bank.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Cycle
     - Note
   * - Handshake
     - t
     - Taken at the end of the cycle
   * - Port register, parity check, take
     - t+1
     - At the earliest
   * - In the update queue
     - t+2
     - At the earliest
   * - Issue
     - t+2+w
     - Behind earlier takes and pending decrements
   * - S1, S2, S3
     - t+3+w to t+5+w
     -
   * - Visible to the matcher
     - t+6+w
     -
   * - Grant and accept steps
     - First grant step at or after visibility
     - s = 0, 2, 4 or 6
   * - grant_valid
     - s = 9 of that slot
     -

A lone request in an idle block has w = 0. Its worst case arrives at s = 1,
is visible at s = 7 just after the last grant step, and is granted at s = 9
of the next slot, 24 cycles after arrival.

The worst uncontended case has the other three inputs of the bank sending in
the same cycle. The measured input is the last of the four to be taken, and
an iteration-1 decrement of the next slot issues ahead of it.

1. The four requests arrive at s = 13 of slot n (t).
2. The takes are served one per cycle, so the measured message enters the
   queue at s = 2 of slot n+1 (t+5). The three other increments issue at
   s = 15, 0 and 1.
3. Decrements pending from s = 2 go first. With one of them the measured
   increment issues at s = 3 (w = 4), and with three at s = 5 (w = 6).
4. It is visible at s = 7 to s = 9, after the last grant step of slot n+1.
5. It is granted at s = 0 and accepted at s = 1 of slot n+2, and
   grant_valid rises at s = 9 of slot n+2.

The latency is 3 + 16 + 9 = 28 cycles, two cycles inside the limit. Any
stage added on this path needs a new budget. The bound is checked over every
arrival cycle and decrement pattern by the bank model, and measured by the
latency run (section 18).

9. Cell bus
===========

cell_bus_in is registered in the west column and again in the east column,
and cell_bus_out comes straight from the second stage, so its latency is
exactly two core_clk cycles. Both stages are cleared by the core reset, and
cell_bus_out is 0 from the second cycle in which the core domain is in reset
until two cycles after the reset ends. The bus has no handshake and is not
clock gated.

10. Control and crossings
=========================

The APB bridge runs on apb_clk and the register file on core_clk. Each
access crosses by a four-phase request and acknowledge handshake. The
address, write data and write flag are held on the APB side, and the read
data and error flag on the core side, stable while their qualifier is
asserted.

The holding registers have no reset and no clock gate. They load through a
plain load enable, because a reset of either side must not change data that
a synchronized qualifier can still select, and a clock gate opened by the
reset would reload them. The core side acts only on a rising synchronized
request while its acknowledge is low, and lowers the acknowledge when the
synchronized request is low. The APB side starts a request only when the
synchronized acknowledge is low.

The reset status of the core domain reaches apb_clk through a two-stage
synchronizer that resets to the in-reset value. While it is set, the APB
side answers every transfer with apb_pslverr without a request, and it ends
an outstanding request with apb_pslverr. Unmapped addresses also answer
apb_pslverr, and apb_prdata is 0 unless apb_pready is high and apb_pslverr
is low.

The registers hold the per-output capacities, input and output enables,
per-bank ECC counters, the parity error counter, sticky status and the ECC
injection control. Their map is in "Pontarlier-SCH scheduler: ports and
registers", section 9.2.

11. Resets
==========

A core reset clears all core_clk state that has a reset. This covers the
request ports, update queues and pipelines, the matrix, the matcher, the
credits, the grant registers, the cell bus and the register file. The banks
then initialize for 64 cycles while req_ready stays low. An APB reset
clears the bridge and its synchronizers. Its reset status synchronizer
starts at the in-reset value. A reset of one domain alone leaves every
register of the other domain unchanged.

No port accepts a transfer while the logic behind it is in reset. req_ready
is gated by the core reset itself, and apb_pready is low in every cycle in
which the APB domain is in reset. Each clock gate's enable includes its
domain's synchronized reset, so that a synchronous reset reaches gated
registers. The holding registers of section 10 have no gate and keep their
values. The minimum length of each reset is derived in section 2.2.

12. Floorplan
=============

12.1 Outline
------------

The outline is sized at the first synthesis for the figures below.
Starting utilization counts the standard cells after the scan swap, the
taps and the macros over the core area at the start of placement, as
sign-off counts it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Shape
     - Rectangle of about 2:1, wider east to west
   * - Starting utilization
     - 47%
   * - First estimate
     - 200 by 100 um
   * - Die width and height
     - 210.06 by 106.11 um (22,290 um2), fixed at the first synthesis
   * - Core area
     - 207.90 by 103.95 um

The RTL is frozen with this outline. The die of 210.06 by 106.11 um
(22,289 um2) holds the frozen RTL at 47.0% starting utilization, and it is
not changed again. The flow takes the die and core as fixed values, and
reports the starting utilization against 47%. The floorplan check fails on
any other outline. A later RTL change needs a reason from a report, a
review or a failing test.

12.2 Regions
------------

The regions follow the data flow from north to south and from west to
east, as listed below. W is the die width.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Region
     - Place
     - Contents
   * - North band
     - Top 12 um
     - Request ingress and grant egress, input i at x = (i + 0.5) W / 32
   * - Bank row
     - Below the north band
     - Eight SRAMs as four mirrored pairs, bank b in slice b of the width
       between the bus columns
   * - Matcher core
     - Centre
     - Request matrix as a 32 by 32 array, grant arbiters along one axis
       and accept arbiters along the other
   * - South band
     - Bottom 12 um
     - Egress credits (output j at x = (j + 0.5) W / 32), APB, control,
       scan ports, clock and reset pins at the centre
   * - West and east columns
     - 10 um each
     - Cell bus stages 1 and 2 with their port buffers

The macro has all its signal pins on one edge on M4. The two macros of a
pair stand back to back at the boundary of their slices, so that each faces
its own bank's logic. The gap beside a macro must be at least 14 um, or the
rows there get no taps.

12.3 Pins
---------

Pins are placed by interface and edge, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 48 16 24

   * - Edge
     - Ports
     - Layers
     - Order
   * - North
     - req_valid, req_ready, req_data, grant_valid, grant_data
     - M5, M7
     - By input, 39 pins per input
   * - South
     - credit_return
     - M5, M7
     - By output, 4 pins per output
   * - South
     - APB, scan, clocks and resets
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

Power pins are on M9 (section 14).

13. Clocking
============

core_clk enters at the centre of the south edge. The plan's designed spine
from the pin to one tap per bank slice was built and rejected: the tree
builder then built each tap net and each gated net alone, and the 1,024-sink
grant gate's own tree gave 237 ps of skew (run C1 in the run records). The
tree builder now builds the whole core_clk tree from the pin, which gave
31.5 ps. The spine's script was removed from the flow in release 1.1, and
stays in the history of release 1.0. apb_clk also enters at the south
centre and drives a small tree over the APB bridge in the south band.

Each SRAM clock pin has its own buffer on the register tree, fed from the
net of the ungated leaf buffer nearest the pins, because each pin loads
25 fF. Feeding the write clock two levels higher cut its hold buffers but
took the core_clk skew to 90.2 ps and the write clock pin to 54.3 ps (run
R11 in the run records), so it is not done.

The input port registers of the request ingress, the credit inputs and the
west cell bus stage of a leaf can get a buffer of their own, fed one level
above the leaf, which clocks them about one buffer delay early. Their hold
from the ports is timed against an early-derated reference with no common
path (section 15). A clock net takes at most eight such branches
(CLOCK_BRANCH_LIMIT), the leaves with the most port registers first, each
placed beside the tree buffer that it parallels. Once the branches and the
SRAM clock buffers are in, every clock buffer whose net reads slower than
36 ps (the limit less CLOCK_SLEW_MARGIN, 10%) on the estimates is stepped to
the next stronger buffer, up to BUFx24, until it meets that. At ten
branches a net one feeding net still read 42.4 ps at sign-off (run G31 in
the run records), so the cap stays at eight.

A clock trunk is every clock net above the last buffer level, of both
clocks. Trunks route on M5 to M7 with at least 90% of their length there,
and only the leaf nets use lower layers. The targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Target
   * - Trunk length on M5 to M7
     - At least 90%
   * - Insertion delay
     - At most 350 ps
   * - Skew
     - At most 80 ps
   * - Transition on clock nets
     - At most 40 ps

The tree builder aims at 32 ps of clock transition and 50 ps of skew,
which leaves 8 ps and 30 ps under the limits for the routed wires. The
clock nets nearest the 40 ps limit after routing are trunk nets of 45 to
110 um with 4 to 10 leaf buffers, mostly below the clock gates of the
request matrix, whose routed transition came up to 7 ps over the builder's
estimate. A target of 28 ps was tried (run R5b in the run records) and
raised one such net to 45 ps, so the target stays at 32 ps.

The skew of release 1.2 (run R14, the project's layout figures on
sign-off's extraction) is 71.1 ps at SS and 44.4 ps at FF, the spread of
the late latencies over the 9,720 core_clk sinks. At SS the earliest sink
is u_egress_credit.credit_registered[38] at 219.6 ps and the latest the
write clock pin of the bank 7 SRAM at 290.8 ps. The eight earliest sinks are
all credit input registers (credit_registered[32] to [39], 219.6 to
220.4 ps), which are port registers on their own branches one level above
their leaf, and so are clocked about one buffer early by design. The SRAM
clock pins, each on its own buffer below the leaf, are the latest. The
skew of release 1.0 was 32.3 ps, before the port branches and the SRAM
clock buffers were added in release 1.1. The ECO adds its 12 registers to
the leaf clknet_leaf_210_core_clk and leaves both ends unchanged.

Clock gates are ICG cells behind clock_gate, with scan_en on their test
enable. They gate the matcher pointers, the grant data registers and the
matrix rows of each bank, and can gate the configuration registers. The
cell bus and the holding registers of section 10 are not gated.

14. Power grid
==============

The standard-cell rails run on M1 and M2 along the rows. Straps on M8 and
M9 form the grid above them, and the block's power pins are on M9. Each SRAM
has its power pins on M4, and a macro grid connects them up to the M8
straps. Static IR drop is at most 2% on each rail, with each SRAM taken at
3 mW (24 mW for the eight). The strap width and pitch are set by the grid
script to meet this limit.

15. Timing budget
=================

Setup is closed at SS 0.63 V 100 C and hold at SS and FF, with 5% OCV and
the aging derate on top in every mode. The derates are generated from the
installed kit at build time by the long-life set-up script, and are listed
below. The SRAM has only a typical view, so it takes 10% on both sides at
every corner.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 16 18 18

   * - Corner
     - Late cell
     - Early cell
     - Nets
     - SRAM late
     - SRAM early
   * - SS
     - 1.05 x 1.06 = 1.113
     - 0.95
     - 1.05 late, 0.95 early
     - 1.10 x 1.06 = 1.166
     - 0.90
   * - FF
     - 1.05
     - 0.95 x 0.96 = 0.912
     - 1.05 late, 0.95 early
     - 1.10
     - 0.90 x 0.96 = 0.864

Maximum transition is 70 ps on data and 40 ps on clocks. The repairs at
placement and after global routing aim at 63 ps (a 10% margin). The nets
that came nearest the limit without that margin were short carry and sum
nets of full adders, which the kit has only at x1. Ahead of each repair,
drivers are sized to the smallest size of their kind and Vt that meets
59.5 ps (15%) at the driver and at every load of their net, and 52.5 ps
(25%) after global routing, whose estimates read the far ends of 60 um
wires up to 18 ps faster than sign-off's extraction. The repair buffers
what sizing cannot mend. The repair itself buffers rather
than sizes, and never sizes a register. With the global routes, before
that sizing, each scan flop above x1 goes back to the smallest size that
keeps its output within 52.5 ps and its setup slack 10 ps past the margin,
as SDFHx4 has a clock pin of 0.65 fF against 0.48 fF for x1 to x3 and draws
about half as much again clock power (run G36). SDFHx4 is not barred: the
tree built for the lighter clock pins had larger leaves, and the port
registers' branches broke the clock transition limit (runs G32 to G35).

Setup and hold are repaired to 10 ps. Setup repair changes a few cells at
a time, and hold repair mends the ends under the margin alone. Before hold
repair, each input port buffer whose port register misses hold becomes the
smallest delay cell (HB1 to HB4) that meets it, with setup and the
transition limit kept. Each SRAM input whose net also feeds other loads
gets a buffer at the SRAM pins that drives them alone, stepped the same way,
so that hold delay for the SRAM's 50 ps of hold stays off the other paths:
write_count is both SRAM data and an operand of the forwarding adder, and
hold buffers on its nets took setup slack, after which the tool's own setup
repair resized about 20,000 cells (runs G26 to G28). The flow times
both corners in one mode with the widest derates of the two, where sign-off
gives each corner its own, so hold repair adds buffers that sign-off does
not need (section 20.7; the release 1.1 run records, section 6, put this
down to the common clock path, which both credit). LVT is the base library, and SLVT cells are at most 32% of instances. A core_clk cycle
leaves 1,212 ps after the setup uncertainty, less the setup time of the
capturing flop. The longest planned paths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Planned delay
     - With the SS derate
   * - SRAM read data through SEC-DED decode and correction into S1
     - 218 ps macro, about 250 ps logic
     - 254 ps and 278 ps, 532 ps in all
   * - One round-robin step across the matcher array
     - About 600 ps
     - About 670 ps
   * - Cell bus from stage 1 to stage 2
     - About 190 um of repeated wire
     - Measured at placement

The SRAM figures rest on a typical-only model and are estimates. Each port
budget leaves the share below inside the block for the port buffer and the
wire between the pin and the port register.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port
     - Outside
     - Inside
   * - req_valid, req_data, req_ready
     - 500 ps
     - 712 ps
   * - grant_valid, grant_data
     - 550 ps
     - 662 ps
   * - credit_return
     - 600 ps
     - 612 ps
   * - cell_bus_in, cell_bus_out
     - 625 ps
     - 587 ps
   * - APB
     - 4 ns
     - 5.7 ns
   * - Scan, in shift mode
     - 4 ns
     - 5.7 ns on chain 15, 5.96 ns on the others

The block is one level, so flat timing across a hierarchy does not apply.

16. Main sizes and margins
==========================

The main sizes and margins are derived below. Floorplan figures use the
first estimate of 200 by 100 um.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Quantity
     - Derivation
     - Result
   * - Slot
     - 256 bytes at 102.4 Gb/s is 20 ns, or 16 cycles of 1.25 ns
     - 16 cycles
   * - Bank load
     - 4 increments and at most 4 decrements per slot of 16 cycles
     - 50% of issue cycles
   * - Decrement deadline
     - Last issue at s = 11, completion at the end of s = 14
     - 1 cycle of margin
   * - Uncontended latency
     - Section 8
     - 28 of 30 cycles
   * - Counts per bank
     - 4 inputs by 32 outputs in 64 words of two halves, 60 of 64 bits
       used
     - 128 counts
   * - Count range
     - 16,777,215 holds 64 messages of the largest increment, 262,143
     - 64 messages
   * - Bus column area
     - 10 um by the 71 um between the bands is 710 um2. One stage needs
       576 x (0.3645 scan flop + 0.0875 clear gate + 0.0729 port buffer)
       = 302 um2
     - 43% before drivers, repeaters and taps
   * - Gap beside a macro
     - A slice is one eighth of the width between the bus columns,
       22.5 um, less the 8.36 um macro
     - 14.14 um against 14 um, met for W of 199 um or more
   * - North pins
     - 1,248 pins over 200 um, 624 on each of M5 and M7, so 0.32 um per
       pin on each layer
     - 6.7 M5 tracks, 5.0 M7 tracks per pin
   * - West and east pins
     - 576 pins over 100 um, 288 on each of M4 and M6, so 0.35 um per pin
       on each layer
     - 7.2 M4 tracks, 5.4 M6 tracks per pin
   * - South pins
     - 128 credit pins by output, 118 APB, scan, clock and reset pins at
       the centre
     - 246 pins
   * - Bus crossing
     - 576 wires against about 3,600 horizontal M4 and M6 tracks over
       100 um
     - 16% of those tracks
   * - Scan swap
     - 0.3645 um2 scan flop against 0.2916 um2 plain flop, and 0.8 points
       of taps
     - About 5 points of utilization
   * - Clock trunks
     - Spine of about 240 um, levels below the taps of about 3,000 um
     - Both on M5 to M7
   * - SRAM power
     - 8 macros at 3 mW
     - 24 mW

The gap beside a macro leaves only 0.14 um of margin at the first
estimate. A narrower outline at the first synthesis needs a new macro
arrangement, which goes through the design review again.

17. Test
========

The block has full scan with 16 chains. Chains 0 to 14 are on core_clk and
balanced, and chain 15 is on apb_clk. Flops are swapped to scan flops after
the floorplan and stitched by location after the first global placement.
Once the clock tree is built, each chain is reordered so that it takes all
its flops of one leaf net in a row, in the order in which it first met the
leaves, and within a leaf each flop is followed by the nearest one left. A
chain then leaves a leaf net once per leaf, and its links between flops of
one leaf mostly need no hold buffer. Each link joins the previous flop's
output where its repeated net passes nearest, so that a far link loads
neither an x1 flop nor its wire, and drivers are sized again after the
reorder. The chains keep their flops and ports. From release 1.2, chain 0
also holds the 12 flops of UNCORRECTABLE_QUEUE (section 19).
The stages of a synchronizer stay consecutive in a chain, so that the scan
path is the same short net as the functional one. No chain ends on a first
stage, so that no scan output is driven by a flop that samples an
asynchronous signal. Clock gates take scan_en on their test enable, so
every gated flop shifts. scan_en is distributed by a buffer tree.

In the shift mode both clocks run at 100 MHz with both resets held
inactive. scan_en is timed there from its port with the 4 ns scan budget of
each clock, because it switches between shift and capture at that rate. The
func mode holds it at 0. In the RTL scan_in is unread and scan_out is 0,
because the chains are inserted in the layout. A scan shift simulation of
the final netlist passes a pattern through every chain.

18. Verification
================

A reference model predicts every port transaction, and the self-checking
testbench compares the block against it. The testbench is written from this
specification and "Pontarlier-SCH scheduler: ports and registers"
independently of the RTL, runs in Verilator, and has a watchdog in each
run. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - Every queue backlogged, 32 requests per slot, credits returned at
       line rate. Prints ``FIGURE grants_per_slot`` and
       ``FIGURE updates_per_slot`` over a steady window, and gives the
       activity for power.
   * - latency
     - No contention on the measured queue while the other three inputs of
       its bank send in the same cycle, at every arrival cycle. Prints
       ``FIGURE uncontended_latency_cycles``.
   * - random
     - Random traffic with credit stalls, outputs of capacity 1 with late
       returns, adjacent outputs of one input back to back, and increments
       of one count in consecutive cycles
   * - burst
     - The slot-boundary burst on all four inputs of one bank with
       iteration-1 decrements at QUEUE_DEPTH 4, and the largest increments to one queue until it saturates
   * - last_flag
     - An increment for the matched queue accepted in each of the six
       cycles before its grant step
   * - ecc
     - Single and double errors injected into one half while the other
       half has traffic, and operations back to back on a corrupted count
   * - parity
     - Requests with parity errors
   * - apb
     - Every register, unmapped addresses, CAPACITY written while cells
       are outstanding, counters written as they count
   * - resets
     - Each reset alone and both together in mid-traffic at every slot
       cycle and at the minimum length, a core reset in each apb_clk
       cycle of a read and of a write, and an access in the first cycle
       after each reset ends
   * - random_start
     - Both resets at their minimum length, alone and together, from a
       random start state

The reference model and the testbench take QUEUE_DEPTH as a parameter.
workload, latency and random also run at depths 8 and 16, and their
throughput and latency figures equal those at depth 4. The burst run is
written for depth 4, whose full queue it fills, and does not run at the
other depths. The unit testbenches run at the depth that each is written
for and at depth 4.

The sram_64x64 simulation model flags a read and a write of one word in the
same cycle as an error. A short four-state simulation checks that no
control output is unknown after reset.

The ordering is model-checked in Murphi, by two small models that run
outside CI in under five minutes each. The first covers the request, grant
and credit messages at 2 inputs by 2 outputs, and treats any message that a
state does not expect as an error. The second follows one counter bank
cycle by cycle, with the update queue, merges, forwarding, decrement
priority, matrix write-back, the slot deadline and the rule against reading
a word while it is written, and with only the stalls and bypasses stated
here. It is sized where requests collide, with two inputs and the two
outputs that share an SRAM word. A second configuration with the four
inputs of a bank, each sending once, checks the latency bound of section 8
over every arrival cycle. The models check ownership, exact counts,
order and deadlock. They leave out the SEC-DED code, parity, the APB port
and the full count width. Each counterexample becomes a bench test.

Mutants join CI once the testbench passes, and a surviving mutant leads to
a better test. Line and branch coverage must reach 90% from RTL freeze,
with each exclusion given a reason. Short scripts measure the targets that
sign-off does not: the clock trunk share on M5 to M7, insertion delay and
skew of both clocks at every corner, the SLVT share, starting and final
utilization, worst transition, derated slack per mode and corner, and the
aging derates as seen in a timing report.

The final netlist is compared with the RTL register by register at
sign-off. Five compare points of that comparison, the low bits of the
parity error sum (u_control_registers.parity_error_sum[0] to [4]), rest on
64 random runs of 20,000 cycles. The comparison reads the RTL through its
own front end, which merges the written pair, quad, octet and half adders
into one 32-input sum and builds it as a full-adder tree of its own.
Synthesis builds a full-adder tree with a different grouping, and the
comparison's SAT limits cannot show two such trees of a 32-bit population
count equal. A netlist that keeps the written tree exactly leaves the same
five bits undecided, and four of them stay open at 100 times the conflict
limit. Keeping the half sums, keeping the module intact, a provable mode,
high effort, an area goal and other seeds were each tried in synthesis, and
none closed a point. The gap is accepted with the RTL frozen. The
equivalence proof of the placed netlist against the RTL, with registers
free, covers the sum through the parity error counter and the status bit
that it feeds, but not as a register of its own.

19. Release 1.2 ECO
===================

Release 1.2 adds the register UNCORRECTABLE_QUEUE ("Pontarlier-SCH
scheduler: ports and registers", section 9.2) as a functional ECO on the
routed database of release 1.1. The RTL, constraints and layout scripts of
release 1.1 are not changed, so make still rebuilds that database. The
change to the RTL, the reference model and the testbench is the patch
eco/eco1.patch, which make applies to a copy under build/eco1/src. The level
``scheduler_eco1`` (signoff/scheduler_eco1.toml) signs off the result with
the limits of this specification.

19.1 Logic
----------

Each counter bank holds the count index {input[1:0], output[4:0]} of its
operation in the S3 register write_index, and raises ecc_uncorrectable in
the same cycle when that operation read its count with an uncorrectable
error. The word address is index[6:1] and the half index[0] (section 6.2),
so the queue is input {b, index[6:5]} and output index[4:0].
control_registers takes the eight flags and the eight indices from the
banks' S3 flops, selects the lowest-numbered bank that reports an event by a
priority chain, and loads 12 new flops: queue_valid, queue_more,
queue_input[4:0] and queue_output[4:0]. They have a synchronous core reset
and no clock gate. ECC_UNCORRECTABLE[b] counts the same flag one cycle later
through its registered copy, so the new register is loaded one cycle before
the counter counts the event. Every input of the new logic is a flop, so no
new path runs through the SRAM read or the SEC-DED decoder. Word address 5
(offset 0x014) joins address_mapped and the read multiplexer, so the D
inputs of access_error and of access_read_data bits 4:0, 12:8, 30 and 31
change.

The registers are updated in each core cycle as the table below gives, in
order of priority. An event is a flag from at least one bank, and a write is
an APB write to offset 0x014 that takes effect in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Condition
     - queue_valid
     - queue_more
     - queue_input, queue_output
   * - Core reset
     - 0
     - 0
     - 0
   * - Event, with a write or with queue_valid at 0
     - 1
     - 1 if two or more banks report
     - Queue of the lowest-numbered bank
   * - Write without an event
     - 0
     - 0
     - 0
   * - Event with queue_valid at 1, no write
     - 1
     - 1
     - Kept
   * - Otherwise
     - Kept
     - Kept
     - Kept

19.2 Method
-----------

The ECO is a sequence of make targets on a copy of release 1.1's routed
database (make eco).

1. The patched copy of the RTL is synthesized with the script of release
   1.1. This netlist is the ECO level's synthesized netlist.
2. scripts/eco_patch.py pairs the registers of the routed netlist and the
   new netlist by instance name. Every net of both netlists gets a
   signature by random simulation of its cone, with register outputs, macro
   outputs and inputs as sources and scan_en held at 0. The bits of one bus
   are drawn together as a random, small, all-zero, all-one or one-hot
   value, so that address decoders are hit. A register whose next-state
   signature differs, or which is new, is changed. Its cone in the new
   netlist is copied cell by cell back to nets whose signature, or its
   complement through a new inverter, exists in the routed netlist. Cells
   of the routed netlist that are left without a load are removed. The
   patched netlist is then compared with the new netlist on vectors of
   another seed, and the patch is built again from four times as many
   vectors until they agree. The proof is sign-off's equivalence check of
   the routed ECO netlist against the new netlist.
3. The new registers are scan flops (SDFHx1). They join the clock net of a
   register of the same unit (u_control_registers.access_acknowledge), a
   leaf of the core_clk tree whose sinks lie along the south edge, and are
   spliced into scan chain 0 right after that register. The ECO writes its
   own chain report.
4. flow/eco.tcl removes the filler cells (the decap cells stay), applies the
   edits, places each new register at its clock reference and each other new
   cell at the mean of the pins that it connects to. The new cells are
   legalized with every start cell locked, and the start cells stay locked
   until the database is written. The wires of every net whose pins changed
   are removed and routed again by incremental global routing.
5. Every start cell and every net outside the patch is marked don't-touch.
   Design repair, setup repair and hold repair then run with the flow's
   margins (10 ps of setup and hold slack, transitions 10% under the limit),
   so that they size only new cells and buffer only the patch's nets. The
   new cells are legalized again with the start cells locked.
6. Detailed routing, up to three rounds of antenna repair, filler cells, and
   the flow's final report and GDS merge follow.

19.3 Placement and nets
-----------------------

The new flops are placed beside their clock reference in the south band
(section 12.2), and the read multiplexer's new cells beside the register
file's holding registers. The priority chain reads the S3 flops of all
eight banks in the bank row, so its cells are placed between the bank row
and the south band and its nets cross the matcher core from north to
south. The patch's own nets are the
outputs of the new cells, the D nets of the 13 changed registers, and the
existing nets that feed the copied cells (the banks' ecc_uncorrectable and
write_index, the APB address and the holding registers' enables).

19.4 Frozen table
-----------------

The ECO level compares its final layout with release 1.1's DEF under the
[frozen] table below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Kept
     - Reason
   * - ports, pins, pin_order
     - The block's abstract in the chip is that of release 1.1
   * - outline
     - The die is fixed at RTL freeze
   * - placement
     - Start cells keep their places. The cells that the patch removes are
       listed under except.
   * - clock_tree
     - The tree's buffers, places and sinks are those of release 1.1. The
       12 new registers are new sinks of one leaf net and are listed under
       except.
   * - layers M8, M9, V7 and V8
     - The power grid's straps and vias. Signals are routed on M2 to M7, so
       the patch never needs them.

The logic and netlist kinds are not kept, because the change alters them,
and base_layers is not kept, because the new cells and their wires need M1
to M7.

19.5 Targets
------------

The estimate comes from the patch of release 1.1's routed netlist: 190
copied cells (33 of them inverters for complemented matches), 12 new
registers and 113 removed cells, with 472 nets named by the patch. The
repair is estimated at one buffer for each new cell, about 200, because
the priority chain and the read multiplexer drive nets of 50 to 100 um from
x1 cells. The router also reroutes the neighbours of the changed nets, taken
as as many again as the patch's nets with their repair buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Estimate
     - Goal
     - Basis
   * - cells_added
     - 400
     - at most 800
     - 190 copied, 12 registers, about 200 buffers
   * - nets_rerouted
     - 1,350
     - at most 2,700
     - 472 patch nets, about 200 buffer nets, neighbours as many again
   * - cells_moved
     - 0
     - 0
     - Start cells are locked

19.6 Verification
-----------------

The patched model holds the register with the rules of section 19.1, and
the patched bench checks it in three of its runs. The ecc run makes
uncorrectable errors with ECC_INJECT and DOUBLE at chosen queues: first
capture in every bank and in both halves of a word, MORE on a second error,
errors in two and in three banks in one cycle, and a clear swept across the
cycle of an error, each with a self-check that its case occurred. Two
writes to ECC_UNCORRECTABLE at the same offset fix the landing cycle, which
checks that the register is loaded one cycle before the counter. The resets
run clears the register by a core reset in mid-traffic and reads it during
and in the first cycles after the reset. The apb run takes 0x014 off the
unmapped addresses. make bench-eco runs the ECO level's lock, design,
bench, coverage and mutant checks on the patched copy, in CI beside the
base level's. The ECO level's whole sign-off run adds the equivalence of
the routed ECO netlist with the patched RTL's netlist, the frozen table and
the ECO's goals, and make signoff runs the project's checks on it.


20. 900 MHz speed grade
=======================

The 900 MHz grade serves line cards with 115.2 Gb/s links, on which a
256-byte cell lasts 17.78 ns. At 16 cycles a slot, core_clk runs at
900 MHz (1.111 ns). To the chip the grade is the same block as release
1.2: the same function, the same pins in the same order, the same outline
and the same power bumps, so that the chip's floorplan takes either grade.
Only the implementation changes. The grade is the level ``scheduler_900``
(signoff/scheduler_900.toml), which includes the specification's limits
for this grade, and make signoff-900 builds and signs it off.

20.1 Limits and targets
-----------------------

Against release 1.2 the limits change in the three places listed below.
Every other limit of this specification holds unchanged: uncertainties,
the long-life derates in every mode, hold at SS and FF, the transition
limits, trunk share, insertion delay and skew, the SLVT share, the shift
mode at 100 MHz, the outline, the routing layers, the IR drop limit, the
port budgets in nanoseconds, and the bench's goals of 32 updates and 32
grants a slot with at most 30 cycles of uncontended latency.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Limit
     - Release 1.2
     - 900 MHz grade
   * - core_clk period in the func mode
     - 1.25 ns
     - 1.111 ns
   * - Bound on crossings and asynchronous inputs, both modes
     - 1.25 ns
     - 1.111 ns
   * - SRAM power assumed for the IR drop
     - 3 mW each
     - 3.375 mW each (3 mW scaled with the clock)

The grade is release 1.2's RTL, that is the frozen RTL with the ECO's patch
(eco/eco1.patch) applied, synthesized and laid out in full at 900 MHz with
the committed floorplan and flow. Its constraints are
constraints/scheduler_900_func.sdc and scheduler_900_shift.sdc. They read
the same interface files as release 1.2's and differ only in
constraints/clocks_900.sdc, which sets the period and the crossing bound.
The grade's own targets, beyond the limits, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Setup at SS after the clock tree, before routing
     - Within 5% of the period (55.6 ps) with scan, clock gates, OCV, aging
       and uncertainty in, before detailed routing starts
   * - Setup and hold repair
     - 10 ps of slack, as for release 1.2 (section 15)
   * - SLVT share
     - Under 10% of instances, a third of the limit
   * - Hold buffers
     - No more than release 1.2's 2,986
   * - Placed cells, cell area, standard-cell power
     - Within 3%, 3% and 15% of release 1.2 (70,841, 9,636.3 um2,
       19.31 mW)
   * - A grade that misses
     - The frequency at which the best layout would sign off is the
       period less its worst setup slack at SS, and is recorded with the
       path that limits it

20.2 Paths at 1.111 ns
----------------------

Release 1.2's routed layout (run R14) was timed by sign-off's timer at
1.111 ns (run T1). It misses setup at SS in the func mode by 91.7 ps. The
timer's summary gives 781 of 20,726 endpoints under zero and 31.2 ns of
negative slack. The table below groups the timer's endpoint list (22,526
rows, one for each D, SI and output pin, with each crossing endpoint also
listed under its path delay) by path class, with the worst slack, the rows
and the rows that miss.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 10 36

   * - Class
     - Slack
     - Rows
     - Missing
     - Worst path
   * - Update queue take and merge
     - -91.7 ps
     - 2,064
     - 729
     - port_data of an input through the index compare and the 24-bit
       delta adder into entry_delta
   * - Counter bank forwarding, the S3 flops that write the request
       matrix
     - -43.9 ps
     - 265
     - 25
     - add_forward into write_check (-43.9 ps), write_request (-23.4 ps)
       and write_last (-23.2 ps)
   * - Matcher grant and accept steps
     - -38.0 ps
     - 3,714
     - 27
     - out_matched into granted, accept_pointer into out_matched
   * - SRAM read and SEC-DED decode into S2
     - +199.8 ps
     - 4,788
     - 0
     - rdata_out through the decoder into add_corrected
   * - Crossings, at the 1.111 ns bound
     - +139.9 ps
     - 1,944
     - 0
     - APB access address through the register file's read multiplexer
       into access_read_data
   * - Outputs, at their unchanged budgets
     - +1.2 ps
     - 1,058
     - 0
     - a bank's initialized flag into req_ready
   * - Inputs, at their unchanged budgets
     - +123.7 ps
     - 1,561
     - 0
     - req_valid into the port register
   * - All others
     - +38.4 ps
     - 7,132
     - 0
     - a bank's ecc_uncorrectable into UNCORRECTABLE_QUEUE

The request matrix is written from the banks' write_request and write_last
flops, which lie after the forwarding multiplexer and the saturating add,
so the matrix's own inputs are in the forwarding class, not in the SRAM
class. That chain carries the rule that a queue emptied by a grant is
absent from the next slot's request matrix, so its slack is reported on
its own for every layout of the grade. The port paths lose the whole 139 ps
of the period, because their outside budgets stay in nanoseconds, and
833 rows lie under the 10 ps repair margin, not only the 781 that miss.

In the shift mode the worst path is the crossing from the APB address into
access_read_data, bounded at 1.111 ns in both modes. In release 1.2 it
ends in three cells of the ECO's read multiplexer (OA211x2, OA332x1 and
INVx1, 139.3 ps together), which took its slack from +350.2 ps (release
1.1) to +278.9 ps at the 1.25 ns bound, and to +139.9 ps at 1.111 ns.

20.3 Levers and their cost
--------------------------

The levers are taken in the order below. An RTL change is made only for
paths that well-founded layout runs leave failing.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Lever
     - Effect
     - Cost
   * - Synthesis at 1.111 ns
     - The synthesis script reads the grade's constraints and maps the
       update queue's adder and the matcher's steps for the shorter period.
       Its own worst slack went from -64.8 ps at 1.25 ns to -45.5 ps at
       1.111 ns, on the same path (port_data into entry_delta).
     - 56,806 synthesized cells against 56,148 (+1.2%), 9,126.6 against
       9,075.9 um2 (+0.6%), by the synthesis reports. Its total negative slack grew from -6.6 ns to
       -8.0 ns.
   * - SLVT swaps in repair
     - An SLVT cell is about 16% faster than its LVT twin (INVx2 at SS).
       In R14 the worst path already has 15 of its 33 logic cells in SLVT,
       so swapping the other 620 ps of LVT delay gains about 99 ps, close
       to the 101.7 ps needed with the margin. Release 1.2 uses SLVT on
       3.9% of its cells, against the limit of 32%.
     - Leakage (an SLVT INVx2 leaks about ten times as much as its LVT
       twin at TT), which is 0.13 mW of 19.31 mW in release 1.2. Faster
       early paths also need more hold delay.
   * - Sizing in repair
     - Upsizing the drivers along the failing paths. Registers are not
       sized by the repair (section 15), so the launch flop's
       clock-to-output (SDFHx1, 74.5 ps) stays.
     - Area, and input capacitance that the transition limit of the
       drivers before them bounds
   * - Placement
     - The committed floorplan and regions hold, and timing-driven
       placement pulls each bank's update queue toward its port registers
     - Crowding at the north edge, where the 1,248 north pins and the
       clock trunks share M5 to M7, read as global routing overflow and
       trunk share
   * - Clock latency per branch
     - The 702 failing paths that start at port registers start at 12
       port_data flops on ordinary leaves (the worst at 256.6 ps, later
       than its capture flop at 247.8 ps). Moving them to the early port
       branches (section 13) would gain up to about 40 ps; both ends lie
       inside the skew's span, so skew does not grow.
     - Hold on the paths into the moved registers (at FF 131 port_data
       hold ends are within 5 ps of the margin), and a branch takes at
       most CLOCK_BRANCH_LIMIT (8) new loads for the clock transition
       limit
   * - RTL change
     - Only a change that keeps every port's behaviour cycle for cycle.
       A stage added to the update path makes a lone request visible at
       s = 7 instead of 6, after the last grant step, and a stage added to
       the forwarding moves the last decrement past s = 14, so neither is
       possible as it stands.
     - A patch beside eco/eco1.patch, with the model and the bench patched
       and the ordering models run again

20.4 Power and IR drop
----------------------

Dynamic power scales with the clock. Release 1.2 draws 19.31 mW in its
standard cells at 800 MHz, so the grade was estimated at 19.31 x 1.125 =
21.7 mW, plus what synthesis and repair add. Sign-off's IR analysis of
release 1.2 drew 78.7 mW, with each SRAM at its Liberty power of 4.44 mW
plus the assumed 3 mW, and its worst drop (11.5 mV, 1.64%) lay at the SRAM
pins. Scaled with the clock, each SRAM draws 4.99 + 3.375 = 8.37 mW, and
the drop becomes about 1.84% on VDD, under the 2% limit. Both figures rest
on the typical-only SRAM model and are estimates. The grid therefore stays
as it is, and the grade's sign-off run measures the drop on both rails
(section 20.6).

20.5 Resets
-----------

The reset steps of section 2.2 take 47.8 ns for core_rst_n at 900 MHz
(4 and 3 core_clk of 1.111 ns in place of 1.25 ns). The minimum low time of
core_rst_n is 64 core_clk in this grade, 71.1 ns and 7 apb_clk edges,
23.3 ns over the need, and the bench holds the core reset for exactly 64
cycles. The 80 ns of release 1.2 serves both grades. apb_rst_n keeps its
40 ns (4 apb_clk, 36 core_clk).

20.6 Implementation and results
-------------------------------

The grade builds with the committed floorplan, scan, clock tree and repair
scripts in a build folder of its own (flow/grade900.mk). One step is its
own: after the setup repair of global routing, design repair runs once
more (flow/global_route_900.tcl), because at 900 MHz the setup repair sized
some loads beyond what their drivers carry within the 70 ps limit (run A:
an AO32x1 into an INVx13 at 92.9 ps, 18 pins over the limit). After the
clock tree, run A's setup at SS read -36.0 ps on placement estimates
(3.2% of the period), within the 5% target. The table below gives run
R17, the grade's clean rebuild by make signoff-900, whose layout equals
runs B and C, beside release 1.2 (run R14), with sign-off's figures where
sign-off gives them and the layout figures for the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (R14)
     - 900 MHz grade (R17)
   * - Setup slack, SS, func
     - +47.3 ps at 1.25 ns
     - +52.5 ps at 1.111 ns
   * - Setup slack, SS, shift
     - +278.9 ps
     - +279.4 ps
   * - Hold slack, FF and SS
     - +10.2 ps, +29.3 ps
     - +8.3 ps, +28.2 ps
   * - SLVT share
     - 3.9%
     - 6.8% (4,853 of 70,895)
   * - Placed cells, as sign-off counts them
     - 70,841
     - 70,895
   * - Synthesized cells
     - 56,140
     - 56,798
   * - Cell area
     - 9,636.3 um2
     - 9,841.2 um2
   * - Standard-cell power
     - 19.31 mW
     - 21.68 mW
   * - IR drop, VDD and VSS
     - 1.64%, 1.60%
     - 1.84%, 1.80%
   * - Worst data and clock transition, SS
     - 66.3 ps, 38.7 ps
     - 67.4 ps, 37.9 ps
   * - core_clk insertion delay, SS
     - 290.8 ps
     - 299.5 ps
   * - core_clk skew, SS and FF
     - 71.1 ps, 44.4 ps
     - 76.7 ps, 44.5 ps
   * - Trunk share on M5 to M7
     - 96.7%
     - 95.6%
   * - Hold buffers
     - 2,986
     - 2,411

The worst setup path of the grade is the forwarding class (add_forward into
write_check, +52.5 ps); the update queue's worst is +52.9 ps and the
matcher's +65.3 ps. The earliest core_clk sink at SS is the port register
g_input[8].u_ingress.port_data[13] at 222.8 ps and the latest is
u_matcher.out_first[29] at 299.5 ps. The worst hold at FF is the APB input
apb_paddr[4] into access_address[2], 8.3 ps, under the flow's 10 ps margin
and over the limit. Skew at SS, 76.7 ps, is 3.3 ps under the limit.

20.7 Hold repair and the common clock path
------------------------------------------

Release 1.1's record put part of its hold buffers down to a layout tool
that times the long-life derates without crediting the common part of the
launch and capture clock paths. That is not so. In the flow's own session
on a routed database the common path is credited (sta_crpr_enabled is 1,
and a path between matcher flops shows 34.5 ps of credit), and hold repair
with a 10 ps margin on release 1.2's routed base layout found exactly the
56 ends that lie under 10 ps with the credit, against 15,611 without it.
The tool's message that skew holds the derates' difference without credit
comes from its skew report, not from path timing.

The extra hold delay comes from the form of the derates. The flow times
both corners in one mode, so both take the widest derates of SS and FF
(cells 0.912 early and 1.113 late), where sign-off gives each corner its
own (FF 0.912 and 1.05, SS 0.95 and 1.113). At FF the capture clock is
then derated 1.113 late in place of 1.05. On run A's routed layout, with
sign-off's extraction and timing each corner and mode as sign-off does,
685 of the 2,411 hold buffers were found not to be needed: removed
together and routed again, they left no end newly under 10 ps at either
corner in either mode (worst hold at FF 9.44 ps before and after). By
setting, the derates account for about 350 of them, the tool's timing of a
gate's inputs on one net as switching together for 42 to 47, and the
repair's own surplus in its view for the rest. No buffer is needed at SS
alone, and placement estimates are not a cause. The 685 are mostly the
smallest cells (83% of the BUFx2 and 62% of the HB1 hold buffers).

Run D gave each corner a mode of its own in the flow, with its own
derates, from the clock tree on. The tree stage then inserted 1,926 hold
buffers in place of 2,225, but its setup repair, which started from a
worst miss of 3.4% of the period in place of 4.5%, sized 14,380 cells up
where run C's had sized none, and the repair after global routing then inserted
400 hold buffers in place of 186. Run D ended with 2,471 hold buffers and
10,178.9 um2 of cells by the flow's reports, against 2,411 and 9,839.8 um2, so the grade keeps
the single mode. Removing the buffers that sign-off timing shows are not
needed, in a scripted step on the routed database, freed 548 of run A's
buffers with no end newly under the margin in a trial on a copy. That step
was not made part of the grade's flow, whose 2,411 hold buffers are 575
fewer than release 1.2's 2,986 (section 20.6).

20.8 Frozen table
-----------------

The grade keeps release 1.2's abstract and grid against its routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Kept
     - Reason
   * - ports, pins, pin_order
     - The chip's floorplan takes either grade
   * - outline
     - The die is fixed at RTL freeze
   * - layers M8, M9, V7 and V8
     - The power grid above M7 and the bumps' straps stay, as the IR drop
       stays under the limit (section 20.4)

Placement, routing, the clock tree and the netlist are the grade's own.
The grade's abstract (views/scheduler_900/scheduler.lef) equals release
1.2's.

20.9 Verification
-----------------

The grade's bench is release 1.2's with the grade's own patch
(eco/scheduler_900.patch), which changes only how the bench plans its ecc
and random runs against the slot schedule. Release 1.2's bench planned
them at slot phases that follow the APB writes, which repeat only while
one APB period is exactly eight core cycles, and its ecc run failed at
1.111 ns where the RTL and the reference model agreed. make bench-900 runs
the lock, design and bench checks at 1.111 ns in make ci. The grade's whole
sign-off run adds the equivalence of its routed netlist with its
synthesized netlist and with the RTL, the frozen table, and the rest of
the limits, and make signoff-900 runs the project's checks (four-state run,
scan shift, layout figures) and the read-back of the views on it.

21. 800 MHz part with recovered power
=====================================

The part with recovered power is the 800 MHz part that ships in volume,
with its standard-cell power 10% under release 1.2's on the sustained
workload. To the chip it is release 1.2: the same function cycle for cycle
at the ports, the same pins in the same order, the same outline and the
same power grid. Inside the block the implementation changes, and so do
the RTL's clocking and the values that idle pipeline registers hold
(section 21.4). The part is the level ``scheduler_lp``
(signoff/scheduler_lp.toml), which includes the specification's limits for
it, and make signoff-lp builds and signs it off.

21.1 Limits and targets
-----------------------

Every limit of release 1.2 holds unchanged: the clocks, uncertainties,
long-life derates, transition limits, IR drop with each SRAM at 3 mW, the
cell ceiling, the outline, the routing layers, the port budgets and the
bench's goals of 32 grants and 32 updates a slot with at most 30 cycles of
uncontended latency. One goal is added, and the part's own targets are
listed with it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Goal or target
     - Value
   * - Power on the workload (goal power_mw of the limits)
     - At most 76.87 mW, that is at most 17.38 mW of standard cells beside
       the SRAMs' 59.49 mW
   * - Standard-cell power on the workload (the level's own goal
       standard_cell_power_mw, power_mw less macro_power_mw)
     - At most 17.38 mW, 10% under release 1.2's 19.31 mW
   * - Cell area (the level's own goal cell_area_um2)
     - At most release 1.2's 9,636.3 um2
   * - Setup and hold repair
     - 10 ps of slack at SS and FF in both modes, as for release 1.2
       (section 15)
   * - Clock tree
     - Skew at most 80 ps, insertion delay at most 350 ps, trunk share at
       least 90% on M5 to M7 (section 13)
   * - SLVT share
     - At most 32% of instances

The workload of the power figure is release 1.2's, unchanged. It is the
bench run ``+test=workload`` with the bench's default seed, 2,475 core_clk
cycles of 1.25 ns (3,093.75 ns) from the start of reset, timed in the func
mode at the typical corner, with the activity of every pin taken from that
run on the routed netlist. Sign-off's power check annotated 100% of the
265,682 pins of release 1.2's layout. Each SRAM is counted at its Liberty
power plus the 3 mW that the limits assume, and every figure that holds
SRAM power is an estimate, as the SRAM's views are typical only. Release 1.2's routed layout
(run R14), measured at this level's settings with the layout's folder
given on the command line, reads 78.802 mW (run M1), the figure of its own
sign-off, so the two parts' figures compare.

21.2 Power of release 1.2
-------------------------

make power-breakdown divides sign-off's table of instance power into
groups and units. Register power is split into the internal power that the
clock pins draw, found by a second power session in which no data pin of a
register toggles, and the rest. The split is approximate: the kit's
register draws clock-pin power that depends on the states of its data and
output pins, which that session holds at their duty. A synthesized cell that carries no unit's
name takes the unit of the registers, SRAMs, clock gates or output ports
that its output reaches first. Leaf clock buffers take the unit of their
sinks, and the buffers above them are the clock trunk. Release 1.2's power
on the workload is given below by group (run M1, in mW).

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 13 13

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock tree buffers and gates
     - 766
     - 2.014
     - 2.473
     - 0.004
     - 4.491
   * - Register clock pins
     - 9,788
     - 6.981
     - 0
     - 0
     - 6.981
   * - Other register power
     - (the same)
     - 1.113
     - 0.515
     - 0.041
     - 1.669
   * - Combinational logic
     - 46,540
     - 0.827
     - 0.819
     - 0.064
     - 1.709
   * - Repair buffers (transition, load, ports, SRAM inputs)
     - 10,761
     - 1.318
     - 2.905
     - 0.016
     - 4.239
   * - Hold buffers
     - 2,986
     - 0.140
     - 0.079
     - 0.001
     - 0.220
   * - SRAMs, Liberty
     - 8
     - 34.452
     - 0.010
     - 1.031
     - 35.493
   * - SRAMs, assumed (8 x 3 mW)
     -
     -
     -
     -
     - 24.000
   * - Total
     - 70,849
     - 46.844
     - 6.801
     - 1.158
     - 78.802

The clock reaches 11.47 mW of the 19.31 mW of standard cells: 4.49 mW in
the tree and 6.98 mW at the registers' clock pins, which a register draws
every cycle whatever its data does. The 5,689 registers behind no clock
gate draw 1.0 uW each at their clock pins alone, and 2,423 registers do not
toggle at all on the workload. The same power by unit follows.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 13 13

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Ingress
     - 3,469
     - 1.119
     - 0.300
     - 0.005
     - 1.424
   * - Banks with their update queues
     - 18,881
     - 3.533
     - 1.688
     - 0.035
     - 5.256
   * - Request matrix
     - 12,025
     - 1.114
     - 0.397
     - 0.019
     - 1.529
   * - Matcher
     - 19,980
     - 1.399
     - 0.614
     - 0.042
     - 2.055
   * - Egress (credit and grant)
     - 5,300
     - 0.703
     - 0.202
     - 0.008
     - 0.914
   * - Cell bus
     - 7,377
     - 3.425
     - 3.025
     - 0.009
     - 6.459
   * - Control and APB
     - 3,619
     - 0.541
     - 0.102
     - 0.009
     - 0.652
   * - Clock trunk
     - 157
     - 0.556
     - 0.459
     - 0.001
     - 1.015
   * - Cells that reach no unit (scan links to scan_out)
     - 33
     - 0.002
     - 0.005
     - 0.000
     - 0.007
   * - Standard cells
     - 70,841
     - 12.392
     - 6.790
     - 0.126
     - 19.309

Internal power is 64% of the standard cells' power, switching 35% and
leakage 0.7% (0.126 mW at the typical corner). The cell bus is the largest
unit, as its 1,152 registers and their repair buffers change every cycle,
and it has no qualifier to gate them by. Each SRAM's Liberty power is
almost all internal power of its two clock pins (1.345 pJ an edge), which
the model draws on every cycle whether or not the SRAM is read or written.

21.3 Levers and their cost
--------------------------

The levers are weighed against the power that each acts on, in the order
of the implementation's own first. The expected savings below were taken
from the tables of section 21.2 and from the duties of section 21.4,
before the part's first layout. The clock-pin figure of a gated register
is its clock-pin power times the duty of its gate.

.. list-table::
   :header-rows: 1
   :widths: 20 20 18 42

   * - Lever
     - Power it acts on
     - Expected saving
     - Cost
   * - 1. Hold repair with each corner's own derates
     - Hold buffers, 0.22 mW
     - Under 0.1 mW (the buffers not needed are mostly the smallest)
     - None in power or IR. Fewer buffers give back area, which the part
       needs (target 9,636.3 um2). The repairs behind the tree must not
       then upsize the design, as in the 900 MHz grade's run D, whose
       cause is given in section 21.5
   * - 2. Clock tree
     - Tree, 4.49 mW, of which 1.69 mW in the leaf buffers that feed the
       registers of lever 4
     - Up to 1.2 mW with lever 4, from those leaf buffers weighted by
       their gates' duties; a few tenths from settings
     - Gated branches are balanced against free ones, so skew (71.1 ps of
       80 in release 1.2) and hold between registers on different gates
       move. Leaves that mix gated and ungated registers are split
   * - 3. Threshold voltage and size
     - Leakage of standard cells, 0.126 mW; clock pins of the 1,895 SDFHx4
       registers, which draw 1.39 uW against 0.95 uW for SDFHx1 ungated
     - Under 0.03 mW from SLVT; up to 0.4 mW from the SDFHx4 registers,
       about 0.1 mW of it outside lever 4
     - Setup slack on the paths that took SLVT or x4 cells; the flow
       already takes scan registers back to smaller sizes after global
       routing where slack allows
   * - 4. Clock gating of registers that hold behind an enable (RTL)
     - Clock pins of 3,792 registers, 3.84 mW
     - 2.6 to 2.8 mW at the clock pins, less 0.07 mW for the 68 gates
     - 68 gates of 0.26 um2 and more, and the split leaves, against an
       area target with no margin; the enables' setup at the gates, which
       sit about 150 ps earlier on the tree than the registers; an RTL
       patch with its bench, equivalence, mutants, coverage, four-state
       and scan shift runs. IR moves with power, downwards
   * - 5. Repair buffers
     - 4.24 mW, of which 3.23 mW in 3,601 buffers on the cell bus
     - Not estimated
     - The bus's registers and repeaters switch every cycle, and the 70 ps
       transition limit sets their number and size. Not taken
   * - 6. SRAM accesses the function does not need
     - SRAMs, 59.49 mW (estimates from the typical-only model)
     - None
     - Reads go only to issued operations and writes only to completed
       ones and to initialization (section 21.4)

Lever 4 carries the goal, with lever 2's leaf share. The other levers are
taken where they cost nothing in the limits. A gate on the SRAMs' clocks
in idle cycles would remove about 60% of their modelled clock-pin power
(some 20 mW of the 59.49 mW), because the model charges 1.345 pJ on every
edge whatever the access. That saving would rest entirely on the
typical-only model, it would pass the power goal while adding standard
cells, and the macros' clocks would leave the register tree that holds
their hold margin. It is not taken, and the part's own goal on
standard-cell power (section 21.1) keeps it out of the figure.

The stage at which an idea is judged depends on what it changes. Levers 1
and 3 show in the flow's reports and the project's corner report
(make lp-corners) after the tree and after global routing, with setup and
hold for each mode at each corner. Lever 4 and its leaf share show only
once the tree is built and the netlist is simulated for its activity, so
the part's runs were taken to routing, which takes about 15 minutes, and
measured by sign-off's power check on the routed layout. Timing counts as
nearly met when the corner report's worst setup and hold lie within 10 ps
of the margin at both corners.

21.4 Clock gating
-----------------

The part's RTL is release 1.2's with eco/scheduler_lp.patch applied to a
copy (build/lp/src), as release 1.2's is the frozen RTL with
eco/eco1.patch. The patch gates registers that hold their value behind an
enable with the kit's clock gate through the clock_gate wrapper, with
scan_en on each gate's test enable, so that every gate is open while
shifting. No port is added, every register stays a register and joins a
scan chain, and the cell bus, which has no qualifier, stays ungated. The
groups, their enables and the share of the workload's cycles in which
each gate is open are listed below. The duties were measured on the
workload run, with 68 cycles of reset and 64 of bank initialization in
it, and in 800 ns of sustained traffic.

.. list-table::
   :header-rows: 1
   :widths: 32 10 8 30 10 10

   * - Registers
     - Count
     - Gates
     - Enable
     - Duty, run
     - Duty, steady
   * - Ingress port_data
     - 768
     - 32
     - capture
     - 5.9%
     - 6.3%
   * - Update queue entry_index and entry_delta
     - 992
     - 8
     - any entry valid or any message valid
     - 45.5%
     - 56.3%
   * - Bank S1 decode registers
     - 256
     - 8
     - issue_valid
     - 39.6%
     - 50.0%
   * - Bank S2 add registers
     - 472
     - 8
     - decode_valid
     - 39.5%
     - 50.0%
   * - Bank S3 write registers
     - 312
     - 8
     - add_valid or reset
     - 42.2%
     - 50.0%
   * - Egress credit outstanding counts
     - 256
     - 1
     - reset, a grant cycle with a match, or a returned credit
     - 14.4%
     - 12.5%
   * - Corrected and uncorrectable counters
     - 256
     - 1
     - reset, a write to the counters, or an ECC event
     - 2.8%
     - 0%
   * - Matcher match state (in_matched, out_matched, match_output,
       match_last)
     - 256
     - 1
     - accept step, slot end or reset
     - 33.2%
     - 31.3%
   * - Matcher first flags and grant_pointer_next
     - 224
     - 1
     - first accept step or reset
     - 8.8%
     - 6.3%

Every group but the bank pipeline stages S1 to S3 holds exactly the value
that release 1.2 would hold whenever its gate is closed. The S1 to S3
registers now keep their last value while their stage is idle, where
release 1.2 loaded new values every cycle, so the two RTLs are equal at
the ports but not register for register there. Their readers are
qualified directly or through the stage they feed. S1's index, the read
codeword that decode_index[0] selects and the forwarding compare reach
only S2's registers, which load only with decode_valid. S3's index, count
and check reach the request matrix with write_valid, the SRAM with its
write enable, and the forwarding compares with write_valid or add_valid.
The S3 gate opens in reset, and as add_valid is low in reset, S3 then
loads the zero count and its check, which bank initialization writes.
S3's index loads an unknown value in reset after power-up; it reaches
the matrix's write ports only while write_valid is low, and the SRAM's
write address only through the initialization multiplexer. After a core
reset in traffic, S1 and S2 keep their last values behind valid flags that
reset clears. The counters of all eight
banks share one gate, since a gate for each bank would put one array on
eight clocks. The SRAMs' read enable is high in 39.6% of the workload's
cycles and the write enable in 42.0% (50% each in sustained traffic).
Left ungated are the credit port registers (credit_registered), whose
enable would come from a 600 ps input and which have an early clock branch
of their own, the request matrix by row, and groups under 32 registers.

21.5 Implementation
-------------------

The part builds with the committed floorplan, scan, clock tree and repair
scripts in a build folder of its own (flow/lowpower.mk), with three
settings of its own passed on its targets only.

1. The repairs behind the tree and after global routing time each mode at
   each corner in a mode of its own, with that corner's derates as
   sign-off gives them (flow/modes_corners.tcl). The flow's first scenes
   cannot be removed, and a scene defined again under their names is timed
   beside them, which left run D of the 900 MHz grade timing FF with SS's
   derates. Their mode is taken over with no constraints.
2. Setup repair leaves out its finish (SKIP_LAST_GASP). Once its few-cell
   steps had met the margin, the finish upsized 14,341 cells for 0.9 ps on
   the part's first layout (run L0) in the flow's single mode, and 14,380
   cells in run D. That, not the modes, is the cause of run D's upsizing.
3. The repair after global routing is the part's own step in plain
   commands (flow/global_route_lp.tcl, after global routing with the
   flow's own repair turned off), and renames no procedure of the flow. It
   sizes drivers, repairs transitions, repairs hold, and repairs setup only
   where a mode misses its margin at a corner: from a worst slack of
   15.2 ps the repair sized 4,684 cells up to reach 49.1 ps (run L3).
   Transitions are repaired once more behind it.
4. A closing stage repairs the routed layout (flow/closure_lp.tcl). It
   reads the layout with the flow's extraction and makes the modes after
   it, so that the port budgets count from the same mean clock arrival as
   sign-off's. A first round gives the clock net behind the matcher's gate,
   whose far loads read 41.7 ps, a stronger tree buffer and repairs the
   data pins over 66.5 ps. Later rounds repair hold 2 ps past the flow's
   margin, the largest difference between the stage's timing and
   sign-off's that was measured (run C2). Each round places only new and
   resized cells and routes only their nets. The stage writes no database
   where its final result misses: violations left by its last detailed
   route, setup under 0 or a hold end under the flow's 10 ps in any scene,
   or a pin over its transition limit (runs K1 to K3). Each part of that
   check stops the stage on a bad input of its own (runs K3 to K8).

The released levels keep their builds. REPAIR_MODES_TCL defaults to
flow/modes.tcl, and the 900 MHz grade's tree stage rebuilt with the
committed scripts equals R17's database. The grade's own step
(flow/global_route_900.tcl) redefines the flow's procedure, and stays: the
grade with the part's plain step in its place (run X1) built the same tree
but not R17's DEF, as the step runs after the flow's antenna repair and
route guides, and its final report read setup +20.6 ps and hold -0.7 ps
against R17's +36.5 and +7.6 ps. A margin of 15 ps for hold, behind the
tree or after global routing only, took the cell area over release 1.2's
(runs L5 and L6, 9,682.2 and 9,696.4 um2), and 1,500 of the added buffers
went to scan links, so the margin stays at 10 ps.

21.6 Results
------------

The table below gives the part (run C4, the committed flow with its
closing stage, signed off as run R22) beside release 1.2 (runs R14 and
M1), with sign-off's figures where sign-off gives them and the project's
layout figures for the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Part (C4)
   * - power_mw (goal at most 76.87)
     - 78.802
     - 74.695
   * - Standard-cell power (goal at most 17.38)
     - 19.309 mW
     - 15.201 mW
   * - Setup slack, SS, func and shift
     - +47.3 ps, +278.9 ps
     - +39.6 ps, +389.1 ps
   * - Setup slack, FF, func and shift
     -
     - +413.2 ps, +804.8 ps
   * - Hold slack, FF and SS
     - +10.2 ps, +29.3 ps
     - +11.4 ps, +27.7 ps
   * - Worst data transition, SS
     - 66.3 ps
     - 64.2 ps
   * - Cell area (goal at most 9,636.3 um2)
     - 9,636.3 um2
     - 9,595.1 um2
   * - Placed cells, as sign-off counts them
     - 70,841
     - 69,995
   * - Synthesized cells
     - 56,140
     - 54,718
   * - Hold buffers
     - 2,986
     - 3,730 (2,885 on functional paths, 845 on scan links), 992 of
       them not needed at sign-off's timing
   * - Clock gates, gated registers
     - 46, 4,099
     - 114, 7,891
   * - IR drop, VDD and VSS
     - 1.64%, 1.60%
     - 1.62%, 1.58%
   * - core_clk insertion delay, SS
     - 290.8 ps
     - 326.8 ps
   * - core_clk skew, SS and FF
     - 71.1 ps, 44.4 ps
     - 69.4 ps, 36.7 ps
   * - Worst clock transition, SS (layout figures)
     - 38.7 ps
     - 39.1 ps
   * - Trunk share on M5 to M7, SLVT share
     - 96.7%, 3.9%
     - 93.8%, 2.9%

The worst setup path at SS is input 21's port_data[20] into bank 5's
update queue entry_delta[61] (+39.6 ps). The worst hold at FF, in both
modes, is the scan link from bank 2's update queue entry_index[17] into
input 10's port_data[1] through one hold buffer (+11.4 ps); at SS it is
the matcher's grant_pointer_next[86] into grant_pointer[86] (+27.7 ps), in
both modes. The layout before the closing stage (run L7) held +3.5 ps at
FF, under the flow's 10 ps margin, with 141 ends under it, read one data
pin at 72.2 ps and one leaf clock input at 41.5 ps. The repairs on global
routes read the far ends of long wires faster than extraction does, and
the repair after global routing leaves nets that are clocks in one mode
and not in another to the tree builder. The closing stage mended the three
with 535 cells and 20 resized ("Pontarlier-SCH: runs of the 800 MHz part with recovered power", section 9). Its 523 hold
buffers cost 0.039 mW and 31 um2. By release 1.3's method, 992 of the
3,730 hold buffers, 285 of them from the closing stage, could go with
every end kept at 10 ps (the same runs, section 11). The earliest
core_clk sink at SS is u_egress_credit.credit_registered[64] (257.4 ps)
and the latest the write clock of bank 4's SRAM (326.8 ps).

21.7 Frozen table
-----------------

The part keeps release 1.2's abstract and grid against its routed DEF, as
the 900 MHz grade does.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Kept
     - Reason
   * - ports, pins, pin_order
     - The chip's floorplan takes either part
   * - outline
     - The die is fixed at RTL freeze
   * - layers M8, M9, V7 and V8
     - The power grid above M7 and the bumps' straps stay, as the drop
       falls with the power

Placement, routing, the clock tree and the netlist are the part's own.

21.8 Verification
-----------------

The part's bench is release 1.2's, unchanged, on the patched copy of the
RTL; make bench-lp runs sign-off's lock, design, bench, coverage and
mutant checks on it in make ci. On the patched copy all 12 runs pass,
coverage is 100% of lines and 98.9% of branches (the two branches that
release 1.2 misses too), and the mutant check catches 29 of 30 and 19 of
20 with one proved equivalent. The two survivors are equivalent mutants:
the counter gate's enable held open (proved by the equivalence checker)
and entry_valid[2] held at 0 in the update queue's gate, which is equal
while the queue's valid entries are a thermometer code from entry 0. The
checker did not decide the second; the lockstep run checks the
thermometer code in every cycle of both designs, and passes with each
mutant applied (make lockstep-mutants).

make equivalence-lp proves the part's changed units against release
1.2's: the ingress, egress credit, matcher and control registers are
proved equal register for register, and the update queue inside release
1.2's counter bank. The counter bank (S1 to S3) and the whole block are
refuted, at exactly the 130 S1 to S3 registers of each bank, as section
21.4 expects; the checker compares an SRAM at each pin in every cycle,
whatever its write enable, so it cannot show these equal at the ports. The
part's own netlists are proved equal to the part's RTL by sign-off's
equiv and rtl checks. Equality of the two RTLs at the ports rests on the
lockstep run (make lockstep, in make ci): release 1.2 and the part side
by side from an unknown state on one random stimulus, with resets, scan
shifts, ECC injection and counter clears, every output compared every
cycle with scan_en low, and every gate seen open while scan_en is high.
Eight seeds of 5 million cycles each passed, and three damaged copies of
the part stop as they must (make lockstep-case). While scan_en is high the
part's gated registers load where release 1.2's hold, so the two are equal
only with scan_en low, which is the functional mode.

The four-state run, the scan shift run, the layout figures and the
read-back of the views run on the part's layout by make lp-checks and make
handoff-check.

21.9 Open items
---------------

The part signs off at its level (run R22), and release 1.4's release run
R24, one make signoff of all four levels in a clean clone, passed at
every level. Power was measured on routed layouts only, not
at placement or global routing. The closing stage keeps 2 ps over the
flow's hold margin in its own view, and 285 of its 523 hold buffers are
not needed at sign-off's timing: the difference between the stage's
extraction and sign-off's is not constant over the ends, and removing
buffers by sign-off's timing leaves ends at exactly 10 ps that any later
routing can move by about 1 ps.

The closing stage's end check was seen to fail on a port's pin blocked
after its wires were taken off (run K3: 761 routing violations and three
clock pins over the limit), and its setup, hold and data transition parts
and its stop on a scene without paths each on a bad input of its own (runs
K4 to K8). The same input without the blockage needs no stop: the stage
routed the net again (run K1). The stop on a scene without paths guards
the stage's input rather than its result, and the transition part reads
cell input pins only, so the output ports' transitions are judged by
sign-off's electrical check alone.

Three weaknesses of the clock gating were found by reading it and are
listed here. The new gates of the ingress, the S1 and S2 stages and the
update queue have no reset term in their enable, against the rule of DR-7
that every gate's enable holds the synchronized reset; their registers
have no reset, so the function does not change. The S3 gate gives the
zero codeword to bank initialization only after a core reset of at least
two cycles, where the specification's minimum is 64. While scan_en is
high the gated registers load on every edge where release 1.2's hold, so
the two RTLs are equal only with scan_en low, which is the functional
mode.

22. Release 1.5: spare cells and a metal-only ECO
=================================================

Release 1.5 is the 800 MHz part as it goes to tape-out. Its base layers
carry a set of spare cells, so that a later fix can be made in metal and
vias alone, and the first such fix closes the clear window of
UNCORRECTABLE_QUEUE that the interface document, section 9.4, describes
for releases 1.2 to 1.4.

22.1 Levels and limits
----------------------

Two levels make up the release. Both include the part's limits unchanged:
every limit of the 800 MHz part, and power_mw of at most 76.87 mW on the
same workload. The project's layout figures hold both to the mission's other
targets: skew of at most 80 ps, insertion of at most 350 ps, trunks of at
least 90% on M5 to M7 and SLVT of at most 32%.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Contents
   * - scheduler_spare
     - Release 1.4's part with the spare set placed into the filler sites of
       its routed layout, the set's tie nets routed, and every other cell
       and wire as release 1.4 has them. Its function, bench, equivalence
       and checks are the part's.
   * - scheduler_eco2
     - The fix of section 22.4 made on scheduler_spare's routed layout by
       wiring spare cells alone. No cell is added, removed, moved or
       resized.

The released levels build as before. Every file, variable and step of the
two levels is their own (flow/spare.mk, flow/eco2.mk), and the released
levels' DEFs rebuild equal to those of release 1.4.

22.2 Spare set
--------------

The set is sized for the fixes that a block of this kind takes after
tape-out, not for the one fix of this release. The table below gives the
kinds of fix and the cells that each takes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Kind of fix
     - Cells it takes
   * - A term added to a register's next state
     - One or two of NAND2, NOR2, AOI21, OAI21 or AO21, and an inverter
   * - An enable changed or added
     - AND2 or OR2, or an AO21 that folds the old enable in
   * - A multiplexer leg added
     - AO22 with an inverter on the select
   * - A compare of two values
     - XOR2 or XNOR2 for each bit, and a NOR2 or NAND2 tree
   * - A counter bit added
     - A scan flop, an XOR2 and an AND2 for the carry
   * - A flop added to a status register
     - A scan flop, and an AO21 or OAI21 for its set and clear
   * - A long net rebuffered
     - BUFx4
   * - A hold miss mended
     - HB1xp67 or HB4xp67, the delay cells of the hold repair

The set is 32 modules on a grid of 8 columns by 4 rows, one module at the
centre of each of the 32 equal cells of the core (pitch 25.99 um in both
directions), so that no register is further than about 18 um from a module
where the grid point is free. A module whose point falls on a macro or on
a crowded area takes the nearest filler sites. Each module holds the cells
below, all LVT, of the drives that the part's logic uses most (x1 and x2;
synthesis and timing repair bar the *xp* cells, and only hold repair takes
the HB delay cells). The flops are SDFHx1, the part's own scan flop, so
that a flop that a fix uses can join a scan chain.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 14 44

   * - Cell
     - Count
     - Sites
     - Area (um2)
     - Use
   * - SDFHx1
     - 2
     - 25
     - 0.3645
     - Added or rebuilt register, scan flop
   * - NAND2x1, NOR2x1
     - 2 each
     - 6
     - 0.0875
     - Next-state terms, compare trees
   * - AOI21x1, OAI21x1
     - 1 each
     - 8
     - 0.1166
     - Set and clear terms
   * - AO22x1
     - 2
     - 9
     - 0.1312
     - Multiplexer legs
   * - AND2x2, OR2x2, AO21x1
     - 1 each
     - 6
     - 0.0875
     - Enables
   * - XOR2x2, XNOR2x2
     - 1 each
     - 11
     - 0.1604
     - Compares, counter bits
   * - INVx2
     - 2
     - 4
     - 0.0583
     - Inversion, select
   * - BUFx4
     - 1
     - 7
     - 0.1021
     - Rebuffering
   * - HB1xp67, HB4xp67
     - 1 each
     - 4, 7
     - 0.0583, 0.1021
     - Hold repair
   * - TIELOx1
     - 2
     - 3
     - 0.0437
     - Ties

A module is 22 cells on 180 sites (2.624 um2), and the set is 704 cells
and 83.98 um2, 0.9% of the part's 9,595.1 um2 of cell area. The spare
levels' cell area is therefore held to release 1.2's 9,636.3 um2 plus the
set's area, 9,720.3 um2 at most. Every input
of every spare cell is tied low, through the module's two TIELOx1 cells,
each of which drives about half of the module's inputs, so that no input
floats and no input is wired to a rail. Outputs are left open. A fix lifts
the tie from each input that it uses, and the tie cells stay.

A spare flop's clock pin is tied low with its other inputs, not joined to
the tree. The tree, its skew and its insertion are then release 1.4's, and
the set adds no clock-pin power. The cost falls on the fix: a flop that a
fix uses is joined by metal to the leaf net of the nearest register on
the same clock, which adds one clock pin and a short wire to that leaf
(about 1 fF on a leaf of about 20 sinks) and moves its arrival by a few
picoseconds. The flops are not in the scan chains, so the chains of
release 1.4 stay as they are. A flop that a fix uses joins the chain whose
link passes nearest to it by metal, so that one chain grows by one flop.

The set's leakage at the typical corner, sign-off's power corner, is
27.2 nW a module by the library's state-averaged figures, 0.87 uW for the
set, so power_mw is expected to stay at release 1.4's 74.695 mW to within
0.001 mW.

22.3 Placement of the set
-------------------------

The set is placed into release 1.4's routed layout, so that the part's
signed-off timing and power carry over. Each spare cell takes a run of
filler cells in a row near its module's grid point, in that row's
orientation, and never a decap, a tap or a macro's halo. The fillers that
it covers are removed, and the sites that it leaves are filled again. The
tie nets are then routed alone, with every other wire of the layout held
as it is (flow/route_held.tcl): the held nets become special nets with
their shapes as special wires in a scratch session, the tie nets are
routed there, and their wiring is spliced into the layout's DEF. The
stage stops, and writes no database, where a held net's wiring differs
from the start's, a routed net has violations or opens, or a listed net is
left unrouted.

22.4 Register change
--------------------

In release 1.4 a write to UNCORRECTABLE_QUEUE clears every field. An event
that arrives after software's read has sampled the register and before its
clearing write takes effect is cleared with the old contents, and only
ECC_UNCORRECTABLE[b] still shows it. From scheduler_eco2 a write clears
only what the last read returned (interface document, section 9.4). Two
registers of the register file hold what an event has set since the last
read of the register.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Register
     - Meaning
   * - queue_valid_unread
     - An event loaded VALID, INPUT and OUTPUT after the last read
   * - queue_more_unread
     - An event set MORE after the last read

The read of the register is the core cycle in which the APB transfer
starts in the core domain (access_start with access_write low and the
register's address). It clears both registers, and an event in that
cycle sets them again, as the value read is the one before the event. A
write then keeps VALID, INPUT and OUTPUT where queue_valid_unread is 1,
and MORE where queue_more_unread is 1, and clears the rest. A write in
the cycle of an event takes the event after that clear: it loads the
register where VALID is then 0 and sets MORE otherwise. Where an event
loads the register, MORE keeps its value, and is set if two or more banks
report. A write leaves both registers as they are, and a core reset clears
them. VALID is 1 wherever queue_valid_unread is, and MORE wherever
queue_more_unread is.

The change is a patch on the part's patched copy (eco/scheduler_eco2.patch,
beside eco/scheduler_lp.patch). Its RTL part rewrites the next state of
queue_valid, queue_more, queue_input and queue_output and adds the two
registers. The rest of the register file and of the block is release
1.4's.

22.5 ECO method
---------------

The ECO is a scripted sequence of stages on a copy of scheduler_spare's
routed database (flow/eco2.mk).

1. The patched copy is synthesized in full with the part's script and
   settings, which gives the netlist that sign-off's equivalence check
   compares the routed ECO netlist with.
2. The changed registers are found by comparing the next state of every
   register of the synthesized netlist with the routed one over random
   vectors, as for release 1.2's ECO (section 19.2). Each changed or added
   register's cone is followed back from its input to the first nets that
   the routed netlist already has.
3. The new logic is written over nets that the base already routes beside
   the register (eco/scheduler_eco2.logic): the event and its inverse,
   the register's write, VALID and MORE, the reset and its inverse,
   access_start, the register's decode and the banks' flags, and three
   base terms whose function the moved pins change (!VK, VALID's next
   state and MORE's unread term). Copied cones of the synthesized netlist
   reached bank registers across the die (runs F1 to F3). The logic is
   given gate by gate on the set's types, each gate placed on a named
   spare, so that it stands in the module beside the register and every
   net that leaves a module is driven by an x2 cell (run F6). Each added
   register takes a spare SDFHx1, whose clock pin joins the leaf net of
   the nearest register on the same clock, whose scan enable joins the
   scan_en net of that register, and which is joined into the nearest scan
   chain link through one of the set's hold buffers. Every changed pin
   moves to its new net. The script stops where a cone is not mapped in
   full, a spare is used twice, a tie is left on a used input, a cell lies
   outside the set, a spare lies out of reach, or the logic names a type
   outside the set, places a gate on another type or places a spare
   twice, and says what was missing. Its check then compares the patched
   netlist with the synthesized one at every register input over random
   and focused vectors.
4. The edits are connections alone. Every net that gains or loses a pin
   loses its wires and is routed again with every other wire held, by the
   stage of section 22.3.
5. The result is timed at both corners in every mode, and what the
   rerouting broke is fixed in metal: a net routed again on other layers,
   or a further spare buffer.

22.6 Frozen tables
------------------

The spare base keeps release 1.4's abstract, grid and placement against the
part's routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Kept
     - Reason
   * - ports, pins, pin_order, outline
     - The chip takes the base in the part's place
   * - placement
     - Every cell of the part stays where it is, so that its signed-off
       timing carries over. The fillers that spare cells replace are not
       start cells to the check, so none is listed as an exception
   * - layers M8, M9, V7 and V8
     - The power grid above M7 is not touched

The ECO's part keeps the base's mask set but for the layers that the
rewired nets need, against the spare base's routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Kept
     - Reason
   * - ports, pins, pin_order, outline
     - The chip takes the ECO's part in the base's place
   * - base_layers
     - The same cells in the same places, fill included, so that no base
       mask changes. cells_added, cells_removed, cells_resized and
       cells_moved read 0
   * - layers M8, M9, V7 and V8
     - Each such layer's masks are the base's. The fix's nets use every
       layer from M1 (V1's landings) to M7 and every via from V1 to V6
       (run F6), so no other layer is kept

22.7 Verification
-----------------

The spare base's function is the part's, so its bench, equivalence and
checks are the part's; the spare cells drive nothing. The ECO's bench is
the part's with the changes of the patch, run by make bench-eco2 on the
patched copy. Its window run (+test=queue_window) drives uncorrectable
errors between a read of the register and its clearing write in each case
of the interface document, section 9.4, and checks the register after the
write and after a further read, with expected values that follow from the
queues used rather than from the model. A read sweep moves an event one
cycle at a time against a read, and a write sweep moves two events in
consecutive cycles against a write. make eco2-window-case runs it on
release 1.4's RTL, where it must fail, and on the patched RTL, where it
must pass. As the bench's list is full at 12 runs, the window run follows
the ecc run in one simulation, after a core reset (+then=queue_window).

The checks that the change alters are listed below with their reasons.
No other check or expected value changes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Change and reason
   * - The model's clearing write
     - Clears only what the last read returned, with one mark for VALID
       (with INPUT and OUTPUT) and one for MORE, as section 9.4 gives
   * - The model's load of an empty register
     - Keeps a MORE that a write left, which the new behaviour allows
   * - Reads of UNCORRECTABLE_QUEUE
     - A read now changes the register's state, so each read is compared
       with a model copy for each cycle in which it can sample, at its
       exact value. Before, any value seen during the transfer passed
   * - Abandoned reads of the register
     - Keep both outcomes, as abandoned writes do, since a read that
       reached the core domain counts
   * - The ecc run's sweep of a write against an event
     - A write in the cycle of the second event now gives that event's
       queue with MORE. Each trial first loads and reads a queue, since a
       write clears only what was read

The patched copy passes every bench run, with 100% of lines and 98.9% of
branches covered (the two branches that the part misses too), and the
mutant check catches 29 of 30 and 19 of 20. The two survivors are the
part's (section 21.8). Three mutants that fall in the new logic, drawn
with further seeds, were all caught by the window run.

22.8 Results
------------

The spare base signs off (run S1) with release 1.4's figures: setup at SS
+39.6 ps, hold at FF +11.4 ps, power_mw 74.697 mW against 74.695 mW, of
which the spare cells draw 0.79 uW of leakage, and 9,679.1 um2 of cell
area. Its tie nets routed with all 72,815 other nets equal to release
1.4's. Six modules in the middle of the core lie 11 to 32 um from their
grid points, since few filler runs there leave the flops' M2 clear of the
held wires, and the furthest register of the block is 34.7 um from a
module. The register file's registers lie within 22.2 um of one.

The first ECO (run F1) took 99 spares in 18 modules and routed its 186
touched nets with every other wire held, but missed setup by 148.8 ps with
225 data pins over 70 ps. Its gates stood on x1 spares up to 86 um from
the pins that they drive. Runs F2 and F3 found that one control net of the
old cones, the term ahead of the queue's clear, takes the new behaviour
for all 10 data bits and VALID when a product of VALID and
queue_valid_unread is taken off it, which costs four spares. queue_more
and the two added registers still take copied cones that start at the
banks' error flags across the die, and F3, with 72 spares and 128 touched
nets, missed setup by 118.8 ps at queue_more_unread with 149 data pins
over 70 ps, while hold met 10 ps in every scene.

F5 wrote the fix as logic over nets that the base already routes beside
the register and let the mapper cover it: it met setup and hold, but its
gates spread over four modules on x1 spares and 72 pins missed the 70 ps
transition limit. F6 writes the fix gate by gate and places it (section
22.5): 22 spares, all 20 of module 3_0 and the AND2x2 and BUFx4 of module
2_0, and 42 nets rewired. Its stage met every part of its end check, and
the paths through the rewired nets keep at least +301.5 ps of setup and
+16.8 ps of hold in its view.

The ECO's part signs off (run R26, and run R27 with the release bars)
with cells added, removed, resized and moved all 0, its routed netlist
proved equal to the patched RTL's, and the base's figures but for three:
power_mw 74.700 mW (+3.5 uW over the base), the worst shift-mode setup at
SS +333.2 ps (from +389.2 ps, on the path whose clear the fix now drives)
and the worst hold at FF +11.0 ps (from +11.4 ps, at a port input that
the fix does not touch). The scan shift run passes on all 16 chains, with
the two added registers in chain 0 (649 flops).

22.9 Open items
---------------

- The fix takes every logic spare of module 3_0, the only module within
  10 um of the register file. A second fix there must reach module 2_0,
  19 um away, or farther, on x1 cells. The next tape-out's set should
  give the register file a second module, or x2 variants of the
  inverting types.
- The fix changes the masks of M1 to M7 and V1 to V6. The held router is
  not bounded by layer; a fix on fewer layers would cost fewer masks.
- The mapper's buffering of nets that grow by more than 30 um put one
  BUFx4 where it adds a stage and no drive.
- The worst hold at FF fell 0.36 ps at a path that the fix does not
  touch, and the base's switching power rose 0.7 uW on unchanged cells;
  neither was traced.
- The release run of release 1.5 is not one make signoff of all six
  levels, but the fallback that the release allows (README).
