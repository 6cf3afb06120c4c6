// Plane distance times the transformed reciprocal, exact product
//
// For a lo plane the product is rounded away from zero when the distance is
// negative, for a hi plane when it is positive, whichever of entry and exit the
// plane is. The reciprocal bound is picked to match, so rsel follows from the
// distance sign alone. The multiplier is radix-4 Booth on the distance with the
// pending round-up increment as bit -1, which recodes (sig + inc) exactly and
// saves an incrementer. Partial products are summed modulo 2^34 with the usual
// sign-extension constants folded into the rows.
module rtu_box_scale #(
  parameter ROUND_UP = 0
) (
  input         dist_zero,
  input         dist_sign,
  input  [15:0] dist_sig,
  input         dist_inc,
  input  [11:0] dist_exp,
  input         recip_sign,
  input         recip_inf,
  input         recip_zero,
  input  [15:0] recip_down_sig,
  input  [11:0] recip_down_exp,
  input  [15:0] recip_up_sig,
  input  [11:0] recip_up_exp,
  output [32:0] product,
  output [11:0] product_exp,
  output        product_sign,
  output        product_away,
  output        product_nan,
  output        product_inf,
  output        product_zero
);

  wire away = (ROUND_UP != 0) ? ~dist_sign : dist_sign;

  wire [15:0] recip_sig = away ? recip_up_sig : recip_down_sig;
  wire [11:0] recip_exp = away ? recip_up_exp : recip_down_exp;

  // Booth digits of {dist_sig, dist_inc}, bit 0 standing for bit -1
  wire [18:0] booth = {2'b00, dist_sig, dist_inc};
  wire [305:0] rows;
  wire [8:0]   negative;

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : digit
      wire low = booth[2 * i];
      wire mid = booth[2 * i + 1];
      wire high = booth[2 * i + 2];
      wire one = mid ^ low;
      wire two = (high & ~mid & ~low) | (~high & mid & low);
      wire [16:0] magnitude = ({17{one}} & {1'b0, recip_sig}) | ({17{two}} & {recip_sig, 1'b0});
      wire [16:0] partial = magnitude ^ {17{high}};

      assign negative[i] = high;

      if (i == 0) begin : first
        assign rows[0 +: 34] = {14'd0, ~high, high, high, partial};
      end else begin : other
        wire [33:0] placed = {15'd0, 1'b1, ~high, partial} << (2 * i);
        wire [33:0] carry_in = {33'd0, negative[i - 1]} << (2 * i - 2);
        assign rows[34 * i +: 34] = placed | carry_in;
      end
    end
  endgenerate

  // 9 rows to 2 in four carry-save levels
  wire [33:0] sum_a;
  wire [33:0] carry_a;
  wire [33:0] sum_b;
  wire [33:0] carry_b;
  wire [33:0] sum_c;
  wire [33:0] carry_c;
  wire [33:0] sum_d;
  wire [33:0] carry_d;
  wire [33:0] sum_e;
  wire [33:0] carry_e;
  wire [33:0] sum_f;
  wire [33:0] carry_f;
  wire [33:0] sum_g;
  wire [33:0] carry_g;

  rtu_box_csa u_csa_a (.a(rows[0 +: 34]), .b(rows[34 +: 34]), .c(rows[68 +: 34]), .sum(sum_a), .carry(carry_a));
  rtu_box_csa u_csa_b (.a(rows[102 +: 34]), .b(rows[136 +: 34]), .c(rows[170 +: 34]), .sum(sum_b), .carry(carry_b));
  rtu_box_csa u_csa_c (.a(rows[204 +: 34]), .b(rows[238 +: 34]), .c(rows[272 +: 34]), .sum(sum_c), .carry(carry_c));
  rtu_box_csa u_csa_d (.a(sum_a), .b(carry_a), .c(sum_b), .sum(sum_d), .carry(carry_d));
  rtu_box_csa u_csa_e (.a(carry_b), .b(sum_c), .c(carry_c), .sum(sum_e), .carry(carry_e));
  rtu_box_csa u_csa_f (.a(sum_d), .b(carry_d), .c(sum_e), .sum(sum_f), .carry(carry_f));
  rtu_box_csa u_csa_g (.a(sum_f), .b(carry_f), .c(carry_e), .sum(sum_g), .carry(carry_g));

  wire [33:0] total = sum_g + carry_g;

  assign product = total[32:0];
  assign product_exp = dist_exp + recip_exp;
  assign product_sign = dist_sign ^ recip_sign;
  assign product_away = away;

  // 0 x inf is the only NaN
  assign product_nan = dist_zero & recip_inf;
  assign product_inf = ~dist_zero & recip_inf;
  assign product_zero = (dist_zero | recip_zero) & ~recip_inf;

endmodule
