module search_window #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        band_wr_valid,
  input  logic [1:0]                  band_wr_bank,
  input  logic [7:0]                  band_wr_addr,
  input  logic [255:0]                band_wr_data,
  output logic                        band_wr_ready,

  output logic [2:0]                  band_ce,
  output logic [2:0]                  band_we,
  output logic [23:0]                 band_addr,
  output logic [767:0]                band_wdata,
  input  logic [767:0]                band_rdata,

  input  logic                        window_read,
  input  logic                        window_down,
  input  logic                        window_turn,
  input  logic                        top_line_read,
  input  logic [7:0]                  read_base,
  input  logic [9:0]                  read_column,

  output logic [8*(LANES+7)*8-1:0]    window,
  output logic [63:0]                 top_line,
  output logic                        top_line_valid
);

  localparam int WIDTH = 2 * LANES + 7;
  localparam int USED = LANES + 7;

  // bank and column of a word of the row
  function automatic logic [4:0] word_place(input logic [3:0] word);
    case (word)
      4'd0:    word_place = {2'd0, 3'd0};
      4'd1:    word_place = {2'd1, 3'd0};
      4'd2:    word_place = {2'd2, 3'd0};
      4'd3:    word_place = {2'd0, 3'd1};
      4'd4:    word_place = {2'd1, 3'd1};
      4'd5:    word_place = {2'd2, 3'd1};
      4'd6:    word_place = {2'd0, 3'd2};
      4'd7:    word_place = {2'd1, 3'd2};
      4'd8:    word_place = {2'd2, 3'd2};
      4'd9:    word_place = {2'd0, 3'd3};
      4'd10:   word_place = {2'd1, 3'd3};
      4'd11:   word_place = {2'd2, 3'd3};
      4'd12:   word_place = {2'd0, 3'd4};
      4'd13:   word_place = {2'd1, 3'd4};
      4'd14:   word_place = {2'd2, 3'd4};
      default: word_place = {2'd0, 3'd0};
    endcase
  endfunction

  // words left of column 0 or right of word 14 hold only masked candidates,
  // so they are not read and their bank stays free for the intake
  logic [4:0] low_word;
  logic [4:0] high_word;
  logic       low_exists;
  logic       high_exists;
  logic [4:0] low_place;
  logic [4:0] high_place;
  logic [2:0] low_select;
  logic [2:0] high_select;
  logic [2:0] read_busy;
  logic [2:0][7:0] read_address;

  assign low_word    = read_column[9:5];
  assign high_word   = low_word + 5'd1;
  assign low_exists  = !low_word[4] && low_word[3:0] != 4'd15;
  assign high_exists = !high_word[4] && high_word[3:0] != 4'd15;
  assign low_place   = word_place(low_word[3:0]);
  assign high_place  = word_place(high_word[3:0]);

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      low_select[bank]   = low_place[4:3] == 2'(bank);
      high_select[bank]  = high_place[4:3] == 2'(bank);
      read_busy[bank]    = ((window_read || top_line_read) && low_exists && low_select[bank])
                        || (window_read && high_exists && high_select[bank]);
      read_address[bank] = read_base + {5'b00000, low_select[bank] ? low_place[2:0] : high_place[2:0]};
    end
  end

  // byte offsets are decoded one-hot before the data cycle, so the rotate is
  // two and-or levels (steps of four bytes, then of one) behind the bank select
  logic [7:0] coarse_select;
  logic [3:0] fine_select;

  always_comb begin
    for (int step = 0; step < 8; step++) begin
      coarse_select[step] = read_column[4:2] == 3'(step);
    end
    for (int step = 0; step < 4; step++) begin
      fine_select[step] = read_column[1:0] == 2'(step);
    end
  end

  // read stage
  logic [2:0]      read_busy_q;
  logic [2:0][7:0] read_address_q;
  logic            read_down_q;
  logic            read_up_q;
  logic            read_turn_q;
  logic            read_top_q;
  logic [7:0]      read_coarse_q;
  logic [3:0]      read_fine_q;
  logic [2:0]      read_low_q;
  logic [2:0]      read_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy_q <= '0;
      read_down_q <= 1'b0;
      read_up_q   <= 1'b0;
      read_turn_q <= 1'b0;
      read_top_q  <= 1'b0;
    end else begin
      read_busy_q <= read_busy;
      read_down_q <= window_read && window_down;
      read_up_q   <= window_read && !window_down;
      read_turn_q <= window_turn;
      read_top_q  <= top_line_read;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    read_coarse_q  <= coarse_select;
    read_fine_q    <= fine_select;
    read_low_q     <= low_select;
    read_high_q    <= high_select;
  end

  // memory ports, search reads first
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      logic write_here;
      write_here                  = band_wr_valid && band_wr_bank == 2'(bank) && !read_busy_q[bank];
      band_ce[bank]               = read_busy_q[bank] || write_here;
      band_we[bank]               = write_here;
      band_addr[bank*8 +: 8]      = read_busy_q[bank] ? read_address_q[bank] : band_wr_addr;
      band_wdata[bank*256 +: 256] = band_wr_data;
    end
  end

  always_comb begin
    case (band_wr_bank)
      2'd0:    band_wr_ready = !read_busy_q[0];
      2'd1:    band_wr_ready = !read_busy_q[1];
      2'd2:    band_wr_ready = !read_busy_q[2];
      default: band_wr_ready = 1'b0;
    endcase
  end

  // data stage. each window row has its own copy of the load controls to
  // keep their fan-out off the band read path
  logic [7:0] data_down_q;
  logic [7:0] data_up_q;
  logic [7:0] data_turn_q;
  logic       data_top_q;
  logic [7:0] data_coarse_q;
  logic [3:0] data_fine_q;
  logic [2:0] data_low_q;
  logic [2:0] data_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_down_q <= '0;
      data_up_q   <= '0;
      data_turn_q <= '0;
      data_top_q  <= 1'b0;
    end else begin
      data_down_q <= {8{read_down_q}};
      data_up_q   <= {8{read_up_q}};
      data_turn_q <= {8{read_turn_q}};
      data_top_q  <= read_top_q;
    end
  end

  always_ff @(posedge clk) begin
    data_coarse_q <= read_coarse_q;
    data_fine_q   <= read_fine_q;
    data_low_q    <= read_low_q;
    data_high_q   <= read_high_q;
  end

  // bank select
  logic [255:0]           low_data;
  logic [(WIDTH-1)*8-1:0] high_data;

  always_comb begin
    low_data  = '0;
    high_data = '0;
    for (int bank = 0; bank < 3; bank++) begin
      low_data  = low_data  | ({256{data_low_q[bank]}} & band_rdata[bank*256 +: 256]);
      high_data = high_data | ({(WIDTH-1)*8{data_high_q[bank]}} & band_rdata[bank*256 +: (WIDTH-1)*8]);
    end
  end

  // byte rotate
  logic [(WIDTH+31)*8-1:0] pair;
  logic [(WIDTH+3)*8-1:0]  coarse_row;
  logic [WIDTH*8-1:0]      new_row;

  assign pair = {high_data, low_data};

  always_comb begin
    coarse_row = '0;
    for (int step = 0; step < 8; step++) begin
      coarse_row = coarse_row | ({(WIDTH+3)*8{data_coarse_q[step]}} & pair[step*32 +: (WIDTH+3)*8]);
    end
    new_row = '0;
    for (int step = 0; step < 4; step++) begin
      new_row = new_row | ({WIDTH*8{data_fine_q[step]}} & coarse_row[step*8 +: WIDTH*8]);
    end
  end

  // window register
  logic [7:0][WIDTH*8-1:0] window_q;
  logic [7:0][WIDTH*8-1:0] below;
  logic [7:0][WIDTH*8-1:0] above;
  logic [7:0][WIDTH*8-1:0] shifted;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      below[row]   = (row == 7) ? new_row : window_q[(row+1)%8];
      above[row]   = (row == 0) ? new_row : window_q[(row+7)%8];
      shifted[row] = {window_q[row][WIDTH*8-1 -: LANES*8], window_q[row][LANES*8 +: USED*8]};
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      if (data_down_q[row] || data_up_q[row] || data_turn_q[row]) begin
        window_q[row] <= ({WIDTH*8{data_down_q[row]}} & below[row])
                       | ({WIDTH*8{data_up_q[row]}} & above[row])
                       | ({WIDTH*8{data_turn_q[row]}} & shifted[row]);
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      window[row*USED*8 +: USED*8] = window_q[row][0 +: USED*8];
    end
  end

  assign top_line       = new_row[63:0];
  assign top_line_valid = data_top_q;

endmodule
