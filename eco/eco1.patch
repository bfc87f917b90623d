--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -24,6 +24,7 @@
   input  logic [7:0]       inject_done,
   input  logic [7:0]       ecc_corrected,
   input  logic [7:0]       ecc_uncorrectable,
+  input  logic [8*7-1:0]   uncorrectable_index,
   input  logic [31:0]      parity_error,
   input  logic [7:0]       count_saturated,
   input  logic [7:0]       count_underflow,
@@ -37,6 +38,7 @@
   localparam logic [9:0] STATUS_ADDRESS        = 10'h002;
   localparam logic [9:0] ECC_INJECT_ADDRESS    = 10'h003;
   localparam logic [9:0] PARITY_ERRORS_ADDRESS = 10'h004;
+  localparam logic [9:0] QUEUE_ADDRESS         = 10'h005;
   localparam logic [6:0] CORRECTED_BLOCK       = 7'h01;
   localparam logic [6:0] UNCORRECTABLE_BLOCK   = 7'h02;
   localparam logic [4:0] CAPACITY_BLOCK        = 5'h01;
@@ -51,6 +53,7 @@
   logic        select_status;
   logic        select_inject;
   logic        select_parity_errors;
+  logic        select_queue;
   logic        select_corrected;
   logic        select_uncorrectable;
   logic        select_capacity;
@@ -82,6 +85,16 @@
   logic [15:0] corrected_count     [8];
   logic [15:0] uncorrectable_count [8];
 
+  logic        queue_event;
+  logic        queue_event_several;
+  logic [2:0]  queue_event_bank;
+  logic [6:0]  queue_event_index;
+  logic        queue_clear;
+  logic        queue_valid;
+  logic        queue_more;
+  logic [4:0]  queue_input;
+  logic [4:0]  queue_output;
+
   function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [5:0] amount);
     logic [16:0] sum;
     sum = {1'b0, count} + {11'b0, amount};
@@ -135,6 +148,7 @@
   assign select_status        = access_address == STATUS_ADDRESS;
   assign select_inject        = access_address == ECC_INJECT_ADDRESS;
   assign select_parity_errors = access_address == PARITY_ERRORS_ADDRESS;
+  assign select_queue         = access_address == QUEUE_ADDRESS;
   assign select_corrected     = access_address[9:3] == CORRECTED_BLOCK;
   assign select_uncorrectable = access_address[9:3] == UNCORRECTABLE_BLOCK;
   assign select_capacity      = access_address[9:5] == CAPACITY_BLOCK;
@@ -144,6 +158,7 @@
                         | select_status
                         | select_inject
                         | select_parity_errors
+                        | select_queue
                         | select_corrected
                         | select_uncorrectable
                         | select_capacity;
