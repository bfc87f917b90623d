// ============================================================================
// grant_egress_tb.sv : grant port registers and slot timer
// ============================================================================

module grant_egress_tb;

  logic             clock;
  logic             reset;
  logic [3:0]       slot_cycle;
  logic [4:0]       slot_number;
  logic [31:0]      in_matched;
  logic [32*5-1:0]  match_output;
  logic [31:0]      match_last;
  logic [31:0]      grant_valid;
  logic [32*12-1:0] grant_data;

  logic [31:0]      model_valid;
  logic [11:0]      model_data [32];
  int               model_cycle;
  int               model_slot;
  int               cycles;
  int               errors;
  int               grants;
  int               seed;

  slot_timer u_slot_timer (
    .clock       (clock),
    .reset       (reset),
    .slot_cycle  (slot_cycle),
    .slot_number (slot_number)
  );

  grant_egress dut (
    .clock        (clock),
    .reset        (reset),
    .test_enable  (1'b0),
    .slot_cycle   (slot_cycle),
    .slot_number  (slot_number),
    .in_matched   (in_matched),
    .match_output (match_output),
    .match_last   (match_last),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data)
  );

  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // Model step for the inputs of the current cycle
  task automatic model_step();
    if (reset) begin
      model_valid = '0;
      model_cycle = 0;
      model_slot  = 0;
      for (int i = 0; i < 32; i++) begin
        model_data[i] = '0;
      end
      return;
    end
    model_valid = '0;
    if (model_cycle == 8) begin
      for (int i = 0; i < 32; i++) begin
        if (in_matched[i]) begin
          model_valid[i] = 1'b1;
          model_data[i]  = {1'b0, 5'(model_slot), match_last[i], match_output[5*i +: 5]};
          model_data[i][11] = ~^model_data[i][10:0];
          grants++;
        end
      end
    end
    if (model_cycle == 15) begin
      model_slot = (model_slot + 1) % 32;
    end
    model_cycle = (model_cycle + 1) % 16;
  endtask

  task automatic cycle();
    model_step();
    @(negedge clock);
    cycles++;
    if (slot_cycle !== 4'(model_cycle) || slot_number !== 5'(model_slot)) begin
      errors++;
      $error("cycle %0d: slot %0d cycle %0d, expected %0d %0d", cycles, slot_number, slot_cycle, model_slot, model_cycle);
    end
    if (grant_valid !== model_valid) begin
      errors++;
      $error("cycle %0d: grant_valid %h, expected %h", cycles, grant_valid, model_valid);
    end
    for (int i = 0; i < 32; i++) begin
      if (grant_data[12*i +: 12] !== model_data[i]) begin
        errors++;
        $error("cycle %0d input %0d: grant_data %h, expected %h", cycles, i, grant_data[12*i +: 12], model_data[i]);
      end
      if (grant_valid[i] && ^grant_data[12*i +: 12] !== 1'b1) begin
        errors++;
        $error("cycle %0d input %0d: parity of grant_data is even", cycles, i);
      end
    end
  endtask

  initial begin
    cycles = 0;
    errors = 0;
    grants = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    reset        = 1'b1;
    in_matched   = '0;
    match_output = '0;
    match_last   = '0;
    repeat (2) cycle();
    reset = 1'b0;

    // Match state changes in every cycle, so only the value at s = 8 counts
    for (int n = 0; n < 40000; n++) begin
      in_matched   = $urandom() & $urandom();
      match_output = 160'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
      match_last   = $urandom();
      reset        = $urandom_range(2999) == 0;
      cycle();
    end

    if (errors == 0 && grants > 0) begin
      $display("grant_egress_tb PASS: %0d cycles, %0d grants", cycles, grants);
    end else begin
      $fatal(1, "grant_egress_tb FAIL: %0d errors, %0d grants", errors, grants);
    end
    $finish;
  end

endmodule
