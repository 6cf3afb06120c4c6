// Clock gate built on the kit's integrated clock-gating cell
module rtu_clock_gate (
  input  clk,
  input  enable,
  input  test_en,
  output gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
