// Fixed-point copy of |o'| on the plane grid: 2^-16 units with a sticky bit below
module rtu_box_origin_fix (
  input  [15:0] sig,
  input  [11:0] exp,
  input         zero,
  output [40:0] fix
);

  // |o'| x 2^16 = sig << (exp + 1), taken over a 16-bit fraction
  wire [11:0] amount = exp + 12'd17;
  wire        below = amount[11];
  wire        above = ~amount[11] & (amount > 12'd40);
  wire [5:0]  shift = above ? 6'd40 : amount[5:0];

  wire [55:0] placed = {40'd0, sig} << shift;

  wire [39:0] whole = (below | zero) ? 40'd0 : placed[55:16];
  wire        sticky = below ? ~zero : (~zero & (|placed[15:0]));

  assign fix = {whole, sticky};

endmodule
