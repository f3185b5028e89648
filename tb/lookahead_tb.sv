module lookahead_tb;

  localparam int SCRIPT_DEPTH = 1024;
  localparam int PIXEL_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 2048;
  localparam int STALL_DEPTH = 64;

  // registers
  localparam logic [7:0] CAPABILITY = 8'h00;
  localparam logic [7:0] FRAME_SIZE = 8'h04;
  localparam logic [7:0] CONTROL = 8'h10;
  localparam logic [7:0] STATUS = 8'h14;
  localparam logic [7:0] PERF_BLOCK = 8'h18;
  localparam logic [7:0] PERF_PROPAGATE = 8'h1C;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h010E_01E0;
  localparam logic [31:0] STATUS_IDLE_MASK = 32'h0000_015F;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_FRAME = 8'h03;
  localparam logic [7:0] OP_WAIT_STARTED = 8'h04;
  localparam logic [7:0] OP_WAIT_OUTPUT = 8'h06;
  localparam logic [7:0] OP_CYCLES = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_GAPS = 8'h09;
  localparam logic [7:0] OP_READY = 8'h0A;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h0B;
  localparam logic [7:0] OP_WAIT_CURRENT = 8'h0C;
  localparam logic [7:0] OP_MIDPASS = 8'h0D;
  localparam logic [7:0] OP_FIGURES = 8'h0E;
  localparam logic [7:0] OP_SWEEP = 8'h0F;
  localparam logic [7:0] OP_TAP_RESET = 8'h10;
  localparam logic [7:0] OP_BURST = 8'h11;

  // instructions
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] BIST_CONTROL = 4'b0010;
  localparam logic [3:0] BIST_STATUS = 4'b0011;
  localparam int STATUS_BITS = 145;

  // March C- takes ten accesses to each of 2,048 words
  localparam int BIST_ACCESSES = 10 * 2048;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] cur_tdata = '0;
  logic cur_tvalid = 1'b0;
  logic cur_tuser = 1'b0;
  logic cur_tlast = 1'b0;
  wire cur_tready;
  logic [127:0] ref_tdata = '0;
  logic ref_tvalid = 1'b0;
  logic ref_tuser = 1'b0;
  logic ref_tlast = 1'b0;
  wire ref_tready;
  wire [31:0] out_tdata;
  wire out_tvalid;
  wire out_tlast;
  logic out_tready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  lookahead dut (
    .clk(clk),
    .rst_n(rst_n),
    .cur_tdata(cur_tdata),
    .cur_tvalid(cur_tvalid),
    .cur_tready(cur_tready),
    .cur_tuser(cur_tuser),
    .cur_tlast(cur_tlast),
    .ref_tdata(ref_tdata),
    .ref_tvalid(ref_tvalid),
    .ref_tready(ref_tready),
    .ref_tuser(ref_tuser),
    .ref_tlast(ref_tlast),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tlast(out_tlast),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [127:0] script [SCRIPT_DEPTH];
  logic [127:0] pixels [PIXEL_DEPTH];
  logic [35:0] expected [EXPECT_DEPTH];
  logic [63:0] stalls [STALL_DEPTH];
  string case_name = "";

  // run state
  string test_name;
  int errors = 0;
  int max_errors = 1;
  longint unsigned cycle = 0;
  bit stream_abort = 1'b0;
  bit sink_enable = 1'b0;
  bit reg_abort = 1'b0;
  bit tck_running = 1'b0;
  bit powered_up = 1'b0;
  bit cur_tvalid_force = 1'b0;
  real func_period_ns = 0.943;
  real shift_period_ns = 2.5;
  real clk_low_ns = 0.471;
  real clk_high_ns = 0.472;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.1f ns [%s] %s", $realtime, case_name, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic set_clock_period(input real period_ns);
    longint unsigned period_ps;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    clk_high_ns = real'((period_ps + 1) / 2) / 1000.0;
    clk_low_ns = real'(period_ps / 2) / 1000.0;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", func_period_ns));
    void'($value$plusargs("shift_period_ns=%f", shift_period_ns));
    set_clock_period(func_period_ns);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // tck stops low when tck_running falls
  initial begin
    forever begin
      #10;
      if (tck_running || tck) tck = ~tck;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // watchdog at about three times the run's length with four lanes
  initial begin
    string name;
    longint unsigned limit_us;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    case (name)
      "workload": limit_us = 600;
      "shift": limit_us = 60;
      "resets": limit_us = 400;
      "bist": limit_us = 250;
      "bist_fault": limit_us = 150;
      "stall": limit_us = 1300;
      "tall": limit_us = 300;
      "edges": limit_us = 450;
      "flat": limit_us = 150;
      "sequences": limit_us = 150;
      "midwrite": limit_us = 200;
      "saturate": limit_us = 450;
      default: limit_us = 100;
    endcase
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    $display("ERROR %0.1f ns watchdog expired", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // stream sources
  typedef struct packed {
    logic [31:0] offset;
    logic [15:0] width;
    logic [15:0] height;
    logic [7:0] flags;
  } frame_t;

  int gap_percent [2] = '{0, 0};

  // The first frame of a case finds the engine empty, so every row of its first block row has a free place
  // and cur_tready must stay high through it.
  bit intake_empty_frame = 1'b0;

  for (genvar s = 0; s < 2; s++) begin : stream
    frame_t queue [$];
    frame_t active;
    bit busy = 1'b0;
    bit junk = 1'b0;
    int row = 0;
    int beat = 0;
    int per_row = 1;
    int accepted = 0;
    int queued = 0;
    int started = 0;
    logic valid_next = 1'b0;
    logic [127:0] data_next = '0;
    logic user_next = 1'b0;
    logic last_next = 1'b0;
    wire ready = (s == 0) ? cur_tready : ref_tready;
    wire valid = (s == 0) ? cur_tvalid : ref_tvalid;
    bit timing_row = 1'b0;
    longint unsigned row_start_cycle = 0;

    always @(posedge clk) begin
      if (stream_abort) begin
        queue.delete();
        busy = 1'b0;
        junk = 1'b0;
        valid_next = 1'b0;
        timing_row = 1'b0;
        accepted = 0;
        queued = 0;
        started = 0;
      end else begin
        if (valid && ready) begin
          accepted++;
          valid_next = 1'b0;
          if (junk) begin
            junk = 1'b0;
          end else begin
            if (row == 0 && beat == 0) begin
              started++;
              if (s == 0) begin
                timing_row = intake_empty_frame && gap_percent[0] == 0 && active.flags == '0;
                intake_empty_frame = 1'b0;
                row_start_cycle = cycle;
              end
            end
            beat++;
            if (beat == per_row) begin
              beat = 0;
              row++;

              // one beat a cycle through the first block row
              if (timing_row && (row == 8 || row == int'(active.height))) begin
                timing_row = 1'b0;
                if (gap_percent[0] == 0 && int'(cycle - row_start_cycle) + 1 > row * per_row) begin
                  fail($sformatf("the current stream took %0d cycles for the %0d beats of a first block row",
                                 cycle - row_start_cycle + 1, row * per_row));
                end
              end
            end
            if (row == int'(active.height)) busy = 1'b0;
          end
        end
        if (!valid_next) begin
          if (!busy && queue.size() != 0) begin
            active = queue.pop_front();
            busy = 1'b1;
            row = 0;
            beat = 0;
            per_row = (int'(active.width) + 15) / 16;
            junk = (s == 0) && active.flags[0];
          end
          if (busy && !(gap_percent[s] != 0 && $urandom_range(99) < gap_percent[s])) begin
            valid_next = 1'b1;
            if (junk) begin
              data_next = pixels[active.offset];
              user_next = 1'b0;
              last_next = 1'b0;
            end else begin
              data_next = pixels[int'(active.offset) + row * per_row + beat];
              user_next = (row == 0 && beat == 0);
              last_next = (beat == per_row - 1);
              if (s == 0 && active.flags[1] && row == 0 && beat == 0) last_next = !last_next;
              if (s == 0 && active.flags[2] && row == 1 && beat == 0) user_next = 1'b1;
            end
          end
        end
      end
    end

    // inputs change away from the sampling edge
    always @(negedge clk) begin
      if (s == 0) begin
        cur_tvalid <= valid_next || cur_tvalid_force;
        cur_tdata <= data_next;
        cur_tuser <= user_next;
        cur_tlast <= last_next;
      end else begin
        ref_tvalid <= valid_next;
        ref_tdata <= data_next;
        ref_tuser <= user_next;
        ref_tlast <= last_next;
      end
    end
  end

  // output sink and checker
  int received = 0;
  int limit = 0;
  int stall_index = 0;
  int stall_left = 0;
  bit stall_counting = 1'b0;
  bit stalling = 1'b0;
  int ready_mode = 0;
  int ready_low_percent = 0;
  logic ready_next = 1'b1;
  bit hold_valid = 1'b0;
  logic [32:0] hold_beat = '0;
  longint unsigned last_output_cycle = 0;

  always @(posedge clk) begin
    if (sink_enable && rst_n) begin
      if (out_tvalid && out_tready) begin
        if (received >= limit) begin
          fail($sformatf("unexpected output beat %0d: tlast %0b tdata %08h", received, out_tlast, out_tdata));
        end else if ({out_tlast, out_tdata} !== expected[received][32:0]) begin
          fail($sformatf("output beat %0d: tlast %0b tdata %08h, expected tlast %0b tdata %08h",
                         received, out_tlast, out_tdata, expected[received][32], expected[received][31:0]));
        end
        received++;
        last_output_cycle = cycle;
      end
      if (hold_valid && (out_tvalid !== 1'b1 || {out_tlast, out_tdata} !== hold_beat)) begin
        fail($sformatf("output beat %0d changed before it was taken", received));
      end
      hold_valid = out_tvalid && !out_tready;
      hold_beat = {out_tlast, out_tdata};
    end else begin
      hold_valid = 1'b0;
    end

    // out_tready for the next edge
    while (stall_index < STALL_DEPTH && stalls[stall_index][63:32] != 32'hFFFF_FFFF
           && int'(stalls[stall_index][63:32]) < received) begin
      stall_index++;
    end
    stalling = 1'b0;
    if (stall_index < STALL_DEPTH && int'(stalls[stall_index][63:32]) == received) begin
      stalling = 1'b1;
      if (!stall_counting && out_tvalid && rst_n) begin
        stall_counting = 1'b1;
        stall_left = int'(stalls[stall_index][31:0]);
      end
      if (stall_counting) begin
        if (stall_left == 0) begin
          stall_counting = 1'b0;
          stall_index++;
          stalling = 1'b0;
        end else begin
          stall_left--;
        end
      end
    end
    if (stalling) ready_next = 1'b0;
    else if (ready_mode == 1) ready_next = ($urandom_range(99) >= ready_low_percent);
    else ready_next = 1'b1;
  end

  always @(negedge clk) out_tready <= ready_next;

  // ports in reset
  int clk_edges_after_release = 0;
  int reg_edges_after_release = 0;
  bit reg_rst_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) clk_edges_after_release = 0;
    else if (clk_edges_after_release < 1000) clk_edges_after_release++;
    if (powered_up && !test_mode && (!rst_n || clk_edges_after_release <= 2)) begin
      if (cur_tready !== 1'b0 || ref_tready !== 1'b0 || out_tvalid !== 1'b0) begin
        fail($sformatf("stream handshake active in reset: cur_tready %b ref_tready %b out_tvalid %b",
                       cur_tready, ref_tready, out_tvalid));
      end
    end
  end

  // an acknowledge raised in the cycle of the assertion is let through
  always @(posedge reg_clk) begin
    if (powered_up && !test_mode) begin
      if ((!reg_rst_n && reg_rst_seen) || (reg_rst_n && reg_edges_after_release <= 2)) begin
        if (reg_ack !== 1'b0) fail("reg_ack in reset");
      end
      if (reg_rst_n && reg_ack === 1'b1 && !reg_req) fail("reg_ack without a request");
      if (reg_rst_n && reg_ack !== 1'b1 && reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata %08h outside an acknowledge", reg_rdata));
      end
    end
    reg_rst_seen = !reg_rst_n;
    if (!reg_rst_n) reg_edges_after_release = 0;
    else if (reg_edges_after_release < 1000) reg_edges_after_release++;
  end

  // no unknown outputs once reset has acted
  always @(posedge clk) begin
    if (powered_up && $isunknown({cur_tready, ref_tready, out_tvalid, out_tdata, out_tlast, reg_ack, reg_rdata,
                                  scan_out})) begin
      fail("unknown value on an output");
    end
  end

  // register port host
  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output int latency, input bit hold = 1'b0);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    latency = 0;
    rdata = '0;
    forever begin
      @(posedge reg_clk);
      if (reg_abort) begin
        latency = -1;
        return;
      end
      latency++;
      if (reg_ack === 1'b1) break;
      if (latency > 20000) begin
        fail($sformatf("no reg_ack for %s of %02h", write ? "write" : "read", address));
        return;
      end
    end
    rdata = reg_rdata;
    if (!hold) begin
      @(negedge reg_clk);
      if (!reg_abort) reg_req = 1'b0;
    end
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int latency;
    reg_transfer(1'b1, address, data, rdata, latency);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    int latency;
    reg_transfer(1'b0, address, 32'h0, data, latency);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  // test access port host
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset;
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    bit unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== IR_CAPTURE) fail($sformatf("instruction register captured %b", captured));
  endtask

  task automatic tap_data(input int length, input logic [STATUS_BITS-1:0] data_in,
                          output logic [STATUS_BITS-1:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // resets, asserted together, each released after its minimum length
  task automatic apply_resets(input logic [2:0] which, input int section_start = -1, input int section_limit = -1);
    if (which[2]) begin
      tck_running = 1'b0;
      wait (tck == 1'b0);
      #3;
    end

    // assertion a quarter period after a clk edge, so no edge sees it half-way
    @(posedge clk);
    #(clk_low_ns / 2.0);
    if (which[0]) begin
      stream_abort = 1'b1;
      rst_n = 1'b0;
    end
    if (which[1]) begin
      reg_abort = 1'b1;
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
    end
    if (which[2]) trst_n = 1'b0;
    fork
      if (which[0]) begin
        repeat (16) @(posedge clk);
        #(clk_low_ns / 2.0);
        rst_n = 1'b1;
      end
      if (which[1]) begin
        repeat (4) @(posedge reg_clk);
        #1.0;
        reg_rst_n = 1'b1;
        reg_abort = 1'b0;
      end
      if (which[2]) begin
        #10;
        trst_n = 1'b1;
      end
    join
    if (which[0]) begin
      stream_abort = 1'b0;
      if (section_start >= 0) begin
        received = section_start;
        limit = section_limit;
      end
    end
    if (which[2]) tck_running = 1'b1;
  endtask

  // script interpreter
  task automatic wait_cycles(input longint unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_output(input int count, input longint unsigned timeout);
    longint unsigned waited = 0;
    while (received < count) begin
      @(posedge clk);
      if (!stalling && !(ready_mode == 1 && !out_tready)) waited++;
      if (waited > timeout) begin
        fail($sformatf("output stopped at beat %0d of %0d", received, count));
        return;
      end
    end
  endtask

  task automatic wait_idle(input longint unsigned timeout);
    logic [31:0] data;
    longint unsigned start = cycle;
    forever begin
      reg_read_word(STATUS, data);
      if ((data & 32'h1F) == 0) return;
      if (cycle - start > timeout) begin
        fail($sformatf("engine not idle, STATUS %08h", data));
        return;
      end
      wait_cycles(50);
    end
  endtask

  task automatic wait_started;
    longint unsigned start = cycle;
    while (stream[0].started < stream[0].queued || stream[1].started < stream[1].queued) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        fail("first beat of a frame not taken");
        return;
      end
    end
  endtask

  task automatic wait_streams;
    longint unsigned start = cycle;
    while (stream[0].busy || stream[1].busy || stream[0].queue.size() != 0 || stream[1].queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > 400000) begin
        fail("input streams not taken");
        return;
      end
    end
  endtask

  task automatic wait_current(input int count);
    longint unsigned start = cycle;
    while (stream[0].accepted < count) begin
      @(posedge clk);
      if (cycle - start > 400000) begin
        fail($sformatf("current stream stopped at beat %0d", stream[0].accepted));
        return;
      end
    end
  endtask

  task automatic queue_frame(input logic [7:0] flags, input logic [31:0] current, input logic [31:0] previous,
                             input logic [31:0] size);
    frame_t entry;
    entry.width = size[15:0];
    entry.height = size[31:16];
    entry.flags = flags;
    entry.offset = current;
    stream[0].queue.push_back(entry);
    stream[0].queued++;
    entry.offset = previous;
    entry.flags = '0;
    stream[1].queue.push_back(entry);
    stream[1].queued++;
  endtask

  // the chain after the fourth frame runs between the last block and the fifth frame's search
  task automatic wait_mid_pass(input int beats_before, input int blocks);
    logic [31:0] block_cycles;
    int per_frame;
    int section_start;
    per_frame = beats_before / 4;
    section_start = received;
    wait_current(beats_before - per_frame + 1);
    wait_cycles(20);
    reg_read_word(PERF_BLOCK, block_cycles);
    if (block_cycles == 0 || block_cycles > 2400) block_cycles = 800;
    wait_current(beats_before + 1);
    wait_cycles(longint'(block_cycles) + 12 * blocks);
    if (received != section_start || out_tvalid) fail("the reset meant for the chain came after it");
    if (stream[0].accepted > beats_before + 8 * ((int'(stream[0].active.width) + 15) / 16)) begin
      fail("the reset meant for the chain came after the next search started");
    end
  endtask

  task automatic print_figures;
    logic [31:0] block_cycles;
    logic [31:0] propagate_cycles;
    logic [31:0] capability;
    reg_read_word(PERF_BLOCK, block_cycles);
    reg_read_word(PERF_PROPAGATE, propagate_cycles);
    reg_read_word(CAPABILITY, capability);
    $display("FIGURE block_cycles %0d", block_cycles[15:0]);
    $display("FIGURE propagate_cycles %0d", propagate_cycles[15:0]);
    $display("FIGURE lanes %0d", capability[3:0]);
    if (capability[3:0] < 3 || capability[3:0] > 6) fail($sformatf("CAPABILITY lanes %0d", capability[3:0]));
    if (block_cycles[15:0] == 0) fail("PERF_BLOCK reads 0 after a workload");
    if (propagate_cycles[15:0] == 0) fail("PERF_PROPAGATE reads 0 after a workload");
  endtask

  // resets of one side in each cycle of a crossing transfer (CONTROL end of sequence or STATUS read)
  task automatic sweep_transfer(input int kind);
    bit clk_side;
    bit status_read;
    string side;
    string transfer;
    longint unsigned start;
    int duration;
    logic [31:0] data;
    int latency;
    clk_side = (kind < 2);
    status_read = kind[0];
    start = cycle;
    reg_transfer(!status_read, status_read ? STATUS : CONTROL, 32'h1, data, latency);
    duration = int'(cycle - start);
    side = clk_side ? "rst_n" : "reg_rst_n";
    transfer = status_read ? "STATUS read" : "CONTROL write";
    $display("SWEEP %s reset across a %s of %0d clk cycles", side, transfer, duration);
    for (int offset = 0; offset <= duration + 3; offset++) begin
      bit done = 1'b0;
      fork
        begin
          reg_transfer(!status_read, status_read ? STATUS : CONTROL, 32'h1, data, latency);
          done = (latency >= 0);
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          apply_resets(clk_side ? 3'b001 : 3'b010);
        end
      join
      if (clk_side && !done) fail($sformatf("transfer lost by a clk reset at cycle %0d", offset));
      if (done && status_read && (data & STATUS_IDLE_MASK) != 0) begin
        fail($sformatf("STATUS %08h after a reset at cycle %0d", data, offset));
      end

      // an access in the first cycle after the reset
      reg_expect(STATUS, 32'h0, STATUS_IDLE_MASK);
      if (!clk_side) reg_expect(FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF);
    end
  endtask

  // bypass captures 0 and delays by one bit
  task automatic expect_bypass(input string reset_name);
    logic [STATUS_BITS-1:0] data_out;
    tap_data(16, STATUS_BITS'(16'hB5C7), data_out);
    if (data_out[15:0] !== {15'h35C7, 1'b0}) begin
      fail($sformatf("after %s the data register shifts %04h, not the bypass register", reset_name, data_out[15:0]));
    end
  endtask

  // TAP reset with tck stopped in the middle of a scan
  task automatic tap_reset_check;
    logic [STATUS_BITS-1:0] data_out;
    bit unused;
    tap_logic_reset();
    tap_instruction(BIST_STATUS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    repeat (3) tap_step(1'b0, 1'b1, unused);
    apply_resets(3'b100);

    tap_step(1'b0, 1'b0, unused);
    expect_bypass("trst_n");
    tap_instruction(BIST_CONTROL);
    tap_data(1, '0, data_out);
    if (data_out[0] !== 1'b0) fail("BIST start bit survived trst_n");

    // and through tms alone
    tap_instruction(BIST_STATUS);
    tap_logic_reset();
    expect_bypass("Test-Logic-Reset");
  endtask

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < STALL_DEPTH; i++) stalls[i] = {32'hFFFF_FFFF, 32'h0};
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "pixels.hex"}, pixels);
    $readmemh({folder, "expect.hex"}, expected);
    $readmemh({folder, "stalls.hex"}, stalls);
  endtask

  task automatic run_case(input string name);
    logic [127:0] op;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] data;
    int latency;
    longint unsigned start;
    load_case(name);
    received = 0;
    limit = 0;
    stall_index = 0;
    stall_counting = 1'b0;
    ready_mode = 0;
    gap_percent[0] = 0;
    gap_percent[1] = 0;
    sink_enable = 1'b1;
    intake_empty_frame = 1'b1;
    start = cycle;
    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      op = script[pc];
      code = op[127:120];
      a = op[119:96];
      b = op[95:64];
      c = op[63:32];
      d = op[31:0];
      case (code)
        OP_END: begin
          wait_streams();
          if (received != int'(b)) fail($sformatf("%0d output beats of %0d", received, b));
          wait_cycles(200);
          if (received != int'(b) || out_tvalid) fail("output beyond the last expected beat");
          $display("CASE %s PASS %0d cycles %0d output beats", name, cycle - start, received);
          sink_enable = 1'b0;
          return;
        end
        OP_WRITE: begin
          reg_transfer(1'b1, a[7:0], b, data, latency);
          if (c != 0 && latency > int'(c)) fail($sformatf("write of %02h took %0d cycles", a[7:0], latency));
        end
        OP_BURST: reg_transfer(1'b1, a[7:0], b, data, latency, c == 0);
        OP_READ: reg_expect(a[7:0], b, c);
        OP_FRAME: queue_frame(a[7:0], b, c, d);
        OP_WAIT_STARTED: wait_started();
        OP_WAIT_OUTPUT: wait_output(int'(b), longint'(c));
        OP_CYCLES: wait_cycles(longint'(b));
        OP_RESET: apply_resets(a[2:0], int'(b), int'(c));
        OP_GAPS: begin
          gap_percent[0] = int'(b);
          gap_percent[1] = int'(c);
        end
        OP_READY: begin
          ready_mode = int'(b);
          ready_low_percent = int'(c);
        end
        OP_WAIT_IDLE: wait_idle(longint'(c));
        OP_WAIT_CURRENT: wait_current(int'(b));
        OP_MIDPASS: wait_mid_pass(int'(b), int'(c));
        OP_FIGURES: print_figures();
        OP_SWEEP: sweep_transfer(int'(a));
        OP_TAP_RESET: tap_reset_check();
        default: begin
          fail($sformatf("unknown script operation %02h at %0d", code, pc));
          return;
        end
      endcase
    end
    fail("script without an end");
  endtask

  // memory BIST through the TAP
  task automatic bist_status(output logic [STATUS_BITS-1:0] value);
    tap_data(STATUS_BITS, '0, value);
  endtask

  longint unsigned bist_start_cycle = 0;

  task automatic bist_start(input bit value, input bit previous);
    logic [STATUS_BITS-1:0] captured;
    tap_instruction(BIST_CONTROL);
    tap_data(1, STATUS_BITS'(value), captured);
    bist_start_cycle = cycle;
    if (captured[0] !== previous) fail($sformatf("BIST_CONTROL captured %b, expected %b", captured[0], previous));
  endtask

  task automatic bist_wait(output logic [STATUS_BITS-1:0] value, output longint unsigned cycles);
    longint unsigned start = bist_start_cycle;
    tap_instruction(BIST_STATUS);
    for (int poll = 0; poll < 60; poll++) begin
      bist_status(value);
      if (value[0] === 1'b1) begin
        cycles = cycle - start;
        return;
      end
      if (value[STATUS_BITS-1:1] !== '0) fail($sformatf("BIST_STATUS %h before done", value));
    end
    cycles = cycle - start;
    fail("BIST did not finish");
  endtask

  task automatic bist_check(input logic [STATUS_BITS-1:0] value, input int memory, input int address);
    logic [11:0] fails;
    fails = value[12:1];
    for (int m = 0; m < 12; m++) begin
      logic [10:0] first;
      first = value[13 + 11 * m +: 11];
      if (fails[m] !== (m == memory)) fail($sformatf("BIST fail bit of memory %0d is %b", m, fails[m]));
      if (m == memory && first !== 11'(address)) begin
        fail($sformatf("BIST first failing address of memory %0d is %0d, expected %0d", m, first, address));
      end
      if (m != memory && first !== '0) fail($sformatf("BIST address of passing memory %0d is %0d", m, first));
    end
  endtask

  task automatic expect_bist_running(input bit running);
    logic [31:0] data;
    reg_read_word(STATUS, data);
    if (data[6] !== running) fail($sformatf("STATUS[6] is %b, expected %b", data[6], running));
  endtask

  // STATUS[6] polled through the register port, against a bound of one access a cycle
  task automatic bist_duration_check;
    logic [31:0] data;
    longint unsigned cycles;
    forever begin
      reg_read_word(STATUS, data);
      cycles = cycle - bist_start_cycle;
      if (data[6] !== 1'b1 || cycles > 40000) break;
    end
    $display("BIST idle after %0d cycles", cycles);
    if (cycles < longint'(BIST_ACCESSES) || cycles > longint'(BIST_ACCESSES) + 1000) begin
      fail($sformatf("BIST ran for %0d cycles, March C- needs %0d accesses", cycles, BIST_ACCESSES));
    end
  endtask

  task automatic expect_streams_stalled(input int count);
    cur_tvalid_force = 1'b1;
    repeat (count) begin
      @(posedge clk);
      if (cur_tready !== 1'b0 || ref_tready !== 1'b0) begin
        fail("an input stream is ready while BIST runs");
        break;
      end
    end
    cur_tvalid_force = 1'b0;
  endtask

  task automatic bist_test;
    logic [STATUS_BITS-1:0] value;
    longint unsigned cycles;
    int memory;
    int address;
    planted_fault(memory, address);
    tap_logic_reset();
    tap_instruction(BIST_STATUS);
    bist_status(value);
    if (value !== '0) fail($sformatf("BIST_STATUS %h before any run", value));

    // a run that finds only the planted fault, if any
    bist_start(1'b1, 1'b0);
    expect_bist_running(1'b1);
    expect_streams_stalled(2000);
    bist_duration_check();
    bist_wait(value, cycles);
    $display("BIST done after about %0d cycles", cycles);
    bist_check(value, memory, address);
    expect_bist_running(1'b0);

    // start left at 1, then rst_n alone
    apply_resets(3'b001);
    repeat (6) begin
      expect_bist_running(1'b0);
      wait_cycles(500);
    end
    tap_instruction(BIST_STATUS);
    bist_status(value);
    if (value !== '0) fail($sformatf("BIST_STATUS %h after a reset of clk", value));

    // a new rising start, then trst_n with tck stopped in mid-run
    bist_start(1'b0, 1'b1);
    bist_start(1'b1, 1'b0);
    expect_bist_running(1'b1);
    wait_cycles(5000);
    apply_resets(3'b100);
    tap_idle(1);
    expect_bist_running(1'b1);
    bist_wait(value, cycles);
    bist_check(value, memory, address);
    bist_start(1'b0, 1'b0);
    expect_bist_running(1'b0);
  endtask

  // the memory models plant the fault named by +sram_fault, memory -1 without one
  task automatic planted_fault(output int memory, output int address);
    string fault;
    string names [12] = '{"u_frame_store_0", "u_frame_store_1", "u_frame_store_2", "u_frame_store_3",
                          "u_accumulator_0", "u_accumulator_1", "u_accumulator_2", "u_accumulator_3",
                          "u_band_0", "u_band_1", "u_band_2", "u_current_row"};
    int comma = -1;
    memory = -1;
    address = 0;
    if (!$value$plusargs("sram_fault=%s", fault)) return;
    for (int i = 0; i < fault.len(); i++) begin
      if (fault[i] == ",") begin
        comma = i;
        break;
      end
    end
    for (int m = 0; m < 12; m++) begin
      for (int i = 0; i + names[m].len() <= comma; i++) begin
        if (fault.substr(i, i + names[m].len() - 1) == names[m]) memory = m;
      end
    end
    address = fault.substr(comma + 1, fault.len() - 1).atoi();
    if (memory < 0) fail($sformatf("no memory named in +sram_fault=%s", fault));
  endtask

  task automatic bist_fault_test;
    logic [STATUS_BITS-1:0] value;
    longint unsigned cycles;
    int memory;
    int address;
    planted_fault(memory, address);
    if (memory < 0) begin
      fail("bist_fault needs +sram_fault");
      return;
    end
    tap_logic_reset();
    bist_start(1'b1, 1'b0);
    bist_wait(value, cycles);
    bist_check(value, memory, address);
    expect_bist_running(1'b0);

    // Test-Logic-Reset through tms alone selects the bypass again
    tap_instruction(BIST_STATUS);
    tap_logic_reset();
    expect_bypass("Test-Logic-Reset");

    // test mode holds every chip enable low, so a run that it covers fails on all twelve memories
    bist_start(1'b1, 1'b0);
    expect_bist_running(1'b1);
    set_test_mode(1'b1);
    bist_wait(value, cycles);
    set_test_mode(1'b0);
    if (value[12:1] !== 12'hFFF) fail($sformatf("BIST under test mode fails only the memories %b", value[12:1]));
  endtask

  // test_mode changes while reg_clk and clk are low, so that the test clock multiplexer makes no edge
  task automatic set_test_mode(input bit value);
    @(negedge reg_clk);
    @(negedge clk);
    test_mode = value;
  endtask

  // clk edges that the stagger passes to group 0
  int shift_edges = 0;
  int group0_edges = 0;

  always @(posedge clk) begin
    if (scan_en) shift_edges++;
    else shift_edges = 0;
    if (!scan_en || shift_edges % 4 == 1) group0_edges++;
  end

  // A transfer with the register port on group 0 and the host stepping on clk. The acknowledge must rise
  // after the first group 0 edge that sees the request and fall after the next one.
  task automatic group_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                                output logic [31:0] rdata);
    int first;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    rdata = '0;
    first = group0_edges + 1;
    for (int edges = 0; edges < 12; edges++) begin
      @(negedge clk);
      if (reg_ack !== (group0_edges == first)) begin
        fail($sformatf("in test mode reg_ack is %b after group 0 edge %0d of a transfer", reg_ack,
                       group0_edges - first + 1));
        reg_req = 1'b0;
        return;
      end
      if (group0_edges == first && reg_req) begin
        rdata = reg_rdata;
        reg_req = 1'b0;
      end
      if (group0_edges > first) return;
    end
    reg_req = 1'b0;
    fail("in test mode a transfer saw no second group 0 edge in 12 clk edges");
  endtask

  // The chains are stitched in the layout, and there the port's flops shift scan data in shift. A burst
  // longer than any chain tells the two apart, because the RTL ties scan_out low.
  localparam int CHAIN_LIMIT = 1024;

  task automatic test_mode_port_check;
    logic [31:0] value;
    logic [31:0] data;
    bit chains = 1'b0;

    // capture, the port on clk whatever reg_clk does
    set_test_mode(1'b1);
    for (int i = 0; i < 8; i++) begin
      value = {7'd0, 9'(8 + 37 * i), 7'd0, 9'(480 - 29 * i)};
      group_transfer(1'b1, FRAME_SIZE, value, data);
      group_transfer(1'b0, FRAME_SIZE, 32'h0, data);
      if (data !== value) fail($sformatf("in capture FRAME_SIZE reads %08h after a write of %08h", data, value));
    end

    // shift, the port on every fourth clk edge from the first of a burst
    set_clock_period(shift_period_ns);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (4 * CHAIN_LIMIT) begin
      @(negedge clk);
      scan_in = 16'($urandom);
      if (scan_out !== '0) begin
        chains = 1'b1;
        break;
      end
    end
    @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    if (chains) begin
      $display("NOTE scan_out shows chains, so the register port is not checked in shift");
    end else begin
      scan_en = 1'b1;
      for (int i = 0; i < 4; i++) begin
        group_transfer(1'b0, FRAME_SIZE, 32'h0, data);
        if (data !== value) fail($sformatf("in shift FRAME_SIZE reads %08h, expected %08h", data, value));
        value = {7'd0, 9'(100 + 50 * i), 7'd0, 9'(16 + 3 * i)};
        group_transfer(1'b1, FRAME_SIZE, value, data);
      end
      @(negedge clk);
      scan_en = 1'b0;
    end

    // both resets act in capture before test mode ends, so that no shifted state reaches the ports
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    set_clock_period(func_period_ns);
    repeat (2) @(negedge clk);
    set_test_mode(1'b0);
    apply_resets(3'b011);
    wait_cycles(4);
  endtask

  // scan shift bursts, the stagger rotating inside
  task automatic shift_test;
    real start_ns;
    wait_cycles(20);
    start_ns = $realtime;
    set_clock_period(shift_period_ns);
    @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    for (int burst = 0; burst < 6; burst++) begin
      scan_en = 1'b1;
      repeat (240) begin
        @(negedge clk);
        scan_in = 16'($urandom);
      end
      @(negedge clk);
      scan_en = 1'b0;
      repeat (2) @(negedge clk);
    end
    $display("FIGURE shift_from_ns %0d", longint'(start_ns));
    $display("FIGURE shift_to_ns %0d", longint'($realtime));

    // the clk reset is released after the second edge of a burst. Group 0 takes the first edge and
    // then none until the fifth, so the synchronizer, which runs on group 0 and is not scanned,
    // must still hold the streams when test_mode falls after the fourth edge.
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cur_tvalid_force = 1'b1;
    repeat (3) @(negedge clk);
    scan_en = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(clk_low_ns / 2.0);
    if (cur_tready !== 1'b0 || ref_tready !== 1'b0 || out_tvalid !== 1'b0) begin
      fail($sformatf("clk domain left reset without a group 0 edge: cur_tready %b ref_tready %b out_tvalid %b",
                     cur_tready, ref_tready, out_tvalid));
    end
    rst_n = 1'b0;
    cur_tvalid_force = 1'b0;
    apply_resets(3'b011);
    set_clock_period(func_period_ns);
    wait_cycles(4);
  endtask

  initial begin
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // power-up with every reset asserted and tck stopped
    fork
      begin
        repeat (16) @(posedge clk);
        #(clk_low_ns / 2.0);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #1.0;
        reg_rst_n = 1'b1;
      end
      begin
        #10;
        trst_n = 1'b1;
      end
    join
    powered_up = 1'b1;
    tck_running = 1'b1;

    case (test_name)
      "workload": run_case("workload");
      "shift": begin
        shift_test();
        test_mode_port_check();
        run_case("scan_recover");
      end
      "resets": begin
        run_case("resets");
        run_case("reset_midpass");
      end
      "bist": begin
        bist_test();
        run_case("bist_recover");
      end
      "bist_fault": bist_fault_test();
      "stall": begin
        run_case("stall_boundary");
        run_case("stall_partial");
        run_case("stall_sweep");
      end
      "tall": begin
        run_case("tall");
        run_case("tall_reach");
      end
      "edges": begin
        run_case("edges_odd");
        run_case("edges_wide");
      end
      "flat": run_case("flat");
      "sequences": run_case("sequences");
      "midwrite": begin
        run_case("registers");
        run_case("midwrite");
      end
      "saturate": begin
        run_case("saturate");
        run_case("contrast");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
