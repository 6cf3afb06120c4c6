// Leading-zero count, built as a balanced tree of two half-width counters
module rtu_box_lzc #(
  parameter LOG = 6
) (
  input  [(1 << LOG) - 1:0] value,
  output [LOG - 1:0]        count,
  output                    zero
);

  localparam HALF = 1 << (LOG - 1);

  generate
    if (LOG == 1) begin : pair
      assign zero = ~value[1] & ~value[0];
      assign count = ~value[1];
    end else begin : split
      wire [LOG - 2:0] upper_count;
      wire [LOG - 2:0] lower_count;
      wire             upper_zero;
      wire             lower_zero;

      rtu_box_lzc #(.LOG(LOG - 1)) u_upper (
        .value (value[2 * HALF - 1:HALF]),
        .count (upper_count),
        .zero  (upper_zero)
      );

      rtu_box_lzc #(.LOG(LOG - 1)) u_lower (
        .value (value[HALF - 1:0]),
        .count (lower_count),
        .zero  (lower_zero)
      );

      assign zero = upper_zero & lower_zero;
      assign count = upper_zero ? {1'b1, lower_count} : {1'b0, upper_count};
    end
  endgenerate

endmodule
