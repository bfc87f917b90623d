// ============================================================================
// round_robin_arbiter.sv : 32-way round-robin pick by parallel prefix
// ============================================================================

module round_robin_arbiter (
  input  logic [31:0] request,
  input  logic [4:0]  pointer,
  output logic [31:0] grant
);

  // ==========================================================================
  // Prefix scan
  // ==========================================================================
  // Position k generates when it requests and propagates unless k is the
  // pointer, where the scan starts afresh. The spans combine with the
  // associative carry operator of "Boolean algebra, Boolean functions and
  // circuits", section "The adder", here in the Sklansky form of depth 5.
  // Level l holds at position k the span from k down to the start of its
  // aligned block of 2^l positions.

  logic [5:0][31:0] span_generate;
  logic [5:0][31:0] span_propagate;
  logic [31:0]      ahead;
  logic [31:0]      blocked;
  logic             wrap;

  for (genvar k = 0; k < 32; k++) begin : g_leaf
    assign span_generate[0][k]  = request[k];
    assign span_propagate[0][k] = pointer != 5'(k);
  end

  for (genvar l = 0; l < 5; l++) begin : g_level
    for (genvar k = 0; k < 32; k++) begin : g_position
      localparam int LOWER = ((k >> l) << l) - 1;

      if ((k >> l) % 2 == 1) begin : g_combine
        assign span_generate[l+1][k]  = span_generate[l][k] | span_propagate[l][k] & span_generate[l][LOWER];
        assign span_propagate[l+1][k] = span_propagate[l][k] & span_propagate[l][LOWER];
      end else begin : g_pass
        assign span_generate[l+1][k]  = span_generate[l][k];
        assign span_propagate[l+1][k] = span_propagate[l][k];
      end
    end
  end

  // ==========================================================================
  // End-around carry and pick
  // ==========================================================================
  // The span over all positions stops at the pointer, so its generate is the
  // carry into position 0: a request between the pointer and position 31.

  assign wrap = span_generate[5][31];

  // Requests ahead of each position
  assign ahead[0] = wrap;

  for (genvar k = 1; k < 32; k++) begin : g_ahead
    assign ahead[k] = span_generate[5][k-1] | span_propagate[5][k-1] & wrap;
  end

  assign blocked = span_propagate[0] & ahead;
  assign grant   = request & ~blocked;

endmodule
