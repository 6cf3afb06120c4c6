// Leading-zero count as a binary tree of (any one, count) pairs
module rtu_fp_lzc #(
  parameter WIDTH  = 75,
  parameter LEVELS = 7
) (
  input  [WIDTH-1:0]  value,
  output [LEVELS-1:0] count,
  output              zero
);

  localparam SIZE = 1 << LEVELS;

  // A one is appended below the value, so an all-zero value counts WIDTH
  wire [SIZE-1:0] padded;

  assign padded = {value, 1'b1, {(SIZE - WIDTH - 1){1'b0}}};

  // Node k of level l covers padded bits [SIZE-1-k*2^l -: 2^l]
  wire              any   [0:LEVELS][0:SIZE-1];
  wire [LEVELS-1:0] zeros [0:LEVELS][0:SIZE-1];

  genvar level;
  genvar node;

  generate
    for (node = 0; node < SIZE; node = node + 1) begin : leaf
      assign any[0][node]   = padded[SIZE - 1 - node];
      assign zeros[0][node] = {LEVELS{1'b0}};
    end

    for (level = 1; level <= LEVELS; level = level + 1) begin : tree
      for (node = 0; node < (SIZE >> level); node = node + 1) begin : pair
        wire left_any;
        wire right_any;

        assign left_any  = any[level - 1][2 * node];
        assign right_any = any[level - 1][2 * node + 1];
        assign any[level][node] = left_any | right_any;

        if (level == 1) begin : first
          assign zeros[level][node] = {{(LEVELS - 1){1'b0}}, ~left_any};
        end else begin : upper
          wire [level-2:0] left_zeros;
          wire [level-2:0] right_zeros;

          assign left_zeros  = zeros[level - 1][2 * node][level-2:0];
          assign right_zeros = zeros[level - 1][2 * node + 1][level-2:0];
          assign zeros[level][node][level-1:0] = left_any ? {1'b0, left_zeros} : {1'b1, right_zeros};

          if (level < LEVELS) begin : pad
            assign zeros[level][node][LEVELS-1:level] = {(LEVELS - level){1'b0}};
          end
        end
      end
    end
  endgenerate

  assign count = zeros[LEVELS][0];
  assign zero  = ~|value;

endmodule
