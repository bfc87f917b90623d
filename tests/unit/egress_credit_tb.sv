// ============================================================================
// egress_credit_tb.sv : credit counts against a counter model
// ============================================================================

module egress_credit_tb;

  logic            clock;
  logic            reset;
  logic [3:0]      slot_cycle;
  logic [4:0]      slot_number;
  logic [127:0]    credit_return;
  logic [31:0]     output_enable;
  logic [32*8-1:0] capacity;
  logic [31:0]     out_matched;
  logic [31:0]     out_eligible;
  logic            credit_underflow;

  int              model_outstanding [32];
  int              model_return      [32];
  bit              model_eligible    [32];
  bit              model_underflow;
  int              cycles;
  int              errors;
  int              underflows;
  int              highest;
  int              seed;

  slot_timer u_slot_timer (
    .clock       (clock),
    .reset       (reset),
    .slot_cycle  (slot_cycle),
    .slot_number (slot_number)
  );

  egress_credit dut (
    .clock            (clock),
    .reset            (reset),
    .slot_cycle       (slot_cycle),
    .credit_return    (credit_return),
    .output_enable    (output_enable),
    .capacity         (capacity),
    .out_matched      (out_matched),
    .out_eligible     (out_eligible),
    .credit_underflow (credit_underflow)
  );

  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // Model step for the inputs of the current cycle
  task automatic model_step();
    bit excess;
    if (reset) begin
      for (int j = 0; j < 32; j++) begin
        model_outstanding[j] = 0;
        model_return[j]      = 0;
        model_eligible[j]    = 1'b0;
      end
      model_underflow = 1'b0;
      return;
    end
    excess = 1'b0;
    for (int j = 0; j < 32; j++) begin
      int total;
      if (slot_cycle == 4'd15) begin
        model_eligible[j] = output_enable[j] && model_outstanding[j] < int'(capacity[8*j +: 8]);
      end
      total = model_outstanding[j] + (slot_cycle == 4'd8 && out_matched[j] ? 1 : 0) - model_return[j];
      if (total < 0) begin
        excess = 1'b1;
        total  = 0;
      end
      model_outstanding[j] = total;
      model_return[j]      = int'(credit_return[4*j +: 4]);
      if (total > highest) begin
        highest = total;
      end
    end
    model_underflow = excess;
    if (excess) begin
      underflows++;
    end
  endtask

  task automatic cycle();
    model_step();
    @(negedge clock);
    cycles++;
    if (credit_underflow !== model_underflow) begin
      errors++;
      $error("cycle %0d: credit_underflow %b, expected %b", cycles, credit_underflow, model_underflow);
    end
    for (int j = 0; j < 32; j++) begin
      if (out_eligible[j] !== model_eligible[j]) begin
        errors++;
        $error("cycle %0d output %0d: out_eligible %b, expected %b", cycles, j, out_eligible[j], model_eligible[j]);
      end
    end
  endtask

  initial begin
    cycles     = 0;
    errors     = 0;
    underflows = 0;
    highest    = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    reset         = 1'b1;
    credit_return = '0;
    output_enable = '0;
    capacity      = '0;
    out_matched   = '0;
    repeat (2) cycle();
    reset = 1'b0;

    // Grants of eligible outputs, sparse returns, changing limits. The
    // returns are scarce in the first half, so the counts climb to their
    // capacities (255 for output 0), and heavier in the second, which also
    // has resets.
    for (int n = 0; n < 60000; n++) begin
      int return_chance;
      return_chance = n < 30000 ? 40 : 12;
      if ($urandom_range(199) == 0) begin
        output_enable    = $urandom() | $urandom();
        output_enable[0] = output_enable[0] || n < 30000;
      end
      if ($urandom_range(99) == 0) begin
        capacity[8*$urandom_range(1, 31) +: 8] = 8'($urandom());
      end
      if (n == 0) begin
        output_enable = '1;
        for (int j = 0; j < 32; j++) begin
          capacity[8*j +: 8] = j == 0 ? 8'd255 : 8'($urandom_range(255));
        end
      end
      out_matched = out_eligible & ($urandom() | $urandom());
      for (int j = 0; j < 32; j++) begin
        int value;
        value = 0;
        if ($urandom_range(return_chance) == 0) begin
          value = $urandom_range(20) == 0 ? $urandom_range(15) : 1;
        end
        credit_return[4*j +: 4] = 4'(value);
      end
      reset = n >= 30000 && $urandom_range(9999) == 0;
      cycle();
    end

    if (errors == 0 && underflows > 0 && highest == 255) begin
      $display("egress_credit_tb PASS: %0d cycles, %0d underflows, highest count %0d", cycles, underflows, highest);
    end else begin
      $fatal(1, "egress_credit_tb FAIL: %0d errors, %0d underflows, highest count %0d", errors, underflows, highest);
    end
    $finish;
  end

endmodule
