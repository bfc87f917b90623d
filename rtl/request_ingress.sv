// ============================================================================
// request_ingress.sv : request port register of one input
// ============================================================================

module request_ingress (
  input  logic        clock,
  input  logic        reset,
  input  logic        port_enable,
  input  logic        slot_end,
  input  logic        req_valid,
  input  logic [23:0] req_data,
  output logic        req_ready,
  output logic        message_valid,
  output logic [4:0]  message_output,
  output logic [17:0] message_increment,
  input  logic        message_taken,
  output logic        parity_error
);

  logic        holding;
  logic        sent;
  logic [23:0] port_data;
  logic        parity_good;
  logic        capture;

  // Handshake
  assign req_ready = port_enable & ~reset & ~holding & ~sent;
  assign capture   = req_valid & req_ready;

  // Port register
  // Data needs no reset, because holding qualifies it.
  always_ff @(posedge clock) begin
    if (capture) begin
      port_data <= req_data;
    end
  end

  // Parity check on the held message
  // A message with even parity leaves after its first cycle in the register.
  assign parity_good = ^port_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      holding <= 1'b0;
    end
    else if (capture) begin
      holding <= 1'b1;
    end
    else if (message_taken || !parity_good) begin
      holding <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      parity_error <= 1'b0;
    end
    else begin
      parity_error <= holding & ~parity_good;
    end
  end

  // One message per slot
  always_ff @(posedge clock) begin
    if (reset || slot_end) begin
      sent <= 1'b0;
    end
    else if (capture) begin
      sent <= 1'b1;
    end
  end

  assign message_valid     = holding & parity_good;
  assign message_output    = port_data[4:0];
  assign message_increment = port_data[22:5];

endmodule
