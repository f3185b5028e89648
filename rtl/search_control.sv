module search_control #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        bist_active,
  input  logic                        clear_request,

  input  logic                        next_frame_valid,
  input  logic [5:0]                  next_frame_width_blocks,
  input  logic [5:0]                  next_frame_height_blocks,
  input  logic                        next_frame_refresh_enable,
  input  logic [5:0]                  next_frame_refresh_column,
  input  logic                        next_frame_clamp_enable,
  input  logic [5:0]                  next_frame_clamp_column,
  output logic                        search_frame_start,
  input  logic [8:0]                  ref_rows_written,
  input  logic                        cur_block_row_ready,
  output logic                        cur_rows_release,
  output logic                        band_release,
  output logic [5:0]                  search_block_row,
  output logic                        search_active,

  output logic                        search_frame_req,
  input  logic                        search_frame_grant,
  output logic                        fs_wr_valid,
  output logic [10:0]                 fs_wr_index,
  output logic [38:0]                 fs_wr_data,
  input  logic                        fs_wr_ready,
  output logic                        search_frame_done,

  output logic                        status_search_busy,
  output logic [15:0]                 perf_block_cycles,

  output logic                        window_read,
  output logic                        window_down,
  output logic                        window_turn,
  output logic                        top_line_read,
  output logic [7:0]                  read_base,
  output logic [9:0]                  read_column,
  input  logic [8*(LANES+7)*8-1:0]    window,

  output logic                        block_load,
  output logic [5:0]                  block_column,
  output logic                        top_available,
  output logic                        left_available,
  input  logic [511:0]                block_pixels,
  input  logic                        block_loaded,
  input  logic [12:0]                 block_intra_cost
);

  localparam int USED = LANES + 7;
  localparam int STRIPS = (65 + LANES - 1) / LANES;
  localparam int LEVELS = (LANES > 4) ? 3 : 2;
  localparam int LEAVES = 1 << LEVELS;
  localparam int SAD_DELAY = 7;
  localparam int DEPTH = SAD_DELAY + LEVELS;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    TOP,
    GAP,
    FILL,
    SCAN
  } stage_t;

  // frame record
  logic [5:0] width_blocks_q;
  logic [5:0] height_blocks_q;
  logic       refresh_enable_q;
  logic [5:0] refresh_column_q;
  logic       clamp_enable_q;
  logic [5:0] clamp_column_q;

  always_ff @(posedge clk) begin
    if (search_frame_req && search_frame_grant) begin
      width_blocks_q   <= next_frame_width_blocks;
      height_blocks_q  <= next_frame_height_blocks;
      refresh_enable_q <= next_frame_refresh_enable;
      refresh_column_q <= next_frame_refresh_column;
      clamp_enable_q   <= next_frame_clamp_enable;
      clamp_column_q   <= next_frame_clamp_column;
    end
  end

  // sequence state
  stage_t     stage_q;
  logic [5:0] count_q;
  logic [4:0] strip_q;
  logic [6:0] strip_dx_q;
  logic [9:0] strip_column_q;
  logic [7:0] row_base_q;
  logic [7:0] block_row_base_q;
  logic [1:0] top_buffer_q;
  logic [5:0] block_x_q;
  logic [5:0] block_y_q;
  logic       frame_active_q;
  logic       release_pending_q;
  logic       frame_end_q;
  logic       fs_last_q;
  logic [1:0] words_owed_q;

  logic       last_column;
  logic       last_row;
  logic       strip_end;
  logic       block_end;
  logic [8:0] rows_needed;
  logic [8:0] row_limit;
  logic       rows_present;
  logic       start_allowed;
  logic       continue_allowed;

  assign last_column      = block_x_q == width_blocks_q - 6'd1;
  assign last_row         = block_y_q == height_blocks_q - 6'd1;
  assign strip_end        = stage_q == SCAN && count_q == 6'd32;
  assign block_end        = strip_end && strip_q == 5'(STRIPS - 1);
  assign rows_needed      = {block_y_q, 3'b000} + 9'd24;
  assign row_limit        = {height_blocks_q, 3'b000};
  assign rows_present     = ref_rows_written >= rows_needed || ref_rows_written >= row_limit;
  assign continue_allowed = !bist_active && words_owed_q <= 2'd1;
  assign start_allowed    = continue_allowed
                         && (block_x_q != 6'd0 || (cur_block_row_ready && rows_present));

  assign search_frame_req = next_frame_valid && cur_block_row_ready && !frame_active_q
                         && !bist_active && stage_q == IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q            <= IDLE;
      count_q            <= '0;
      strip_q            <= '0;
      block_x_q          <= '0;
      block_y_q          <= '0;
      frame_active_q     <= 1'b0;
      search_active      <= 1'b0;
      search_block_row   <= '0;
      search_frame_start <= 1'b0;
      release_pending_q  <= 1'b0;
      cur_rows_release   <= 1'b0;
      frame_end_q        <= 1'b0;
      band_release       <= 1'b0;
      block_load         <= 1'b0;
    end else begin
      search_frame_start <= 1'b0;
      cur_rows_release   <= 1'b0;
      frame_end_q        <= block_end && last_column && last_row;
      band_release       <= frame_end_q;
      block_load         <= stage_q == GAP;

      if (frame_end_q) begin
        search_active <= 1'b0;
      end

      if (block_loaded && release_pending_q) begin
        cur_rows_release  <= 1'b1;
        release_pending_q <= 1'b0;
      end

      if (fs_wr_valid && fs_wr_ready && fs_last_q) begin
        frame_active_q <= 1'b0;
      end

      case (stage_q)
        IDLE: begin
          if (search_frame_req && search_frame_grant) begin
            stage_q            <= WAIT;
            block_x_q          <= '0;
            block_y_q          <= '0;
            frame_active_q     <= 1'b1;
            search_active      <= 1'b1;
            search_block_row   <= '0;
            search_frame_start <= 1'b1;
          end
        end

        WAIT: begin
          if (start_allowed) begin
            stage_q <= TOP;
          end
        end

        TOP: begin
          stage_q <= GAP;
          strip_q <= '0;
          if (block_x_q == 6'd0) begin
            search_block_row <= block_y_q;
          end
          if (last_column) begin
            release_pending_q <= 1'b1;
          end
        end

        GAP: begin
          stage_q <= FILL;
          count_q <= '0;
        end

        FILL: begin
          count_q <= count_q + 6'd1;
          if (count_q == 6'd7) begin
            stage_q <= SCAN;
            count_q <= 6'd1;
          end
        end

        SCAN: begin
          count_q <= count_q + 6'd1;
          if (block_end) begin
            if (last_column && last_row) begin
              stage_q <= IDLE;
            end else if (last_column) begin
              stage_q   <= WAIT;
              block_x_q <= '0;
              block_y_q <= block_y_q + 6'd1;
            end else begin
              stage_q   <= continue_allowed ? TOP : WAIT;
              block_x_q <= block_x_q + 6'd1;
            end
          end else if (strip_end) begin
            strip_q <= strip_q + 5'd1;
            count_q <= '0;
          end
        end

        default: begin
          stage_q <= IDLE;
        end
      endcase
    end
  end

  // row addresses are kept as (row mod 48) x 5, stepped by one row a read
  // and by nine rows at a turn, modulo the 240 words of the band
  function automatic logic [7:0] band_step(input logic [7:0] base, input logic [7:0] step);
    logic [8:0] sum;
    sum = {1'b0, base} + {1'b0, step};
    band_step = (sum >= 9'd240) ? 8'(sum - 9'd240) : sum[7:0];
  endfunction

  always_ff @(posedge clk) begin
    case (stage_q)
      IDLE: begin
        block_row_base_q <= 8'd160;
        top_buffer_q     <= 2'd0;
      end
      TOP: begin
        row_base_q     <= block_row_base_q;
        strip_dx_q     <= '0;
        strip_column_q <= {1'b0, block_x_q, 3'b000} - 10'd32;
      end
      FILL: begin
        row_base_q <= band_step(row_base_q, 8'd5);
      end
      SCAN: begin
        if (count_q == 6'd0) begin
          row_base_q <= band_step(row_base_q, strip_q[0] ? 8'd195 : 8'd45);
        end else begin
          row_base_q <= band_step(row_base_q, strip_q[0] ? 8'd235 : 8'd5);
        end
        if (strip_end) begin
          strip_dx_q     <= strip_dx_q + 7'(LANES);
          strip_column_q <= strip_column_q + 10'(LANES);
        end
        if (block_end && last_column) begin
          block_row_base_q <= band_step(block_row_base_q, 8'd40);
          top_buffer_q     <= (top_buffer_q == 2'd2) ? 2'd0 : top_buffer_q + 2'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // commands to the window
  assign top_line_read = stage_q == TOP;
  assign window_read   = stage_q == FILL || (stage_q == SCAN && count_q != 6'd0);
  assign window_turn   = stage_q == SCAN && count_q == 6'd0;
  assign window_down   = !strip_q[0];
  assign read_base     = top_line_read ? 8'd240 + {3'b000, top_buffer_q, 2'b00} + {6'b000000, top_buffer_q}
                                       : row_base_q;
  assign read_column   = top_line_read ? {1'b0, block_x_q, 3'b000} : strip_column_q;

  // block position for the current block and intra predictors
  assign block_column   = block_x_q;
  assign top_available  = block_y_q != 6'd0;
  assign left_available = block_x_q != 6'd0;

  // valid candidate range of the block, as dx + 32 and dy + 16
  logic [6:0]        dx_low_q;
  logic signed [7:0] dx_high_q;
  logic [5:0]        dy_low_q;
  logic [5:0]        dy_high_q;

  logic [5:0]        columns_right;
  logic [5:0]        rows_below;
  logic signed [6:0] clamp_distance;
  logic signed [7:0] frame_high;
  logic signed [7:0] clamp_high;
  logic              clamp_active;

  assign columns_right  = width_blocks_q - 6'd1 - block_x_q;
  assign rows_below     = height_blocks_q - 6'd1 - block_y_q;
  assign clamp_distance = $signed({1'b0, clamp_column_q}) - $signed({1'b0, block_x_q});
  assign clamp_active   = refresh_enable_q && clamp_enable_q && block_x_q < refresh_column_q;
  assign frame_high     = (columns_right >= 6'd4) ? 8'sd64 : $signed({2'b00, columns_right[2:0], 3'b000}) + 8'sd32;

  always_comb begin
    if (clamp_distance >= 7'sd4) begin
      clamp_high = 8'sd64;
    end else if (clamp_distance < -7'sd4) begin
      clamp_high = -8'sd1;
    end else begin
      clamp_high = 8'sd32 + $signed({clamp_distance[4:0], 3'b000});
    end
  end

  always_ff @(posedge clk) begin
    if (stage_q == TOP) begin
      dx_low_q  <= (block_x_q >= 6'd4) ? 7'd0 : 7'd32 - {2'b00, block_x_q[1:0], 3'b000};
      dx_high_q <= (clamp_active && clamp_high < frame_high) ? clamp_high : frame_high;
      dy_low_q  <= (block_y_q >= 6'd2) ? 6'd0 : 6'd16 - {2'b00, block_y_q[0], 3'b000};
      dy_high_q <= (rows_below >= 6'd2) ? 6'd32 : 6'd16 + {2'b00, rows_below[0], 3'b000};
    end
  end

  // candidate of each command, as seen by the lanes when its window arrives
  logic             evaluate;
  logic             first;
  logic             last;
  logic             frame_last;
  logic [5:0]       dy_index;
  logic             dy_valid;
  logic [LANES-1:0] lane_valid;

  assign evaluate   = (stage_q == FILL && count_q == 6'd7) || stage_q == SCAN;
  assign first      = stage_q == FILL && count_q == 6'd7;
  assign last       = block_end;
  assign frame_last = last_column && last_row;
  assign dy_index   = (stage_q == FILL) ? 6'd0 : (strip_q[0] ? 6'd32 - count_q : count_q);
  assign dy_valid   = dy_index >= dy_low_q && dy_index <= dy_high_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [6:0] dx_index;
      dx_index         = strip_dx_q + 7'(lane);
      lane_valid[lane] = evaluate && dy_valid && dx_index >= dx_low_q
                      && $signed({1'b0, dx_index}) <= dx_high_q;
    end
  end

  logic [DEPTH:1]                 pipe_evaluate_q;
  logic [DEPTH:1]                 pipe_first_q;
  logic [DEPTH:1]                 pipe_last_q;
  logic [DEPTH:1]                 pipe_frame_last_q;
  logic [DEPTH:1][5:0]            pipe_dy_q;
  logic [DEPTH:1][6:0]            pipe_dx_q;
  logic [SAD_DELAY:1][LANES-1:0]  pipe_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_evaluate_q <= '0;
      pipe_first_q    <= '0;
      pipe_last_q     <= '0;
    end else begin
      pipe_evaluate_q <= {pipe_evaluate_q[DEPTH-1:1], evaluate};
      pipe_first_q    <= {pipe_first_q[DEPTH-1:1], first};
      pipe_last_q     <= {pipe_last_q[DEPTH-1:1], last};
    end
  end

  always_ff @(posedge clk) begin
    pipe_frame_last_q <= {pipe_frame_last_q[DEPTH-1:1], frame_last};
    pipe_dy_q         <= {pipe_dy_q[DEPTH-1:1], dy_index};
    pipe_dx_q         <= {pipe_dx_q[DEPTH-1:1], strip_dx_q};
    pipe_valid_q      <= {pipe_valid_q[SAD_DELAY-1:1], lane_valid};
  end

  // cost lanes
  logic [LANES-1:0][13:0] lane_sad;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [511:0] lane_window;

    always_comb begin
      for (int row = 0; row < 8; row++) begin
        lane_window[row*64 +: 64] = window[(row*USED + lane)*8 +: 64];
      end
    end

    cost_lane u_cost_lane (
      .clk    (clk),
      .window (lane_window),
      .block  (block_pixels),
      .sad    (lane_sad[lane])
    );
  end

  // lanes are compared pairwise in a registered tree, padded to a power of
  // two with masked leaves, and the left child (the lower dx) wins a tie
  logic [LEAVES-1:0]       leaf_valid;
  logic [LEAVES-1:0][13:0] leaf_sad;

  always_comb begin
    leaf_valid = '0;
    leaf_sad   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      leaf_valid[lane] = pipe_valid_q[SAD_DELAY][lane];
      leaf_sad[lane]   = lane_sad[lane];
    end
  end

  logic [LEAVES-1:1]       node_valid_q;
  logic [LEAVES-1:1][13:0] node_sad_q;
  logic [LEAVES-1:1][2:0]  node_lane_q;

  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    logic        left_valid;
    logic        right_valid;
    logic [13:0] left_sad;
    logic [13:0] right_sad;
    logic [2:0]  left_lane;
    logic [2:0]  right_lane;

    if (2 * node >= LEAVES) begin : g_leaves
      assign left_valid  = leaf_valid[2*node-LEAVES];
      assign right_valid = leaf_valid[2*node+1-LEAVES];
      assign left_sad    = leaf_sad[2*node-LEAVES];
      assign right_sad   = leaf_sad[2*node+1-LEAVES];
      assign left_lane   = 3'(2 * node - LEAVES);
      assign right_lane  = 3'(2 * node + 1 - LEAVES);
    end else begin : g_nodes
      assign left_valid  = node_valid_q[2*node];
      assign right_valid = node_valid_q[2*node+1];
      assign left_sad    = node_sad_q[2*node];
      assign right_sad   = node_sad_q[2*node+1];
      assign left_lane   = node_lane_q[2*node];
      assign right_lane  = node_lane_q[2*node+1];
    end

    always_ff @(posedge clk) begin
      if (right_valid && (!left_valid || right_sad < left_sad)) begin
        node_valid_q[node] <= 1'b1;
        node_sad_q[node]   <= right_sad;
        node_lane_q[node]  <= right_lane;
      end else begin
        node_valid_q[node] <= left_valid;
        node_sad_q[node]   <= left_sad;
        node_lane_q[node]  <= left_lane;
      end
    end
  end

  // candidate of the step
  logic        candidate_evaluate_q;
  logic        candidate_first_q;
  logic        candidate_last_q;
  logic        candidate_frame_last_q;
  logic        candidate_valid_q;
  logic [13:0] candidate_sad_q;
  logic [5:0]  candidate_dy_q;
  logic [6:0]  candidate_dx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_evaluate_q <= 1'b0;
      candidate_first_q    <= 1'b0;
      candidate_last_q     <= 1'b0;
    end else begin
      candidate_evaluate_q <= pipe_evaluate_q[DEPTH];
      candidate_first_q    <= pipe_first_q[DEPTH];
      candidate_last_q     <= pipe_last_q[DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    candidate_frame_last_q <= pipe_frame_last_q[DEPTH];
    candidate_valid_q      <= node_valid_q[1];
    candidate_sad_q        <= node_sad_q[1];
    candidate_dy_q         <= pipe_dy_q[DEPTH];
    candidate_dx_q         <= pipe_dx_q[DEPTH] + {4'b0000, node_lane_q[1]};
  end

  // best of the block by cost, then dy, then dx. strips run in rising dx and
  // the lane tree keeps the lower dx of a tie, so dx takes no part in the
  // compare and an equal candidate never replaces the best
  logic        best_valid_q;
  logic [13:0] best_sad_q;
  logic [5:0]  best_dy_q;
  logic [6:0]  best_dx_q;
  logic        best_frame_last_q;
  logic        best_ready_q;
  logic        candidate_better;

  assign candidate_better = candidate_valid_q
                         && (!best_valid_q
                          || {candidate_sad_q, candidate_dy_q} < {best_sad_q, best_dy_q});

  always_ff @(posedge clk) begin
    if (candidate_evaluate_q && (candidate_first_q || candidate_better)) begin
      best_valid_q <= candidate_valid_q;
      best_sad_q   <= candidate_sad_q;
      best_dy_q    <= candidate_dy_q;
      best_dx_q    <= candidate_dx_q;
    end
    if (candidate_evaluate_q && candidate_last_q) begin
      best_frame_last_q <= candidate_frame_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_ready_q <= 1'b0;
    end else begin
      best_ready_q <= candidate_evaluate_q && candidate_last_q;
    end
  end

  // frame store words wait in the output register and one spare. a block
  // starts only while at most one earlier word is owed, so the word of a
  // block in flight always finds room
  logic [38:0] result_word;
  logic        spare_valid_q;
  logic [38:0] spare_word_q;
  logic        spare_last_q;
  logic        word_taken;
  logic        to_spare;
  logic        to_output;

  // block_intra_cost still holds the cost of this block here, because the
  // word is formed at most 12 cycles after the next block starts and the
  // next cost arrives 17 cycles after it
  assign result_word = best_valid_q ? {best_dx_q - 7'd32, best_dy_q - 6'd16, block_intra_cost, best_sad_q[13:1]}
                                    : {7'd0, 6'd0, block_intra_cost, 13'd8191};
  assign word_taken  = fs_wr_valid && fs_wr_ready;
  assign to_spare    = best_ready_q && fs_wr_valid && (!fs_wr_ready || spare_valid_q);
  assign to_output   = (best_ready_q && !to_spare) || (word_taken && spare_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_wr_valid       <= 1'b0;
      spare_valid_q     <= 1'b0;
      words_owed_q      <= '0;
      fs_wr_index       <= '0;
      search_frame_done <= 1'b0;
    end else begin
      search_frame_done <= word_taken && fs_last_q;
      if (to_output) begin
        fs_wr_valid <= 1'b1;
      end else if (word_taken) begin
        fs_wr_valid <= 1'b0;
      end
      if (to_spare) begin
        spare_valid_q <= 1'b1;
      end else if (word_taken) begin
        spare_valid_q <= 1'b0;
      end
      if (stage_q == TOP && !word_taken) begin
        words_owed_q <= words_owed_q + 2'd1;
      end else if (stage_q != TOP && word_taken) begin
        words_owed_q <= words_owed_q - 2'd1;
      end
      if (stage_q == IDLE && search_frame_req && search_frame_grant) begin
        fs_wr_index <= '0;
      end else if (word_taken) begin
        fs_wr_index <= fs_wr_index + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken && spare_valid_q) begin
      fs_wr_data <= spare_word_q;
      fs_last_q  <= spare_last_q;
    end else if (best_ready_q && !to_spare) begin
      fs_wr_data <= result_word;
      fs_last_q  <= best_frame_last_q;
    end
    if (to_spare) begin
      spare_word_q <= result_word;
      spare_last_q <= best_frame_last_q;
    end
  end

  // block throughput
  logic [15:0] block_cycles_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_cycles_q    <= '0;
      perf_block_cycles <= '0;
    end else begin
      if (stage_q == TOP) begin
        block_cycles_q <= 16'd1;
      end else if (block_cycles_q != 16'hffff) begin
        block_cycles_q <= block_cycles_q + 16'd1;
      end
      if (clear_request) begin
        perf_block_cycles <= '0;
      end else if (stage_q == TOP && block_x_q != 6'd0 && block_cycles_q > perf_block_cycles) begin
        perf_block_cycles <= block_cycles_q;
      end
    end
  end

  assign status_search_busy = frame_active_q;

endmodule
