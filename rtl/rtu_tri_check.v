// Primitive block check: counts in range and every used corner below the vertex count
module rtu_tri_check (
  input  [135:0] header,
  output [3:0]   tri_count,
  output         malformed
);

  wire [3:0] vertex_count;
  wire [7:0] corner_bad;

  assign vertex_count = header[35:32];
  assign tri_count    = header[39:36];

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : triangle
      wire [11:0] corners;

      assign corners       = header[40 + 12 * k +: 12];
      assign corner_bad[k] = (k < tri_count) & ((corners[3:0] >= vertex_count) | (corners[7:4] >= vertex_count) | (corners[11:8] >= vertex_count));
    end
  endgenerate

  assign malformed = (vertex_count > 4'd9) | (tri_count > 4'd8) | (|corner_bad);

endmodule
