==============================================
Pontarlier-SCH scheduler: ports and registers
==============================================

1. Overview
===========

The scheduler matches 32 fabric inputs to 32 outputs once per cell slot of
16 core_clk cycles. Inputs report new cells as increments of the count of a
virtual output queue (input i, output j). Once per slot the block grants at
most one queue per input and at most one queue per output, and only to
outputs that hold egress credit. A grant leaves on the input's grant port
and lowers the queue's count by one. The link layer returns one credit for
each cell that leaves the egress buffer of an output. A 576-bit cell bus
crosses the block with a fixed latency of two cycles. Control and status
registers sit behind an APB port on apb_clk.

This document gives what is seen at the ports and registers, fully enough to
verify the block from. Internal structure is described in the specification.

2. Ports
========

All ports are listed below. Bus ports are packed vectors. Port i of a group
of 32 occupies the bits ``[W*i+W-1 : W*i]`` of its vector, where W is the
width of one port.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     - .
     - Core clock, 800 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - apb_clk
     - in
     - 1
     - .
     - APB clock, 100 MHz, asynchronous to core_clk
   * - apb_rst_n
     - in
     - 1
     - async
     - APB reset, active low
   * - req_valid
     - in
     - 32
     - core_clk
     - Request message valid, one bit per input
   * - req_ready
     - out
     - 32
     - core_clk
     - Request port can take a message
   * - req_data
     - in
     - 32 x 24
     - core_clk
     - Request message {parity, increment[17:0], destination[4:0]}
   * - grant_valid
     - out
     - 32
     - core_clk
     - Grant valid, one bit per input, asserted for one cycle
   * - grant_data
     - out
     - 32 x 12
     - core_clk
     - Grant {parity, slot[4:0], last, output[4:0]}
   * - credit_return
     - in
     - 32 x 4
     - core_clk
     - Credits returned for output j in this cycle, 0 to 15
   * - cell_bus_in
     - in
     - 576
     - core_clk
     - Cell bus from the link layer
   * - cell_bus_out
     - out
     - 576
     - core_clk
     - Cell bus to the crossbar, two cycles after cell_bus_in
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - apb_clk
     - APB controls
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - APB byte address
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - APB write data
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - APB read data
   * - apb_pready
     - out
     - 1
     - apb_clk
     - APB transfer complete
   * - apb_pslverr
     - out
     - 1
     - apb_clk
     - APB error response
   * - scan_en
     - in
     - 1
     - .
     - Scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 16
     - core_clk, apb_clk
     - Scan chain inputs (chain 15 on apb_clk)
   * - scan_out
     - out
     - 16
     - core_clk, apb_clk
     - Scan chain outputs

Every input and output of the request, grant, credit and cell bus interfaces
is registered at the port. Parity bits make the parity of their whole word
odd. For grant_data this holds for every word delivered with grant_valid,
not for the reset value 0. In functional mode scan_en is 0, scan_in is ignored and scan_out is 0 in
the RTL (the chains are inserted in layout).

3. Clocks, resets and the slot
==============================

3.1 Resets
----------

Each reset input passes through a synchronizer into its own domain
(three core_clk stages for core_rst_n, two apb_clk stages for apb_rst_n).
Both assertion and release are synchronous, and every register that has a
reset uses a synchronous one. Both clocks must run during reset.

The minimum length of each reset is given below. It follows from the
synchronizers and the clock-crossing handshake that a reset must clear, as
derived in the specification.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum low time
     - What it clears
   * - core_rst_n
     - 80 ns (64 core_clk, 8 apb_clk cycles)
     - All core_clk state other than the holding registers of the APB
       crossing: request ports, counter banks, request matrix,
       matcher, credits, grants, cell bus, register file and counters. The
       APB side is left alone apart from the reset status that it sees.
   * - apb_rst_n
     - 40 ns (4 apb_clk cycles)
     - The APB bridge only. No core_clk register changes.

A reset of one domain alone leaves every register of the other domain
unchanged. The core domain is in reset from the cycle after the third
core_clk edge that samples core_rst_n low until the cycle after the third
edge that samples it high. The APB domain is in reset likewise, after two
apb_clk edges. No port accepts a transfer while the logic behind it is in
reset. req_ready is low in every cycle in which the core domain is in reset
or its counter banks are initializing (section 3.3), and apb_pready is low in
every apb_clk cycle in which the APB domain is in reset.

3.2 Slot counter
----------------

The core domain leaves reset three core_clk edges after core_rst_n is first
sampled high. The cycle that follows that edge is cycle 0 of slot 0. The slot
cycle s then runs from 0 to 15 and wraps. The slot number counts slots
modulo 32 and appears in every grant.

