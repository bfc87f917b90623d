// ============================================================================
// request_matrix_tb.sv : matrix writes against a flag model
// ============================================================================

module request_matrix_tb;

  logic           clock;
  logic           reset;
  logic [7:0]     write_valid;
  logic [8*2-1:0] write_input;
  logic [8*5-1:0] write_output;
  logic [7:0]     write_request;
  logic [7:0]     write_last;
  logic [1023:0]  request;
  logic [1023:0]  last;

  logic [1023:0]  model_request;
  logic [1023:0]  model_last;
  int             cycles;
  int             errors;
  int             writes;
  int             seed;

  request_matrix dut (
    .clock         (clock),
    .reset         (reset),
    .test_enable   (1'b0),
    .write_valid   (write_valid),
    .write_input   (write_input),
    .write_output  (write_output),
    .write_request (write_request),
    .write_last    (write_last),
    .request       (request),
    .last          (last)
  );

  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // Model step for the inputs of the current cycle
  task automatic model_step();
    if (reset) begin
      model_request = '0;
      model_last    = '0;
      return;
    end
    for (int b = 0; b < 8; b++) begin
      if (write_valid[b]) begin
        int k;
        k = 32 * (4 * b + int'(write_input[2*b +: 2])) + int'(write_output[5*b +: 5]);
        model_request[k] = write_request[b];
        model_last[k]    = write_last[b];
        writes++;
      end
    end
  endtask

  task automatic cycle();
    model_step();
    @(negedge clock);
    cycles++;
    if (request !== model_request || last !== model_last) begin
      errors++;
      $error("cycle %0d: matrix differs from the model", cycles);
    end
  endtask

  initial begin
    cycles = 0;
    errors = 0;
    writes = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    reset         = 1'b1;
    write_valid   = '0;
    write_input   = '0;
    write_output  = '0;
    write_request = '0;
    write_last    = '0;
    repeat (2) cycle();
    reset = 1'b0;

    // Random writes, sometimes dense, with a reset now and then
    for (int n = 0; n < 20000; n++) begin
      int density;
      density       = (n / 1000) % 2 == 0 ? 3 : 1;
      write_valid   = '0;
      for (int b = 0; b < 8; b++) begin
        write_valid[b] = $urandom_range(density) != 0;
      end
      write_input   = 16'($urandom());
      write_output  = 40'({$urandom(), $urandom()});
      write_request = 8'($urandom() | $urandom());
      write_last    = write_request & 8'($urandom());
      reset         = $urandom_range(4999) == 0;
      cycle();
    end

    // Full matrix, then reset clears it
    write_valid   = '1;
    write_request = '1;
    write_last    = '1;
    for (int k = 0; k < 128; k++) begin
      for (int b = 0; b < 8; b++) begin
        write_input[2*b +: 2]  = 2'(k / 32);
        write_output[5*b +: 5] = 5'(k % 32);
      end
      cycle();
    end
    if (request !== '1 || last !== '1) begin
      errors++;
      $error("matrix not full after writing every flag");
    end
    write_valid = '0;
    reset       = 1'b1;
    cycle();
    reset = 1'b0;
    cycle();
    if (request !== '0 || last !== '0) begin
      errors++;
      $error("matrix not cleared by reset");
    end

    if (errors == 0) begin
      $display("request_matrix_tb PASS: %0d cycles, %0d writes", cycles, writes);
    end else begin
      $fatal(1, "request_matrix_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
