module intake (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] cur_tdata,
  input  logic         cur_tvalid,
  output logic         cur_tready,
  input  logic         cur_tuser,
  input  logic         cur_tlast,

  input  logic [127:0] ref_tdata,
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic         ref_tuser,
  input  logic         ref_tlast,

  output logic         snap_req,
  input  logic         snap_done,
  input  logic [8:0]   snap_width,
  input  logic [8:0]   snap_height,
  input  logic [5:0]   snap_refresh_column,
  input  logic         snap_refresh_enable,
  input  logic [7:0]   snap_strength,
  input  logic         eos_request,
  input  logic         clear_request,
  output logic         status_size_pending,
  output logic         status_format_error,

  output logic         record_valid,
  output logic [5:0]   record_width_blocks,
  output logic [5:0]   record_height_blocks,
  output logic         record_refresh_enable,
  output logic [5:0]   record_refresh_column,
  output logic [7:0]   record_strength,
  input  logic         window_empty,
  input  logic         frame_start_allowed,
  input  logic         bist_active,

  output logic         band_wr_valid,
  output logic [1:0]   band_wr_bank,
  output logic [7:0]   band_wr_addr,
  output logic [255:0] band_wr_data,
  input  logic         band_wr_ready,

  output logic         cur_wr_valid,
  output logic [7:0]   cur_wr_addr,
  output logic [127:0] cur_wr_data,
  input  logic         cur_wr_ready,

  output logic         next_frame_valid,
  output logic [5:0]   next_frame_width_blocks,
  output logic [5:0]   next_frame_height_blocks,
  output logic         next_frame_refresh_enable,
  output logic [5:0]   next_frame_refresh_column,
  output logic         next_frame_clamp_enable,
  output logic [5:0]   next_frame_clamp_column,
  input  logic         search_frame_start,
  output logic [8:0]   ref_rows_written,
  output logic         cur_block_row_ready,
  input  logic         cur_rows_release,
  input  logic         band_release,
  input  logic [5:0]   search_block_row,
  input  logic         search_active
);

  typedef enum logic [1:0] {
    WAIT_FIRST,
    SNAPSHOT,
    COMMIT,
    FRAME
  } frame_state_t;

  // index of the last column or row, the size taken to its bounds
  function automatic logic [8:0] last_index(input logic [8:0] size, input logic [8:0] largest);
    logic [8:0] index;
    if (size < 9'd8) begin
      index = 9'd7;
    end else if (size > largest) begin
      index = largest - 9'd1;
    end else begin
      index = size - 9'd1;
    end
    return index;
  endfunction

  function automatic logic [1:0] word_bank(input logic [3:0] word);
    return 2'(word % 4'd3);
  endfunction

  function automatic logic [2:0] word_group(input logic [3:0] word);
    return 3'(word / 4'd3);
  endfunction

  // frame size, kept as the index of the last column and row
  logic [8:0] last_x;
  logic [8:0] last_y;
  logic [4:0] last_beat;
  logic [5:0] last_block_row;
  logic [2:0] padded_rows;

  assign last_beat      = last_x[8:4];
  assign last_block_row = last_y[8:3];
  assign padded_rows    = ~last_y[2:0];

  // current stream counters
  logic       current_accept;
  logic [4:0] accept_beat;
  logic [8:0] accept_row;
  logic       accept_last_in_row;
  logic       accept_frame_end;
  logic       accept_first;
  logic       accept_block_start;
  logic       block_start_next;
  logic       credit_next;
  logic       ready_next;
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_next;
  logic       head_pop;

  // frame start
  frame_state_t state;
  logic         peek_valid;
  logic         peek_first;
  logic         current_ready;
  logic         snapshot_request;
  logic [8:0]   snapshot_last_x;
  logic [8:0]   snapshot_last_y;
  logic         snapshot_enable;
  logic [5:0]   snapshot_column;
  logic [7:0]   snapshot_strength;
  logic         previous_valid;
  logic         previous_enable;
  logic [5:0]   previous_column;
  logic         credit;
  logic         start;
  logic         commit;
  logic         drop;
  logic [8:0]   chosen_last_x;
  logic [8:0]   chosen_last_y;

  // a beat at the port is looked at before it is taken, so that the
  // snapshot can precede the handshake of the first beat
  assign start = state == WAIT_FIRST && peek_valid && peek_first && !current_ready && credit
              && frame_start_allowed && !bist_active && !eos_request;

  assign commit = state == COMMIT && frame_start_allowed && !bist_active && !eos_request;

  assign drop = state == WAIT_FIRST && cur_tvalid && current_ready;

  assign chosen_last_x = window_empty ? snapshot_last_x : last_x;
  assign chosen_last_y = window_empty ? snapshot_last_y : last_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= WAIT_FIRST;
      snapshot_request <= 1'b0;
      peek_valid       <= 1'b0;
    end else begin
      peek_valid <= cur_tvalid && !current_ready;

      case (state)
        WAIT_FIRST: begin
          if (start) begin
            state            <= SNAPSHOT;
            snapshot_request <= 1'b1;
          end
        end
        SNAPSHOT: begin
          if (snap_done) begin
            state            <= COMMIT;
            snapshot_request <= 1'b0;
          end
        end
        COMMIT: begin
          if (commit) begin
            state <= FRAME;
          end
        end
        default: begin
          if (current_accept && accept_frame_end) begin
            state <= WAIT_FIRST;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    peek_first <= cur_tuser;
  end

  assign snap_req = snapshot_request;

  always_ff @(posedge clk) begin
    if (state == SNAPSHOT && snap_done) begin
      snapshot_last_x   <= last_index(snap_width, 9'd480);
      snapshot_last_y   <= last_index(snap_height, 9'd272);
      snapshot_enable   <= snap_refresh_enable;
      snapshot_column   <= snap_refresh_column;
      snapshot_strength <= snap_strength;
    end
  end

  // frame record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_x              <= 9'd479;
      last_y              <= 9'd269;
      record_valid        <= 1'b0;
      next_frame_valid    <= 1'b0;
      previous_valid      <= 1'b0;
      status_size_pending <= 1'b0;
    end else begin
      record_valid <= commit;

      if (commit) begin
        last_x              <= chosen_last_x;
        last_y              <= chosen_last_y;
        status_size_pending <= !window_empty
                            && (snapshot_last_x != last_x || snapshot_last_y != last_y);
      end

      if (commit) begin
        next_frame_valid <= 1'b1;
      end else if (search_frame_start) begin
        next_frame_valid <= 1'b0;
      end

      if (eos_request) begin
        previous_valid <= 1'b0;
      end else if (commit) begin
        previous_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      record_width_blocks     <= chosen_last_x[8:3] + 6'd1;
      record_height_blocks    <= chosen_last_y[8:3] + 6'd1;
      record_refresh_enable   <= snapshot_enable;
      record_refresh_column   <= snapshot_column;
      record_strength         <= snapshot_strength;
      next_frame_clamp_enable <= previous_valid && previous_enable;
      next_frame_clamp_column <= previous_column;
      previous_enable         <= snapshot_enable;
      previous_column         <= snapshot_column;
    end
  end

  assign next_frame_width_blocks   = record_width_blocks;
  assign next_frame_height_blocks  = record_height_blocks;
  assign next_frame_refresh_enable = record_refresh_enable;
  assign next_frame_refresh_column = record_refresh_column;

  // current stream, accept side
  assign current_accept     = state == FRAME && cur_tvalid && current_ready;
  assign accept_last_in_row = accept_beat == last_beat;
  assign accept_frame_end   = accept_last_in_row && accept_row == last_y;
  assign accept_first       = accept_beat == 5'd0 && accept_row == 9'd0;
  assign accept_block_start = accept_beat == 5'd0 && accept_row[2:0] == 3'd0 && accept_row != 9'd0;

  // each block row but a frame's first needs a release of the one before
  assign credit_next = (credit || cur_rows_release) && !(commit || (current_accept && accept_block_start));

  always_comb begin
    if (commit) begin
      block_start_next = 1'b0;
    end else if (current_accept) begin
      block_start_next = accept_last_in_row && accept_row[2:0] == 3'd7;
    end else begin
      block_start_next = accept_block_start;
    end
  end

  always_comb begin
    case ({current_accept, head_pop})
      2'b10:   fifo_count_next = fifo_count + 2'd1;
      2'b01:   fifo_count_next = fifo_count - 2'd1;
      default: fifo_count_next = fifo_count;
    endcase
  end

  always_comb begin
    if (commit || (state == FRAME && !(current_accept && accept_frame_end))) begin
      ready_next = fifo_count_next != 2'd2 && !bist_active && (!block_start_next || credit_next);
    end else if (state == WAIT_FIRST && !start) begin
      ready_next = peek_valid && !peek_first && !current_ready && !bist_active;
    end else begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_ready <= 1'b0;
      credit        <= 1'b1;
      accept_beat   <= 5'd0;
      accept_row    <= 9'd0;
    end else begin
      current_ready <= ready_next;
      credit        <= credit_next;

      if (commit) begin
        accept_beat <= 5'd0;
        accept_row  <= 9'd0;
      end else if (current_accept) begin
        if (accept_last_in_row) begin
          accept_beat <= 5'd0;
          accept_row  <= accept_row + 9'd1;
        end else begin
          accept_beat <= accept_beat + 5'd1;
        end
      end
    end
  end

  assign cur_tready = current_ready;

  // current stream queue
  logic [127:0] fifo_data [2];
  logic         fifo_write_pointer;
  logic         fifo_read_pointer;
  logic         head_valid;
  logic [127:0] head_data;

  assign head_valid = fifo_count != 2'd0;
  assign head_data  = fifo_data[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (current_accept) begin
      fifo_data[fifo_write_pointer] <= cur_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count         <= 2'd0;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer  <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;

      if (current_accept) begin
        fifo_write_pointer <= !fifo_write_pointer;
      end

      if (head_pop) begin
        fifo_read_pointer <= !fifo_read_pointer;
      end
    end
  end

  // current row memory writes
  logic [4:0]   write_beat;
  logic [8:0]   write_row;
  logic [7:0]   row_address;
  logic [7:0]   next_row_address;
  logic [7:0]   copy_address;
  logic [2:0]   copy_count;
  logic         head_written;
  logic         head_half_loaded;
  logic         head_word_loaded;
  logic         head_last_beat;
  logic         head_top_row;
  logic         head_last_row;
  logic [2:0]   head_copies;
  logic [127:0] head_padded;
  logic         current_write_done;
  logic         copy_final;
  logic         head_write_complete;

  assign head_copies = head_last_row ? padded_rows : 3'd0;

  pixel_padding u_current_padding (
    .data_in     (head_data),
    .last_column (last_x[3:0]),
    .last_beat   (head_last_beat),
    .data_out    (head_padded)
  );

  // words 0 to ceil(W/16)-1 of a row are written, and the bytes of the
  // last word from column W on repeat column W-1
  assign cur_wr_valid = head_valid && !head_written && !bist_active;
  assign cur_wr_addr  = copy_address + {3'd0, write_beat};
  assign cur_wr_data  = head_padded;

  // row H-1 is also written into each padded row below it, all within its
  // block row, so the copy addresses need no wrap
  assign current_write_done  = cur_wr_valid && cur_wr_ready;
  assign copy_final          = copy_count == head_copies;
  assign head_write_complete = head_written || (current_write_done && copy_final);

  assign next_row_address = row_address == 8'd210 ? 8'd0 : row_address + 8'd30;

  // top line words from the last row of a block row
  // a row with an odd beat count ends in a half word, so its last beat goes
  // to the half register first and then fills both halves, because the band
  // has no write mask and the upper half lies beyond the padded width
  logic [127:0] top_half;
  logic [1:0]   top_buffer;
  logic [7:0]   top_base;
  logic         head_needs_half;
  logic         head_needs_word;
  logic         top_half_load;
  logic         top_request;
  logic         top_load;
  logic         head_band_complete;

  assign head_needs_half = head_top_row && !write_beat[0];
  assign head_needs_word = head_top_row && (write_beat[0] || head_last_beat);
  assign top_half_load   = head_valid && head_needs_half && !head_half_loaded;
  assign top_request     = head_valid && head_needs_word && !head_word_loaded
                        && (write_beat[0] || head_half_loaded);

  assign head_band_complete = head_needs_word ? (head_word_loaded || top_load)
                                              : (!head_needs_half || head_half_loaded || top_half_load);

  assign head_pop = head_valid && head_write_complete && head_band_complete;

  always_comb begin
    case (top_buffer)
      2'd0:    top_base = 8'd240;
      2'd1:    top_base = 8'd245;
      default: top_base = 8'd250;
    endcase
  end

  always_ff @(posedge clk) begin
    if (top_half_load) begin
      top_half <= head_padded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat       <= 5'd0;
      write_row        <= 9'd0;
      row_address      <= 8'd0;
      copy_address     <= 8'd0;
      copy_count       <= 3'd0;
      top_buffer       <= 2'd1;
      head_written     <= 1'b0;
      head_half_loaded <= 1'b0;
      head_word_loaded <= 1'b0;
      head_last_beat   <= 1'b0;
      head_top_row     <= 1'b0;
      head_last_row    <= 1'b0;
    end else begin
      if (commit) begin
        write_beat     <= 5'd0;
        write_row      <= 9'd0;
        row_address    <= 8'd0;
        copy_address   <= 8'd0;
        copy_count     <= 3'd0;
        top_buffer     <= 2'd1;
        head_last_beat <= chosen_last_x[8:4] == 5'd0;
        head_top_row   <= 1'b0;
        head_last_row  <= 1'b0;
      end else if (head_pop) begin
        copy_count <= 3'd0;
        if (head_last_beat) begin
          write_beat     <= 5'd0;
          write_row      <= write_row + 9'd1;
          row_address    <= next_row_address;
          copy_address   <= next_row_address;
          head_last_beat <= last_beat == 5'd0;
          head_top_row   <= write_row[2:0] == 3'd6 && write_row[8:3] != last_block_row;
          head_last_row  <= write_row + 9'd1 == last_y;
          if (write_row[2:0] == 3'd7) begin
            top_buffer <= top_buffer == 2'd2 ? 2'd0 : top_buffer + 2'd1;
          end
        end else begin
          write_beat     <= write_beat + 5'd1;
          copy_address   <= row_address;
          head_last_beat <= write_beat + 5'd1 == last_beat;
        end
      end else if (current_write_done && !copy_final) begin
        copy_count   <= copy_count + 3'd1;
        copy_address <= copy_address + 8'd30;
      end

      if (head_pop) begin
        head_written     <= 1'b0;
        head_half_loaded <= 1'b0;
        head_word_loaded <= 1'b0;
      end else begin
        if (current_write_done && copy_final) begin
          head_written <= 1'b1;
        end
        if (top_half_load) begin
          head_half_loaded <= 1'b1;
        end
        if (top_load) begin
          head_word_loaded <= 1'b1;
        end
      end
    end
  end

  // block row handover to the search
  logic block_row_written;
  logic older_top_pending;
  logic band_valid;
  logic band_top;
  logic band_write_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_row_written <= 1'b0;
      older_top_pending <= 1'b0;
    end else begin
      if (head_pop && head_last_beat && (write_row[2:0] == 3'd7 || head_last_row)) begin
        block_row_written <= 1'b1;
      end else if (cur_rows_release) begin
        block_row_written <= 1'b0;
      end

      // a top line word still in the band register at a release belongs
      // to the block row that is written next
      if (cur_rows_release) begin
        older_top_pending <= band_valid && band_top && !band_write_done;
      end else if (band_write_done && band_top) begin
        older_top_pending <= 1'b0;
      end
    end
  end

  assign cur_block_row_ready = block_row_written && !older_top_pending;

  // previous frame stream
  logic         reference_ready;
  logic         reference_accept;
  logic         reference_active;
  logic         reference_pending;
  logic         band_free;
  logic         reference_start;
  logic         reference_valid;
  logic         reference_valid_next;
  logic [127:0] reference_data;
  logic [127:0] reference_half;
  logic [127:0] reference_padded;
  logic         reference_half_loaded;
  logic [4:0]   reference_beat;
  logic [8:0]   reference_row;
  logic         reference_row_turn;
  logic [8:0]   reference_effective_row;
  logic [7:0]   reference_row_address;
  logic         reference_last_beat;
  logic         reference_last_row;
  logic         reference_half_load;
  logic         reference_needs_word;
  logic         reference_request;
  logic         reference_load;
  logic         reference_pop;
  logic         reference_frame_end;
  logic         reference_row_allowed;
  logic         reference_searching;
  logic         block_row_known;
  logic [9:0]   reference_limit;
  logic         row_within_limit;

  assign reference_accept     = ref_tvalid && reference_ready;
  assign reference_start      = !reference_active && reference_pending && band_free;

  pixel_padding u_reference_padding (
    .data_in     (reference_data),
    .last_column (last_x[3:0]),
    .last_beat   (reference_last_beat),
    .data_out    (reference_padded)
  );

  assign reference_half_load  = reference_valid && !reference_beat[0] && !reference_half_loaded;
  assign reference_needs_word = reference_beat[0] || reference_last_beat;
  assign reference_request    = reference_valid && reference_needs_word
                             && (reference_beat[0] || reference_half_loaded);
  assign reference_pop        = reference_valid && (reference_needs_word ? reference_load : reference_half_load);
  assign reference_frame_end  = reference_pop && reference_last_beat && reference_last_row;
  assign reference_valid_next = (reference_valid && !reference_pop) || reference_accept;

  // the padded rows go with row H-1, so that row is allowed only with them
  assign reference_effective_row = reference_last_row ? {last_y[8:3], 3'd7} : reference_row;

  assign row_within_limit = {1'b0, reference_effective_row} <= reference_limit;

  // rows up to 8 by + 31 while the band's frame is searched, 31 before
  // the block row index counts only once it has read 0 in this frame, so that
  // a value left from the frame before never opens the band early
  always_ff @(posedge clk) begin
    if (reference_searching && search_active && block_row_known) begin
      reference_limit <= {1'b0, search_block_row, 3'd0} + 10'd31;
    end else begin
      reference_limit <= 10'd31;
    end
    reference_row_allowed <= row_within_limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_ready       <= 1'b0;
      reference_row_turn    <= 1'b0;
      reference_active      <= 1'b0;
      reference_pending     <= 1'b0;
      band_free             <= 1'b1;
      reference_valid       <= 1'b0;
      reference_half_loaded <= 1'b0;
      reference_beat        <= 5'd0;
      reference_row         <= 9'd0;
      reference_row_address <= 8'd0;
      reference_last_beat   <= 1'b0;
      reference_last_row    <= 1'b0;
      reference_searching   <= 1'b0;
      block_row_known       <= 1'b0;
    end else begin
      // one beat in flight, and a pause of two cycles at each row start while
      // the limit check catches up with the new row
      reference_row_turn <= reference_start || (reference_pop && reference_last_beat);
      reference_ready    <= reference_active && !reference_frame_end && !reference_valid_next && !reference_row_turn
                         && !(reference_pop && reference_last_beat) && reference_row_allowed && !bist_active;

      if (commit) begin
        reference_pending <= 1'b1;
      end else if (reference_start) begin
        reference_pending <= 1'b0;
      end

      if (band_release) begin
        band_free <= 1'b1;
      end else if (reference_start) begin
        band_free <= 1'b0;
      end

      if (reference_start) begin
        reference_active <= 1'b1;
      end else if (reference_frame_end) begin
        reference_active <= 1'b0;
      end

      if (reference_accept) begin
        reference_valid <= 1'b1;
      end else if (reference_pop) begin
        reference_valid <= 1'b0;
      end

      if (reference_pop) begin
        reference_half_loaded <= 1'b0;
      end else if (reference_half_load) begin
        reference_half_loaded <= 1'b1;
      end

      if (reference_start) begin
        reference_beat        <= 5'd0;
        reference_row         <= 9'd0;
        reference_row_address <= 8'd0;
        reference_last_beat   <= last_beat == 5'd0;
        reference_last_row    <= 1'b0;
      end else if (reference_pop) begin
        if (reference_last_beat) begin
          reference_beat        <= 5'd0;
          reference_row         <= reference_row + 9'd1;
          reference_row_address <= reference_row_address == 8'd235 ? 8'd0 : reference_row_address + 8'd5;
          reference_last_beat   <= last_beat == 5'd0;
          reference_last_row    <= reference_row + 9'd1 == last_y;
        end else begin
          reference_beat      <= reference_beat + 5'd1;
          reference_last_beat <= reference_beat + 5'd1 == last_beat;
        end
      end

      if (search_frame_start) begin
        reference_searching <= 1'b1;
        block_row_known     <= 1'b0;
      end else begin
        if (band_release) begin
          reference_searching <= 1'b0;
        end
        if (search_block_row == 6'd0) begin
          block_row_known <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reference_accept) begin
      reference_data <= ref_tdata;
    end
    if (reference_half_load) begin
      reference_half <= reference_padded;
    end
  end

  assign ref_tready = reference_ready;

  // band write register
  logic         band_load;
  logic         band_source_top;
  logic [255:0] band_data;
  logic [1:0]   band_bank;
  logic [7:0]   band_address;
  logic         band_row_end;
  logic [2:0]   band_copies;
  logic [3:0]   top_word;
  logic [3:0]   reference_word;

  assign top_word       = write_beat[4:1];
  assign reference_word = reference_beat[4:1];

  // the band register serves only the top line while the head of the queue
  // is in a top line row, which keeps the wide select on two registers
  assign band_source_top = head_valid && head_top_row;

  assign top_load        = top_request && !band_valid && !bist_active;
  assign reference_load  = reference_request && !band_valid && !bist_active && !band_source_top;
  assign band_load       = top_load || reference_load;
  assign band_write_done = band_wr_valid && band_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid  <= 1'b0;
      band_copies <= 3'd0;
    end else if (band_load) begin
      band_valid  <= 1'b1;
      band_copies <= (band_source_top || !reference_last_row) ? 3'd0 : padded_rows;
    end else if (band_write_done) begin
      if (band_copies == 3'd0) begin
        band_valid <= 1'b0;
      end else begin
        band_copies <= band_copies - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (band_load) begin
      band_top     <= band_source_top;
      band_row_end <= reference_last_beat;
      if (band_source_top) begin
        band_data    <= {head_padded, top_half};
        band_bank    <= word_bank(top_word);
        band_address <= top_base + {5'd0, word_group(top_word)};
      end else begin
        band_data    <= {reference_padded, reference_half};
        band_bank    <= word_bank(reference_word);
        band_address <= reference_row_address + {5'd0, word_group(reference_word)};
      end
    end else if (band_write_done && band_copies != 3'd0) begin
      band_address <= band_address + 8'd5;
    end
  end

  // the memories belong to BIST while it runs
  assign band_wr_valid = band_valid && !bist_active;
  assign band_wr_bank  = band_bank;
  assign band_wr_addr  = band_address;
  assign band_wr_data  = band_data;

  // complete padded rows of the band's frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_rows_written <= 9'd0;
    end else if (band_release) begin
      ref_rows_written <= 9'd0;
    end else if (band_write_done && !band_top && band_row_end) begin
      ref_rows_written <= ref_rows_written + 9'd1;
    end
  end

  // format error
  logic current_mismatch;
  logic reference_mismatch;

  assign current_mismatch   = current_accept && (cur_tuser != accept_first || cur_tlast != accept_last_in_row);
  assign reference_mismatch = reference_accept
                           && (ref_tuser != (reference_beat == 5'd0 && reference_row == 9'd0)
                               || ref_tlast != reference_last_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_format_error <= 1'b0;
    end else if (drop || current_mismatch || reference_mismatch) begin
      status_format_error <= 1'b1;
    end else if (clear_request) begin
      status_format_error <= 1'b0;
    end
  end

endmodule
