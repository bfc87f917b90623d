// ============================================================================
// slot_timer.sv : slot cycle and slot number counters
// ============================================================================

module slot_timer (
  input  logic       clock,
  input  logic       reset,
  output logic [3:0] slot_cycle,
  output logic [4:0] slot_number
);

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_cycle  <= '0;
      slot_number <= '0;
    end else begin
      slot_cycle <= slot_cycle + 4'd1;
      if (slot_cycle == 4'd15) begin
        slot_number <= slot_number + 5'd1;
      end
    end
  end

endmodule
