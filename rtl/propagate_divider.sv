module propagate_divider (
  input  logic        clk,
  input  logic        enable,
  input  logic        load,
  input  logic [29:0] numerator,
  input  logic [12:0] divisor,
  output logic [16:0] quotient
);

  logic [12:0] single;
  logic [14:0] triple;
  logic [12:0] remainder;
  logic [15:0] low;
  logic [14:0] partial;

  // differences that are kept are below the divisor, so only the sign and 13 bits matter
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] top_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        top_bit;

  // top quotient bit, resolved while loading
  assign top_difference = {1'b0, numerator[29:16]} - {2'b00, divisor};
  assign top_bit        = !top_difference[14];

  // one radix 4 step
  logic [14:0] trial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] minus_one;
  logic [15:0] minus_two;
  logic [15:0] minus_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [12:0] next_remainder;

  assign trial       = {remainder, low[15:14]};
  assign minus_one   = {1'b0, trial} - {3'b000, single};
  assign minus_two   = {1'b0, trial} - {2'b00, single, 1'b0};
  assign minus_three = {1'b0, trial} - {1'b0, triple};

  always_comb begin
    if (!minus_three[15]) begin
      digit          = 2'd3;
      next_remainder = minus_three[12:0];
    end else if (!minus_two[15]) begin
      digit          = 2'd2;
      next_remainder = minus_two[12:0];
    end else if (!minus_one[15]) begin
      digit          = 2'd1;
      next_remainder = minus_one[12:0];
    end else begin
      digit          = 2'd0;
      next_remainder = trial[12:0];
    end
  end

  // the eighth step of one division retires in the load cycle of the next
  always_ff @(posedge clk) begin
    if (load) begin
      quotient  <= {partial, digit};
      single    <= divisor;
      triple    <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      remainder <= top_bit ? top_difference[12:0] : numerator[28:16];
      low       <= numerator[15:0];
      partial   <= {14'd0, top_bit};
    end else if (enable) begin
      remainder <= next_remainder;
      low       <= {low[13:0], 2'b00};
      partial   <= {partial[12:0], digit};
    end
  end

endmodule
