module intra_cost (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] top_line,
  input  logic [63:0] left_column,
  input  logic        top_available,
  input  logic        left_available,
  input  logic        row_valid,
  input  logic [63:0] row,
  input  logic [7:0]  left_pixel,
  output logic [12:0] cost
);

  // neighbor sums
  logic [10:0] top_sum_q;
  logic [10:0] left_sum_q;
  logic        top_q;
  logic        left_q;
  logic        dc_pending_q;

  always_ff @(posedge clk) begin
    if (start) begin
      top_sum_q  <= 11'(({3'b000, top_line[7:0]}   + {3'b000, top_line[15:8]})
                      + ({3'b000, top_line[23:16]} + {3'b000, top_line[31:24]}))
                  + 11'(({3'b000, top_line[39:32]} + {3'b000, top_line[47:40]})
                      + ({3'b000, top_line[55:48]} + {3'b000, top_line[63:56]}));
      left_sum_q <= 11'(({3'b000, left_column[7:0]}   + {3'b000, left_column[15:8]})
                      + ({3'b000, left_column[23:16]} + {3'b000, left_column[31:24]}))
                  + 11'(({3'b000, left_column[39:32]} + {3'b000, left_column[47:40]})
                      + ({3'b000, left_column[55:48]} + {3'b000, left_column[63:56]}));
      top_q      <= top_available;
      left_q     <= left_available;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_pending_q <= 1'b0;
    end else begin
      dc_pending_q <= start;
    end
  end

  // dc predictor
  logic [7:0] both_dc;
  logic [7:0] top_dc;
  logic [7:0] left_dc;
  logic [7:0] dc_q;

  assign both_dc = 8'(({1'b0, top_sum_q} + {1'b0, left_sum_q} + 12'd8) >> 4);
  assign top_dc  = 8'((top_sum_q + 11'd4) >> 3);
  assign left_dc = 8'((left_sum_q + 11'd4) >> 3);

  always_ff @(posedge clk) begin
    if (dc_pending_q) begin
      if (top_q && left_q) begin
        dc_q <= both_dc;
      end else if (top_q) begin
        dc_q <= top_dc;
      end else if (left_q) begin
        dc_q <= left_dc;
      end else begin
        dc_q <= 8'd128;
      end
    end
  end

  // row differences, one's complement for negative ones
  logic [2:0][7:0][7:0] magnitude;
  logic [2:0][7:0]      negative;
  logic [2:0][7:0][7:0] magnitude_q;
  logic [2:0][7:0]      negative_q;
  logic                 difference_valid_q;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      logic [8:0] to_dc;
      logic [8:0] to_top;
      logic [8:0] to_left;
      to_dc                = {1'b0, row[column*8 +: 8]} - {1'b0, dc_q};
      to_top               = {1'b0, row[column*8 +: 8]} - {1'b0, top_line[column*8 +: 8]};
      to_left              = {1'b0, row[column*8 +: 8]} - {1'b0, left_pixel};
      negative[0][column]  = to_dc[8];
      negative[1][column]  = to_top[8];
      negative[2][column]  = to_left[8];
      magnitude[0][column] = to_dc[7:0] ^ {8{to_dc[8]}};
      magnitude[1][column] = to_top[7:0] ^ {8{to_top[8]}};
      magnitude[2][column] = to_left[7:0] ^ {8{to_left[8]}};
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      magnitude_q <= magnitude;
      negative_q  <= negative;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid_q <= 1'b0;
    end else begin
      difference_valid_q <= row_valid;
    end
  end

  // row sums for dc, vertical and horizontal
  logic [2:0][10:0] row_sum;
  logic [2:0][10:0] row_sum_q;
  logic             row_sum_valid_q;

  always_comb begin
    for (int mode = 0; mode < 3; mode++) begin
      logic [3:0] count;
      count = '0;
      for (int column = 0; column < 8; column++) begin
        count = count + {3'b000, negative_q[mode][column]};
      end
      row_sum[mode] = 11'(({3'b000, magnitude_q[mode][0]} + {3'b000, magnitude_q[mode][1]})
                        + ({3'b000, magnitude_q[mode][2]} + {3'b000, magnitude_q[mode][3]}))
                    + 11'(({3'b000, magnitude_q[mode][4]} + {3'b000, magnitude_q[mode][5]})
                        + ({3'b000, magnitude_q[mode][6]} + {3'b000, magnitude_q[mode][7]}))
                    + {7'b0000000, count};
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid_q) begin
      row_sum_q <= row_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_sum_valid_q <= 1'b0;
    end else begin
      row_sum_valid_q <= difference_valid_q;
    end
  end

  // block accumulation
  logic [2:0][13:0] total_q;
  logic [2:0]       rows_done_q;
  logic             totals_ready_q;

  always_ff @(posedge clk) begin
    if (start) begin
      total_q <= '0;
    end else if (row_sum_valid_q) begin
      for (int mode = 0; mode < 3; mode++) begin
        total_q[mode] <= total_q[mode] + {3'b000, row_sum_q[mode]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_done_q    <= '0;
      totals_ready_q <= 1'b0;
    end else begin
      if (start) begin
        rows_done_q <= '0;
      end else if (row_sum_valid_q) begin
        rows_done_q <= rows_done_q + 3'd1;
      end
      totals_ready_q <= row_sum_valid_q && rows_done_q == 3'd7;
    end
  end

  // least available cost, in two steps
  logic [13:0] partial_q;
  logic        partial_ready_q;
  logic [13:0] least;
  logic [12:0] least_half;

  always_ff @(posedge clk) begin
    if (totals_ready_q) begin
      if (top_q && total_q[1] < total_q[0]) begin
        partial_q <= total_q[1];
      end else begin
        partial_q <= total_q[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_ready_q <= 1'b0;
    end else begin
      partial_ready_q <= totals_ready_q;
    end
  end

  assign least      = (left_q && total_q[2] < partial_q) ? total_q[2] : partial_q;
  assign least_half = 13'(least >> 1);

  // at least 1, because propagation divides by it
  always_ff @(posedge clk) begin
    if (partial_ready_q) begin
      if (least_half == 13'd0) begin
        cost <= 13'd1;
      end else begin
        cost <= least_half;
      end
    end
  end

endmodule
