// ============================================================================
// update_queue_tb.sv : update queue against a list model
// ============================================================================

module update_queue_tb;

  parameter int QUEUE_DEPTH = 8;
  parameter int CYCLES      = 6000;

  localparam longint COUNT_MAX = 64'hFF_FFFF;

  logic                         clock = 1'b0;
  logic                         reset;
  logic                         enable;
  logic [3:0]                   message_valid;
  logic [4*5-1:0]               message_output;
  logic [4*18-1:0]              message_increment;
  logic [3:0]                   message_taken;
  logic [QUEUE_DEPTH-1:0]       entry_issue;
  logic [QUEUE_DEPTH-1:0]       entry_valid;
  logic [QUEUE_DEPTH-1:0][6:0]  entry_index;
  logic [QUEUE_DEPTH-1:0][23:0] entry_delta;
  logic                         merge_saturated;

  always #5 clock = ~clock;

  update_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .clock             (clock),
    .reset             (reset),
    .enable            (enable),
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

  typedef struct {
    int     index;
    longint delta;
  } entry_t;

  entry_t model_queue [$];
  int     errors;
  int     covered_saturated;
  int     covered_full;
  int     covered_issue_merge;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  initial begin
    int     issue_position;
    int     merge_position;
    int     index;
    int     issue_percent;
    int     send_percent;
    int     outputs;
    bit [3:0] expect_taken;
    bit     expect_saturated;

    errors            = 0;
    expect_taken      = '0;
    reset             = 1'b1;
    enable            = 1'b0;
    message_valid     = '0;
    message_output    = '0;
    message_increment = '0;
    entry_issue       = '0;
    repeat (3) @(negedge clock);
    reset = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      message_valid = message_valid & ~expect_taken;

      // Phase by cycle: normal, drain, no issue with large increments, full queue
      issue_percent = (cycle % 1500 < 500) ? 70 : (cycle % 1500 < 520) ? 100 : (cycle % 1500 < 1000) ? 0 : 15;
      send_percent  = (cycle % 1500 >= 500 && cycle % 1500 < 520) ? 0 : 60;
      outputs       = (cycle % 1500 < 1000 && cycle % 1500 >= 500) ? 2 : 32;
      enable        = (cycle % 700 > 20);

      // Messages held until taken
      for (int input_index = 0; input_index < 4; input_index++) begin
        if (!message_valid[input_index] && $urandom_range(99) < send_percent) begin
          message_valid[input_index]              = 1'b1;
          message_output[5*input_index +: 5]      = 5'($urandom_range(outputs - 1));
          message_increment[18*input_index +: 18] = (outputs == 2) ? 18'h3FFFF : 18'($urandom_range(1000));
        end
      end

      // Issue of one valid entry
      issue_position = -1;
      if (model_queue.size() > 0 && $urandom_range(99) < issue_percent) begin
        issue_position = $urandom_range(model_queue.size() - 1);
      end
      entry_issue = '0;
      if (issue_position >= 0) begin
        entry_issue[issue_position] = 1'b1;
      end
      #1;

      // Entries against the model
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (entry_valid[entry] !== (entry < model_queue.size())) begin
          fail($sformatf("entry %0d valid %b", entry, entry_valid[entry]));
        end
        else if (entry < model_queue.size()) begin
          if (int'(entry_index[entry]) != model_queue[entry].index || longint'(entry_delta[entry]) != model_queue[entry].delta) begin
            fail($sformatf("entry %0d holds %0d +%0d, expected %0d +%0d", entry, entry_index[entry], entry_delta[entry], model_queue[entry].index, model_queue[entry].delta));
          end
        end
      end

      // Take
      expect_taken     = '0;
      expect_saturated = 1'b0;
      for (int input_index = 0; input_index < 4 && enable; input_index++) begin
        if (message_valid[input_index]) begin
          index          = input_index * 32 + int'(message_output[5*input_index +: 5]);
          merge_position = -1;
          foreach (model_queue[position]) begin
            if (model_queue[position].index == index && position != issue_position) begin
              merge_position = position;
            end
            if (model_queue[position].index == index && position == issue_position) begin
              covered_issue_merge++;
            end
          end
          if (merge_position >= 0) begin
            expect_taken[input_index] = 1'b1;
            model_queue[merge_position].delta += longint'(message_increment[18*input_index +: 18]);
            if (model_queue[merge_position].delta > COUNT_MAX) begin
              model_queue[merge_position].delta = COUNT_MAX;
              expect_saturated                  = 1'b1;
              covered_saturated++;
            end
          end
          else if (model_queue.size() - (issue_position >= 0 ? 1 : 0) < QUEUE_DEPTH) begin
            expect_taken[input_index] = 1'b1;
            model_queue.push_back('{index: index, delta: longint'(message_increment[18*input_index +: 18])});
          end
          else begin
            covered_full++;
          end
          break;
        end
      end
      if (issue_position >= 0) begin
        model_queue.delete(issue_position);
      end

      if (message_taken !== expect_taken) begin
        fail($sformatf("message_taken %b, expected %b", message_taken, expect_taken));
      end
      if (merge_saturated !== expect_saturated) begin
        fail($sformatf("merge_saturated %b, expected %b", merge_saturated, expect_saturated));
      end
    end

    if (covered_saturated == 0)   fail("no saturating merge");
    if (covered_full == 0)        fail("queue never full");
    if (covered_issue_merge == 0) fail("no message for an issuing entry");

    $display("saturating merges %0d, full %0d, message for an issuing entry %0d", covered_saturated, covered_full, covered_issue_merge);
    if (errors == 0) begin
      $display("update_queue_tb QUEUE_DEPTH=%0d: 1 passed, 0 failed", QUEUE_DEPTH);
    end
    else begin
      $display("update_queue_tb QUEUE_DEPTH=%0d: 0 passed, 1 failed (%0d errors)", QUEUE_DEPTH, errors);
      $error("update queue mismatches");
    end
    $finish;
  end

endmodule
