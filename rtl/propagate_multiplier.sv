module propagate_multiplier (
  input  logic        clk,
  input  logic        enable,
  input  logic        load,
  input  logic [16:0] multiplicand,
  input  logic [12:0] multiplier,
  output logic [29:0] product
);

  logic [16:0] operand;
  logic [13:0] digits;
  logic [16:0] high;
  logic [13:0] low;
  logic [18:0] sum;

  // radix 4, low digit first, seven steps after the load
  assign sum = {2'b00, high}
             + (digits[0] ? {2'b00, operand} : 19'd0)
             + (digits[1] ? {1'b0, operand, 1'b0} : 19'd0);

  always_ff @(posedge clk) begin
    if (load) begin
      operand <= multiplicand;
      digits  <= {1'b0, multiplier};
      high    <= '0;
    end else if (enable) begin
      digits <= {2'b00, digits[13:2]};
      high   <= sum[18:2];
      low    <= {sum[1:0], low[13:2]};
    end
  end

  // the product is below 2^30, so the top bit of high is always 0
  assign product = {high[15:0], low};

endmodule
