// ============================================================================
// fakeregfile_64x64.sv : simulation model of the register file macro
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] words [64];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end
  end

  // The macro leaves a read of the word written at the same edge undefined.
  // Enables that are still unknown before the first reset are not flagged.
  always @(posedge rclk) begin
    assert (!(ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in))
    else $error("fakeregfile_64x64: word %0d read and written at one edge", raddr_in);
  end

endmodule
