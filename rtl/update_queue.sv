// ============================================================================
// update_queue.sv : collapsing queue of count increments
// ============================================================================

module update_queue #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         enable,
  input  logic [3:0]                   message_valid,
  input  logic [4*5-1:0]               message_output,
  input  logic [4*18-1:0]              message_increment,
  output logic [3:0]                   message_taken,
  input  logic [QUEUE_DEPTH-1:0]       entry_issue,
  output logic [QUEUE_DEPTH-1:0]       entry_valid,
  output logic [QUEUE_DEPTH-1:0][6:0]  entry_index,
  output logic [QUEUE_DEPTH-1:0][23:0] entry_delta,
  output logic                         merge_saturated
);

  logic [3:0]                   pick;
  logic [6:0]                   candidate_index;
  logic [17:0]                  candidate_increment;
  logic [QUEUE_DEPTH-1:0]       entry_match;
  logic [QUEUE_DEPTH-1:0]       merge_target;
  logic                         merge;
  logic [23:0]                  matched_delta;
  logic [23:0]                  merge_sum;
  logic                         merge_carry;
  logic [23:0]                  merged_delta;
  logic                         issue;
  logic                         take;
  logic                         insert;
  logic [QUEUE_DEPTH-1:0]       remaining_valid;
  logic [QUEUE_DEPTH-1:0]       tail;
  logic [QUEUE_DEPTH-1:0]       shift;
  logic [QUEUE_DEPTH:0]         source_valid;
  logic [QUEUE_DEPTH:0][6:0]    source_index;
  logic [QUEUE_DEPTH:0][23:0]   source_delta;
  logic [QUEUE_DEPTH:0]         source_merge;
  logic [QUEUE_DEPTH-1:0]       next_valid;
  logic [QUEUE_DEPTH-1:0][6:0]  next_index;
  logic [QUEUE_DEPTH-1:0][23:0] next_delta;

  // ==========================================================================
  // Take
  // ==========================================================================

  // Lowest input first
  always_comb begin
    pick = '0;
    for (int input_index = 3; input_index >= 0; input_index--) begin
      if (enable & message_valid[input_index]) begin
        pick = 4'b0001 << input_index;
      end
    end
  end

  always_comb begin
    candidate_index     = '0;
    candidate_increment = '0;
    for (int input_index = 0; input_index < 4; input_index++) begin
      candidate_index     |= {7{pick[input_index]}} & {input_index[1:0], message_output[5*input_index +: 5]};
      candidate_increment |= {18{pick[input_index]}} & message_increment[18*input_index +: 18];
    end
  end

  // Merge match, compared for each input ahead of the pick
  always_comb begin
    entry_match = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      for (int input_index = 0; input_index < 4; input_index++) begin
        entry_match[entry] |= pick[input_index] & entry_valid[entry] & (entry_index[entry] == {input_index[1:0], message_output[5*input_index +: 5]});
      end
    end
  end

  assign merge_target = entry_match & ~entry_issue;
  assign merge        = |merge_target;

  // Saturating merge
  always_comb begin
    matched_delta = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      matched_delta |= {24{entry_match[entry]}} & entry_delta[entry];
    end
  end

  assign {merge_carry, merge_sum} = {1'b0, matched_delta} + {7'b0, candidate_increment};
  assign merged_delta             = merge_sum | {24{merge_carry}};

  // Free entry or merge
  // An entry that issues in this cycle leaves room for the new one.
  assign issue           = |entry_issue;
  assign take            = (|pick) & (merge | ~entry_valid[QUEUE_DEPTH-1] | issue);
  assign insert          = take & ~merge;
  assign message_taken   = pick & {4{take}};
  assign merge_saturated = take & merge & merge_carry;

  // ==========================================================================
  // Collapse
  // ==========================================================================

  // Tail after the issued entry leaves
  assign remaining_valid = issue ? (entry_valid >> 1) : entry_valid;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (entry == 0) begin
        tail[entry] = ~remaining_valid[entry];
      end
      else begin
        tail[entry] = ~remaining_valid[entry] & remaining_valid[entry-1];
      end
    end
  end

  // Entries above the issued one move down
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      shift[entry] = |(entry_issue & ~({QUEUE_DEPTH{1'b1}} << (entry + 1)));
    end
  end

  assign source_valid = {1'b0, entry_valid};
  assign source_index = {7'b0, entry_index};
  assign source_delta = {24'b0, entry_delta};
  assign source_merge = {1'b0, merge_target};

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      next_valid[entry] = shift[entry] ? source_valid[entry+1] : source_valid[entry];
      next_index[entry] = shift[entry] ? source_index[entry+1] : source_index[entry];
      next_delta[entry] = shift[entry] ? source_delta[entry+1] : source_delta[entry];
      if (shift[entry] ? source_merge[entry+1] : source_merge[entry]) begin
        next_delta[entry] = merged_delta;
      end
      if (insert & tail[entry]) begin
        next_valid[entry] = 1'b1;
        next_index[entry] = candidate_index;
        next_delta[entry] = {6'b0, candidate_increment};
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid <= '0;
    end
    else begin
      entry_valid <= next_valid;
    end
  end

  // Index and delta need no reset, because entry_valid qualifies them.
  always_ff @(posedge clock) begin
    entry_index <= next_index;
    entry_delta <= next_delta;
  end

endmodule
