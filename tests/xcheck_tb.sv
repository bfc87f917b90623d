// ============================================================================
// xcheck_tb.sv : unknown outputs after reset, from an unknown start
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime CORE_PERIOD       = 1.25;
  localparam realtime APB_PERIOD        = 10.0;
  localparam realtime APB_PHASE         = 2.718;
  localparam realtime DRIVE_DELAY       = 0.1;

  // Minimum reset lengths, and the edges after which each reset has acted
  localparam int      CORE_RESET_CYCLES = 64;
  localparam int      APB_RESET_CYCLES  = 4;
  localparam int      CORE_ACTED_EDGES  = 4;
  localparam int      APB_ACTED_EDGES   = 2;

  localparam int      TRAFFIC_SLOTS     = 12;
  localparam int      OUTPUTS_USED      = 8;
  localparam int      REPORT_LIMIT      = 10;

  localparam logic [11:0] ADDRESS_STATUS   = 12'h008;
  localparam logic [11:0] ADDRESS_CAPACITY = 12'h080;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h400;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit core_clk = 0;
  bit apb_clk  = 0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE);
    forever begin
      apb_clk = 1;
      #(APB_PERIOD / 2.0);
      apb_clk = 0;
      #(APB_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic           core_rst_n    = 0;
  logic           apb_rst_n     = 0;
  logic [31:0]    req_valid     = 0;
  logic [767:0]   req_data      = 0;
  logic [127:0]   credit_return = 0;
  logic [575:0]   cell_bus_in   = 0;
  logic           apb_psel      = 0;
  logic           apb_penable   = 0;
  logic           apb_pwrite    = 0;
  logic [11:0]    apb_paddr     = 0;
  logic [31:0]    apb_pwdata    = 0;
  logic           scan_en       = 0;
  logic [15:0]    scan_in       = 0;
  wire  [31:0]    req_ready;
  wire  [31:0]    grant_valid;
  wire  [383:0]   grant_data;
  wire  [575:0]   cell_bus_out;
  wire  [31:0]    apb_prdata;
  wire            apb_pready;
  wire            apb_pslverr;
  wire  [15:0]    scan_out;

  scheduler dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .credit_return (credit_return),
    .cell_bus_in   (cell_bus_in),
    .cell_bus_out  (cell_bus_out),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int core_edges        = 0;
  int apb_edges         = 0;
  int core_checked      = 0;
  int apb_checked       = 0;
  int control_unknown   = 0;
  int data_unknown      = 0;
  int grants            = 0;
  int apb_transfers     = 0;
  int apb_errors        = 0;
  int start_unknown     = 0;
  bit traffic_done      = 0;
  bit apb_done          = 0;

  initial $timeformat(-9, 3, " ns", 0);

  always @(posedge core_clk) core_edges++;
  always @(posedge apb_clk)  apb_edges++;

  task automatic report_unknown(string name, string kind);
    if (control_unknown + data_unknown <= REPORT_LIMIT)
      $display("xcheck: %s output %s unknown at %0t", kind, name, $time);
  endtask

  // The start must be unknown, or the run shows nothing.
  always @(negedge core_clk) begin
    if (core_edges == 1)
      start_unknown = $isunknown({req_ready, grant_valid});
  end

  // Core outputs, checked in the middle of every cycle once the reset has acted
  always @(negedge core_clk) begin
    if (core_edges >= CORE_ACTED_EDGES) begin
      core_checked++;
      if ($isunknown(req_ready)) begin
        control_unknown++;
        report_unknown("req_ready", "control");
      end
      if ($isunknown(grant_valid)) begin
        control_unknown++;
        report_unknown("grant_valid", "control");
      end
      if ($isunknown(grant_data)) begin
        data_unknown++;
        report_unknown("grant_data", "data");
      end
      if ($isunknown(cell_bus_out)) begin
        data_unknown++;
        report_unknown("cell_bus_out", "data");
      end
      if (!$isunknown(grant_valid))
        grants += $countones(grant_valid);
    end
  end

  // APB outputs
  always @(negedge apb_clk) begin
    if (apb_edges >= APB_ACTED_EDGES) begin
      apb_checked++;
      if ($isunknown(apb_pready)) begin
        control_unknown++;
        report_unknown("apb_pready", "control");
      end
      if ($isunknown(apb_pslverr)) begin
        control_unknown++;
        report_unknown("apb_pslverr", "control");
      end
      if ($isunknown(apb_prdata)) begin
        data_unknown++;
        report_unknown("apb_prdata", "data");
      end
    end
  end

  // ==========================================================================
  // Resets at their minimum length, both from the start
  // ==========================================================================

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(DRIVE_DELAY) core_rst_n = 1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #(DRIVE_DELAY) apb_rst_n = 1;
      end
    join
  end

  // ==========================================================================
  // Core traffic
  // ==========================================================================

  // Odd parity over the whole word
  function automatic logic [23:0] request_word(int destination, int increment);
    logic [22:0] body;
    body = {18'(increment), 5'(destination)};
    return {~^body, body};
  endfunction

  // Cell bus and credits change in every cycle, the reset included. Each input
  // offers a message to one of the first outputs and holds it until taken.
  logic [31:0] ready_sampled = 0;

  always @(negedge core_clk) ready_sampled = req_ready;

  initial begin
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      for (int word = 0; word < 18; word++)
        cell_bus_in[32*word +: 32] = $urandom;
      for (int j = 0; j < 32; j++)
        credit_return[4*j +: 4] = ($urandom_range(0, 15) == 0) ? 4'd1 : 4'd0;
      for (int i = 0; i < 32; i++) begin
        if (req_valid[i] && ready_sampled[i] === 1'b1)
          req_valid[i] = 0;
        else if (!req_valid[i] && !traffic_done && $urandom_range(0, 3) == 0) begin
          req_valid[i]         = 1;
          req_data[24*i +: 24] = request_word($urandom_range(0, OUTPUTS_USED - 1), $urandom_range(1, 3));
        end
      end
    end
  end

  // ==========================================================================
  // APB transfers
  // ==========================================================================

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_penable = 1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
    end
    apb_transfers++;
    if (apb_pslverr === 1'b1)
      apb_errors++;
    #(DRIVE_DELAY);
    apb_psel    = 0;
    apb_penable = 0;
  endtask

  // A read in the first cycle after the APB reset meets the core still in
  // reset, and the capacities let the first outputs grant.
  initial begin
    wait (apb_rst_n === 1'b1);
    apb_transfer(0, ADDRESS_STATUS, 0);
    wait (core_rst_n === 1'b1);
    for (int j = 0; j < OUTPUTS_USED; j++)
      apb_transfer(1, ADDRESS_CAPACITY + 12'(4 * j), 32'd16);
    apb_transfer(0, ADDRESS_STATUS, 0);
    apb_transfer(0, ADDRESS_UNMAPPED, 0);
    apb_done = 1;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (64 + 16 * TRAFFIC_SLOTS) @(posedge core_clk);
    wait (apb_done);
    traffic_done = 1;
    repeat (32) @(posedge core_clk);
    $display("XCHECK start_unknown=%0d control_unknown=%0d data_unknown=%0d core_cycles=%0d apb_cycles=%0d grants=%0d apb_transfers=%0d apb_errors=%0d",
             start_unknown, control_unknown, data_unknown, core_checked, apb_checked, grants, apb_transfers, apb_errors);
    if (control_unknown > 0)
      $error("xcheck: a control output was unknown after reset");
    $finish;
  end

endmodule
