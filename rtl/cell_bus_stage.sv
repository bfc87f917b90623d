// ============================================================================
// cell_bus_stage.sv : one register stage of the cell bus
// ============================================================================

module cell_bus_stage (
  input  logic         clock,
  input  logic         reset,
  input  logic [575:0] data_in,
  output logic [575:0] data_out
);

  always_ff @(posedge clock) begin
    if (reset) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
