// ============================================================================
// queue_depth.sv : queue depth of the top-level bench's design
// ============================================================================

module queue_depth #(
  parameter int QUEUE_DEPTH = 4
);

  // The bench instantiates the design at its own parameters, as sign-off
  // requires, so a run at another depth sets it here. The run gives this
  // module and the bench the same QUEUE_DEPTH.
  defparam scheduler_tb.dut.QUEUE_DEPTH = QUEUE_DEPTH;

  initial
    $display("INFO design queue depth %0d, update queue of bank 0 with %0d entries", scheduler_tb.dut.QUEUE_DEPTH,
             $bits(scheduler_tb.dut.g_bank[0].u_bank.u_update_queue.entry_valid));

endmodule
