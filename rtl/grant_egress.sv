// ============================================================================
// grant_egress.sv : grant port registers with parity
// ============================================================================

module grant_egress (
  input  logic             clock,
  input  logic             reset,
  input  logic             test_enable,
  input  logic [3:0]       slot_cycle,
  input  logic [4:0]       slot_number,
  input  logic [31:0]      in_matched,
  input  logic [32*5-1:0]  match_output,
  input  logic [31:0]      match_last,
  output logic [31:0]      grant_valid,
  output logic [32*12-1:0] grant_data
);

  logic data_clock;
  logic grant_cycle;
  logic slot_parity;

  assign grant_cycle = slot_cycle == 4'd8;
  assign slot_parity = ^slot_number;

  // Grant valid for the cycle after s = 8
  always_ff @(posedge clock) begin
    if (reset) begin
      grant_valid <= '0;
    end else if (grant_cycle) begin
      grant_valid <= in_matched;
    end else begin
      grant_valid <= '0;
    end
  end

  // Grant data
  clock_gate u_data_clock_gate (
    .clock       (clock),
    .enable      (grant_cycle | reset),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  for (genvar i = 0; i < 32; i++) begin : g_input
    logic parity;

    assign parity = ~(slot_parity ^ match_last[i] ^ (^match_output[5*i +: 5]));

    always_ff @(posedge data_clock) begin
      if (reset) begin
        grant_data[12*i +: 12] <= '0;
      end else if (grant_cycle && in_matched[i]) begin
        grant_data[12*i +: 12] <= {parity, slot_number, match_last[i], match_output[5*i +: 5]};
      end
    end
  end

endmodule
