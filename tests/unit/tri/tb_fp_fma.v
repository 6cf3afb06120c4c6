// FMA against model vectors: fma.hex as is, mul.hex as fma(a, b, -0) and as
// fma(-a, b, -0), which must give the negated product
module tb_fp_fma;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5 clk = ~clk;

  reg [127:0] fma_vector;
  reg [95:0]  mul_vector;
  integer     file;

  reg         in_valid;
  reg  [31:0] in_a;
  reg  [31:0] in_b;
  reg  [31:0] in_c;
  wire        out_valid;
  wire [31:0] out_result;

  rtu_fp_fma dut (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .in_valid   (in_valid),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_c       (in_c),
    .out_valid  (out_valid),
    .out_result (out_result)
  );

  // Expected results in issue order
  reg [31:0] expected [0:262143];
  reg [95:0] operands [0:262143];
  integer    issued;
  integer    checked;
  integer    errors;

  always @(posedge clk) begin
    if (out_valid) begin
      if (out_result !== expected[checked]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("FAIL fma %h %h %h: got %h expected %h", operands[checked][95:64], operands[checked][63:32], operands[checked][31:0], out_result, expected[checked]);
        end
      end
      checked = checked + 1;
    end
  end

  task issue;
    input [31:0] a;
    input [31:0] b;
    input [31:0] c;
    input [31:0] result;
    begin
      in_valid = 1'b1;
      in_a     = a;
      in_b     = b;
      in_c     = c;
      expected[issued] = result;
      operands[issued] = {a, b, c};
      issued = issued + 1;
      @(posedge clk);
      #1;
    end
  endtask

  integer i;
  integer gap;
  integer status;

  initial begin
    issued   = 0;
    checked  = 0;
    errors   = 0;
    in_valid = 1'b0;
    in_a     = 32'd0;
    in_b     = 32'd0;
    in_c     = 32'd0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;

    // Back to back, then with bubbles every few operations
    file = $fopen("fma.hex", "r");
    i = 0;
    while (file != 0 && $fscanf(file, "%h\n", fma_vector) == 1) begin
      issue(fma_vector[127:96], fma_vector[95:64], fma_vector[63:32], fma_vector[31:0]);
      if (i % 7 == 3) begin
        in_valid = 1'b0;
        for (gap = 0; gap < i % 3; gap = gap + 1) begin
          @(posedge clk);
          #1;
        end
      end
      i = i + 1;
    end
    if (i == 0) begin
      errors = errors + 1;
      $display("FAIL fma: no vectors in fma.hex");
    end

    file = $fopen("mul.hex", "r");
    i = 0;
    while (file != 0 && $fscanf(file, "%h\n", mul_vector) == 1) begin
      issue(mul_vector[95:64], mul_vector[63:32], 32'h80000000, mul_vector[31:0]);
      if (mul_vector[30:22] == 9'h1ff) begin
        issue({~mul_vector[95], mul_vector[94:64]}, mul_vector[63:32], 32'h80000000, mul_vector[31:0]);
      end else begin
        issue({~mul_vector[95], mul_vector[94:64]}, mul_vector[63:32], 32'h80000000, {~mul_vector[31], mul_vector[30:0]});
      end
      i = i + 1;
    end
    if (i == 0) begin
      errors = errors + 1;
      $display("FAIL fma: no vectors in mul.hex");
    end
    in_valid = 1'b0;
    repeat (10) @(posedge clk);

    if (errors != 0) begin
      $display("FAIL fma: %0d of %0d mismatched", errors, checked);
    end else if (checked != issued) begin
      $display("FAIL fma: %0d issued, %0d results", issued, checked);
    end else begin
      $display("PASS fma: %0d operations", checked);
    end
    $finish;
  end

endmodule
