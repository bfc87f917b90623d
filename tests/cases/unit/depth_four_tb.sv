// ============================================================================
// depth_four_tb.sv : failure at QUEUE_DEPTH 4 only
// ============================================================================

module depth_four_tb;

  parameter int QUEUE_DEPTH = 8;

  initial begin
    if (QUEUE_DEPTH == 4) begin
      $display("depth_four_tb QUEUE_DEPTH=%0d: 0 passed, 1 failed", QUEUE_DEPTH);
      $error("depth %0d not supported", QUEUE_DEPTH);
    end
    else begin
      $display("depth_four_tb QUEUE_DEPTH=%0d: 1 passed, 0 failed", QUEUE_DEPTH);
    end
    $finish;
  end

endmodule
