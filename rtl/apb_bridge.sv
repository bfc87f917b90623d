// ============================================================================
// apb_bridge.sv : APB slave that forwards accesses to the core clock
// ============================================================================

module apb_bridge (
  input  logic        clock,
  input  logic        reset,
  input  logic        core_in_reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        access_request,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic        acknowledge_synced;
  logic        access_phase;
  logic        start_request;
  logic        reject_access;
  logic        abort_request;
  logic        complete_request;
  logic        response_ready;
  logic        response_error;
  logic [31:0] response_data;

  // ==========================================================================
  // Acknowledge from the core clock
  // ==========================================================================

  // Reset to 1 so that after a reset no request starts before the acknowledge
  // of an earlier access has been seen low, and so that an access in the
  // first cycles after reset waits for the core reset status to settle.
  synchronizer #(
    .STAGES      (2),
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_synced)
  );

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  assign access_phase     = apb_psel && apb_penable && !response_ready && !access_request;
  assign start_request    = access_phase && !acknowledge_synced && !core_in_reset;
  assign reject_access    = access_phase && !acknowledge_synced && core_in_reset;
  assign abort_request    = access_request && core_in_reset;
  assign complete_request = access_request && !core_in_reset && acknowledge_synced;

  always_ff @(posedge clock) begin
    if (reset) begin
      access_request <= 1'b0;
    end else if (start_request) begin
      access_request <= 1'b1;
    end else if (abort_request || complete_request) begin
      access_request <= 1'b0;
    end
  end

  // Holding registers without reset
  always_ff @(posedge clock) begin
    if (start_request) begin
      access_write      <= apb_pwrite;
      access_address    <= apb_paddr[11:2];
      access_write_data <= apb_pwdata;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      response_data  <= '0;
    end else begin
      response_ready <= reject_access || abort_request || complete_request;
      response_error <= reject_access || abort_request || (complete_request && access_error);
      if (complete_request && !access_error && !access_write) begin
        response_data <= access_read_data;
      end else begin
        response_data <= '0;
      end
    end
  end

  assign apb_pready  = response_ready && !reset;
  assign apb_pslverr = response_error && !reset;
  assign apb_prdata  = reset ? '0 : response_data;

endmodule