For example, if core_rst_n is high at rising edge E0 (and low at every edge
before it), the synchronized reset is released by edge E2. The cycle between
edges E2 and E3 has s = 0. A testbench that drives core_rst_n from the same
clock edge can thus derive s for every later cycle.

3.3 Initialization
------------------

After a core reset each counter bank writes zero counts to all 64 words of
its SRAM, one word per cycle, in the 64 cycles that follow the end of reset
(cycles 0 to 63). req_ready rises in the cycle after the last write (cycle
64 after reset, which is s = 0 of slot 4) for every input whose request port
is free. STATUS.INIT_DONE reads 1 from then on.

4. Request ingress
==================

4.1 Handshake and message
-------------------------

A message on input i is taken at the rising edge at the end of a cycle in
which req_valid[i] and req_ready[i] are both high. Its fields are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - destination
     - 4:0
     - Output j of the virtual output queue (i, j)
   * - increment
     - 22:5
     - Cells added to the count of queue (i, j), 0 to 262,143
   * - parity
     - 23
     - Makes the parity of bits 23:0 odd

The request port register holds the message until the update queue of the
input's counter bank takes it. req_ready[i] is low while the port register
holds a message, while input i has already sent a message in the current
slot, and while the core domain is in reset or initializing. Otherwise it is
high. The slot of a message is the slot of the cycle in which it was taken,
so a message taken in cycle 15 of slot n allows another in slot n+1 as soon
as the port register is free again. The port register holds the first
message in cycle 0 of slot n+1, so the earliest second handshake is in
cycle 1.

req_valid may fall and req_data may change before the handshake. Only the
values of the handshake cycle are taken.

A message whose parity is even is dropped in the cycle after it is taken. It
changes no count, adds one to PARITY_ERRORS and sets STATUS.PARITY. It still
counts as the input's message for its slot.

A message with increment 0 is legal and changes no count. It is handled as
any increment (section 4.3), so it reads and checks its count.

4.2 Counts
----------

Each of the 1,024 queues has a 24-bit count of pending cells, 0 after reset.
An increment adds to the count and saturates at 16,777,215. A saturating
increment sets STATUS.SATURATED. A grant of the queue subtracts one. A grant
of a queue whose count is 0 leaves it at 0 and sets STATUS.UNDERFLOW. This
can only follow an uncorrectable SRAM error (section 7).

4.3 When a count becomes visible to the matcher
-----------------------------------------------

The matcher sees a queue as requesting when its count, after all updates
that have completed, is not zero. The time from a message to its effect
depends on the update queue of the counter bank, which is exact and
described here so that a reference model can predict every grant.

Bank b serves inputs 4b to 4b+3. Its update queue holds up to QUEUE_DEPTH
increments (4 in this build), each for one count, in order of arrival.
Each cycle the bank does the following.

1. Issue. At most one operation starts. Pending decrements (section 5.3) go
   first, the lowest input first. Otherwise the oldest queued increment
   starts. An operation is passed over for this cycle if its SRAM word
   ``{input[1:0], output[4:1]}`` is the word being written in this cycle (the
   operation issued three cycles earlier). The next candidate in the same
   order is then tried, and if none remains the cycle is a bubble.
2. Take. At most one message moves from the bank's request port registers
   into the update queue, the lowest input first. It merges into a queued
   increment for the same count if there is one that is not issued in this
   cycle (the deltas add, saturating at 16,777,215). Otherwise it takes a
   free entry, where an entry that issues in this cycle counts as free. If
   neither exists it stays in its port register, and the take is not tried
   for another input in that cycle. A message dropped for parity is not a
   candidate.

An operation issued in cycle c completes at the end of cycle c+3. Its new
count is visible to the matcher from cycle c+4. A message taken at the end
of cycle t is in its port register in cycle t+1 and can be in the update
queue from cycle t+2, so an increment that waits for nothing is visible from
cycle t+6.

The order in which increments and decrements of the same count are applied
is free, because every grant follows a count of at least one that has
already completed, and the sum does not depend on the order.

5. Matching and grants
======================

5.1 Slot schedule
-----------------

Matching runs in four iterations, each a grant step and an accept step. The
schedule of one slot is as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - s
     - Action
   * - 0, 2, 4, 6
     - Grant step of iterations 1 to 4
   * - 1, 3, 5, 7
     - Accept step of iterations 1 to 4
   * - 2, 4, 6, 8
     - Matches of the previous accept step are pending decrements in their
       banks
   * - 8 (end)
     - Pointers, outstanding credits and grant registers are updated
   * - 9
     - grant_valid and grant_data driven for one cycle
   * - 15 (end)
     - Eligibility of every input and output is sampled for the next slot

