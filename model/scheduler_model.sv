// ============================================================================
// scheduler_model.sv : cycle-based reference model of the scheduler
// ============================================================================
package scheduler_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int PORTS           = 32;
  localparam int BANKS           = 8;
  localparam int BANK_INPUTS     = 4;
  localparam int QUEUE_DEPTH_MIN = 4;
  localparam int QUEUE_DEPTH_MAX = 16;
  localparam int SLOT_CYCLES     = 16;
  localparam int INIT_CYCLES     = 64;
  localparam int COUNT_MAX       = 32'h00FF_FFFF;
  localparam int COUNTER_MAX     = 32'h0000_FFFF;
  localparam int CELL_WIDTH      = 576;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam int ADDRESS_INPUT_ENABLE      = 'h000;
  localparam int ADDRESS_OUTPUT_ENABLE     = 'h004;
  localparam int ADDRESS_STATUS            = 'h008;
  localparam int ADDRESS_ECC_INJECT        = 'h00C;
  localparam int ADDRESS_PARITY_ERRORS     = 'h010;
  localparam int ADDRESS_ECC_CORRECTED     = 'h020;
  localparam int ADDRESS_ECC_UNCORRECTABLE = 'h040;
  localparam int ADDRESS_CAPACITY          = 'h080;

  localparam int STATUS_PARITY        = 0;
  localparam int STATUS_CORRECTED     = 1;
  localparam int STATUS_UNCORRECTABLE = 2;
  localparam int STATUS_SATURATED     = 3;
  localparam int STATUS_UNDERFLOW     = 4;
  localparam int STATUS_CREDIT        = 5;
  localparam int STATUS_INIT_DONE     = 8;

  localparam bit [31:0] ECC_INJECT_MASK = 32'h0000_0117;
  localparam int        ECC_ARM         = 8;
  localparam int        ECC_DOUBLE      = 4;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct {
    bit valid;
    int input_index;
    int output_index;
    bit decrement;
    int delta;
    int result;
    bit forwarded;
    bit corrected;
    bit uncorrectable;
    bit saturated;
    bit underflow;
  } operation_t;

  typedef struct {
    int input_index;
    int output_index;
    int delta;
  } entry_t;

  // A counter bank event, timed in cycles since slot 0 (16 * slot + s)
  typedef struct {
    int slot_time;
    int input_index;
    int output_index;
    bit decrement;
    int entries;
  } bank_event_t;

  // A grant edge that also applies a credit return to the granted output
  typedef struct {
    int slot_time;
    int outstanding;
    int returned;
    int result;
  } credit_event_t;

  // A register value as a range of counts and a mask of bits that may be either
  typedef struct {
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] either;
  } register_value_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic bit [23:0] request_word(int destination, int increment, bit bad_parity);
    bit [22:0] body;
    body = {increment[17:0], destination[4:0]};
    return {~(^body) ^ bad_parity, body};
  endfunction

  function automatic bit [11:0] grant_word(int output_index, bit last, int slot);
    bit [10:0] body;
    body = {slot[4:0], last, output_index[4:0]};
    return {~(^body), body};
  endfunction

  function automatic bit value_matches(register_value_t expected, bit [31:0] value);
    bit [31:0] keep;
    keep = ~expected.either;
    return ((value & keep) >= (expected.low & keep)) && ((value & keep) <= (expected.high & keep));
  endfunction

  function automatic string value_text(register_value_t expected);
    if (expected.low == expected.high && expected.either == 0)
      return $sformatf("0x%08h", expected.low);
    if (expected.low == expected.high)
      return $sformatf("0x%08h (bits 0x%08h either)", expected.low, expected.either);
    return $sformatf("%0d..%0d", expected.low, expected.high);
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================
  class scheduler_model;

    // Reset synchronizer and domain state
    bit [2:0]              reset_sync;
    bit [2:0]              reset_known;
    bit                    known;
    int                    init_cycles;
    int                    slot_cycle;
    int                    slot_number;

    // Request ports
    bit                    port_valid[PORTS];
    bit [23:0]             port_data[PORTS];
    bit                    port_sent[PORTS];

    // Counter banks
    int                    queue_depth;
    entry_t                entries[BANKS][QUEUE_DEPTH_MAX];
    int                    entry_count[BANKS];
    bit                    decrement_valid[PORTS];
    int                    decrement_output[PORTS];
    operation_t            stage[BANKS][3];
    int                    count[PORTS][PORTS];
    int                    latest[PORTS][PORTS];
    int                    stored_error[PORTS][PORTS];

    // Matcher
    bit                    in_eligible[PORTS];
    bit                    out_eligible[PORTS];
    int                    grant_pointer[PORTS];
    int                    accept_pointer[PORTS];
    bit                    in_matched[PORTS];
    bit                    out_matched[PORTS];
    int                    match_output[PORTS];
    bit                    match_last[PORTS];
    int                    match_iteration[PORTS];
    int                    grant_choice[PORTS];
    bit                    new_decrement[PORTS];

    // Egress credits
    int                    outstanding[PORTS];
    int                    credit_register[PORTS];

    // Grant ports and cell bus
    bit [31:0]             grant_valid;
    bit [11:0]             grant_data[PORTS];
    bit [CELL_WIDTH-1:0]   cell_stage[2];

    // Registers
    bit [31:0]             input_enable;
    bit [31:0]             output_enable;
    bit [7:0]              capacity[PORTS];
    bit [5:0]              status;
    bit [5:0]              status_either;
    bit [31:0]             ecc_inject;
    int                    parity_low;
    int                    parity_high;
    int                    corrected_low[BANKS];
    int                    corrected_high[BANKS];
    int                    uncorrectable_low[BANKS];
    int                    uncorrectable_high[BANKS];

    // APB transfer in flight
    bit                    apb_active;
    bit                    apb_write;
    int                    apb_address;
    bit [31:0]             apb_data;
    bit                    apb_landed;
    bit                    apb_wiped;
    bit [5:0]              window_status_events;
    int                    window_counter_events;
    bit [BANKS-1:0]        window_bank_writes;
    register_value_t       apb_values[$];

    // Diagnostics
    string                 bench_error;
    bit                    trace;
    int                    cycle;

    // Last bank events and count writes, for the directed cases
    bank_event_t           last_passover[BANKS];
    bank_event_t           last_bubble[BANKS];
    bank_event_t           last_take_stall[BANKS];
    bank_event_t           last_forward_into_s1[BANKS];
    bank_event_t           last_forward_into_s2[BANKS];
    int                    write_time[PORTS][PORTS];
    credit_event_t         last_credit_meet[PORTS];

    // Coverage counts
    int                    handshakes;
    int                    grants;
    int                    last_grants;
    int                    parity_drops;
    int                    merges;
    int                    take_stalls;
    int                    passovers;
    int                    forwarded_reads;
    int                    injections;
    int                    corrections;
    int                    uncorrectables;
    int                    saturations;
    int                    underflows;
    int                    credit_errors;
    int                    largest_queue;
    int                    iteration_matches[5];
    int                    entry_issues[BANKS][QUEUE_DEPTH_MAX];
    int                    accept_offers[PORTS];
    bit [31:0]             accept_pointers[PORTS];
    bit [31:0]             accept_distances[PORTS];

    function new(int depth);
      queue_depth = depth;
      reset_sync  = 0;
      reset_known = 0;
      known       = 0;
      bench_error = "";
      trace       = 0;
      cycle       = 0;
      apb_active  = 0;
      if (depth < QUEUE_DEPTH_MIN || depth > QUEUE_DEPTH_MAX) begin
        queue_depth = QUEUE_DEPTH_MIN;
        model_error($sformatf("queue depth %0d outside %0d to %0d", depth, QUEUE_DEPTH_MIN, QUEUE_DEPTH_MAX));
      end
      reset_state();
    endfunction

    function scheduler_model clone();
      scheduler_model copy;
      copy = new this;
      return copy;
    endfunction

    // ========================================================================
    // Reset
    // ========================================================================
    function void reset_state();
      init_cycles = 0;
      slot_cycle  = 0;
      slot_number = 0;
      for (int i = 0; i < PORTS; i++) begin
        port_valid[i]       = 0;
        port_data[i]        = 0;
        port_sent[i]        = 0;
        decrement_valid[i]  = 0;
        decrement_output[i] = 0;
        in_eligible[i]      = 0;
        out_eligible[i]     = 0;
        grant_pointer[i]    = 0;
        accept_pointer[i]   = 0;
        in_matched[i]       = 0;
        out_matched[i]      = 0;
        match_output[i]     = 0;
        match_last[i]       = 0;
        match_iteration[i]  = 0;
        grant_choice[i]     = -1;
        outstanding[i]      = 0;
        credit_register[i]  = 0;
        grant_data[i]       = 0;
        capacity[i]         = 0;
        last_credit_meet[i] = '{slot_time: -1, default: 0};
        for (int j = 0; j < PORTS; j++) begin
          count[i][j]        = 0;
          latest[i][j]       = 0;
          stored_error[i][j] = 0;
          write_time[i][j]   = -1;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        entry_count[b]        = 0;
        corrected_low[b]      = 0;
        corrected_high[b]     = 0;
        uncorrectable_low[b]  = 0;
        uncorrectable_high[b] = 0;
        for (int k = 0; k < 3; k++)
          stage[b][k] = '{default: 0};
        for (int k = 0; k < QUEUE_DEPTH_MAX; k++)
          entries[b][k] = '{default: 0};
        last_passover[b]        = '{slot_time: -1, default: 0};
        last_bubble[b]          = '{slot_time: -1, default: 0};
        last_take_stall[b]      = '{slot_time: -1, default: 0};
        last_forward_into_s1[b] = '{slot_time: -1, default: 0};
        last_forward_into_s2[b] = '{slot_time: -1, default: 0};
      end
      grant_valid   = 0;
      cell_stage[0] = 0;
      cell_stage[1] = 0;
      input_enable  = '1;
      output_enable = '1;
      status        = 0;
      status_either = 0;
      ecc_inject    = 0;
      parity_low    = 0;
      parity_high   = 0;
      if (apb_active)
        apb_wiped = 1;
    endfunction

    // ========================================================================
    // Port predictions for the current cycle
    // ========================================================================
    function bit in_reset();
      return !(reset_known[2] && reset_sync[2]);
    endfunction

    function bit ready_checkable();
      return reset_known[2] && (known || !reset_sync[2]);
    endfunction

    function bit [31:0] ready_mask();
      bit [31:0] ready;
      ready = 0;
      if (in_reset() || !known || init_cycles < INIT_CYCLES)
        return 0;
      for (int i = 0; i < PORTS; i++)
        ready[i] = !port_valid[i] && !port_sent[i];
      return ready;
    endfunction

    function bit [CELL_WIDTH-1:0] cell_out();
      return cell_stage[1];
    endfunction

    function bit [PORTS*12-1:0] grant_bus();
      bit [PORTS*12-1:0] bus;
      for (int i = 0; i < PORTS; i++)
        bus[12*i +: 12] = grant_data[i];
      return bus;
    endfunction

    function int slot_time();
      return SLOT_CYCLES * slot_number + slot_cycle;
    endfunction

    function bit init_done();
      return known && !in_reset() && init_cycles >= INIT_CYCLES;
    endfunction

    // ========================================================================
    // One core_clk cycle
    // ========================================================================
    function void clock(bit reset_n, bit [PORTS-1:0] request_valid, bit [PORTS*24-1:0] request_data,
                        bit [PORTS*4-1:0] credit_return, bit [CELL_WIDTH-1:0] cell_in);
      bit synchronized_known;
      bit reset_now;
      synchronized_known = reset_known[2];
      reset_now          = synchronized_known && !reset_sync[2];
      reset_sync         = {reset_sync[1:0], reset_n};
      reset_known        = {reset_known[1:0], 1'b1};
      cycle++;
      if (reset_now) begin
        reset_state();
        known = 1;
        return;
      end
      if (!known || !synchronized_known)
        return;
      step(request_valid, request_data, credit_return, cell_in);
    endfunction

    function void step(bit [PORTS-1:0] request_valid, bit [PORTS*24-1:0] request_data,
                       bit [PORTS*4-1:0] credit_return, bit [CELL_WIDTH-1:0] cell_in);
      int        s;
      bit [31:0] ready;
      s     = slot_cycle;
      ready = ready_mask();

      // Matching
      foreach (new_decrement[i])
        new_decrement[i] = 0;
      if (s < 8 && s % 2 == 0)
        grant_step();
      if (s < 8 && s % 2 == 1)
        accept_step(s / 2 + 1);

      // Counter banks
      for (int b = 0; b < BANKS; b++)
        bank_step(b);
      foreach (new_decrement[i]) begin
        if (new_decrement[i]) begin
          if (decrement_valid[i])
            model_error($sformatf("input %0d has a decrement still pending at a new match", i));
          decrement_valid[i]  = 1;
          decrement_output[i] = match_output[i];
        end
      end

      // Request ports
      for (int i = 0; i < PORTS; i++) begin
        if (port_valid[i] && !(^port_data[i])) begin
          port_valid[i] = 0;
          parity_drops++;
          event_parity();
        end
      end
      for (int i = 0; i < PORTS; i++) begin
        if (request_valid[i] && ready[i]) begin
          port_valid[i] = 1;
          port_data[i]  = request_data[24*i +: 24];
          port_sent[i]  = 1;
          handshakes++;
        end
      end
      if (s == 15) begin
        foreach (port_sent[i])
          port_sent[i] = 0;
      end

      // Eligibility sample, ahead of this edge's credit update
      if (s == 15) begin
        for (int i = 0; i < PORTS; i++)
          in_eligible[i] = input_enable[i];
        for (int j = 0; j < PORTS; j++)
          out_eligible[j] = output_enable[j] && (outstanding[j] < capacity[j]);
      end

      // Egress credits
      for (int j = 0; j < PORTS; j++) begin
        int next;
        next = outstanding[j] + ((s == 8 && out_matched[j]) ? 1 : 0) - credit_register[j];
        if (next < 0) begin
          next = 0;
          credit_errors++;
          event_status(STATUS_CREDIT);
        end
        if (s == 8 && out_matched[j] && credit_register[j] != 0)
          last_credit_meet[j] = '{slot_time: slot_time(), outstanding: outstanding[j], returned: credit_register[j],
                                  result: next};
        outstanding[j]     = next;
        credit_register[j] = credit_return[4*j +: 4];
      end

      // Pointers and grant registers
      if (s == 8) begin
        grant_valid = 0;
        for (int i = 0; i < PORTS; i++) begin
          if (in_matched[i]) begin
            if (match_iteration[i] == 1) begin
              grant_pointer[match_output[i]] = (i + 1) % PORTS;
              accept_pointer[i]              = (match_output[i] + 1) % PORTS;
            end
            grant_valid[i] = 1;
            grant_data[i]  = grant_word(match_output[i], match_last[i], slot_number);
            grants++;
            if (match_last[i])
              last_grants++;
          end
        end
      end
      else begin
        grant_valid = 0;
      end

      // Slot end
      if (s == 15) begin
        for (int k = 0; k < PORTS; k++) begin
          in_matched[k]   = 0;
          out_matched[k]  = 0;
          grant_choice[k] = -1;
        end
      end

      // Cell bus
      cell_stage[1] = cell_stage[0];
      cell_stage[0] = cell_in;

      // Slot counter and initialization
      slot_cycle = (s + 1) % SLOT_CYCLES;
      if (s == 15)
        slot_number++;
      if (init_cycles < INIT_CYCLES)
        init_cycles++;
    endfunction

    // ========================================================================
    // Matcher
    // ========================================================================
    function void grant_step();
      for (int j = 0; j < PORTS; j++) begin
        grant_choice[j] = -1;
        if (!out_eligible[j] || out_matched[j])
          continue;
        for (int k = 0; k < PORTS; k++) begin
          int i;
          i = (grant_pointer[j] + k) % PORTS;
          if (in_eligible[i] && !in_matched[i] && count[i][j] != 0) begin
            grant_choice[j] = i;
            break;
          end
        end
      end
    endfunction

    function void accept_step(int iteration);
      for (int i = 0; i < PORTS; i++) begin
        int offers;
        if (in_matched[i])
          continue;
        offers = 0;
        foreach (grant_choice[j])
          if (grant_choice[j] == i)
            offers++;
        for (int k = 0; k < PORTS; k++) begin
          int j;
          j = (accept_pointer[i] + k) % PORTS;
          if (grant_choice[j] == i) begin
            accept_distances[i][k] = 1;
            if (offers >= 2) begin
              accept_offers[i]++;
              accept_pointers[i][accept_pointer[i]] = 1;
            end
            in_matched[i]      = 1;
            out_matched[j]     = 1;
            match_output[i]    = j;
            match_last[i]      = (count[i][j] == 1);
            match_iteration[i] = iteration;
            new_decrement[i]   = 1;
            iteration_matches[iteration]++;
            if (trace)
              $display("MODEL %0d slot %0d s=%0d match %0d->%0d it %0d last %0d count %0d",
                       cycle, slot_number, slot_cycle, i, j, iteration, match_last[i], count[i][j]);
            break;
          end
        end
      end
    endfunction

    // ========================================================================
    // Counter bank
    // ========================================================================
    function bit word_busy(operation_t writing, int input_index, int output_index);
      return writing.valid && writing.input_index == input_index && (writing.output_index >> 1) == (output_index >> 1);
    endfunction

    function void bank_step(int b);
      operation_t writing;
      operation_t issued;
      int         issued_entry;
      writing      = stage[b][2];
      issued       = '{default: 0};
      issued_entry = -1;

      // Issue
      for (int k = 0; k < BANK_INPUTS && !issued.valid; k++) begin
        int i;
        i = BANK_INPUTS * b + k;
        if (!decrement_valid[i])
          continue;
        if (word_busy(writing, i, decrement_output[i])) begin
          passovers++;
          last_passover[b] = '{slot_time: slot_time(), input_index: i, output_index: decrement_output[i], decrement: 1,
                               entries: entry_count[b]};
          continue;
        end
        issued.valid        = 1;
        issued.input_index  = i;
        issued.output_index = decrement_output[i];
        issued.decrement    = 1;
        decrement_valid[i]  = 0;
      end
      for (int k = 0; k < entry_count[b] && !issued.valid; k++) begin
        if (word_busy(writing, entries[b][k].input_index, entries[b][k].output_index)) begin
          passovers++;
          last_passover[b] = '{slot_time: slot_time(), input_index: entries[b][k].input_index,
                               output_index: entries[b][k].output_index, decrement: 0, entries: entry_count[b]};
          continue;
        end
        issued.valid        = 1;
        issued.input_index  = entries[b][k].input_index;
        issued.output_index = entries[b][k].output_index;
        issued.delta        = entries[b][k].delta;
        issued_entry        = k;
        if (entries[b][k].delta >= 'h8000)
          entry_issues[b][k]++;
      end
      if (issued.valid)
        issued = compute_result(b, issued);
      else if (last_passover[b].slot_time == slot_time())
        last_bubble[b] = last_passover[b];
      if (issued_entry >= 0) begin
        for (int k = issued_entry; k < entry_count[b] - 1; k++)
          entries[b][k] = entries[b][k+1];
        entry_count[b]--;
      end

      // Take, lowest input first, one input tried
      for (int k = 0; k < BANK_INPUTS; k++) begin
        int i;
        int destination;
        int increment;
        bit merged;
        i = BANK_INPUTS * b + k;
        if (!port_valid[i] || !(^port_data[i]))
          continue;
        destination = port_data[i][4:0];
        increment   = port_data[i][22:5];
        merged      = 0;
        for (int e = 0; e < entry_count[b]; e++) begin
          if (entries[b][e].input_index == i && entries[b][e].output_index == destination) begin
            entries[b][e].delta = saturate(entries[b][e].delta + increment);
            merged              = 1;
            merges++;
            break;
          end
        end
        if (!merged) begin
          if (entry_count[b] < queue_depth) begin
            entries[b][entry_count[b]] = '{input_index: i, output_index: destination, delta: increment};
            entry_count[b]++;
          end
          else begin
            take_stalls++;
            last_take_stall[b] = '{slot_time: slot_time(), input_index: i, output_index: destination, decrement: 0,
                                   entries: entry_count[b]};
            break;
          end
        end
        port_valid[i] = 0;
        if (entry_count[b] > largest_queue)
          largest_queue = entry_count[b];
        break;
      end

      // Write-back of the operation issued three cycles earlier
      if (writing.valid)
        write_back(b, writing);

      stage[b][2] = stage[b][1];
      stage[b][1] = stage[b][0];
      stage[b][0] = issued;
    endfunction

    function int saturate(longint value);
      return (value > COUNT_MAX) ? COUNT_MAX : int'(value);
    endfunction

    function operation_t compute_result(int b, operation_t operation);
      int     i;
      int     j;
      int     error;
      longint value;
      i = operation.input_index;
      j = operation.output_index;
      operation.forwarded = (stage[b][0].valid && stage[b][0].input_index == i && stage[b][0].output_index == j) ||
                            (stage[b][1].valid && stage[b][1].input_index == i && stage[b][1].output_index == j);
      if (stage[b][2].valid && stage[b][2].input_index == i && stage[b][2].output_index == j)
        model_error($sformatf("count (%0d,%0d) issued while it is written", i, j));
      if (!operation.forwarded && latest[i][j] != count[i][j])
        model_error($sformatf("count (%0d,%0d) read from the SRAM while in flight", i, j));
      if (operation.forwarded)
        forwarded_reads++;

      // S1 of this operation meets S3 of the one issued two cycles earlier, and S2 meets that of the previous one
      if (stage[b][1].valid && stage[b][1].input_index == i && stage[b][1].output_index == j)
        last_forward_into_s1[b] = '{slot_time: slot_time() + 1, input_index: i, output_index: j,
                                    decrement: operation.decrement, entries: entry_count[b]};
      if (stage[b][0].valid && stage[b][0].input_index == i && stage[b][0].output_index == j)
        last_forward_into_s2[b] = '{slot_time: slot_time() + 2, input_index: i, output_index: j,
                                    decrement: operation.decrement, entries: entry_count[b]};
      error = operation.forwarded ? 0 : stored_error[i][j];
      value = latest[i][j];
      if (error >= 2) begin
        operation.result        = 0;
        operation.uncorrectable = 1;
      end
      else begin
        operation.corrected = (error == 1);
        if (operation.decrement) begin
          operation.underflow = (value == 0);
          operation.result    = (value == 0) ? 0 : int'(value - 1);
        end
        else begin
          operation.saturated = (value + operation.delta > COUNT_MAX);
          operation.result    = saturate(value + operation.delta);
        end
      end
      latest[i][j] = operation.result;
      if (trace)
        $display("MODEL %0d slot %0d s=%0d bank %0d issue %s (%0d,%0d) delta %0d %0d->%0d%s%s%s",
                 cycle, slot_number, slot_cycle, b, operation.decrement ? "dec" : "inc", i, j, operation.delta,
                 value, operation.result, operation.forwarded ? " forwarded" : "",
                 operation.corrected ? " corrected" : "", operation.uncorrectable ? " uncorrectable" : "");
      return operation;
    endfunction

    function void write_back(int b, operation_t operation);
      int i;
      int j;
      i                = operation.input_index;
      j                = operation.output_index;
      count[i][j]      = operation.result;
      write_time[i][j] = slot_time();
      if (apb_active && apb_write && apb_address == ADDRESS_ECC_INJECT)
        window_bank_writes[b] = 1;
      if (ecc_inject[ECC_ARM] && ecc_inject[2:0] == b) begin
        stored_error[i][j]     = ecc_inject[ECC_DOUBLE] ? 2 : 1;
        ecc_inject[ECC_ARM]    = 0;
        injections++;
        if (trace)
          $display("MODEL %0d bank %0d injects %0d into (%0d,%0d)", cycle, b, stored_error[i][j], i, j);
      end
      else begin
        stored_error[i][j] = 0;
      end
      if (operation.corrected) begin
        corrections++;
        event_counter(ADDRESS_ECC_CORRECTED + 4 * b);
        event_status(STATUS_CORRECTED);
      end
      if (operation.uncorrectable) begin
        uncorrectables++;
        event_counter(ADDRESS_ECC_UNCORRECTABLE + 4 * b);
        event_status(STATUS_UNCORRECTABLE);
      end
      if (operation.saturated) begin
        saturations++;
        event_status(STATUS_SATURATED);
      end
      if (operation.underflow) begin
        underflows++;
        event_status(STATUS_UNDERFLOW);
      end
    endfunction

    // ========================================================================
    // Register events
    // ========================================================================
    function void event_status(int bit_index);
      status[bit_index]        = 1;
      status_either[bit_index] = 0;
      if (apb_active && apb_write)
        window_status_events[bit_index] = 1;
    endfunction

    function void event_counter(int address);
      if (address == ADDRESS_PARITY_ERRORS) begin
        parity_low  = bump(parity_low);
        parity_high = bump(parity_high);
      end
      else if (address < ADDRESS_ECC_UNCORRECTABLE) begin
        corrected_low[(address - ADDRESS_ECC_CORRECTED) / 4]  = bump(corrected_low[(address - ADDRESS_ECC_CORRECTED) / 4]);
        corrected_high[(address - ADDRESS_ECC_CORRECTED) / 4] = bump(corrected_high[(address - ADDRESS_ECC_CORRECTED) / 4]);
      end
      else begin
        uncorrectable_low[(address - ADDRESS_ECC_UNCORRECTABLE) / 4]  = bump(uncorrectable_low[(address - ADDRESS_ECC_UNCORRECTABLE) / 4]);
        uncorrectable_high[(address - ADDRESS_ECC_UNCORRECTABLE) / 4] = bump(uncorrectable_high[(address - ADDRESS_ECC_UNCORRECTABLE) / 4]);
      end
      if (apb_active && apb_write && apb_address == address)
        window_counter_events++;
    endfunction

    static function int bump(int value);
      return (value < COUNTER_MAX) ? value + 1 : value;
    endfunction

    function void event_parity();
      event_counter(ADDRESS_PARITY_ERRORS);
      event_status(STATUS_PARITY);
    endfunction

    function void model_error(string text);
      if (bench_error == "")
        bench_error = $sformatf("model cycle %0d: %s", cycle, text);
    endfunction

    // ========================================================================
    // Registers seen from APB
    // ========================================================================
    static function bit mapped(int address);
      int a;
      a = address & 'hFFC;
      return a <= ADDRESS_PARITY_ERRORS ||
             (a >= ADDRESS_ECC_CORRECTED && a < ADDRESS_ECC_UNCORRECTABLE + 4 * BANKS) ||
             (a >= ADDRESS_CAPACITY && a < ADDRESS_CAPACITY + 4 * PORTS);
    endfunction

    static function bit eligibility_register(int address);
      int a;
      a = address & 'hFFC;
      return a == ADDRESS_INPUT_ENABLE || a == ADDRESS_OUTPUT_ENABLE ||
             (a >= ADDRESS_CAPACITY && a < ADDRESS_CAPACITY + 4 * PORTS);
    endfunction

    function register_value_t register_value(int address);
      register_value_t value;
      int              a;
      a     = address & 'hFFC;
      value = '{low: 0, high: 0, either: 0};
      if (a == ADDRESS_INPUT_ENABLE)
        value.low = input_enable;
      else if (a == ADDRESS_OUTPUT_ENABLE)
        value.low = output_enable;
      else if (a == ADDRESS_STATUS) begin
        value.low    = {23'b0, init_done(), 2'b0, status};
        value.either = {26'b0, status_either};
      end
      else if (a == ADDRESS_ECC_INJECT)
        value.low = ecc_inject;
      else if (a == ADDRESS_PARITY_ERRORS) begin
        value.low  = parity_low;
        value.high = parity_high;
      end
      else if (a >= ADDRESS_ECC_CORRECTED && a < ADDRESS_ECC_CORRECTED + 4 * BANKS) begin
        value.low  = corrected_low[(a - ADDRESS_ECC_CORRECTED) / 4];
        value.high = corrected_high[(a - ADDRESS_ECC_CORRECTED) / 4];
      end
      else if (a >= ADDRESS_ECC_UNCORRECTABLE && a < ADDRESS_ECC_UNCORRECTABLE + 4 * BANKS) begin
        value.low  = uncorrectable_low[(a - ADDRESS_ECC_UNCORRECTABLE) / 4];
        value.high = uncorrectable_high[(a - ADDRESS_ECC_UNCORRECTABLE) / 4];
      end
      else if (a >= ADDRESS_CAPACITY && a < ADDRESS_CAPACITY + 4 * PORTS)
        value.low = capacity[(a - ADDRESS_CAPACITY) / 4];
      if (value.high < value.low)
        value.high = value.low;
      return value;
    endfunction

    function void apply_write(int address, bit [31:0] data);
      int a;
      a = address & 'hFFC;
      if (a == ADDRESS_INPUT_ENABLE)
        input_enable = data;
      else if (a == ADDRESS_OUTPUT_ENABLE)
        output_enable = data;
      else if (a == ADDRESS_STATUS) begin
        for (int k = 0; k < 6; k++) begin
          if (data[k]) begin
            status[k]        = window_status_events[k];
            status_either[k] = window_status_events[k];
          end
        end
      end
      else if (a == ADDRESS_ECC_INJECT) begin
        if ((window_bank_writes[ecc_inject[2:0]] && ecc_inject[ECC_ARM]) || (window_bank_writes[data[2:0]] && data[ECC_ARM]))
          model_error("ECC_INJECT written while its bank writes counts");
        ecc_inject = data & ECC_INJECT_MASK;
      end
      else if (a == ADDRESS_PARITY_ERRORS) begin
        parity_low  = 0;
        parity_high = (window_counter_events > COUNTER_MAX) ? COUNTER_MAX : window_counter_events;
      end
      else if (a >= ADDRESS_ECC_CORRECTED && a < ADDRESS_ECC_CORRECTED + 4 * BANKS) begin
        corrected_low[(a - ADDRESS_ECC_CORRECTED) / 4]  = 0;
        corrected_high[(a - ADDRESS_ECC_CORRECTED) / 4] = window_counter_events;
      end
      else if (a >= ADDRESS_ECC_UNCORRECTABLE && a < ADDRESS_ECC_UNCORRECTABLE + 4 * BANKS) begin
        uncorrectable_low[(a - ADDRESS_ECC_UNCORRECTABLE) / 4]  = 0;
        uncorrectable_high[(a - ADDRESS_ECC_UNCORRECTABLE) / 4] = window_counter_events;
      end
      else if (a >= ADDRESS_CAPACITY && a < ADDRESS_CAPACITY + 4 * PORTS)
        capacity[(a - ADDRESS_CAPACITY) / 4] = data[7:0];
    endfunction

    // ========================================================================
    // APB transfer bookkeeping
    // ========================================================================
    function void apb_start(bit write, int address, bit [31:0] data);
      apb_active            = 1;
      apb_write             = write;
      apb_address           = address & 'hFFC;
      apb_data              = data;
      apb_landed            = 0;
      apb_wiped             = 0;
      window_status_events  = 0;
      window_counter_events = 0;
      window_bank_writes    = 0;
      apb_values.delete();
      apb_sample();
    endfunction

    // Called once per core cycle while a read is in flight
    function void apb_sample();
      register_value_t value;
      if (!apb_active || apb_write || !known || in_reset())
        return;
      value = register_value(apb_address);
      if (apb_values.size() == 0 || apb_values[$] != value)
        apb_values.push_back(value);
    endfunction

    function bit apb_read_matches(bit [31:0] data);
      foreach (apb_values[k])
        if (value_matches(apb_values[k], data))
          return 1;
      return 0;
    endfunction

    function string apb_expected_text();
      string text;
      text = "";
      foreach (apb_values[k])
        text = {text, (k == 0) ? "" : " or ", value_text(apb_values[k])};
      return (text == "") ? "no value (core in reset)" : text;
    endfunction

    // A write to an eligibility register still open at a sample point
    function bit eligibility_write_open();
      return apb_active && apb_write && !apb_landed && !apb_wiped && eligibility_register(apb_address);
    endfunction

    function void land_write();
      apply_write(apb_address, apb_data);
      apb_landed = 1;
    endfunction

    function void apb_finish(bit effect);
      if (apb_active && apb_write && effect && !apb_wiped && !apb_landed && mapped(apb_address))
        apply_write(apb_address, apb_data);
      apb_active = 0;
      apb_values.delete();
    endfunction

    // ========================================================================
    // Comparison of candidates
    // ========================================================================
    function longint unsigned signature();
      longint unsigned h;
      h = 64'hCBF2_9CE4_8422_2325;
      h = mix(h, {reset_sync, reset_known, known});
      h = mix(h, init_cycles);
      h = mix(h, slot_cycle);
      h = mix(h, slot_number);
      for (int i = 0; i < PORTS; i++) begin
        h = mix(h, {port_valid[i], port_data[i], port_sent[i], decrement_valid[i]});
        h = mix(h, decrement_output[i]);
        h = mix(h, {in_eligible[i], out_eligible[i], in_matched[i], out_matched[i], match_last[i]});
        h = mix(h, grant_pointer[i] + 64 * accept_pointer[i] + 4096 * match_output[i]);
        h = mix(h, match_iteration[i] + 16 * (grant_choice[i] + 1));
        h = mix(h, outstanding[i] + 1024 * credit_register[i]);
        h = mix(h, {grant_data[i], capacity[i]});
        for (int j = 0; j < PORTS; j++) begin
          h = mix(h, count[i][j]);
          h = mix(h, latest[i][j] + stored_error[i][j]);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        h = mix(h, entry_count[b]);
        for (int k = 0; k < entry_count[b]; k++)
          h = mix(h, entries[b][k].input_index + 64 * entries[b][k].output_index + 4096 * entries[b][k].delta);
        for (int k = 0; k < 3; k++)
          h = mix(h, {stage[b][k].valid, stage[b][k].decrement, stage[b][k].corrected, stage[b][k].uncorrectable,
                      stage[b][k].saturated, stage[b][k].underflow, 8'(stage[b][k].input_index),
                      8'(stage[b][k].output_index), 24'(stage[b][k].result)});
        h = mix(h, corrected_low[b] + 65536 * corrected_high[b]);
        h = mix(h, uncorrectable_low[b] + 65536 * uncorrectable_high[b]);
      end
      h = mix(h, grant_valid);
      h = mix(h, input_enable);
      h = mix(h, output_enable);
      h = mix(h, {status, status_either});
      h = mix(h, ecc_inject);
      h = mix(h, parity_low + 65536 * parity_high);
      h = mix(h, {apb_active, apb_write, apb_landed, apb_wiped});
      h = mix(h, cell_stage[0][63:0] ^ cell_stage[1][63:0]);
      return h;
    endfunction

    static function longint unsigned mix(longint unsigned h, longint unsigned value);
      return (h ^ value) * 64'h0000_0100_0000_01B3;
    endfunction

    // ========================================================================
    // Diagnostics
    // ========================================================================
    function string describe_bank(int b);
      string text;
      text = $sformatf("bank %0d queue:", b);
      for (int k = 0; k < entry_count[b]; k++)
        text = {text, $sformatf(" (%0d,%0d)+%0d", entries[b][k].input_index, entries[b][k].output_index, entries[b][k].delta)};
      text = {text, " pending decrements:"};
      for (int k = 0; k < BANK_INPUTS; k++)
        if (decrement_valid[BANK_INPUTS * b + k])
          text = {text, $sformatf(" (%0d,%0d)", BANK_INPUTS * b + k, decrement_output[BANK_INPUTS * b + k])};
      for (int k = 0; k < 3; k++)
        if (stage[b][k].valid)
          text = {text, $sformatf(" stage%0d %s (%0d,%0d)", k + 1, stage[b][k].decrement ? "dec" : "inc",
                                  stage[b][k].input_index, stage[b][k].output_index)};
      return text;
    endfunction

    function string coverage_text();
      string text;
      text = $sformatf("handshakes %0d grants %0d last %0d matches by iteration %0d/%0d/%0d/%0d parity drops %0d",
                       handshakes, grants, last_grants, iteration_matches[1], iteration_matches[2],
                       iteration_matches[3], iteration_matches[4], parity_drops);
      text = {text, $sformatf(" merges %0d take stalls %0d largest queue %0d pass-overs %0d forwarded reads %0d",
                              merges, take_stalls, largest_queue, passovers, forwarded_reads)};
      text = {text, $sformatf(" injections %0d corrected %0d uncorrectable %0d saturations %0d underflows %0d credit errors %0d",
                              injections, corrections, uncorrectables, saturations, underflows, credit_errors)};
      text = {text, " deltas of 32,768 or more by queue entry in every bank"};
      for (int k = 0; k < queue_depth; k++) begin
        int fewest;
        fewest = entry_issues[0][k];
        for (int b = 1; b < BANKS; b++)
          if (entry_issues[b][k] < fewest)
            fewest = entry_issues[b][k];
        text = {text, $sformatf(" %0d", fewest)};
      end
      text = {text, $sformatf(" accept steps with several offers per input at least %0d, pointers at least %0d, distances at least %0d",
                              fewest_accept_offers(), fewest_accept_pointers(), fewest_accept_distances())};
      return text;
    endfunction

    // Accept arbiter coverage, taken over all inputs
    function int fewest_accept_offers();
      int fewest;
      fewest = accept_offers[0];
      foreach (accept_offers[i])
        if (accept_offers[i] < fewest)
          fewest = accept_offers[i];
      return fewest;
    endfunction

    function int fewest_accept_pointers();
      int fewest;
      fewest = PORTS;
      foreach (accept_pointers[i])
        if ($countones(accept_pointers[i]) < fewest)
          fewest = $countones(accept_pointers[i]);
      return fewest;
    endfunction

    function int fewest_accept_distances();
      int fewest;
      fewest = PORTS;
      foreach (accept_distances[i])
        if ($countones(accept_distances[i]) < fewest)
          fewest = $countones(accept_distances[i]);
      return fewest;
    endfunction

  endclass

endpackage
