// Box test of the seven children on BOX_TESTERS testers, two cycles per node
//
// Children 0 to N-1 enter the testers in the first cycle of a node and the rest
// in the second, so every tester holds one child per stage and the results of
// the second group come one cycle after the first. The node planes and the ray
// values are copied forward every second cycle, when their source may next be
// reloaded, so each group sees its own node's values in every stage.
module rtu_box_test #(
  parameter BOX_TESTERS = 4
) (
  input          clk,
  input          test_en,
  input  [6:1]   stage_valid,
  input  [335:0] planes,
  input  [2:0]   origin_sign,
  input  [2:0]   origin_zero,
  input  [2:0]   lo_origin_large,
  input  [47:0]  lo_origin_sig,
  input  [35:0]  lo_origin_exp,
  input  [122:0] lo_origin_fix,
  input  [2:0]   hi_origin_large,
  input  [47:0]  hi_origin_sig,
  input  [35:0]  hi_origin_exp,
  input  [122:0] hi_origin_fix,
  input  [47:0]  hi_far_sig,
  input  [35:0]  hi_far_exp,
  input  [2:0]   recip_sign,
  input  [2:0]   recip_inf,
  input  [2:0]   recip_zero,
  input  [47:0]  recip_down_sig,
  input  [35:0]  recip_down_exp,
  input  [47:0]  recip_up_sig,
  input  [35:0]  recip_up_exp,
  input  [2:0]   no_cull,
  input  [23:0]  tmin_key,
  input  [23:0]  tmax_key,
  input          ray_pass,
  output [BOX_TESTERS - 1:0]      hit,
  output [24 * BOX_TESTERS - 1:0] tnear
);

  localparam FIRST = BOX_TESTERS;
  localparam SECOND = 7 - BOX_TESTERS;
  localparam SECOND_BITS = (SECOND > 0) ? 48 * SECOND : 1;

  // node planes for both groups
  wire hold_clk;
  wire second_clk;
  wire late_clk;

  rtu_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (stage_valid[1]),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  rtu_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (stage_valid[3]),
    .test_en (test_en),
    .gclk    (second_clk)
  );

  rtu_clock_gate u_late_gate (
    .clk     (clk),
    .enable  (stage_valid[4]),
    .test_en (test_en),
    .gclk    (late_clk)
  );

  reg [48 * FIRST - 1:0] first_planes;
  reg [SECOND_BITS - 1:0] held_planes;
  reg [SECOND_BITS - 1:0] second_planes;

  always @(posedge hold_clk) begin
    first_planes <= planes[0 +: 48 * FIRST];
    held_planes <= planes[335 -: SECOND_BITS];
  end

  always @(posedge second_clk) begin
    second_planes <= held_planes;
  end

  // Ray values for stage 2 of the second group and for every stage 3; the
  // transform outputs are reloaded at the end of the first group's stage 2.
  reg [2:0]  late_recip_sign;
  reg [2:0]  late_recip_inf;
  reg [2:0]  late_recip_zero;
  reg [47:0] late_recip_down_sig;
  reg [35:0] late_recip_down_exp;
  reg [47:0] late_recip_up_sig;
  reg [35:0] late_recip_up_exp;
  reg [2:0]  late_no_cull;
  reg [23:0] late_tmin_key;
  reg [23:0] late_tmax_key;
  reg        late_ray_pass;

  always @(posedge late_clk) begin
    late_recip_sign <= recip_sign;
    late_recip_inf <= recip_inf;
    late_recip_zero <= recip_zero;
    late_recip_down_sig <= recip_down_sig;
    late_recip_down_exp <= recip_down_exp;
    late_recip_up_sig <= recip_up_sig;
    late_recip_up_exp <= recip_up_exp;
    late_no_cull <= no_cull;
    late_tmin_key <= tmin_key;
    late_tmax_key <= tmax_key;
    late_ray_pass <= ray_pass;
  end

  wire second_distance = stage_valid[4];
  wire second_product = stage_valid[5];

  wire [2:0]  product_recip_sign = second_product ? late_recip_sign : recip_sign;
  wire [2:0]  product_recip_inf = second_product ? late_recip_inf : recip_inf;
  wire [2:0]  product_recip_zero = second_product ? late_recip_zero : recip_zero;
  wire [47:0] product_recip_down_sig = second_product ? late_recip_down_sig : recip_down_sig;
  wire [35:0] product_recip_down_exp = second_product ? late_recip_down_exp : recip_down_exp;
  wire [47:0] product_recip_up_sig = second_product ? late_recip_up_sig : recip_up_sig;
  wire [35:0] product_recip_up_exp = second_product ? late_recip_up_exp : recip_up_exp;

  // testers
  genvar k;
  generate
    for (k = 0; k < BOX_TESTERS; k = k + 1) begin : tester
      wire [47:0] child_planes;
      wire        load_distance;
      wire        load_product;
      wire        load_result;

      if (k < SECOND) begin : shared
        assign child_planes = second_distance ? second_planes[48 * k +: 48] : first_planes[48 * k +: 48];
        assign load_distance = stage_valid[3] | stage_valid[4];
        assign load_product = stage_valid[4] | stage_valid[5];
        assign load_result = stage_valid[5] | stage_valid[6];
      end else begin : single
        assign child_planes = first_planes[48 * k +: 48];
        assign load_distance = stage_valid[3];
        assign load_product = stage_valid[4];
        assign load_result = stage_valid[5];
      end

      rtu_box_tester u_tester (
        .clk               (clk),
        .test_en           (test_en),
        .load_distance     (load_distance),
        .load_product      (load_product),
        .load_result       (load_result),
        .planes            (child_planes),
        .origin_sign       (origin_sign),
        .origin_zero       (origin_zero),
        .lo_origin_large   (lo_origin_large),
        .lo_origin_sig     (lo_origin_sig),
        .lo_origin_exp     (lo_origin_exp),
        .lo_origin_fix     (lo_origin_fix),
        .hi_origin_large   (hi_origin_large),
        .hi_origin_sig     (hi_origin_sig),
        .hi_origin_exp     (hi_origin_exp),
        .hi_origin_fix     (hi_origin_fix),
        .hi_far_sig        (hi_far_sig),
        .hi_far_exp        (hi_far_exp),
        .recip_sign        (product_recip_sign),
        .recip_inf         (product_recip_inf),
        .recip_zero        (product_recip_zero),
        .recip_down_sig    (product_recip_down_sig),
        .recip_down_exp    (product_recip_down_exp),
        .recip_up_sig      (product_recip_up_sig),
        .recip_up_exp      (product_recip_up_exp),
        .result_recip_sign (late_recip_sign),
        .result_no_cull    (late_no_cull),
        .result_tmin_key   (late_tmin_key),
        .result_tmax_key   (late_tmax_key),
        .result_ray_pass   (late_ray_pass),
        .hit               (hit[k]),
        .tnear             (tnear[24 * k +: 24])
      );
    end
  endgenerate

endmodule
