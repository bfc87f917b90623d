// ============================================================================
// control_registers.sv : register file and status counters
// ============================================================================

module control_registers (
  input  logic             clock,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             access_request,
  input  logic             access_write,
  input  logic [9:0]       access_address,
  input  logic [31:0]      access_write_data,
  output logic             access_acknowledge,
  output logic [31:0]      access_read_data,
  output logic             access_error,

  output logic [31:0]      input_enable,
  output logic [31:0]      output_enable,
  output logic [32*8-1:0]  capacity,
  output logic [7:0]       inject_arm,
  output logic             inject_double,

  input  logic [7:0]       inject_done,
  input  logic [7:0]       ecc_corrected,
  input  logic [7:0]       ecc_uncorrectable,
  input  logic [31:0]      parity_error,
  input  logic [7:0]       count_saturated,
  input  logic [7:0]       count_underflow,
  input  logic             credit_underflow,
  input  logic             initialized
);

  // Word addresses
  localparam logic [9:0] INPUT_ENABLE_ADDRESS  = 10'h000;
  localparam logic [9:0] OUTPUT_ENABLE_ADDRESS = 10'h001;
  localparam logic [9:0] STATUS_ADDRESS        = 10'h002;
  localparam logic [9:0] ECC_INJECT_ADDRESS    = 10'h003;
  localparam logic [9:0] PARITY_ERRORS_ADDRESS = 10'h004;
  localparam logic [6:0] CORRECTED_BLOCK       = 7'h01;
  localparam logic [6:0] UNCORRECTABLE_BLOCK   = 7'h02;
  localparam logic [4:0] CAPACITY_BLOCK        = 5'h01;

  logic        request_synced;
  logic        request_previous;
  logic        access_start;
  logic        write_strobe;

  logic        select_input_enable;
  logic        select_output_enable;
  logic        select_status;
  logic        select_inject;
  logic        select_parity_errors;
  logic        select_corrected;
  logic        select_uncorrectable;
  logic        select_capacity;
  logic        address_mapped;
  logic [31:0] read_value;

  logic        input_enable_clock;
  logic        output_enable_clock;
  logic        inject_clock;
  logic [2:0]  inject_bank;
  logic [31:0] capacity_clock;

  logic [31:0] parity_error_registered;
  logic [7:0]  corrected_registered;
  logic [7:0]  uncorrectable_registered;
  logic [7:0]  saturated_registered;
  logic [7:0]  underflow_registered;
  logic        credit_underflow_registered;
  logic        initialized_registered;
  logic [1:0]  parity_pair_sum  [16];
  logic [2:0]  parity_quad_sum  [8];
  logic [3:0]  parity_octet_sum [4];
  logic [4:0]  parity_half_sum  [2];
  logic [5:0]  parity_error_sum;

  logic [5:0]  status_events;
  logic [5:0]  status;
  logic [15:0] parity_error_count;
  logic [15:0] corrected_count     [8];
  logic [15:0] uncorrectable_count [8];

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [5:0] amount);
    logic [16:0] sum;
    sum = {1'b0, count} + {11'b0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ==========================================================================
  // Request from the APB clock
  // ==========================================================================

  // The chain and the previous value reset to 1, so that a request still
  // high when the reset ends is not taken as a new one.
  synchronizer #(
    .STAGES      (2),
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (access_request),
    .data_out (request_synced)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_synced;
    end
  end

  assign access_start = request_synced && !request_previous && !access_acknowledge && !reset;
  assign write_strobe = access_start && access_write;

  always_ff @(posedge clock) begin
    if (reset) begin
      access_acknowledge <= 1'b0;
    end else if (access_start) begin
      access_acknowledge <= 1'b1;
    end else if (!request_synced) begin
      access_acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign select_input_enable  = access_address == INPUT_ENABLE_ADDRESS;
  assign select_output_enable = access_address == OUTPUT_ENABLE_ADDRESS;
  assign select_status        = access_address == STATUS_ADDRESS;
  assign select_inject        = access_address == ECC_INJECT_ADDRESS;
  assign select_parity_errors = access_address == PARITY_ERRORS_ADDRESS;
  assign select_corrected     = access_address[9:3] == CORRECTED_BLOCK;
  assign select_uncorrectable = access_address[9:3] == UNCORRECTABLE_BLOCK;
  assign select_capacity      = access_address[9:5] == CAPACITY_BLOCK;

  assign address_mapped = select_input_enable
                        | select_output_enable
                        | select_status
                        | select_inject
                        | select_parity_errors
                        | select_corrected
                        | select_uncorrectable
                        | select_capacity;

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = '0;
    if (select_input_enable) begin
      read_value = input_enable;
    end
    if (select_output_enable) begin
      read_value = output_enable;
    end
    if (select_status) begin
      read_value = {23'b0, initialized_registered, 2'b0, status};
    end
    if (select_inject) begin
      read_value = {23'b0, |inject_arm, 3'b0, inject_double, 1'b0, inject_bank};
    end
    if (select_parity_errors) begin
      read_value = {16'b0, parity_error_count};
    end
    if (select_corrected) begin
      read_value = {16'b0, corrected_count[access_address[2:0]]};
    end
    if (select_uncorrectable) begin
      read_value = {16'b0, uncorrectable_count[access_address[2:0]]};
    end
    if (select_capacity) begin
      read_value = {24'b0, capacity[8*access_address[4:0] +: 8]};
    end
  end

  // Holding registers without reset or clock gate: a reset must not change
  // them while the APB side can still take them under an acknowledge that
  // is already in its synchronizer.
  always_ff @(posedge clock) begin
    if (access_start) begin
      access_read_data <= read_value;
      access_error     <= !address_mapped;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  clock_gate u_input_enable_gate (
    .clock       (clock),
    .enable      (reset || (write_strobe && select_input_enable)),
    .test_enable (test_enable),
    .gated_clock (input_enable_clock)
  );

  always_ff @(posedge input_enable_clock) begin
    if (reset) begin
      input_enable <= '1;
    end else begin
      input_enable <= access_write_data;
    end
  end

  clock_gate u_output_enable_gate (
    .clock       (clock),
    .enable      (reset || (write_strobe && select_output_enable)),
    .test_enable (test_enable),
    .gated_clock (output_enable_clock)
  );

  always_ff @(posedge output_enable_clock) begin
    if (reset) begin
      output_enable <= '1;
    end else begin
      output_enable <= access_write_data;
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_capacity
    logic [7:0] value;

    clock_gate u_capacity_gate (
      .clock       (clock),
      .enable      (reset || (write_strobe && select_capacity && access_address[4:0] == j)),
      .test_enable (test_enable),
      .gated_clock (capacity_clock[j])
    );

    always_ff @(posedge capacity_clock[j]) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= access_write_data[7:0];
      end
    end

    assign capacity[8*j +: 8] = value;
  end

  // ==========================================================================
  // Error injection
  // ==========================================================================

  clock_gate u_inject_gate (
    .clock       (clock),
    .enable      (reset || (write_strobe && select_inject)),
    .test_enable (test_enable),
    .gated_clock (inject_clock)
  );

  always_ff @(posedge inject_clock) begin
    if (reset) begin
      inject_bank   <= '0;
      inject_double <= 1'b0;
    end else begin
      inject_bank   <= access_write_data[2:0];
      inject_double <= access_write_data[4];
    end
  end

  // Arm is kept one-hot per bank and clears in the cycle after the bank
  // reports the corrupted write.
  always_ff @(posedge clock) begin
    if (reset) begin
      inject_arm <= '0;
    end else if (write_strobe && select_inject) begin
      inject_arm <= access_write_data[8] ? 8'(1) << access_write_data[2:0] : 8'b0;
    end else begin
      inject_arm <= inject_arm & ~inject_done;
    end
  end

  // ==========================================================================
  // Event inputs
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      parity_error_registered     <= '0;
      corrected_registered        <= '0;
      uncorrectable_registered    <= '0;
      saturated_registered        <= '0;
      underflow_registered        <= '0;
      credit_underflow_registered <= 1'b0;
      initialized_registered      <= 1'b0;
    end else begin
      parity_error_registered     <= parity_error;
      corrected_registered        <= ecc_corrected;
      uncorrectable_registered    <= ecc_uncorrectable;
      saturated_registered        <= count_saturated;
      underflow_registered        <= count_underflow;
      credit_underflow_registered <= credit_underflow;
      initialized_registered      <= initialized;
    end
  end

  // Parity pulses of one cycle are summed a cycle ahead of the counter
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      parity_pair_sum[k] = {1'b0, parity_error_registered[2*k]} + {1'b0, parity_error_registered[2*k+1]};
    end
    for (int k = 0; k < 8; k++) begin
      parity_quad_sum[k] = {1'b0, parity_pair_sum[2*k]} + {1'b0, parity_pair_sum[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      parity_octet_sum[k] = {1'b0, parity_quad_sum[2*k]} + {1'b0, parity_quad_sum[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      parity_half_sum[k] = {1'b0, parity_octet_sum[2*k]} + {1'b0, parity_octet_sum[2*k+1]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      parity_error_sum <= '0;
    end else begin
      parity_error_sum <= {1'b0, parity_half_sum[0]} + {1'b0, parity_half_sum[1]};
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign status_events = {credit_underflow_registered,
                          |underflow_registered,
                          |saturated_registered,
                          |uncorrectable_registered,
                          |corrected_registered,
                          parity_error_sum != 6'd0};

  always_ff @(posedge clock) begin
    if (reset) begin
      status <= '0;
    end else if (write_strobe && select_status) begin
      status <= (status & ~access_write_data[5:0]) | status_events;
    end else begin
      status <= status | status_events;
    end
  end

  // ==========================================================================
  // Error counters
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      parity_error_count <= '0;
    end else if (write_strobe && select_parity_errors) begin
      parity_error_count <= '0;
    end else begin
      parity_error_count <= saturating_add(parity_error_count, parity_error_sum);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_counters
    always_ff @(posedge clock) begin
      if (reset) begin
        corrected_count[b] <= '0;
      end else if (write_strobe && select_corrected && access_address[2:0] == b) begin
        corrected_count[b] <= '0;
      end else begin
        corrected_count[b] <= saturating_add(corrected_count[b], {5'b0, corrected_registered[b]});
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        uncorrectable_count[b] <= '0;
      end else if (write_strobe && select_uncorrectable && access_address[2:0] == b) begin
        uncorrectable_count[b] <= '0;
      end else begin
        uncorrectable_count[b] <= saturating_add(uncorrectable_count[b], {5'b0, uncorrectable_registered[b]});
      end
    end
  end

endmodule
