// Reset synchronizer: raw active-low reset in, synchronous active-high reset out
module rtu_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst
);

  reg meta;
  reg sync;

  always @(posedge clk) begin
    meta <= ~rst_n;
    sync <= meta;
  end

  // Scan controls the reset directly in test mode
  assign rst = test_mode ? ~rst_n : sync;

endmodule
