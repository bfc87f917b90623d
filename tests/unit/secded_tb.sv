// ============================================================================
// secded_tb.sv : exhaustive error patterns of the count code
// ============================================================================

module secded_tb;

  logic [23:0] data;
  logic [5:0]  check;
  logic [29:0] received;
  logic [23:0] decoded;
  logic        corrected;
  logic        uncorrectable;
  int          errors;

  secded_encoder u_encoder (
    .data  (data),
    .check (check)
  );

  secded_decoder u_decoder (
    .codeword      (received),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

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

  function automatic logic [5:0] reference_check(logic [23:0] value);
    logic [5:0] sum;
    sum = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (value[bit_index]) begin
        sum ^= code_column(bit_index);
      end
    end
    return sum;
  endfunction

  task automatic expect_result(string name, logic [23:0] expected_data, bit expected_corrected, bit expected_uncorrectable);
    #1;
    if (corrected !== expected_corrected || uncorrectable !== expected_uncorrectable ||
        (!expected_uncorrectable && decoded !== expected_data)) begin
      errors++;
      $display("ERROR %s: data %h codeword %h gives %h corrected %b uncorrectable %b", name, data, received, decoded, corrected, uncorrectable);
    end
  endtask

  initial begin
    int          column_count [6];
    int          weight;
    logic [5:0]  column;
    logic [23:0] flipped;
    bit          known;

    errors = 0;

    // Matrix shape
    for (int row = 0; row < 6; row++) begin
      column_count[row] = 0;
    end
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      column = code_column(bit_index);
      for (int row = 0; row < 6; row++) begin
        column_count[row] += column[row];
      end
    end
    for (int row = 0; row < 6; row++) begin
      if (column_count[row] < 13 || column_count[row] > 14) begin
        errors++;
        $display("ERROR row %0d of H has %0d ones", row, column_count[row]);
      end
    end

    for (int trial = 0; trial < 200; trial++) begin
      case (trial)
        0:       data = 24'h000000;
        1:       data = 24'hFFFFFF;
        2:       data = 24'h000001;
        default: data = 24'($urandom);
      endcase
      #1;

      // Encoder against the reference
      if (check !== reference_check(data)) begin
        errors++;
        $display("ERROR check bits of %h are %b, expected %b", data, check, reference_check(data));
      end

      // No error
      received = {check, data};
      expect_result("clean", data, 1'b0, 1'b0);

      // Every single error
      for (int position = 0; position < 30; position++) begin
        received = {check, data} ^ (30'd1 << position);
        expect_result($sformatf("single %0d", position), data, 1'b1, 1'b0);
      end

      // Every double error
      for (int first = 0; first < 30; first++) begin
        for (int second = first + 1; second < 30; second++) begin
          received = {check, data} ^ (30'd1 << first) ^ (30'd1 << second);
          expect_result($sformatf("double %0d %0d", first, second), data, 1'b0, 1'b1);
        end
      end

      // Every syndrome, set through the check bits
      for (int syndrome = 1; syndrome < 64; syndrome++) begin
        weight  = $countones(syndrome);
        flipped = data;
        known   = (weight == 1);
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
          if (code_column(bit_index) == 6'(syndrome)) begin
            flipped[bit_index] = ~flipped[bit_index];
            known              = 1'b1;
          end
        end
        received = {check ^ 6'(syndrome), data};
        expect_result($sformatf("syndrome %b", 6'(syndrome)), flipped, known, !known);
      end
    end

    if (errors == 0) begin
      $display("secded_tb: 1 passed, 0 failed");
    end
    else begin
      $display("secded_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("code mismatches");
    end
    $finish;
  end

endmodule
