module lookahead #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] cur_tdata,
  input  logic         cur_tvalid,
  output logic         cur_tready,
  input  logic         cur_tlast,
  input  logic         cur_tuser,

  input  logic [127:0] ref_tdata,
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic         ref_tlast,
  input  logic         ref_tuser,

  output logic [31:0]  out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic [3:0] clk_group;
  logic       reg_clock;
  logic       rst_sync_n;
  logic       reg_rst_sync_n;

  clock_control u_clock_control (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_group      (clk_group),
    .reg_clock      (reg_clock),
    .rst_sync_n     (rst_sync_n),
    .reg_rst_sync_n (reg_rst_sync_n)
  );

  // Every clk flop is written on group 0. The layout splits the flops into
  // the four stagger groups by location and stitches the chains.
  assign scan_out = '0;

  // register port
  logic        snap_req;
  logic        snap_done;
  logic [8:0]  snap_width;
  logic [8:0]  snap_height;
  logic [5:0]  snap_refresh_column;
  logic        snap_refresh_enable;
  logic [7:0]  snap_strength;
  logic        eos_request;
  logic        clear_request;
  logic [2:0]  status_frames;
  logic        status_draining;
  logic        status_search_busy;
  logic        status_size_pending;
  logic        status_bist_running;
  logic        status_format_error;
  logic [15:0] perf_block_cycles;
  logic [15:0] perf_propagate_cycles;
  logic        port_ack;

  register_port #(
    .LANES (LANES)
  ) u_register_port (
    .reg_clk               (reg_clock),
    .reg_rst_n             (reg_rst_sync_n),
    .reg_req               (reg_req),
    .reg_ack               (port_ack),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .clk                   (clk_group[0]),
    .rst_n                 (rst_sync_n),
    .snap_req              (snap_req),
    .snap_done             (snap_done),
    .snap_width            (snap_width),
    .snap_height           (snap_height),
    .snap_refresh_column   (snap_refresh_column),
    .snap_refresh_enable   (snap_refresh_enable),
    .snap_strength         (snap_strength),
    .eos_request           (eos_request),
    .clear_request         (clear_request),
    .status_frames         (status_frames),
    .status_draining       (status_draining),
    .status_search_busy    (status_search_busy),
    .status_size_pending   (status_size_pending),
    .status_bist_running   (status_bist_running),
    .status_format_error   (status_format_error),
    .perf_block_cycles     (perf_block_cycles),
    .perf_propagate_cycles (perf_propagate_cycles)
  );

  // no transfer is acknowledged while the port is in reset
  assign reg_ack = port_ack && reg_rst_sync_n;

  // intake
  logic         bist_active;
  logic         window_empty;
  logic         frame_start_allowed;
  logic         record_valid;
  logic [5:0]   record_width_blocks;
  logic [5:0]   record_height_blocks;
  logic         record_refresh_enable;
  logic [5:0]   record_refresh_column;
  logic [7:0]   record_strength;
  logic         band_wr_valid;
  logic [1:0]   band_wr_bank;
  logic [7:0]   band_wr_addr;
  logic [255:0] band_wr_data;
  logic         band_wr_ready;
  logic         cur_wr_valid;
  logic [7:0]   cur_wr_addr;
  logic [127:0] cur_wr_data;
  logic         cur_wr_ready;
  logic         next_frame_valid;
  logic [5:0]   next_frame_width_blocks;
  logic [5:0]   next_frame_height_blocks;
  logic         next_frame_refresh_enable;
  logic [5:0]   next_frame_refresh_column;
  logic         next_frame_clamp_enable;
  logic [5:0]   next_frame_clamp_column;
  logic         search_frame_start;
  logic [8:0]   ref_rows_written;
  logic         cur_block_row_ready;
  logic         cur_rows_release;
  logic         band_release;
  logic [5:0]   search_block_row;
  logic         search_active;
  logic         intake_cur_tready;
  logic         intake_ref_tready;

  intake u_intake (
    .clk                       (clk_group[0]),
    .rst_n                     (rst_sync_n),
    .cur_tdata                 (cur_tdata),
    .cur_tvalid                (cur_tvalid),
    .cur_tready                (intake_cur_tready),
    .cur_tlast                 (cur_tlast),
    .cur_tuser                 (cur_tuser),
    .ref_tdata                 (ref_tdata),
    .ref_tvalid                (ref_tvalid),
    .ref_tready                (intake_ref_tready),
    .ref_tlast                 (ref_tlast),
    .ref_tuser                 (ref_tuser),
    .snap_req                  (snap_req),
    .snap_done                 (snap_done),
    .snap_width                (snap_width),
    .snap_height               (snap_height),
    .snap_refresh_column       (snap_refresh_column),
    .snap_refresh_enable       (snap_refresh_enable),
    .snap_strength             (snap_strength),
    .eos_request               (eos_request),
    .clear_request             (clear_request),
    .record_valid              (record_valid),
    .record_width_blocks       (record_width_blocks),
    .record_height_blocks      (record_height_blocks),
    .record_refresh_enable     (record_refresh_enable),
    .record_refresh_column     (record_refresh_column),
    .record_strength           (record_strength),
    .window_empty              (window_empty),
    .frame_start_allowed       (frame_start_allowed),
    .bist_active               (bist_active),
    .band_wr_valid             (band_wr_valid),
    .band_wr_bank              (band_wr_bank),
    .band_wr_addr              (band_wr_addr),
    .band_wr_data              (band_wr_data),
    .band_wr_ready             (band_wr_ready),
    .cur_wr_valid              (cur_wr_valid),
    .cur_wr_addr               (cur_wr_addr),
    .cur_wr_data               (cur_wr_data),
    .cur_wr_ready              (cur_wr_ready),
    .next_frame_valid          (next_frame_valid),
    .next_frame_width_blocks   (next_frame_width_blocks),
    .next_frame_height_blocks  (next_frame_height_blocks),
    .next_frame_refresh_enable (next_frame_refresh_enable),
    .next_frame_refresh_column (next_frame_refresh_column),
    .next_frame_clamp_enable   (next_frame_clamp_enable),
    .next_frame_clamp_column   (next_frame_clamp_column),
    .search_frame_start        (search_frame_start),
    .ref_rows_written          (ref_rows_written),
    .cur_block_row_ready       (cur_block_row_ready),
    .cur_rows_release          (cur_rows_release),
    .band_release              (band_release),
    .search_block_row          (search_block_row),
    .search_active             (search_active),
    .status_size_pending       (status_size_pending),
    .status_format_error       (status_format_error)
  );

  // no beat is taken while the clk domain is in reset
  assign cur_tready = intake_cur_tready && rst_sync_n;
  assign ref_tready = intake_ref_tready && rst_sync_n;

  // search window and current block
  logic [2:0]                    band_ce;
  logic [2:0]                    band_we;
  logic [23:0]                   band_addr;
  logic [767:0]                  band_wdata;
  logic [767:0]                  band_rdata;
  logic                          window_read;
  logic                          window_down;
  logic                          window_turn;
  logic                          top_line_read;
  logic [7:0]                    read_base;
  logic [9:0]                    read_column;
  logic [8*(LANES+7)*8-1:0]      window;
  logic [63:0]                   top_line;
  logic                          top_line_valid;

  search_window #(
    .LANES (LANES)
  ) u_search_window (
    .clk            (clk_group[0]),
    .rst_n          (rst_sync_n),
    .band_wr_valid  (band_wr_valid),
    .band_wr_bank   (band_wr_bank),
    .band_wr_addr   (band_wr_addr),
    .band_wr_data   (band_wr_data),
    .band_wr_ready  (band_wr_ready),
    .band_ce        (band_ce),
    .band_we        (band_we),
    .band_addr      (band_addr),
    .band_wdata     (band_wdata),
    .band_rdata     (band_rdata),
    .window_read    (window_read),
    .window_down    (window_down),
    .window_turn    (window_turn),
    .top_line_read  (top_line_read),
    .read_base      (read_base),
    .read_column    (read_column),
    .window         (window),
    .top_line       (top_line),
    .top_line_valid (top_line_valid)
  );

  logic         cur_ce;
  logic         cur_we;
  logic [7:0]   cur_addr;
  logic [127:0] cur_wdata;
  logic [127:0] cur_rdata;
  logic         block_load;
  logic [5:0]   block_column;
  logic         top_available;
  logic         left_available;
  logic [511:0] block_pixels;
  logic         block_loaded;
  logic [12:0]  block_intra_cost;

  current_block u_current_block (
    .clk              (clk_group[0]),
    .rst_n            (rst_sync_n),
    .cur_wr_valid     (cur_wr_valid),
    .cur_wr_addr      (cur_wr_addr),
    .cur_wr_data      (cur_wr_data),
    .cur_wr_ready     (cur_wr_ready),
    .cur_ce           (cur_ce),
    .cur_we           (cur_we),
    .cur_addr         (cur_addr),
    .cur_wdata        (cur_wdata),
    .cur_rdata        (cur_rdata),
    .block_load       (block_load),
    .block_column     (block_column),
    .top_available    (top_available),
    .left_available   (left_available),
    .top_line         (top_line),
    .top_line_valid   (top_line_valid),
    .block_pixels     (block_pixels),
    .block_loaded     (block_loaded),
    .block_intra_cost (block_intra_cost)
  );

  // search control with the cost lanes
  logic         search_frame_req;
  logic         search_frame_grant;
  logic         fs_wr_valid;
  logic [10:0]  fs_wr_index;
  logic [38:0]  fs_wr_data;
  logic         fs_wr_ready;
  logic         search_frame_done;

  search_control #(
    .LANES (LANES)
  ) u_search_control (
    .clk                       (clk_group[0]),
    .rst_n                     (rst_sync_n),
    .bist_active               (bist_active),
    .clear_request             (clear_request),
    .next_frame_valid          (next_frame_valid),
    .next_frame_width_blocks   (next_frame_width_blocks),
    .next_frame_height_blocks  (next_frame_height_blocks),
    .next_frame_refresh_enable (next_frame_refresh_enable),
    .next_frame_refresh_column (next_frame_refresh_column),
    .next_frame_clamp_enable   (next_frame_clamp_enable),
    .next_frame_clamp_column   (next_frame_clamp_column),
    .search_frame_start        (search_frame_start),
    .ref_rows_written          (ref_rows_written),
    .cur_block_row_ready       (cur_block_row_ready),
    .cur_rows_release          (cur_rows_release),
    .band_release              (band_release),
    .search_block_row          (search_block_row),
    .search_active             (search_active),
    .search_frame_req          (search_frame_req),
    .search_frame_grant        (search_frame_grant),
    .fs_wr_valid               (fs_wr_valid),
    .fs_wr_index               (fs_wr_index),
    .fs_wr_data                (fs_wr_data),
    .fs_wr_ready               (fs_wr_ready),
    .search_frame_done         (search_frame_done),
    .status_search_busy        (status_search_busy),
    .perf_block_cycles         (perf_block_cycles),
    .window_read               (window_read),
    .window_down               (window_down),
    .window_turn               (window_turn),
    .top_line_read             (top_line_read),
    .read_base                 (read_base),
    .read_column               (read_column),
    .window                    (window),
    .block_load                (block_load),
    .block_column              (block_column),
    .top_available             (top_available),
    .left_available            (left_available),
    .block_pixels              (block_pixels),
    .block_loaded              (block_loaded),
    .block_intra_cost          (block_intra_cost)
  );

  // propagation and output
  logic [3:0]   fs_ce;
  logic [3:0]   fs_we;
  logic [43:0]  fs_addr;
  logic [155:0] fs_wdata;
  logic [155:0] fs_rdata;
  logic [3:0]   acc_ce;
  logic [3:0]   acc_we;
  logic [31:0]  acc_addr;
  logic [511:0] acc_wdata;
  logic [511:0] acc_rdata;
  logic         stream_start;
  logic [5:0]   stream_width_blocks;
  logic [5:0]   stream_height_blocks;
  logic [7:0]   stream_strength;
  logic         stream_read;
  logic [10:0]  stream_read_block;
  logic         stream_reading;
  logic         stream_idle;
  logic         stream_read_blocked;
  logic [12:0]  stream_intra;
  logic [127:0] stream_word;

  propagate u_propagate (
    .clk                   (clk_group[0]),
    .rst_n                 (rst_sync_n),
    .record_valid          (record_valid),
    .record_width_blocks   (record_width_blocks),
    .record_height_blocks  (record_height_blocks),
    .record_refresh_enable (record_refresh_enable),
    .record_refresh_column (record_refresh_column),
    .record_strength       (record_strength),
    .window_empty          (window_empty),
    .frame_start_allowed   (frame_start_allowed),
    .bist_active           (bist_active),
    .eos_request           (eos_request),
    .clear_request         (clear_request),
    .status_frames         (status_frames),
    .status_draining       (status_draining),
    .perf_propagate_cycles (perf_propagate_cycles),
    .search_frame_req      (search_frame_req),
    .search_frame_grant    (search_frame_grant),
    .fs_wr_valid           (fs_wr_valid),
    .fs_wr_index           (fs_wr_index),
    .fs_wr_data            (fs_wr_data),
    .fs_wr_ready           (fs_wr_ready),
    .search_frame_done     (search_frame_done),
    .stream_start          (stream_start),
    .stream_width_blocks   (stream_width_blocks),
    .stream_height_blocks  (stream_height_blocks),
    .stream_strength       (stream_strength),
    .stream_read           (stream_read),
    .stream_read_block     (stream_read_block),
    .stream_reading        (stream_reading),
    .stream_idle           (stream_idle),
    .stream_read_blocked   (stream_read_blocked),
    .stream_intra          (stream_intra),
    .stream_word           (stream_word),
    .fs_ce                 (fs_ce),
    .fs_we                 (fs_we),
    .fs_addr               (fs_addr),
    .fs_wdata              (fs_wdata),
    .fs_rdata              (fs_rdata),
    .acc_ce                (acc_ce),
    .acc_we                (acc_we),
    .acc_addr              (acc_addr),
    .acc_wdata             (acc_wdata),
    .acc_rdata             (acc_rdata)
  );

  logic        output_tvalid;

  qp_output u_qp_output (
    .clk                  (clk_group[0]),
    .rst_n                (rst_sync_n),
    .stream_start         (stream_start),
    .stream_width_blocks  (stream_width_blocks),
    .stream_height_blocks (stream_height_blocks),
    .stream_strength      (stream_strength),
    .stream_read          (stream_read),
    .stream_read_block    (stream_read_block),
    .stream_reading       (stream_reading),
    .stream_idle          (stream_idle),
    .stream_read_blocked  (stream_read_blocked),
    .stream_intra         (stream_intra),
    .stream_word          (stream_word),
    .out_tdata            (out_tdata),
    .out_tvalid           (output_tvalid),
    .out_tready           (out_tready),
    .out_tlast            (out_tlast)
  );

  // no beat is offered while the clk domain is in reset
  assign out_tvalid = output_tvalid && rst_sync_n;

  // memory bist and test access port
  logic         bist_start;
  logic         bist_done;
  logic [11:0]  bist_fail;
  logic [131:0] bist_fail_address;
  logic         bist_enable;
  logic         bist_we;
  logic         bist_ce_2048;
  logic [10:0]  bist_addr_2048;
  logic [38:0]  bist_wdata_2048;
  logic         bist_ce_256;
  logic [7:0]   bist_addr_256;
  logic [255:0] bist_wdata_256;

  memory_bist u_memory_bist (
    .clk                 (clk_group[0]),
    .rst_n               (rst_sync_n),
    .test_mode           (test_mode),
    .bist_start          (bist_start),
    .bist_active         (bist_active),
    .status_bist_running (status_bist_running),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_fail_address   (bist_fail_address),
    .bist_enable         (bist_enable),
    .bist_we             (bist_we),
    .bist_ce_2048        (bist_ce_2048),
    .bist_addr_2048      (bist_addr_2048),
    .bist_wdata_2048     (bist_wdata_2048),
    .bist_ce_256         (bist_ce_256),
    .bist_addr_256       (bist_addr_256),
    .bist_wdata_256      (bist_wdata_256),
    .frame_store_rdata   (fs_rdata),
    .accumulator_rdata   (acc_rdata),
    .band_rdata          (band_rdata),
    .current_row_rdata   (cur_rdata)
  );

  tap_controller u_tap_controller (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_address (bist_fail_address)
  );

  // frame stores
  sram_2048x39 u_frame_store_0 (
    .clk         (clk_group[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_ce     (bist_ce_2048),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr_2048),
    .bist_wdata  (bist_wdata_2048),
    .ce          (fs_ce[0]),
    .we          (fs_we[0]),
    .addr        (fs_addr[0*11 +: 11]),
    .wdata       (fs_wdata[0*39 +: 39]),
    .rdata       (fs_rdata[0*39 +: 39])
  );

  sram_2048x39 u_frame_store_1 (
    .clk         (clk_group[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_ce     (bist_ce_2048),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr_2048),
    .bist_wdata  (bist_wdata_2048),
    .ce          (fs_ce[1]),
    .we          (fs_we[1]),
    .addr        (fs_addr[1*11 +: 11]),
    .wdata       (fs_wdata[1*39 +: 39]),
    .rdata       (fs_rdata[1*39 +: 39])
  );

  sram_2048x39 u_frame_store_2 (
    .clk         (clk_group[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_ce     (bist_ce_2048),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr_2048),
    .bist_wdata  (bist_wdata_2048),
    .ce          (fs_ce[2]),
    .we          (fs_we[2]),
    .addr        (fs_addr[2*11 +: 11]),
    .wdata       (fs_wdata[2*39 +: 39]),
    .rdata       (fs_rdata[2*39 +: 39])
  );

  sram_2048x39 u_frame_store_3 (
    .clk         (clk_group[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_ce     (bist_ce_2048),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr_2048),
    .bist_wdata  (bist_wdata_2048),
    .ce          (fs_ce[3]),
    .we          (fs_we[3]),
    .addr        (fs_addr[3*11 +: 11]),
    .wdata       (fs_wdata[3*39 +: 39]),
    .rdata       (fs_rdata[3*39 +: 39])
  );

  // accumulators
  sram_256x128 u_accumulator_0 (
    .clk         (clk_group[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr_256),
    .bist_wdata  (bist_wdata_256[127:0]),
    .ce          (acc_ce[0]),
    .we          (acc_we[0]),
    .addr        (acc_addr[0*8 +: 8]),
    .wdata       (acc_wdata[0*128 +: 128]),
    .rdata       (acc_rdata[0*128 +: 128])
  );

  sram_256x128 u_accumulator_1 (
    .clk         (clk_group[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr_256),
    .bist_wdata  (bist_wdata_256[127:0]),
    .ce          (acc_ce[1]),
    .we          (acc_we[1]),
    .addr        (acc_addr[1*8 +: 8]),
    .wdata       (acc_wdata[1*128 +: 128]),
    .rdata       (acc_rdata[1*128 +: 128])
  );

  sram_256x128 u_accumulator_2 (
    .clk         (clk_group[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr_256),
    .bist_wdata  (bist_wdata_256[127:0]),
    .ce          (acc_ce[2]),
    .we          (acc_we[2]),
    .addr        (acc_addr[2*8 +: 8]),
    .wdata       (acc_wdata[2*128 +: 128]),
    .rdata       (acc_rdata[2*128 +: 128])
  );

  sram_256x128 u_accumulator_3 (
    .clk         (clk_group[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr_256),
    .bist_wdata  (bist_wdata_256[127:0]),
    .ce          (acc_ce[3]),
    .we          (acc_we[3]),
    .addr        (acc_addr[3*8 +: 8]),
    .wdata       (acc_wdata[3*128 +: 128]),
    .rdata       (acc_rdata[3*128 +: 128])
  );

  // reference band
  sram_256x256 u_band_0 (
    .clk         (clk_group[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr_256),
    .bist_wdata  (bist_wdata_256),
    .ce          (band_ce[0]),
    .we          (band_we[0]),
    .addr        (band_addr[0*8 +: 8]),
    .wdata       (band_wdata[0*256 +: 256]),
    .rdata       (band_rdata[0*256 +: 256])
  );

  sram_256x256 u_band_1 (
    .clk         (clk_group[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr_256),
    .bist_wdata  (bist_wdata_256),
    .ce          (band_ce[1]),
    .we          (band_we[1]),
    .addr        (band_addr[1*8 +: 8]),
    .wdata       (band_wdata[1*256 +: 256]),
    .rdata       (band_rdata[1*256 +: 256])
  );

  sram_256x256 u_band_2 (
    .clk         (clk_group[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr_256),
    .bist_wdata  (bist_wdata_256),
    .ce          (band_ce[2]),
    .we          (band_we[2]),
    .addr        (band_addr[2*8 +: 8]),
    .wdata       (band_wdata[2*256 +: 256]),
    .rdata       (band_rdata[2*256 +: 256])
  );

  // current block row
  sram_256x128 u_current_row (
    .clk         (clk_group[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_ce     (bist_ce_256),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr_256),
    .bist_wdata  (bist_wdata_256[127:0]),
    .ce          (cur_ce),
    .we          (cur_we),
    .addr        (cur_addr),
    .wdata       (cur_wdata),
    .rdata       (cur_rdata)
  );

endmodule
