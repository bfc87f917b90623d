// ============================================================================
// counter_bank.sv : pending-cell counts of four inputs
// ============================================================================

module counter_bank #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic            clock,
  input  logic            reset,
  input  logic            slot_end,
  input  logic [3:0]      message_valid,
  input  logic [4*5-1:0]  message_output,
  input  logic [4*18-1:0] message_increment,
  output logic [3:0]      message_taken,
  input  logic [3:0]      match_valid,
  input  logic [4*5-1:0]  match_output,
  output logic            matrix_write_valid,
  output logic [1:0]      matrix_write_input,
  output logic [4:0]      matrix_write_output,
  output logic            matrix_write_request,
  output logic            matrix_write_last,
  input  logic            inject_arm,
  input  logic            inject_double,
  output logic            inject_done,
  output logic            initialized,
  output logic            ecc_corrected,
  output logic            ecc_uncorrectable,
  output logic            count_saturated,
  output logic            count_underflow
);

  // A count index is {input[1:0], output[4:0]}. Its bits 6:1 select the SRAM
  // word and bit 0 the half.

  logic [5:0]                   clear_address;

  logic [QUEUE_DEPTH-1:0]       entry_valid;
  logic [QUEUE_DEPTH-1:0][6:0]  entry_index;
  logic [QUEUE_DEPTH-1:0][23:0] entry_delta;
  logic [QUEUE_DEPTH-1:0]       entry_blocked;
  logic [QUEUE_DEPTH-1:0]       entry_ready;
  logic [QUEUE_DEPTH-1:0]       entry_select;
  logic [QUEUE_DEPTH-1:0]       entry_issue;
  logic [6:0]                   entry_issue_index;
  logic [23:0]                  entry_issue_delta;
  logic                         merge_saturated;

  logic [3:0]                   decrement_issued;
  logic [3:0]                   decrement_blocked;
  logic [3:0]                   decrement_ready;
  logic [3:0]                   decrement_select;
  logic [6:0]                   decrement_issue_index;

  logic                         issue_valid;
  logic                         issue_decrement;
  logic [6:0]                   issue_index;
  logic [23:0]                  issue_delta;

  logic                         decode_valid;
  logic [6:0]                   decode_index;
  logic                         decode_decrement;
  logic [23:0]                  decode_delta;
  // Bits 31:30 and 63:62 of a word hold no code bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                  read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [29:0]                  read_codeword;
  logic [23:0]                  read_count;
  logic                         read_corrected;
  logic                         read_uncorrectable;
  logic                         decode_forward;
  logic [23:0]                  decode_count;

  logic                         add_valid;
  logic [6:0]                   add_index;
  logic                         add_decrement;
  logic [23:0]                  add_delta;
  logic [23:0]                  add_count;
  logic                         add_corrected;
  logic                         add_uncorrectable;
  logic                         add_forward;
  logic [23:0]                  add_operand;
  logic [23:0]                  add_sum;
  logic                         add_carry;
  logic                         add_lost;
  logic                         add_saturate;
  logic                         add_underflow;
  logic                         add_keep;
  logic [23:0]                  new_count;
  logic [5:0]                   new_check;

  logic                         write_valid;
  logic [6:0]                   write_index;
  logic [23:0]                  write_count;
  logic [5:0]                   write_check;
  logic                         write_request;
  logic                         write_last;
  logic [29:0]                  stored_codeword;

  logic                         memory_read_enable;
  logic                         memory_write_enable;
  logic [5:0]                   memory_write_address;
  logic [63:0]                  memory_write_data;
  logic [63:0]                  memory_write_mask;

  // ==========================================================================
  // Initialization
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      clear_address <= '0;
      initialized   <= 1'b0;
    end
    else if (!initialized) begin
      clear_address <= clear_address + 6'd1;
      initialized   <= &clear_address;
    end
  end

  // ==========================================================================
  // Update queue
  // ==========================================================================

  update_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_update_queue (
    .clock             (clock),
    .reset             (reset),
    .enable            (initialized),
    .message_valid     (message_valid),
    .message_output    (message_output),
    .message_increment (message_increment),
    .message_taken     (message_taken),
    .entry_issue       (entry_issue),
    .entry_valid       (entry_valid),
    .entry_index       (entry_index),
    .entry_delta       (entry_delta),
    .merge_saturated   (merge_saturated)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Pending decrements, passed over while their word is written
  always_comb begin
    for (int input_index = 0; input_index < 4; input_index++) begin
      decrement_blocked[input_index] = write_valid & (write_index[6:1] == {input_index[1:0], match_output[5*input_index+1 +: 4]});
      decrement_ready[input_index]   = initialized & match_valid[input_index] & ~decrement_issued[input_index] & ~decrement_blocked[input_index];
    end
  end

  always_comb begin
    decrement_select = '0;
    for (int input_index = 3; input_index >= 0; input_index--) begin
      if (decrement_ready[input_index]) begin
        decrement_select = 4'b0001 << input_index;
      end
    end
  end

  always_comb begin
    decrement_issue_index = '0;
    for (int input_index = 0; input_index < 4; input_index++) begin
      decrement_issue_index |= {7{decrement_select[input_index]}} & {input_index[1:0], match_output[5*input_index +: 5]};
    end
  end

  // Queued increments, oldest first
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_blocked[entry] = write_valid & (entry_index[entry][6:1] == write_index[6:1]);
      entry_ready[entry]   = initialized & entry_valid[entry] & ~entry_blocked[entry];
    end
  end

  always_comb begin
    entry_select = '0;
    for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
      if (entry_ready[entry]) begin
        entry_select = '0;
        entry_select[entry] = 1'b1;
      end
    end
  end

  always_comb begin
    entry_issue_index = '0;
    entry_issue_delta = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_issue_index |= {7{entry_select[entry]}} & entry_index[entry];
      entry_issue_delta |= {24{entry_select[entry]}} & entry_delta[entry];
    end
  end

  // Decrements go first
  // A decrement adds all ones, which lowers a non-zero count by one.
  assign issue_decrement = |decrement_ready;
  assign issue_valid     = issue_decrement | (|entry_ready);
  assign issue_index     = issue_decrement ? decrement_issue_index : entry_issue_index;
  assign issue_delta     = issue_decrement ? '1 : entry_issue_delta;
  assign entry_issue     = entry_select & {QUEUE_DEPTH{~issue_decrement}};

  always_ff @(posedge clock) begin
    if (reset || slot_end) begin
      decrement_issued <= '0;
    end
    else begin
      decrement_issued <= decrement_issued | decrement_select;
    end
  end

  // ==========================================================================
  // S1 decode
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      decode_valid <= 1'b0;
    end
    else begin
      decode_valid <= issue_valid;
    end
  end

  always_ff @(posedge clock) begin
    decode_index     <= issue_index;
    decode_decrement <= issue_decrement;
    decode_delta     <= issue_delta;
  end

  assign read_codeword = decode_index[0] ? read_data[61:32] : read_data[29:0];

  secded_decoder u_decoder (
    .codeword      (read_codeword),
    .data          (read_count),
    .corrected     (read_corrected),
    .uncorrectable (read_uncorrectable)
  );

  // Forward from S3, the operation issued two cycles earlier
  assign decode_forward = write_valid & (write_index == decode_index);
  assign decode_count   = decode_forward ? write_count : read_count;

  // ==========================================================================
  // S2 add and encode
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      add_valid <= 1'b0;
    end
    else begin
      add_valid <= decode_valid;
    end
  end

  // Forwarding of the next cycle is decided here against S2.
  always_ff @(posedge clock) begin
    add_index         <= decode_index;
    add_decrement     <= decode_decrement;
    add_delta         <= decode_delta;
    add_count         <= decode_count;
    add_corrected     <= read_corrected & ~decode_forward;
    add_uncorrectable <= read_uncorrectable & ~decode_forward;
    add_forward       <= add_valid & (add_index == decode_index);
  end

  // Forward from S3, the operation issued one cycle earlier
  assign add_operand = add_forward ? write_count : add_count;

  assign {add_carry, add_sum} = {1'b0, add_operand} + {1'b0, add_delta};

  // Uncorrectable count written back as 0, its delta dropped
  assign add_lost      = add_uncorrectable & ~add_forward;
  assign add_saturate  = ~add_decrement & add_carry;
  assign add_underflow = add_decrement & ~add_carry;
  assign add_keep      = add_valid & ~add_lost & ~add_underflow;
  assign new_count     = {24{add_keep}} & (add_sum | {24{add_saturate}});

  secded_encoder u_encoder (
    .data  (new_count),
    .check (new_check)
  );

  // ==========================================================================
  // S3 write
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid       <= 1'b0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      count_saturated   <= 1'b0;
      count_underflow   <= 1'b0;
    end
    else begin
      write_valid       <= add_valid;
      ecc_corrected     <= add_valid & add_corrected & ~add_forward;
      ecc_uncorrectable <= add_valid & add_lost;
      count_saturated   <= merge_saturated | (add_valid & ~add_lost & add_saturate);
      count_underflow   <= add_valid & ~add_lost & add_underflow;
    end
  end

  // Initialization writes this codeword, which is zero while no operation is in flight.
  always_ff @(posedge clock) begin
    write_index   <= add_index;
    write_count   <= new_count;
    write_check   <= new_check;
    write_request <= |new_count;
    write_last    <= (new_count == 24'd1);
  end

  assign matrix_write_valid   = write_valid;
  assign matrix_write_input   = write_index[6:5];
  assign matrix_write_output  = write_index[4:0];
  assign matrix_write_request = write_request;
  assign matrix_write_last    = write_last;

  // Error injection into the stored copy only
  assign inject_done     = write_valid & inject_arm;
  assign stored_codeword = {write_check, write_count} ^ {28'b0, inject_done & inject_double, inject_done};

  // ==========================================================================
  // Memory
  // ==========================================================================

  // The macro is idle in reset, so its enables are defined from the first edge.
  assign memory_read_enable   = issue_valid & ~reset;
  assign memory_write_enable  = ~reset & (~initialized | write_valid);
  assign memory_write_address = initialized ? write_index[6:1] : clear_address;
  assign memory_write_data    = {2'b00, stored_codeword, 2'b00, stored_codeword};
  assign memory_write_mask    = {{32{~initialized | write_index[0]}}, {32{~initialized | ~write_index[0]}}};

  sram_64x64 u_sram (
    .clock         (clock),
    .read_enable   (memory_read_enable),
    .read_address  (issue_index[6:1]),
    .read_data     (read_data),
    .write_enable  (memory_write_enable),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .write_mask    (memory_write_mask)
  );

endmodule
