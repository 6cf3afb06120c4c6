// F32 ray limit rounded into Q (down for tmin, up for tmax) as an order key
module rtu_box_interval_key #(
  parameter ROUND_UP = 0
) (
  input  [31:0] value,
  output [23:0] key,
  output        nan
);

  wire       sign = value[31];
  wire [7:0] exp = value[30:23];
  wire       special = (exp == 8'hFF);
  wire       away = (ROUND_UP != 0) ? ~sign : sign;

  // F32 and Q share the exponent bias, so only the fraction is cut. A carry out
  // of exponent 254 lands on infinity, which is the rule for that direction.
  wire        inexact = |value[7:0];
  wire [22:0] rounded = {exp, value[22:8]} + {22'd0, away & inexact};

  reg [22:0] magnitude;
  always @(*) begin
    if (exp == 8'd0)
      magnitude = 23'd0;
    else if (special)
      magnitude = {8'hFF, 15'd0};
    else
      magnitude = rounded;
  end

  wire negative = sign & (exp != 8'd0);

  assign key = negative ? {1'b0, ~magnitude} : {1'b1, magnitude};
  assign nan = special & (value[22:0] != 23'd0);

endmodule
