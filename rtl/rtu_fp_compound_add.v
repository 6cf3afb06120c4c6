// Sklansky prefix adder giving a + b and a + b + 1 from one carry tree
module rtu_fp_compound_add #(
  parameter WIDTH  = 76,
  parameter LEVELS = 7
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] sum_plus_one
);

  // Group generate and propagate over bits [i:0] after the last level
  wire [WIDTH-1:0] generate_bits  [0:LEVELS];
  wire [WIDTH-1:0] propagate_bits [0:LEVELS];
  wire [WIDTH-1:0] half_sum;

  assign half_sum          = a ^ b;
  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = half_sum;

  genvar level;
  genvar i;

  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : tree
      for (i = 0; i < WIDTH; i = i + 1) begin : bit_node
        if ((i >> (level - 1)) % 2 == 1) begin : merge
          localparam integer J = ((i >> (level - 1)) << (level - 1)) - 1;

          assign generate_bits[level][i]  = generate_bits[level - 1][i] | (propagate_bits[level - 1][i] & generate_bits[level - 1][J]);
          assign propagate_bits[level][i] = propagate_bits[level - 1][i] & propagate_bits[level - 1][J];
        end else begin : pass
          assign generate_bits[level][i]  = generate_bits[level - 1][i];
          assign propagate_bits[level][i] = propagate_bits[level - 1][i];
        end
      end
    end
  endgenerate

  // Carries into each bit with carry-in 0 and 1
  wire [WIDTH-1:0] carry_zero;
  wire [WIDTH-1:0] carry_one;

  assign carry_zero = {generate_bits[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_one  = {generate_bits[LEVELS][WIDTH-2:0] | propagate_bits[LEVELS][WIDTH-2:0], 1'b1};

  assign sum          = half_sum ^ carry_zero;
  assign sum_plus_one = half_sum ^ carry_one;

endmodule
