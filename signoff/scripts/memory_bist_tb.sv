module memory_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] BIST_CONTROL = 4'b0010;
  localparam logic [3:0] BIST_STATUS = 4'b0011;
  localparam int STATUS_BITS = 145;
  localparam int MEMORIES = 12;
  localparam int ADDRESS_BITS = 11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire cur_tready;
  wire ref_tready;
  wire [31:0] out_tdata;
  wire out_tvalid;
  wire out_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  // functional mode with both streams idle
  lookahead dut (
    .clk(clk),
    .rst_n(rst_n),
    .cur_tdata(128'd0),
    .cur_tvalid(1'b0),
    .cur_tready(cur_tready),
    .cur_tuser(1'b0),
    .cur_tlast(1'b0),
    .ref_tdata(128'd0),
    .ref_tvalid(1'b0),
    .ref_tready(ref_tready),
    .ref_tuser(1'b0),
    .ref_tlast(1'b0),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(1'b1),
    .out_tlast(out_tlast),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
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

  longint unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TAP, driven on the falling edge of tck and read on the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], ignored);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_data(input int length, input logic [STATUS_BITS-1:0] data_in,
                          output logic [STATUS_BITS-1:0] data_out);
    logic ignored;
    data_out = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], data_out[index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic fail(input string text);
    $display("BIST FAIL %s at %0.1f ns", text, $realtime);
    $finish;
  endtask

  initial begin
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] ignored;
    int expect_memory;
    int expect_address;
    int memory_fail;
    int memory_address;
    longint unsigned started;
    int errors;

    if (!$value$plusargs("expect_memory=%d", expect_memory)) expect_memory = -1;
    if (!$value$plusargs("expect_address=%d", expect_address)) expect_address = 0;

    // resets longer than their minimum lengths, with tck running
    #40.3;
    trst_n = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // start through BIST_CONTROL, then poll BIST_STATUS
    tap_step(1'b0, 1'b0, ignored[0]);
    tap_instruction(BIST_CONTROL);
    tap_data(1, 145'd1, ignored);
    started = cycle;
    tap_instruction(BIST_STATUS);
    do begin
      repeat (2000) @(posedge clk);
      tap_data(STATUS_BITS, '0, status);
      if ($isunknown(status)) fail($sformatf("status unknown: %b", status));
      if (cycle - started > 40000) fail("no done within 40,000 clk cycles");
    end while (status[0] !== 1'b1);
    $display("BIST done after about %0d clk cycles", cycle - started);

    // results
    errors = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      memory_fail = status[1 + memory];
      memory_address = status[1 + MEMORIES + ADDRESS_BITS * memory +: ADDRESS_BITS];
      $display("memory %0d: fail %0d, first failing address %0d", memory, memory_fail, memory_address);
      if (memory == expect_memory) begin
        if (memory_fail != 1 || memory_address != expect_address) begin
          errors++;
        end
      end else if (memory_fail != 0 || memory_address != 0) begin
        errors++;
      end
    end
    if (errors != 0) begin
      fail(expect_memory < 0 ? "a memory failed with no fault planted" :
        $sformatf("the planted fault in memory %0d at address %0d was not reported alone", expect_memory, expect_address));
    end
    if (expect_memory < 0) begin
      $display("BIST PASS all %0d memories pass", MEMORIES);
    end else begin
      $display("BIST PASS memory %0d reported at address %0d, the others pass", expect_memory, expect_address);
    end
    $finish;
  end

  initial begin
    #100us;
    fail("watchdog");
  end

endmodule
