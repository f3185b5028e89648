module clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // kit cells so that the mux is never restructured around the clock
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clock_1),
    .A2 (select),
    .B1 (clock_0),
    .B2 (select_n),
    .Y  (clock_out)
  );

endmodule
