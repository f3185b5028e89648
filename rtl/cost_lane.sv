module cost_lane (
  input  logic         clk,
  input  logic [511:0] window,
  input  logic [511:0] block,
  output logic [13:0]  sad
);

  // a negative difference is kept as its one's complement, and the missing
  // +1 of each comes back as a count of negative pixels in the last stage
  logic [63:0][8:0] difference;
  logic [63:0][8:0] difference_q;
  logic [63:0][7:0] magnitude;

  always_comb begin
    for (int pixel = 0; pixel < 64; pixel++) begin
      difference[pixel] = {1'b0, window[pixel*8 +: 8]} - {1'b0, block[pixel*8 +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    difference_q <= difference;
  end

  always_comb begin
    for (int pixel = 0; pixel < 64; pixel++) begin
      magnitude[pixel] = difference_q[pixel][7:0] ^ {8{difference_q[pixel][8]}};
    end
  end

  // groups of four magnitudes, counts of eight signs
  logic [15:0][9:0] quad_sum;
  logic [7:0][3:0]  octet_count;
  logic [15:0][9:0] quad_sum_q;
  logic [7:0][3:0]  octet_count_q;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      quad_sum[group] = ({2'b00, magnitude[4*group]} + {2'b00, magnitude[4*group+1]})
                      + ({2'b00, magnitude[4*group+2]} + {2'b00, magnitude[4*group+3]});
    end
    for (int group = 0; group < 8; group++) begin
      octet_count[group] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        octet_count[group] = octet_count[group] + {3'b000, difference_q[8*group+bit_index][8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    quad_sum_q    <= quad_sum;
    octet_count_q <= octet_count;
  end

  // four sums of four groups, total sign count
  logic [3:0][11:0] part_sum;
  logic [6:0]       sign_count;
  logic [3:0][11:0] part_sum_q;
  logic [6:0]       sign_count_q;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      part_sum[part] = ({2'b00, quad_sum_q[4*part]}   + {2'b00, quad_sum_q[4*part+1]})
                     + ({2'b00, quad_sum_q[4*part+2]} + {2'b00, quad_sum_q[4*part+3]});
    end
    sign_count = '0;
    for (int group = 0; group < 8; group++) begin
      sign_count = sign_count + {3'b000, octet_count_q[group]};
    end
  end

  always_ff @(posedge clk) begin
    part_sum_q   <= part_sum;
    sign_count_q <= sign_count;
  end

  // final sum
  always_ff @(posedge clk) begin
    sad <= ({2'b00, part_sum_q[0]} + {2'b00, part_sum_q[1]})
         + ({2'b00, part_sum_q[2]} + {2'b00, part_sum_q[3]})
         + {7'b0000000, sign_count_q};
  end

endmodule
