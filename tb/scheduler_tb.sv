// ============================================================================
// scheduler_tb.sv : self-checking top-level testbench of the scheduler
// ============================================================================
`timescale 1ns/1ps

module scheduler_tb #(
  parameter int QUEUE_DEPTH = 4
);
  import scheduler_model_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime APB_PHASE  = 2.718;

  real core_period = 1.25;
  bit  core_clk    = 0;
  bit  apb_clk     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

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
  // Design under test
  // ==========================================================================
  logic                      core_rst_n    = 0;
  logic                      apb_rst_n     = 0;
  logic [PORTS-1:0]          req_valid     = 0;
  logic [PORTS*24-1:0]       req_data      = 0;
  logic [PORTS*4-1:0]        credit_return = 0;
  logic [CELL_WIDTH-1:0]     cell_bus_in   = 0;
  logic                      apb_psel      = 0;
  logic                      apb_penable   = 0;
  logic                      apb_pwrite    = 0;
  logic [11:0]               apb_paddr     = 0;
  logic [31:0]               apb_pwdata    = 0;
  logic                      scan_en       = 0;
  logic [15:0]               scan_in       = 0;
  wire  [PORTS-1:0]          req_ready;
  wire  [PORTS-1:0]          grant_valid;
  wire  [PORTS*12-1:0]       grant_data;
  wire  [CELL_WIDTH-1:0]     cell_bus_out;
  wire  [31:0]               apb_prdata;
  wire                       apb_pready;
  wire                       apb_pslverr;
  wire  [15:0]               scan_out;

  // The design keeps its own parameters. A run at another queue depth sets the design's QUEUE_DEPTH from outside the
  // bench, together with the bench's own.
  scheduler dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .credit_return (credit_return),
    .cell_bus_in   (cell_bus_in),
    .cell_bus_out  (cell_bus_out),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run selection and random numbers
  // ==========================================================================
  string           test_name    = "workload";
  int              seed         = 1;
  bit              trace        = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    bit [23:0] data;
    int        not_before;
  } message_t;

  typedef struct {
    realtime start;
    realtime finish;
  } episode_t;

  typedef struct {
    bit        write;
    int        address;
    bit [31:0] data;
  } apb_command_t;

  typedef enum {APB_IDLE, APB_SETUP, APB_ACCESS, APB_COMPLETE} apb_state_t;

  scheduler_model  models[$];
  int              cycle            = 0;
  bit              failed           = 0;
  event            cycle_done;
  event            apb_cycle_done;
  event            apb_setup_event;

  // Request sources, credits and resets
  message_t        sources[PORTS][$];
  bit              core_reset_drive = 0;
  bit              apb_reset_drive  = 0;
  int              credit_delay[PORTS];
  int              credit_due[PORTS][$];
  int              credit_extra[PORTS];
  int              credit_meet[PORTS];
  int              credit_meet_cycle[PORTS];

  // Observations
  int              grant_count[PORTS];
  int              grant_cycle[PORTS];
  bit [11:0]       grant_seen[PORTS];
  int              handshake_cycle[PORTS];
  int              handshake_count[PORTS];
  int              grants_total     = 0;
  int              handshakes_total = 0;
  int              sent_cells[PORTS][PORTS];
  int              granted_cells[PORTS][PORTS];
  int              output_grants[PORTS];
  int              output_winner[PORTS];
  int              cells_on_way[PORTS];
  int              cells_allowed[PORTS];
  int              ready_rise_cycle[PORTS];
  int              handshake_slot_cycle[PORTS];
  bit [PORTS-1:0]  ready_before     = 0;
  episode_t        core_episodes[$];
  episode_t        apb_episodes[$];
  bit              core_reset_open  = 0;
  bit              apb_reset_open   = 0;
  int              largest_models   = 1;
  string           case_deviation   = "";

  // APB master
  apb_command_t    apb_queue[$];
  apb_command_t    apb_current;
  apb_state_t      apb_state        = APB_IDLE;
  int              apb_issued       = 0;
  int              apb_completed    = 0;
  int              apb_wait         = 0;
  realtime         apb_start_time   = 0;
  bit              apb_error_of[int];
  bit [31:0]       apb_data_of[int];
  bit              apb_abandoned_of[int];
  bit              apb_history      = 0;
  bit              apb_history_old  = 0;
  bit [1:0]        apb_history_known = 2'b00;
  bit              apb_domain_known = 0;
  int              apb_transfers    = 0;
  int              apb_errors       = 0;
  int              apb_abandons     = 0;
  int              apb_longest      = 0;

  initial begin
    for (int i = 0; i < PORTS; i++) begin
      credit_delay[i]         = -1;
      credit_extra[i]         = 0;
      credit_meet[i]          = 0;
      credit_meet_cycle[i]    = -1;
      output_grants[i]        = 0;
      output_winner[i]        = -1;
      cells_on_way[i]         = 0;
      cells_allowed[i]        = -1;
      ready_rise_cycle[i]     = -1;
      handshake_slot_cycle[i] = -1;
      grant_count[i]          = 0;
      grant_cycle[i]          = 0;
      grant_seen[i]           = 0;
      handshake_cycle[i]      = 0;
      handshake_count[i]      = 0;
      for (int j = 0; j < PORTS; j++) begin
        sent_cells[i][j]    = 0;
        granted_cells[i][j] = 0;
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  function automatic void fail(string text);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s", text);
    $finish;
  endfunction

  function automatic string where_text();
    if (models.size() == 0)
      return $sformatf("cycle %0d", cycle);
    return $sformatf("cycle %0d (slot %0d, s=%0d)", cycle, models[0].slot_number, models[0].slot_cycle);
  endfunction

  // ==========================================================================
  // Core cycle
  // ==========================================================================
  function automatic string compare_core(scheduler_model model);
    bit [PORTS-1:0] ready_expected;
    if (model.bench_error != "")
      return model.bench_error;
    ready_expected = model.ready_mask();
    if (model.ready_checkable() && req_ready !== ready_expected)
      return $sformatf("req_ready mismatch at %s: expected %08h seen %08h", where_text(), ready_expected, req_ready);
    if (!model.known)
      return "";
    if (grant_valid !== model.grant_valid)
      return $sformatf("grant_valid mismatch at %s: expected %08h seen %08h", where_text(), model.grant_valid, grant_valid);
    for (int i = 0; i < PORTS; i++)
      if (grant_data[12*i +: 12] !== model.grant_data[i])
        return $sformatf("grant_data[%0d] mismatch at %s: expected %03h seen %03h (output, last, slot, parity)",
                         i, where_text(), model.grant_data[i], grant_data[12*i +: 12]);
    if (cell_bus_out !== model.cell_out())
      return $sformatf("cell_bus_out mismatch at %s: expected %h seen %h", where_text(), model.cell_out(), cell_bus_out);
    return "";
  endfunction

  function automatic void check_core();
    scheduler_model kept[$];
    string          first;
    first = "";
    foreach (models[m]) begin
      string why;
      why = compare_core(models[m]);
      if (why == "")
        kept.push_back(models[m]);
      else if (first == "")
        first = why;
    end
    if (kept.size() == 0) begin
      for (int b = 0; b < BANKS; b++)
        $display("INFO %s", models[0].describe_bank(b));
      fail(first);
      return;
    end
    models = kept;
  endfunction

  function automatic void observe_grants();
    if (!models[0].known)
      return;
    for (int i = 0; i < PORTS; i++) begin
      if (grant_valid[i] === 1'b1) begin
        int j;
        j = grant_data[12*i +: 5];
        grant_count[i]++;
        grant_cycle[i] = cycle;
        grant_seen[i]  = grant_data[12*i +: 12];
        grants_total++;
        granted_cells[i][j]++;
        output_grants[j]++;
        output_winner[j] = i;
        cells_on_way[j]++;
        if (cells_allowed[j] >= 0 && cells_on_way[j] > cells_allowed[j])
          fail($sformatf("cells on the way mismatch at %s: output %0d has %0d granted and not returned, expected at most %0d",
                         where_text(), j, cells_on_way[j], cells_allowed[j]));
        if (credit_delay[j] >= 0)
          credit_due[j].push_back(cycle + 1 + credit_delay[j]);
      end
    end
  endfunction

  function automatic void track_resets();
    realtime now;
    bit      in_reset;
    now      = $realtime;
    in_reset = models[0].in_reset();
    if (in_reset && !core_reset_open) begin
      core_episodes.push_back('{start: now, finish: -1.0});
      core_reset_open = 1;
    end
    if (!in_reset && core_reset_open) begin
      core_episodes[$].finish = now;
      core_reset_open         = 0;
    end
    if (in_reset) begin
      for (int j = 0; j < PORTS; j++) begin
        credit_due[j].delete();
        credit_extra[j]     = 0;
        credit_meet[j]      = 0;
        cells_on_way[j]     = 0;
        ready_rise_cycle[j] = -1;
      end
    end
  endfunction

  function automatic void drive_core(bit [PORTS-1:0] ready);
    core_rst_n = core_reset_drive;

    // Requests
    for (int i = 0; i < PORTS; i++) begin
      if (sources[i].size() > 0 && sources[i][0].not_before <= cycle) begin
        req_valid[i]         = 1;
        req_data[24*i +: 24] = sources[i][0].data;
        if (ready[i] === 1'b1) begin
          message_t message;
          message = sources[i].pop_front();
          handshake_cycle[i]      = cycle;
          handshake_slot_cycle[i] = models[0].known ? SLOT_CYCLES * models[0].slot_number + models[0].slot_cycle : -1;
          handshake_count[i]++;
          handshakes_total++;
          if (^message.data)
            sent_cells[i][message.data[4:0]] += message.data[22:5];
        end
      end
      else begin
        req_valid[i]         = 0;
        req_data[24*i +: 24] = random32();
      end
    end

    // Credit returns
    // A return that would meet the grant edge is held while it exceeds outstanding, so that no clamp
    // depends on the order of the two. Only the directed returns of check_credit_meet pass there.
    for (int j = 0; j < PORTS; j++) begin
      int returns;
      returns = credit_extra[j];
      while (credit_due[j].size() > 0 && credit_due[j][0] <= cycle) begin
        void'(credit_due[j].pop_front());
        returns++;
      end
      if (models[0].known && models[0].slot_cycle == 7) begin
        int room;
        room = models[0].outstanding[j] - models[0].credit_register[j];
        if (room < 0)
          room = 0;
        if (returns > room) begin
          credit_extra[j] = returns - room;
          returns         = room;
        end
        else begin
          credit_extra[j] = 0;
        end
        if (credit_meet[j] > 0) begin
          returns              += credit_meet[j];
          credit_meet_cycle[j]  = cycle;
          credit_meet[j]        = 0;
        end
      end
      else begin
        credit_extra[j] = 0;
      end
      if (returns > 15) begin
        credit_extra[j] += returns - 15;
        returns = 15;
      end
      credit_return[4*j +: 4] = returns;
      cells_on_way[j] -= returns;
    end

    // Cell bus
    for (int k = 0; k < CELL_WIDTH / 32; k++)
      cell_bus_in[32*k +: 32] = random32();
  endfunction

  function automatic void advance_models();
    scheduler_model added[$];
    foreach (models[m]) begin
      if (models[m].known && !models[m].in_reset() && models[m].slot_cycle == 15 && models[m].eligibility_write_open()) begin
        scheduler_model copy;
        copy = models[m].clone();
        copy.land_write();
        added.push_back(copy);
      end
    end
    foreach (added[k])
      models.push_back(added[k]);
    foreach (models[m]) begin
      models[m].apb_sample();
      models[m].clock(core_rst_n, req_valid, req_data, credit_return, cell_bus_in);
    end
    if (models.size() > 1 && models[0].slot_cycle == 0) begin
      scheduler_model  kept[$];
      longint unsigned seen[$];
      foreach (models[m]) begin
        longint unsigned signature;
        bit              repeated;
        signature = models[m].signature();
        repeated  = 0;
        foreach (seen[k])
          if (seen[k] == signature)
            repeated = 1;
        if (!repeated) begin
          seen.push_back(signature);
          kept.push_back(models[m]);
        end
      end
      models = kept;
    end
    if (models.size() > largest_models)
      largest_models = models.size();
    if (models.size() > 32)
      fail($sformatf("bench: %0d candidate models at %s", models.size(), where_text()));
  endfunction

  initial begin
    forever begin
      bit [PORTS-1:0] ready;
      @(negedge core_clk);
      if (failed)
        continue;
      ready = req_ready;
      for (int i = 0; i < PORTS; i++)
        if (ready[i] === 1'b1 && !ready_before[i] && ready_rise_cycle[i] < 0)
          ready_rise_cycle[i] = cycle;
      ready_before = ready;
      if (cycle == 0)
        $display("INFO outputs before reset: req_ready %h grant_valid %h cell_bus_out[63:0] %h", req_ready, grant_valid,
                 cell_bus_out[63:0]);
      check_core();
      if (failed)
        continue;
      observe_grants();
      track_resets();
      drive_core(ready);
      advance_models();
      cycle++;
      -> cycle_done;
    end
  end

  // ==========================================================================
  // APB master and response checks
  // ==========================================================================
  function automatic bit episodes_overlap(ref episode_t list[$], input realtime low, input realtime high);
    foreach (list[k])
      if (list[k].start <= high && (list[k].finish < 0 || list[k].finish >= low))
        return 1;
    return 0;
  endfunction

  function automatic bit episodes_cover(ref episode_t list[$], input realtime low, input realtime high);
    foreach (list[k])
      if (list[k].start <= low && (list[k].finish < 0 || list[k].finish >= high))
        return 1;
    return 0;
  endfunction

  function automatic void complete_transfer();
    bit        error;
    bit [31:0] data;
    bit        must_pass;
    bit        must_fail;
    bit        waited_out;
    realtime   now;
    realtime   start;
    string     name;
    now   = $realtime;
    error = apb_pslverr;
    data  = apb_prdata;
    name  = $sformatf("APB %s 0x%03h", apb_current.write ? "write" : "read", apb_current.address);

    // Response expected from the reset history of both domains
    // A transfer that waited through an APB reset alone is served normally, one that starts just after it may
    // still meet the reset status synchronizer at its reset value.
    start = apb_start_time;
    foreach (apb_episodes[k])
      if (apb_episodes[k].finish >= 0 && apb_episodes[k].finish <= now && apb_episodes[k].finish > start - 60.0)
        if (apb_episodes[k].finish > start)
          start = apb_episodes[k].finish;
    waited_out = 0;
    foreach (apb_episodes[k])
      if (apb_episodes[k].start <= apb_start_time && apb_episodes[k].finish >= apb_start_time)
        waited_out = 1;
    must_pass = scheduler_model::mapped(apb_current.address) &&
                !episodes_overlap(core_episodes, apb_start_time - 60.0, now) &&
                (waited_out || !episodes_overlap(apb_episodes, apb_start_time - 60.0, now));
    must_fail = !scheduler_model::mapped(apb_current.address) || episodes_cover(core_episodes, start - 60.0, start + 10.0);
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      fail($sformatf("%s: apb_pslverr mismatch, expected a known value seen %b", name, apb_pslverr));
    if (must_pass && error)
      fail($sformatf("%s: apb_pslverr mismatch, expected 0 seen 1", name));
    if (must_fail && !error)
      fail($sformatf("%s: apb_pslverr mismatch, expected 1 seen 0", name));
    if (error && data !== 0)
      fail($sformatf("%s: apb_prdata mismatch, expected 0 with apb_pslverr seen %08h", name, data));

    // Read data against every candidate model
    if (!error && !apb_current.write) begin
      scheduler_model kept[$];
      foreach (models[m])
        if (models[m].apb_read_matches(data))
          kept.push_back(models[m]);
      if (kept.size() == 0)
        fail($sformatf("%s: apb_prdata mismatch, expected %s seen %08h", name, models[0].apb_expected_text(), data));
      else
        models = kept;
    end
    foreach (models[m])
      models[m].apb_finish(apb_current.write && !error);

    apb_error_of[apb_completed]     = error;
    apb_data_of[apb_completed]      = data;
    apb_abandoned_of[apb_completed] = 0;
    apb_transfers++;
    if (error)
      apb_errors++;
    if (apb_wait > apb_longest)
      apb_longest = apb_wait;
    if (trace)
      $display("INFO %0t %s error %0d data %08h", $realtime, name, error, data);
    apb_completed++;
  endfunction

  function automatic void abandon_transfer();
    scheduler_model added[$];
    if (apb_current.write && scheduler_model::eligibility_register(apb_current.address))
      fail($sformatf("bench: abandoned write to eligibility register 0x%03h", apb_current.address));

    // An abandoned write may have reached the core: keep both outcomes
    foreach (models[m]) begin
      if (apb_current.write) begin
        scheduler_model copy;
        copy = models[m].clone();
        copy.apb_finish(1);
        added.push_back(copy);
      end
      models[m].apb_finish(0);
    end
    foreach (added[k])
      models.push_back(added[k]);
    apb_error_of[apb_completed]     = 1;
    apb_data_of[apb_completed]      = 0;
    apb_abandoned_of[apb_completed] = 1;
    apb_abandons++;
    apb_completed++;
  endfunction

  function automatic void apb_checks(bit in_reset);
    if (!apb_domain_known)
      return;
    if (in_reset && apb_pready !== 1'b0)
      fail($sformatf("apb_pready mismatch at %0t: expected 0 while the APB domain is in reset, seen %b", $realtime, apb_pready));
    if ($isunknown({apb_pready, apb_pslverr, apb_prdata}))
      fail($sformatf("APB outputs unknown at %0t: pready %b pslverr %b prdata %h", $realtime, apb_pready, apb_pslverr, apb_prdata));
    if (apb_pready !== 1'b1 && apb_pslverr !== 1'b0)
      fail($sformatf("apb_pslverr mismatch at %0t: expected 0 while apb_pready is low", $realtime));
    if ((apb_pready !== 1'b1 || apb_pslverr !== 1'b0) && apb_prdata !== 0)
      fail($sformatf("apb_prdata mismatch at %0t: expected 0 seen %08h", $realtime, apb_prdata));
  endfunction

  function automatic void apb_step();
    bit in_reset;

    // APB domain reset through two synchronizer stages
    apb_history_old   = apb_history;
    apb_history       = apb_rst_n;
    apb_history_known = {apb_history_known[0], 1'b1};
    in_reset          = !(apb_history_known[1] && apb_history_old);
    if (apb_history_known[1] && !apb_history_old)
      apb_domain_known = 1;
    if (in_reset && !apb_reset_open) begin
      apb_episodes.push_back('{start: $realtime, finish: -1.0});
      apb_reset_open = 1;
    end
    if (!in_reset && apb_reset_open) begin
      apb_episodes[$].finish = $realtime;
      apb_reset_open         = 0;
    end
    apb_checks(in_reset);

    // Reset drive abandons a transfer in progress
    apb_rst_n = apb_reset_drive;
    if (!apb_reset_drive && (apb_state == APB_SETUP || apb_state == APB_ACCESS)) begin
      abandon_transfer();
      apb_state = APB_IDLE;
    end

    case (apb_state)
      APB_SETUP: begin
        apb_penable = 1;
        apb_state   = APB_ACCESS;
        apb_wait    = 0;
      end
      APB_ACCESS: begin
        if (apb_pready === 1'b1) begin
          complete_transfer();
          apb_state = APB_COMPLETE;
        end
        else begin
          apb_wait++;
          if (apb_wait > 64)
            fail($sformatf("time-out: APB %s 0x%03h has no apb_pready after 64 cycles", apb_current.write ? "write" : "read",
                           apb_current.address));
        end
      end
      default: begin
        if (apb_reset_drive && apb_queue.size() > 0) begin
          apb_current    = apb_queue.pop_front();
          apb_psel       = 1;
          apb_penable    = 0;
          apb_pwrite     = apb_current.write;
          apb_paddr      = apb_current.address;
          apb_pwdata     = apb_current.write ? apb_current.data : random32();
          apb_start_time = $realtime;
          apb_state      = APB_SETUP;
          foreach (models[m])
            models[m].apb_start(apb_current.write, apb_current.address, apb_current.data);
          -> apb_setup_event;
        end
        else begin
          apb_psel    = 0;
          apb_penable = 0;
          apb_pwrite  = random32();
          apb_paddr   = random32();
          apb_pwdata  = random32();
          apb_state   = APB_IDLE;
        end
      end
    endcase
  endfunction

  initial begin
    forever begin
      @(negedge apb_clk);
      if (failed)
        continue;
      apb_step();
      -> apb_cycle_done;
    end
  end

  // ==========================================================================
  // Script helpers
  // ==========================================================================
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(cycle_done);
  endtask

  task automatic wait_slot_cycle(int slot_cycle);
    while (!(models[0].known && !models[0].in_reset() && models[0].slot_cycle == slot_cycle))
      @(cycle_done);
  endtask

  task automatic next_slot_cycle(int slot_cycle);
    @(cycle_done);
    wait_slot_cycle(slot_cycle);
  endtask

  task automatic wait_ready();
    while (!models[0].init_done())
      @(cycle_done);
  endtask

  task automatic wait_grants(int input_index, int total, int limit, string what);
    int waited;
    waited = 0;
    while (grant_count[input_index] < total) begin
      @(cycle_done);
      if (++waited > limit)
        fail($sformatf("time-out: no grant on input %0d for %s after %0d cycles", input_index, what, limit));
    end
  endtask

  task automatic wait_output_grant(int output_index, int limit, string what, output int winner);
    int previous;
    int waited;
    previous = output_grants[output_index];
    waited   = 0;
    while (output_grants[output_index] == previous) begin
      @(cycle_done);
      if (++waited > limit)
        fail($sformatf("time-out: no grant on output %0d for %s after %0d cycles", output_index, what, limit));
    end
    winner = output_winner[output_index];
  endtask

  task automatic send(int input_index, int destination, int increment, bit bad_parity = 0);
    sources[input_index].push_back('{data: request_word(destination, increment, bad_parity), not_before: cycle});
  endtask

  task automatic core_reset(int cycles);
    core_reset_drive = 0;
    wait_cycles(cycles);
    core_reset_drive = 1;
  endtask

  task automatic apb_reset(int cycles);
    apb_reset_drive = 0;
    repeat (cycles) @(apb_cycle_done);
    apb_reset_drive = 1;
  endtask

  task automatic apb_access(bit write, int address, bit [31:0] data, output bit error, output bit [31:0] read_data,
                            output bit abandoned);
    int ticket;
    ticket = apb_issued;
    apb_issued++;
    apb_queue.push_back('{write: write, address: address, data: data});
    wait (apb_completed > ticket);
    error     = apb_error_of[ticket];
    read_data = apb_data_of[ticket];
    abandoned = apb_abandoned_of[ticket];
  endtask

  task automatic apb_write(int address, bit [31:0] data);
    bit        error;
    bit        abandoned;
    bit [31:0] read_data;
    for (int tries = 0; tries < 40; tries++) begin
      apb_access(1, address, data, error, read_data, abandoned);
      if (!error)
        return;
    end
    fail($sformatf("APB write 0x%03h: no response without apb_pslverr in 40 tries", address));
  endtask

  task automatic apb_read(int address, output bit [31:0] data);
    bit error;
    bit abandoned;
    for (int tries = 0; tries < 40; tries++) begin
      apb_access(0, address, 0, error, data, abandoned);
      if (!error)
        return;
    end
    fail($sformatf("APB read 0x%03h: no response without apb_pslverr in 40 tries", address));
  endtask

  task automatic expect_register(int address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s mismatch: register 0x%03h expected %08h (mask %08h) seen %08h", what, address, expected, mask, data));
  endtask

  task automatic wait_apb_idle();
    wait (apb_completed == apb_issued && apb_state != APB_SETUP && apb_state != APB_ACCESS);
  endtask

  task automatic start_up();
    fork
      begin
        wait_cycles(64);
        core_reset_drive = 1;
      end
      begin
        repeat (4) @(apb_cycle_done);
        apb_reset_drive = 1;
      end
    join
    wait_ready();
  endtask

  task automatic write_capacities(int first, int last, int value);
    for (int j = first; j <= last; j++)
      apb_write(ADDRESS_CAPACITY + 4 * j, value);
  endtask

  task automatic finish_run();
    wait_apb_idle();
    wait_cycles(40);
    if (failed)
      return;
    $display("INFO coverage: %s", models[0].coverage_text());
    $display("INFO APB transfers %0d, with apb_pslverr %0d, abandoned %0d, longest wait %0d cycles; most candidate models %0d",
             apb_transfers, apb_errors, apb_abandons, apb_longest, largest_models);
    $display("INFO %0d core cycles", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Every queue of the listed inputs empty
  function automatic bit drained(int first, int last);
    for (int i = first; i <= last; i++)
      for (int j = 0; j < PORTS; j++)
        if (models[0].latest[i][j] != 0 || models[0].count[i][j] != 0)
          return 0;
    return 1;
  endfunction

  task automatic check_conservation(int first, int last);
    for (int i = first; i <= last; i++)
      for (int j = 0; j < PORTS; j++)
        if (sent_cells[i][j] != granted_cells[i][j])
          fail($sformatf("count conservation mismatch: queue (%0d,%0d) expected %0d grants for the cells sent, seen %0d",
                         i, j, sent_cells[i][j], granted_cells[i][j]));
  endtask

  // Output granted to an input at s = 9 of the current slot, or -1, read from s = 10 on
  function automatic int granted_output(int input_index);
    if (models[0].slot_cycle < 10 || grant_count[input_index] == 0 ||
        grant_cycle[input_index] != cycle - models[0].slot_cycle + 9)
      return -1;
    return grant_seen[input_index][4:0];
  endfunction

  function automatic string time_text(int slot_time);
    return (slot_time < 0) ? "never" : $sformatf("slot %0d s=%0d", slot_time / SLOT_CYCLES, slot_time % SLOT_CYCLES);
  endfunction

  function automatic bit event_is(bank_event_t record, int slot_time, int input_index, int output_index, bit decrement);
    return record.slot_time == slot_time && record.input_index == input_index && record.output_index == output_index &&
           record.decrement == decrement;
  endfunction

  function automatic string event_text(bank_event_t record);
    if (record.slot_time < 0)
      return "none";
    return $sformatf("%s of (%0d,%0d) at %s with %0d entries queued", record.decrement ? "decrement" : "increment",
                     record.input_index, record.output_index, time_text(record.slot_time), record.entries);
  endfunction

  // A directed case keeps the first of its steps that did not happen as planned
  function automatic void expect_step(bit held, string text);
    if (!held && case_deviation == "")
      case_deviation = text;
  endfunction

  function automatic void close_case(string name);
    if (case_deviation != "")
      fail($sformatf("bench: %s did not occur as planned: %s", name, case_deviation));
    else
      $display("INFO %s occurred as planned", name);
    case_deviation = "";
  endfunction

  // ==========================================================================
  // Run workload
  // ==========================================================================
  task automatic run_workload();
    int next_destination[PORTS];
    int grants_start;
    int handshakes_start;
    int window_slots;
    bit feeding;
    window_slots = 32;
    feeding      = 1;
    start_up();
    for (int j = 0; j < PORTS; j++) begin
      credit_delay[j]     = 10;
      next_destination[j] = j;
    end
    fork
      while (feeding) begin
        for (int i = 0; i < PORTS; i++) begin
          if (sources[i].size() == 0) begin
            send(i, next_destination[i], 64 + random_below(64));
            next_destination[i] = (next_destination[i] + 1) % PORTS;
          end
        end
        @(cycle_done);
      end
    join_none
    write_capacities(0, PORTS - 1, 4);
    wait_slot_cycle(0);
    wait_cycles(16 * 16);
    grants_start     = grants_total;
    handshakes_start = handshakes_total;
    wait_cycles(16 * window_slots);
    $display("FIGURE grants_per_slot %0.2f", real'(grants_total - grants_start) / window_slots);
    $display("FIGURE updates_per_slot %0.2f", real'(handshakes_total - handshakes_start) / window_slots);
    feeding = 0;
    finish_run();
  endtask

  // ==========================================================================
  // Run latency
  // ==========================================================================
  // Inputs 8 and 9 send at s = 15, and the take serves input 8 first. Queue (8,4) is matched in iteration 1 of the next
  // slot, so its decrement issues at s = 2 ahead of the increment of input 9 for the empty queue (9,4). That increment
  // issues at s = 3 and is written at the end of s = 6, one cycle after the last grant step, so its grant leaves at s = 9
  // of the slot after, 26 cycles after the handshake.
  task automatic check_two_input_latency();
    localparam int BANK         = 2;
    localparam int FIRST_INPUT  = BANK_INPUTS * BANK;
    localparam int SECOND_INPUT = BANK_INPUTS * BANK + 1;
    localparam int OUTPUT_INDEX = 4;
    int base;
    int grants_before;
    int latency;
    for (int j = OUTPUT_INDEX; j <= OUTPUT_INDEX + 1; j++) begin
      credit_delay[j] = 10;
      apb_write(ADDRESS_CAPACITY + 4 * j, 4);
    end

    // Two cells, granted in the two slots before and after the messages of s = 15
    next_slot_cycle(3);
    send(FIRST_INPUT, OUTPUT_INDEX, 2);
    next_slot_cycle(15);
    next_slot_cycle(15);
    base          = models[0].slot_time() + 1;
    grants_before = grant_count[SECOND_INPUT];
    send(FIRST_INPUT, OUTPUT_INDEX + 1, 1);
    send(SECOND_INPUT, OUTPUT_INDEX, 1);

    // Decrement first, increment written after the last grant step
    next_slot_cycle(8);
    expect_step(handshake_slot_cycle[FIRST_INPUT] == base - 1 && handshake_slot_cycle[SECOND_INPUT] == base - 1,
                $sformatf("handshakes at %s and %s, expected %s", time_text(handshake_slot_cycle[FIRST_INPUT]),
                          time_text(handshake_slot_cycle[SECOND_INPUT]), time_text(base - 1)));
    expect_step(models[0].in_matched[FIRST_INPUT] && models[0].match_iteration[FIRST_INPUT] == 1 &&
                models[0].match_output[FIRST_INPUT] == OUTPUT_INDEX,
                $sformatf("queue (%0d,%0d) not matched in iteration 1 of %s", FIRST_INPUT, OUTPUT_INDEX, time_text(base)));
    expect_step(models[0].write_time[FIRST_INPUT][OUTPUT_INDEX] == base + 5 &&
                models[0].write_time[SECOND_INPUT][OUTPUT_INDEX] == base + 6,
                $sformatf("decrement written at %s and increment at %s, expected %s and %s",
                          time_text(models[0].write_time[FIRST_INPUT][OUTPUT_INDEX]),
                          time_text(models[0].write_time[SECOND_INPUT][OUTPUT_INDEX]), time_text(base + 5),
                          time_text(base + 6)));

    // Grant one slot later
    wait_grants(SECOND_INPUT, grants_before + 1, 64, "the two-input latency case");
    latency = grant_cycle[SECOND_INPUT] - handshake_cycle[SECOND_INPUT];
    $display("INFO uncontended latency behind a decrement of iteration 1 from s=15: %0d cycles", latency);
    expect_step(latency == 26 && grant_seen[SECOND_INPUT][4:0] == OUTPUT_INDEX,
                $sformatf("grant of output %0d %0d cycles after the handshake, expected output %0d after 26",
                          grant_seen[SECOND_INPUT][4:0], latency, OUTPUT_INDEX));
    close_case("the two-input latency case");
  endtask

  task automatic run_latency();
    int longest;
    longest = 0;
    start_up();
    for (int j = 0; j < 3; j++) begin
      credit_delay[j] = 10;
      apb_write(ADDRESS_CAPACITY + 4 * j, 4);
    end
    credit_delay[31] = 4;
    apb_write(ADDRESS_CAPACITY + 4 * 31, 4);
    for (int i = 0; i < 3; i++)
      send(i, i, 2000);
    wait_cycles(64);
    for (int phase = 0; phase < SLOT_CYCLES; phase++) begin
      int start;
      int grants_before;
      int latency;
      int tries;
      tries = 0;
      next_slot_cycle(phase);
      while (models[0].ready_mask()[3:0] != 4'hF) begin
        if (++tries > 8)
          fail($sformatf("bench: inputs 0 to 3 not ready for phase %0d", phase));
        next_slot_cycle(phase);
      end
      grants_before = grant_count[3];
      start         = cycle;
      for (int i = 0; i < 3; i++)
        send(i, i, 1);
      send(3, 31, 1);
      wait_grants(3, grants_before + 1, 64, $sformatf("latency phase %0d", phase));
      if (handshake_cycle[3] != start)
        fail($sformatf("bench: input 3 handshake at cycle %0d, not %0d", handshake_cycle[3], start));
      latency = grant_cycle[3] - start;
      $display("INFO uncontended latency from s=%0d: %0d cycles", phase, latency);
      if (latency > longest)
        longest = latency;
      wait_cycles(20);
    end
    $display("FIGURE uncontended_latency_cycles %0d", longest);
    if (longest > 30)
      fail($sformatf("uncontended latency mismatch: expected at most 30 cycles seen %0d", longest));
    check_two_input_latency();
    finish_run();
  endtask

  // ==========================================================================
  // Run random
  // ==========================================================================
  // Output 17 of capacity 1 gets its credit back at s = 3 after each grant. Its grants alternate between
  // inputs 0 and 1 only if all four iterations use the sample of s = 15, since only iteration 1 moves pointers.
  task automatic check_late_credit_fairness();
    localparam int OUTPUT_INDEX = 17;
    int winner;
    int previous;
    int previous_cycle;
    credit_delay[OUTPUT_INDEX] = 9;
    send(0, OUTPUT_INDEX, 4);
    send(1, OUTPUT_INDEX, 4);
    wait_cycles(24);
    fork
      apb_write(ADDRESS_CAPACITY + 4 * OUTPUT_INDEX, 1);
    join_none
    previous       = -1;
    previous_cycle = 0;
    for (int k = 0; k < 8; k++) begin
      wait_output_grant(OUTPUT_INDEX, 128, "late credit fairness", winner);
      if (winner == previous)
        fail($sformatf("late credit fairness mismatch: output %0d granted input %0d twice in a row (grant %0d)",
                       OUTPUT_INDEX, winner, k));
      if (k > 0 && cycle - previous_cycle != 2 * SLOT_CYCLES)
        fail($sformatf("late credit fairness mismatch: grants of output %0d expected %0d cycles apart seen %0d",
                       OUTPUT_INDEX, 2 * SLOT_CYCLES, cycle - previous_cycle));
      previous       = winner;
      previous_cycle = cycle;
    end
    credit_delay[OUTPUT_INDEX] = -1;
  endtask

  // A return presented at s = 7 of a slot in which the output is matched is registered at the end of s = 7 and meets
  // the grant at the end of s = 8. Grants count first, so outstanding becomes the larger of 0 and outstanding + 1 -
  // return, and STATUS.CREDIT is set only when the return exceeds outstanding + 1. The output then takes one grant per
  // slot until the count reaches its capacity again.
  task automatic check_credit_meet(int input_index, int output_index, int capacity, int outstanding, int returned);
    int    base;
    int    waited;
    int    result;
    bit    excess;
    int    grants_after;
    string name;
    name   = $sformatf("a return of %0d on the grant edge of output %0d at outstanding %0d of capacity %0d", returned,
                       output_index, outstanding, capacity);
    result = (outstanding + 1 > returned) ? outstanding + 1 - returned : 0;
    excess = returned > outstanding + 1;
    credit_delay[output_index] = -1;
    apb_write(ADDRESS_CAPACITY + 4 * output_index, capacity);
    send(input_index, output_index, outstanding + 1 + capacity - result + 1);

    // s = 7 of the slot whose grant edge finds the planned count
    waited = 0;
    next_slot_cycle(7);
    while (!models[0].out_matched[output_index] || models[0].outstanding[output_index] != outstanding) begin
      if (++waited > 16)
        fail($sformatf("time-out: output %0d not matched at outstanding %0d for %s", output_index, outstanding, name));
      next_slot_cycle(7);
    end
    base = models[0].slot_time() - 7;
    expect_step(models[0].credit_register[output_index] == 0 && credit_extra[output_index] == 0 &&
                credit_due[output_index].size() == 0,
                $sformatf("other returns of output %0d pending at %s", output_index, time_text(base + 7)));
    credit_meet[output_index] = returned;

    // Return registered with the grant of s = 9
    next_slot_cycle(10);
    expect_step(credit_meet_cycle[output_index] >= 0 && granted_output(input_index) == output_index &&
                grant_cycle[input_index] == credit_meet_cycle[output_index] + 2,
                $sformatf("return presented in cycle %0d, grant of input %0d to output %0d in cycle %0d",
                          credit_meet_cycle[output_index], input_index, granted_output(input_index),
                          grant_cycle[input_index]));
    expect_step(models[0].last_credit_meet[output_index].slot_time == base + 8 &&
                models[0].last_credit_meet[output_index].outstanding == outstanding &&
                models[0].last_credit_meet[output_index].returned == returned,
                $sformatf("last grant edge with a return at %s with outstanding %0d and return %0d, expected %s",
                          time_text(models[0].last_credit_meet[output_index].slot_time),
                          models[0].last_credit_meet[output_index].outstanding,
                          models[0].last_credit_meet[output_index].returned, time_text(base + 8)));
    close_case(name);

    // Outcome: count, further grants and STATUS.CREDIT
    if (models[0].last_credit_meet[output_index].result != result)
      fail($sformatf("credit meet mismatch: %s expected outstanding %0d seen %0d in the model", name, result,
                     models[0].last_credit_meet[output_index].result));
    grants_after = output_grants[output_index];
    repeat (capacity - result + 1)
      next_slot_cycle(10);
    grants_after = output_grants[output_index] - grants_after;
    if (grants_after != capacity - result)
      fail($sformatf("credit meet mismatch: after %s expected %0d grants of output %0d before it stalls, seen %0d", name,
                     capacity - result, output_index, grants_after));
    expect_register(ADDRESS_STATUS, 32'h20, 32'(excess) << STATUS_CREDIT, {"STATUS.CREDIT after ", name});
    $display("INFO after %s: outstanding %0d, %0d grants before the output stalls, STATUS.CREDIT %0d", name, result,
             grants_after, excess);
    if (excess)
      apb_write(ADDRESS_STATUS, 32'h20);

    // Drain the queue with prompt returns
    credit_delay[output_index]  = 2;
    credit_extra[output_index] += capacity;
    waited = 0;
    while (!drained(input_index, input_index) || models[0].outstanding[output_index] != 0) begin
      @(cycle_done);
      if (++waited > 32 * SLOT_CYCLES)
        fail($sformatf("time-out: queue (%0d,%0d) did not drain after %s", input_index, output_index, name));
    end
    wait_cycles(SLOT_CYCLES);
    credit_delay[output_index] = -1;
    check_conservation(input_index, input_index);
  endtask

  task automatic run_random();
    int  cycles;
    bit  running;
    int  order[PORTS];
    cycles  = 3000;
    running = 1;
    start_up();
    check_late_credit_fairness();

    // Returns on the grant edge at outstanding 0, and where the grant fills the capacity
    check_credit_meet(10, 21, 1, 0, 1);
    check_credit_meet(10, 21, 1, 0, 2);
    check_credit_meet(10, 21, 3, 2, 3);

    for (int j = 0; j < PORTS; j++) begin
      credit_delay[j] = 2 + random_below(40);
      order[j]        = j;
    end
    for (int j = PORTS - 1; j > 0; j--) begin
      int k;
      int swap;
      k        = random_below(j + 1);
      swap     = order[j];
      order[j] = order[k];
      order[k] = swap;
    end
    fork
      // Traffic in phases of 256 cycles
      begin
        int previous[PORTS];
        int load;
        int mode;
        foreach (previous[i])
          previous[i] = random_below(PORTS);
        load = 50;
        mode = 0;
        while (running) begin
          if (cycle % 256 == 0) begin
            mode = random_below(3);
            load = (mode == 0) ? 2 + random_below(6) : 20 + random_below(80);
          end
          for (int i = 0; i < PORTS; i++) begin
            if (sources[i].size() == 0 && random_below(400) < load) begin
              int destination;
              int increment;
              int pick;
              pick = random_below(100);
              if (mode == 1 && pick < 50)
                destination = 4 + random_below(2);
              else if (pick < 70)
                destination = random_below(PORTS);
              else
                destination = previous[i] ^ 1;
              pick = random_below(100);
              if (mode == 0 || pick < 65)
                increment = 1 + random_below(2);
              else if (pick < 88)
                increment = 4 + random_below(37);
              else if (pick < 94)
                increment = 0;
              else
                increment = random_below(1 << 18);
              if (mode == 0 && random_below(10) == 0)
                increment = 0;
              send(i, destination, increment, random_below(100) < 2);
              previous[i] = destination;
            end
          end
          @(cycle_done);
        end
      end
      // Credit stalls and excess returns
      begin
        while (running) begin
          int j;
          wait_cycles(20 + random_below(60));
          j = random_below(PORTS);
          if (random_below(4) == 0) begin
            credit_extra[j] += 1 + random_below(3);
          end
          else begin
            int saved;
            saved           = credit_delay[j];
            credit_delay[j] = 100 + random_below(200);
            wait_cycles(50 + random_below(100));
            credit_delay[j] = saved;
          end
        end
      end
      // Register traffic
      begin
        bit [31:0] data;
        foreach (order[k])
          apb_write(ADDRESS_CAPACITY + 4 * order[k], 1 + random_below(6));
        while (running) begin
          int pick;
          pick = random_below(100);
          if (pick < 20)
            apb_write(ADDRESS_OUTPUT_ENABLE, (random_below(3) == 0) ? 32'hFFFF_FFFF : ~(32'h1 << random_below(32)) & random32() | 32'hF0F0_F0F0);
          else if (pick < 35)
            apb_write(ADDRESS_INPUT_ENABLE, (random_below(3) == 0) ? 32'hFFFF_FFFF : ~(32'h1 << random_below(32)) | random32());
          else if (pick < 60)
            apb_write(ADDRESS_CAPACITY + 4 * random_below(PORTS), random_below(9));
          else if (pick < 70)
            apb_read(ADDRESS_STATUS, data);
          else if (pick < 75)
            apb_write(ADDRESS_STATUS, random32());
          else if (pick < 85)
            apb_read(ADDRESS_CAPACITY + 4 * random_below(PORTS), data);
          else if (pick < 90)
            apb_read(ADDRESS_PARITY_ERRORS, data);
          else
            apb_read(random_below(2) ? ADDRESS_INPUT_ENABLE : ADDRESS_OUTPUT_ENABLE, data);
        end
      end
    join_none
    wait_cycles(cycles);
    running = 0;
    wait_apb_idle();
    apb_write(ADDRESS_INPUT_ENABLE, 32'hFFFF_FFFF);
    apb_write(ADDRESS_OUTPUT_ENABLE, 32'hFFFF_FFFF);
    finish_run();
  endtask

  // ==========================================================================
  // Run burst
  // ==========================================================================
  // Queue (4b+2, 4b) is filled to exactly 16,777,215, so a lost or stuck delta bit moves the cell that sets
  // STATUS.SATURATED. Decrements of inputs 4b+1 to 4b+3 hold its increments back at s = 2 to 4, and blockers
  // of input 4b+1 on the word written at s = 5 make them issue from entries 1 and 2 of the update queue.
  // Entry 3 cannot issue, because no more than two queued counts share a word.
  function automatic int saturation_input(int bank);
    return BANK_INPUTS * bank + 2;
  endfunction

  function automatic int saturation_output(int bank);
    return BANK_INPUTS * bank;
  endfunction

  task automatic fill_saturation_queues();
    longint total;
    int     mode;
    int     next_mode;
    for (int i = 0; i < PORTS; i++) begin
      credit_delay[i] = 2;
      if (i % BANK_INPUTS != 0)
        send(i, i, 100);
    end
    wait_cycles(3 * SLOT_CYCLES);
    total     = 0;
    next_mode = 0;
    while (total < COUNT_MAX) begin
      int increment;
      increment = 'h3FFFF & ~(1 << random_below(18));
      if (COUNT_MAX - total <= 'h3FFFF)
        increment = COUNT_MAX - total;
      total += increment;
      mode      = next_mode;
      next_mode = (mode == 0) ? 2 : (mode == 2) ? 1 : 0;

      // Entry 0 alone, entry 1 behind one blocker, or entry 2 behind the blockers of s = 15 and s = 2
      next_slot_cycle(0);
      for (int b = 0; b < BANKS; b++) begin
        if (mode == 1)
          send(BANK_INPUTS * b + 1, BANK_INPUTS * b + 1, 1);
        if (mode != 2)
          send(saturation_input(b), saturation_output(b), increment);
      end
      if (mode == 2) begin
        next_slot_cycle(2);
        for (int b = 0; b < BANKS; b++) begin
          send(BANK_INPUTS * b + 1, saturation_output(b), 1);
          send(saturation_input(b), saturation_output(b), increment);
        end
      end
      if (next_mode == 2) begin
        next_slot_cycle(15);
        for (int b = 0; b < BANKS; b++) begin
          send(BANK_INPUTS * b, saturation_output(b), 0);
          send(BANK_INPUTS * b + 1, BANK_INPUTS * b + 1, 1);
        end
      end
    end
  endtask

  // Input 9 sends at s = 13, and its increment issues at s = 15 and is written at the end of s = 2. Its message of s = 0,
  // first for the other half of the word and then for the same count, is queued from s = 2 and must be passed over
  // there, which leaves a bubble.
  task automatic check_word_skip();
    localparam int BANK         = 2;
    localparam int INPUT_INDEX  = BANK_INPUTS * BANK + 1;
    localparam int OUTPUT_INDEX = 16;
    credit_delay[OUTPUT_INDEX]     = 2;
    credit_delay[OUTPUT_INDEX + 1] = 2;
    for (int round = 0; round < 2; round++) begin
      int base;
      int second_output;
      int waited;
      second_output = (round == 0) ? OUTPUT_INDEX + 1 : OUTPUT_INDEX;

      // Messages of s = 13 and s = 0
      next_slot_cycle(13);
      send(INPUT_INDEX, OUTPUT_INDEX, 1);
      next_slot_cycle(0);
      base = models[0].slot_time();
      expect_step(handshake_slot_cycle[INPUT_INDEX] == base - 3,
                  $sformatf("first message at %s, expected %s", time_text(handshake_slot_cycle[INPUT_INDEX]),
                            time_text(base - 3)));
      send(INPUT_INDEX, second_output, 1);

      // Passed over at s = 2 while the first is written
      next_slot_cycle(3);
      expect_step(handshake_slot_cycle[INPUT_INDEX] == base,
                  $sformatf("second message at %s, expected %s", time_text(handshake_slot_cycle[INPUT_INDEX]),
                            time_text(base)));
      expect_step(models[0].write_time[INPUT_INDEX][OUTPUT_INDEX] == base + 2,
                  $sformatf("first increment written at %s, expected %s",
                            time_text(models[0].write_time[INPUT_INDEX][OUTPUT_INDEX]), time_text(base + 2)));
      expect_step(event_is(models[0].last_passover[BANK], base + 2, INPUT_INDEX, second_output, 0) &&
                  models[0].last_bubble[BANK].slot_time == base + 2,
                  $sformatf("last pass-over %s, last bubble at %s, expected the increment of (%0d,%0d) and a bubble at %s",
                            event_text(models[0].last_passover[BANK]), time_text(models[0].last_bubble[BANK].slot_time),
                            INPUT_INDEX, second_output, time_text(base + 2)));
      waited = 0;
      while (!drained(INPUT_INDEX, INPUT_INDEX)) begin
        wait_cycles(SLOT_CYCLES);
        waited += SLOT_CYCLES;
        if (waited > 16 * SLOT_CYCLES)
          fail($sformatf("time-out: queues of input %0d did not drain after the word skip", INPUT_INDEX));
      end
    end
    close_case($sformatf("the issue skip of bank %0d", BANK));
  endtask

  // Input 12 sends for (12,18) at s = 14 and again at s = 0. The increments issue at s = 0 and s = 2, and at s = 3 the
  // second in S1 takes the count from the first in S3.
  task automatic check_forward_into_s1();
    localparam int BANK         = 3;
    localparam int INPUT_INDEX  = BANK_INPUTS * BANK;
    localparam int OUTPUT_INDEX = 18;
    int base;
    credit_delay[OUTPUT_INDEX] = 2;

    // Messages of s = 14 and s = 0
    next_slot_cycle(14);
    send(INPUT_INDEX, OUTPUT_INDEX, 1);
    next_slot_cycle(0);
    base = models[0].slot_time();
    expect_step(handshake_slot_cycle[INPUT_INDEX] == base - 2,
                $sformatf("first message at %s, expected %s", time_text(handshake_slot_cycle[INPUT_INDEX]), time_text(base - 2)));
    send(INPUT_INDEX, OUTPUT_INDEX, 1);

    // Forward at s = 3
    next_slot_cycle(4);
    expect_step(handshake_slot_cycle[INPUT_INDEX] == base,
                $sformatf("second message at %s, expected %s", time_text(handshake_slot_cycle[INPUT_INDEX]), time_text(base)));
    expect_step(event_is(models[0].last_forward_into_s1[BANK], base + 3, INPUT_INDEX, OUTPUT_INDEX, 0),
                $sformatf("last forward into S1 %s, expected the increment of (%0d,%0d) at %s",
                          event_text(models[0].last_forward_into_s1[BANK]), INPUT_INDEX, OUTPUT_INDEX, time_text(base + 3)));
    close_case($sformatf("the forward from S3 into S1 in bank %0d", BANK));
  endtask

  // Inputs 16 to 19 hold one cell each for outputs 20, 22, 24 and 26 and are matched in iteration 1, so their
  // decrements take s = 2 to 5 while their messages of s = 15 and of the slot fill the update queue. At s = 5 the queue
  // is full, and the message of input 19 must wait in its port register. At s = 6 the oldest entry, (17,23), is passed
  // over because the decrement of (17,22) writes its word, (16,31) issues instead, and the take serves input 18 ahead
  // of input 19. Input 19 is taken at s = 7, so its next message is taken at s = 8.
  task automatic check_full_queue_take();
    localparam int BANK  = 4;
    localparam int FIRST = BANK_INPUTS * BANK;
    int matched_output[BANK_INPUTS]   = '{20, 22, 24, 26};
    int first_output[BANK_INPUTS]     = '{28, 23, 27, 28};
    int second_output[BANK_INPUTS]    = '{31, 30, 29, 25};
    int second_handshake[BANK_INPUTS] = '{1, 2, 5, 8};
    int base;
    int waited;
    for (int j = 20; j < PORTS; j++)
      credit_delay[j] = 2;

    // Two cells each, granted in the two slots around the messages of s = 15
    next_slot_cycle(3);
    for (int k = 0; k < BANK_INPUTS; k++)
      send(FIRST + k, matched_output[k], 2);
    next_slot_cycle(15);
    next_slot_cycle(15);
    base = models[0].slot_time() + 1;
    for (int k = 0; k < BANK_INPUTS; k++) begin
      send(FIRST + k, first_output[k], 1);
      send(FIRST + k, second_output[k], 1);
    end

    // Stall at s = 5, pass-over of a full queue at s = 6
    next_slot_cycle(9);
    for (int k = 0; k < BANK_INPUTS; k++) begin
      expect_step(models[0].in_matched[FIRST + k] && models[0].match_iteration[FIRST + k] == 1 &&
                  models[0].match_output[FIRST + k] == matched_output[k],
                  $sformatf("queue (%0d,%0d) not matched in iteration 1 of %s", FIRST + k, matched_output[k], time_text(base)));
      expect_step(handshake_slot_cycle[FIRST + k] == base + second_handshake[k],
                  $sformatf("second message of input %0d at %s, expected %s", FIRST + k,
                            time_text(handshake_slot_cycle[FIRST + k]), time_text(base + second_handshake[k])));
    end
    expect_step(event_is(models[0].last_take_stall[BANK], base + 5, FIRST + 3, first_output[3], 0) &&
                models[0].last_take_stall[BANK].entries == QUEUE_DEPTH,
                $sformatf("last take stall %s, expected (%0d,%0d) at %s with %0d entries queued",
                          event_text(models[0].last_take_stall[BANK]), FIRST + 3, first_output[3], time_text(base + 5),
                          QUEUE_DEPTH));
    expect_step(event_is(models[0].last_passover[BANK], base + 6, FIRST + 1, first_output[1], 0) &&
                models[0].last_passover[BANK].entries == QUEUE_DEPTH,
                $sformatf("last pass-over %s, expected (%0d,%0d) at %s with %0d entries queued",
                          event_text(models[0].last_passover[BANK]), FIRST + 1, first_output[1], time_text(base + 6),
                          QUEUE_DEPTH));

    // Every cell granted
    waited = 0;
    while (!drained(FIRST, FIRST + 3) || models[0].entry_count[BANK] != 0) begin
      wait_cycles(SLOT_CYCLES);
      waited += SLOT_CYCLES;
      if (waited > 32 * SLOT_CYCLES)
        fail($sformatf("time-out: bank %0d queues did not drain after the full-queue take", BANK));
    end
    wait_cycles(SLOT_CYCLES);
    check_conservation(FIRST, FIRST + 3);
    close_case($sformatf("the take into a full queue of bank %0d", BANK));
  endtask

  task automatic run_burst();
    int        waited;
    int        granted[BANKS];
    bit [31:0] saturation_outputs;
    start_up();
    for (int j = 8; j < 16; j++) begin
      credit_delay[j] = 6;
      apb_write(ADDRESS_CAPACITY + 4 * j, 4);
    end

    // Capacity for the other outputs while bank 1 takes its bursts
    fork
      for (int j = 0; j < PORTS; j++)
        if (j < 8 || j >= 16)
          apb_write(ADDRESS_CAPACITY + 4 * j, 2);
    join_none

    // Slot-boundary bursts on bank 1 while its inputs take iteration-1 grants
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 4; k++)
        send(4 + k, 8 + k, 3);
      wait_cycles(16);
      next_slot_cycle(15);
      if (models[0].ready_mask()[7:4] != 4'hF)
        fail($sformatf("bench: bank 1 inputs not ready at s=15 in burst round %0d", round));
      for (int k = 0; k < 4; k++) begin
        case (round % 4)
          0: send(4 + k, 12 + k, 1 + random_below(3));
          1: send(4 + k, 8 + k, 1);
          2: send(4 + k, (8 + k) ^ 1, 2);
          default: send(4 + k, 8 + random_below(8), 1 + random_below(2));
        endcase
      end
      next_slot_cycle(0);
      for (int k = 0; k < 4; k++) begin
        case (round % 3)
          0: send(4 + k, 12 + k, 1);
          1: send(4 + k, 8 + k, 2);
          default: send(4 + k, 8 + random_below(8), 1);
        endcase
      end
      wait_cycles(16 * (1 + random_below(2)));
    end
    waited = 0;
    while (!drained(4, 7) || models[0].entry_count[1] != 0) begin
      wait_cycles(16);
      waited += 16;
      if (waited > 4000)
        fail("time-out: bank 1 queues did not drain");
    end
    wait_cycles(32);
    check_conservation(4, 7);
    $display("INFO bank 1 drained after the bursts, and count conservation holds");

    // Issue skip, forward into S1 and a take into a full queue
    wait_apb_idle();
    check_word_skip();
    check_forward_into_s1();
    check_full_queue_take();

    // Every saturation queue at 16,777,215 without saturating
    saturation_outputs = 0;
    for (int b = 0; b < BANKS; b++)
      saturation_outputs[saturation_output(b)] = 1;
    apb_write(ADDRESS_OUTPUT_ENABLE, ~saturation_outputs);
    wait_apb_idle();
    fill_saturation_queues();
    for (int b = 0; b < BANKS; b++) begin
      wait_input_idle(BANK_INPUTS * b + 1);
      wait_input_idle(saturation_input(b));
      if (models[0].count[saturation_input(b)][saturation_output(b)] != COUNT_MAX)
        fail($sformatf("bench: queue (%0d,%0d) not at 16,777,215 in the model", saturation_input(b), saturation_output(b)));
    end
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 3; k++)
        if (models[0].entry_issues[b][k] == 0)
          fail($sformatf("bench: no delta of 32,768 or more issued from entry %0d of bank %0d", k, b));
    expect_register(ADDRESS_STATUS, 32'h3F, 32'h00, "STATUS with one queue per bank at 16,777,215");

    // One more increment saturates each bank in turn
    for (int b = 0; b < BANKS; b++) begin
      send(saturation_input(b), saturation_output(b), 1 + random_below('h3FFFF));
      wait_input_idle(saturation_input(b));
      expect_register(ADDRESS_STATUS, 32'h3F, 32'h08, $sformatf("STATUS.SATURATED after a saturating increment in bank %0d", b));
      apb_write(ADDRESS_STATUS, 32'h08);
    end

    // Saturated queues still request once their outputs are enabled
    for (int b = 0; b < BANKS; b++)
      granted[b] = granted_cells[saturation_input(b)][saturation_output(b)];
    apb_write(ADDRESS_OUTPUT_ENABLE, 32'hFFFF_FFFF);
    waited = 0;
    for (int b = 0; b < BANKS; b++) begin
      while (granted_cells[saturation_input(b)][saturation_output(b)] < granted[b] + 2) begin
        @(cycle_done);
        if (++waited > 8 * SLOT_CYCLES)
          fail($sformatf("saturated queue mismatch: queue (%0d,%0d) expected two grants within %0d cycles of its output's enable",
                         saturation_input(b), saturation_output(b), 8 * SLOT_CYCLES));
      end
    end
    expect_register(ADDRESS_STATUS, 32'h3F, 32'h00, "STATUS after grants of saturated queues");
    finish_run();
  endtask

  // ==========================================================================
  // Run last_flag
  // ==========================================================================
  // Outputs 28 and 29 have capacity 1 and return each credit at s = 10, ahead of the eligibility sample. Queue (21,29) is
  // passed over by its output, which grants input 20 from pointer 0, and in the next slot by its input, which takes
  // output 28 from accept pointer 0 while output 29 also grants it. It is granted in the third slot.
  task automatic check_passed_over_twice();
    localparam int OTHER_INPUT     = 20;
    localparam int OBSERVED_INPUT  = 21;
    localparam int OTHER_OUTPUT    = 28;
    localparam int OBSERVED_OUTPUT = 29;
    int base;
    credit_delay[OTHER_OUTPUT]    = 0;
    credit_delay[OBSERVED_OUTPUT] = 0;
    apb_write(ADDRESS_CAPACITY + 4 * OTHER_OUTPUT, 1);
    apb_write(ADDRESS_CAPACITY + 4 * OBSERVED_OUTPUT, 1);

    // Both inputs request the observed output after the grant steps
    next_slot_cycle(3);
    send(OTHER_INPUT, OBSERVED_OUTPUT, 1);
    send(OBSERVED_INPUT, OBSERVED_OUTPUT, 1);

    // Passed over by its output
    next_slot_cycle(0);
    base = models[0].slot_time();
    expect_step(models[0].count[OTHER_INPUT][OBSERVED_OUTPUT] == 1 && models[0].count[OBSERVED_INPUT][OBSERVED_OUTPUT] == 1 &&
                models[0].out_eligible[OBSERVED_OUTPUT],
                $sformatf("queues (%0d,%0d) and (%0d,%0d) not both requesting an eligible output at %s", OTHER_INPUT,
                          OBSERVED_OUTPUT, OBSERVED_INPUT, OBSERVED_OUTPUT, time_text(base)));
    next_slot_cycle(9);
    send(OBSERVED_INPUT, OTHER_OUTPUT, 1);
    next_slot_cycle(10);
    expect_step(granted_output(OTHER_INPUT) == OBSERVED_OUTPUT && granted_output(OBSERVED_INPUT) < 0,
                $sformatf("grants of inputs %0d and %0d to outputs %0d and %0d at %s, expected %0d and none", OTHER_INPUT,
                          OBSERVED_INPUT, granted_output(OTHER_INPUT), granted_output(OBSERVED_INPUT), time_text(base + 9),
                          OBSERVED_OUTPUT));
    expect_step(handshake_slot_cycle[OBSERVED_INPUT] == base + 9,
                $sformatf("request for output %0d at %s, expected %s", OTHER_OUTPUT,
                          time_text(handshake_slot_cycle[OBSERVED_INPUT]), time_text(base + 9)));

    // Passed over by its input while its output is eligible
    next_slot_cycle(1);
    expect_step(models[0].out_eligible[OBSERVED_OUTPUT] && models[0].grant_choice[OTHER_OUTPUT] == OBSERVED_INPUT &&
                models[0].grant_choice[OBSERVED_OUTPUT] == OBSERVED_INPUT,
                $sformatf("outputs %0d and %0d granted inputs %0d and %0d at %s, output %0d eligible %0d", OTHER_OUTPUT,
                          OBSERVED_OUTPUT, models[0].grant_choice[OTHER_OUTPUT], models[0].grant_choice[OBSERVED_OUTPUT],
                          time_text(base + 16), OBSERVED_OUTPUT, models[0].out_eligible[OBSERVED_OUTPUT]));
    next_slot_cycle(10);
    expect_step(granted_output(OBSERVED_INPUT) == OTHER_OUTPUT,
                $sformatf("grant of input %0d to output %0d at %s, expected %0d", OBSERVED_INPUT,
                          granted_output(OBSERVED_INPUT), time_text(base + 25), OTHER_OUTPUT));

    // Granted in the third slot
    next_slot_cycle(10);
    expect_step(granted_output(OBSERVED_INPUT) == OBSERVED_OUTPUT,
                $sformatf("grant of input %0d to output %0d at %s, expected %0d", OBSERVED_INPUT,
                          granted_output(OBSERVED_INPUT), time_text(base + 41), OBSERVED_OUTPUT));
    close_case($sformatf("queue (%0d,%0d) passed over twice", OBSERVED_INPUT, OBSERVED_OUTPUT));
  endtask

  // Inputs 12 and 13 send at s = 15, their counts are first seen by the grant step of s = 6, and both are matched in
  // iteration 4. The decrement of input 12 issues at s = 8. That of input 13 is passed over at s = 9, because the
  // increment of (13,11) issued at s = 6 writes the word of (13,10), and with nothing else pending the cycle is a bubble.
  // It issues at s = 10 and is written at the end of s = 13. Accept pointer 0 of input 13 would then take output 10
  // ahead of output 11 if (13,10) still requested.
  task automatic check_latest_decrement();
    localparam int BANK          = 3;
    localparam int FIRST_INPUT   = BANK_INPUTS * BANK;
    localparam int SECOND_INPUT  = BANK_INPUTS * BANK + 1;
    localparam int FIRST_OUTPUT  = 8;
    localparam int SECOND_OUTPUT = 10;
    localparam int WORD_OUTPUT   = 11;
    int base;
    credit_delay[FIRST_OUTPUT]  = 0;
    credit_delay[SECOND_OUTPUT] = 0;
    credit_delay[WORD_OUTPUT]   = 0;
    apb_write(ADDRESS_CAPACITY + 4 * FIRST_OUTPUT, 1);
    apb_write(ADDRESS_CAPACITY + 4 * SECOND_OUTPUT, 1);
    apb_write(ADDRESS_CAPACITY + 4 * WORD_OUTPUT, 1);

    // One cell each, then the increment of the other half of the word at s = 4
    next_slot_cycle(15);
    send(FIRST_INPUT, FIRST_OUTPUT, 1);
    send(SECOND_INPUT, SECOND_OUTPUT, 1);
    next_slot_cycle(4);
    base = models[0].slot_time() - 4;
    send(SECOND_INPUT, WORD_OUTPUT, 1);

    // Matched in iteration 4, pass-over bubble at s = 9, decrements written by s = 13
    next_slot_cycle(14);
    expect_step(handshake_slot_cycle[FIRST_INPUT] == base - 1 && handshake_slot_cycle[SECOND_INPUT] == base + 4,
                $sformatf("handshakes at %s and %s, expected %s and %s", time_text(handshake_slot_cycle[FIRST_INPUT]),
                          time_text(handshake_slot_cycle[SECOND_INPUT]), time_text(base - 1), time_text(base + 4)));
    expect_step(models[0].match_iteration[FIRST_INPUT] == 4 && models[0].match_iteration[SECOND_INPUT] == 4 &&
                granted_output(FIRST_INPUT) == FIRST_OUTPUT && granted_output(SECOND_INPUT) == SECOND_OUTPUT,
                $sformatf("grants to outputs %0d and %0d in iterations %0d and %0d, expected %0d and %0d in iteration 4",
                          granted_output(FIRST_INPUT), granted_output(SECOND_INPUT), models[0].match_iteration[FIRST_INPUT],
                          models[0].match_iteration[SECOND_INPUT], FIRST_OUTPUT, SECOND_OUTPUT));
    expect_step(event_is(models[0].last_passover[BANK], base + 9, SECOND_INPUT, SECOND_OUTPUT, 1) &&
                models[0].last_bubble[BANK].slot_time == base + 9,
                $sformatf("last pass-over %s, last bubble at %s, expected the decrement of (%0d,%0d) and a bubble at %s",
                          event_text(models[0].last_passover[BANK]), time_text(models[0].last_bubble[BANK].slot_time),
                          SECOND_INPUT, SECOND_OUTPUT, time_text(base + 9)));
    expect_step(models[0].write_time[FIRST_INPUT][FIRST_OUTPUT] == base + 11 &&
                models[0].write_time[SECOND_INPUT][SECOND_OUTPUT] == base + 13,
                $sformatf("decrements written at %s and %s, expected %s and %s",
                          time_text(models[0].write_time[FIRST_INPUT][FIRST_OUTPUT]),
                          time_text(models[0].write_time[SECOND_INPUT][SECOND_OUTPUT]), time_text(base + 11),
                          time_text(base + 13)));

    // Next slot grants the other half only, and nothing follows
    next_slot_cycle(10);
    expect_step(granted_output(FIRST_INPUT) < 0 && granted_output(SECOND_INPUT) == WORD_OUTPUT,
                $sformatf("grants of inputs %0d and %0d to outputs %0d and %0d at %s, expected none and %0d", FIRST_INPUT,
                          SECOND_INPUT, granted_output(FIRST_INPUT), granted_output(SECOND_INPUT), time_text(base + 25),
                          WORD_OUTPUT));
    next_slot_cycle(10);
    expect_step(granted_output(FIRST_INPUT) < 0 && granted_output(SECOND_INPUT) < 0,
                $sformatf("grants of inputs %0d and %0d to outputs %0d and %0d at %s, expected none", FIRST_INPUT,
                          SECOND_INPUT, granted_output(FIRST_INPUT), granted_output(SECOND_INPUT), time_text(base + 41)));
    close_case($sformatf("the latest decrement write of bank %0d", BANK));
  endtask

  // Queue (25,14) holds one cell and is matched in iteration 1, so its decrement issues at s = 2. Input 25 sends for the
  // same queue at s = 1, and its increment issues at s = 3, right behind. At s = 5 the increment in S2 takes the count
  // from the decrement in S3, and the next slot grants the queue again with the last flag.
  task automatic check_forward_into_s2();
    localparam int BANK         = 6;
    localparam int INPUT_INDEX  = BANK_INPUTS * BANK + 1;
    localparam int OUTPUT_INDEX = 14;
    int base;
    credit_delay[OUTPUT_INDEX] = 0;
    apb_write(ADDRESS_CAPACITY + 4 * OUTPUT_INDEX, 1);

    // One cell after the grant steps, then the increment at s = 1
    next_slot_cycle(3);
    send(INPUT_INDEX, OUTPUT_INDEX, 1);
    next_slot_cycle(1);
    base = models[0].slot_time() - 1;
    send(INPUT_INDEX, OUTPUT_INDEX, 1);

    // Forward at s = 5
    next_slot_cycle(10);
    expect_step(handshake_slot_cycle[INPUT_INDEX] == base + 1,
                $sformatf("increment at %s, expected %s", time_text(handshake_slot_cycle[INPUT_INDEX]), time_text(base + 1)));
    expect_step(models[0].match_iteration[INPUT_INDEX] == 1 && granted_output(INPUT_INDEX) == OUTPUT_INDEX,
                $sformatf("grant to output %0d in iteration %0d, expected %0d in iteration 1", granted_output(INPUT_INDEX),
                          models[0].match_iteration[INPUT_INDEX], OUTPUT_INDEX));
    expect_step(event_is(models[0].last_forward_into_s2[BANK], base + 5, INPUT_INDEX, OUTPUT_INDEX, 0),
                $sformatf("last forward into S2 %s, expected the increment of (%0d,%0d) at %s",
                          event_text(models[0].last_forward_into_s2[BANK]), INPUT_INDEX, OUTPUT_INDEX, time_text(base + 5)));

    // Granted again with the last flag
    next_slot_cycle(10);
    expect_step(granted_output(INPUT_INDEX) == OUTPUT_INDEX && grant_seen[INPUT_INDEX][5],
                $sformatf("grant to output %0d with last flag %0d at %s, expected %0d with 1", granted_output(INPUT_INDEX),
                          grant_seen[INPUT_INDEX][5], time_text(base + 25), OUTPUT_INDEX));
    close_case($sformatf("the forward from S3 into S2 in bank %0d", BANK));
  endtask

  task automatic run_last_flag();
    localparam int INPUT_INDEX  = 9;
    localparam int OUTPUT_INDEX = 20;
    start_up();
    apb_write(ADDRESS_CAPACITY + 4 * OUTPUT_INDEX, 1);
    send(INPUT_INDEX, OUTPUT_INDEX, 1);
    wait_grants(INPUT_INDEX, 1, 200, "priming");
    for (int distance = 1; distance <= 7; distance++) begin
      int  grants_before;
      bit  last;
      bit  expected_last;
      send(INPUT_INDEX, OUTPUT_INDEX, 1);
      wait_cycles(40);
      next_slot_cycle(2);
      credit_extra[OUTPUT_INDEX] = 1;
      grants_before = grant_count[INPUT_INDEX];
      next_slot_cycle(16 - distance);
      send(INPUT_INDEX, OUTPUT_INDEX, 1);
      wait_grants(INPUT_INDEX, grants_before + 1, 64, $sformatf("increment %0d cycles before the grant step", distance));
      last          = grant_seen[INPUT_INDEX][5];
      expected_last = (distance <= 4);
      $display("INFO increment %0d cycles before the grant step: last %0d, grant in cycle %0d after the increment",
               distance, last, grant_cycle[INPUT_INDEX] - handshake_cycle[INPUT_INDEX]);
      if (last != expected_last)
        fail($sformatf("last flag mismatch for an increment %0d cycles before the grant step: expected %0d seen %0d",
                       distance, expected_last, last));
      while (models[0].latest[INPUT_INDEX][OUTPUT_INDEX] != 0) begin
        grants_before = grant_count[INPUT_INDEX];
        credit_extra[OUTPUT_INDEX] = 1;
        wait_grants(INPUT_INDEX, grants_before + 1, 64, "the remaining cell");
      end
    end
    check_passed_over_twice();
    check_latest_decrement();
    check_forward_into_s2();
    check_conservation(0, PORTS - 1);
    finish_run();
  endtask

  // ==========================================================================
  // Run ecc
  // ==========================================================================
  task automatic wait_bank_idle(int bank);
    int waited;
    waited = 0;
    while (models[0].entry_count[bank] != 0 || models[0].stage[bank][0].valid || models[0].stage[bank][1].valid ||
           models[0].stage[bank][2].valid || models[0].decrement_valid[4*bank] || models[0].decrement_valid[4*bank+1] ||
           models[0].decrement_valid[4*bank+2] || models[0].decrement_valid[4*bank+3]) begin
      @(cycle_done);
      if (++waited > 1000)
        fail($sformatf("time-out: bank %0d did not become idle", bank));
    end
  endtask

  task automatic wait_input_idle(int input_index);
    while (sources[input_index].size() > 0 || models[0].port_valid[input_index])
      @(cycle_done);
    wait_bank_idle(input_index / BANK_INPUTS);
  endtask

  task automatic release_grant(int input_index, int output_index);
    int previous;
    int waited;
    previous = granted_cells[input_index][output_index];
    credit_extra[output_index] += 1;
    waited = 0;
    while (granted_cells[input_index][output_index] == previous) begin
      @(cycle_done);
      if (++waited > 300)
        fail($sformatf("time-out: no grant of queue (%0d,%0d) after a credit return", input_index, output_index));
    end
  endtask

  // Output 24+b has no capacity in this run, so queue (4b+2, 24+b) changes only by its own messages. The
  // first is written with the injected error and the zero increment after it reads the corrupted word.
  task automatic count_error(int bank, bit double_error);
    int input_index;
    input_index = BANK_INPUTS * bank + 2;
    while (models[0].ecc_inject[ECC_ARM])
      @(cycle_done);
    wait_input_idle(input_index);
    apb_write(ADDRESS_ECC_INJECT, 32'h0000_0100 | double_error << ECC_DOUBLE | bank);
    send(input_index, 24 + bank, 1 + random_below('h3FFFF));
    send(input_index, 24 + bank, 0);
  endtask

  task automatic expect_counters(int parity, int corrected[BANKS], int uncorrectable[BANKS], string what);
    expect_register(ADDRESS_PARITY_ERRORS, 32'hFFFF_FFFF, parity, {"PARITY_ERRORS ", what});
    for (int b = 0; b < BANKS; b++) begin
      expect_register(ADDRESS_ECC_CORRECTED + 4 * b, 32'hFFFF_FFFF, corrected[b], $sformatf("ECC_CORRECTED[%0d] %s", b, what));
      expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * b, 32'hFFFF_FFFF, uncorrectable[b],
                      $sformatf("ECC_UNCORRECTABLE[%0d] %s", b, what));
    end
  endtask

  task automatic run_ecc();
    bit [31:0] data;
    int        parity;
    int        corrected[BANKS];
    int        uncorrectable[BANKS];
    start_up();
    credit_delay[7] = 6;
    apb_write(ADDRESS_CAPACITY + 4 * 6, 1);
    apb_write(ADDRESS_CAPACITY + 4 * 7, 8);

    // Output 6 keeps one cell outstanding, so each credit return allows one grant
    send(1, 6, 1);
    wait_grants(1, 1, 200, "priming");

    // Double error in half 0 while half 1 holds three cells
    wait_bank_idle(0);
    apb_write(ADDRESS_ECC_INJECT, 32'h0000_0110);
    expect_register(ADDRESS_ECC_INJECT, 32'hFFFF_FFFF, 32'h0000_0110, "ECC_INJECT armed");
    send(1, 6, 2);
    wait_cycles(16);
    send(1, 7, 3);
    wait_cycles(24);
    expect_register(ADDRESS_ECC_INJECT, 32'hFFFF_FFFF, 32'h0000_0010, "ECC_INJECT after the injection");
    release_grant(1, 6);
    wait_cycles(16 * 6);
    if (granted_cells[1][7] != 3)
      fail($sformatf("ECC half 1 grants mismatch: expected 3 grants of queue (1,7) seen %0d", granted_cells[1][7]));
    if (models[0].latest[1][6] != 0)
      fail("ECC half 0 mismatch: expected queue (1,6) emptied by the uncorrectable read");
    expect_register(ADDRESS_ECC_UNCORRECTABLE, 32'hFFFF, 1, "ECC_UNCORRECTABLE[0]");
    expect_register(ADDRESS_STATUS, 32'h3F, 32'h04, "STATUS after a double error");

    // Single error in half 0, corrected by the grant's decrement
    wait_bank_idle(0);
    apb_write(ADDRESS_ECC_INJECT, 32'h0000_0100);
    send(1, 6, 2);
    wait_cycles(16);
    send(1, 7, 2);
    wait_cycles(16);
    release_grant(1, 6);
    release_grant(1, 6);
    wait_cycles(16 * 4);
    expect_register(ADDRESS_ECC_CORRECTED, 32'hFFFF, 1, "ECC_CORRECTED[0]");

    // Corrupted decrement and a forwarded increment that sees no error
    send(1, 6, 1);
    wait_cycles(40);
    wait_bank_idle(0);
    apb_write(ADDRESS_ECC_INJECT, 32'h0000_0100);
    wait_bank_idle(0);
    next_slot_cycle(2);
    credit_extra[6] = 1;
    next_slot_cycle(0);
    send(1, 6, 1);
    wait_cycles(16 * 2);
    expect_register(ADDRESS_ECC_INJECT, 32'h100, 32'h000, "ECC_INJECT after a corrupted decrement");
    release_grant(1, 6);
    wait_cycles(16);
    expect_register(ADDRESS_ECC_CORRECTED, 32'hFFFF, 1, "ECC_CORRECTED[0] after a forwarded operation");

    // Underflow behind an uncorrectable increment
    wait_bank_idle(0);
    apb_write(ADDRESS_ECC_INJECT, 32'h0000_0110);
    send(1, 6, 1);
    wait_cycles(32);
    next_slot_cycle(2);
    credit_extra[6] = 1;
    next_slot_cycle(15);
    send(1, 6, 1);
    wait_cycles(16 * 3);
    if (models[0].underflows != 1)
      fail("bench: the underflow case did not occur in the model");
    expect_register(ADDRESS_STATUS, 32'h3F, 32'h16, "STATUS after an underflow");
    expect_register(ADDRESS_ECC_UNCORRECTABLE, 32'hFFFF, 2, "ECC_UNCORRECTABLE[0] after an underflow");

    // Bank 5, corrected by a zero increment, which still reads its count
    wait_bank_idle(5);
    apb_write(ADDRESS_ECC_INJECT, 32'h0000_0105);
    send(21, 3, 2);
    wait_cycles(20);
    send(21, 3, 0);
    wait_cycles(40);
    expect_register(ADDRESS_ECC_CORRECTED + 4 * 5, 32'hFFFF, 1, "ECC_CORRECTED[5] after a zero increment");

    // A write while armed replaces the armed value
    wait_bank_idle(3);
    wait_bank_idle(4);
    apb_write(ADDRESS_ECC_INJECT, 32'h0000_0103);
    apb_write(ADDRESS_ECC_INJECT, 32'h0000_0114);
    send(12, 3, 2);
    send(16, 3, 2);
    wait_cycles(20);
    send(12, 3, 1);
    send(16, 3, 1);
    wait_cycles(40);
    expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * 3, 32'hFFFF, 0, "ECC_UNCORRECTABLE[3]");
    expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * 4, 32'hFFFF, 1, "ECC_UNCORRECTABLE[4]");
    for (int b = 0; b < BANKS; b++) begin
      apb_read(ADDRESS_ECC_CORRECTED + 4 * b, data);
      apb_read(ADDRESS_ECC_UNCORRECTABLE + 4 * b, data);
    end

    // Write clears and status clears
    apb_write(ADDRESS_ECC_CORRECTED, 0);
    apb_write(ADDRESS_ECC_UNCORRECTABLE + 4 * 4, 32'hFFFF_FFFF);
    apb_write(ADDRESS_STATUS, 32'h0000_0006);
    expect_register(ADDRESS_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "ECC_CORRECTED[0] cleared");
    expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * 4, 32'hFFFF_FFFF, 0, "ECC_UNCORRECTABLE[4] cleared");
    expect_register(ADDRESS_STATUS, 32'h3F, 32'h10, "STATUS after clearing CORRECTED and UNCORRECTABLE");

    // A corrected and an uncorrectable read in every bank, and a parity error
    for (int b = 0; b < BANKS; b++) begin
      corrected[b]     = models[0].corrected_low[b] + 1;
      uncorrectable[b] = models[0].uncorrectable_low[b] + 1;
    end
    parity = 1;
    send(30, 0, 1, 1);
    for (int pass = 0; pass < 2; pass++)
      for (int b = 0; b < BANKS; b++)
        count_error(b, pass);
    for (int b = 0; b < BANKS; b++)
      wait_input_idle(BANK_INPUTS * b + 2);

    // Writes elsewhere leave every counter alone
    apb_write(ADDRESS_INPUT_ENABLE, 32'hFFFF_FFFF);
    apb_write(ADDRESS_OUTPUT_ENABLE, 32'hFFFF_FFFF);
    apb_write(ADDRESS_STATUS, 0);
    apb_write(ADDRESS_ECC_INJECT, 32'h0000_0017);
    for (int j = 0; j < 8; j++)
      apb_write(ADDRESS_CAPACITY + 4 * j, models[0].capacity[j]);
    expect_counters(parity, corrected, uncorrectable, "after writes to other registers");

    // A write clears only its own counter
    apb_write(ADDRESS_PARITY_ERRORS, 32'hFFFF_FFFF);
    parity = 0;
    for (int b = 0; b < BANKS; b++) begin
      apb_write(ADDRESS_ECC_CORRECTED + 4 * ((3 * b + 1) % BANKS), 0);
      corrected[(3 * b + 1) % BANKS] = 0;
    end
    expect_counters(parity, corrected, uncorrectable, "after clears of PARITY_ERRORS and ECC_CORRECTED");
    for (int half = 0; half < 2; half++) begin
      for (int b = half; b < BANKS; b += 2) begin
        apb_write(ADDRESS_ECC_UNCORRECTABLE + 4 * b, 32'h0000_FFFF);
        uncorrectable[b] = 0;
      end
      for (int b = 0; b < BANKS; b++)
        expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * b, 32'hFFFF_FFFF, uncorrectable[b],
                        $sformatf("ECC_UNCORRECTABLE[%0d] after clears of %0s banks", b, half ? "every" : "even"));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run parity
  // ==========================================================================
  task automatic run_parity();
    int expected;
    start_up();
    for (int j = 0; j < 4; j++) begin
      credit_delay[j] = 8;
      apb_write(ADDRESS_CAPACITY + 4 * j, 4);
    end
    expected = 0;

    // One bad message, then a good one on the same input
    send(2, 1, 5, 1);
    send(2, 1, 2);
    expected++;
    wait_cycles(48);

    // Four inputs of one bank in one cycle, two of them bad
    next_slot_cycle(3);
    send(0, 0, 3, 1);
    send(1, 0, 2);
    send(2, 2, 7, 1);
    send(3, 3, 1);
    expected += 2;
    wait_cycles(48);

    // Bad messages in consecutive slots
    for (int k = 0; k < 4; k++) begin
      send(5, 2, 1 + k, 1);
      expected++;
    end
    send(5, 2, 1);
    wait_cycles(100);
    expect_register(ADDRESS_PARITY_ERRORS, 32'hFFFF_FFFF, expected, "PARITY_ERRORS");
    expect_register(ADDRESS_STATUS, 32'h1, 32'h1, "STATUS.PARITY");

    // Clears
    apb_write(ADDRESS_STATUS, 32'h1);
    expect_register(ADDRESS_STATUS, 32'h1, 32'h0, "STATUS.PARITY cleared");
    apb_write(ADDRESS_PARITY_ERRORS, 32'h1234);
    expect_register(ADDRESS_PARITY_ERRORS, 32'hFFFF_FFFF, 0, "PARITY_ERRORS cleared");

    // Bad messages on many inputs in one cycle
    next_slot_cycle(7);
    for (int i = 0; i < PORTS; i += 3)
      send(i, i % 4, 1 + i, 1);
    for (int i = 1; i < PORTS; i += 3)
      send(i, i % 4, 1);
    wait_cycles(80);
    expect_register(ADDRESS_PARITY_ERRORS, 32'hFFFF_FFFF, 11, "PARITY_ERRORS after eleven bad messages");

    // A dropped message leaves the take to the next input
    while (!drained(0, 3))
      wait_cycles(16);
    next_slot_cycle(0);
    if (models[0].ready_mask()[1:0] != 2'b11)
      fail("bench: inputs 0 and 1 not ready for the take check");
    send(0, 3, 1, 1);
    send(1, 2, 1);
    wait_grants(1, grant_count[1] + 1, 64, "a message behind a dropped one");
    if (grant_cycle[1] - handshake_cycle[1] != 9)
      fail($sformatf("take after a dropped message mismatch: expected a grant 9 cycles after the request seen %0d",
                     grant_cycle[1] - handshake_cycle[1]));
    check_conservation(0, PORTS - 1);
    finish_run();
  endtask

  // ==========================================================================
  // Run apb
  // ==========================================================================
  // Each owner input alone requests a group of evenly spaced outputs, so every accept step has offers behind
  // runs of empty positions. With pairs 16 apart every input meets every position and every pointer.
  task automatic sweep_offers(int group, int cells, int rounds);
    int spacing;
    int saved_delay[PORTS];
    spacing     = PORTS / group;
    saved_delay = credit_delay;
    for (int j = 0; j < PORTS; j++)
      credit_delay[j] = 2;
    for (int round = 0; round < rounds; round++) begin
      int owner_set;
      int waited;
      bit busy;
      owner_set = round % group;

      // First loads visible after the last grant step and before the next slot
      while (models[0].slot_cycle < 1 || models[0].slot_cycle > 6)
        @(cycle_done);
      for (int k = 0; k < spacing; k++) begin
        int outputs[$];
        int first;
        first = (k + round / group) % spacing;
        for (int t = 0; t < group; t++)
          outputs.push_back(first + spacing * t);
        for (int t = group - 1; t > 0; t--) begin
          int other;
          int swap;
          other          = random_below(t + 1);
          swap           = outputs[t];
          outputs[t]     = outputs[other];
          outputs[other] = swap;
        end
        foreach (outputs[t])
          send(group * k + owner_set, outputs[t], cells);
      end

      // Next round once every owner queue is empty
      waited = 0;
      busy   = 1;
      while (busy) begin
        @(cycle_done);
        busy = 0;
        for (int k = 0; k < spacing; k++) begin
          int i;
          i = group * k + owner_set;
          if (sources[i].size() > 0 || models[0].port_valid[i] || !drained(i, i))
            busy = 1;
        end
        if (++waited > 64 * SLOT_CYCLES)
          fail($sformatf("time-out: owner queues of offer sweep round %0d (groups of %0d) did not drain", round, group));
      end
    end
    credit_delay = saved_delay;
  endtask

  task automatic expect_no_grants(int output_index, int cycles, string what);
    int previous;
    previous = output_grants[output_index];
    wait_cycles(cycles);
    if (output_grants[output_index] != previous)
      fail($sformatf("%s mismatch: expected no grant on output %0d in %0d cycles, seen %0d", what, output_index, cycles,
                     output_grants[output_index] - previous));
  endtask

  task automatic wait_cells_on_way(int output_index, int cells, int limit, string what);
    int waited;
    waited = 0;
    while (cells_on_way[output_index] != cells) begin
      @(cycle_done);
      if (++waited > limit)
        fail($sformatf("time-out: %s, output %0d has %0d cells on the way after %0d cycles, expected %0d", what, output_index,
                       cells_on_way[output_index], limit, cells));
    end
  endtask

  // Output 12 returns credits only when told, so grants minus returns at the ports counts its cells on the way
  task automatic check_capacity_rewrite();
    localparam int OUTPUT_INDEX = 12;
    cells_on_way[OUTPUT_INDEX]  = 0;
    cells_allowed[OUTPUT_INDEX] = 6;
    apb_write(ADDRESS_CAPACITY + 4 * OUTPUT_INDEX, 6);
    send(3, OUTPUT_INDEX, 5);
    send(7, OUTPUT_INDEX, 5);
    wait_cells_on_way(OUTPUT_INDEX, 6, 12 * SLOT_CYCLES, "capacity of 6 filled");

    // Same value, then a lower one, with 6 cells on the way
    apb_write(ADDRESS_CAPACITY + 4 * OUTPUT_INDEX, 6);
    expect_no_grants(OUTPUT_INDEX, 3 * SLOT_CYCLES, "CAPACITY rewritten to 6 with 6 cells on the way");
    apb_write(ADDRESS_CAPACITY + 4 * OUTPUT_INDEX, 3);
    expect_no_grants(OUTPUT_INDEX, 3 * SLOT_CYCLES, "CAPACITY lowered to 3 with 6 cells on the way");
    credit_extra[OUTPUT_INDEX] += 2;
    expect_no_grants(OUTPUT_INDEX, 3 * SLOT_CYCLES, "CAPACITY 3 with 4 cells on the way");

    // Below the new capacity the output refills to it and no further
    cells_allowed[OUTPUT_INDEX] = 3;
    credit_extra[OUTPUT_INDEX] += 2;
    wait_cells_on_way(OUTPUT_INDEX, 3, 4 * SLOT_CYCLES, "capacity of 3 refilled");
    expect_no_grants(OUTPUT_INDEX, 3 * SLOT_CYCLES, "CAPACITY 3 with 3 cells on the way");

    // Remaining cells
    cells_allowed[OUTPUT_INDEX] = 8;
    apb_write(ADDRESS_CAPACITY + 4 * OUTPUT_INDEX, 8);
    credit_delay[OUTPUT_INDEX] = 4;
    credit_extra[OUTPUT_INDEX] += 3;
    wait_grants(7, 5, 8 * SLOT_CYCLES, "the remaining cells of output 12");
    cells_allowed[OUTPUT_INDEX] = -1;
    credit_delay[OUTPUT_INDEX]  = -1;
  endtask

  task automatic run_apb();
    bit [31:0] data;
    bit        error;
    bit        abandoned;
    int        unmapped[$];
    fork
      begin
        wait_cycles(64);
        core_reset_drive = 1;
      end
      begin
        repeat (4) @(apb_cycle_done);
        apb_reset_drive = 1;
      end
    join

    // Reads while the core domain leaves reset and initializes
    for (int k = 0; k < 4; k++)
      apb_access(0, ADDRESS_STATUS, 0, error, data, abandoned);
    wait_ready();

    // Reset values
    expect_register(ADDRESS_INPUT_ENABLE, '1, 32'hFFFF_FFFF, "INPUT_ENABLE reset value");
    expect_register(ADDRESS_OUTPUT_ENABLE, '1, 32'hFFFF_FFFF, "OUTPUT_ENABLE reset value");
    expect_register(ADDRESS_STATUS, '1, 32'h0000_0100, "STATUS reset value");
    expect_register(ADDRESS_ECC_INJECT, '1, 0, "ECC_INJECT reset value");
    expect_register(ADDRESS_PARITY_ERRORS, '1, 0, "PARITY_ERRORS reset value");
    for (int b = 0; b < BANKS; b++) begin
      expect_register(ADDRESS_ECC_CORRECTED + 4 * b, '1, 0, "ECC_CORRECTED reset value");
      expect_register(ADDRESS_ECC_UNCORRECTABLE + 4 * b, '1, 0, "ECC_UNCORRECTABLE reset value");
    end
    for (int j = 0; j < PORTS; j += 8)
      expect_register(ADDRESS_CAPACITY + 4 * j, '1, 0, "CAPACITY reset value");

    // Read-write registers
    for (int k = 0; k < 4; k++) begin
      bit [31:0] pattern;
      pattern = (k == 0) ? 32'hA5A5_5A5A : (k == 1) ? 0 : (k == 2) ? random32() : 32'hFFFF_FFFF;
      apb_write(ADDRESS_INPUT_ENABLE, pattern);
      apb_write(ADDRESS_OUTPUT_ENABLE, ~pattern);
      expect_register(ADDRESS_INPUT_ENABLE, '1, pattern, "INPUT_ENABLE");
      expect_register(ADDRESS_OUTPUT_ENABLE, '1, ~pattern, "OUTPUT_ENABLE");
    end
    apb_write(ADDRESS_OUTPUT_ENABLE, 32'hFFFF_FFFF);
    apb_write(ADDRESS_ECC_INJECT, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ECC_INJECT, '1, 32'h0000_0117, "ECC_INJECT fields");
    apb_write(ADDRESS_ECC_INJECT, 32'h0000_00EA);
    expect_register(ADDRESS_ECC_INJECT, '1, 32'h0000_0002, "ECC_INJECT disarmed");
    for (int j = 0; j < PORTS; j++)
      apb_write(ADDRESS_CAPACITY + 4 * j, 32'hFFFF_FF00 | ((j * 37 + 11) & 8'hFF));
    for (int j = 0; j < PORTS; j++)
      expect_register(ADDRESS_CAPACITY + 4 * j, '1, (j * 37 + 11) & 8'hFF, "CAPACITY");

    // Read-only and write-clear registers
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_STATUS, '1, 32'h0000_0100, "STATUS after a write of ones");
    apb_write(ADDRESS_PARITY_ERRORS, 32'hFFFF_FFFF);
    apb_write(ADDRESS_ECC_CORRECTED + 4 * 7, 32'hFFFF_FFFF);
    apb_write(ADDRESS_ECC_UNCORRECTABLE + 4 * 2, 32'hFFFF_FFFF);
    expect_register(ADDRESS_PARITY_ERRORS, '1, 0, "PARITY_ERRORS after a write");
    expect_register(ADDRESS_ECC_CORRECTED + 4 * 7, '1, 0, "ECC_CORRECTED[7] after a write");

    // Status events and their clears
    send(6, 0, 1, 1);
    credit_extra[9] = 2;
    wait_cycles(40);
    expect_register(ADDRESS_STATUS, '1, 32'h0000_0121, "STATUS with PARITY and CREDIT");
    expect_register(ADDRESS_PARITY_ERRORS, '1, 1, "PARITY_ERRORS after one bad message");
    apb_write(ADDRESS_STATUS, 32'h0000_0020);
    expect_register(ADDRESS_STATUS, '1, 32'h0000_0101, "STATUS after clearing CREDIT");
    apb_write(ADDRESS_STATUS, 32'h0000_0001);

    // Byte address bits 1:0 are ignored
    apb_write(ADDRESS_OUTPUT_ENABLE + 1, 32'h0F0F_0F0F);
    expect_register(ADDRESS_OUTPUT_ENABLE + 3, '1, 32'h0F0F_0F0F, "OUTPUT_ENABLE at byte offset 3");
    apb_write(ADDRESS_CAPACITY + 2, 32'h0000_0055);
    expect_register(ADDRESS_CAPACITY, '1, 32'h55, "CAPACITY[0] at byte offset 2");
    apb_write(ADDRESS_OUTPUT_ENABLE, 32'hFFFF_FFFF);

    // Unmapped addresses
    unmapped = '{'h014, 'h018, 'h01C, 'h060, 'h07C, 'h100, 'h104, 'h180, 'h200, 'h400, 'h800, 'hFFC, 'h08F + 'h100};
    foreach (unmapped[k]) begin
      apb_access(1, unmapped[k], 32'h0000_0000, error, data, abandoned);
      if (!error)
        fail($sformatf("APB write 0x%03h: apb_pslverr mismatch, expected 1 seen 0", unmapped[k]));
      apb_access(0, unmapped[k], 0, error, data, abandoned);
      if (!error || data != 0)
        fail($sformatf("APB read 0x%03h: apb_pslverr mismatch, expected 1 and data 0 seen %0d and %08h", unmapped[k], error, data));
    end
    expect_register(ADDRESS_CAPACITY, '1, 32'h55, "CAPACITY[0] after unmapped writes");
    expect_register(ADDRESS_CAPACITY + 4, '1, 48, "CAPACITY[1] after unmapped writes");
    expect_register(ADDRESS_INPUT_ENABLE, '1, 32'hFFFF_FFFF, "INPUT_ENABLE after unmapped writes");
    expect_register(ADDRESS_STATUS, '1, 32'h0000_0100, "STATUS after unmapped writes");

    // CAPACITY written while cells are outstanding
    check_capacity_rewrite();

    // Accept steps with offers at every position, then dense offers
    sweep_offers(2, 2, PORTS);
    sweep_offers(8, 2, 8);
    if (models[0].fewest_accept_pointers() < PORTS)
      fail($sformatf("bench: an input met only %0d accept pointers with several offers", models[0].fewest_accept_pointers()));
    wait_cycles(SLOT_CYCLES);
    check_conservation(0, PORTS - 1);
    finish_run();
  endtask

  // ==========================================================================
  // Run resets
  // ==========================================================================
  // A message that waits through a core reset is taken in the first cycle of req_ready, s = 0 of slot 4
  task automatic check_first_request(int input_index);
    wait_ready();
    wait_cycles(2);
    if (handshake_cycle[input_index] != ready_rise_cycle[input_index] || handshake_slot_cycle[input_index] != INIT_CYCLES)
      fail($sformatf("first request mismatch: input %0d expected a handshake as req_ready rises (slot 4, s=0), seen slot %0d s=%0d, %0d cycles after the rise",
                     input_index, handshake_slot_cycle[input_index] / SLOT_CYCLES, handshake_slot_cycle[input_index] % SLOT_CYCLES,
                     handshake_cycle[input_index] - ready_rise_cycle[input_index]));
  endtask

  task automatic run_resets();
    bit [31:0] data;
    bit        error;
    bit        abandoned;
    realtime   reset_end;
    bit        feeding;
    int        contenders[5];
    feeding    = 1;
    contenders = '{0, 1, 2, 5, 9};
    start_up();
    credit_delay[0] = 20;
    credit_delay[1] = 12;
    fork
      while (feeding) begin
        foreach (contenders[k]) begin
          int i;
          i = contenders[k];
          if (sources[i].size() == 0)
            send(i, (i == 9) ? 1 : 0, 1 + random_below(2));
        end
        if (sources[3].size() == 0)
          send(3, random_below(2), 1);
        @(cycle_done);
      end
    join_none

    // Core reset alone, first reset cycle at every slot cycle
    for (int target = 0; target < SLOT_CYCLES; target++) begin
      int grants_before;
      grants_before = grants_total;
      apb_write(ADDRESS_CAPACITY, 2);
      if (target % 2 == 0)
        apb_write(ADDRESS_CAPACITY + 4, 3);
      while (grants_total < grants_before + 4)
        @(cycle_done);
      wait_slot_cycle((target + SLOT_CYCLES - 3) % SLOT_CYCLES);
      fork
        begin
          core_reset(64);
          if (!models[0].in_reset())
            fail("bench: core domain not in reset after the reset drive");
        end
        begin
          wait_cycles(8 + target);
          apb_access(0, ADDRESS_CAPACITY, 0, error, data, abandoned);
        end
      join

      // Request in the first cycle of req_ready, and a write in the first cycle after the core reset or a
      // read three apb_clk cycles after it
      // The write may end with apb_pslverr and no effect while the reset status crosses its synchronizer, and
      // the model then leaves CAPACITY[2] at 0. Two stages and one period later the status has crossed.
      send(13, 2, 1);
      while (models[0].in_reset())
        @(cycle_done);
      reset_end = $realtime;
      if (target % 2 == 0) begin
        apb_access(1, ADDRESS_CAPACITY + 4 * 2, target + 1, error, data, abandoned);
        apb_read(ADDRESS_CAPACITY + 4 * 2, data);
      end
      else begin
        while ($realtime < reset_end + 3 * APB_PERIOD)
          @(apb_cycle_done);
        apb_access(0, ADDRESS_CAPACITY + 4 * 2, 0, error, data, abandoned);
        if (error)
          fail("APB read three apb_clk cycles after a core reset: apb_pslverr mismatch, expected 0 seen 1");
      end
      check_first_request(13);
      apb_access(0, ADDRESS_STATUS, 0, error, data, abandoned);
    end

    // APB reset alone in mid-traffic
    apb_write(ADDRESS_CAPACITY, 4);
    for (int k = 0; k < 6; k++) begin
      fork
        apb_access(k % 2, ADDRESS_ECC_INJECT, 32'h0000_0010 | k, error, data, abandoned);
        begin
          @(apb_setup_event);
          repeat (k) @(apb_cycle_done);
          apb_reset(4);
        end
      join

      // Set up in the cycle of the release, the next, or the first cycle out of reset
      repeat (k % 3) @(apb_cycle_done);
      apb_access(0, ADDRESS_ECC_INJECT, 0, error, data, abandoned);
      $display("INFO read %0d cycles after an APB reset is released: apb_pslverr %0d", k % 3, error);
      apb_read(ADDRESS_ECC_INJECT, data);
      wait_cycles(random_below(40));
    end

    // Both resets together, APB released first, accesses from its first cycle
    fork
      core_reset(96);
      begin
        wait_cycles(8);
        send(13, 3, 1);
      end
      begin
        apb_reset(4);
        apb_access(0, ADDRESS_INPUT_ENABLE, 0, error, data, abandoned);
        if (!error)
          fail("APB read during core reset: apb_pslverr mismatch, expected 1 seen 0");
        apb_access(1, ADDRESS_INPUT_ENABLE, 32'h1234_5678, error, data, abandoned);
        $display("INFO write during the core reset after the APB reset: apb_pslverr %0d", error);
      end
    join
    apb_access(0, ADDRESS_STATUS, 0, error, data, abandoned);
    apb_read(ADDRESS_INPUT_ENABLE, data);
    check_first_request(13);
    apb_write(ADDRESS_CAPACITY, 2);
    wait_cycles(100);

    // Both resets together, core released first
    fork
      core_reset(64);
      apb_reset(12);
    join
    apb_access(0, ADDRESS_STATUS, 0, error, data, abandoned);
    if (error)
      fail("APB read in the first cycle after both resets: apb_pslverr mismatch, expected 0 seen 1");
    apb_read(ADDRESS_STATUS, data);
    wait_ready();
    apb_write(ADDRESS_CAPACITY, 2);
    wait_cycles(100);
    feeding = 0;
    finish_run();
  endtask

  // ==========================================================================
  // Run reset_transfer
  // ==========================================================================
  task automatic run_reset_transfer();
    bit [31:0] data;
    bit        error;
    bit        abandoned;
    start_up();

    // Core reset of minimum length from each apb_clk cycle around a transfer
    for (int write = 0; write < 2; write++) begin
      for (int offset = -2; offset <= 5; offset++) begin
        fork
          begin
            if (offset < 0)
              repeat (-offset) @(apb_cycle_done);
            apb_access(write, ADDRESS_INPUT_ENABLE, 32'hF0F0_0000 | (offset + 8) << 4 | write, error, data, abandoned);
          end
          begin
            if (offset >= 0) begin
              @(apb_setup_event);
              repeat (offset) @(apb_cycle_done);
            end
            @(cycle_done);
            core_reset(64);
          end
        join
        if (trace)
          $display("INFO core reset at transfer cycle %0d: %s error %0d", offset, write ? "write" : "read", error);
        wait_ready();
        apb_read(ADDRESS_INPUT_ENABLE, data);
        apb_write(ADDRESS_INPUT_ENABLE, 32'hFFFF_FFFF);
      end
    end

    // APB reset of minimum length from each apb_clk cycle of a transfer
    for (int write = 0; write < 2; write++) begin
      for (int offset = -1; offset <= 5; offset++) begin
        fork
          begin
            if (offset < 0)
              @(apb_cycle_done);
            apb_access(write, ADDRESS_ECC_INJECT, 32'h0000_0010 | (offset + 1), error, data, abandoned);
          end
          begin
            if (offset >= 0) begin
              @(apb_setup_event);
              repeat (offset) @(apb_cycle_done);
            end
            apb_reset(4);
          end
        join
        apb_access(1, ADDRESS_CAPACITY + 4 * (offset + 1), offset + 2, error, data, abandoned);
        apb_read(ADDRESS_ECC_INJECT, data);
        apb_read(ADDRESS_CAPACITY + 4 * (offset + 1), data);
      end
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run random_start
  // ==========================================================================
  task automatic run_random_start();
    bit [31:0] data;
    bit        error;
    bit        abandoned;
    start_up();
    credit_delay[0] = 10;
    apb_write(ADDRESS_CAPACITY, 4);
    for (int round = 0; round < 4; round++) begin
      send(4, 0, 3);
      send(8, 0, 2);
      wait_cycles(60);
      case (round)
        0: core_reset(64);
        1: apb_reset(4);
        2: fork core_reset(64); apb_reset(4); join
        default: fork
          core_reset(64);
          begin
            wait_cycles(30);
            apb_reset(4);
          end
        join
      endcase
      send(4, 0, 1);
      fork
        apb_access(0, ADDRESS_STATUS, 0, error, data, abandoned);
        if (round != 1)
          check_first_request(4);
      join
      apb_write(ADDRESS_CAPACITY, 4);
      wait_cycles(80);
      expect_register(ADDRESS_STATUS, 32'h100, 32'h100, "STATUS.INIT_DONE");
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  initial begin
    scheduler_model first;
    first = new(QUEUE_DEPTH);
    models.push_back(first);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int k = 0; k < 8; k++)
      void'(random32());
    models[0].trace = trace;
    $display("INFO run %s, seed %0d, queue depth %0d, core_clk period %0.3f ns", test_name, seed, QUEUE_DEPTH, core_period);
    case (test_name)
      "workload":       run_workload();
      "latency":        run_latency();
      "random":         run_random();
      "burst":          run_burst();
      "last_flag":      run_last_flag();
      "ecc":            run_ecc();
      "parity":         run_parity();
      "apb":            run_apb();
      "resets":         run_resets();
      "reset_transfer": run_reset_transfer();
      "random_start":   run_random_start();
      default:          fail($sformatf("bench: unknown run %s", test_name));
    endcase
  end

  initial begin
    #(20000.0);
    fail($sformatf("time-out: watchdog at %0t, run %s at %s", $realtime, test_name, where_text()));
  end

endmodule
