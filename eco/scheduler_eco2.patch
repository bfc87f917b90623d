--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -95,6 +95,11 @@
   logic        queue_more;
   logic [4:0]  queue_input;
   logic [4:0]  queue_output;
+  logic        queue_read;
+  logic        queue_valid_unread;
+  logic        queue_more_unread;
+  logic        queue_valid_kept;
+  logic        queue_more_kept;
 
   function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [5:0] amount);
     logic [16:0] sum;
@@ -433,27 +438,53 @@
   assign queue_event         = |ecc_uncorrectable;
   assign queue_event_several = (ecc_uncorrectable & (ecc_uncorrectable - 8'd1)) != 8'd0;
   assign queue_clear         = write_strobe && select_queue;
+  assign queue_read          = access_start && !access_write && select_queue;
 
-  // A write in the cycle of an event clears the old contents and loads the
-  // event, so that no uncorrectable error goes unreported.
+  // A write clears only what the last read returned. VALID (with INPUT and
+  // OUTPUT) and MORE each stay set where an event set them after that read.
+  // An event in the cycle of the read is not in the value read.
+  assign queue_valid_kept = queue_valid && (!queue_clear || queue_valid_unread);
+  assign queue_more_kept  = queue_more && (!queue_clear || queue_more_unread);
+
+  // A write in the cycle of an event clears first and then takes the event,
+  // so that no uncorrectable error goes unreported.
   always_ff @(posedge clock) begin
     if (reset) begin
       queue_valid  <= 1'b0;
       queue_more   <= 1'b0;
       queue_input  <= '0;
       queue_output <= '0;
-    end else if (queue_event && (queue_clear || !queue_valid)) begin
+    end else if (queue_event && !queue_valid_kept) begin
       queue_valid  <= 1'b1;
-      queue_more   <= queue_event_several;
+      queue_more   <= queue_more_kept || queue_event_several;
       queue_input  <= {queue_event_bank, queue_event_index[6:5]};
       queue_output <= queue_event_index[4:0];
-    end else if (queue_clear) begin
-      queue_valid  <= 1'b0;
-      queue_more   <= 1'b0;
-      queue_input  <= '0;
-      queue_output <= '0;
     end else if (queue_event) begin
       queue_more   <= 1'b1;
+    end else if (queue_clear) begin
+      queue_valid  <= queue_valid_kept;
+      queue_more   <= queue_more_kept;
+      if (!queue_valid_kept) begin
+        queue_input  <= '0;
+        queue_output <= '0;
+      end
+    end
+  end
+
+  // Fields set by an event since the last read of the register
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      queue_valid_unread <= 1'b0;
+      queue_more_unread  <= 1'b0;
+    end else if (queue_event && !queue_valid_kept) begin
+      queue_valid_unread <= 1'b1;
+      queue_more_unread  <= (queue_more_unread && !queue_read && queue_more_kept) || queue_event_several;
+    end else if (queue_event) begin
+      queue_valid_unread <= queue_valid_unread && !queue_read;
+      queue_more_unread  <= 1'b1;
+    end else if (queue_read) begin
+      queue_valid_unread <= 1'b0;
+      queue_more_unread  <= 1'b0;
     end
   end
 
--- a/model/scheduler_model.sv
+++ b/model/scheduler_model.sv
@@ -232,6 +232,13 @@
     bit                    queue_open_event_before;
     int                    queue_clear_meets;
 
+    // UNCORRECTABLE_QUEUE fields set by an event since the last read, which a write leaves (ECO of release 1.5), and
+    // the value and cycle of the read in flight once it has sampled
+    bit                    queue_valid_unread;
+    bit                    queue_more_unread;
+    bit [31:0]             queue_read_value;
+    int                    queue_read_time;
+
     // Coverage counts
     int                    handshakes;
     int                    grants;
@@ -339,6 +346,10 @@
       parity_high   = 0;
       uncorrectable_queue     = 0;
       queue_open_event_before = 0;
+      queue_valid_unread      = 0;
+      queue_more_unread       = 0;
+      queue_read_value        = 0;
+      queue_read_time         = -1;
       last_queue_event_time   = -1;
       last_queue_banks        = 0;
       if (apb_active)
@@ -806,14 +817,20 @@
         if (!uncorrectable_queue[QUEUE_MORE])
           queue_more_sets++;
         uncorrectable_queue[QUEUE_MORE] = 1;
+        queue_more_unread               = 1;
       end
       else begin
+        // A MORE that a write left stays set under the new queue
         for (int b = 0; b < BANKS; b++) begin
           if (banks[b]) begin
-            uncorrectable_queue = queue_word(stage[b][1].input_index, stage[b][1].output_index, $countones(banks) > 1);
+            uncorrectable_queue = queue_word(stage[b][1].input_index, stage[b][1].output_index,
+                                             uncorrectable_queue[QUEUE_MORE] || $countones(banks) > 1);
             break;
           end
         end
+        queue_valid_unread = 1;
+        if ($countones(banks) > 1)
+          queue_more_unread = 1;
       end
       if (trace)
         $display("MODEL %0d slot %0d s=%0d uncorrectable queue banks %b -> %08h", cycle, slot_number, slot_cycle, banks,
@@ -833,6 +850,33 @@
       land_write();
     endfunction
 
+    // A read of UNCORRECTABLE_QUEUE still open. It samples in the core cycle in which it reaches the core domain, and an
+    // event of that cycle is not in the value read.
+    function bit queue_read_open();
+      return apb_active && !apb_write && !apb_landed && !apb_wiped && apb_address == ADDRESS_UNCORRECTABLE_QUEUE;
+    endfunction
+
+    // The read samples in the coming cycle, ahead of its event
+    function void land_queue_read();
+      queue_read_value   = uncorrectable_queue;
+      queue_read_time    = slot_time();
+      queue_valid_unread = 0;
+      queue_more_unread  = 0;
+      apb_landed         = 1;
+    endfunction
+
+    // A write clears only what the last read returned: VALID with INPUT and OUTPUT, and MORE, each stay set where an
+    // event set them after that read
+    function void clear_queue();
+      if (!queue_valid_unread) begin
+        uncorrectable_queue[QUEUE_VALID] = 0;
+        uncorrectable_queue[12:8]        = 0;
+        uncorrectable_queue[4:0]         = 0;
+      end
+      if (!queue_more_unread)
+        uncorrectable_queue[QUEUE_MORE] = 0;
+    endfunction
+
     // ========================================================================
     // Register events
     // ========================================================================
@@ -953,7 +997,7 @@
         parity_high = (window_counter_events > COUNTER_MAX) ? COUNTER_MAX : window_counter_events;
       end
       else if (a == ADDRESS_UNCORRECTABLE_QUEUE)
-        uncorrectable_queue = 0;
+        clear_queue();
       else if (a >= ADDRESS_ECC_CORRECTED && a < ADDRESS_ECC_CORRECTED + 4 * BANKS) begin
         corrected_low[(a - ADDRESS_ECC_CORRECTED) / 4]  = 0;
         corrected_high[(a - ADDRESS_ECC_CORRECTED) / 4] = window_counter_events;
@@ -993,15 +1037,24 @@
         apb_values.push_back(value);
     endfunction
 
+    // A read of UNCORRECTABLE_QUEUE gives exactly the value of its own sampling cycle
     function bit apb_read_matches(bit [31:0] data);
+      if (exact_read())
+        return data == (apb_landed ? queue_read_value : uncorrectable_queue);
       foreach (apb_values[k])
         if (value_matches(apb_values[k], data))
           return 1;
       return 0;
     endfunction
 
+    function bit exact_read();
+      return apb_active && !apb_write && !apb_wiped && known && !in_reset() && apb_address == ADDRESS_UNCORRECTABLE_QUEUE;
+    endfunction
+
     function string apb_expected_text();
       string text;
+      if (exact_read())
+        return $sformatf("0x%08h", apb_landed ? queue_read_value : uncorrectable_queue);
       text = "";
       foreach (apb_values[k])
         text = {text, (k == 0) ? "" : " or ", value_text(apb_values[k])};
@@ -1018,9 +1071,12 @@
       apb_landed = 1;
     endfunction
 
+    // A read of UNCORRECTABLE_QUEUE that has not sampled in a cycle with an event samples after the last one
     function void apb_finish(bit effect);
       if (apb_active && apb_write && effect && !apb_wiped && !apb_landed && mapped(apb_address))
         apply_write(apb_address, apb_data);
+      if (effect && queue_read_open() && known && !in_reset())
+        land_queue_read();
       apb_active = 0;
       apb_values.delete();
     endfunction
@@ -1067,6 +1123,8 @@
       h = mix(h, parity_low + 65536 * parity_high);
       h = mix(h, uncorrectable_queue);
       h = mix(h, {queue_open_event_before, 32'(queue_clear_meets)});
+      h = mix(h, {queue_valid_unread, queue_more_unread, queue_read_value});
+      h = mix(h, queue_read_time);
       h = mix(h, {apb_active, apb_write, apb_landed, apb_wiped});
       h = mix(h, cell_stage[0][63:0] ^ cell_stage[1][63:0]);
       return h;
--- a/tb/scheduler_tb.sv
+++ b/tb/scheduler_tb.sv
@@ -91,6 +91,7 @@
   // Run selection and random numbers
   // ==========================================================================
   string           test_name    = "workload";
+  string           then_name    = "";
   int              seed         = 1;
   bit              trace        = 0;
   longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
@@ -409,6 +410,15 @@
         copy.land_queue_write();
         added.push_back(copy);
       end
+
+      // A read of UNCORRECTABLE_QUEUE decides what a later write clears, and the same holds for the cycle in which it
+      // samples: one candidate samples in each cycle with an event, ahead of it, and the model itself after the last.
+      if (models[m].queue_read_open() && models[m].queue_events_ahead() != 0) begin
+        scheduler_model copy;
+        copy = models[m].clone();
+        copy.land_queue_read();
+        added.push_back(copy);
+      end
     end
     foreach (added[k])
       models.push_back(added[k]);
@@ -534,7 +544,7 @@
         models = kept;
     end
     foreach (models[m])
-      models[m].apb_finish(apb_current.write && !error);
+      models[m].apb_finish(!error);
 
     apb_error_of[apb_completed]     = error;
     apb_data_of[apb_completed]      = data;
@@ -554,9 +564,9 @@
     if (apb_current.write && scheduler_model::eligibility_register(apb_current.address))
       fail($sformatf("bench: abandoned write to eligibility register 0x%03h", apb_current.address));
 
-    // An abandoned write may have reached the core: keep both outcomes
+    // An abandoned write, or read of UNCORRECTABLE_QUEUE, may have reached the core: keep both outcomes
     foreach (models[m]) begin
-      if (apb_current.write) begin
+      if (apb_current.write || (apb_current.address & 'hFFC) == ADDRESS_UNCORRECTABLE_QUEUE) begin
         scheduler_model copy;
         copy = models[m].clone();
         copy.apb_finish(1);
@@ -798,6 +808,10 @@
     wait_cycles(40);
     if (failed)
       return;
+    if (then_name != "") begin
+      $display("INFO run %s done, run %s follows after a core reset", test_name, then_name);
+      return;
+    end
     $display("INFO coverage: %s", models[0].coverage_text());
     $display("INFO APB transfers %0d, with apb_pslverr %0d, abandoned %0d, longest wait %0d cycles; most candidate models %0d",
              apb_transfers, apb_errors, apb_abandons, apb_longest, largest_models);
@@ -2074,6 +2088,16 @@
       fail("bench: no uncorrectable reads in several banks in one cycle");
   endtask
 
+  // A new capture of queue (31, 0), read back. Output 0 has no capacity in the ecc and queue_window runs.
+  task automatic reload_queue(output bit [31:0] data);
+    plant_error(31, 0);
+    send(31, 0, 0);
+    wait_input_idle(31);
+    apb_read(ADDRESS_UNCORRECTABLE_QUEUE, data);
+    if (!data[QUEUE_VALID])
+      fail($sformatf("UNCORRECTABLE_QUEUE mismatch: expected VALID after an uncorrectable read of queue (31,0), seen %08h", data));
+  endtask
+
   // Reads of planted double errors swept against a write: queue A at the given number of cycles after the write's
   // setup, queue B (and C, with three) one cycle later. Output j of each queue has no capacity in the ecc run.
   task automatic queue_write_trial(int offset, bit three, int address, output int queues[$], output bit met,
@@ -2111,12 +2135,13 @@
         met = 0;
   endtask
 
-  // A write that lands in the cycle of an event clears the old contents and then loads the event. Two reads in
+  // A write that lands in the cycle of an event clears first and then takes the event. The register holds a capture
+  // that has been read, so the write clears VALID but keeps the MORE that A's read sets after it. Two reads in
   // consecutive cycles, banks A then B, make that landing visible: landing earlier gives A's queue with MORE, landing
-  // later 0, and only landing with B's read gives B's queue without MORE. The reads are swept over the transfer one
-  // cycle at a time. The model keeps one candidate per landing cycle, and the case has occurred when every candidate
-  // left after the read back is the one whose write landed in B's cycle. At that offset a third bank then reads in
-  // B's cycle too, which must set MORE.
+  // later MORE alone, and only landing with B's read gives B's queue with MORE. The reads are swept over the transfer
+  // one cycle at a time. The model keeps one candidate per landing cycle, and the case has occurred when every
+  // candidate left after the read back is the one whose write landed in B's cycle. At that offset a third bank then
+  // reads in B's cycle too, and B and C load the lowest of their queues.
   // The read back alone cannot tell this landing from a write that lands one cycle earlier and wrongly wins over A's
   // read, or from a register that loads one cycle late. The writes are therefore pinned with counters, which land in
   // the same cycle at the same offset and whose writes win: ECC_UNCORRECTABLE counts one cycle after
@@ -2130,15 +2155,18 @@
     bit [31:0] data;
     found_pair  = -1;
     found_three = -1;
+    apb_read(ADDRESS_UNCORRECTABLE_QUEUE, data);
     for (int offset = 0; offset < 32; offset++) begin
       for (int three = 0; three < 2; three++) begin
         bit [31:0] expected;
         int        lowest;
         if (three && found_pair != offset)
           break;
+        if (!data[QUEUE_VALID])
+          reload_queue(data);
         queue_write_trial(offset, three, ADDRESS_UNCORRECTABLE_QUEUE, queues, met, data);
         lowest = (three && queues[4] < queues[2]) ? 4 : 2;
-        expected = queue_word(queues[lowest], queues[lowest+1], three);
+        expected = queue_word(queues[lowest], queues[lowest+1], 1);
         if (met) begin
           if (data !== expected)
             fail($sformatf("UNCORRECTABLE_QUEUE mismatch: a write in the cycle of a read of bank %0d expected %08h seen %08h",
@@ -2157,17 +2185,251 @@
     if (found_pair < 0 || found_three < 0)
       fail($sformatf("bench: no write of UNCORRECTABLE_QUEUE landed in the cycle of an uncorrectable read (one bank %0d, two banks %0d)",
                      found_pair, found_three));
+    pin_queue_write(found_pair);
+  endtask
+
+  task automatic pin_queue_write(int offset);
+    int        queues[$];
+    bit        met;
+    bit [31:0] data;
     for (int k = 0; k < 2; k++) begin
       int bank;
-      bank = (4 * ((found_pair + 3 * k) % BANKS)) / BANK_INPUTS;
-      queue_write_trial(found_pair, 0, ADDRESS_ECC_UNCORRECTABLE + 4 * bank, queues, met, data);
+      bank = (4 * ((offset + 3 * k) % BANKS)) / BANK_INPUTS;
+      queue_write_trial(offset, 0, ADDRESS_ECC_UNCORRECTABLE + 4 * bank, queues, met, data);
       expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * bank, '1, k,
                       $sformatf("ECC_UNCORRECTABLE[%0d] written at the offset (%0d) where a write of UNCORRECTABLE_QUEUE landed with bank %0d's read (%0s)",
-                                bank, found_pair, queues[2] / BANK_INPUTS,
+                                bank, offset, queues[2] / BANK_INPUTS,
                                 k ? "B's read counts one cycle after the landing" : "A's read counts in the landing cycle and is lost"));
     end
     $display("INFO ECC_UNCORRECTABLE written at offset %0d loses the first read and keeps the second: writes land in the second read's cycle",
-             found_pair);
+             offset);
+  endtask
+
+  // ==========================================================================
+  // Run queue_window
+  // ==========================================================================
+  // From the ECO of release 1.5 a write of UNCORRECTABLE_QUEUE clears only what the last read returned. Events are
+  // placed between a read and the write that clears it, and every expected value here follows from the queues
+  // alone. No output has capacity in this run, so a count changes only by the bench's own messages.
+  task automatic capture(int input_index, int output_index);
+    int events;
+    plant_error(input_index, output_index);
+    events = models[0].queue_events;
+    send(input_index, output_index, 0);
+    wait_input_idle(input_index);
+    if (models[0].queue_events != events + 1)
+      fail($sformatf("bench: the zero increment of queue (%0d,%0d) made %0d uncorrectable reads in the model",
+                     input_index, output_index, models[0].queue_events - events));
+  endtask
+
+  task automatic write_queue();
+    apb_write(ADDRESS_UNCORRECTABLE_QUEUE, random32());
+  endtask
+
+  // A write leaves what the events after the last read set. The read that shows it marks it, so the next write
+  // clears it.
+  task automatic expect_write_leaves(bit [31:0] expected, string what);
+    write_queue();
+    expect_queue(expected, {"after a write, ", what});
+    write_queue();
+    expect_queue(0, {"after a further read and write, ", what});
+  endtask
+
+  // Two uncorrectable reads in one cycle, banks of inputs a and b, after a read of 0
+  task automatic capture_two_banks(int a, int a_output, int b, int b_output);
+    int multi;
+    plant_error(a, a_output);
+    plant_error(b, b_output);
+    next_slot_cycle(0);
+    multi = models[0].queue_multi_events;
+    send(a, a_output, 0);
+    send(b, b_output, 0);
+    wait_input_idle(a);
+    wait_input_idle(b);
+    if (models[0].queue_multi_events != multi + 1)
+      fail("bench: the uncorrectable reads of two banks did not fall in one cycle in the model");
+  endtask
+
+  // A read swept against an uncorrectable read one cycle at a time, from a register that reads 0. An event ahead of
+  // the read's sampling cycle is in the value read, and the write clears it. An event in that cycle or later is not,
+  // and the write leaves it. The first offset that reads 0 puts the event in the read's own cycle, because the
+  // offset before it put the event one cycle earlier and the read saw it.
+  task automatic check_queue_read_window();
+    int first_delay;
+    int boundary;
+    first_delay = 0;
+    boundary    = -1;
+    for (int offset = 0; offset < 24 && (boundary < 0 || offset <= boundary + 1); offset++) begin
+      int        queue_input;
+      int        queue_output;
+      int        setup_time;
+      int        delay;
+      bit [31:0] captured;
+      bit [31:0] read_data;
+      bit [31:0] after;
+      bit        in_cycle;
+      queue_input  = 4 * (offset % BANKS) + offset % 4;
+      queue_output = 8 + (3 * offset) % 16;
+      captured     = queue_word(queue_input, queue_output, 0);
+      plant_error(queue_input, queue_output);
+      wait_cycles(SLOT_CYCLES);
+      fork
+        apb_read(ADDRESS_UNCORRECTABLE_QUEUE, read_data);
+        begin
+          @(apb_setup_event);
+          setup_time = models[0].slot_time();
+          wait_cycles(offset);
+          send(queue_input, queue_output, 0);
+        end
+      join
+      wait_input_idle(queue_input);
+      in_cycle = 1;
+      foreach (models[m])
+        if (models[m].queue_read_time != models[m].last_queue_event_time)
+          in_cycle = 0;
+
+      // The event moves one cycle an offset
+      delay = models[0].last_queue_event_time - setup_time;
+      if (offset == 0)
+        first_delay = delay;
+      else if (delay != first_delay + offset)
+        fail($sformatf("bench: the uncorrectable read of offset %0d came %0d cycles after the read's setup, expected %0d",
+                       offset, delay, first_delay + offset));
+
+      write_queue();
+      apb_read(ADDRESS_UNCORRECTABLE_QUEUE, after);
+      if (read_data === captured) begin
+        if (boundary >= 0)
+          fail($sformatf("UNCORRECTABLE_QUEUE mismatch: a read returned an event %0d cycles after its setup, but not one %0d cycles after",
+                         delay, first_delay + boundary));
+        if (after !== 0)
+          fail($sformatf("UNCORRECTABLE_QUEUE mismatch: after a write that follows a read of the capture expected 0 seen %08h", after));
+      end
+      else if (read_data === 0) begin
+        if (boundary < 0) begin
+          boundary = offset;
+          expect_step(in_cycle, "a candidate read did not sample in the cycle of the uncorrectable read");
+        end
+        if (after !== captured)
+          fail($sformatf("UNCORRECTABLE_QUEUE mismatch: an uncorrectable read %0s the read's sampling cycle, after the write expected %08h seen %08h",
+                         offset == boundary ? "in" : "after", captured, after));
+        write_queue();
+        expect_queue(0, "after a further read and write, an event in the cycle of a read");
+      end
+      else begin
+        fail($sformatf("UNCORRECTABLE_QUEUE mismatch: a read around an uncorrectable read of queue (%0d,%0d) expected 0 or %08h seen %08h",
+                       queue_input, queue_output, captured, read_data));
+      end
+    end
+    if (boundary <= 0)
+      fail($sformatf("bench: the read window sweep found no read that returned an event of the cycle before it (first read of 0 at offset %0d)",
+                     boundary));
+    close_case("an uncorrectable read in the sampling cycle of a read");
+    $display("INFO read of UNCORRECTABLE_QUEUE in the cycle of an uncorrectable read %0d cycles after its setup: the write leaves the event",
+             first_delay + boundary);
+  endtask
+
+  // A write swept against reads of banks A and B in consecutive cycles, each trial after a read of a capture. In
+  // order of offset the read back gives MORE alone while both reads come before the write, B's queue with MORE at
+  // exactly one offset, where the write lands in B's cycle, and A's queue with MORE from there on.
+  task automatic check_queue_write_window();
+    int        found;
+    int        order;
+    bit [31:0] data;
+    found = -1;
+    order = 2;
+    apb_read(ADDRESS_UNCORRECTABLE_QUEUE, data);
+    for (int offset = 0; offset < 24 && order > 0; offset++) begin
+      int queues[$];
+      bit met;
+      int seen;
+      if (!data[QUEUE_VALID])
+        reload_queue(data);
+      queue_write_trial(offset, 0, ADDRESS_UNCORRECTABLE_QUEUE, queues, met, data);
+      if (data === 32'h4000_0000)
+        seen = 2;
+      else if (data === queue_word(queues[2], queues[3], 1))
+        seen = 1;
+      else if (data === queue_word(queues[0], queues[1], 1))
+        seen = 0;
+      else
+        fail($sformatf("UNCORRECTABLE_QUEUE mismatch: a write around reads of queues (%0d,%0d) and (%0d,%0d) expected %08h, %08h or %08h seen %08h",
+                       queues[0], queues[1], queues[2], queues[3], 32'h4000_0000, queue_word(queues[2], queues[3], 1),
+                       queue_word(queues[0], queues[1], 1), data));
+      if (seen > order || (seen == 1 && found >= 0) || (seen == 0 && found < 0))
+        fail($sformatf("UNCORRECTABLE_QUEUE mismatch: read back %08h at offset %0d out of order (write in B's cycle at offset %0d)",
+                       data, offset, found));
+      if (seen == 1) begin
+        found = offset;
+        expect_step(met, "the model did not land the write in B's cycle");
+        $display("INFO write of UNCORRECTABLE_QUEUE in the cycle of bank %0d's read, after bank %0d's (reads %0d cycles after the setup): %08h",
+                 queues[2] / BANK_INPUTS, queues[0] / BANK_INPUTS, offset, data);
+      end
+      order = seen;
+    end
+    if (found < 0 || order != 0)
+      fail($sformatf("bench: the write window sweep did not reach a write ahead of both reads (write in B's cycle at offset %0d)", found));
+    close_case("a write in the cycle of an uncorrectable read");
+    pin_queue_write(found);
+  endtask
+
+  task automatic run_queue_window();
+    start_up();
+
+    // No read since the reset
+    capture(3, 17);
+    expect_write_leaves(queue_word(3, 17, 0), "an event with no read before it");
+
+    // Read of VALID at 0, then an event loads the queue
+    capture(9, 30);
+    expect_write_leaves(queue_word(9, 30, 0), "an event after a read of 0");
+    capture_two_banks(22, 11, 14, 5);
+    expect_write_leaves(queue_word(14, 5, 1), "events of two banks in one cycle after a read of 0");
+
+    // Read of VALID at 1, then an event sets MORE. MORE is read apart from VALID.
+    capture(5, 28);
+    expect_queue(queue_word(5, 28, 0), "a capture before the read");
+    capture(27, 2);
+    write_queue();
+    expect_queue(32'h4000_0000, "after a write, MORE set after a read of VALID");
+    capture(16, 9);
+    write_queue();
+    expect_queue(queue_word(16, 9, 0), "after a write, a queue loaded after a read of MORE alone");
+    write_queue();
+    expect_queue(0, "after a further read and write, a queue loaded after a read of MORE alone");
+
+    // MORE already set when read, then a further event
+    capture(12, 21);
+    capture(30, 14);
+    expect_queue(queue_word(12, 21, 1), "a capture with MORE before the read");
+    capture(1, 25);
+    expect_write_leaves(32'h4000_0000, "MORE set again after a read that returned it");
+
+    // A write does not mark what it leaves
+    capture(20, 7);
+    capture(8, 19);
+    expect_queue(queue_word(20, 7, 1), "a capture with MORE before the read");
+    capture(25, 4);
+    write_queue();
+    capture(18, 23);
+    write_queue();
+    expect_queue(queue_word(18, 23, 1), "after two writes, MORE set before the first and a queue loaded between them");
+    write_queue();
+    expect_queue(0, "after a further read and write, two writes with an event between them");
+
+    // Nothing arrives between the read and the write
+    capture(10, 26);
+    capture(29, 1);
+    expect_queue(queue_word(10, 26, 1), "a capture with MORE before the read");
+    write_queue();
+    expect_queue(0, "after a write with no event since the read");
+
+    // Events in the read's cycle and in the write's cycle
+    check_queue_read_window();
+    check_queue_write_window();
+    $display("INFO UNCORRECTABLE_QUEUE: %0d cycles with uncorrectable reads, %0d of them in several banks, MORE set %0d times",
+             models[0].queue_events, models[0].queue_multi_events, models[0].queue_more_sets);
+    finish_run();
   endtask
 
   // ==========================================================================
@@ -2781,8 +3043,23 @@
     for (int k = 0; k < 8; k++)
       void'(random32());
     models[0].trace = trace;
+    void'($value$plusargs("then=%s", then_name));
     $display("INFO run %s, seed %0d, queue depth %0d, core_clk period %0.3f ns", test_name, seed, QUEUE_DEPTH, core_period);
-    case (test_name)
+    run_named(test_name);
+
+    // A second run in the same simulation, from a core reset, where the
+    // bench's run list is full
+    if (then_name != "") begin
+      test_name = then_name;
+      then_name = "";
+      core_reset(64);
+      $display("INFO run %s", test_name);
+      run_named(test_name);
+    end
+  end
+
+  task automatic run_named(string name);
+    case (name)
       "workload":       run_workload();
       "latency":        run_latency();
       "random":         run_random();
@@ -2791,12 +3068,13 @@
       "ecc":            run_ecc();
       "parity":         run_parity();
       "apb":            run_apb();
+      "queue_window":   run_queue_window();
       "resets":         run_resets();
       "reset_transfer": run_reset_transfer();
       "random_start":   run_random_start();
-      default:          fail($sformatf("bench: unknown run %s", test_name));
+      default:          fail($sformatf("bench: unknown run %s", name));
     endcase
-  end
+  endtask
 
   initial begin
     #(40000.0);
