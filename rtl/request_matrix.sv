// ============================================================================
// request_matrix.sv : request and last-cell flags of all queues
// ============================================================================

module request_matrix (
  input  logic            clock,
  input  logic            reset,
  input  logic            test_enable,
  input  logic [7:0]      write_valid,
  input  logic [8*2-1:0]  write_input,
  input  logic [8*5-1:0]  write_output,
  input  logic [7:0]      write_request,
  input  logic [7:0]      write_last,
  output logic [1023:0]   request,
  output logic [1023:0]   last
);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic          bank_clock;
    logic [3:0]    row_select;
    logic [31:0]   column_select;
    logic [127:0]  bank_request;
    logic [127:0]  bank_last;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (write_valid[b] | reset),
      .test_enable (test_enable),
      .gated_clock (bank_clock)
    );

    // Write address decode
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign row_select[r] = write_valid[b] && write_input[2*b +: 2] == 2'(r);
    end

    for (genvar c = 0; c < 32; c++) begin : g_column
      assign column_select[c] = write_output[5*b +: 5] == 5'(c);
    end

    // Flags of rows 4b to 4b+3
    for (genvar k = 0; k < 128; k++) begin : g_flag
      always_ff @(posedge bank_clock) begin
        if (reset) begin
          bank_request[k] <= 1'b0;
          bank_last[k]    <= 1'b0;
        end else if (row_select[k/32] && column_select[k%32]) begin
          bank_request[k] <= write_request[b];
          bank_last[k]    <= write_last[b];
        end
      end
    end

    assign request[128*b +: 128] = bank_request;
    assign last[128*b +: 128]    = bank_last;
  end

endmodule
