// ============================================================================
// matcher_tb.sv : matcher against a behavioural iSLIP model
// ============================================================================

module matcher_tb;

  logic            clock;
  logic            reset;
  logic [3:0]      slot_cycle;
  logic [4:0]      slot_number;
  logic [1023:0]   request;
  logic [1023:0]   last;
  logic [31:0]     out_eligible;
  logic [31:0]     input_enable;
  logic [31:0]     in_matched;
  logic [32*5-1:0] match_output;
  logic [31:0]     match_last;
  logic [31:0]     out_matched;

  int              cycles;
  int              errors;
  int              match_count;
  int              late_match_count;
  int              seed;

  slot_timer u_slot_timer (
    .clock       (clock),
    .reset       (reset),
    .slot_cycle  (slot_cycle),
    .slot_number (slot_number)
  );

  matcher dut (
    .clock        (clock),
    .reset        (reset),
    .test_enable  (1'b0),
    .slot_cycle   (slot_cycle),
    .request      (request),
    .last         (last),
    .out_eligible (out_eligible),
    .input_enable (input_enable),
    .in_matched   (in_matched),
    .match_output (match_output),
    .match_last   (match_last),
    .out_matched  (out_matched)
  );

  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // ==========================================================================
  // Behavioural model
  // ==========================================================================
  // One step per cycle, from the inputs of the cycle and the state before
  // its closing edge. Grants are held per output as the input granted.

  int   model_grant_pointer  [32];
  int   model_accept_pointer [32];
  int   model_granted_input  [32];
  bit   model_in_eligible    [32];
  bit   model_in_matched     [32];
  bit   model_out_matched    [32];
  bit   model_in_first       [32];
  int   model_match_output   [32];
  bit   model_match_last     [32];

  task automatic model_clear_slot();
    for (int k = 0; k < 32; k++) begin
      model_in_matched[k]   = 1'b0;
      model_out_matched[k]  = 1'b0;
      model_match_output[k] = 0;
      model_match_last[k]   = 1'b0;
    end
  endtask

  task automatic model_step(input int s);
    if (reset) begin
      for (int k = 0; k < 32; k++) begin
        model_grant_pointer[k]  = 0;
        model_accept_pointer[k] = 0;
        model_granted_input[k]  = -1;
        model_in_eligible[k]    = 1'b0;
        model_in_first[k]       = 1'b0;
      end
      model_clear_slot();
      return;
    end

    // Grant step
    if (s < 8 && s % 2 == 0) begin
      for (int j = 0; j < 32; j++) begin
        model_granted_input[j] = -1;
        if (out_eligible[j] && !model_out_matched[j]) begin
          for (int n = 0; n < 32; n++) begin
            int i;
            i = (model_grant_pointer[j] + n) % 32;
            if (request[32*i+j] && model_in_eligible[i] && !model_in_matched[i]) begin
              model_granted_input[j] = i;
              break;
            end
          end
        end
      end
    end

    // Accept step
    if (s < 8 && s % 2 == 1) begin
      bit accepted_input  [32];
      bit accepted_output [32];
      for (int k = 0; k < 32; k++) begin
        accepted_input[k]  = 1'b0;
        accepted_output[k] = 1'b0;
      end
      for (int i = 0; i < 32; i++) begin
        if (!model_in_matched[i]) begin
          for (int n = 0; n < 32; n++) begin
            int j;
            j = (model_accept_pointer[i] + n) % 32;
            if (model_granted_input[j] == i) begin
              accepted_input[i]     = 1'b1;
              accepted_output[j]    = 1'b1;
              model_match_output[i] = j;
              model_match_last[i]   = last[32*i+j];
              match_count++;
              if (s != 1) begin
                late_match_count++;
              end
              break;
            end
          end
        end
      end
      for (int k = 0; k < 32; k++) begin
        model_in_matched[k]  = model_in_matched[k] | accepted_input[k];
        model_out_matched[k] = model_out_matched[k] | accepted_output[k];
        if (s == 1) begin
          model_in_first[k] = accepted_input[k];
        end
      end
    end

    // Pointers of iteration-1 match_count
    if (s == 8) begin
      for (int i = 0; i < 32; i++) begin
        if (model_in_first[i]) begin
          model_accept_pointer[i]                    = (model_match_output[i] + 1) % 32;
          model_grant_pointer[model_match_output[i]] = (i + 1) % 32;
        end
      end
    end

    // Eligibility sample and end of slot
    if (s == 15) begin
      for (int i = 0; i < 32; i++) begin
        model_in_eligible[i] = input_enable[i];
      end
      model_clear_slot();
    end
  endtask

  task automatic compare();
    for (int i = 0; i < 32; i++) begin
      if (in_matched[i] !== model_in_matched[i]
          || out_matched[i] !== model_out_matched[i]
          || match_output[5*i +: 5] !== 5'(model_match_output[i])
          || match_last[i] !== model_match_last[i]) begin
        errors++;
        $error("cycle %0d s %0d port %0d: in_matched %b/%b out_matched %b/%b output %0d/%0d last %b/%b (dut/model)",
               cycles, slot_cycle, i, in_matched[i], model_in_matched[i], out_matched[i], model_out_matched[i],
               match_output[5*i +: 5], model_match_output[i], match_last[i], model_match_last[i]);
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change after the falling edge and hold to the next rising edge.
  // out_eligible changes only at the start of a slot, as its sample does.

  task automatic cycle();
    model_step(int'(slot_cycle));
    @(negedge clock);
    cycles++;
    compare();
  endtask

  task automatic fill_random(input int density);
    for (int k = 0; k < 1024; k++) begin
      request[k] = $urandom_range(99) < density;
      last[k]    = request[k] && $urandom_range(3) == 0;
    end
  endtask

  task automatic start();
    reset        = 1'b1;
    request      = '0;
    last         = '0;
    out_eligible = '0;
    input_enable = '0;
    repeat (3) cycle();
    reset = 1'b0;
  endtask

  // Run until s = 0 of the next slot
  task automatic to_slot_start();
    do begin
      cycle();
    end while (slot_cycle != 4'd0);
  endtask

  // Directed check of one input's match at s = 8
  task automatic expect_match(input int i, input bit matched, input int j);
    if (slot_cycle != 4'd8) begin
      errors++;
      $error("expect_match called at s %0d", slot_cycle);
    end
    if (in_matched[i] !== matched || (matched && match_output[5*i +: 5] !== 5'(j))) begin
      errors++;
      $error("cycle %0d input %0d: matched %b output %0d, expected %b %0d",
             cycles, i, in_matched[i], match_output[5*i +: 5], matched, j);
    end
  endtask

  task automatic to_cycle(input int s);
    while (slot_cycle != 4'(s)) begin
      cycle();
    end
  endtask

  // Every input requests output 0: grants rotate over the inputs
  task automatic test_rotation();
    start();
    input_enable = '1;
    for (int i = 0; i < 32; i++) begin
      request[32*i] = 1'b1;
    end
    to_slot_start();
    out_eligible = 32'h1;
    for (int n = 0; n < 40; n++) begin
      to_cycle(8);
      expect_match(n % 32, 1'b1, 0);
      to_slot_start();
    end
  endtask

  // Iteration-2 match_count leave the pointers where they are
  task automatic test_later_iterations();
    start();
    input_enable = '1;
    request[32*0+0] = 1'b1;
    request[32*0+1] = 1'b1;
    request[32*1+1] = 1'b1;
    to_slot_start();
    // Both outputs grant input 0, which accepts output 0. Input 1 takes
    // output 1 in iteration 2, so G[1] and A[1] stay at 0.
    out_eligible = 32'h3;
    to_cycle(8);
    expect_match(0, 1'b1, 0);
    expect_match(1, 1'b1, 1);
    to_slot_start();
    request      = '0;
    request[32*0+1] = 1'b1;
    request[32*2+1] = 1'b1;
    out_eligible = 32'h2;
    to_cycle(8);
    expect_match(0, 1'b1, 1);
    expect_match(2, 1'b0, 0);
    to_slot_start();
    request      = '0;
    request[32*1+0] = 1'b1;
    request[32*1+2] = 1'b1;
    out_eligible = 32'h5;
    to_cycle(8);
    expect_match(1, 1'b1, 0);
    to_slot_start();
  endtask

  // Enables take effect from the slot after their sample
  task automatic test_eligibility();
    start();
    input_enable = 32'h2;
    request[32*0+6] = 1'b1;
    request[32*1+5] = 1'b1;
    to_slot_start();
    out_eligible = 32'h0000_0060;
    to_cycle(3);
    input_enable = 32'h1;
    to_cycle(8);
    expect_match(0, 1'b0, 0);
    expect_match(1, 1'b1, 5);
    to_slot_start();
    out_eligible = 32'h0;
    to_cycle(8);
    expect_match(0, 1'b0, 0);
    expect_match(1, 1'b0, 0);
    to_slot_start();
    out_eligible = 32'h0000_0060;
    to_cycle(8);
    expect_match(0, 1'b1, 6);
    expect_match(1, 1'b0, 0);
    to_slot_start();
  endtask

  // The last flag is the one of the accept cycle
  task automatic test_last_flag();
    start();
    input_enable = '1;
    request[32*3+7] = 1'b1;
    last[32*3+7]    = 1'b1;
    to_slot_start();
    out_eligible = '1;
    cycle();
    last[32*3+7] = 1'b0;
    to_cycle(8);
    if (match_last[3] !== 1'b0) begin
      errors++;
      $error("last flag of the grant step taken");
    end
    to_slot_start();
    last[32*3+7] = 1'b0;
    cycle();
    last[32*3+7] = 1'b1;
    to_cycle(8);
    if (match_last[3] !== 1'b1) begin
      errors++;
      $error("last flag of the accept step lost");
    end
    to_slot_start();
  endtask

  // Random traffic with changing matrix, enables and resets
  task automatic test_random(input int slots);
    start();
    fill_random(30);
    for (int n = 0; n < slots * 16; n++) begin
      if (slot_cycle == 4'd0) begin
        out_eligible = $urandom() | $urandom();
        if ($urandom_range(9) == 0) begin
          fill_random($urandom_range(5, 80));
        end
      end
      if ($urandom_range(15) == 0) begin
        input_enable = $urandom() | $urandom() | $urandom();
      end
      for (int f = 0; f < 8; f++) begin
        int k;
        k = $urandom_range(1023);
        request[k] = ~request[k];
        last[k]    = request[k] && $urandom_range(1) == 0;
      end
      reset = $urandom_range(2999) == 0;
      cycle();
    end
  endtask

  initial begin
    cycles       = 0;
    errors       = 0;
    match_count      = 0;
    late_match_count = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    test_rotation();
    test_later_iterations();
    test_eligibility();
    test_last_flag();
    test_random(1500);

    if (errors == 0 && late_match_count > 0) begin
      $display("matcher_tb PASS: %0d cycles, %0d matches, %0d after iteration 1", cycles, match_count, late_match_count);
    end else begin
      $fatal(1, "matcher_tb FAIL: %0d errors, %0d matches, %0d after iteration 1", errors, match_count, late_match_count);
    end
    $finish;
  end

  initial begin
    #10_000_000;
    $fatal(1, "matcher_tb FAIL: time-out");
  end

endmodule
