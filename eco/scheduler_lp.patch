--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -65,6 +65,7 @@
   logic        inject_clock;
   logic [2:0]  inject_bank;
   logic [31:0] capacity_clock;
+  logic        counter_clock;
 
   logic [31:0] parity_error_registered;
   logic [7:0]  corrected_registered;
@@ -379,8 +380,19 @@
     end
   end
 
+  // The counters of all banks share one gate. A gate for each bank would put
+  // the elements of one array on eight clocks, which some RTL readers then
+  // keep as a memory.
+  clock_gate u_counter_gate (
+    .clock       (clock),
+    .enable      (reset || (write_strobe && (select_corrected || select_uncorrectable)) ||
+                  (|corrected_registered) || (|uncorrectable_registered)),
+    .test_enable (test_enable),
+    .gated_clock (counter_clock)
+  );
+
   for (genvar b = 0; b < 8; b++) begin : g_bank_counters
-    always_ff @(posedge clock) begin
+    always_ff @(posedge counter_clock) begin
       if (reset) begin
         corrected_count[b] <= '0;
       end else if (write_strobe && select_corrected && access_address[2:0] == b) begin
@@ -390,7 +402,7 @@
       end
     end
 
-    always_ff @(posedge clock) begin
+    always_ff @(posedge counter_clock) begin
       if (reset) begin
         uncorrectable_count[b] <= '0;
       end else if (write_strobe && select_uncorrectable && access_address[2:0] == b) begin
--- a/rtl/counter_bank.sv
+++ b/rtl/counter_bank.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic            clock,
   input  logic            reset,
+  input  logic            test_enable,
   input  logic            slot_end,
   input  logic [3:0]      message_valid,
   input  logic [4*5-1:0]  message_output,
@@ -103,6 +104,10 @@
   logic [63:0]                  memory_write_data;
   logic [63:0]                  memory_write_mask;
 
+  logic                         decode_clock;
+  logic                         add_clock;
+  logic                         write_clock;
+
   // ==========================================================================
   // Initialization
   // ==========================================================================
