// ============================================================================
// apb_control_tb.sv : APB bridge and register file across resets
// ============================================================================

module apb_control_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic apb_clk  = 1'b0;
  logic core_clk = 1'b0;
  int   core_phase_ps;

  // The core clock starts at a seed-dependent phase so that runs with other
  // seeds meet the APB clock at other points.
  initial begin
    core_phase_ps = int'($urandom % 1250);
    $display("core_clk phase %0d ps", core_phase_ps);
    repeat (core_phase_ps) #1ps;
    forever begin
      #625ps;
      core_clk = !core_clk;
    end
  end

  always begin
    #5ns;
    apb_clk = !apb_clk;
  end

  // ==========================================================================
  // Resets as at the top level
  // ==========================================================================

  logic core_rst_n = 1'b0;
  logic apb_rst_n  = 1'b0;
  logic core_reset_released;
  logic apb_reset_released;
  logic core_reset;
  logic apb_reset;
  logic core_in_reset;

  synchronizer #(.STAGES(3), .WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_sync (
    .clock    (core_clk),
    .reset    (1'b0),
    .data_in  (core_rst_n),
    .data_out (core_reset_released)
  );

  synchronizer #(.STAGES(2), .WIDTH(1), .RESET_VALUE(1'b0)) u_apb_reset_sync (
    .clock    (apb_clk),
    .reset    (1'b0),
    .data_in  (apb_rst_n),
    .data_out (apb_reset_released)
  );

  assign core_reset = !core_reset_released;
  assign apb_reset  = !apb_reset_released;

  synchronizer #(.STAGES(2), .WIDTH(1), .RESET_VALUE(1'b1)) u_core_status_sync (
    .clock    (apb_clk),
    .reset    (apb_reset),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic           psel    = 1'b0;
  logic           penable = 1'b0;
  logic           pwrite  = 1'b0;
  logic [11:0]    paddr   = '0;
  logic [31:0]    pwdata  = '0;
  logic [31:0]    prdata;
  logic           pready;
  logic           pslverr;

  logic           access_request;
  logic           access_write;
  logic [9:0]     access_address;
  logic [31:0]    access_write_data;
  logic           access_acknowledge;
  logic [31:0]    access_read_data;
  logic           access_error;

  logic [31:0]    input_enable;
  logic [31:0]    output_enable;
  logic [32*8-1:0] capacity;
  logic [7:0]     inject_arm;
  logic           inject_double;

  logic [7:0]     inject_done       = '0;
  logic [7:0]     ecc_corrected     = '0;
  logic [7:0]     ecc_uncorrectable = '0;
  logic [31:0]    parity_error      = '0;
  logic [7:0]     count_saturated   = '0;
  logic [7:0]     count_underflow   = '0;
  logic           credit_underflow  = 1'b0;
  logic           initialized;
  int             init_cycles;

  apb_bridge u_apb_bridge (
    .clock              (apb_clk),
    .reset              (apb_reset),
    .core_in_reset      (core_in_reset),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_paddr          (paddr),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  control_registers u_control_registers (
    .clock              (core_clk),
    .reset              (core_reset),
    .test_enable        (1'b0),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .input_enable       (input_enable),
    .output_enable      (output_enable),
    .capacity           (capacity),
    .inject_arm         (inject_arm),
    .inject_double      (inject_double),
    .inject_done        (inject_done),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrectable  (ecc_uncorrectable),
    .parity_error       (parity_error),
    .count_saturated    (count_saturated),
    .count_underflow    (count_underflow),
    .credit_underflow   (credit_underflow),
    .initialized        (initialized)
  );

  // Bank initialization takes 64 cycles after each core reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      init_cycles <= 0;
    end else if (init_cycles < 64) begin
      init_cycles <= init_cycles + 1;
    end
  end

  assign initialized = !core_reset && init_cycles == 64;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] INPUT_ENABLE      = 12'h000;
  localparam logic [11:0] OUTPUT_ENABLE     = 12'h004;
  localparam logic [11:0] STATUS            = 12'h008;
  localparam logic [11:0] ECC_INJECT        = 12'h00C;
  localparam logic [11:0] PARITY_ERRORS     = 12'h010;
  localparam logic [11:0] ECC_CORRECTED     = 12'h020;
  localparam logic [11:0] ECC_UNCORRECTABLE = 12'h040;
  localparam logic [11:0] CAPACITY          = 12'h080;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  int          errors;
  int          checks;
  longint      core_cycle;

  logic [31:0] model_input_enable;
  logic [31:0] model_output_enable;
  logic [7:0]  model_capacity [32];
  logic [2:0]  model_bank;
  logic        model_double;
  logic        model_arm;
  logic [5:0]  model_status;
  int          model_parity_errors;
  int          model_corrected [8];
  int          model_uncorrectable [8];

  function automatic void model_reset();
    model_input_enable  = '1;
    model_output_enable = '1;
    model_bank          = '0;
    model_double        = 1'b0;
    model_arm           = 1'b0;
    model_status        = '0;
    model_parity_errors = 0;
    for (int k = 0; k < 32; k++) begin
      model_capacity[k] = '0;
    end
    for (int b = 0; b < 8; b++) begin
      model_corrected[b]     = 0;
      model_uncorrectable[b] = 0;
    end
  endfunction

  function automatic int saturate(input int value);
    return value > 65535 ? 65535 : value;
  endfunction

  function automatic bit mapped(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return word <= 10'd4 || (word >= 10'd8 && word <= 10'd23) || (word >= 10'd32 && word <= 10'd63);
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    if (word == 10'd0) return model_input_enable;
    if (word == 10'd1) return model_output_enable;
    if (word == 10'd2) return {23'b0, initialized, 2'b0, model_status};
    if (word == 10'd3) return {23'b0, model_arm, 3'b0, model_double, 1'b0, model_bank};
    if (word == 10'd4) return 32'(model_parity_errors);
    if (word >= 10'd8 && word <= 10'd15) return 32'(model_corrected[word[2:0]]);
    if (word >= 10'd16 && word <= 10'd23) return 32'(model_uncorrectable[word[2:0]]);
    if (word >= 10'd32 && word <= 10'd63) return {24'b0, model_capacity[word[4:0]]};
    return '0;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    logic [9:0] word;
    word = address[11:2];
    if (word == 10'd0) model_input_enable = data;
    if (word == 10'd1) model_output_enable = data;
    if (word == 10'd2) model_status = model_status & ~data[5:0];
    if (word == 10'd3) begin
      model_bank   = data[2:0];
      model_double = data[4];
      model_arm    = data[8];
    end
    if (word == 10'd4) model_parity_errors = 0;
    if (word >= 10'd8 && word <= 10'd15) model_corrected[word[2:0]] = 0;
    if (word >= 10'd16 && word <= 10'd23) model_uncorrectable[word[2:0]] = 0;
    if (word >= 10'd32 && word <= 10'd63) model_capacity[word[4:0]] = data[7:0];
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(negedge apb_clk) begin
    if (!apb_reset) begin
      if ($isunknown({pready, pslverr, prdata})) begin
        fail("APB response is unknown");
      end
    end
    if (apb_reset && pready) begin
      fail("apb_pready high while the APB domain is in reset");
    end
    if (pslverr && !pready) begin
      fail("apb_pslverr high without apb_pready");
    end
    if ((!pready || pslverr) && prdata != '0) begin
      fail($sformatf("apb_prdata %08h without an OKAY response", prdata));
    end
    if (pready && !(psel && penable)) begin
      fail("apb_pready outside an access phase");
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam int TRANSFER_LIMIT = 60;

  int transfer_cycles;
  bit completed_in_core_reset;

  // Signals change at the falling edge of apb_clk. The transfer is given up
  // when the APB domain enters reset, as a master on the same reset would do.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit abandoned);
    int cycles;
    cycles    = 0;
    abandoned = 1'b0;
    @(negedge apb_clk);
    psel     = 1'b1;
    penable  = 1'b0;
    pwrite   = write;
    paddr    = address;
    pwdata   = data;
    @(negedge apb_clk);
    penable  = 1'b1;
    forever begin
      @(negedge apb_clk);
      cycles++;
      if (apb_reset) begin
        abandoned = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      if (cycles > TRANSFER_LIMIT) begin
        fail($sformatf("transfer to %03h stalled", address));
        $fatal(1, "BENCH FAIL");
      end
    end
    read_data               = prdata;
    error                   = pslverr;
    transfer_cycles         = cycles + 1;
    completed_in_core_reset = core_reset;
    @(negedge apb_clk);
    psel     = 1'b0;
    penable  = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          abandoned;
    apb_access(1'b1, address, data, read_data, error, abandoned);
    checks++;
    if (error != !mapped(address)) begin
      fail($sformatf("write %03h: pslverr %0d", address, error));
    end
    if (!error) begin
      model_write(address, data);
    end
  endtask

  task automatic read_register(input logic [11:0] address);
    logic [31:0] read_data;
    bit          error;
    bit          abandoned;
    apb_access(1'b0, address, '0, read_data, error, abandoned);
    checks++;
    if (error != !mapped(address)) begin
      fail($sformatf("read %03h: pslverr %0d", address, error));
    end else if (!error && read_data !== model_read(address)) begin
      fail($sformatf("read %03h: %08h, expected %08h", address, read_data, model_read(address)));
    end
  endtask

  task automatic read_all();
    read_register(INPUT_ENABLE);
    read_register(OUTPUT_ENABLE);
    read_register(STATUS);
    read_register(ECC_INJECT);
    read_register(PARITY_ERRORS);
    for (int b = 0; b < 8; b++) begin
      read_register(ECC_CORRECTED + 12'(4 * b));
      read_register(ECC_UNCORRECTABLE + 12'(4 * b));
    end
    for (int j = 0; j < 32; j++) begin
      read_register(CAPACITY + 12'(4 * j));
    end
  endtask

  // ==========================================================================
  // Core side checks and events
  // ==========================================================================

  task automatic check_outputs();
    repeat (4) @(posedge core_clk);
    checks++;
    if (input_enable !== model_input_enable || output_enable !== model_output_enable) begin
      fail($sformatf("enables %08h %08h, expected %08h %08h", input_enable, output_enable,
                     model_input_enable, model_output_enable));
    end
    for (int j = 0; j < 32; j++) begin
      if (capacity[8*j +: 8] !== model_capacity[j]) begin
        fail($sformatf("capacity[%0d] %02h, expected %02h", j, capacity[8*j +: 8], model_capacity[j]));
      end
    end
    if (inject_arm !== (model_arm ? 8'(1) << model_bank : 8'b0) || inject_double !== model_double) begin
      fail($sformatf("inject_arm %02h double %0d", inject_arm, inject_double));
    end
  endtask

  // One cycle of event pulses, driven from the falling edge
  task automatic pulse_events(input logic [31:0] parity, input logic [7:0] corrected,
                              input logic [7:0] uncorrectable, input logic [7:0] saturated,
                              input logic [7:0] underflow, input logic credit);
    @(negedge core_clk);
    parity_error       = parity;
    ecc_corrected      = corrected;
    ecc_uncorrectable  = uncorrectable;
    count_saturated    = saturated;
    count_underflow    = underflow;
    credit_underflow   = credit;
    @(negedge core_clk);
    parity_error       = '0;
    ecc_corrected      = '0;
    ecc_uncorrectable  = '0;
    count_saturated    = '0;
    count_underflow    = '0;
    credit_underflow   = 1'b0;
    model_parity_errors = saturate(model_parity_errors + $countones(parity));
    for (int b = 0; b < 8; b++) begin
      model_corrected[b]     = saturate(model_corrected[b] + int'(corrected[b]));
      model_uncorrectable[b] = saturate(model_uncorrectable[b] + int'(uncorrectable[b]));
    end
    model_status = model_status | {credit, |underflow, |saturated, |uncorrectable, |corrected, |parity};
  endtask

  task automatic settle_events();
    repeat (6) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Reset control
  // ==========================================================================

  task automatic wait_initialized();
    wait (initialized === 1'b1);
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic start_both();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #100ns;
    apb_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    model_reset();
    wait_initialized();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_values();
    logic [31:0] read_data;
    bit          error;
    bit          abandoned;
    $display("TEST reset values");
    read_all();
    check_outputs();
    apb_access(1'b0, STATUS, '0, read_data, error, abandoned);
    $display("FIGURE transfer_cycles %0d", transfer_cycles);
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    $display("TEST read and write of every register");
    for (int pass = 0; pass < 3; pass++) begin
      value = $urandom;
      write_register(INPUT_ENABLE, value);
      value = $urandom;
      write_register(OUTPUT_ENABLE, value);
      for (int j = 0; j < 32; j++) begin
        value = $urandom;
        write_register(CAPACITY + 12'(4 * j), value);
      end
      value = $urandom & 32'hFFFF_FEFF;
      write_register(ECC_INJECT, value);
      check_outputs();
      read_all();
    end
    write_register(INPUT_ENABLE, 32'h0000_0000);
    write_register(OUTPUT_ENABLE, 32'hFFFF_FFFF);
    check_outputs();
    read_all();
  endtask

  task automatic test_unmapped();
    logic [11:0] address;
    logic [11:0] unmapped_addresses [] = '{12'h014, 12'h018, 12'h01C, 12'h060, 12'h07C,
                                           12'h100, 12'h200, 12'h800, 12'hFFC, 12'h104};
    $display("TEST unmapped addresses");
    foreach (unmapped_addresses[k]) begin
      write_register(unmapped_addresses[k], 32'hFFFF_FFFF);
      read_register(unmapped_addresses[k]);
    end
    for (int k = 0; k < 20; k++) begin
      address = 12'($urandom);
      if (!mapped(address)) begin
        write_register(address, $urandom);
        read_register(address);
      end
    end
    // Byte address bits 1:0 are ignored
    write_register(CAPACITY + 12'h007, 32'h0000_005A);
    read_register(CAPACITY + 12'h004);
    read_register(CAPACITY + 12'h006);
    check_outputs();
    read_all();
  endtask

  task automatic test_status();
    $display("TEST status bits");
    read_register(STATUS);
    for (int k = 0; k < 6; k++) begin
      pulse_events(k == 0 ? 32'h0000_0100 : '0, k == 1 ? 8'h04 : '0, k == 2 ? 8'h80 : '0,
                   k == 3 ? 8'h01 : '0, k == 4 ? 8'h10 : '0, k == 5);
      settle_events();
      read_register(STATUS);
    end
    write_register(STATUS, 32'h0000_0105);
    read_register(STATUS);
    write_register(STATUS, 32'hFFFF_FFFF);
    read_register(STATUS);
    pulse_events('0, '0, '0, 8'h20, '0, 1'b1);
    settle_events();
    read_register(STATUS);
    write_register(STATUS, 32'h0000_0020);
    read_register(STATUS);
    write_register(STATUS, 32'h0000_003F);
    read_register(STATUS);
  endtask

  task automatic test_counters();
    logic [31:0] pattern;
    $display("TEST counters");
    for (int k = 0; k < 40; k++) begin
      pattern = $urandom;
      pulse_events(pattern & $urandom, 8'($urandom), 8'($urandom), '0, '0, 1'b0);
    end
    pulse_events('1, '1, '1, '0, '0, 1'b0);
    settle_events();
    read_all();
    for (int b = 0; b < 8; b++) begin
      write_register(ECC_CORRECTED + 12'(4 * b), $urandom);
      read_all();
    end
    write_register(PARITY_ERRORS, '0);
    write_register(ECC_UNCORRECTABLE + 12'h01C, '0);
    read_all();

    // Saturation of PARITY_ERRORS and of one bank counter
    @(negedge core_clk);
    parity_error   = '1;
    ecc_corrected  = 8'h08;
    repeat (65540) @(negedge core_clk);
    parity_error   = '0;
    ecc_corrected  = '0;
    model_parity_errors = 65535;
    model_corrected[3]  = 65535;
    model_status        = model_status | 6'b000011;
    settle_events();
    read_register(PARITY_ERRORS);
    read_register(ECC_CORRECTED + 12'h00C);
    read_register(STATUS);
    pulse_events(32'h8000_0001, 8'h08, '0, '0, '0, 1'b0);
    settle_events();
    read_register(PARITY_ERRORS);
    read_register(ECC_CORRECTED + 12'h00C);
    write_register(PARITY_ERRORS, '0);
    write_register(ECC_CORRECTED + 12'h00C, '0);
    write_register(STATUS, 32'h3F);
    read_all();
  endtask

  // A counter written in the cycle that counts an event reads 0 and loses
  // the event; a status bit cleared while its event recurs stays set.
  task automatic test_write_meets_event();
    longint strobe_cycle;
    longint last_event_cycle;
    $display("TEST write meeting an event");
    @(negedge core_clk);
    ecc_uncorrectable  = 8'h02;
    parity_error       = 32'h0001_0000;
    fork
      begin
        wait (u_control_registers.write_strobe === 1'b1);
        strobe_cycle = core_cycle;
      end
      write_register(ECC_UNCORRECTABLE + 12'h004, '0);
    join
    repeat (10) @(negedge core_clk);
    last_event_cycle = core_cycle;
    ecc_uncorrectable  = '0;
    @(negedge core_clk);
    model_uncorrectable[1] = int'(last_event_cycle - strobe_cycle);
    model_status           = model_status | 6'b000101;
    model_parity_errors    = 0;
    settle_events();
    read_register(ECC_UNCORRECTABLE + 12'h004);

    write_register(STATUS, 32'h0000_0001);
    model_status[0] = 1'b1;
    read_register(STATUS);
    @(negedge core_clk);
    parity_error  = '0;
    settle_events();
    write_register(PARITY_ERRORS, '0);
    write_register(STATUS, 32'h0000_0005);
    read_register(STATUS);
    read_register(PARITY_ERRORS);
  endtask

  // Pulses bank events of one cycle so that their registered copy meets the
  // write strobe (lead 1) or follows it (lead 0).
  task automatic pulse_at_strobe(input int lead, input logic [7:0] corrected, input logic credit);
    wait (u_control_registers.u_request_sync.stage[0] === 1'b1
          && u_control_registers.request_synced === 1'b0);
    if (lead == 0) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    ecc_corrected    = corrected;
    credit_underflow = credit;
    @(negedge core_clk);
    ecc_corrected    = '0;
    credit_underflow = 1'b0;
  endtask

  task automatic test_aligned_events();
    $display("TEST events in the cycle of a write");
    write_register(STATUS, 32'h0000_003F);
    fork
      pulse_at_strobe(1, 8'h10, 1'b1);
      write_register(STATUS, 32'h0000_0022);
    join
    model_status       = model_status | 6'b100010;
    model_corrected[4] = model_corrected[4] + 1;
    settle_events();
    read_register(STATUS);
    write_register(STATUS, 32'h0000_0022);
    read_register(STATUS);

    pulse_events('0, 8'h10, '0, '0, '0, 1'b0);
    pulse_events('0, 8'h10, '0, '0, '0, 1'b0);
    settle_events();
    read_register(ECC_CORRECTED + 12'h010);
    fork
      pulse_at_strobe(1, 8'h10, 1'b0);
      write_register(ECC_CORRECTED + 12'h010, '0);
    join
    settle_events();
    read_register(ECC_CORRECTED + 12'h010);
    fork
      pulse_at_strobe(0, 8'h10, 1'b0);
      write_register(ECC_CORRECTED + 12'h010, '0);
    join
    model_corrected[4] = 1;
    model_status       = model_status | 6'b000010;
    settle_events();
    read_register(ECC_CORRECTED + 12'h010);
    read_register(STATUS);
  endtask

  task automatic test_inject();
    $display("TEST error injection");
    write_register(ECC_INJECT, 32'h0000_0115);
    check_outputs();
    read_register(ECC_INJECT);
    pulse_events('0, '0, '0, '0, '0, 1'b0);
    @(negedge core_clk);
    inject_done  = 8'h20;
    @(negedge core_clk);
    inject_done  = '0;
    model_arm = 1'b0;
    check_outputs();
    read_register(ECC_INJECT);

    // A done pulse of another bank leaves the arm alone
    write_register(ECC_INJECT, 32'h0000_0102);
    @(negedge core_clk);
    inject_done  = 8'hFB;
    @(negedge core_clk);
    inject_done  = '0;
    check_outputs();
    read_register(ECC_INJECT);

    // A write while armed replaces the value
    write_register(ECC_INJECT, 32'h0000_0107);
    check_outputs();
    read_register(ECC_INJECT);
    write_register(ECC_INJECT, 32'h0000_0017);
    check_outputs();
    read_register(ECC_INJECT);
    write_register(ECC_INJECT, 32'h0000_0100);
    check_outputs();
    @(negedge core_clk);
    inject_done  = 8'h01;
    @(negedge core_clk);
    inject_done  = '0;
    model_arm = 1'b0;
    check_outputs();
    read_register(ECC_INJECT);
  endtask

  // A core reset starting at each core cycle from two apb_clk cycles before
  // the setup phase to the end of the transfer.
  int reset_okay_before;
  int reset_okay_during;
  int reset_error;

  task automatic core_reset_during(input bit write, input int offset);
    logic [31:0] value;
    logic [31:0] read_data;
    bit          error;
    bit          abandoned;
    value = 32'h0000_0080 | 32'($urandom & 32'h7F);
    write_register(CAPACITY + 12'h014, value);
    @(negedge apb_clk);
    fork
      begin
        @(negedge apb_clk);
        apb_access(write, CAPACITY + 12'h014, write ? ~value : '0, read_data, error, abandoned);
      end
      begin
        repeat (offset) @(posedge core_clk);
        #100ps;
        core_rst_n = 1'b0;
        #100ns;
        core_rst_n = 1'b1;
      end
    join
    checks++;
    if (!error && !write && read_data !== value) begin
      fail($sformatf("read meeting a core reset at %0d: %08h, expected %08h", offset, read_data, value));
    end
    if (error) begin
      reset_error++;
    end else if (completed_in_core_reset) begin
      reset_okay_during++;
    end else begin
      reset_okay_before++;
    end
    wait (core_rst_n === 1'b1);
    model_reset();
    wait_initialized();
    read_register(CAPACITY + 12'h014);
    read_register(INPUT_ENABLE);
    check_outputs();
  endtask

  task automatic test_core_reset_sweep();
    $display("TEST core reset in each cycle of a read and a write");
    reset_okay_before = 0;
    reset_okay_during = 0;
    reset_error       = 0;
    for (int offset = 0; offset < 96; offset++) begin
      core_reset_during(1'b0, offset);
      core_reset_during(1'b1, offset);
    end
    $display("FIGURE core_reset_okay_before %0d", reset_okay_before);
    $display("FIGURE core_reset_okay_during %0d", reset_okay_during);
    $display("FIGURE core_reset_error %0d", reset_error);
    checks++;
    if (reset_okay_during == 0 || reset_error == 0 || reset_okay_before == 0) begin
      fail("the core reset sweep did not reach every outcome");
    end
  endtask

  // Both resets asserted, apb_rst_n released first, an access in its first
  // cycles; then the opposite order.
  task automatic test_both_resets();
    logic [31:0] read_data;
    bit          error;
    bit          abandoned;
    $display("TEST both resets, access in the first cycle");
    for (int delay = 0; delay < 4; delay++) begin
      @(negedge apb_clk);
      core_rst_n = 1'b0;
      apb_rst_n  = 1'b0;
      #100ns;
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
      repeat (delay) @(negedge apb_clk);
      apb_access(1'b0, INPUT_ENABLE, '0, read_data, error, abandoned);
      checks++;
      if (!error) begin
        fail($sformatf("access %0d cycles after the APB reset, core in reset: no pslverr", delay));
      end
      apb_access(1'b1, INPUT_ENABLE, 32'h1234_5678, read_data, error, abandoned);
      if (!error) begin
        fail("write while the core is in reset: no pslverr");
      end
      core_rst_n = 1'b1;
      model_reset();
      wait_initialized();
      read_register(INPUT_ENABLE);
      read_register(CAPACITY);
    end

    for (int delay = 0; delay < 4; delay++) begin
      @(negedge apb_clk);
      core_rst_n = 1'b0;
      apb_rst_n  = 1'b0;
      #100ns;
      core_rst_n = 1'b1;
      model_reset();
      wait (initialized === 1'b1);
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
      repeat (delay) @(negedge apb_clk);
      write_register(CAPACITY + 12'h008, 32'h0000_0033);
      read_register(CAPACITY + 12'h008);
    end

    // Both released in one cycle
    @(negedge apb_clk);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #100ns;
    @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    model_reset();
    apb_access(1'b0, INPUT_ENABLE, '0, read_data, error, abandoned);
    checks++;
    if (error || read_data !== 32'hFFFF_FFFF) begin
      fail("read after both resets was not served normally");
    end
    wait_initialized();
    read_all();
  endtask

  // An APB reset in each cycle of a transfer; the next transfer must not
  // take the acknowledge or data of the abandoned one.
  task automatic test_apb_reset_sweep();
    logic [31:0] read_data;
    bit          error;
    bit          abandoned;
    bit          write;
    $display("TEST APB reset in each cycle of a transfer");
    write_register(CAPACITY + 12'h01C, 32'h0000_0071);
    write_register(CAPACITY + 12'h020, 32'h0000_0092);
    for (int offset = 0; offset < 64; offset++) begin
      write = offset[0];
      @(negedge apb_clk);
      fork
        apb_access(write, CAPACITY + 12'h01C, 32'h0000_00E4, read_data, error, abandoned);
        begin
          repeat (offset) @(posedge core_clk);
          #100ps;
          apb_rst_n = 1'b0;
          #40ns;
          apb_rst_n = 1'b1;
        end
      join
      if (write && !abandoned && !error) begin
        model_write(CAPACITY + 12'h01C, 32'h0000_00E4);
      end
      wait (apb_rst_n === 1'b1);
      read_register(CAPACITY + 12'h020);
      // An abandoned write may or may not have taken effect
      if (write && abandoned) begin
        model_capacity[7] = capacity[8*7 +: 8];
        checks++;
        if (model_capacity[7] != 8'h71 && model_capacity[7] != 8'hE4) begin
          fail("abandoned write left an unknown value");
        end
      end
      read_register(CAPACITY + 12'h01C);
      write_register(CAPACITY + 12'h01C, 32'h0000_0071);
      check_outputs();
    end
  endtask

  task automatic test_core_reset_clears();
    $display("TEST core reset clears the core registers");
    write_register(INPUT_ENABLE, 32'h0F0F_0F0F);
    write_register(ECC_INJECT, 32'h0000_0113);
    pulse_events(32'h0000_0003, 8'h01, 8'h01, 8'h01, 8'h01, 1'b1);
    settle_events();
    read_all();
    @(negedge apb_clk);
    core_rst_n = 1'b0;
    #100ns;
    core_rst_n = 1'b1;
    model_reset();
    wait_initialized();
    check_outputs();
    read_all();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors     = 0;
    checks     = 0;
    core_cycle = 0;
    model_reset();
    start_both();
    test_reset_values();
    test_read_write();
    test_unmapped();
    test_status();
    test_counters();
    test_write_meets_event();
    test_aligned_events();
    test_inject();
    test_core_reset_clears();
    test_core_reset_sweep();
    test_both_resets();
    test_apb_reset_sweep();
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
