module qp_logarithm (
  input  logic        clk,
  input  logic        enable,
  input  logic [16:0] value,
  output logic [12:0] logarithm_base,
  output logic [4:0]  logarithm_fraction
);

  // leading zeros
  logic [4:0] zeros;

  always_comb begin
    zeros = 5'd16;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        zeros = 5'(16 - i);
      end
    end
  end

  logic [16:0] encoded_value;
  logic [4:0]  encoded_zeros;

  always_ff @(posedge clk) begin
    if (enable) begin
      encoded_value <= value;
      encoded_zeros <= zeros;
    end
  end

  // normalize, the leading one drops off the top
  logic [4:0]  shift_exponent;
  logic [3:0]  shift_index;
  logic [7:0]  shift_step;

  always_ff @(posedge clk) begin
    if (enable) begin
      shift_exponent <= 5'd16 - encoded_zeros;
      {shift_index, shift_step} <= 12'((encoded_value << encoded_zeros) >> 4);
    end
  end

  // table of round(256 log2(1 + k/16)), and the slope to the next entry
  logic [7:0] table_value;
  logic [4:0] table_slope;

  always_comb begin
    case (shift_index)
      4'd0:    {table_value, table_slope} = {8'd0, 5'd22};
      4'd1:    {table_value, table_slope} = {8'd22, 5'd22};
      4'd2:    {table_value, table_slope} = {8'd44, 5'd19};
      4'd3:    {table_value, table_slope} = {8'd63, 5'd19};
      4'd4:    {table_value, table_slope} = {8'd82, 5'd18};
      4'd5:    {table_value, table_slope} = {8'd100, 5'd18};
      4'd6:    {table_value, table_slope} = {8'd118, 5'd16};
      4'd7:    {table_value, table_slope} = {8'd134, 5'd16};
      4'd8:    {table_value, table_slope} = {8'd150, 5'd15};
      4'd9:    {table_value, table_slope} = {8'd165, 5'd14};
      4'd10:   {table_value, table_slope} = {8'd179, 5'd14};
      4'd11:   {table_value, table_slope} = {8'd193, 5'd14};
      4'd12:   {table_value, table_slope} = {8'd207, 5'd13};
      4'd13:   {table_value, table_slope} = {8'd220, 5'd12};
      4'd14:   {table_value, table_slope} = {8'd232, 5'd12};
      default: {table_value, table_slope} = {8'd244, 5'd12};
    endcase
  end

  logic [12:0] table_base;
  logic [4:0]  table_slope_held;
  logic [7:0]  table_step;

  always_ff @(posedge clk) begin
    if (enable) begin
      table_base       <= {shift_exponent, table_value};
      table_slope_held <= table_slope;
      table_step       <= shift_step;
    end
  end

  // interpolation, slope times step split in two
  logic [12:0] partial_base;
  logic [10:0] partial_low;
  logic [9:0]  partial_high;

  always_ff @(posedge clk) begin
    if (enable) begin
      partial_base <= table_base;
      partial_low  <= {3'd0, table_step} * {8'd0, table_slope_held[2:0]};
      partial_high <= {2'd0, table_step} * {8'd0, table_slope_held[4:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      logarithm_base     <= partial_base;
      logarithm_fraction <= 5'(({2'd0, partial_low} + {partial_high, 3'd0}) >> 8);
    end
  end

endmodule
