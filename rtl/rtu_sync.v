// Two-flop synchronizer; tie rst low where the destination needs no reset
module rtu_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  // The first stage must stay a plain flop, so scan insertion finds it by the name meta
  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] sync;

  always @(posedge clk) begin
    if (rst) begin
      meta <= {WIDTH{1'b0}};
      sync <= {WIDTH{1'b0}};
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
