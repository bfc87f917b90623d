// ============================================================================
// request_ingress_tb.sv : request ports against a cycle model
// ============================================================================

module request_ingress_tb;

  parameter int PORTS  = 4;
  parameter int CYCLES = 8000;

  logic                clock = 1'b0;
  logic                reset;
  logic                port_enable;
  logic                slot_end;
  logic [PORTS-1:0]    req_valid;
  logic [PORTS*24-1:0] req_data;
  logic [PORTS-1:0]    req_ready;
  logic [PORTS-1:0]    message_valid;
  logic [PORTS*5-1:0]  message_output;
  logic [PORTS*18-1:0] message_increment;
  logic [PORTS-1:0]    message_taken;
  logic [PORTS-1:0]    parity_error;

  always #5 clock = ~clock;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    request_ingress u_ingress (
      .clock             (clock),
      .reset             (reset),
      .port_enable       (port_enable),
      .slot_end          (slot_end),
      .req_valid         (req_valid[port]),
      .req_data          (req_data[24*port +: 24]),
      .req_ready         (req_ready[port]),
      .message_valid     (message_valid[port]),
      .message_output    (message_output[5*port +: 5]),
      .message_increment (message_increment[18*port +: 18]),
      .message_taken     (message_taken[port]),
      .parity_error      (parity_error[port])
    );
  end

  // Model state
  bit          holding [PORTS];
  bit          sent [PORTS];
  logic [23:0] held [PORTS];
  bit          parity_before [PORTS];
  int          errors;
  int          covered_capture;
  int          covered_parity;
  int          covered_wait;
  int          covered_boundary;
  int          covered_disabled;
  int          last_capture [PORTS];

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  initial begin
    int  cycle;
    int  slot_cycle;
    bit  expect_ready;
    bit  good;
    bit  capture;
    logic [23:0] value;

    errors      = 0;
    cycle       = 0;
    reset       = 1'b1;
    port_enable = 1'b0;
    slot_end    = 1'b0;
    req_valid   = '0;
    req_data    = '0;
    message_taken = '0;
    for (int port = 0; port < PORTS; port++) begin
      holding[port]       = 1'b0;
      sent[port]          = 1'b0;
      parity_before[port] = 1'b0;
      last_capture[port]  = -100;
    end

    for (int step = 0; step < CYCLES; step++) begin
      @(negedge clock);

      // Reset at the start and twice later, ports enabled after a while
      reset       = (step < 5) || (step % 3000 >= 2990);
      cycle       = reset ? -1 : cycle + 1;
      slot_cycle  = cycle % 16;
      slot_end    = !reset && (slot_cycle == 15);
      // The unit must hold req_ready low in reset whatever port_enable says.
      port_enable = reset ? ($urandom_range(1) == 1) : ((cycle >= 64) && (step % 1000 > 40));

      // Sources and the bank, the last port sending only across the slot boundary
      for (int port = 0; port < PORTS; port++) begin
        if ((port == PORTS - 1) ? (slot_cycle == 15 || (slot_cycle == 1 && last_capture[port] == cycle - 2)) : ($urandom_range(99) < 50)) begin
          value = 24'($urandom);
          value[23] = ~(^value[22:0]);
          if ($urandom_range(9) == 0) begin
            value[23] = ~value[23];
          end
          req_valid[port]        = 1'b1;
          req_data[24*port +: 24] = value;
        end
        else begin
          req_valid[port] = 1'b0;
          req_data[24*port +: 24] = 24'($urandom);
        end
        message_taken[port] = message_valid[port] && (port == PORTS - 1 || $urandom_range(99) < 40);
      end
      #1;

      for (int port = 0; port < PORTS; port++) begin
        good         = ^held[port];
        expect_ready = !reset && port_enable && !holding[port] && !sent[port];
        if (req_ready[port] !== expect_ready) begin
          fail($sformatf("port %0d req_ready %b, expected %b", port, req_ready[port], expect_ready));
        end
        if (message_valid[port] !== (holding[port] && good)) begin
          fail($sformatf("port %0d message_valid %b", port, message_valid[port]));
        end
        if (message_valid[port] && {message_increment[18*port +: 18], message_output[5*port +: 5]} !== held[port][22:0]) begin
          fail($sformatf("port %0d message %h, expected %h", port, {message_increment[18*port +: 18], message_output[5*port +: 5]}, held[port][22:0]));
        end
        if (parity_error[port] !== parity_before[port]) begin
          fail($sformatf("port %0d parity_error %b", port, parity_error[port]));
        end
        if (!reset && !port_enable && !holding[port] && !sent[port]) begin
          covered_disabled++;
        end

        // Next state
        capture = req_valid[port] && expect_ready;
        if (reset) begin
          holding[port]       = 1'b0;
          sent[port]          = 1'b0;
          parity_before[port] = 1'b0;
        end
        else begin
          parity_before[port] = holding[port] && !good;
          if (holding[port] && !good) begin
            covered_parity++;
          end
          if (holding[port] && good && !message_taken[port]) begin
            covered_wait++;
          end
          if (capture) begin
            holding[port] = 1'b1;
            held[port]    = req_data[24*port +: 24];
            covered_capture++;
            // The register is busy in cycle 0, so slot cycle 1 is the earliest
            if (cycle - last_capture[port] == 2 && last_capture[port] % 16 == 15) begin
              covered_boundary++;
            end
            last_capture[port] = cycle;
          end
          else if (holding[port] && (message_taken[port] || !good)) begin
            holding[port] = 1'b0;
          end
          sent[port] = !slot_end && (sent[port] || capture);
        end
      end
    end

    if (covered_capture == 0)  fail("no capture");
    if (covered_parity == 0)   fail("no parity error");
    if (covered_wait == 0)     fail("no message waiting for the bank");
    if (covered_boundary == 0) fail("no capture in slot cycle 15 and then 1");
    if (covered_disabled == 0) fail("no disabled port");
    $display("captures %0d parity errors %0d waits %0d boundary %0d disabled %0d", covered_capture, covered_parity, covered_wait, covered_boundary, covered_disabled);
    if (errors == 0) begin
      $display("request_ingress_tb: 1 passed, 0 failed");
    end
    else begin
      $display("request_ingress_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("request ingress mismatches");
    end
    $finish;
  end

endmodule
