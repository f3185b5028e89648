module propagate (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         record_valid,
  input  logic [5:0]   record_width_blocks,
  input  logic [5:0]   record_height_blocks,
  input  logic         record_refresh_enable,
  input  logic [5:0]   record_refresh_column,
  input  logic [7:0]   record_strength,
  output logic         window_empty,
  output logic         frame_start_allowed,
  input  logic         bist_active,

  input  logic         eos_request,
  input  logic         clear_request,
  output logic [2:0]   status_frames,
  output logic         status_draining,
  output logic [15:0]  perf_propagate_cycles,

  input  logic         search_frame_req,
  output logic         search_frame_grant,
  input  logic         fs_wr_valid,
  input  logic [10:0]  fs_wr_index,
  input  logic [38:0]  fs_wr_data,
  output logic         fs_wr_ready,
  input  logic         search_frame_done,

  output logic         stream_start,
  output logic [5:0]   stream_width_blocks,
  output logic [5:0]   stream_height_blocks,
  output logic [7:0]   stream_strength,
  input  logic         stream_read,
  input  logic [10:0]  stream_read_block,
  input  logic         stream_reading,
  input  logic         stream_idle,
  output logic         stream_read_blocked,
  output logic [12:0]  stream_intra,
  output logic [127:0] stream_word,

  output logic [3:0]   fs_ce,
  output logic [3:0]   fs_we,
  output logic [43:0]  fs_addr,
  output logic [155:0] fs_wdata,
  input  logic [155:0] fs_rdata,
  output logic [3:0]   acc_ce,
  output logic [3:0]   acc_we,
  output logic [31:0]  acc_addr,
  output logic [511:0] acc_wdata,
  input  logic [511:0] acc_rdata
);

  // window, oldest frame at head, frames fill the slots in turn
  logic [1:0] head;
  logic [2:0] count;
  logic [1:0] next_slot;

  assign next_slot = head + count[1:0];

  // record of the frame waiting for its search
  logic       pending_valid;
  logic [5:0] pending_width_blocks;
  logic [5:0] pending_height_blocks;
  logic       pending_refresh_enable;
  logic [5:0] pending_refresh_column;
  logic [7:0] pending_strength;

  // slot records
  logic [5:0] slot_width_blocks [4];
  logic [5:0] slot_height_blocks [4];
  logic       slot_refresh_enable [4];
  logic [5:0] slot_refresh_column [4];
  logic [7:0] slot_strength [4];

  // sequencing state
  logic       searching;
  logic [1:0] search_slot;
  logic       draining;
  logic       step_active;
  logic       chain_active;
  logic [1:0] stream_slot;
  logic       chain_done;

  logic grant;
  logic step_start;
  logic stream_launch;
  logic window_clear;

  assign grant = search_frame_req && pending_valid && count != 3'd4 && !searching
                 && !step_active && !stream_start && !bist_active;

  // a step is a chain of count - 1 passes, then the oldest frame is streamed
  assign step_start = !step_active && !searching && count != 3'd0
                      && (count == 3'd4 || (draining && !pending_valid))
                      && !stream_reading && !stream_start;

  assign stream_launch = step_active && !chain_active && stream_idle && !stream_start;

  assign window_clear = count == 3'd0 && !pending_valid && !record_valid && !searching;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (record_valid) begin
      pending_valid <= 1'b1;
    end else if (grant) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      pending_width_blocks   <= record_width_blocks;
      pending_height_blocks  <= record_height_blocks;
      pending_refresh_enable <= record_refresh_enable;
      pending_refresh_column <= record_refresh_column;
      pending_strength       <= record_strength;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      slot_width_blocks[next_slot]   <= pending_width_blocks;
      slot_height_blocks[next_slot]  <= pending_height_blocks;
      slot_refresh_enable[next_slot] <= pending_refresh_enable;
      slot_refresh_column[next_slot] <= pending_refresh_column;
      slot_strength[next_slot]       <= pending_strength;
      search_slot                    <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head               <= '0;
      count              <= '0;
      searching          <= 1'b0;
      draining           <= 1'b0;
      step_active        <= 1'b0;
      stream_start       <= 1'b0;
      search_frame_grant <= 1'b0;
    end else begin
      search_frame_grant <= grant;
      stream_start       <= stream_launch;

      if (grant) begin
        count     <= count + 3'd1;
        searching <= 1'b1;
      end else if (search_frame_done) begin
        searching <= 1'b0;
      end

      if (step_start) begin
        step_active <= 1'b1;
      end else if (stream_launch) begin
        step_active <= 1'b0;
        head        <= head + 2'd1;
        count       <= count - 3'd1;
      end

      if (window_clear) begin
        draining <= 1'b0;
      end else if (eos_request) begin
        draining <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_launch) begin
      stream_slot <= head;
    end
  end

  assign window_empty        = count == 3'd0 && !pending_valid;
  assign frame_start_allowed = !draining && !eos_request;
  assign status_frames       = count;
  assign status_draining     = draining;

  assign stream_width_blocks  = slot_width_blocks[stream_slot];
  assign stream_height_blocks = slot_height_blocks[stream_slot];
  assign stream_strength      = slot_strength[stream_slot];

  // block phase, eight cycles a block
  logic [2:0] phase;
  logic [7:0] pass_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Phase strobes of a running chain come from registers because they load most of the pass
  // registers. They follow chain_active by a cycle, which only adds empty steps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_step <= '0;
    end else begin
      pass_step <= chain_active ? 8'd1 << (phase + 3'd1) : 8'd0;
    end
  end

  // pass control
  logic       pass_issuing;
  logic       pass_first;
  logic [2:0] pass_tail;
  logic [1:0] source_slot;
  logic [1:0] reference_slot;
  logic [10:0] block;
  logic [5:0] block_x;
  logic [5:0] block_y;
  logic       source_read;
  logic       source_read_pending;
  logic       block_last;
  logic       word_last;
  logic       pass_end;

  logic [5:0] source_width_blocks;
  logic [5:0] source_height_blocks;
  logic       source_refresh_enable;
  logic [5:0] source_refresh_column;

  assign reference_slot        = source_slot - 2'd1;
  assign source_width_blocks   = slot_width_blocks[source_slot];
  assign source_height_blocks  = slot_height_blocks[source_slot];
  assign source_refresh_enable = slot_refresh_enable[source_slot];
  assign source_refresh_column = slot_refresh_column[source_slot];

  assign source_read = pass_issuing && phase == 3'd7;
  assign block_last  = block_x == source_width_blocks - 6'd1 && block_y == source_height_blocks - 6'd1;
  assign word_last   = block[2:0] == 3'd7 || block_last;
  assign pass_end    = phase == 3'd7 && pass_tail == 3'd1;
  assign chain_done  = pass_end && reference_slot == head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_active        <= 1'b0;
      pass_issuing        <= 1'b0;
      pass_tail           <= '0;
      source_read_pending <= 1'b0;
    end else begin
      source_read_pending <= source_read;

      if (step_start && count != 3'd1) begin
        chain_active <= 1'b1;
        pass_issuing <= 1'b1;
      end else if (chain_done) begin
        chain_active <= 1'b0;
      end else if (pass_end) begin
        pass_issuing <= 1'b1;
      end else if (source_read_pending && phase == 3'd0 && block_last) begin
        pass_issuing <= 1'b0;
      end

      // the last update of a pass is written four periods after its read
      if (source_read_pending && phase == 3'd0 && block_last) begin
        pass_tail <= 3'd4;
      end else if (phase == 3'd7 && pass_tail != 3'd0) begin
        pass_tail <= pass_tail - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      source_slot <= next_slot - 2'd1;
    end else if (pass_end) begin
      source_slot <= reference_slot;
    end

    if (step_start || pass_end) begin
      block   <= '0;
      block_x <= '0;
      block_y <= '0;
    end else if (source_read_pending && phase == 3'd0) begin
      block <= block + 11'd1;
      if (block_x == source_width_blocks - 6'd1) begin
        block_x <= '0;
        block_y <= block_y + 6'd1;
      end else begin
        block_x <= block_x + 6'd1;
      end
    end
  end

  // largest interval between two block reads of a pass
  logic [15:0] interval;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_first            <= 1'b0;
      interval              <= '0;
      perf_propagate_cycles <= '0;
    end else begin
      if (step_start || pass_end) begin
        pass_first <= 1'b1;
      end else if (source_read) begin
        pass_first <= 1'b0;
      end

      if (source_read) begin
        interval <= 16'd1;
      end else if (interval != 16'hFFFF) begin
        interval <= interval + 16'd1;
      end

      if (clear_request) begin
        perf_propagate_cycles <= '0;
      end else if (source_read && !pass_first && interval > perf_propagate_cycles) begin
        perf_propagate_cycles <= interval;
      end
    end
  end

  // read data of the pass, source in phase 0 and reference otherwise
  logic [1:0]   pass_read_slot;
  logic [127:0] pass_word;
  logic [38:0]  source_entry;
  logic [15:0]  source_propagate;

  assign pass_read_slot = phase == 3'd0 ? source_slot : reference_slot;
  assign pass_word      = acc_rdata[128 * pass_read_slot +: 128];
  assign source_entry   = fs_rdata[39 * source_slot +: 39];

  always_comb begin
    source_propagate = pass_word[15:0];
    for (int lane = 1; lane < 8; lane++) begin
      if (block[2:0] == 3'(lane)) begin
        source_propagate = pass_word[16 * lane +: 16];
      end
    end
  end

  // fetch, captured in phase 0
  logic        fetch_valid;
  logic signed [6:0] fetch_vx;
  logic signed [5:0] fetch_vy;
  logic [12:0] fetch_intra;
  logic [12:0] fetch_inter;
  logic [15:0] fetch_propagate;
  logic [10:0] fetch_block;
  logic [5:0]  fetch_x;
  logic [5:0]  fetch_y;
  logic        fetch_refresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (pass_step[0]) begin
      fetch_valid <= source_read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (source_read_pending && phase == 3'd0) begin
      fetch_vx        <= source_entry[38:32];
      fetch_vy        <= source_entry[31:26];
      fetch_intra     <= source_entry[25:13];
      fetch_inter     <= source_entry[12:0];
      fetch_propagate <= source_propagate;
      fetch_block     <= block;
      fetch_x         <= block_x;
      fetch_y         <= block_y;
      fetch_refresh   <= source_refresh_enable && block_x == source_refresh_column;
    end
  end

  // target geometry, phases 1 to 3
  logic signed [3:0]  block_dx;
  logic signed [2:0]  block_dy;
  logic signed [9:0]  row_offset;
  logic signed [7:0]  target_x;
  logic signed [7:0]  target_y;
  logic [10:0]        index_top;
  logic [10:0]        index_bottom;
  logic [3:0]         geometry_flags;
  logic               geometry_valid;
  logic [2:0]         geometry_fx;
  logic [2:0]         geometry_fy;
  logic [12:0]        geometry_intra;

  logic signed [7:0] width_signed;
  logic signed [7:0] height_signed;
  logic signed [9:0] width_offset;
  logic              column_left;
  logic              column_right;
  logic              row_top;
  logic              row_bottom;

  assign block_dx      = fetch_vx[6:3];
  assign block_dy      = fetch_vy[5:3];
  assign width_signed  = {2'b00, source_width_blocks};
  assign height_signed = {2'b00, source_height_blocks};
  assign width_offset  = {4'd0, source_width_blocks};

  assign column_left  = target_x >= 8'sd0 && target_x < width_signed;
  assign column_right = target_x >= -8'sd1 && target_x < width_signed - 8'sd1;
  assign row_top      = target_y >= 8'sd0 && target_y < height_signed;
  assign row_bottom   = target_y >= -8'sd1 && target_y < height_signed - 8'sd1;

  always_ff @(posedge clk) begin
    if (pass_step[1]) begin
      row_offset <= (block_dy[0] ? width_offset : 10'sd0)
                  + (block_dy[1] ? width_offset <<< 1 : 10'sd0)
                  - (block_dy[2] ? width_offset <<< 2 : 10'sd0);
      target_x   <= $signed({2'b00, fetch_x}) + 8'(block_dx);
      target_y   <= $signed({2'b00, fetch_y}) + 8'(block_dy);
    end
    if (pass_step[2]) begin
      index_top      <= fetch_block + 11'(row_offset) + 11'(block_dx);
      geometry_flags <= {row_bottom && column_right, row_top && column_right,
                         row_bottom && column_left, row_top && column_left};
      geometry_fx    <= fetch_vx[2:0];
      geometry_fy    <= fetch_vy[2:0];
      geometry_intra <= fetch_intra;
    end
    if (pass_step[3]) begin
      index_bottom <= index_top + {5'd0, source_width_blocks};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geometry_valid <= 1'b0;
    end else if (pass_step[2]) begin
      geometry_valid <= fetch_valid;
    end
  end

  // numerator (intra + propagate) x (intra - inter), zero when nothing passes
  logic [13:0] intra_margin;
  logic        passes_nothing;
  logic [16:0] multiplicand;
  logic [12:0] multiplier;
  logic [29:0] product;

  assign intra_margin   = {1'b0, fetch_intra} - {1'b0, fetch_inter};
  assign passes_nothing = intra_margin[13] || fetch_refresh || !fetch_valid;
  assign multiplicand   = {4'd0, fetch_intra} + {1'b0, fetch_propagate};
  assign multiplier     = passes_nothing ? 13'd0 : intra_margin[12:0];

  propagate_multiplier u_multiplier (
    .clk          (clk),
    .enable       (chain_active),
    .load         (pass_step[2]),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  // amount, product / intra, 17 bits
  logic [16:0] amount;

  propagate_divider u_divider (
    .clk       (clk),
    .enable    (chain_active),
    .load      (pass_step[2]),
    .numerator (product),
    .divisor   (geometry_intra),
    .quotient  (amount)
  );

  // side data of the block in the divider
  logic [7:0] divide_word_top;
  logic [2:0] divide_lane_top;
  logic [7:0] divide_word_bottom;
  logic [2:0] divide_lane_bottom;
  logic [3:0] divide_flags;
  logic [2:0] divide_fx;
  logic [2:0] divide_fy;
  logic       divide_valid;

  always_ff @(posedge clk) begin
    if (pass_step[2]) begin
      divide_word_top    <= index_top[10:3];
      divide_lane_top    <= index_top[2:0];
      divide_word_bottom <= index_bottom[10:3];
      divide_lane_bottom <= index_bottom[2:0];
      divide_flags       <= geometry_flags;
      divide_fx          <= geometry_fx;
      divide_fy          <= geometry_fy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_valid <= 1'b0;
    end else if (pass_step[2]) begin
      divide_valid <= geometry_valid;
    end
  end

  // bilinear weights, targets in the order top left, bottom left, top right, bottom right
  logic [3:0] fx_left;
  logic [3:0] fy_top;
  logic [6:0] weights [4];

  assign fx_left = 4'd8 - {1'b0, divide_fx};
  assign fy_top  = 4'd8 - {1'b0, divide_fy};

  logic [7:0] split_word_top;
  logic [2:0] split_lane_top;
  logic [7:0] split_word_bottom;
  logic [2:0] split_lane_bottom;
  logic [3:0] split_flags;
  logic       split_valid;

  always_ff @(posedge clk) begin
    if (pass_step[2]) begin
      weights[0]        <= 7'(fx_left * fy_top);
      weights[1]        <= 7'(fx_left * {1'b0, divide_fy});
      weights[2]        <= 7'({1'b0, divide_fx} * fy_top);
      weights[3]        <= 7'({1'b0, divide_fx} * {1'b0, divide_fy});
      split_word_top    <= divide_word_top;
      split_lane_top    <= divide_lane_top;
      split_word_bottom <= divide_word_bottom;
      split_lane_bottom <= divide_lane_bottom;
      split_flags       <= divide_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else if (pass_step[2]) begin
      split_valid <= divide_valid;
    end
  end

  // parts, one target a cycle: weights in phases 3 to 6, parts in phases 4 to 7
  logic [1:0]  issue_target;
  logic [6:0]  issue_weight;
  logic [16:0] product_low;
  logic [19:0] product_high;
  logic        product_full;
  logic        product_used;
  logic [16:0] part_raw;
  logic [15:0] parts [4];

  assign issue_target = 2'(phase - 3'd3);
  assign issue_weight = weights[issue_target];
  assign part_raw     = product_full ? amount : 17'(({4'd0, product_low} + {1'b0, product_high}) >> 3);

  always_ff @(posedge clk) begin
    if (chain_active) begin
      product_low  <= 17'(({3'd0, amount} * {17'd0, issue_weight[2:0]}) >> 3);
      product_high <= {3'd0, amount} * {17'd0, issue_weight[5:3]};
      product_full <= issue_weight[6];
      product_used <= split_valid && split_flags[issue_target];
    end
  end

  always_ff @(posedge clk) begin
    if (pass_step[7:4] != 4'd0) begin
      if (!product_used) begin
        parts[phase[1:0]] <= '0;
      end else if (part_raw[16]) begin
        parts[phase[1:0]] <= 16'hFFFF;
      end else begin
        parts[phase[1:0]] <= part_raw[15:0];
      end
    end
  end

  // accumulator update of the reference frame
  logic [7:0] update_word_top;
  logic [2:0] update_lane_top;
  logic [7:0] update_word_bottom;
  logic [2:0] update_lane_bottom;
  logic       update_valid;

  always_ff @(posedge clk) begin
    if (pass_step[7]) begin
      update_word_top    <= split_word_top;
      update_lane_top    <= split_lane_top;
      update_word_bottom <= split_word_bottom;
      update_lane_bottom <= split_lane_bottom;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (pass_step[7]) begin
      update_valid <= split_valid;
    end
  end

  logic top_left_word;
  logic bottom_left_word;
  logic top_right_word;
  logic bottom_right_word;
  logic forward;

  assign top_left_word     = update_valid && (parts[0] != '0 || (update_lane_top != 3'd7 && parts[2] != '0));
  assign bottom_left_word  = update_valid && (parts[1] != '0 || (update_lane_bottom != 3'd7 && parts[3] != '0));
  assign top_right_word    = update_valid && update_lane_top == 3'd7 && parts[2] != '0;
  assign bottom_right_word = update_valid && update_lane_bottom == 3'd7 && parts[3] != '0;
  assign forward           = top_left_word && update_word_top == update_word_bottom;

  // reads in phases 0, 1, 4, 5 and writes two cycles later
  logic       update_access;
  logic [7:0] update_address;
  logic       update_write;

  always_comb begin
    case (phase)
      3'd0, 3'd2: update_access = top_left_word;
      3'd1:       update_access = bottom_left_word && !forward;
      3'd3:       update_access = bottom_left_word;
      3'd4, 3'd6: update_access = top_right_word;
      default:    update_access = bottom_right_word;
    endcase
  end

  assign update_address = (phase[0] ? update_word_bottom : update_word_top) + {7'd0, phase[2]};
  assign update_write   = update_access && phase[1];

  // the bottom left word takes the sum of the top left word in phase 3 when both are the
  // same word, because its read in phase 1 came before that write; the two right words
  // can never be the same word, since both rows would have to end a word
  logic [127:0] read_word;
  logic [127:0] written_word;
  logic [127:0] base_word;
  logic [127:0] sum_word;
  logic [2:0]   update_lane;
  logic [15:0]  left_part;
  logic [15:0]  right_part;

  always_ff @(posedge clk) begin
    if (chain_active && phase[1] != phase[0]) begin
      read_word <= pass_word;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_step[2]) begin
      written_word <= sum_word;
    end
  end

  assign base_word   = phase == 3'd3 && forward ? written_word : read_word;
  assign update_lane = phase[2] ? 3'd7 : (phase[0] ? update_lane_bottom : update_lane_top);
  assign left_part   = phase[2] ? 16'd0 : (phase[0] ? parts[1] : parts[0]);
  assign right_part  = !phase[2] && update_lane == 3'd7 ? 16'd0 : (phase[0] ? parts[3] : parts[2]);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [15:0] addend;
    logic [16:0] lane_sum;

    assign addend   = (update_lane == 3'(lane) ? left_part : 16'd0)
                    | (update_lane == 3'(lane - 1) ? right_part : 16'd0);
    assign lane_sum = {1'b0, base_word[16 * lane +: 16]} + {1'b0, addend};
    assign sum_word[16 * lane +: 16] = lane_sum[16] ? 16'hFFFF : lane_sum[15:0];
  end

  // search writes, held back behind the output when they go to the slot being streamed
  logic search_write;
  logic search_clear;
  logic stream_ahead;

  assign stream_ahead = !stream_reading || search_slot != stream_slot
                        || stream_read_block[10:3] > fs_wr_index[10:3];
  assign fs_wr_ready  = !bist_active && stream_ahead;
  assign search_write = fs_wr_valid && fs_wr_ready;
  assign search_clear = search_write && fs_wr_index[2:0] == 3'd0;

  assign stream_read_blocked = bist_active || (search_write && search_slot == stream_slot);
  assign stream_intra        = fs_rdata[39 * stream_slot + 13 +: 13];
  assign stream_word         = acc_rdata[128 * stream_slot +: 128];

  // source clear after the last block of each word, in phase 0 when the reference only reads
  logic source_clear;

  assign source_clear = source_read_pending && phase == 3'd0 && word_last;

  // memory ports
  logic [127:0] shared_wdata;

  assign shared_wdata = update_write ? sum_word : '0;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic search_owns;
    logic source_owns;
    logic reference_owns;
    logic stream_owns;

    assign search_owns    = search_slot == 2'(slot);
    assign source_owns    = chain_active && source_slot == 2'(slot);
    assign reference_owns = chain_active && reference_slot == 2'(slot);
    assign stream_owns    = stream_slot == 2'(slot);

    assign fs_ce[slot] = !bist_active && ((search_write && search_owns) || (source_read && source_owns)
                                          || (stream_read && stream_owns));
    assign fs_we[slot] = search_write && search_owns;
    assign fs_addr[11 * slot +: 11] = search_write && search_owns ? fs_wr_index
                                    : source_owns ? block : stream_read_block;
    assign fs_wdata[39 * slot +: 39] = fs_wr_data;

    assign acc_ce[slot] = !bist_active && ((search_clear && search_owns)
                                           || ((source_read || source_clear) && source_owns)
                                           || (update_access && reference_owns)
                                           || (stream_read && stream_read_block[2:0] == 3'd0 && stream_owns));
    assign acc_we[slot] = (search_clear && search_owns) || (source_clear && source_owns)
                          || (update_write && reference_owns);
    assign acc_addr[8 * slot +: 8] = search_clear && search_owns ? fs_wr_index[10:3]
                                   : source_owns ? block[10:3]
                                   : reference_owns ? update_address : stream_read_block[10:3];
    assign acc_wdata[128 * slot +: 128] = shared_wdata;
  end

endmodule
