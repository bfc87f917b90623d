// ============================================================================
// silent_tb.sv : clean end without a pass line
// ============================================================================

module silent_tb;

  initial begin
    $display("silent_tb: run ended");
    $finish;
  end

endmodule
