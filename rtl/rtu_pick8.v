// One-of-eight pick: preferred requests first, then circular order from a start index
module rtu_pick8 (
  input  [7:0] request,
  input  [7:0] prefer,
  input  [2:0] start,
  output       valid,
  output [2:0] index,
  output       preferred
);

  wire [7:0] pool = (|prefer) ? prefer : request;
  wire [7:0] upper = pool & (8'hff << start);
  wire [7:0] chosen = (|upper) ? upper : pool;

  assign valid = |request;
  assign preferred = |prefer;

  // lowest set bit of chosen
  assign index[0] = (chosen[1] & ~chosen[0]) | (chosen[3] & ~(|chosen[2:0])) | (chosen[5] & ~(|chosen[4:0])) | (chosen[7] & ~(|chosen[6:0]));
  assign index[1] = ((|chosen[3:2]) & ~(|chosen[1:0])) | ((|chosen[7:6]) & ~(|chosen[5:0]));
  assign index[2] = ~(|chosen[3:0]) & (|chosen[7:4]);

endmodule
