module current_block (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cur_wr_valid,
  input  logic [7:0]   cur_wr_addr,
  input  logic [127:0] cur_wr_data,
  output logic         cur_wr_ready,

  output logic         cur_ce,
  output logic         cur_we,
  output logic [7:0]   cur_addr,
  output logic [127:0] cur_wdata,
  input  logic [127:0] cur_rdata,

  input  logic         block_load,
  input  logic [5:0]   block_column,
  input  logic         top_available,
  input  logic         left_available,
  input  logic [63:0]  top_line,
  input  logic         top_line_valid,

  output logic [511:0] block_pixels,
  output logic         block_loaded,
  output logic [12:0]  block_intra_cost
);

  // row reads, one a cycle
  logic       reading_q;
  logic [2:0] read_count_q;
  logic [7:0] read_address_q;
  logic       odd_column_q;
  logic       arriving_q;
  logic       last_arriving_q;
  logic       row_new_q;
  logic       intra_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q       <= 1'b0;
      read_count_q    <= '0;
      arriving_q      <= 1'b0;
      last_arriving_q <= 1'b0;
      row_new_q       <= 1'b0;
      block_loaded    <= 1'b0;
      intra_start_q   <= 1'b0;
    end else begin
      if (block_load) begin
        reading_q    <= 1'b1;
        read_count_q <= '0;
      end else if (reading_q) begin
        reading_q    <= read_count_q != 3'd7;
        read_count_q <= read_count_q + 3'd1;
      end
      arriving_q      <= reading_q;
      last_arriving_q <= reading_q && read_count_q == 3'd7;
      row_new_q       <= arriving_q;
      block_loaded    <= last_arriving_q;
      intra_start_q   <= block_load;
    end
  end

  always_ff @(posedge clk) begin
    if (block_load) begin
      read_address_q <= {3'b000, block_column[5:1]};
      odd_column_q   <= block_column[0];
    end else if (reading_q) begin
      read_address_q <= read_address_q + 8'd30;
    end
  end

  // memory port, reads first
  assign cur_wr_ready = !reading_q;
  assign cur_ce       = reading_q || cur_wr_valid;
  assign cur_we       = !reading_q && cur_wr_valid;
  assign cur_addr     = reading_q ? read_address_q : cur_wr_addr;
  assign cur_wdata    = cur_wr_data;

  // rows shift in at the bottom, so the newest row is always row 7 for the
  // intra predictors, and column 7 of the old row 0 leaves as the left pixel
  // of the row that enters
  logic [7:0][63:0] block_q;
  logic [7:0]       left_pixel_q;
  logic [63:0]      top_q;
  logic [63:0]      left_column;

  always_ff @(posedge clk) begin
    if (arriving_q) begin
      for (int row = 0; row < 7; row++) begin
        block_q[row] <= block_q[row+1];
      end
      block_q[7]   <= odd_column_q ? cur_rdata[127:64] : cur_rdata[63:0];
      left_pixel_q <= block_q[0][63:56];
    end
  end

  always_ff @(posedge clk) begin
    if (top_line_valid) begin
      top_q <= top_line;
    end
  end

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      left_column[row*8 +: 8] = block_q[row][63:56];
    end
  end

  assign block_pixels = block_q;

  intra_cost u_intra_cost (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (intra_start_q),
    .top_line       (top_q),
    .left_column    (left_column),
    .top_available  (top_available),
    .left_available (left_available),
    .row_valid      (row_new_q),
    .row            (block_q[7]),
    .left_pixel     (left_pixel_q),
    .cost           (block_intra_cost)
  );

endmodule