@@ -169,6 +184,9 @@
     if (select_parity_errors) begin
       read_value = {16'b0, parity_error_count};
     end
+    if (select_queue) begin
+      read_value = {queue_valid, queue_more, 17'b0, queue_output, 3'b0, queue_input};
+    end
     if (select_corrected) begin
       read_value = {16'b0, corrected_count[access_address[2:0]]};
     end
@@ -383,4 +401,48 @@
     end
   end
 
+  // ==========================================================================
+  // Queue of the first uncorrectable error
+  // ==========================================================================
+
+  // The bank's index {input[1:0], output[4:0]} is valid in the cycle of its
+  // event. The lowest-numbered bank is taken when several report together.
+  always_comb begin
+    queue_event_bank  = '0;
+    queue_event_index = '0;
+    for (int b = 7; b >= 0; b--) begin
+      if (ecc_uncorrectable[b]) begin
+        queue_event_bank  = 3'(b);
+        queue_event_index = uncorrectable_index[7*b +: 7];
+      end
+    end
+  end
+
+  assign queue_event         = |ecc_uncorrectable;
+  assign queue_event_several = (ecc_uncorrectable & (ecc_uncorrectable - 8'd1)) != 8'd0;
+  assign queue_clear         = write_strobe && select_queue;
+
+  // A write in the cycle of an event clears the old contents and loads the
+  // event, so that no uncorrectable error goes unreported.
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      queue_valid  <= 1'b0;
+      queue_more   <= 1'b0;
+      queue_input  <= '0;
+      queue_output <= '0;
+    end else if (queue_event && (queue_clear || !queue_valid)) begin
+      queue_valid  <= 1'b1;
+      queue_more   <= queue_event_several;
+      queue_input  <= {queue_event_bank, queue_event_index[6:5]};
+      queue_output <= queue_event_index[4:0];
+    end else if (queue_clear) begin
+      queue_valid  <= 1'b0;
+      queue_more   <= 1'b0;
+      queue_input  <= '0;
+      queue_output <= '0;
+    end else if (queue_event) begin
+      queue_more   <= 1'b1;
+    end
+  end
+
 endmodule
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -81,6 +81,7 @@
   logic               initialized_all;
   logic [7:0]         ecc_corrected;
   logic [7:0]         ecc_uncorrectable;
+  logic [8*7-1:0]     uncorrectable_index;
   logic [7:0]         count_saturated;
   logic [7:0]         count_underflow;
 
@@ -208,6 +209,11 @@
     );
   end
 
+  // The bank's write index is the queue of its uncorrectable event
+  for (genvar b = 0; b < 8; b++) begin : g_uncorrectable_index
+    assign uncorrectable_index[7*b +: 7] = {matrix_write_input[2*b +: 2], matrix_write_output[5*b +: 5]};
+  end
+
   // ==========================================================================
   // Request matrix and matcher
   // ==========================================================================
@@ -331,6 +337,7 @@
     .inject_done        (inject_done),
     .ecc_corrected      (ecc_corrected),
     .ecc_uncorrectable  (ecc_uncorrectable),
+    .uncorrectable_index (uncorrectable_index),
     .parity_error       (parity_error),
     .count_saturated    (count_saturated),
     .count_underflow    (count_underflow),
diff --git a/model/scheduler_model.sv b/model/scheduler_model.sv
index ace9992..352530d 100644
--- a/model/scheduler_model.sv
+++ b/model/scheduler_model.sv
@@ -27,6 +27,7 @@ package scheduler_model_pkg;
   localparam int ADDRESS_STATUS            = 'h008;
   localparam int ADDRESS_ECC_INJECT        = 'h00C;
   localparam int ADDRESS_PARITY_ERRORS     = 'h010;
+  localparam int ADDRESS_UNCORRECTABLE_QUEUE = 'h014;
   localparam int ADDRESS_ECC_CORRECTED     = 'h020;
   localparam int ADDRESS_ECC_UNCORRECTABLE = 'h040;
   localparam int ADDRESS_CAPACITY          = 'h080;
@@ -43,6 +44,10 @@ package scheduler_model_pkg;
   localparam int        ECC_ARM         = 8;
   localparam int        ECC_DOUBLE      = 4;
 
+  // UNCORRECTABLE_QUEUE (release 1.2): 4:0 INPUT, 12:8 OUTPUT, 30 MORE, 31 VALID
+  localparam int        QUEUE_MORE      = 30;
+  localparam int        QUEUE_VALID     = 31;
+
   // ==========================================================================
   // Types
   // ==========================================================================
@@ -105,6 +110,11 @@ package scheduler_model_pkg;
     return {~(^body), body};
   endfunction
 
+  // UNCORRECTABLE_QUEUE holding the count (input, output), the count's own queue
+  function automatic bit [31:0] queue_word(int input_index, int output_index, bit more);
+    return {1'b1, more, 17'b0, output_index[4:0], 3'b0, input_index[4:0]};
+  endfunction
+
   function automatic bit value_matches(register_value_t expected, bit [31:0] value);
     bit [31:0] keep;
     keep = ~expected.either;
@@ -183,6 +193,7 @@ package scheduler_model_pkg;
     int                    corrected_high[BANKS];
     int                    uncorrectable_low[BANKS];
     int                    uncorrectable_high[BANKS];
+    bit [31:0]             uncorrectable_queue;
 
     // APB transfer in flight
     bit                    apb_active;
@@ -210,6 +221,17 @@ package scheduler_model_pkg;
     int                    write_time[PORTS][PORTS];
     credit_event_t         last_credit_meet[PORTS];
 
+    // UNCORRECTABLE_QUEUE events: cycles with an event, with events in two or more banks, the last one, whether the
+    // previous cycle had one while a write of the register was open and unlanded, and writes that landed in the cycle
+    // of an event that directly followed another event of the same open write
+    int                    queue_events;
+    int                    queue_multi_events;
+    int                    queue_more_sets;
+    int                    last_queue_event_time;
+    bit [BANKS-1:0]        last_queue_banks;
+    bit                    queue_open_event_before;
+    int                    queue_clear_meets;
+
     // Coverage counts
     int                    handshakes;
     int                    grants;
@@ -315,6 +337,10 @@ package scheduler_model_pkg;
       ecc_inject    = 0;
       parity_low    = 0;
       parity_high   = 0;
+      uncorrectable_queue     = 0;
+      queue_open_event_before = 0;
+      last_queue_event_time   = -1;
+      last_queue_banks        = 0;
       if (apb_active)
         apb_wiped = 1;
     endfunction
@@ -396,7 +422,8 @@ package scheduler_model_pkg;
       if (s < 8 && s % 2 == 1)
         accept_step(s / 2 + 1);
 
-      // Counter banks
+      // Counter banks, UNCORRECTABLE_QUEUE first as it reads S2 before the stages move
+      queue_step();
       for (int b = 0; b < BANKS; b++)
         bank_step(b);
       foreach (new_decrement[i]) begin
@@ -745,6 +772,67 @@ package scheduler_model_pkg;
       end
     endfunction
 
+    // ========================================================================
+    // UNCORRECTABLE_QUEUE
+    // ========================================================================
+    // The bank reports an uncorrectable read while the operation is in S2, one cycle before ECC_UNCORRECTABLE[b]
+    // counts it at the write-back of S3. Banks with such an operation in S2 in the coming cycle:
+    function bit [BANKS-1:0] queue_events_ahead();
+      bit [BANKS-1:0] banks;
+      banks = 0;
+      if (!known || in_reset())
+        return 0;
+      for (int b = 0; b < BANKS; b++)
+        banks[b] = stage[b][1].valid && stage[b][1].uncorrectable;
+      return banks;
+    endfunction
+
+    function void queue_step();
+      bit [BANKS-1:0] banks;
+      bit             open;
+      banks = 0;
+      for (int b = 0; b < BANKS; b++)
+        banks[b] = stage[b][1].valid && stage[b][1].uncorrectable;
+      open                    = queue_write_open();
+      queue_open_event_before = open && banks != 0;
+      if (banks == 0)
+        return;
+      queue_events++;
+      if ($countones(banks) > 1)
+        queue_multi_events++;
+      last_queue_event_time = slot_time();
+      last_queue_banks      = banks;
+      if (uncorrectable_queue[QUEUE_VALID]) begin
+        if (!uncorrectable_queue[QUEUE_MORE])
+          queue_more_sets++;
+        uncorrectable_queue[QUEUE_MORE] = 1;
+      end
+      else begin
+        for (int b = 0; b < BANKS; b++) begin
+          if (banks[b]) begin
+            uncorrectable_queue = queue_word(stage[b][1].input_index, stage[b][1].output_index, $countones(banks) > 1);
+            break;
+          end
+        end
+      end
+      if (trace)
+        $display("MODEL %0d slot %0d s=%0d uncorrectable queue banks %b -> %08h", cycle, slot_number, slot_cycle, banks,
+                 uncorrectable_queue);
+    endfunction
+
+    // A write of UNCORRECTABLE_QUEUE still open: its landing cycle decides what an event does
+    function bit queue_write_open();
+      return apb_active && apb_write && !apb_landed && !apb_wiped && apb_address == ADDRESS_UNCORRECTABLE_QUEUE;
+    endfunction
+
+    // The candidate whose write lands in the coming cycle, which has an event: the old contents are cleared and the
+    // event is then loaded. It differs from a landing one cycle earlier only if that cycle had an event too.
+    function void land_queue_write();
+      if (queue_open_event_before)
+        queue_clear_meets++;
+      land_write();
+    endfunction
+
     // ========================================================================
     // Register events
     // ========================================================================
@@ -792,7 +880,7 @@ package scheduler_model_pkg;
     static function bit mapped(int address);
       int a;
       a = address & 'hFFC;
-      return a <= ADDRESS_PARITY_ERRORS ||
+      return a <= ADDRESS_PARITY_ERRORS || a == ADDRESS_UNCORRECTABLE_QUEUE ||
              (a >= ADDRESS_ECC_CORRECTED && a < ADDRESS_ECC_UNCORRECTABLE + 4 * BANKS) ||
              (a >= ADDRESS_CAPACITY && a < ADDRESS_CAPACITY + 4 * PORTS);
     endfunction
@@ -823,6 +911,8 @@ package scheduler_model_pkg;
         value.low  = parity_low;
         value.high = parity_high;
       end
+      else if (a == ADDRESS_UNCORRECTABLE_QUEUE)
+        value.low = uncorrectable_queue;
       else if (a >= ADDRESS_ECC_CORRECTED && a < ADDRESS_ECC_CORRECTED + 4 * BANKS) begin
         value.low  = corrected_low[(a - ADDRESS_ECC_CORRECTED) / 4];
         value.high = corrected_high[(a - ADDRESS_ECC_CORRECTED) / 4];
@@ -862,6 +952,8 @@ package scheduler_model_pkg;
         parity_low  = 0;
         parity_high = (window_counter_events > COUNTER_MAX) ? COUNTER_MAX : window_counter_events;
       end
+      else if (a == ADDRESS_UNCORRECTABLE_QUEUE)
+        uncorrectable_queue = 0;
       else if (a >= ADDRESS_ECC_CORRECTED && a < ADDRESS_ECC_CORRECTED + 4 * BANKS) begin
         corrected_low[(a - ADDRESS_ECC_CORRECTED) / 4]  = 0;
         corrected_high[(a - ADDRESS_ECC_CORRECTED) / 4] = window_counter_events;
@@ -973,6 +1065,8 @@ package scheduler_model_pkg;
       h = mix(h, {status, status_either});
       h = mix(h, ecc_inject);
       h = mix(h, parity_low + 65536 * parity_high);
+      h = mix(h, uncorrectable_queue);
+      h = mix(h, {queue_open_event_before, 32'(queue_clear_meets)});
       h = mix(h, {apb_active, apb_write, apb_landed, apb_wiped});
       h = mix(h, cell_stage[0][63:0] ^ cell_stage[1][63:0]);
       return h;
@@ -1010,6 +1104,8 @@ package scheduler_model_pkg;
                               merges, take_stalls, largest_queue, passovers, forwarded_reads)};
       text = {text, $sformatf(" injections %0d corrected %0d uncorrectable %0d saturations %0d underflows %0d credit errors %0d",
                               injections, corrections, uncorrectables, saturations, underflows, credit_errors)};
+      text = {text, $sformatf(" uncorrectable queue events %0d in several banks %0d more set %0d",
+                              queue_events, queue_multi_events, queue_more_sets)};
       text = {text, " deltas of 32,768 or more by queue entry in every bank"};
       for (int k = 0; k < queue_depth; k++) begin
         int fewest;
diff --git a/tb/scheduler_tb.sv b/tb/scheduler_tb.sv
index ddf2917..9c5cef9 100644
--- a/tb/scheduler_tb.sv
+++ b/tb/scheduler_tb.sv
@@ -399,6 +399,16 @@ module scheduler_tb #(
         copy.land_write();
         added.push_back(copy);
       end
+
+      // A write of UNCORRECTABLE_QUEUE may land in any cycle of its transfer. Only a cycle with an uncorrectable event
+      // gives a new outcome (landing there or in any earlier cycle since the last event is the same), so one candidate
+      // lands in each such cycle and the model itself goes on as if it lands after the last.
+      if (models[m].queue_write_open() && models[m].queue_events_ahead() != 0) begin
+        scheduler_model copy;
+        copy = models[m].clone();
+        copy.land_queue_write();
+        added.push_back(copy);
+      end
     end
     foreach (added[k])
       models.push_back(added[k]);
@@ -1819,6 +1829,7 @@ module scheduler_tb #(
       fail("ECC half 0 mismatch: expected queue (1,6) emptied by the uncorrectable read");
     expect_register(ADDRESS_ECC_UNCORRECTABLE, 32'hFFFF, 1, "ECC_UNCORRECTABLE[0]");
     expect_register(ADDRESS_STATUS, 32'h3F, 32'h04, "STATUS after a double error");
+    expect_queue(queue_word(1, 6, 0), "after the first uncorrectable read (bank 0, half 0, a decrement)");
 
     // Single error in half 0, corrected by the grant's decrement
     wait_bank_idle(0);
@@ -1831,6 +1842,7 @@ module scheduler_tb #(
     release_grant(1, 6);
     wait_cycles(16 * 4);
     expect_register(ADDRESS_ECC_CORRECTED, 32'hFFFF, 1, "ECC_CORRECTED[0]");
+    expect_queue(queue_word(1, 6, 0), "after a corrected read");
 
     // Corrupted decrement and a forwarded increment that sees no error
     send(1, 6, 1);
@@ -1862,6 +1874,7 @@ module scheduler_tb #(
       fail("bench: the underflow case did not occur in the model");
     expect_register(ADDRESS_STATUS, 32'h3F, 32'h16, "STATUS after an underflow");
     expect_register(ADDRESS_ECC_UNCORRECTABLE, 32'hFFFF, 2, "ECC_UNCORRECTABLE[0] after an underflow");
+    expect_queue(queue_word(1, 6, 1), "MORE after a second uncorrectable read");
 
     // Bank 5, corrected by a zero increment, which still reads its count
     wait_bank_idle(5);
@@ -1873,6 +1886,8 @@ module scheduler_tb #(
     expect_register(ADDRESS_ECC_CORRECTED + 4 * 5, 32'hFFFF, 1, "ECC_CORRECTED[5] after a zero increment");
 
     // A write while armed replaces the armed value
+    apb_write(ADDRESS_UNCORRECTABLE_QUEUE, random32());
+    expect_queue(0, "after a write");
     wait_bank_idle(3);
     wait_bank_idle(4);
     apb_write(ADDRESS_ECC_INJECT, 32'h0000_0103);
@@ -1885,6 +1900,7 @@ module scheduler_tb #(
     wait_cycles(40);
     expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * 3, 32'hFFFF, 0, "ECC_UNCORRECTABLE[3]");
     expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * 4, 32'hFFFF, 1, "ECC_UNCORRECTABLE[4]");
+    expect_queue(queue_word(16, 3, 0), "after an uncorrectable read of bank 4, half 1");
     for (int b = 0; b < BANKS; b++) begin
       apb_read(ADDRESS_ECC_CORRECTED + 4 * b, data);
       apb_read(ADDRESS_ECC_UNCORRECTABLE + 4 * b, data);
@@ -1919,6 +1935,7 @@ module scheduler_tb #(
     for (int j = 0; j < 8; j++)
       apb_write(ADDRESS_CAPACITY + 4 * j, models[0].capacity[j]);
     expect_counters(parity, corrected, uncorrectable, "after writes to other registers");
+    expect_queue(queue_word(16, 3, 1), "after uncorrectable reads in every bank and writes to other registers");
 
     // A write clears only its own counter
     apb_write(ADDRESS_PARITY_ERRORS, 32'hFFFF_FFFF);
@@ -1937,9 +1954,222 @@ module scheduler_tb #(
         expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * b, 32'hFFFF_FFFF, uncorrectable[b],
                         $sformatf("ECC_UNCORRECTABLE[%0d] after clears of %0s banks", b, half ? "every" : "even"));
     end
+    expect_queue(queue_word(16, 3, 1), "after clears of every counter");
+
+    // UNCORRECTABLE_QUEUE (release 1.2)
+    check_queue_captures();
+    check_queue_banks_in_one_cycle();
+    check_queue_write_meets_event();
+    $display("INFO UNCORRECTABLE_QUEUE: %0d cycles with uncorrectable reads, %0d of them in several banks, MORE set %0d times",
+             models[0].queue_events, models[0].queue_multi_events, models[0].queue_more_sets);
     finish_run();
   endtask
 
+  // ==========================================================================
+  // UNCORRECTABLE_QUEUE (release 1.2)
+  // ==========================================================================
+  task automatic expect_queue(bit [31:0] expected, string what);
+    expect_register(ADDRESS_UNCORRECTABLE_QUEUE, 32'hFFFF_FFFF, expected, {"UNCORRECTABLE_QUEUE ", what});
+  endtask
+
+  // A double error planted in the stored count of queue (i, j): the bank is armed and the count written. Output j must
+  // have no capacity, so that the count changes only by the bench's own messages. A zero increment then reads it.
+  task automatic plant_error(int input_index, int output_index);
+    int bank;
+    bank = input_index / BANK_INPUTS;
+    while (models[0].ecc_inject[ECC_ARM])
+      @(cycle_done);
+    wait_input_idle(input_index);
+    apb_write(ADDRESS_ECC_INJECT, 32'h0000_0110 | bank);
+    send(input_index, output_index, 1 + random_below('h3FFFF));
+    wait_input_idle(input_index);
+    if (models[0].stored_error[input_index][output_index] != 2 || models[0].ecc_inject[ECC_ARM])
+      fail($sformatf("bench: no double error planted in queue (%0d,%0d)", input_index, output_index));
+  endtask
+
+  // First capture in every bank, both halves of one word, each bit of INPUT and OUTPUT at 0 and at 1, then MORE.
+  // Outputs 6 and 7 are the only ones with capacity in this run.
+  task automatic check_queue_captures();
+    int queues[10][2];
+    int events;
+    queues = '{'{1, 21}, '{4, 10}, '{11, 29}, '{11, 28}, '{14, 0}, '{17, 18}, '{20, 13}, '{27, 31}, '{30, 4}, '{5, 12}};
+    foreach (queues[k]) begin
+      int i;
+      int j;
+      i = queues[k][0];
+      j = queues[k][1];
+      if (k < 9)
+        apb_write(ADDRESS_UNCORRECTABLE_QUEUE, random32());
+      if (k == 0)
+        expect_queue(0, "after a write");
+      plant_error(i, j);
+      events = models[0].queue_events;
+      send(i, j, 0);
+      wait_input_idle(i);
+      if (models[0].queue_events != events + 1)
+        fail($sformatf("bench: the zero increment of queue (%0d,%0d) made %0d uncorrectable reads in the model", i, j,
+                       models[0].queue_events - events));
+      if (k < 9)
+        expect_queue(queue_word(i, j, 0), $sformatf("first capture of queue (%0d,%0d), bank %0d, half %0d", i, j,
+                                                   i / BANK_INPUTS, j % 2));
+      else
+        expect_queue(queue_word(queues[k-1][0], queues[k-1][1], 1),
+                     $sformatf("after a second event of queue (%0d,%0d) while VALID", i, j));
+    end
+  endtask
+
+  // Uncorrectable reads in several banks in one cycle: the lowest bank's queue is loaded and MORE set, or with VALID
+  // only MORE is set. The model shows that the reads fell in one cycle.
+  task automatic check_queue_banks_in_one_cycle();
+    // Queues (input, output) of each case, the last with VALID before
+    int queue_lists[5][6];
+    int queue_sizes[5];
+    queue_lists = '{'{22, 17, 9, 3, 0, 0}, '{2, 19, 31, 8, 0, 0}, '{18, 1, 13, 26, 0, 0}, '{26, 9, 7, 30, 16, 11},
+                    '{29, 23, 25, 12, 0, 0}};
+    queue_sizes = '{4, 4, 4, 6, 4};
+    for (int c = 0; c < 5; c++) begin
+      int        queues[$];
+      bit        valid_before;
+      int        multi;
+      int        lowest;
+      bit [31:0] held;
+      bit [31:0] expected;
+      for (int k = 0; k < queue_sizes[c]; k++)
+        queues.push_back(queue_lists[c][k]);
+      valid_before = (c == 4);
+      if (valid_before) begin
+        apb_write(ADDRESS_UNCORRECTABLE_QUEUE, random32());
+        plant_error(10, 14);
+        send(10, 14, 0);
+        wait_input_idle(10);
+        expect_queue(queue_word(10, 14, 0), "before reads in several banks in one cycle");
+      end
+      else begin
+        apb_write(ADDRESS_UNCORRECTABLE_QUEUE, random32());
+      end
+      lowest = 0;
+      for (int k = 0; k < queues.size(); k += 2) begin
+        plant_error(queues[k], queues[k+1]);
+        if (queues[k] < queues[lowest])
+          lowest = k;
+      end
+      held   = models[0].uncorrectable_queue;
+      expected = held[QUEUE_VALID] ? (held | 32'h4000_0000) : queue_word(queues[lowest], queues[lowest+1], 1);
+
+      // Every input is free at s = 0, so the zero increments are taken together and issue together
+      next_slot_cycle(0);
+      multi = models[0].queue_multi_events;
+      for (int k = 0; k < queues.size(); k += 2)
+        send(queues[k], queues[k+1], 0);
+      for (int k = 0; k < queues.size(); k += 2)
+        wait_input_idle(queues[k]);
+      if (models[0].queue_multi_events != multi + 1 || $countones(models[0].last_queue_banks) != queues.size() / 2)
+        fail($sformatf("bench: uncorrectable reads of case %0d not in one cycle in the model (last banks %b)", c,
+                       models[0].last_queue_banks));
+      $display("INFO uncorrectable reads of banks %b in one cycle at %s, VALID before %0d", models[0].last_queue_banks,
+               time_text(models[0].last_queue_event_time), held[QUEUE_VALID]);
+      expect_queue(expected, $sformatf("after reads of banks %b in one cycle", models[0].last_queue_banks));
+    end
+    if (models[0].queue_multi_events == 0)
+      fail("bench: no uncorrectable reads in several banks in one cycle");
+  endtask
+
+  // Reads of planted double errors swept against a write: queue A at the given number of cycles after the write's
+  // setup, queue B (and C, with three) one cycle later. Output j of each queue has no capacity in the ecc run.
+  task automatic queue_write_trial(int offset, bit three, int address, output int queues[$], output bit met,
+                                   output bit [31:0] data);
+    bit error;
+    bit abandoned;
+    queues = '{4 * (offset % BANKS) + offset % 4, 8 + (3 * offset) % 16,
+               4 * ((offset + 3) % BANKS) + (offset + 1) % 4, 24 + offset % 8};
+    if (three)
+      queues = {queues, 4 * ((offset + 5) % BANKS) + (offset + 2) % 4, 2 + offset % 4};
+    for (int k = 0; k < queues.size(); k += 2)
+      plant_error(queues[k], queues[k+1]);
+    wait_cycles(SLOT_CYCLES);
+    foreach (models[m])
+      models[m].queue_clear_meets = 0;
+    fork
+      apb_access(1, address, random32(), error, data, abandoned);
+      begin
+        @(apb_setup_event);
+        wait_cycles(offset);
+        send(queues[0], queues[1], 0);
+        wait_cycles(1);
+        for (int k = 2; k < queues.size(); k += 2)
+          send(queues[k], queues[k+1], 0);
+      end
+    join
+    if (error)
+      fail($sformatf("APB write 0x%03h: apb_pslverr mismatch, expected 0 seen 1", address));
+    for (int k = 0; k < queues.size(); k += 2)
+      wait_input_idle(queues[k]);
+    apb_read(ADDRESS_UNCORRECTABLE_QUEUE, data);
+    met = 1;
+    foreach (models[m])
+      if (models[m].queue_clear_meets == 0)
+        met = 0;
+  endtask
+
+  // A write that lands in the cycle of an event clears the old contents and then loads the event. Two reads in
+  // consecutive cycles, banks A then B, make that landing visible: landing earlier gives A's queue with MORE, landing
+  // later 0, and only landing with B's read gives B's queue without MORE. The reads are swept over the transfer one
+  // cycle at a time. The model keeps one candidate per landing cycle, and the case has occurred when every candidate
+  // left after the read back is the one whose write landed in B's cycle. At that offset a third bank then reads in
+  // B's cycle too, which must set MORE.
+  // The read back alone cannot tell this landing from a write that lands one cycle earlier and wrongly wins over A's
+  // read, or from a register that loads one cycle late. The writes are therefore pinned with counters, which land in
+  // the same cycle at the same offset and whose writes win: ECC_UNCORRECTABLE counts one cycle after
+  // UNCORRECTABLE_QUEUE loads, so ECC_UNCORRECTABLE[A] written there loses A's read, which it counts in B's cycle,
+  // and ECC_UNCORRECTABLE[B] keeps B's, which it counts in the next.
+  task automatic check_queue_write_meets_event();
+    int        found_pair;
+    int        found_three;
+    int        queues[$];
+    bit        met;
+    bit [31:0] data;
+    found_pair  = -1;
+    found_three = -1;
+    for (int offset = 0; offset < 32; offset++) begin
+      for (int three = 0; three < 2; three++) begin
+        bit [31:0] expected;
+        int        lowest;
+        if (three && found_pair != offset)
+          break;
+        queue_write_trial(offset, three, ADDRESS_UNCORRECTABLE_QUEUE, queues, met, data);
+        lowest = (three && queues[4] < queues[2]) ? 4 : 2;
+        expected = queue_word(queues[lowest], queues[lowest+1], three);
+        if (met) begin
+          if (data !== expected)
+            fail($sformatf("UNCORRECTABLE_QUEUE mismatch: a write in the cycle of a read of bank %0d expected %08h seen %08h",
+                           queues[2] / BANK_INPUTS, expected, data));
+          $display("INFO write of UNCORRECTABLE_QUEUE in the cycle of %0s (reads %0d cycles after the setup): %08h",
+                   three ? "reads of two banks" : "an uncorrectable read", offset, data);
+          if (three)
+            found_three = offset;
+          else
+            found_pair = offset;
+        end
+      end
+      if (found_three >= 0 && offset > found_three)
+        break;
+    end
+    if (found_pair < 0 || found_three < 0)
+      fail($sformatf("bench: no write of UNCORRECTABLE_QUEUE landed in the cycle of an uncorrectable read (one bank %0d, two banks %0d)",
+                     found_pair, found_three));
+    for (int k = 0; k < 2; k++) begin
+      int bank;
+      bank = (4 * ((found_pair + 3 * k) % BANKS)) / BANK_INPUTS;
+      queue_write_trial(found_pair, 0, ADDRESS_ECC_UNCORRECTABLE + 4 * bank, queues, met, data);
+      expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * bank, '1, k,
+                      $sformatf("ECC_UNCORRECTABLE[%0d] written at the offset (%0d) where a write of UNCORRECTABLE_QUEUE landed with bank %0d's read (%0s)",
+                                bank, found_pair, queues[2] / BANK_INPUTS,
+                                k ? "B's read counts one cycle after the landing" : "A's read counts in the landing cycle and is lost"));
+    end
+    $display("INFO ECC_UNCORRECTABLE written at offset %0d loses the first read and keeps the second: writes land in the second read's cycle",
+             found_pair);
+  endtask
+
   // ==========================================================================
   // Run parity
   // ==========================================================================
@@ -2147,6 +2377,7 @@ module scheduler_tb #(
     expect_register(ADDRESS_STATUS, '1, 32'h0000_0100, "STATUS reset value");
     expect_register(ADDRESS_ECC_INJECT, '1, 0, "ECC_INJECT reset value");
     expect_register(ADDRESS_PARITY_ERRORS, '1, 0, "PARITY_ERRORS reset value");
+    expect_register(ADDRESS_UNCORRECTABLE_QUEUE, '1, 0, "UNCORRECTABLE_QUEUE reset value");
     for (int b = 0; b < BANKS; b++) begin
       expect_register(ADDRESS_ECC_CORRECTED + 4 * b, '1, 0, "ECC_CORRECTED reset value");
       expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * b, '1, 0, "ECC_UNCORRECTABLE reset value");
@@ -2181,6 +2412,10 @@ module scheduler_tb #(
     apb_write(ADDRESS_ECC_UNCORRECTABLE + 4 * 2, 32'hFFFF_FFFF);
     expect_register(ADDRESS_PARITY_ERRORS, '1, 0, "PARITY_ERRORS after a write");
     expect_register(ADDRESS_ECC_CORRECTED + 4 * 7, '1, 0, "ECC_CORRECTED[7] after a write");
+    apb_write(ADDRESS_UNCORRECTABLE_QUEUE, 32'hFFFF_FFFF);
+    expect_register(ADDRESS_UNCORRECTABLE_QUEUE, '1, 0, "UNCORRECTABLE_QUEUE after a write of ones");
+    apb_write(ADDRESS_UNCORRECTABLE_QUEUE + 3, 32'hC000_1F1F);
+    expect_register(ADDRESS_UNCORRECTABLE_QUEUE + 2, '1, 0, "UNCORRECTABLE_QUEUE at byte offsets 3 and 2");
 
     // Status events and their clears
     send(6, 0, 1, 1);
@@ -2200,7 +2435,7 @@ module scheduler_tb #(
     apb_write(ADDRESS_OUTPUT_ENABLE, 32'hFFFF_FFFF);
 
     // Unmapped addresses
-    unmapped = '{'h014, 'h018, 'h01C, 'h060, 'h07C, 'h100, 'h104, 'h180, 'h200, 'h400, 'h800, 'hFFC, 'h08F + 'h100};
+    unmapped = '{'h018, 'h01C, 'h060, 'h07C, 'h100, 'h104, 'h180, 'h200, 'h400, 'h800, 'hFFC, 'h08F + 'h100};
     foreach (unmapped[k]) begin
       apb_access(1, unmapped[k], 32'h0000_0000, error, data, abandoned);
       if (!error)
@@ -2365,10 +2600,74 @@ module scheduler_tb #(
     wait_ready();
     apb_write(ADDRESS_CAPACITY, 2);
     wait_cycles(100);
+
+    // UNCORRECTABLE_QUEUE across core resets in mid-traffic
+    check_queue_resets();
     feeding = 0;
     finish_run();
   endtask
 
+  // UNCORRECTABLE_QUEUE holds a capture when a core reset comes in mid-traffic, with a double error still stored in
+  // a count and another uncorrectable read on its way or just made. The register reads 0 after the reset and the
+  // stored error is gone with the initialization. An access during the reset ends with apb_pslverr. An access set up
+  // in the first cycle after the reset ends meets the reset status window: apb_pslverr and no effect, or a normal
+  // response, as complete_transfer decides from the reset history, followed by a normal read of 0. The rounds shift
+  // the reset against apb_clk until the window has answered with apb_pslverr in a round. Banks 6 and 7 have no
+  // traffic here and outputs 3 and up no capacity.
+  task automatic check_queue_resets();
+    bit [31:0] data;
+    bit        error;
+    bit        abandoned;
+    int        events;
+    int        window_errors;
+    window_errors = 0;
+    for (int round = 0; round < 12; round++) begin
+      if (round >= 4 && window_errors > 0)
+        break;
+      plant_error(24 + round % 2, 20 + round % 4);
+      send(24 + round % 2, 20 + round % 4, 0);
+      wait_input_idle(24 + round % 2);
+      expect_queue(queue_word(24 + round % 2, 20 + round % 4, 0), "before a core reset");
+      plant_error(29 - round % 2, 9 + round % 4);
+      plant_error(26, 15);
+      wait_cycles(SLOT_CYCLES + 3 * round);
+      events = models[0].queue_events;
+      send(26, 15, 0);
+      wait_cycles(1 + round % 4);
+      fork
+        core_reset(96);
+        if (round == 0) begin
+          wait_cycles(32);
+          apb_access(round % 2, ADDRESS_UNCORRECTABLE_QUEUE, 32'hFFFF_FFFF, error, data, abandoned);
+          if (!error)
+            fail("APB access of UNCORRECTABLE_QUEUE during a core reset: apb_pslverr mismatch, expected 1 seen 0");
+        end
+      join
+      while (models[0].in_reset())
+        @(cycle_done);
+      apb_access(round % 2, ADDRESS_UNCORRECTABLE_QUEUE, 32'hFFFF_FFFF, error, data, abandoned);
+      window_errors += error;
+      $display("INFO %0s of UNCORRECTABLE_QUEUE in the first cycle after a core reset: apb_pslverr %0d, data %08h, %0d uncorrectable read just before the reset",
+               (round % 2) ? "write" : "read", error, data, models[0].queue_events - events);
+      expect_queue(0, "after a core reset");
+      wait_ready();
+      events = models[0].queue_events;
+      if (models[0].stored_error[29 - round % 2][9 + round % 4] != 0 || models[0].stored_error[26][15] != 0)
+        fail("bench: a stored error survived the core reset in the model");
+      send(29 - round % 2, 9 + round % 4, 0);
+      send(26, 15, 0);
+      wait_input_idle(29 - round % 2);
+      wait_input_idle(26);
+      if (models[0].queue_events != events)
+        fail("bench: an uncorrectable read after the core reset in the model");
+      expect_queue(0, "after reads of counts corrupted before the core reset");
+      expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * 6, '1, 0, "ECC_UNCORRECTABLE[6] after the core reset");
+      expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * 7, '1, 0, "ECC_UNCORRECTABLE[7] after the core reset");
+    end
+    if (window_errors == 0)
+      fail("bench: no access of UNCORRECTABLE_QUEUE met the reset status window after a core reset");
+  endtask
+
   // ==========================================================================
   // Run reset_transfer
   // ==========================================================================
@@ -2500,7 +2799,7 @@ module scheduler_tb #(
   end
 
   initial begin
-    #(20000.0);
+    #(40000.0);
     fail($sformatf("time-out: watchdog at %0t, run %s at %s", $realtime, test_name, where_text()));
   end
 
