// Plane minus transformed origin, rounded to W (down for lo planes, up for hi planes)
//
// The ray transform hands us the origin in three forms: the W value itself, a
// fixed-point copy on the plane grid (2^-17 units, lowest bit sticky) for
// |o'| < 2^24, and a ready-made result for |o'| >= 2^24, where q is below half an
// ulp of o'. Only an 8-bit add is left per plane, followed by normalization and
// the rounding decision. The increment of the rounding is passed on, not
// applied, so the multiplier can fold it into its partial products.
module rtu_box_offset #(
  parameter ROUND_UP = 0
) (
  input  [7:0]  plane,
  input         origin_sign,
  input         origin_zero,
  input         origin_large,
  input  [15:0] origin_sig,
  input  [11:0] origin_exp,
  input  [40:0] origin_fix,
  input         origin_high,
  input         origin_fraction,
  input         far_sign,
  input  [15:0] far_sig,
  input  [11:0] far_exp,
  output        dist_zero,
  output        dist_sign,
  output [15:0] dist_sig,
  output        dist_inc,
  output [11:0] dist_exp
);

  // fixed-point bits 40..25 are 2^23..2^8 and bits 24..17 are 2^7..2^0
  wire [15:0] high = origin_fix[40:25];
  wire [7:0]  mid = origin_fix[24:17];
  wire [16:0] low = origin_fix[16:0];

  wire plane_zero = (plane == 8'd0);

  // small adders
  wire [8:0]  mid_plus = {1'b0, mid} + {1'b0, plane};
  wire [8:0]  mid_minus = {1'b0, mid} - {1'b0, plane};
  wire [7:0]  plane_minus = plane - mid - {7'd0, origin_fraction};
  wire [16:0] low_neg;
  wire [15:0] high_inc;
  wire [15:0] high_dec;
  wire        high_carry;

  rtu_box_adder #(.WIDTH(17)) u_low_neg (
    .a         (~low),
    .b         (17'd0),
    .carry_in  (1'b1),
    .sum       (low_neg),
    .carry_out ()
  );

  rtu_box_adder #(.WIDTH(16)) u_high_inc (
    .a         (high),
    .b         (16'd0),
    .carry_in  (1'b1),
    .sum       (high_inc),
    .carry_out (high_carry)
  );

  rtu_box_adder #(.WIDTH(16)) u_high_dec (
    .a         (high),
    .b         (16'hFFFF),
    .carry_in  (1'b0),
    .sum       (high_dec),
    .carry_out ()
  );

  // |o'| >= q, so for a positive o' the distance is negative or zero
  wire covers = origin_high | ~mid_minus[8];
  wire window_neg = ~origin_sign & covers;

  // magnitude on the 2^-17 grid
  reg [41:0] magnitude;
  always @(*) begin
    if (origin_sign)
      magnitude = {(mid_plus[8] ? {high_carry, high_inc} : {1'b0, high}), mid_plus[7:0], low};
    else if (covers)
      magnitude = {1'b0, (mid_minus[8] ? high_dec : high), mid_minus[7:0], low};
    else
      magnitude = {17'd0, plane_minus, low_neg};
  end

  // normalize
  wire [5:0] lead_zeros;
  wire       window_zero;

  rtu_box_lzc #(.LOG(6)) u_lzc (
    .value ({magnitude, 22'd0}),
    .count (lead_zeros),
    .zero  (window_zero)
  );

  // Only the top 16 bits of the normalized value are kept; the bits that fall
  // below them are found with a mask on the unshifted value instead.
  wire [41:0] normal = magnitude << lead_zeros;
  wire [41:0] below = {42{1'b1}} >> ({1'b0, lead_zeros} + 7'd16);
  wire        inexact = |(magnitude & below);
  wire        round_away = (ROUND_UP != 0) ? ~window_neg : window_neg;
  wire [11:0] window_exp = 12'd24 - {6'd0, lead_zeros};

  // result select
  assign dist_zero = plane_zero ? origin_zero : (~origin_large & window_zero);
  assign dist_sign = plane_zero ? ~origin_sign : (origin_large ? far_sign : window_neg);
  assign dist_sig = plane_zero ? origin_sig : (origin_large ? far_sig : normal[41:26]);
  assign dist_inc = ~plane_zero & ~origin_large & round_away & inexact;
  assign dist_exp = plane_zero ? origin_exp : (origin_large ? far_exp : window_exp);

endmodule
