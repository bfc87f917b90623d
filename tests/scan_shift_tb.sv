// ============================================================================
// scan_shift_tb.sv : shift of a pattern through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int      CHAINS       = 16;
  localparam int      APB_CHAIN    = 15;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY  = 1.0;
  localparam int      MARKER_BITS  = 4;
  localparam int      TAIL_BITS    = 64;
  localparam int      REPORT_LIMIT = 4;

  // Length and polarity of each chain, from the command line
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]) || length[chain] < 1)
        $fatal(1, "scan_shift: no length or polarity for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // ==========================================================================
  // Clocks, both at the shift rate
  // ==========================================================================

  bit core_clk = 0;
  bit apb_clk  = 0;

  initial forever #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;
  initial forever #(SHIFT_PERIOD / 2.0) apb_clk  = ~apb_clk;

  // ==========================================================================
  // Design under test, shifting with both resets inactive
  // ==========================================================================

  logic [15:0]    scan_in = 0;
  wire  [15:0]    scan_out;
  wire  [31:0]    req_ready;
  wire  [31:0]    grant_valid;
  wire  [383:0]   grant_data;
  wire  [575:0]   cell_bus_out;
  wire  [31:0]    apb_prdata;
  wire            apb_pready;
  wire            apb_pslverr;

  scheduler dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .apb_clk       (apb_clk),
    .apb_rst_n     (1'b1),
    .req_valid     (32'd0),
    .req_ready     (req_ready),
    .req_data      (768'd0),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .credit_return (128'd0),
    .cell_bus_in   (576'd0),
    .cell_bus_out  (cell_bus_out),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Alternating bits fill the chain, then a marker and pseudo-random bits
  // follow. The alternating part alone would also pass at a length off by
  // two, so the check runs on until the tail has come out.
  function automatic bit pattern(int chain, int index);
    int after;
    int unsigned mixed;
    if (index < length[chain])
      return index[0];
    after = index - length[chain];
    if (after < MARKER_BITS)
      return 1'b1;
    mixed = (after * 32'h9E3779B1) ^ (chain * 32'h85EBCA6B);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    return mixed[17];
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int edges   [CHAINS];
  int errors  [CHAINS];
  int checked [CHAINS];
  int first   [CHAINS];

  // After edge j the last of L flops holds the bit driven after edge j - L.
  task automatic shift_edge(int chain);
    int j;
    edges[chain]++;
    j = edges[chain];
    fork
      begin
        #(DRIVE_DELAY) scan_in[chain] = pattern(chain, j);
      end
    join_none
    @(negedge (chain == APB_CHAIN ? apb_clk : core_clk));
    if (j >= length[chain] && j < 2 * length[chain] + MARKER_BITS + TAIL_BITS) begin
      checked[chain]++;
      if (scan_out[chain] !== (pattern(chain, j - length[chain]) ^ invert[chain])) begin
        if (errors[chain] == 0)
          first[chain] = j;
        errors[chain]++;
        if (errors[chain] <= REPORT_LIMIT)
          $display("scan_shift: chain %0d shift %0d scan_out %b, expected %b", chain, j, scan_out[chain],
                   pattern(chain, j - length[chain]) ^ invert[chain]);
      end
    end
  endtask

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      #0;
      scan_in[chain] = pattern(chain, 0);
      forever begin
        if (chain == APB_CHAIN)
          @(posedge apb_clk);
        else
          @(posedge core_clk);
        shift_edge(chain);
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int passed;
    int flops;
    #1;
    repeat (2 * longest + MARKER_BITS + TAIL_BITS + 2) @(posedge core_clk);
    @(negedge core_clk);
    passed = 0;
    flops  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_CHAIN %0d length=%0d invert=%0d checked=%0d errors=%0d first_error=%0d", chain, length[chain],
               invert[chain], checked[chain], errors[chain], errors[chain] ? first[chain] : -1);
      flops += length[chain];
      if (errors[chain] == 0 && checked[chain] == length[chain] + MARKER_BITS + TAIL_BITS)
        passed++;
    end
    $display("SCAN chains=%0d passed=%0d flops=%0d", CHAINS, passed, flops);
    if (passed != CHAINS)
      $error("scan_shift: %0d of %0d chains failed", CHAINS - passed, CHAINS);
    $finish;
  end

endmodule