5.2 Eligibility
---------------

At the end of cycle 15 of each slot (and at reset, where both samples are 0)
the block samples, for every output j, ``out_eligible[j] = OUTPUT_ENABLE[j]
and outstanding[j] < CAPACITY[j]``, and for every input i,
``in_eligible[i] = INPUT_ENABLE[i]``, from the values held during cycle 15.
All four iterations of the following slot use these samples. A credit
return that lowers outstanding[j] at the end of cycle 15 therefore counts
from the sample after next. A register write, a credit return or an enable
change during a slot takes effect from the next slot.

5.3 Iterations
--------------

In the grant step, each output j that is eligible and not yet matched in
this slot looks at the inputs i that are eligible, not yet matched, and whose
queue (i, j) is requesting in the current cycle. If there is one, the output
grants the first of them at or after its grant pointer G[j], counting upwards
and wrapping from 31 to 0.

In the accept step, each input i that is not yet matched looks at the outputs
that granted it in the grant step just before. If there is one, the input
accepts the first of them at or after its accept pointer A[i], counting
upwards and wrapping. Input i and output j are then matched for the rest of
the slot. The last flag of the match is the matrix state of queue (i, j) in
the accept cycle: 1 if its completed count is exactly 1.

A match becomes a pending decrement of queue (i, j) in bank i/4 from the
cycle after the accept step. Every pending decrement of a slot completes by
the end of cycle 15, so a queue emptied by a grant is absent from the next
slot's matching.

At the end of cycle 8, for every match of iteration 1 only, G[j] becomes
i+1 and A[i] becomes j+1 (modulo 32). Pointers of matches of iterations 2
to 4 do not move. Pointers are 0 after reset.

5.4 Grants
----------

For every input i matched in a slot, grant_valid[i] is high in cycle 9 of
the slot, and grant_data[i] holds the fields below. grant_data keeps its
value until the next grant of the same input (0 after reset).

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - output
     - 4:0
     - Output j of the match
   * - last
     - 5
     - 1 if the count of queue (i, j) was exactly 1 at the accept step,
       counting only updates that had completed by then
   * - slot
     - 10:6
     - Slot number modulo 32
   * - parity
     - 11
     - Makes the parity of bits 11:0 odd

A last flag of 1 does not mean that the queue is now empty. An increment that
had not completed by the accept step can follow, and a later grant of the
same queue is then correct.

6. Egress credits
=================

The block keeps, for every output j, an 8-bit count outstanding[j] of cells
granted and not yet returned, 0 after reset. At the end of cycle 8 of each
slot it rises by one for each matched output. credit_return[4j+3:4j] gives
the number of cells that left output j's egress buffer in a cycle. The port
is registered, so a return presented in cycle c lowers outstanding[j] at the
end of cycle c+1. A return larger than outstanding[j] leaves it at 0 and sets
STATUS.CREDIT. When a return and the slot's grants fall on the same edge,
the grants are added first, so the count becomes the larger of 0 and
outstanding + grants - return, and STATUS.CREDIT is set only when the return
exceeds outstanding + grants. STATUS.CREDIT is set one cycle after that
edge.

A write of CAPACITY[j] changes only the limit. It never changes
outstanding[j], so the number of cells on the way to output j never exceeds
the larger of the old and new capacity. After a core reset CAPACITY and
outstanding are 0. Software must leave CAPACITY[j] at 0 until the egress
buffer of output j has drained, because credits of cells granted before the
reset are no longer counted.

7. Counter SRAM errors
======================

Each count is stored with a (30,24) single-error-correcting,
double-error-detecting code. When an operation reads a count with one
flipped bit, the count is corrected and the operation goes on. The bank's
ECC_CORRECTED counter rises by one and STATUS.CORRECTED is set. When the read
finds an uncorrectable error, the count is written back as 0, the
operation's own delta is dropped, the queue stops requesting, the bank's
ECC_UNCORRECTABLE counter rises and STATUS.UNCORRECTABLE is set. The other
count held in the same SRAM word is not touched. An operation that takes a
count still in flight from an earlier operation does not read the SRAM copy
and sees no error.

ECC_INJECT corrupts one stored codeword for test. When armed, the next write
of the selected bank other than an initialization write, a write-back of 0
included, has bit 0 of its codeword inverted, and bit 1 as well if DOUBLE is
set. The ARM bit then clears. The count and the matrix take the correct new
value. Only the stored copy is wrong, and the next operation on that count
that reads the SRAM sees the error.

