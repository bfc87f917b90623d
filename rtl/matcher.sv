// ============================================================================
// matcher.sv : four grant and accept iterations per slot
// ============================================================================

module matcher (
  input  logic            clock,
  input  logic            reset,
  input  logic            test_enable,
  input  logic [3:0]      slot_cycle,
  input  logic [1023:0]   request,
  input  logic [1023:0]   last,
  input  logic [31:0]     out_eligible,
  input  logic [31:0]     input_enable,
  output logic [31:0]     in_matched,
  output logic [32*5-1:0] match_output,
  output logic [31:0]     match_last,
  output logic [31:0]     out_matched
);

  function automatic logic [4:0] one_hot_index(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int k = 0; k < 32; k++) begin
      index = index | (one_hot[k] ? 5'(k) : 5'd0);
    end
    return index;
  endfunction

  // ==========================================================================
  // Slot steps
  // ==========================================================================

  logic grant_step;
  logic accept_step;
  logic first_accept_step;
  logic pointer_cycle;
  logic slot_end;

  assign grant_step        = !slot_cycle[3] && !slot_cycle[0];
  assign accept_step       = !slot_cycle[3] && slot_cycle[0];
  assign first_accept_step = slot_cycle == 4'd1;
  assign pointer_cycle     = slot_cycle == 4'd8;
  assign slot_end          = slot_cycle == 4'd15;

  // ==========================================================================
  // Eligibility
  // ==========================================================================

  logic [31:0] in_eligible;
  logic [31:0] in_available;
  logic [31:0] out_available;

  always_ff @(posedge clock) begin
    if (reset) begin
      in_eligible <= '0;
    end else if (slot_end) begin
      in_eligible <= input_enable;
    end
  end

  // Reset enters through the input mask, so the grant registers, which load
  // from the arbiters without a reset term, are 0 after any reset cycle.
  assign in_available  = in_eligible & ~in_matched & {32{!reset}};
  assign out_available = out_eligible & ~out_matched;

  // ==========================================================================
  // Grant step
  // ==========================================================================
  // The grants are kept one-hot in matrix order, bit 32i+j for output j
  // granting input i, so that row i is the request vector of the accept
  // arbiter of input i without further logic.

  logic [1023:0]   grant_pick;
  logic [1023:0]   granted;
  logic [32*5-1:0] grant_pointer;
  logic            grant_clock;

  for (genvar j = 0; j < 32; j++) begin : g_grant
    logic [31:0] column_request;
    logic [31:0] column_grant;

    for (genvar i = 0; i < 32; i++) begin : g_input
      assign column_request[i]  = request[32*i+j] & in_available[i] & out_available[j];
      assign grant_pick[32*i+j] = column_grant[i];
    end

    round_robin_arbiter u_arbiter (
      .request (column_request),
      .pointer (grant_pointer[5*j +: 5]),
      .grant   (column_grant)
    );
  end

  clock_gate u_grant_clock_gate (
    .clock       (clock),
    .enable      (grant_step | reset),
    .test_enable (test_enable),
    .gated_clock (grant_clock)
  );

  always_ff @(posedge grant_clock) begin
    granted <= grant_pick;
  end

  // ==========================================================================
  // Accept step
  // ==========================================================================

  logic [1023:0]   accept;
  logic [32*5-1:0] accept_index;
  logic [32*5-1:0] accept_pointer;
  logic [31:0]     accept_any;
  logic [31:0]     accept_last;
  logic [31:0]     out_accepted;

  for (genvar i = 0; i < 32; i++) begin : g_accept
    round_robin_arbiter u_arbiter (
      .request (granted[32*i +: 32]),
      .pointer (accept_pointer[5*i +: 5]),
      .grant   (accept[32*i +: 32])
    );

    assign accept_index[5*i +: 5] = one_hot_index(accept[32*i +: 32]);
    assign accept_any[i]          = |granted[32*i +: 32];
    assign accept_last[i]         = |(accept[32*i +: 32] & last[32*i +: 32]);
  end

  always_comb begin
    out_accepted = '0;
    for (int i = 0; i < 32; i++) begin
      out_accepted = out_accepted | accept[32*i +: 32];
    end
  end

  // ==========================================================================
  // Matched state
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset || slot_end) begin
      in_matched   <= '0;
      out_matched  <= '0;
      match_output <= '0;
      match_last   <= '0;
    end else if (accept_step) begin
      in_matched  <= in_matched | accept_any;
      out_matched <= out_matched | out_accepted;
      for (int i = 0; i < 32; i++) begin
        if (accept_any[i]) begin
          match_output[5*i +: 5] <= accept_index[5*i +: 5];
          match_last[i]          <= accept_last[i];
        end
      end
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [31:0]     in_first;
  logic [31:0]     out_first;
  logic [32*5-1:0] grant_pointer_next;
  logic [32*5-1:0] column_next;
  logic            pointer_clock;

  // Input after the one granted by each output
  for (genvar j = 0; j < 32; j++) begin : g_column_next
    logic [31:0] column_rotated;

    for (genvar i = 0; i < 32; i++) begin : g_input
      assign column_rotated[(i+1)%32] = granted[32*i+j];
    end

    assign column_next[5*j +: 5] = one_hot_index(column_rotated);
  end

  // Matches of iteration 1
  always_ff @(posedge clock) begin
    if (reset) begin
      in_first           <= '0;
      out_first          <= '0;
      grant_pointer_next <= '0;
    end else if (first_accept_step) begin
      in_first           <= accept_any;
      out_first          <= out_accepted;
      grant_pointer_next <= column_next;
    end
  end

  clock_gate u_pointer_clock_gate (
    .clock       (clock),
    .enable      (pointer_cycle | reset),
    .test_enable (test_enable),
    .gated_clock (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (reset) begin
      grant_pointer  <= '0;
      accept_pointer <= '0;
    end else if (pointer_cycle) begin
      for (int k = 0; k < 32; k++) begin
        if (out_first[k]) begin
          grant_pointer[5*k +: 5] <= grant_pointer_next[5*k +: 5];
        end
        if (in_first[k]) begin
          accept_pointer[5*k +: 5] <= match_output[5*k +: 5] + 5'd1;
        end
      end
    end
  end

endmodule
