// Stand-in for the box test in the control unit tests: fixed latency 8, and the node block itself
// carries the sorted result (count in [3:0], format error in [4], entries from [5])
module rtu_node_test #(
  parameter TAG_WIDTH = 64,
  parameter BOX_TESTERS = 4
) (
  input                    clk,
  input                    rst,
  input                    test_en,
  input                    in_valid,
  input  [511:0]           in_node,
  input  [95:0]            in_origin,
  input  [95:0]            in_rcp,
  input  [31:0]            in_tmin,
  input  [31:0]            in_tmax,
  input  [TAG_WIDTH - 1:0] in_tag,
  output                   out_valid,
  output [TAG_WIDTH - 1:0] out_tag,
  output [3:0]             out_count,
  output [223:0]           out_entry,
  output                   out_format_error
);

  reg [8:0]             valid;
  reg [TAG_WIDTH + 228:0] stage [0:8];
  integer               i;

  always @(posedge clk) begin
    if (rst)
      valid <= 9'd0;
    else
      valid <= {valid[7:0], in_valid};
    stage[0] <= {in_tag, in_node[228:0]};
    for (i = 1; i < 9; i = i + 1)
      stage[i] <= stage[i - 1];
    if (!rst && in_valid && valid[0]) begin
      $display("ERROR node test: nodes in two consecutive cycles at %0t", $time);
      $finish;
    end
  end

  assign out_valid = valid[8];
  assign out_tag = stage[8][TAG_WIDTH + 228:229];
  assign out_count = stage[8][3:0];
  assign out_format_error = stage[8][4];
  assign out_entry = stage[8][228:5];

endmodule
