module chain_flush_tb;

  import chain_flush_map::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Each chain gets a fill of ones, longer by its own index so that no two chains carry the same stream,
  // then the shift test sequence 0011... of the longest chain's length plus four, then ones until the
  // sequence has left every chain.
  localparam int FLUSH = LONGEST + 4;
  localparam int SHIFTS = 2 * LONGEST + CHAINS + FLUSH;

  logic clk = 1'b0;
  logic [15:0] scan_in = '1;
  logic scan_en = 1'b0;
  wire [15:0] scan_out;
  wire cur_tready;
  wire ref_tready;
  wire [31:0] out_tdata;
  wire out_tvalid;
  wire out_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire tdo;

  // test mode with the TAP held in reset and reg_clk still
  lookahead dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .out_tready(1'b0),
    .out_tlast(out_tlast),
    .reg_clk(1'b0),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .tck(1'b0),
    .trst_n(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clk at the shift period
  initial begin
    forever #1.25 clk = ~clk;
  end

  function automatic logic stream(input int chain, input int shift);
    int start;
    start = LONGEST + chain;
    if (shift >= start && shift < start + FLUSH) begin
      return logic'(((shift - start) / 2) % 2);
    end
    return 1'b1;
  endfunction

  int mismatches [CHAINS];
  int compared [CHAINS];
  int stagger_errors [CHAINS];
  string first_error [CHAINS];

  initial begin
    logic [15:0] previous;
    logic [15:0] current;
    logic expected;
    int total_errors;
    int flops;

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      stagger_errors[chain] = 0;
      first_error[chain] = "";
    end

    // capture edges with scan enable low load the stagger phase ring
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream(chain, 0);
    end
    previous = scan_out;

    // Group g is clocked on edge g of every four. A scan output may change only after its group's edge,
    // and is compared once all four groups have shifted.
    for (int edge_index = 0; edge_index < 4 * SHIFTS; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      current = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (current[chain] !== previous[chain] && edge_index % 4 != GROUP[chain]) begin
          stagger_errors[chain]++;
          if (first_error[chain] == "") begin
            first_error[chain] = $sformatf("scan_out changed on edge %0d of the four, group %0d", edge_index % 4,
              GROUP[chain]);
          end
        end
      end
      previous = current;
      if (edge_index % 4 == 3) begin
        int shift;
        shift = edge_index / 4;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (shift >= LENGTH[chain] - 1) begin
            expected = stream(chain, shift - LENGTH[chain] + 1) ^ logic'(LENGTH[chain] % 2);
            compared[chain]++;
            if (current[chain] !== expected) begin
              mismatches[chain]++;
              if (first_error[chain] == "") begin
                first_error[chain] = $sformatf("shift %0d expected %b, got %b", shift, expected, current[chain]);
              end
            end
          end
          scan_in[chain] = stream(chain, shift + 1);
        end
      end
    end

    total_errors = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += LENGTH[chain];
      total_errors += mismatches[chain] + stagger_errors[chain];
      $display("chain %0d group %0d length %0d: %0d bits compared, %0d mismatches, %0d stagger errors %s", chain,
        GROUP[chain], LENGTH[chain], compared[chain], mismatches[chain], stagger_errors[chain], first_error[chain]);
    end
    if (total_errors == 0) begin
      $display("FLUSH PASS %0d chains, %0d flops, %0d shifts of four clk edges", CHAINS, flops, SHIFTS);
    end else begin
      $display("FLUSH FAIL %0d errors over %0d chains", total_errors, CHAINS);
    end
    $finish;
  end

  initial begin
    #(real'(4 * SHIFTS + 100) * 2.5);
    $display("FLUSH FAIL watchdog");
    $finish;
  end

endmodule
