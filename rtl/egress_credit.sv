// ============================================================================
// egress_credit.sv : outstanding cells and eligibility of the outputs
// ============================================================================

module egress_credit (
  input  logic             clock,
  input  logic             reset,
  input  logic [3:0]       slot_cycle,
  input  logic [127:0]     credit_return,
  input  logic [31:0]      output_enable,
  input  logic [32*8-1:0]  capacity,
  input  logic [31:0]      out_matched,
  output logic [31:0]      out_eligible,
  output logic             credit_underflow
);

  logic [127:0]     credit_registered;
  logic [32*8-1:0]  outstanding;
  logic [32*8-1:0]  outstanding_next;
  logic [31:0]      return_excess;
  logic             grant_cycle;
  logic             sample_cycle;

  assign grant_cycle  = slot_cycle == 4'd8;
  assign sample_cycle = slot_cycle == 4'd15;

  // Credit return port
  always_ff @(posedge clock) begin
    if (reset) begin
      credit_registered <= '0;
    end else begin
      credit_registered <= credit_return;
    end
  end

  // Outstanding counts
  for (genvar j = 0; j < 32; j++) begin : g_output
    logic [8:0] granted_total;
    logic [7:0] remaining;

    assign granted_total = {1'b0, outstanding[8*j +: 8]} + {8'd0, grant_cycle & out_matched[j]};
    assign remaining     = granted_total[7:0] - {4'd0, credit_registered[4*j +: 4]};

    // Clamp at zero
    assign return_excess[j]           = granted_total < {5'd0, credit_registered[4*j +: 4]};
    assign outstanding_next[8*j +: 8] = return_excess[j] ? 8'd0 : remaining;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      outstanding      <= '0;
      credit_underflow <= 1'b0;
    end else begin
      outstanding      <= outstanding_next;
      credit_underflow <= |return_excess;
    end
  end

  // Eligibility sample
  always_ff @(posedge clock) begin
    if (reset) begin
      out_eligible <= '0;
    end else if (sample_cycle) begin
      for (int j = 0; j < 32; j++) begin
        out_eligible[j] <= output_enable[j] && outstanding[8*j +: 8] < capacity[8*j +: 8];
      end
    end
  end

endmodule
