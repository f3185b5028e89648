module clock_control (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_group,
  output logic       reg_clock,
  output logic       rst_sync_n,
  output logic       reg_rst_sync_n
);

  // stagger phase ring, kept out of scan by its name
  logic [3:0] phase;

  always_ff @(posedge clk) begin
    if (!scan_en) begin
      phase <= 4'b0001;
    end else begin
      phase <= {phase[2:0], phase[3]};
    end
  end

  // stagger gates
  clock_gate u_stagger_0 (
    .clk         (clk),
    .enable      (!scan_en || phase[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[0])
  );

  clock_gate u_stagger_1 (
    .clk         (clk),
    .enable      (!scan_en || phase[1]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[1])
  );

  clock_gate u_stagger_2 (
    .clk         (clk),
    .enable      (!scan_en || phase[2]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[2])
  );

  clock_gate u_stagger_3 (
    .clk         (clk),
    .enable      (!scan_en || phase[3]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[3])
  );

  // register port clock, group 0 in test mode
  clock_mux u_reg_clock_mux (
    .clock_0   (reg_clk),
    .clock_1   (clk_group[0]),
    .select    (test_mode),
    .clock_out (reg_clock)
  );

  // reset synchronizers
  // on group 0 like the logic it resets, so that both see the same edge
  reset_sync u_rst_sync (
    .clk         (clk_group[0]),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_sync_n)
  );

  reset_sync u_reg_rst_sync (
    .clk         (reg_clock),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_rst_sync_n)
  );

endmodule
