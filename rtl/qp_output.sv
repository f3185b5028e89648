module qp_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         stream_start,
  input  logic [5:0]   stream_width_blocks,
  input  logic [5:0]   stream_height_blocks,
  input  logic [7:0]   stream_strength,
  output logic         stream_read,
  output logic [10:0]  stream_read_block,
  output logic         stream_reading,
  output logic         stream_idle,
  input  logic         stream_read_blocked,
  input  logic [12:0]  stream_intra,
  input  logic [127:0] stream_word,

  output logic [31:0]  out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast
);

  localparam int STAGES = 9;

  // frame being read
  logic       reading;
  logic [5:0] width_blocks;
  logic [5:0] height_blocks;
  logic [7:0] strength;
  logic [5:0] read_x;
  logic [5:0] read_y;
  logic       read_last;

  assign read_last = read_x == width_blocks - 6'd1 && read_y == height_blocks - 6'd1;

  // landing read and its two-entry queue
  logic         landing;
  logic [2:0]   landing_lane;
  logic         landing_last;
  logic [111:0] word;
  logic [15:0]  landing_propagate;

  logic         queue_valid [2];
  logic [12:0]  queue_intra [2];
  logic [15:0]  queue_propagate [2];
  logic         queue_last [2];

  // pipeline, frozen while the skid register is full
  logic       skid_valid;
  logic       advance;
  logic       pop;
  logic [1:0] queue_count;
  logic [1:0] queue_after;

  assign advance     = !skid_valid;
  assign pop         = advance && queue_valid[0];
  assign queue_count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
  assign queue_after = queue_count + {1'b0, landing} - {1'b0, pop};

  // a read is issued only when the queue will have room for it
  assign stream_read       = reading && !stream_read_blocked && queue_after <= 2'd1;
  assign stream_reading    = reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (stream_start) begin
      reading <= 1'b1;
    end else if (stream_read && read_last) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      width_blocks      <= stream_width_blocks;
      height_blocks     <= stream_height_blocks;
      strength          <= stream_strength;
      stream_read_block <= '0;
      read_x            <= '0;
      read_y            <= '0;
    end else if (stream_read) begin
      stream_read_block <= stream_read_block + 11'd1;
      if (read_x == width_blocks - 6'd1) begin
        read_x <= '0;
        read_y <= read_y + 6'd1;
      end else begin
        read_x <= read_x + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= 1'b0;
    end else begin
      landing <= stream_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_read) begin
      landing_lane <= stream_read_block[2:0];
      landing_last <= read_last;
    end
  end

  // the accumulator word comes with the first block of each word
  always_comb begin
    landing_propagate = stream_word[15:0];
    for (int lane = 1; lane < 8; lane++) begin
      if (landing_lane == 3'(lane)) begin
        landing_propagate = word[16 * lane - 16 +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (landing && landing_lane == 3'd0) begin
      word <= stream_word[127:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      if (pop) begin
        queue_valid[0] <= queue_valid[1] || landing;
        queue_valid[1] <= queue_valid[1] && landing;
      end else if (landing) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= queue_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && queue_valid[1]) begin
      queue_intra[0]     <= queue_intra[1];
      queue_propagate[0] <= queue_propagate[1];
      queue_last[0]      <= queue_last[1];
    end else if (landing && (pop || !queue_valid[0])) begin
      queue_intra[0]     <= stream_intra;
      queue_propagate[0] <= landing_propagate;
      queue_last[0]      <= landing_last;
    end
    if (landing && (pop ? queue_valid[1] : queue_valid[0])) begin
      queue_intra[1]     <= stream_intra;
      queue_propagate[1] <= landing_propagate;
      queue_last[1]      <= landing_last;
    end
  end

  // valid and last flags along the pipeline
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-2:0], queue_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_last <= {stage_last[STAGES-2:0], queue_last[0]};
    end
  end

  // intra plus propagate
  logic [16:0] total;
  logic [12:0] intra;

  always_ff @(posedge clk) begin
    if (advance) begin
      total <= {4'd0, queue_intra[0]} + {1'b0, queue_propagate[0]};
      intra <= queue_intra[0];
    end
  end

  // logarithms, five stages, each as a base and an interpolated fraction
  logic [12:0] total_base;
  logic [4:0]  total_fraction;
  logic [12:0] intra_base;
  logic [4:0]  intra_fraction;

  qp_logarithm u_total_logarithm (
    .clk                (clk),
    .enable             (advance),
    .value              (total),
    .logarithm_base     (total_base),
    .logarithm_fraction (total_fraction)
  );

  qp_logarithm u_intra_logarithm (
    .clk                (clk),
    .enable             (advance),
    .value              ({4'd0, intra}),
    .logarithm_base     (intra_base),
    .logarithm_fraction (intra_fraction)
  );

  // difference, never negative because the logarithm is monotonic
  logic [12:0] difference;

  always_ff @(posedge clk) begin
    if (advance) begin
      difference <= total_base + {8'd0, total_fraction} - intra_base - {8'd0, intra_fraction};
    end
  end

  // strength times difference, in three parts of the strength
  logic [15:0] scaled_low;
  logic [15:0] scaled_middle;
  logic [14:0] scaled_high;
  logic [16:0] scaled;

  always_ff @(posedge clk) begin
    if (advance) begin
      scaled_low    <= {3'd0, difference} * {13'd0, strength[2:0]};
      scaled_middle <= {3'd0, difference} * {13'd0, strength[5:3]};
      scaled_high   <= {2'd0, difference} * {13'd0, strength[7:6]};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      scaled <= 17'(({5'd0, scaled_low} + {2'd0, scaled_middle, 3'd0} + {scaled_high, 6'd0}) >> 4);
    end
  end

  // negate and saturate
  logic [15:0] offset;

  assign offset = scaled[16:15] != 2'b00 ? 16'h8000 : 16'd0 - scaled[15:0];

  // output register and skid register
  logic        output_valid;
  logic [15:0] output_offset;
  logic        output_last;
  logic [15:0] skid_offset;
  logic        skid_last;
  logic [10:0] output_index;
  logic        output_free;
  logic        result_valid;

  assign output_free  = !output_valid || out_tready;
  assign result_valid = stage_valid[STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_last  <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (skid_valid) begin
      if (output_free) begin
        output_valid <= 1'b1;
        output_last  <= skid_last;
        skid_valid   <= 1'b0;
      end
    end else if (output_free) begin
      output_valid <= result_valid;
      output_last  <= result_valid && stage_last[STAGES-1];
    end else if (result_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (output_free) begin
        output_offset <= skid_offset;
      end
    end else if (output_free) begin
      output_offset <= offset;
    end else begin
      skid_offset <= offset;
      skid_last   <= stage_last[STAGES-1];
    end
  end

  // block index counts taken beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_index <= '0;
    end else if (output_valid && out_tready) begin
      output_index <= output_last ? 11'd0 : output_index + 11'd1;
    end
  end

  assign out_tdata  = {5'd0, output_index, output_offset};
  assign out_tvalid = output_valid;
  assign out_tlast  = output_last;

  assign stream_idle = !reading && !landing && !queue_valid[0] && stage_valid == '0
                       && !output_valid && !skid_valid;

endmodule
