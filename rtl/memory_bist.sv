module memory_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bist_start,

  output logic         bist_active,
  output logic         status_bist_running,
  output logic         bist_done,
  output logic [11:0]  bist_fail,
  output logic [131:0] bist_fail_address,

  output logic         bist_enable,
  output logic         bist_we,
  output logic         bist_ce_2048,
  output logic [10:0]  bist_addr_2048,
  output logic [38:0]  bist_wdata_2048,
  output logic         bist_ce_256,
  output logic [7:0]   bist_addr_256,
  output logic [255:0] bist_wdata_256,

  input  logic [155:0] frame_store_rdata,
  input  logic [511:0] accumulator_rdata,
  input  logic [767:0] band_rdata,
  input  logic [127:0] current_row_rdata
);

  localparam int MEMORIES = 12;

  // start crossing from tck, cleared by no reset
  logic start_sync;

  sync_2ff u_start_sync (
    .clk      (clk),
    .data_in  (bist_start),
    .data_out (start_sync)
  );

  // a start needs the synchronized bit seen at 0 since the last reset
  logic start_armed;
  logic start;
  logic running;

  assign start = start_sync && start_armed && !test_mode && !running;

  // march sequence state
  logic [2:0]  element;
  logic [10:0] address;
  logic        second;
  logic        issuing;
  logic        write;
  logic        value;
  logic        two_operations;
  logic        descending;
  logic        element_end;
  logic        last_operation;

  // elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  always_comb begin
    case (element)
      3'd0: begin
        write = 1'b1;
        value = 1'b0;
      end
      3'd1, 3'd3: begin
        write = second;
        value = second;
      end
      3'd2, 3'd4: begin
        write = second;
        value = !second;
      end
      default: begin
        write = 1'b0;
        value = 1'b0;
      end
    endcase
  end

  assign two_operations = element != 3'd0 && element != 3'd5;
  assign descending     = element == 3'd3 || element == 3'd4;
  assign element_end    = descending ? address == 11'd0 : address == 11'd2047;
  assign last_operation = element == 3'd5 && element_end;

  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      address <= 11'd0;
      second  <= 1'b0;
    end else if (issuing) begin
      if (two_operations && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (element_end) begin
          element <= element + 3'd1;
          address <= element == 3'd2 || element == 3'd3 ? 11'd2047 : 11'd0;
        end else if (descending) begin
          address <= address - 11'd1;
        end else begin
          address <= address + 11'd1;
        end
      end
    end
  end

  // the 256-word memories sit out addresses 256 and up
  logic short_active;

  assign short_active = address[10:8] == 3'd0;

  assign bist_enable         = running;
  assign bist_active         = running;
  assign status_bist_running = running;
  assign bist_we             = write;
  assign bist_ce_2048        = issuing;
  assign bist_addr_2048      = address;
  assign bist_wdata_2048     = {39{value}};
  assign bist_ce_256         = issuing && short_active;
  assign bist_addr_256       = address[7:0];
  assign bist_wdata_256      = {256{value}};

  // read check pipeline: read data one cycle after the read, reduce beside each
  // memory, compare, record
  logic                 check_long;
  logic                 check_short;
  logic                 check_value;
  logic [10:0]          check_address;
  logic                 compare_long;
  logic                 compare_short;
  logic                 compare_value;
  logic [10:0]          compare_address;
  logic [MEMORIES-1:0]  mismatch;
  logic [MEMORIES-1:0]  error;
  logic [10:0]          error_address;

  // solid data: each word is checked as all zeros or all ones, so the expected value
  // selects between two reductions instead of fanning out to every data bit
  logic [MEMORIES-1:0] all_zero;
  logic [MEMORIES-1:0] all_one;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      all_zero[i]     = frame_store_rdata[i*39 +: 39] == '0;
      all_one[i]      = &frame_store_rdata[i*39 +: 39];
      all_zero[4 + i] = accumulator_rdata[i*128 +: 128] == '0;
      all_one[4 + i]  = &accumulator_rdata[i*128 +: 128];
    end
    for (int i = 0; i < 3; i++) begin
      all_zero[8 + i] = band_rdata[i*256 +: 256] == '0;
      all_one[8 + i]  = &band_rdata[i*256 +: 256];
    end
    all_zero[11] = current_row_rdata == '0;
    all_one[11]  = &current_row_rdata;
  end

  // The reductions are registered next to their memories, because the read data of the east and
  // west banks cannot reach one compare within the read cycle.
  logic [MEMORIES-1:0] all_zero_q;
  logic [MEMORIES-1:0] all_one_q;

  always_ff @(posedge clk) begin
    all_zero_q      <= all_zero;
    all_one_q       <= all_one;
    check_value     <= value;
    check_address   <= address;
    compare_value   <= check_value;
    compare_address <= check_address;
    error_address   <= compare_address;
  end

  always_comb begin
    for (int i = 0; i < MEMORIES; i++) begin
      mismatch[i] = (i < 4 ? compare_long : compare_short) && !(compare_value ? all_one_q[i] : all_zero_q[i]);
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
      running     <= 1'b0;
      issuing     <= 1'b0;
      check_long  <= 1'b0;
      check_short <= 1'b0;
      compare_long <= 1'b0;
      compare_short <= 1'b0;
      error       <= '0;
      bist_done   <= 1'b0;
      bist_fail   <= '0;
    end else begin
      start_armed <= !start_sync;
      check_long  <= issuing && !write;
      check_short <= issuing && short_active && !write;
      compare_long  <= check_long;
      compare_short <= check_short;
      error       <= mismatch;

      if (start) begin
        running   <= 1'b1;
        issuing   <= 1'b1;
        bist_done <= 1'b0;
        bist_fail <= '0;
      end else begin
        if (issuing && last_operation) begin
          issuing <= 1'b0;
        end
        if (running && !issuing && !check_long && !check_short && !compare_long && !compare_short && error == '0) begin
          running   <= 1'b0;
          bist_done <= 1'b1;
        end
        bist_fail <= bist_fail | error;
      end
    end
  end

  // failing addresses, the 256-word memories keep eight bits
  logic [10:0] fail_address_long [4];
  logic [7:0]  fail_address_short [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n || start) begin
        fail_address_long[i] <= 11'd0;
      end else if (error[i] && !bist_fail[i]) begin
        fail_address_long[i] <= error_address;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (!rst_n || start) begin
        fail_address_short[i] <= 8'd0;
      end else if (error[4 + i] && !bist_fail[4 + i]) begin
        fail_address_short[i] <= error_address[7:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bist_fail_address[i*11 +: 11] = fail_address_long[i];
    end
    for (int i = 0; i < 8; i++) begin
      bist_fail_address[(4 + i)*11 +: 11] = {3'd0, fail_address_short[i]};
    end
  end

endmodule
