// Parallel-prefix adder (Kogge-Stone), for the carry chains that set a stage's depth
module rtu_box_adder #(
  parameter WIDTH = 32
) (
  input  [WIDTH - 1:0] a,
  input  [WIDTH - 1:0] b,
  input                carry_in,
  output [WIDTH - 1:0] sum,
  output               carry_out
);

  localparam LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  wire [WIDTH - 1:0] half_sum = a ^ b;

  // Level l merges each bit's group with the one 2^(l-1) below it.
  genvar l;
  generate
    for (l = 0; l <= LEVELS; l = l + 1) begin : level
      wire [WIDTH - 1:0] generate_bits;
      wire [WIDTH - 1:0] propagate_bits;

      if (l == 0) begin : bits
        assign generate_bits = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
        assign propagate_bits = half_sum;
      end else begin : span
        wire [WIDTH - 1:0] lower_generate = level[l - 1].generate_bits << (1 << (l - 1));
        wire [WIDTH - 1:0] lower_propagate = level[l - 1].propagate_bits << (1 << (l - 1));
        assign generate_bits = level[l - 1].generate_bits | (level[l - 1].propagate_bits & lower_generate);
        assign propagate_bits = level[l - 1].propagate_bits & lower_propagate;
      end
    end
  endgenerate

  wire [WIDTH - 1:0] carry = level[LEVELS].generate_bits;

  assign sum = half_sum ^ {carry[WIDTH - 2:0], carry_in};
  assign carry_out = carry[WIDTH - 1];

endmodule
