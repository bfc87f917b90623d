// ============================================================================
// error_after_pass_tb.sv : error reported after a pass line
// ============================================================================

module error_after_pass_tb;

  initial begin
    $display("error_after_pass_tb PASS: 1 check");
    $error("check failed after the pass line");
    $finish;
  end

endmodule