8. Cell bus
===========

cell_bus_out in cycle c+2 equals cell_bus_in in cycle c. A core reset clears
both register stages, so cell_bus_out is 0 from the second cycle in which
the core domain is in reset until two cycles after the reset ends. The bus
carries no handshake and is never stalled.

9. APB port and registers
=========================

9.1 Transfers
-------------

The APB port follows the AMBA APB protocol with wait states. A transfer is
taken in the access phase (apb_psel and apb_penable high) and ends in the
cycle in which apb_pready is high. Every access crosses into the core domain
by a request and acknowledge handshake, so a transfer takes about five
apb_clk cycles. Address bits 1:0 are ignored.

A transfer ends with apb_pslverr high in these cases:

* the address is not in the register map
* the core domain is in reset, as seen through the reset status
  synchronizer in the APB domain (which is "in reset" while the APB domain
  itself is in reset)
* a core reset arrives while the transfer waits for the core domain

In the first two cases the transfer has no effect. In the third a write may
or may not have taken effect.

A transfer in the first cycle after an APB reset ends waits with
apb_pready low while the APB domain is still leaving reset, and is then
answered as any other transfer, so with apb_pslverr while the core domain
is seen in reset. After a core reset the APB side learns of the release
through its two-stage status synchronizer, up to three apb_clk cycles after
the core domain has left reset. A transfer set up in that window ends with
apb_pslverr and has no effect, so software retries it. Every transfer set up
three or more apb_clk cycles after the core domain leaves reset is served
normally.

9.2 Register map
----------------

The registers are listed below. Bits not named read 0 and ignore writes.
Counters stop at their largest value. "Write clears" means that any write
sets the counter to 0. UNCORRECTABLE_QUEUE is cleared as section 9.4
gives.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - INPUT_ENABLE
     - RW
     - 0xFFFFFFFF
     - Bit i enables input i for matching
   * - 0x004
     - OUTPUT_ENABLE
     - RW
     - 0xFFFFFFFF
     - Bit j enables output j for matching
   * - 0x008
     - STATUS
     - RW1C, RO
     - 0
     - 0 PARITY, 1 CORRECTED, 2 UNCORRECTABLE, 3 SATURATED, 4 UNDERFLOW,
       5 CREDIT (sticky, write 1 to clear), 8 INIT_DONE (read only)
   * - 0x00C
     - ECC_INJECT
     - RW
     - 0
     - 2:0 BANK, 4 DOUBLE, 8 ARM (clears itself once applied)
   * - 0x010
     - PARITY_ERRORS
     - RO, write clears
     - 0
     - 15:0 requests dropped for parity
   * - 0x014
     - UNCORRECTABLE_QUEUE (from release 1.2)
     - RO, write clears
     - 0
     - 4:0 INPUT, 12:8 OUTPUT, 30 MORE, 31 VALID (section 9.4)
   * - 0x020 + 4b
     - ECC_CORRECTED[b]
     - RO, write clears
     - 0
     - 15:0 corrected reads of bank b (b = 0 to 7)
   * - 0x040 + 4b
     - ECC_UNCORRECTABLE[b]
     - RO, write clears
     - 0
     - 15:0 uncorrectable reads of bank b
   * - 0x080 + 4j
     - CAPACITY[j]
     - RW
     - 0
     - 7:0 egress buffer capacity of output j in cells (j = 0 to 31)

9.3 Where accesses meet
-----------------------

Register writes take effect in the core domain at a cycle that the APB side
does not control. Where a write meets other activity the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - CAPACITY or an enable written during a slot
     - Used from the next eligibility sample (end of cycle 15)
   * - CAPACITY written while cells are outstanding
     - outstanding is unchanged (section 6)
   * - Counter written in the cycle it counts an event
     - The write wins, so the counter reads 0 and the event is lost
   * - STATUS bit cleared in the cycle its event recurs
     - The bit stays set
   * - ECC_INJECT written while armed
     - The new value replaces the old one
   * - Increment and grant of one queue in one cycle
     - Both are applied, in either order (section 4.3)
   * - Two operations on one SRAM word
     - Serialized by the update queue, with their sum as the result
   * - Increment in flight when its queue is granted
     - last reflects only completed updates, and a later grant can follow
   * - Access while the core domain is in reset
     - apb_pslverr, no effect
   * - Request while the core domain is in reset or initializing
     - req_ready is low, nothing is taken
   * - UNCORRECTABLE_QUEUE written in the cycle of an uncorrectable error
       (from release 1.2)
     - The old contents are cleared and the new error is loaded, so VALID
       reads 1. From the ECO part of release 1.5, contents that an event
       loaded after the last read are kept, and the new error sets MORE
   * - UNCORRECTABLE_QUEUE read in the cycle of an uncorrectable error
       (from the ECO part of release 1.5)
     - The read returns the contents before the error, and the error counts
       as arriving after the read
   * - Uncorrectable errors in two or more banks in one cycle (from release
       1.2)
     - The lowest-numbered bank's queue is loaded if VALID was 0, and MORE
       is set
   * - ECC_UNCORRECTABLE[b] and UNCORRECTABLE_QUEUE read for one error (from
       release 1.2)
     - UNCORRECTABLE_QUEUE takes the error one core cycle before the counter
       counts it, so a read between the two can see VALID without the count

