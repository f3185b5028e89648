module reset_known_tb;

  timeunit 1ns;
  timeprecision 1ps;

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
  logic out_tready = 1'b1;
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

  // clocks
  real clk_half_ns = 0.4715;

  initial begin
    forever begin
      #(clk_half_ns) clk = ~clk;
    end
  end

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  initial begin
    #3.1;
    forever #10 tck = ~tck;
  end

  // outputs under watch
  // Functional outputs are watched from the end of reset through the func phase, and the scan outputs
  // once the chains hold the shifted data in test mode.
  bit watch_control = 1'b0;
  bit watch_scan = 1'b0;
  int samples = 0;
  string phase_name = "func";

  task automatic fail(input string text);
    $display("RESET FAIL %s at %0.3f ns (%s)", text, $realtime, phase_name);
    $finish;
  endtask

  always @(negedge clk) begin
    if (watch_control) begin
      samples++;
      if ($isunknown(cur_tready)) fail("cur_tready unknown");
      if ($isunknown(ref_tready)) fail("ref_tready unknown");
      if ($isunknown(out_tvalid)) fail("out_tvalid unknown");
      if ($isunknown(out_tlast)) fail("out_tlast unknown");
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if ($isunknown(tdo)) fail("tdo unknown");
    end
    if (watch_scan) begin
      samples++;
      for (int chain = 0; chain < 16; chain++) begin
        if ($isunknown(scan_out[chain])) fail($sformatf("scan_out[%0d] unknown", chain));
      end
    end
  end

  // register transfer, given up after 200 reg_clk cycles
  task automatic reg_read(input logic [7:0] address);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    for (int count = 0; count < 200; count++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        if ($isunknown(reg_rdata)) fail($sformatf("reg_rdata unknown in the read of 0x%02h", address));
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
    end
    fail($sformatf("no acknowledge for the read of 0x%02h", address));
  endtask

  task automatic tap_step(input bit tms_value, input bit tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
  endtask

  initial begin
    int shift_cycles;
    int watch_cycles;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 0;
    if (!$value$plusargs("watch_cycles=%d", watch_cycles)) watch_cycles = 200;

    // all three resets for longer than their minimum lengths
    #40.3;
    trst_n = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    watch_control = 1'b1;

    // idle, then register reads on both sides of the crossing and a scan through BYPASS
    repeat (30) @(posedge clk);
    reg_read(8'h00);
    reg_read(8'h14);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, 1'b1);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      tap_step(bit_index == 7, bit_index[0]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    repeat (watch_cycles) @(posedge clk);
    watch_control = 1'b0;

    // test mode: reset through capture, then shift zeros through the stagger
    phase_name = "test mode";
    @(negedge clk);
    clk_half_ns = 1.25;
    test_mode = 1'b1;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    scan_en = 1'b1;
    repeat (4 * shift_cycles + 8) @(negedge clk);
    watch_scan = 1'b1;
    repeat (64) @(negedge clk);
    watch_scan = 1'b0;

    $display("RESET PASS no control output unknown in %0d samples after reset, scan outputs known after %0d shifts",
      samples, shift_cycles);
    $finish;
  end

  initial begin
    #1ms;
    fail("watchdog");
  end

endmodule
