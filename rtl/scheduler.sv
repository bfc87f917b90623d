// ============================================================================
// scheduler.sv : 32-port request-grant scheduler
// ============================================================================

module scheduler #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           apb_clk,
  input  logic           apb_rst_n,

  input  logic [31:0]    req_valid,
  output logic [31:0]    req_ready,
  input  logic [767:0]   req_data,

  output logic [31:0]    grant_valid,
  output logic [383:0]   grant_data,

  input  logic [127:0]   credit_return,

  input  logic [575:0]   cell_bus_in,
  output logic [575:0]   cell_bus_out,

  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,

  input  logic           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]    scan_out
);

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  logic               core_reset_released;
  logic               core_reset;
  logic               apb_reset_released;
  logic               apb_reset;
  logic               core_in_reset;

  logic [3:0]         slot_cycle;
  logic [4:0]         slot_number;
  logic               slot_end;
  logic               port_enable;

  logic [31:0]        message_valid;
  logic [32*5-1:0]    message_output;
  logic [32*18-1:0]   message_increment;
  logic [31:0]        message_taken;
  logic [31:0]        parity_error;

  logic [7:0]         matrix_write_valid;
  logic [8*2-1:0]     matrix_write_input;
  logic [8*5-1:0]     matrix_write_output;
  logic [7:0]         matrix_write_request;
  logic [7:0]         matrix_write_last;
  logic [1023:0]      request;
  logic [1023:0]      last;

  logic [31:0]        in_matched;
  logic [32*5-1:0]    match_output;
  logic [31:0]        match_last;
  logic [31:0]        out_matched;
  logic [31:0]        out_eligible;
  logic               credit_underflow;

  logic [7:0]         inject_arm;
  logic               inject_double;
  logic [7:0]         inject_done;
  logic [7:0]         initialized;
  logic               initialized_all;
  logic [7:0]         ecc_corrected;
  logic [7:0]         ecc_uncorrectable;
  logic [7:0]         count_saturated;
  logic [7:0]         count_underflow;

  logic [31:0]        input_enable;
  logic [31:0]        output_enable;
  logic [32*8-1:0]    capacity;

  logic               access_request;
  logic               access_write;
  logic [9:0]         access_address;
  logic [31:0]        access_write_data;
  logic               access_acknowledge;
  logic [31:0]        access_read_data;
  logic               access_error;

  logic [575:0]       cell_bus_middle;

  // ==========================================================================
  // Resets
  // ==========================================================================

  synchronizer #(
    .STAGES      (3),
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clock    (core_clk),
    .reset    (1'b0),
    .data_in  (core_rst_n),
    .data_out (core_reset_released)
  );

  assign core_reset = !core_reset_released;

  synchronizer #(
    .STAGES      (2),
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_apb_reset_sync (
    .clock    (apb_clk),
    .reset    (1'b0),
    .data_in  (apb_rst_n),
    .data_out (apb_reset_released)
  );

  assign apb_reset = !apb_reset_released;

  synchronizer #(
    .STAGES      (2),
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_status_sync (
    .clock    (apb_clk),
    .reset    (apb_reset),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // ==========================================================================
  // Slot timing
  // ==========================================================================

  slot_timer u_slot_timer (
    .clock       (core_clk),
    .reset       (core_reset),
    .slot_cycle  (slot_cycle),
    .slot_number (slot_number)
  );

  assign slot_end    = slot_cycle == 4'd15;
  assign initialized_all = &initialized;
  assign port_enable     = !core_reset && initialized_all;

  // ==========================================================================
  // Request ingress
  // ==========================================================================

  for (genvar i = 0; i < 32; i++) begin : g_input
    request_ingress u_ingress (
      .clock             (core_clk),
      .reset             (core_reset),
      .port_enable       (port_enable),
      .slot_end          (slot_end),
      .req_valid         (req_valid[i]),
      .req_data          (req_data[24*i +: 24]),
      .req_ready         (req_ready[i]),
      .message_valid     (message_valid[i]),
      .message_output    (message_output[5*i +: 5]),
      .message_increment (message_increment[18*i +: 18]),
      .message_taken     (message_taken[i]),
      .parity_error      (parity_error[i])
    );
  end

  // ==========================================================================
  // Counter banks
  // ==========================================================================

  for (genvar b = 0; b < 8; b++) begin : g_bank
    counter_bank #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank (
      .clock                (core_clk),
      .reset                (core_reset),
      .slot_end             (slot_end),
      .message_valid        (message_valid[4*b +: 4]),
      .message_output       (message_output[20*b +: 20]),
      .message_increment    (message_increment[72*b +: 72]),
      .message_taken        (message_taken[4*b +: 4]),
      .match_valid          (in_matched[4*b +: 4]),
      .match_output         (match_output[20*b +: 20]),
      .matrix_write_valid   (matrix_write_valid[b]),
      .matrix_write_input   (matrix_write_input[2*b +: 2]),
      .matrix_write_output  (matrix_write_output[5*b +: 5]),
      .matrix_write_request (matrix_write_request[b]),
      .matrix_write_last    (matrix_write_last[b]),
      .inject_arm           (inject_arm[b]),
      .inject_double        (inject_double),
      .inject_done          (inject_done[b]),
      .initialized          (initialized[b]),
      .ecc_corrected        (ecc_corrected[b]),
      .ecc_uncorrectable    (ecc_uncorrectable[b]),
      .count_saturated      (count_saturated[b]),
      .count_underflow      (count_underflow[b])
    );
  end

  // ==========================================================================
  // Request matrix and matcher
  // ==========================================================================

  request_matrix u_request_matrix (
    .clock         (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .write_valid   (matrix_write_valid),
    .write_input   (matrix_write_input),
    .write_output  (matrix_write_output),
    .write_request (matrix_write_request),
    .write_last    (matrix_write_last),
    .request       (request),
    .last          (last)
  );

  matcher u_matcher (
    .clock        (core_clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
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

  // ==========================================================================
  // Egress credits and grants
  // ==========================================================================

  egress_credit u_egress_credit (
    .clock            (core_clk),
    .reset            (core_reset),
    .slot_cycle       (slot_cycle),
    .credit_return    (credit_return),
    .output_enable    (output_enable),
    .capacity         (capacity),
    .out_matched      (out_matched),
    .out_eligible     (out_eligible),
    .credit_underflow (credit_underflow)
  );

  grant_egress u_grant_egress (
    .clock        (core_clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .slot_cycle   (slot_cycle),
    .slot_number  (slot_number),
    .in_matched   (in_matched),
    .match_output (match_output),
    .match_last   (match_last),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data)
  );

  // ==========================================================================
  // Cell bus
  // ==========================================================================

  cell_bus_stage u_cell_bus_west (
    .clock    (core_clk),
    .reset    (core_reset),
    .data_in  (cell_bus_in),
    .data_out (cell_bus_middle)
  );

  cell_bus_stage u_cell_bus_east (
    .clock    (core_clk),
    .reset    (core_reset),
    .data_in  (cell_bus_middle),
    .data_out (cell_bus_out)
  );

  // ==========================================================================
  // Control and status
  // ==========================================================================

  apb_bridge u_apb_bridge (
    .clock              (apb_clk),
    .reset              (apb_reset),
    .core_in_reset      (core_in_reset),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  control_registers u_control_registers (
    .clock              (core_clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .input_enable       (input_enable),
    .output_enable      (output_enable),
    .capacity           (capacity),
    .inject_arm         (inject_arm),
    .inject_double      (inject_double),
    .inject_done        (inject_done),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrectable  (ecc_uncorrectable),
    .parity_error       (parity_error),
    .count_saturated    (count_saturated),
    .count_underflow    (count_underflow),
    .credit_underflow   (credit_underflow),
    .initialized        (initialized_all)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are inserted in layout
  assign scan_out = '0;

endmodule