9.4 Queue of an uncorrectable error
-----------------------------------

From release 1.2, UNCORRECTABLE_QUEUE names the queue whose count was read
with an uncorrectable error (section 7), the event that ECC_UNCORRECTABLE[b]
counts. Software reads it to announce that one queue again, where the
counter alone names only the bank. INPUT and OUTPUT are the queue's input
and output ports. Bank b holds inputs 4b to 4b + 3.

* With VALID at 0, an event loads INPUT and OUTPUT and sets VALID. MORE
  keeps its value, and is set if two or more banks report.
* With VALID at 1, a further event sets MORE and changes nothing else.
* When banks report events in the same cycle, the lowest-numbered bank's
  queue is loaded (with VALID at 0) and MORE is set.
* Any write clears every field (from the ECO part of release 1.5, only the
  fields that the last read returned, as given below). A write that takes
  effect in the cycle of an event clears the old contents and then loads
  the event, so no uncorrectable error goes unreported.
* A core reset clears the register.

The register is loaded in the core cycle in which the bank reports the
event, one cycle before ECC_UNCORRECTABLE[b] counts it.

Software reads the register and then writes it to clear it. In releases
1.2 to 1.4, and in the base of release 1.5 (level scheduler_spare), an event
that arrives after the read has sampled the register and before the write
takes effect is cleared with the old contents. ECC_UNCORRECTABLE[b] still
counts it, so software compares the counters with their values before the
read and announces the whole bank again where they differ.

From the ECO part of release 1.5 (level scheduler_eco2), a write clears
only what the last read of the register returned. The read samples the
register in the core cycle in which the transfer reaches the core domain,
and an event in that cycle counts as arriving after the read.

* If an event loaded the register after the last read, the write leaves
  VALID, INPUT and OUTPUT as they are.
* If an event set MORE after the last read, the write leaves MORE at 1,
  whatever the read returned for it.
* Every other field is cleared by the write, as before.
* A write in the cycle of an event first clears as above and then takes the
  event: it loads the register if VALID is then 0, and otherwise sets MORE.
* A read marks every field as read. A write does not, so what a write leaves
  is cleared by a write only after a further read. A read counts once it
  reaches the core domain, even where an APB reset then abandons the
  transfer.
* VALID at 0 with MORE at 1 can now be read: the write cleared a queue
  that software had read, and kept MORE for an event after the read. The
  register names no queue then, and the counters give the banks.

Software reads the register, announces the queue that it names, and writes
it, as before. After the write it reads the register again: VALID at 1
names a queue that arrived in the window, and MORE at 1 says that events
arrived that the register does not name, whose banks the counters give. A
write that no read has preceded since the last event clears nothing that
the event set, so software that clears the register at start-up reads it
first.

10. Reset behaviour seen at the ports
======================================

The table below gives what each reset does at the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Ports
   * - core_rst_n low
     - From the first cycle in which the core domain is in reset, req_ready
       is 0. From the next cycle, grant_valid, grant_data and cell_bus_out
       are 0. Messages held in request ports, all counts, credits, pointers
       and registers are lost. The APB port goes on until the APB side sees
       the reset status, and then answers with apb_pslverr.
   * - apb_rst_n low
     - apb_pready is 0 in every cycle in which the APB domain is in reset. A
       transfer in progress is abandoned. A write in progress may still take
       effect. Core ports continue without change.
   * - Both low
     - Both of the above. If apb_rst_n is released first, the APB side
       answers every transfer with apb_pslverr until the core reset status
       clears.

apb_prdata is 0 in every cycle in which apb_pready is low or apb_pslverr is
high, and apb_pslverr is 0 whenever apb_pready is low.
