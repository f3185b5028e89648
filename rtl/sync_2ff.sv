module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage    <= data_in;
    data_out <= stage;
  end

endmodule
