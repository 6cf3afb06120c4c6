// Product rounded into Q and given as an order key
//
// The key is the Q value with the magnitude inverted for negative numbers and
// bit 23 set for positive ones, so keys compare as unsigned integers and both
// zeros give the same key. Rounding away from zero may carry into the exponent
// field, which also turns the largest Q into infinity as the rules require.
module rtu_box_round (
  input  [32:0] product,
  input  [11:0] product_exp,
  input         product_sign,
  input         product_away,
  input         product_nan,
  input         product_inf,
  input         product_zero,
  output [23:0] key,
  output        nan
);

  // normalize (the product lies in [2^30, 2^33))
  reg [15:0] sig;
  reg        inexact;
  reg [1:0]  lead;
  always @(*) begin
    if (product[32]) begin
      sig = product[32:17];
      inexact = |product[16:0];
      lead = 2'd2;
    end else if (product[31]) begin
      sig = product[31:16];
      inexact = |product[15:0];
      lead = 2'd1;
    end else begin
      sig = product[30:15];
      inexact = |product[14:0];
      lead = 2'd0;
    end
  end

  wire [11:0] exact_exp = product_exp + {10'd0, lead};
  wire        overflow = ~exact_exp[11] & (exact_exp > 12'd127);
  wire        underflow = exact_exp[11] & (exact_exp < 12'hF82);
  wire [7:0]  biased_exp = exact_exp[7:0] + 8'd127;
  wire [22:0] rounded = {biased_exp, sig[14:0]} + {22'd0, product_away & inexact};

  // magnitude with the range rules
  reg [22:0] magnitude;
  always @(*) begin
    if (product_inf)
      magnitude = {8'hFF, 15'd0};
    else if (product_zero)
      magnitude = 23'd0;
    else if (overflow)
      magnitude = product_away ? {8'hFF, 15'd0} : {8'hFE, 15'h7FFF};
    else if (underflow)
      magnitude = product_away ? {8'h01, 15'd0} : 23'd0;
    else
      magnitude = rounded;
  end

  wire negative = product_sign & (magnitude != 23'd0);

  assign key = negative ? {1'b0, ~magnitude} : {1'b1, magnitude};
  assign nan = product_nan;

endmodule
