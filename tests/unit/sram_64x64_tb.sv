// ============================================================================
// sram_64x64_tb.sv : register file wrapper and its model
// ============================================================================

module sram_64x64_tb;

  logic        clock = 1'b0;
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  logic [63:0] reference [64];
  logic [63:0] expected;
  int          errors;

  always #5 clock = ~clock;

  sram_64x64 dut (
    .clock         (clock),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  initial begin
    errors       = 0;
    read_enable  = 1'b0;
    write_enable = 1'b0;
    read_address = '0;
    write_address = '0;
    write_data   = '0;
    write_mask   = '0;

    // Full writes of every word
    for (int word = 0; word < 64; word++) begin
      @(negedge clock);
      write_enable      = 1'b1;
      write_address     = 6'(word);
      write_data        = {$urandom, $urandom};
      write_mask        = '1;
      reference[word]   = write_data;
    end

    // Random masked writes and reads of other words
    for (int step = 0; step < 2000; step++) begin
      @(negedge clock);
      if (read_enable && read_data !== expected) begin
        errors++;
        $display("ERROR word %0d read %h, expected %h", read_address, read_data, expected);
      end
      if (!read_enable && step > 0 && read_data !== expected) begin
        errors++;
        $display("ERROR read data changed while reads were off");
      end
      write_enable  = ($urandom_range(1) == 1);
      write_address = 6'($urandom);
      write_data    = {$urandom, $urandom};
      write_mask    = ($urandom_range(1) == 1) ? {32'hFFFFFFFF, 32'h0} : {32'h0, 32'hFFFFFFFF};
      read_enable   = ($urandom_range(3) != 0);
      read_address  = 6'($urandom);

      // Only the collision run reads the word that is being written
      if (read_enable && write_enable && read_address == write_address && !$test$plusargs("collide")) begin
        read_address = read_address + 6'd1;
      end
      if (read_enable) begin
        expected = reference[read_address];
      end
      if (write_enable) begin
        reference[write_address] = (reference[write_address] & ~write_mask) | (write_data & write_mask);
      end
    end

    if (errors == 0) begin
      $display("sram_64x64_tb: 1 passed, 0 failed");
    end
    else begin
      $display("sram_64x64_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("register file mismatches");
    end
    $finish;
  end

endmodule
