// ============================================================================
// round_robin_arbiter_tb.sv : arbiter against a loop model
// ============================================================================

module round_robin_arbiter_tb;

  logic [31:0] request;
  logic [4:0]  pointer;
  logic [31:0] grant;
  int          checks;
  int          errors;
  int          seed;

  round_robin_arbiter dut (
    .request (request),
    .pointer (pointer),
    .grant   (grant)
  );

  function automatic logic [31:0] expected_grant(input logic [31:0] vector, input logic [4:0] start);
    logic [31:0] result;
    result = '0;
    for (int n = 0; n < 32; n++) begin
      int k;
      k = (int'(start) + n) % 32;
      if (vector[k]) begin
        result[k] = 1'b1;
        break;
      end
    end
    return result;
  endfunction

  task automatic check(input logic [31:0] vector, input logic [4:0] start);
    request = vector;
    pointer = start;
    #1;
    checks++;
    if (grant !== expected_grant(vector, start)) begin
      errors++;
      $error("request %h pointer %0d: grant %h, expected %h", vector, start, grant, expected_grant(vector, start));
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Empty and full vectors
    for (int p = 0; p < 32; p++) begin
      check('0, 5'(p));
      check('1, 5'(p));
    end

    // Every pair of requests at every pointer
    for (int p = 0; p < 32; p++) begin
      for (int a = 0; a < 32; a++) begin
        for (int b = a; b < 32; b++) begin
          check((32'd1 << a) | (32'd1 << b), 5'(p));
        end
      end
    end

    // Random vectors of several densities
    for (int n = 0; n < 200000; n++) begin
      logic [31:0] vector;
      vector = $urandom();
      case (n % 4)
        0: vector = vector & $urandom() & $urandom();
        1: vector = vector & $urandom();
        2: vector = vector | $urandom();
        default: ;
      endcase
      check(vector, 5'($urandom_range(31)));
    end

    if (errors == 0) begin
      $display("round_robin_arbiter_tb PASS: %0d checks", checks);
    end else begin
      $fatal(1, "round_robin_arbiter_tb FAIL: %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
