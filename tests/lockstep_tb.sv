// ============================================================================
// lockstep_tb.sv : release 1.2 and the gated part, cycle by cycle
// ============================================================================
`timescale 1ns/1ps

module lockstep_tb;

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

  localparam int      EVENT_GAP_MIN     = 6000;
  localparam int      EVENT_GAP_MAX     = 18000;
  localparam int      SCAN_CYCLES_MIN   = 16;
  localparam int      SCAN_CYCLES_MAX   = 400;
  localparam int      LOAD_PHASE_CYCLES = 600;
  localparam int      APB_WAIT_LIMIT    = 64;
  localparam int      MISMATCH_LIMIT    = 1;

  localparam logic [11:0] ADDRESS_INPUT_ENABLE  = 12'h000;
  localparam logic [11:0] ADDRESS_OUTPUT_ENABLE = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h008;
  localparam logic [11:0] ADDRESS_INJECT        = 12'h00C;
  localparam logic [11:0] ADDRESS_PARITY_ERRORS = 12'h010;
  localparam logic [11:0] ADDRESS_QUEUE         = 12'h014;
  localparam logic [11:0] ADDRESS_CORRECTED     = 12'h020;
  localparam logic [11:0] ADDRESS_UNCORRECTABLE = 12'h040;
  localparam logic [11:0] ADDRESS_CAPACITY      = 12'h080;

  int unsigned seed        = 1;
  longint      cycle_limit = 100000;
  bit          compare_in_scan;

  // Each random process seeds its own generator from the run's seed
  function automatic void seed_process(int unsigned offset);
    int unsigned value = 1;
    void'($value$plusargs("seed=%d", value));
    process::self().srandom(value * 7919 + offset);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    compare_in_scan = $test$plusargs("compare_in_scan");
    $timeformat(-9, 3, " ns", 0);
  end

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
  // Both designs on one set of inputs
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

  typedef struct packed {
    logic [31:0]  req_ready;
    logic [31:0]  grant_valid;
    logic [383:0] grant_data;
    logic [575:0] cell_bus_out;
    logic [15:0]  scan_out;
  } core_outputs_t;

  typedef struct packed {
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
  } apb_outputs_t;

  core_outputs_t golden_core, patched_core;
  apb_outputs_t  golden_apb,  patched_apb;

  scheduler u_golden (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .req_valid     (req_valid),
    .req_ready     (golden_core.req_ready),
    .req_data      (req_data),
    .grant_valid   (golden_core.grant_valid),
    .grant_data    (golden_core.grant_data),
    .credit_return (credit_return),
    .cell_bus_in   (cell_bus_in),
    .cell_bus_out  (golden_core.cell_bus_out),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (golden_apb.apb_prdata),
    .apb_pready    (golden_apb.apb_pready),
    .apb_pslverr   (golden_apb.apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (golden_core.scan_out)
  );

  scheduler_lp u_patched (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .req_valid     (req_valid),
    .req_ready     (patched_core.req_ready),
    .req_data      (req_data),
    .grant_valid   (patched_core.grant_valid),
    .grant_data    (patched_core.grant_data),
    .credit_return (credit_return),
    .cell_bus_in   (cell_bus_in),
    .cell_bus_out  (patched_core.cell_bus_out),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (patched_apb.apb_prdata),
    .apb_pready    (patched_apb.apb_pready),
    .apb_pslverr   (patched_apb.apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (patched_core.scan_out)
  );

  // Every clock gate of both designs, for the check while shifting
  bind ICGx1_ASAP7_75t_L lockstep_gate_check u_lockstep_gate_check (
    .CLK  (CLK),
    .GCLK (GCLK)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  logic [7:0]      bank_saturated;
  logic [7:0]      bank_underflow;
  logic [7:0]      bank_corrected;
  logic [7:0]      bank_uncorrectable;
  logic [7:0]      bank_injected;
  logic [7:0][3:0] golden_entry_valid;
  logic [7:0][3:0] patched_entry_valid;
  logic [7:0]        patched_memory_write;
  logic [7:0][133:0] patched_memory_word;
  logic [7:0][31:0]  patched_bank_counters;

  for (genvar b = 0; b < 8; b++) begin : g_probe
    assign bank_saturated[b]      = u_golden.g_bank[b].u_bank.count_saturated;
    assign bank_underflow[b]      = u_golden.g_bank[b].u_bank.count_underflow;
    assign bank_corrected[b]      = u_golden.g_bank[b].u_bank.ecc_corrected;
    assign bank_uncorrectable[b]  = u_golden.g_bank[b].u_bank.ecc_uncorrectable;
    assign bank_injected[b]       = u_golden.g_bank[b].u_bank.inject_done;
    assign golden_entry_valid[b]  = u_golden.g_bank[b].u_bank.u_update_queue.entry_valid;
    assign patched_entry_valid[b] = u_patched.g_bank[b].u_bank.u_update_queue.entry_valid;

    assign patched_memory_write[b]  = u_patched.g_bank[b].u_bank.memory_write_enable;
    assign patched_memory_word[b]   = {u_patched.g_bank[b].u_bank.memory_write_address,
                                       u_patched.g_bank[b].u_bank.memory_write_data,
                                       u_patched.g_bank[b].u_bank.memory_write_mask};
    assign patched_bank_counters[b] = {u_patched.u_control_registers.corrected_count[b],
                                       u_patched.u_control_registers.uncorrectable_count[b]};
  end

  logic counter_clear;

  assign counter_clear = u_golden.u_control_registers.write_strobe &&
                         (u_golden.u_control_registers.select_corrected ||
                          u_golden.u_control_registers.select_uncorrectable ||
                          u_golden.u_control_registers.select_parity_errors ||
                          u_golden.u_control_registers.select_queue);

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // Comparison starts once the first resets have acted. A scan shift leaves
  // the two states unrelated, so it stops until the resets that follow have
  // acted. The APB side waits for its own reset too, because a read that the
  // core side took during the shift can still complete after the core reset.
  bit     core_aligned;
  bit     apb_aligned;
  longint core_cycle;
  longint core_compared;
  longint apb_compared;
  int     mismatches;
  longint gate_checks;

  longint grants, takes, parity_errors, saturations, underflows, corrections;
  longint uncorrectables, injections, clears, credit_underflows;
  longint core_resets, apb_resets, scan_episodes, scan_cycles;
  longint apb_transfers, apb_errors, register_reads, thermometer_checks;

  always @(posedge core_clk) core_cycle++;

  task automatic report_mismatch(string domain, string detail);
    mismatches++;
    $display("LOCKSTEP FAIL %s at %0t (core cycle %0d): %s", domain, $time, core_cycle, detail);
    if (mismatches >= MISMATCH_LIMIT)
      finish_run();
  endtask

  function automatic string core_difference(core_outputs_t golden, core_outputs_t patched);
    string text = "";
    if (golden.req_ready !== patched.req_ready)
      text = {text, $sformatf(" req_ready %h/%h", golden.req_ready, patched.req_ready)};
    if (golden.grant_valid !== patched.grant_valid)
      text = {text, $sformatf(" grant_valid %h/%h", golden.grant_valid, patched.grant_valid)};
    for (int i = 0; i < 32; i++)
      if (golden.grant_data[12*i +: 12] !== patched.grant_data[12*i +: 12])
        text = {text, $sformatf(" grant_data[%0d] %h/%h", i, golden.grant_data[12*i +: 12], patched.grant_data[12*i +: 12])};
    if (golden.cell_bus_out !== patched.cell_bus_out)
      text = {text, " cell_bus_out"};
    if (golden.scan_out !== patched.scan_out)
      text = {text, $sformatf(" scan_out %h/%h", golden.scan_out, patched.scan_out)};
    if ($isunknown(golden) || $isunknown(patched))
      text = {text, $sformatf(" unknown golden=%0d patched=%0d", $isunknown(golden), $isunknown(patched))};
    return text;
  endfunction

  always @(negedge core_clk) begin
    if (core_aligned) begin
      core_compared++;
      if (golden_core !== patched_core || $isunknown(golden_core) || $isunknown(patched_core))
        report_mismatch("core", core_difference(golden_core, patched_core));

      // Queue fills from entry 0 without gaps
      for (int b = 0; b < 8; b++) begin
        thermometer_checks++;
        if ((patched_entry_valid[b] & (patched_entry_valid[b] + 4'd1)) != 4'd0 ||
            (golden_entry_valid[b] & (golden_entry_valid[b] + 4'd1)) != 4'd0)
          report_mismatch("queue", $sformatf("bank %0d entry_valid %b/%b is no thermometer code",
                                             b, golden_entry_valid[b], patched_entry_valid[b]));
      end

      // No unknown in a write of the gated part's SRAMs or in its counters
      for (int b = 0; b < 8; b++) begin
        if (patched_memory_write[b] === 1'bx || patched_memory_write[b] === 1'bz ||
            (patched_memory_write[b] === 1'b1 && $isunknown(patched_memory_word[b])))
          report_mismatch("unknown", $sformatf("SRAM write of bank %0d: enable %b, address, data and mask %h",
                                               b, patched_memory_write[b], patched_memory_word[b]));
      end
      if ($isunknown({patched_bank_counters, u_patched.u_control_registers.parity_error_count,
                      u_patched.u_egress_credit.outstanding}))
        report_mismatch("unknown", "a counter of the gated part");

      grants            += $countones(golden_core.grant_valid);
      takes             += $countones(req_valid & golden_core.req_ready);
      parity_errors     += $countones(u_golden.parity_error);
      saturations       += $countones(bank_saturated);
      underflows        += $countones(bank_underflow);
      corrections       += $countones(bank_corrected);
      uncorrectables    += $countones(bank_uncorrectable);
      injections        += $countones(bank_injected);
      clears            += counter_clear;
      credit_underflows += u_golden.credit_underflow;
    end
  end

  always @(negedge apb_clk) begin
    if (core_aligned && apb_aligned) begin
      apb_compared++;
      if (golden_apb !== patched_apb || $isunknown(golden_apb) || $isunknown(patched_apb))
        report_mismatch("apb", $sformatf("prdata %h/%h pready %b/%b pslverr %b/%b",
                                         golden_apb.apb_prdata, patched_apb.apb_prdata,
                                         golden_apb.apb_pready, patched_apb.apb_pready,
                                         golden_apb.apb_pslverr, patched_apb.apb_pslverr));
    end
  end

  // ==========================================================================
  // Resets and scan shifts
  // ==========================================================================

  bit configure_needed;

  task automatic hold_core_reset(int cycles);
    @(posedge core_clk);
    #(DRIVE_DELAY) core_rst_n = 0;
    repeat (CORE_ACTED_EDGES) @(posedge core_clk);
    core_aligned = 1;
    repeat (cycles - CORE_ACTED_EDGES) @(posedge core_clk);
    #(DRIVE_DELAY) core_rst_n = 1;
    core_resets++;
    configure_needed = 1;
  endtask

  task automatic hold_apb_reset(int cycles);
    @(posedge apb_clk);
    #(DRIVE_DELAY) apb_rst_n = 0;
    repeat (APB_ACTED_EDGES) @(posedge apb_clk);
    apb_aligned = 1;
    repeat (cycles - APB_ACTED_EDGES) @(posedge apb_clk);
    #(DRIVE_DELAY) apb_rst_n = 1;
    apb_resets++;
  endtask

  task automatic hold_both_resets();
    fork
      hold_core_reset(CORE_RESET_CYCLES + $urandom_range(0, 32));
      hold_apb_reset(APB_RESET_CYCLES + $urandom_range(0, 2));
    join
  endtask

  // In the shift mode both resets are held inactive. The RTL has no chains,
  // so scan_out stays low and scan_in is unread.
  task automatic scan_shift(int cycles);
    @(posedge core_clk);
    #(DRIVE_DELAY) scan_en = 1;
    if (!compare_in_scan) begin
      core_aligned = 0;
      apb_aligned  = 0;
    end
    repeat (cycles) begin
      @(posedge core_clk);
      #(DRIVE_DELAY) scan_in = 16'($urandom);
      scan_cycles++;
    end
    scan_en = 0;
    scan_episodes++;
    repeat (4) @(posedge core_clk);
    hold_both_resets();
  endtask

  // Every kind of event comes once in each round of five, in random order
  initial begin : control
    int gap;
    int kinds[$];

    seed_process(4);
    hold_both_resets();

    while (core_cycle < cycle_limit) begin
      gap = $urandom_range(EVENT_GAP_MIN, EVENT_GAP_MAX);
      repeat (gap) @(posedge core_clk);
      if (core_cycle >= cycle_limit)
        break;
      if (kinds.size() == 0) begin
        kinds = '{0, 1, 2, 3, 4};
        kinds.shuffle();
      end
      case (kinds.pop_front())
        0:       hold_core_reset(CORE_RESET_CYCLES + $urandom_range(0, 32));
        1:       hold_apb_reset(APB_RESET_CYCLES + $urandom_range(0, 2));
        2:       hold_both_resets();
        3:       scan_shift($urandom_range(SCAN_CYCLES_MIN, SCAN_CYCLES_MAX));
        default: underflow_case();
      endcase
    end

    repeat (200) @(posedge core_clk);
    finish_run();
  end

  // ==========================================================================
  // Requests, credits and the cell bus
  // ==========================================================================

  // Odd parity over the whole word passes the check
  function automatic logic [23:0] request_word(int destination, int increment, bit bad_parity);
    logic [22:0] body;
    body = {18'(increment), 5'(destination)};
    return {~^body ^ bad_parity, body};
  endfunction

  // Each input sends most of its largest increments to one output of its
  // own, so that counts reach saturation between resets.
  function automatic int hot_output(int input_index);
    return (5 * input_index + 3) % 32;
  endfunction

  logic [31:0] ready_sampled = 0;
  int          load          = 50;

  always @(negedge core_clk) ready_sampled = golden_core.req_ready;

  initial begin : load_phases
    seed_process(1);
    forever begin
      case ($urandom_range(0, 5))
        0:       load = 0;
        1:       load = 5;
        2:       load = 30;
        3:       load = 70;
        default: load = 100;
      endcase
      repeat (LOAD_PHASE_CYCLES) @(posedge core_clk);
    end
  end

  initial begin : traffic
    int  destination;
    int  increment;
    bit  bad_parity;

    seed_process(2);
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);

      for (int word = 0; word < 18; word++)
        cell_bus_in[32*word +: 32] = $urandom;

      for (int j = 0; j < 32; j++) begin
        case ($urandom_range(0, 99)) inside
          [0:84]:  credit_return[4*j +: 4] = 4'd0;
          [85:97]: credit_return[4*j +: 4] = 4'd1;
          default: credit_return[4*j +: 4] = 4'($urandom_range(2, 15));
        endcase
      end

      for (int i = 0; i < 32; i++) begin
        if (req_valid[i] && ready_sampled[i] === 1'b1) begin
          req_valid[i] = 0;
        end else if (!req_valid[i] && !directed && $urandom_range(1, 100) <= load) begin
          if ($urandom_range(0, 99) < 40) begin
            destination = hot_output(i);
            increment   = ($urandom_range(0, 99) < 70) ? 18'h3FFFF : $urandom_range(1, 18'h3FFFF);
          end else begin
            destination = $urandom_range(0, 31);
            increment   = ($urandom_range(0, 99) < 60) ? $urandom_range(1, 3) : $urandom_range(1, 18'h3FFFF);
          end
          bad_parity           = $urandom_range(0, 99) < 3;
          req_valid[i]         = 1;
          req_data[24*i +: 24] = request_word(destination, increment, bad_parity);
        end
      end
    end
  end

  // ==========================================================================
  // APB transfers
  // ==========================================================================

  bit apb_busy;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, output bit error);
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1;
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
    error       = 1;
    for (int wait_cycles = 0; wait_cycles < APB_WAIT_LIMIT; wait_cycles++) begin
      @(posedge apb_clk);
      if (golden_apb.apb_pready === 1'b1) begin
        error = golden_apb.apb_pslverr;
        break;
      end
    end
    apb_transfers++;
    apb_errors     += error;
    register_reads += !write && !error;
    #(DRIVE_DELAY);
    apb_psel    = 0;
    apb_penable = 0;
    apb_busy    = 0;
  endtask

  function automatic logic [11:0] mapped_address(int choice);
    case (choice)
      0:       return ADDRESS_INPUT_ENABLE;
      1:       return ADDRESS_OUTPUT_ENABLE;
      2:       return ADDRESS_STATUS;
      3:       return ADDRESS_INJECT;
      4:       return ADDRESS_PARITY_ERRORS;
      5:       return ADDRESS_QUEUE;
      6:       return ADDRESS_CORRECTED + 12'(4 * $urandom_range(0, 7));
      7:       return ADDRESS_UNCORRECTABLE + 12'(4 * $urandom_range(0, 7));
      default: return ADDRESS_CAPACITY + 12'(4 * $urandom_range(0, 31));
    endcase
  endfunction

  // Capacities and enables after each core reset
  task automatic configure();
    bit error;
    bit failed = 0;
    for (int j = 0; j < 32; j++) begin
      apb_transfer(1, ADDRESS_CAPACITY + 12'(4 * j), ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, 8), error);
      failed |= error;
    end
    apb_transfer(1, ADDRESS_INPUT_ENABLE, 32'hFFFF_FFFF, error);
    failed |= error;
    apb_transfer(1, ADDRESS_OUTPUT_ENABLE, 32'hFFFF_FFFF, error);
    failed |= error;
    if (!failed)
      configure_needed = 0;
  endtask

  task automatic read_every_register();
    bit error;
    for (int k = 0; k < 6; k++)
      apb_transfer(0, 12'(4 * k), 0, error);
    for (int b = 0; b < 8; b++) begin
      apb_transfer(0, ADDRESS_CORRECTED + 12'(4 * b), 0, error);
      apb_transfer(0, ADDRESS_UNCORRECTABLE + 12'(4 * b), 0, error);
    end
    for (int j = 0; j < 32; j++)
      apb_transfer(0, ADDRESS_CAPACITY + 12'(4 * j), 0, error);
  endtask

  task automatic random_access();
    bit          error;
    logic [31:0] data;
    data = $urandom;
    case ($urandom_range(0, 99)) inside
      [0:3]:   read_every_register();
      [4:17]:  apb_transfer(1, ADDRESS_INJECT, {23'b0, ($urandom_range(0, 9) < 8), 3'b0, data[4], 1'b0, data[2:0]}, error);
      [18:29]: apb_transfer(1, mapped_address($urandom_range(4, 7)), data, error);
      [30:35]: apb_transfer(1, ADDRESS_STATUS, data, error);
      [36:41]: apb_transfer(1, ADDRESS_OUTPUT_ENABLE, ($urandom_range(0, 2) == 0) ? 32'hFFFF_FFFF : data | 32'h0F0F_0F0F, error);
      [42:44]: apb_transfer(1, ADDRESS_INPUT_ENABLE, ($urandom_range(0, 2) == 0) ? 32'hFFFF_FFFF : data | 32'hF0F0_F0F0, error);
      [45:54]: apb_transfer(1, ADDRESS_CAPACITY + 12'(4 * $urandom_range(0, 31)), {24'b0, 8'($urandom_range(0, 12))}, error);
      [55:94]: apb_transfer(0, mapped_address($urandom_range(0, 8)), data, error);
      default: apb_transfer($urandom_range(0, 1), 12'h018 + 12'(4 * $urandom_range(0, 1000)), data, error);
    endcase
  endtask

  initial begin : apb
    seed_process(3);
    wait (apb_rst_n === 1'b1 && core_rst_n === 1'b1);
    forever begin
      if (core_rst_n !== 1'b1) begin
        @(posedge apb_clk);
      end else if (configure_needed) begin
        repeat (8) @(posedge apb_clk);
        configure();
      end else if (directed) begin
        @(posedge apb_clk);
      end else begin
        random_access();
        repeat ($urandom_range(0, 6)) @(posedge apb_clk);
      end
    end
  end

  // ==========================================================================
  // Decrement of a count zeroed by an uncorrectable error
  // ==========================================================================

  // Random traffic almost never reaches this. After a reset, one count holds
  // a double error. Its input is enabled, and an increment of the same count
  // issues at s = 0 of the slot whose grant step picks it, so the increment
  // zeroes the count in S3 and the decrement takes that 0 by forwarding.
  bit     directed;
  longint directed_cases;

  task automatic offer_request(int input_index, logic [23:0] word);
    #(2 * DRIVE_DELAY);
    req_data[24*input_index +: 24] = word;
    req_valid[input_index]         = 1;
  endtask

  task automatic underflow_case();
    int bank         = $urandom_range(0, 7);
    int input_index  = 4 * bank + $urandom_range(0, 3);
    int output_index = $urandom_range(0, 31);
    bit error;

    directed = 1;
    @(posedge core_clk);
    #(DRIVE_DELAY) req_valid = '0;
    hold_both_resets();
    wait (!configure_needed);
    apb_transfer(1, ADDRESS_CAPACITY + 12'(4 * output_index), 32'd8, error);
    apb_transfer(1, ADDRESS_INPUT_ENABLE, ~(32'h1 << input_index), error);
    apb_transfer(1, ADDRESS_INJECT, 32'h110 | 32'(bank), error);

    @(posedge core_clk);
    offer_request(input_index, request_word(output_index, 1, 0));
    for (int wait_cycles = 0; wait_cycles < 400 && bank_injected[bank] !== 1'b1; wait_cycles++)
      @(negedge core_clk);

    // The enable must land before s = 14, or the slot's sample takes it
    // without the increment.
    fork
      apb_transfer(1, ADDRESS_INPUT_ENABLE, 32'hFFFF_FFFF, error);
      begin
        for (int wait_cycles = 0; wait_cycles < 400 && u_golden.input_enable[input_index] !== 1'b1; wait_cycles++)
          @(negedge core_clk);
        if (u_golden.slot_cycle <= 4'd13) begin
          while (u_golden.slot_cycle !== 4'd13)
            @(negedge core_clk);
          @(posedge core_clk);
          offer_request(input_index, request_word(output_index, 1, 0));
        end
      end
    join
    repeat (48) @(posedge core_clk);
    directed_cases++;
    directed = 0;
  endtask

  // ==========================================================================
  // End of the run
  // ==========================================================================

  function automatic bit reached(string name, longint count);
    if (count == 0)
      $display("LOCKSTEP FAIL not reached: %s", name);
    return count > 0;
  endfunction

  task automatic finish_run();
    bit all_reached = 1;
    $display("LOCKSTEP seed=%0d core_cycles=%0d compared=%0d apb_compared=%0d mismatches=%0d",
             seed, core_cycle, core_compared, apb_compared, mismatches);
    $display("LOCKSTEP takes=%0d grants=%0d parity_errors=%0d saturations=%0d underflows=%0d credit_underflows=%0d",
             takes, grants, parity_errors, saturations, underflows, credit_underflows);
    $display("LOCKSTEP injections=%0d corrected=%0d uncorrectable=%0d counter_clears=%0d",
             injections, corrections, uncorrectables, clears);
    $display("LOCKSTEP core_resets=%0d apb_resets=%0d scan_episodes=%0d scan_cycles=%0d gate_checks=%0d thermometer_checks=%0d",
             core_resets, apb_resets, scan_episodes, scan_cycles, gate_checks, thermometer_checks);
    $display("LOCKSTEP apb_transfers=%0d apb_errors=%0d register_reads=%0d directed_cases=%0d",
             apb_transfers, apb_errors, register_reads, directed_cases);
    if (mismatches == 0) begin
      all_reached &= reached("grants", grants);
      all_reached &= reached("parity errors", parity_errors);
      all_reached &= reached("saturation", saturations);
      all_reached &= reached("underflow", underflows);
      all_reached &= reached("credit underflow", credit_underflows);
      all_reached &= reached("injected errors", injections);
      all_reached &= reached("corrected errors", corrections);
      all_reached &= reached("uncorrectable errors", uncorrectables);
      all_reached &= reached("counter clears", clears);
      all_reached &= reached("core resets", core_resets);
      all_reached &= reached("APB resets", apb_resets);
      all_reached &= reached("scan shifts", scan_episodes);
      all_reached &= reached("gate checks", gate_checks);
    end
    if (mismatches > 0 || !all_reached) begin
      $error("lockstep: run failed");
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  endtask

endmodule

// ============================================================================
// Gate check
// ============================================================================

// Bound into every clock gate. While scan_en is high the gate must pass each
// clock edge, whatever its enable, so that every gated flop shifts.
module lockstep_gate_check (
  input logic CLK,
  input logic GCLK
);

  bit shift_edge;

  always @(negedge CLK) shift_edge = lockstep_tb.scan_en === 1'b1;

  always @(posedge CLK) begin
    if (shift_edge) begin
      #0.01;
      lockstep_tb.gate_checks++;
      if (GCLK !== 1'b1)
        lockstep_tb.report_mismatch("scan", $sformatf("clock gate %m closed while scan_en is high"));
    end
  end

endmodule
