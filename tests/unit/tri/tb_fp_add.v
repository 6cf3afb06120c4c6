// Adder against model vectors: add.hex with in_sub low, sub.hex with it high
module tb_fp_add;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5 clk = ~clk;

  reg [95:0] add_vector;
  reg [95:0] sub_vector;
  integer    add_file;
  integer    sub_file;

  reg         in_valid;
  reg  [31:0] in_a;
  reg  [31:0] in_b;
  reg         in_sub;
  wire        out_valid;
  wire [31:0] out_result;

  rtu_fp_add dut (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .in_valid   (in_valid),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_sub     (in_sub),
    .out_valid  (out_valid),
    .out_result (out_result)
  );

  reg [31:0] expected [0:262143];
  reg [64:0] operands [0:262143];
  integer    issued;
  integer    checked;
  integer    errors;

  always @(posedge clk) begin
    if (out_valid) begin
      if (out_result !== expected[checked]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("FAIL %s %h %h: got %h expected %h", operands[checked][64] ? "sub" : "add", operands[checked][63:32], operands[checked][31:0], out_result, expected[checked]);
        end
      end
      checked = checked + 1;
    end
  end

  task issue;
    input [31:0] a;
    input [31:0] b;
    input        subtract;
    input [31:0] result;
    begin
      in_valid = 1'b1;
      in_a     = a;
      in_b     = b;
      in_sub   = subtract;
      expected[issued] = result;
      operands[issued] = {subtract, a, b};
      issued = issued + 1;
      @(posedge clk);
      #1;
    end
  endtask

  integer i;

  initial begin
    issued   = 0;
    checked  = 0;
    errors   = 0;
    in_valid = 1'b0;
    in_a     = 32'd0;
    in_b     = 32'd0;
    in_sub   = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;

    // Additions and subtractions interleaved, with a bubble now and then
    add_file = $fopen("add.hex", "r");
    sub_file = $fopen("sub.hex", "r");
    i = 0;
    while (add_file != 0 && sub_file != 0 && $fscanf(add_file, "%h\n", add_vector) == 1 && $fscanf(sub_file, "%h\n", sub_vector) == 1) begin
      issue(add_vector[95:64], add_vector[63:32], 1'b0, add_vector[31:0]);
      issue(sub_vector[95:64], sub_vector[63:32], 1'b1, sub_vector[31:0]);
      if (i % 5 == 2) begin
        in_valid = 1'b0;
        @(posedge clk);
        #1;
      end
      i = i + 1;
    end
    if (i == 0) begin
      errors = errors + 1;
      $display("FAIL add: no vectors in add.hex and sub.hex");
    end
    in_valid = 1'b0;
    repeat (10) @(posedge clk);

    if (errors != 0) begin
      $display("FAIL add: %0d of %0d mismatched", errors, checked);
    end else if (checked != issued) begin
      $display("FAIL add: %0d issued, %0d results", issued, checked);
    end else begin
      $display("PASS add: %0d operations", checked);
    end
    $finish;
  end

endmodule
