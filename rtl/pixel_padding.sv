module pixel_padding (
  input  logic [127:0] data_in,
  input  logic [3:0]   last_column,
  input  logic         last_beat,
  output logic [127:0] data_out
);

  // column W-1 within the last beat of a row
  logic [7:0] edge_pixel;

  assign edge_pixel = data_in[8 * last_column +: 8];

  // column 0 of a beat is never beyond the frame
  assign data_out[7:0] = data_in[7:0];

  for (genvar k = 1; k < 16; k++) begin : g_pixel
    assign data_out[8 * k +: 8] = (last_beat && 4'(k) > last_column) ? edge_pixel : data_in[8 * k +: 8];
  end

endmodule
