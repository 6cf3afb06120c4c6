// One-of-eight pick: preferred requests first, then circular order from a start index
module rtu_pick8 (
  input  [7:0] request,
  input  [7:0] prefer,
  input  [2:0] start,
  output       valid,
  output [2:0] index,
  output       preferred
);

  // both pools are searched at once and the preferred one wins at the end
  wire [7:0] mask = 8'hff << start;
  wire [7:0] prefer_upper = prefer & mask;
  wire [7:0] request_upper = request & mask;
  wire [7:0] prefer_chosen = (|prefer_upper) ? prefer_upper : prefer;
  wire [7:0] request_chosen = (|request_upper) ? request_upper : request;

  function [2:0] lowest;
    input [7:0] b;
    begin
      lowest[0] = (b[1] & ~b[0]) | (b[3] & ~(|b[2:0])) | (b[5] & ~(|b[4:0])) | (b[7] & ~(|b[6:0]));
      lowest[1] = ((|b[3:2]) & ~(|b[1:0])) | ((|b[7:6]) & ~(|b[5:0]));
      lowest[2] = ~(|b[3:0]) & (|b[7:4]);
    end
  endfunction

  assign valid = |request;
  assign preferred = |prefer;
  assign index = preferred ? lowest(prefer_chosen) : lowest(request_chosen);

endmodule
