diff -ru a/tb/scheduler_tb.sv b/tb/scheduler_tb.sv
--- a/tb/scheduler_tb.sv
+++ b/tb/scheduler_tb.sv
@@ -34,6 +34,32 @@
     end
   end
 
+  // Rising core_clk edges, in ps
+  int     core_rises     = 0;
+  longint core_rise_ps   = 0;
+  longint core_period_ps = 0;
+
+  // The time is copied to a variable before it is scaled, because in a product Verilator truncates $realtime to
+  // whole ns
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  always @(posedge core_clk) begin
+    longint rise_ps;
+    rise_ps        = now_ps();
+    core_period_ps = rise_ps - core_rise_ps;
+    core_rise_ps   = rise_ps;
+    core_rises++;
+  end
+
+  // Number of the first rising core_clk edge after a later time in ps
+  function automatic int core_rise_after(longint time_ps);
+    return core_rises + int'((time_ps - core_rise_ps) / core_period_ps) + 1;
+  endfunction
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -1051,6 +1077,11 @@
     excess = returned > outstanding + 1;
     credit_delay[output_index] = -1;
     apb_write(ADDRESS_CAPACITY + 4 * output_index, capacity);
+
+    // The message is handshaken at s = 4, so its count is visible from s = 10 and first matched in iteration 1 of
+    // the next slot. One handshaken at s = 15 or 0 would be matched by the accept step of s = 7, after the check below
+    // has looked, and the output would then stay full. The phase of the APB write moves with the clock ratio.
+    next_slot_cycle(4);
     send(input_index, output_index, outstanding + 1 + capacity - result + 1);
 
     // s = 7 of the slot whose grant edge finds the planned count
@@ -1778,15 +1809,24 @@
 
   // Output 24+b has no capacity in this run, so queue (4b+2, 24+b) changes only by its own messages. The
   // first is written with the injected error and the zero increment after it reads the corrupted word.
+  // The zero increment waits until that write has completed. Sent with the first, it is handshaken in the next
+  // slot, and after a first message handshaken at s = 14 or 15 it takes the count forwarded from S3 and reads no
+  // SRAM copy. That phase follows the APB write, so it moves with the clock ratio.
   task automatic count_error(int bank, bit double_error);
     int input_index;
-    input_index = BANK_INPUTS * bank + 2;
+    int output_index;
+    input_index  = BANK_INPUTS * bank + 2;
+    output_index = 24 + bank;
     while (models[0].ecc_inject[ECC_ARM])
       @(cycle_done);
     wait_input_idle(input_index);
     apb_write(ADDRESS_ECC_INJECT, 32'h0000_0100 | double_error << ECC_DOUBLE | bank);
-    send(input_index, 24 + bank, 1 + random_below('h3FFFF));
-    send(input_index, 24 + bank, 0);
+    send(input_index, output_index, 1 + random_below('h3FFFF));
+    wait_input_idle(input_index);
+    if (models[0].stored_error[input_index][output_index] != 1 + double_error || models[0].ecc_inject[ECC_ARM])
+      fail($sformatf("bench: no %0s error injected in queue (%0d,%0d)", double_error ? "double" : "single", input_index,
+                     output_index));
+    send(input_index, output_index, 0);
   endtask
 
   task automatic expect_counters(int parity, int corrected[BANKS], int uncorrectable[BANKS], string what);
@@ -1926,6 +1966,10 @@
         count_error(b, pass);
     for (int b = 0; b < BANKS; b++)
       wait_input_idle(BANK_INPUTS * b + 2);
+    for (int b = 0; b < BANKS; b++)
+      if (models[0].corrected_low[b] != corrected[b] || models[0].uncorrectable_low[b] != uncorrectable[b])
+        fail($sformatf("bench: bank %0d made %0d corrected and %0d uncorrectable reads in the model, expected %0d and %0d",
+                       b, models[0].corrected_low[b], models[0].uncorrectable_low[b], corrected[b], uncorrectable[b]));
 
     // Writes elsewhere leave every counter alone
     apb_write(ADDRESS_INPUT_ENABLE, 32'hFFFF_FFFF);
@@ -2074,8 +2118,11 @@
       fail("bench: no uncorrectable reads in several banks in one cycle");
   endtask
 
-  // Reads of planted double errors swept against a write: queue A at the given number of cycles after the write's
-  // setup, queue B (and C, with three) one cycle later. Output j of each queue has no capacity in the ecc run.
+  // Reads of planted double errors swept against a write: queue A at the given offset in cycles, queue B (and C, with
+  // three) one cycle later. Output j of each queue has no capacity in the ecc run.
+  // The offset counts from a rising core_clk edge a fixed number of edges before the one that samples the request,
+  // which leaves the APB side at the second rising apb_clk edge after the setup. Counted from the setup itself, the
+  // landing moves by one cycle with the phase of the two clocks, and the sweep can step over it.
   task automatic queue_write_trial(int offset, bit three, int address, output int queues[$], output bit met,
                                    output bit [31:0] data);
     bit error;
@@ -2092,8 +2139,12 @@
     fork
       apb_access(1, address, random32(), error, data, abandoned);
       begin
+        longint launch_ps;
+        int     first_rise;
+        launch_ps = longint'(1.5 * APB_PERIOD * 1000.0);
         @(apb_setup_event);
-        wait_cycles(offset);
+        first_rise = core_rise_after(now_ps() + launch_ps) - int'(launch_ps / core_period_ps);
+        wait (core_rises >= first_rise + offset);
         send(queues[0], queues[1], 0);
         wait_cycles(1);
         for (int k = 2; k < queues.size(); k += 2)
