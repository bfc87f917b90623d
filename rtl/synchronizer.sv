// ============================================================================
// synchronizer.sv : flip-flop chain for signals of another clock
// ============================================================================

module synchronizer #(
  parameter int               STAGES      = 2,
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int k = 0; k < STAGES; k++) begin
        stage[k] <= RESET_VALUE;
      end
    end else begin
      stage[0] <= data_in;
      for (int k = 1; k < STAGES; k++) begin
        stage[k] <= stage[k-1];
      end
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
