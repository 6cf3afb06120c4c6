// Lowest set bit of 64, as a tree of eight-bit encoders
module rtu_first64 (
  input  [63:0] bits,
  output        valid,
  output [5:0]  index
);

  wire [7:0] group_any;
  wire [2:0] group_index [0:7];

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      wire [7:0] b = bits[8*g +: 8];
      assign group_any[g] = |b;
      assign group_index[g][0] = (b[1] & ~b[0]) | (b[3] & ~(|b[2:0])) | (b[5] & ~(|b[4:0])) | (b[7] & ~(|b[6:0]));
      assign group_index[g][1] = ((|b[3:2]) & ~(|b[1:0])) | ((|b[7:6]) & ~(|b[5:0]));
      assign group_index[g][2] = ~(|b[3:0]) & (|b[7:4]);
    end
  endgenerate

  wire [2:0] top;

  assign top[0] = (group_any[1] & ~group_any[0]) | (group_any[3] & ~(|group_any[2:0])) | (group_any[5] & ~(|group_any[4:0])) | (group_any[7] & ~(|group_any[6:0]));
  assign top[1] = ((|group_any[3:2]) & ~(|group_any[1:0])) | ((|group_any[7:6]) & ~(|group_any[5:0]));
  assign top[2] = ~(|group_any[3:0]) & (|group_any[7:4]);

  assign valid = |group_any;
  assign index = {top, group_index[top]};

endmodule
