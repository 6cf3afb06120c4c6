// Product rounded into Q and given as an order key
//
// The key is the Q value with the magnitude inverted for negative numbers and
// bit 23 set for positive ones, so keys compare as unsigned integers and both
// zeros give the same key. A round-up carry out of the significand moves to the
// next exponent, and from the top exponent it is an overflow.
module rtu_box_round (
  input  [17:0] product_high,
  input  [2:0]  product_sticky,
  input  [7:0]  product_biased_exp,
  input  [2:0]  product_underflow,
  input  [2:0]  product_overflow,
  input  [2:0]  product_top,
  input         product_sign,
  input         product_away,
  input         product_nan,
  input         product_inf,
  input         product_zero,
  output [23:0] key,
  output        nan
);

  // leading bit at 32, 31 or 30
  wire lead_high = product_high[17];
  wire lead_mid = ~product_high[17] & product_high[16];

  wire [15:0] sig = lead_high ? product_high[17:2] : (lead_mid ? product_high[16:1] : product_high[15:0]);
  wire        inexact = lead_high ? product_sticky[2] : (lead_mid ? product_sticky[1] : product_sticky[0]);
  wire        underflow = lead_high ? product_underflow[2] : (lead_mid ? product_underflow[1] : product_underflow[0]);
  wire        overflow = lead_high ? product_overflow[2] : (lead_mid ? product_overflow[1] : product_overflow[0]);
  wire        top = lead_high ? product_top[2] : (lead_mid ? product_top[1] : product_top[0]);
  wire [7:0]  biased_exp = product_biased_exp + {6'd0, lead_high, lead_mid};

  // round away from zero
  wire [15:0] sig_next;
  wire        sig_carry;

  rtu_box_adder #(.WIDTH(16)) u_increment (
    .a         (sig),
    .b         (16'd0),
    .carry_in  (1'b1),
    .sum       (sig_next),
    .carry_out (sig_carry)
  );

  wire        round = product_away & inexact;
  wire        carry = round & sig_carry;
  wire [14:0] fraction = round ? sig_next[14:0] : sig[14:0];
  wire [7:0]  exp_next = biased_exp + 8'd1;

  // Magnitude with the range rules. Only a zero product and an underflow
  // rounded toward zero give a zero magnitude, whose key must not depend on
  // the sign.
  wire clamp_high = overflow | (carry & top);
  wire magnitude_zero = ~product_inf & (product_zero | (~overflow & underflow & ~product_away));

  reg [22:0] magnitude;
  always @(*) begin
    if (product_inf)
      magnitude = {8'hFF, 15'd0};
    else if (product_zero)
      magnitude = 23'd0;
    else if (clamp_high)
      magnitude = product_away ? {8'hFF, 15'd0} : {8'hFE, 15'h7FFF};
    else if (underflow)
      magnitude = product_away ? {8'h01, 15'd0} : 23'd0;
    else
      magnitude = {(carry ? exp_next : biased_exp), fraction};
  end

  wire negative = product_sign & ~magnitude_zero;

  assign key = negative ? {1'b0, ~magnitude} : {1'b1, magnitude};
  assign nan = product_nan;

endmodule
