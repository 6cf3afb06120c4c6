// 32-bit adder with a Sklansky carry tree, so that the sum is ready in five prefix levels
module rtu_add32 (
  input  [31:0] a,
  input  [31:0] b,
  output [31:0] sum
);

  wire [31:0] g0 = a & b;
  wire [31:0] p0 = a ^ b;

  // prefix levels: group generate and propagate over spans of 2, 4, 8, 16 and 32
  wire [31:0] g [0:5];
  wire [31:0] p [0:5];

  assign g[0] = g0;
  assign p[0] = p0;

  genvar level;
  genvar position;
  generate
    for (level = 0; level < 5; level = level + 1) begin : g_level
      for (position = 0; position < 32; position = position + 1) begin : g_bit
        if (((position >> level) & 1) == 1) begin : g_merge
          localparam FROM = ((position >> level) << level) - 1;
          assign g[level + 1][position] = g[level][position] | (p[level][position] & g[level][FROM]);
          assign p[level + 1][position] = p[level][position] & p[level][FROM];
        end else begin : g_pass
          assign g[level + 1][position] = g[level][position];
          assign p[level + 1][position] = p[level][position];
        end
      end
    end
  endgenerate

  wire [31:0] carry = {g[5][30:0], 1'b0};

  assign sum = p0 ^ carry;

endmodule
