// ============================================================================
// counter_bank_tb.sv : counter bank against a cycle model
// ============================================================================

module counter_bank_tb;

  parameter int QUEUE_DEPTH = 8;
  parameter int CYCLES      = 12000;

  localparam longint COUNT_MAX     = 64'hFF_FFFF;
  localparam int     INIT_CYCLES   = 64;
  localparam int     RESET_CYCLES  = 6;
  localparam int     SECOND_RESET  = 8000;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic            clock = 1'b0;
  logic            reset;
  logic            slot_end;
  logic [3:0]      message_valid;
  logic [4*5-1:0]  message_output;
  logic [4*18-1:0] message_increment;
  logic [3:0]      message_taken;
  logic [3:0]      match_valid;
  logic [4*5-1:0]  match_output;
  logic            matrix_write_valid;
  logic [1:0]      matrix_write_input;
  logic [4:0]      matrix_write_output;
  logic            matrix_write_request;
  logic            matrix_write_last;
  logic            inject_arm;
  logic            inject_double;
  logic            inject_done;
  logic            initialized;
  logic            ecc_corrected;
  logic            ecc_uncorrectable;
  logic            count_saturated;
  logic            count_underflow;

  always #5 clock = ~clock;

  counter_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .clock                (clock),
    .reset                (reset),
    .slot_end             (slot_end),
    .message_valid        (message_valid),
    .message_output       (message_output),
    .message_increment    (message_increment),
    .message_taken        (message_taken),
    .match_valid          (match_valid),
    .match_output         (match_output),
    .matrix_write_valid   (matrix_write_valid),
    .matrix_write_input   (matrix_write_input),
    .matrix_write_output  (matrix_write_output),
    .matrix_write_request (matrix_write_request),
    .matrix_write_last    (matrix_write_last),
    .inject_arm           (inject_arm),
    .inject_double        (inject_double),
    .inject_done          (inject_done),
    .initialized          (initialized),
    .ecc_corrected        (ecc_corrected),
    .ecc_uncorrectable    (ecc_uncorrectable),
    .count_saturated      (count_saturated),
    .count_underflow      (count_underflow)
  );

  // ==========================================================================
  // Model state
  // ==========================================================================

  typedef struct {
    int     index;
    longint delta;
    int     arrival;
  } entry_t;

  typedef struct {
    bit     valid;
    int     index;
    longint count;
    bit     corrected;
    bit     uncorrectable;
    bit     saturated;
    bit     underflow;
  } operation_t;

  entry_t     model_queue [$];
  operation_t history [1:3];
  bit         model_issued [4];
  longint     golden [128];
  longint     completed [128];
  int         stored_error [128];
  bit         merge_saturated_before;

  // Stimulus state
  bit         port_valid [4];
  int         port_output [4];
  longint     port_increment [4];
  int         match_plan [4];
  bit         arm;
  bit         done_before;
  int         cycle;
  int         errors;
  int         phase;

  // Coverage of the cases
  int covered_take;
  int covered_merge;
  int covered_full;
  int covered_decrement;
  int covered_passed_over;
  int covered_bubble;
  int covered_forward_one;
  int covered_forward_two;
  int covered_saturated;
  int covered_underflow;
  int covered_corrected;
  int covered_uncorrectable;
  int covered_inject_single;
  int covered_inject_double;
  int covered_last;
  int covered_size;
  int covered_wait;

  // ==========================================================================
  // Reference code
  // ==========================================================================

  // Columns listed by the rule of the code, independent of the design
  function automatic logic [5:0] code_column(int bit_index);
    int number;
    number = 0;
    for (int first = 0; first < 6; first++) begin
      for (int second = first + 1; second < 6; second++) begin
        for (int third = second + 1; third < 6; third++) begin
          if (number == bit_index) begin
            return 6'(1 << first) | 6'(1 << second) | 6'(1 << third);
          end
          number++;
        end
      end
    end
    return 6'b111111 & ~6'(1 << (bit_index - 20));
  endfunction

  function automatic logic [29:0] reference_encode(longint count);
    logic [5:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (count[bit_index]) begin
        check ^= code_column(bit_index);
      end
    end
    return {check, count[23:0]};
  endfunction

  function automatic bit word_blocked(int index);
    return history[3].valid && ((history[3].index >> 1) == (index >> 1));
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // ==========================================================================
  // Model step, one cycle
  // ==========================================================================

  task automatic model_reset();
    model_queue.delete();
    for (int stage = 1; stage <= 3; stage++) begin
      history[stage] = '{default: 0};
    end
    for (int input_index = 0; input_index < 4; input_index++) begin
      model_issued[input_index] = 1'b0;
    end
    for (int index = 0; index < 128; index++) begin
      golden[index]       = 0;
      completed[index]    = 0;
      stored_error[index] = 0;
    end
    merge_saturated_before = 1'b0;
    done_before            = 1'b0;
  endtask

  task automatic model_step();
    operation_t write;
    operation_t issued;
    bit         expect_done;
    bit         expect_saturated;
    int         decrement_input;
    int         entry_position;
    int         candidate;
    int         candidate_index;
    int         merge_position;
    bit         any_candidate;
    bit         passed_over;
    bit [3:0]   expect_taken;
    bit         merge_saturated_now;

    // S3 write
    write            = history[3];
    expect_done      = write.valid && inject_arm;
    expect_saturated = write.saturated || merge_saturated_before;
    if (write.valid) begin
      completed[write.index]    = write.count;
      stored_error[write.index] = expect_done ? (inject_double ? 2 : 1) : 0;
      if (write.count == 1) begin
        covered_last++;
      end
    end
    if (expect_done) begin
      if (inject_double) begin
        covered_inject_double++;
      end
      else begin
        covered_inject_single++;
      end
    end

    if (matrix_write_valid !== write.valid) begin
      fail($sformatf("matrix_write_valid %b, expected %b", matrix_write_valid, write.valid));
    end
    else if (write.valid) begin
      if ({matrix_write_input, matrix_write_output} !== 7'(write.index)) begin
        fail($sformatf("matrix write of count %0d, expected %0d", {matrix_write_input, matrix_write_output}, write.index));
      end
      if (matrix_write_request !== (write.count != 0) || matrix_write_last !== (write.count == 1)) begin
        fail($sformatf("matrix write of count %0d: request %b last %b for %0d", write.index, matrix_write_request, matrix_write_last, write.count));
      end
      if (longint'(dut.write_count) != write.count) begin
        fail($sformatf("count %0d written as %0d, expected %0d", write.index, dut.write_count, write.count));
      end
    end
    if (ecc_corrected !== write.corrected || ecc_uncorrectable !== write.uncorrectable) begin
      fail($sformatf("ecc pulses %b %b, expected %b %b", ecc_corrected, ecc_uncorrectable, write.corrected, write.uncorrectable));
    end
    if (count_saturated !== expect_saturated || count_underflow !== write.underflow) begin
      fail($sformatf("count pulses %b %b, expected %b %b", count_saturated, count_underflow, expect_saturated, write.underflow));
    end
    if (inject_done !== expect_done) begin
      fail($sformatf("inject_done %b, expected %b", inject_done, expect_done));
    end
    if (initialized !== (cycle >= INIT_CYCLES)) begin
      fail($sformatf("initialized %b", initialized));
    end

    // Issue
    issued          = '{default: 0};
    decrement_input = -1;
    entry_position  = -1;
    any_candidate   = 1'b0;
    passed_over     = 1'b0;
    if (cycle >= INIT_CYCLES) begin
      for (int input_index = 0; input_index < 4 && decrement_input < 0 && entry_position < 0; input_index++) begin
        if (match_valid[input_index] && !model_issued[input_index]) begin
          candidate_index = input_index * 32 + int'(match_output[5*input_index +: 5]);
          any_candidate   = 1'b1;
          if (word_blocked(candidate_index)) begin
            passed_over = 1'b1;
          end
          else begin
            decrement_input = input_index;
          end
        end
      end
      for (candidate = 0; candidate < model_queue.size() && decrement_input < 0 && entry_position < 0; candidate++) begin
        any_candidate = 1'b1;
        if (word_blocked(model_queue[candidate].index)) begin
          passed_over = 1'b1;
        end
        else begin
          entry_position = candidate;
        end
      end
    end
    if (passed_over) begin
      covered_passed_over++;
    end
    if (any_candidate && decrement_input < 0 && entry_position < 0) begin
      covered_bubble++;
    end

    // Take
    expect_taken        = '0;
    merge_saturated_now = 1'b0;
    if (cycle >= INIT_CYCLES) begin
      for (int input_index = 0; input_index < 4; input_index++) begin
        if (port_valid[input_index]) begin
          candidate_index = input_index * 32 + port_output[input_index];
          merge_position  = -1;
          foreach (model_queue[position]) begin
            if (model_queue[position].index == candidate_index && position != entry_position) begin
              merge_position = position;
            end
          end
          if (merge_position >= 0) begin
            expect_taken[input_index] = 1'b1;
            covered_merge++;
            model_queue[merge_position].delta += port_increment[input_index];
            if (model_queue[merge_position].delta > COUNT_MAX) begin
              model_queue[merge_position].delta = COUNT_MAX;
              merge_saturated_now               = 1'b1;
            end
          end
          else if (model_queue.size() - (entry_position >= 0 ? 1 : 0) < QUEUE_DEPTH) begin
            expect_taken[input_index] = 1'b1;
            model_queue.push_back('{index: candidate_index, delta: port_increment[input_index], arrival: cycle});
          end
          else begin
            covered_full++;
          end
          break;
        end
      end
    end
    if (expect_taken != 0) begin
      covered_take++;
    end
    if (message_taken !== expect_taken) begin
      fail($sformatf("message_taken %b, expected %b", message_taken, expect_taken));
    end

    // Operation of the issue
    if (decrement_input >= 0 || entry_position >= 0) begin
      issued.valid = 1'b1;
      if (decrement_input >= 0) begin
        issued.index                 = decrement_input * 32 + int'(match_output[5*decrement_input +: 5]);
        model_issued[decrement_input] = 1'b1;
        covered_decrement++;
        if (cycle % 16 > 12) begin
          fail($sformatf("decrement of input %0d issued in slot cycle %0d", decrement_input, cycle % 16));
        end
      end
      else begin
        issued.index = model_queue[entry_position].index;
        if (cycle - model_queue[entry_position].arrival > covered_wait) begin
          covered_wait = cycle - model_queue[entry_position].arrival;
        end
      end
      if (history[1].valid && history[1].index == issued.index) begin
        covered_forward_one++;
      end
      else if (history[2].valid && history[2].index == issued.index) begin
        covered_forward_two++;
      end
      else if (stored_error[issued.index] == 2) begin
        issued.uncorrectable = 1'b1;
        covered_uncorrectable++;
      end
      else if (stored_error[issued.index] == 1) begin
        issued.corrected = 1'b1;
        covered_corrected++;
      end
      if (issued.uncorrectable) begin
        issued.count = 0;
      end
      else if (decrement_input >= 0) begin
        if (golden[issued.index] == 0) begin
          issued.underflow = 1'b1;
          covered_underflow++;
        end
        else begin
          issued.count = golden[issued.index] - 1;
        end
      end
      else begin
        issued.count = golden[issued.index] + model_queue[entry_position].delta;
        if (issued.count > COUNT_MAX) begin
          issued.count     = COUNT_MAX;
          issued.saturated = 1'b1;
          covered_saturated++;
        end
      end
      golden[issued.index] = issued.count;
      if (entry_position >= 0) begin
        model_queue.delete(entry_position);
      end
    end
    if (model_queue.size() > covered_size) begin
      covered_size = model_queue.size();
    end
    for (int input_index = 0; input_index < 4; input_index++) begin
      if (match_valid[input_index] && !model_issued[input_index] && cycle % 16 == 15) begin
        fail($sformatf("decrement of input %0d missed its slot", input_index));
      end
    end

    // Advance
    history[3] = history[2];
    history[2] = history[1];
    history[1] = issued;
    merge_saturated_before = merge_saturated_now;
    done_before            = expect_done;
    if (slot_end) begin
      for (int input_index = 0; input_index < 4; input_index++) begin
        model_issued[input_index] = 1'b0;
      end
    end
    for (int input_index = 0; input_index < 4; input_index++) begin
      if (expect_taken[input_index]) begin
        port_valid[input_index] = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic int pick_output(int input_index);
    int choice;
    for (int attempt = 0; attempt < 8; attempt++) begin
      choice = $urandom_range(31);
      if (completed[input_index * 32 + choice] > 0) begin
        return choice;
      end
    end
    return $urandom_range(31);
  endfunction

  task automatic drive_messages();
    int     percent;
    int     outputs;
    for (int input_index = 0; input_index < 4; input_index++) begin
      outputs = (phase == 1 && cycle % 512 < 256) ? 4 : 32;
      percent = (phase == 1) ? ((outputs == 4) ? 100 : 45) : (phase == 2) ? ((input_index == 0) ? 100 : 0) : 12;
      if (!port_valid[input_index] && $urandom_range(99) < percent) begin
        port_valid[input_index] = 1'b1;
        if (phase == 2) begin
          port_output[input_index]    = 5;
          port_increment[input_index] = 262143;
        end
        else begin
          port_output[input_index]    = $urandom_range(outputs - 1);
          port_increment[input_index] = ($urandom_range(9) == 0) ? longint'($urandom_range(262143)) : longint'($urandom_range(3));
        end
      end
      message_valid[input_index]               = port_valid[input_index];
      message_output[5*input_index +: 5]       = 5'(port_output[input_index]);
      message_increment[18*input_index +: 18]  = 18'(port_increment[input_index]);
    end
  endtask

  task automatic drive_matches();
    int slot_cycle;
    slot_cycle = cycle % 16;
    for (int input_index = 0; input_index < 4; input_index++) begin
      if (slot_cycle == 0) begin
        match_valid[input_index] = 1'b0;
        match_plan[input_index]  = (phase != 4 && $urandom_range(99) < ((phase == 1) ? 100 : 60)) ? 2 * $urandom_range(1, 4) : 0;
      end
      if (cycle >= INIT_CYCLES && match_plan[input_index] == slot_cycle && slot_cycle != 0) begin
        match_valid[input_index]           = 1'b1;
        match_output[5*input_index +: 5]   = ($urandom_range(19) == 0) ? 5'($urandom_range(31)) : 5'(pick_output(input_index));
      end
    end
  endtask

  task automatic drive_inject();
    if (done_before) begin
      arm = 1'b0;
    end
    if (!arm && phase == 3 && $urandom_range(39) == 0) begin
      arm           = 1'b1;
      inject_double = 1'($urandom_range(1));
    end
    inject_arm = arm;
  endtask

  task automatic scramble_memory();
    for (int word = 0; word < 64; word++) begin
      dut.u_sram.memory.words[word] = {$urandom, $urandom};
    end
  endtask

  task automatic check_memory(bit all_zero);
    logic [63:0] word_value;
    logic [29:0] expected;
    for (int index = 0; index < 128; index++) begin
      word_value = dut.u_sram.memory.words[index >> 1];
      expected   = all_zero ? 30'b0 : reference_encode(completed[index]) ^ 30'(stored_error[index] == 2 ? 3 : stored_error[index]);
      if ((index % 2 == 0 && (word_value[29:0] !== expected || word_value[31:30] !== 2'b00)) ||
          (index % 2 == 1 && (word_value[61:32] !== expected || word_value[63:62] !== 2'b00))) begin
        fail($sformatf("stored codeword of count %0d is %h, expected %h", index, (index % 2 == 1) ? word_value[61:32] : word_value[29:0], expected));
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors = 0;
    arm    = 1'b0;
    phase  = 0;
    reset  = 1'b1;
    {slot_end, message_valid, message_output, message_increment, match_valid, match_output, inject_arm, inject_double} = '0;
    for (int input_index = 0; input_index < 4; input_index++) begin
      port_valid[input_index] = 1'b0;
      match_plan[input_index] = 0;
    end
    model_reset();
    scramble_memory();

    for (int step = 0; step < CYCLES; step++) begin
      @(negedge clock);

      // Reset, then each phase
      if (step < RESET_CYCLES || (step >= SECOND_RESET && step < SECOND_RESET + RESET_CYCLES)) begin
        if (step == SECOND_RESET) begin
          scramble_memory();
        end
        reset = 1'b1;
        cycle = -1;
        arm   = 1'b0;
        {slot_end, message_valid, match_valid, inject_arm} = '0;
        for (int input_index = 0; input_index < 4; input_index++) begin
          port_valid[input_index] = 1'b0;
          match_plan[input_index] = 0;
        end
        model_reset();
        continue;
      end
      reset = 1'b0;
      cycle++;
      phase = (step < 2000) ? 0 : (step < 4000) ? 1 : (step < 5000) ? 2 : (step < SECOND_RESET) ? 3 : (step / 500) % 4;
      if (step >= CYCLES - 100) begin
        phase = 4;
      end
      slot_end = (cycle % 16 == 15);

      if (cycle == INIT_CYCLES) begin
        check_memory(1'b1);
      end
      if (phase == 4) begin
        for (int input_index = 0; input_index < 4; input_index++) begin
          port_valid[input_index] = 1'b0;
        end
      end
      drive_messages();
      drive_matches();
      drive_inject();
      #1;
      model_step();
    end

    // Drained, the last write has landed
    @(negedge clock);
    check_memory(1'b0);

    // Every case must have been reached
    if (covered_take == 0)          fail("no message taken");
    if (covered_merge == 0)         fail("no merge");
    if (covered_full == 0)          fail("queue never full");
    if (covered_decrement == 0)     fail("no decrement");
    if (covered_passed_over == 0)   fail("no operation passed over");
    if (covered_bubble == 0)        fail("no bubble");
    if (covered_forward_one == 0)   fail("no forwarding into S2");
    if (covered_forward_two == 0)   fail("no forwarding into S1");
    if (covered_saturated == 0)     fail("no saturation");
    if (covered_underflow == 0)     fail("no underflow");
    if (covered_corrected == 0)     fail("no corrected read");
    if (covered_uncorrectable == 0) fail("no uncorrectable read");
    if (covered_inject_single == 0) fail("no single injection");
    if (covered_inject_double == 0) fail("no double injection");
    if (covered_last == 0)          fail("no count of one");

    $display("largest queue %0d, longest wait in the queue %0d cycles", covered_size, covered_wait);
    $display("takes %0d merges %0d full %0d decrements %0d passed-over %0d bubbles %0d forward-S2 %0d forward-S1 %0d",
             covered_take, covered_merge, covered_full, covered_decrement, covered_passed_over, covered_bubble, covered_forward_one, covered_forward_two);
    $display("saturated %0d underflow %0d corrected %0d uncorrectable %0d injected %0d+%0d last %0d",
             covered_saturated, covered_underflow, covered_corrected, covered_uncorrectable, covered_inject_single, covered_inject_double, covered_last);
    if (errors == 0) begin
      $display("counter_bank_tb QUEUE_DEPTH=%0d: 1 passed, 0 failed", QUEUE_DEPTH);
    end
    else begin
      $display("counter_bank_tb QUEUE_DEPTH=%0d: 0 passed, 1 failed (%0d errors)", QUEUE_DEPTH, errors);
      $error("counter bank mismatches");
    end
    $finish;
  end

endmodule