@@ -127,6 +132,7 @@
   ) u_update_queue (
     .clock             (clock),
     .reset             (reset),
+    .test_enable       (test_enable),
     .enable            (initialized),
     .message_valid     (message_valid),
     .message_output    (message_output),
@@ -224,7 +230,14 @@
     end
   end
 
-  always_ff @(posedge clock) begin
+  clock_gate u_decode_clock_gate (
+    .clock       (clock),
+    .enable      (issue_valid),
+    .test_enable (test_enable),
+    .gated_clock (decode_clock)
+  );
+
+  always_ff @(posedge decode_clock) begin
     decode_index     <= issue_index;
     decode_decrement <= issue_decrement;
     decode_delta     <= issue_delta;
@@ -257,7 +270,14 @@
   end
 
   // Forwarding of the next cycle is decided here against S2.
-  always_ff @(posedge clock) begin
+  clock_gate u_add_clock_gate (
+    .clock       (clock),
+    .enable      (decode_valid),
+    .test_enable (test_enable),
+    .gated_clock (add_clock)
+  );
+
+  always_ff @(posedge add_clock) begin
     add_index         <= decode_index;
     add_decrement     <= decode_decrement;
     add_delta         <= decode_delta;
@@ -305,8 +325,16 @@
     end
   end
 
-  // Initialization writes this codeword, which is zero while no operation is in flight.
-  always_ff @(posedge clock) begin
+  // Initialization writes this codeword. The gate opens in reset, when no
+  // operation is in flight, so that the codeword is zero when reset ends.
+  clock_gate u_write_clock_gate (
+    .clock       (clock),
+    .enable      (add_valid | reset),
+    .test_enable (test_enable),
+    .gated_clock (write_clock)
+  );
+
+  always_ff @(posedge write_clock) begin
     write_index   <= add_index;
     write_count   <= new_count;
     write_check   <= new_check;
--- a/rtl/egress_credit.sv
+++ b/rtl/egress_credit.sv
@@ -5,6 +5,7 @@
 module egress_credit (
   input  logic             clock,
   input  logic             reset,
+  input  logic             test_enable,
   input  logic [3:0]       slot_cycle,
   input  logic [127:0]     credit_return,
   input  logic [31:0]      output_enable,
@@ -20,6 +21,7 @@
   logic [31:0]      return_excess;
   logic             grant_cycle;
   logic             sample_cycle;
+  logic             count_clock;
 
   assign grant_cycle  = slot_cycle == 4'd8;
   assign sample_cycle = slot_cycle == 4'd15;
@@ -46,12 +48,26 @@
     assign outstanding_next[8*j +: 8] = return_excess[j] ? 8'd0 : remaining;
   end
 
+  // A count moves only at a grant or a credit return
+  clock_gate u_count_clock_gate (
+    .clock       (clock),
+    .enable      (reset | (grant_cycle & (|out_matched)) | (|credit_registered)),
+    .test_enable (test_enable),
+    .gated_clock (count_clock)
+  );
+
+  always_ff @(posedge count_clock) begin
+    if (reset) begin
+      outstanding <= '0;
+    end else begin
+      outstanding <= outstanding_next;
+    end
+  end
+
   always_ff @(posedge clock) begin
     if (reset) begin
-      outstanding      <= '0;
       credit_underflow <= 1'b0;
     end else begin
-      outstanding      <= outstanding_next;
       credit_underflow <= |return_excess;
     end
   end
--- a/rtl/matcher.sv
+++ b/rtl/matcher.sv
@@ -136,13 +136,22 @@
   // Matched state
   // ==========================================================================
 
-  always_ff @(posedge clock) begin
+  logic match_clock;
+
+  clock_gate u_match_clock_gate (
+    .clock       (clock),
+    .enable      (accept_step | slot_end | reset),
+    .test_enable (test_enable),
+    .gated_clock (match_clock)
+  );
+
+  always_ff @(posedge match_clock) begin
     if (reset || slot_end) begin
       in_matched   <= '0;
       out_matched  <= '0;
       match_output <= '0;
       match_last   <= '0;
-    end else if (accept_step) begin
+    end else begin
       in_matched  <= in_matched | accept_any;
       out_matched <= out_matched | out_accepted;
       for (int i = 0; i < 32; i++) begin
@@ -162,6 +171,7 @@
   logic [31:0]     out_first;
   logic [32*5-1:0] grant_pointer_next;
   logic [32*5-1:0] column_next;
+  logic            first_clock;
   logic            pointer_clock;
 
   // Input after the one granted by each output
@@ -176,12 +186,19 @@
   end
 
   // Matches of iteration 1
-  always_ff @(posedge clock) begin
+  clock_gate u_first_clock_gate (
+    .clock       (clock),
+    .enable      (first_accept_step | reset),
+    .test_enable (test_enable),
+    .gated_clock (first_clock)
+  );
+
+  always_ff @(posedge first_clock) begin
     if (reset) begin
       in_first           <= '0;
       out_first          <= '0;
       grant_pointer_next <= '0;
-    end else if (first_accept_step) begin
+    end else begin
       in_first           <= accept_any;
       out_first          <= out_accepted;
       grant_pointer_next <= column_next;
--- a/rtl/request_ingress.sv
+++ b/rtl/request_ingress.sv
@@ -5,6 +5,7 @@
 module request_ingress (
   input  logic        clock,
   input  logic        reset,
+  input  logic        test_enable,
   input  logic        port_enable,
   input  logic        slot_end,
   input  logic        req_valid,
@@ -22,6 +23,7 @@
   logic [23:0] port_data;
   logic        parity_good;
   logic        capture;
+  logic        port_clock;
 
   // Handshake
   assign req_ready = port_enable & ~reset & ~holding & ~sent;
@@ -29,10 +31,15 @@
 
   // Port register
   // Data needs no reset, because holding qualifies it.
-  always_ff @(posedge clock) begin
-    if (capture) begin
-      port_data <= req_data;
-    end
+  clock_gate u_port_clock_gate (
+    .clock       (clock),
+    .enable      (capture),
+    .test_enable (test_enable),
+    .gated_clock (port_clock)
+  );
+
+  always_ff @(posedge port_clock) begin
+    port_data <= req_data;
   end
 
   // Parity check on the held message
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -163,6 +163,7 @@
     request_ingress u_ingress (
       .clock             (core_clk),
       .reset             (core_reset),
+      .test_enable       (scan_en),
       .port_enable       (port_enable),
       .slot_end          (slot_end),
       .req_valid         (req_valid[i]),
@@ -186,6 +187,7 @@
     ) u_bank (
       .clock                (core_clk),
       .reset                (core_reset),
+      .test_enable          (scan_en),
       .slot_end             (slot_end),
       .message_valid        (message_valid[4*b +: 4]),
       .message_output       (message_output[20*b +: 20]),
@@ -253,6 +255,7 @@
   egress_credit u_egress_credit (
     .clock            (core_clk),
     .reset            (core_reset),
+    .test_enable      (scan_en),
     .slot_cycle       (slot_cycle),
     .credit_return    (credit_return),
     .output_enable    (output_enable),
--- a/rtl/update_queue.sv
+++ b/rtl/update_queue.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                         clock,
   input  logic                         reset,
+  input  logic                         test_enable,
   input  logic                         enable,
   input  logic [3:0]                   message_valid,
   input  logic [4*5-1:0]               message_output,
@@ -42,6 +43,7 @@
   logic [QUEUE_DEPTH-1:0]       next_valid;
   logic [QUEUE_DEPTH-1:0][6:0]  next_index;
   logic [QUEUE_DEPTH-1:0][23:0] next_delta;
+  logic                         entry_clock;
 
   // ==========================================================================
   // Take
@@ -158,7 +160,16 @@
   end
 
   // Index and delta need no reset, because entry_valid qualifies them.
-  always_ff @(posedge clock) begin
+  // They change only by an issue, which needs a valid entry, or by a take,
+  // which needs a waiting message, so the gate opens for either.
+  clock_gate u_entry_clock_gate (
+    .clock       (clock),
+    .enable      ((|entry_valid) | (|message_valid)),
+    .test_enable (test_enable),
+    .gated_clock (entry_clock)
+  );
+
+  always_ff @(posedge entry_clock) begin
     entry_index <= next_index;
     entry_delta <= next_delta;
   end
