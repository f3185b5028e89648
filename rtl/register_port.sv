module register_port #(
  parameter int LANES = 4
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        snap_req,
  output logic        snap_done,
  output logic [8:0]  snap_width,
  output logic [8:0]  snap_height,
  output logic [5:0]  snap_refresh_column,
  output logic        snap_refresh_enable,
  output logic [7:0]  snap_strength,
  output logic        eos_request,
  output logic        clear_request,
  input  logic [2:0]  status_frames,
  input  logic        status_draining,
  input  logic        status_search_busy,
  input  logic        status_size_pending,
  input  logic        status_bist_running,
  input  logic        status_format_error,
  input  logic [15:0] perf_block_cycles,
  input  logic [15:0] perf_propagate_cycles
);

  localparam logic [7:0] ADDRESS_CAPABILITY     = 8'h00;
  localparam logic [7:0] ADDRESS_FRAME_SIZE     = 8'h04;
  localparam logic [7:0] ADDRESS_REFRESH        = 8'h08;
  localparam logic [7:0] ADDRESS_STRENGTH       = 8'h0C;
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h14;
  localparam logic [7:0] ADDRESS_PERF_BLOCK     = 8'h18;
  localparam logic [7:0] ADDRESS_PERF_PROPAGATE = 8'h1C;

  localparam logic [3:0] LANE_COUNT = 4'(LANES);

  // registers (reg_clk)
  logic [8:0]  frame_width;
  logic [8:0]  frame_height;
  logic [5:0]  refresh_column;
  logic        refresh_enable;
  logic [7:0]  strength;

  // handshakes
  logic        snapshot_request;
  logic        snapshot_request_sync;
  logic        snapshot_ack;
  logic        snapshot_ack_sync;
  logic        cross_request;
  logic        cross_request_sync;
  logic        cross_ack;
  logic        cross_ack_sync;
  logic [3:0]  cross_command;
  logic [15:0] status_holding;

  // synchronizers, never reset so that each side sees the true level of the other
  sync_2ff #(.WIDTH(2)) u_reg_sync (
    .clk      (reg_clk),
    .data_in  ({snapshot_request, cross_ack}),
    .data_out ({snapshot_request_sync, cross_ack_sync})
  );

  sync_2ff #(.WIDTH(2)) u_clk_sync (
    .clk      (clk),
    .data_in  ({snapshot_ack, cross_request}),
    .data_out ({snapshot_ack_sync, cross_request_sync})
  );

  // request decode
  logic        request_new;
  logic        config_write;
  logic        control_request;
  logic        status_read;
  logic        needs_cross;
  logic        frozen;
  logic        acknowledge;
  logic        cross_start;
  logic        snapshot_end;
  logic [24:0] direct_value;
  logic [24:0] read_value;
  logic [24:0] read_data;
  logic        acknowledged;

  assign request_new = reg_req && !acknowledged && !cross_request;

  assign config_write = reg_write && (reg_addr == ADDRESS_FRAME_SIZE || reg_addr == ADDRESS_REFRESH
                                      || reg_addr == ADDRESS_STRENGTH);

  assign control_request = reg_write && reg_addr == ADDRESS_CONTROL && reg_wdata[1:0] != 2'b00;

  assign status_read = !reg_write && (reg_addr == ADDRESS_STATUS || reg_addr == ADDRESS_PERF_BLOCK
                                      || reg_addr == ADDRESS_PERF_PROPAGATE);

  assign needs_cross = control_request || status_read;

  // configuration writes wait while the clk domain takes a snapshot
  assign frozen = snapshot_request_sync || snapshot_ack;

  assign acknowledge = (request_new && !needs_cross && !(config_write && frozen))
                    || (cross_request && cross_ack_sync);

  // a new crossing starts only once the previous one has returned to zero
  assign cross_start = request_new && needs_cross && !cross_ack_sync;

  assign snapshot_end = !snapshot_request_sync && snapshot_ack;

  always_comb begin
    case (reg_addr)
      ADDRESS_CAPABILITY: direct_value = {9'd0, 8'd1, 4'd0, LANE_COUNT};
      ADDRESS_FRAME_SIZE: direct_value = {frame_height, 7'd0, frame_width};
      ADDRESS_REFRESH:    direct_value = {16'd0, refresh_enable, 2'd0, refresh_column};
      ADDRESS_STRENGTH:   direct_value = {17'd0, strength};
      default:            direct_value = 25'd0;
    endcase
  end

  assign read_value = cross_request ? {9'd0, status_holding} : direct_value;

  // refresh column after a snapshot, wrapping at ceil(W/8)
  logic [6:0] width_blocks;
  logic [6:0] column_incremented;
  logic [5:0] column_advanced;

  logic [8:0] width_clamped;

  assign width_clamped      = frame_width < 9'd8 ? 9'd8 : (frame_width > 9'd480 ? 9'd480 : frame_width);
  assign width_blocks       = 7'(({1'b0, width_clamped} + 10'd7) >> 3);
  assign column_incremented = {1'b0, refresh_column} + 7'd1;
  assign column_advanced    = column_incremented >= width_blocks ? 6'd0 : column_incremented[5:0];

  // reg side control
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      acknowledged  <= 1'b0;
      cross_request <= 1'b0;
      snapshot_ack  <= 1'b0;
    end else begin
      acknowledged <= acknowledge;

      if (cross_start) begin
        cross_request <= 1'b1;
      end else if (cross_ack_sync) begin
        cross_request <= 1'b0;
      end

      snapshot_ack <= snapshot_request_sync;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (cross_start) begin
      cross_command <= {reg_addr[3:2], reg_wdata[1:0]};
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && acknowledge && !reg_write) begin
      read_data <= read_value;
    end else begin
      read_data <= 25'd0;
    end
  end

  // the reset takes the acknowledge away at once, not at the next reg_clk edge
  assign reg_ack   = acknowledged && reg_rst_n;
  assign reg_rdata = {7'd0, read_data & {25{reg_rst_n}}};

  // registers
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      frame_width    <= 9'd480;
      frame_height   <= 9'd270;
      refresh_column <= 6'd0;
      refresh_enable <= 1'b0;
      strength       <= 8'h20;
    end else if (request_new && config_write && !frozen) begin
      case (reg_addr)
        ADDRESS_FRAME_SIZE: begin
          frame_width  <= reg_wdata[8:0];
          frame_height <= reg_wdata[24:16];
        end
        ADDRESS_REFRESH: begin
          refresh_column <= reg_wdata[5:0];
          refresh_enable <= reg_wdata[8];
        end
        default: begin
          strength <= reg_wdata[7:0];
        end
      endcase
    end else if (snapshot_end) begin
      refresh_column <= column_advanced;
    end
  end

  // snapshot request (clk)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
      snap_done        <= 1'b0;
    end else begin
      snap_done <= snapshot_request && snapshot_ack_sync;

      if (snapshot_request && snapshot_ack_sync) begin
        snapshot_request <= 1'b0;
      end else if (snap_req && !snapshot_ack_sync) begin
        snapshot_request <= 1'b1;
      end
    end
  end

  // configuration is frozen on the reg side while the ack is high
  always_ff @(posedge clk) begin
    if (snapshot_request && snapshot_ack_sync) begin
      snap_width          <= frame_width;
      snap_height         <= frame_height;
      snap_refresh_column <= refresh_column;
      snap_refresh_enable <= refresh_enable;
      snap_strength       <= strength;
    end
  end

  // control and status crossing (clk)
  logic cross_take;

  assign cross_take = cross_request_sync && !cross_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_ack     <= 1'b0;
      eos_request   <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      eos_request   <= cross_take && cross_command[3:2] == 2'b00 && cross_command[0];
      clear_request <= cross_take && cross_command[3:2] == 2'b00 && cross_command[1];

      if (cross_take) begin
        cross_ack <= 1'b1;
      end else if (!cross_request_sync) begin
        cross_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cross_take) begin
      case (cross_command[3:2])
        2'b01: begin
          status_holding <= {7'd0, status_format_error, 1'b0, status_bist_running, status_size_pending,
                             status_search_busy, status_draining, status_frames};
        end
        2'b10: begin
          status_holding <= perf_block_cycles;
        end
        default: begin
          status_holding <= perf_propagate_cycles;
        end
      endcase
    end
  end

endmodule
