// Push word build against a reference stack: every top index (lane offsets 0 to 3), every hit
// count, format errors and overflow
`timescale 1ps/1ps
module tb_push;

  reg  [4:0]   top;
  reg  [95:0]  kept;
  reg          below_leaf;
  reg  [3:0]   count;
  reg  [223:0] entries;
  reg          format_error;
  wire [127:0] word_a;
  wire [127:0] word_b;
  wire [127:0] word_c;
  wire         write_a;
  wire         write_b;
  wire         write_c;
  wire [4:0]   new_top;
  wire         new_top_leaf;
  wire         done;
  wire [1:0]   error;
  wire [6:0]   tail_mask;
  wire [6:0]   tail_leaf;

  rtu_stack_push dut (
    .top          (top),
    .kept         (kept),
    .below_leaf   (below_leaf),
    .count        (count),
    .entries      (entries),
    .format_error (format_error),
    .word_a       (word_a),
    .word_b       (word_b),
    .word_c       (word_c),
    .write_a      (write_a),
    .write_b      (write_b),
    .write_c      (write_c),
    .new_top      (new_top),
    .new_top_leaf (new_top_leaf),
    .done         (done),
    .error        (error),
    .tail_mask    (tail_mask),
    .tail_leaf    (tail_leaf)
  );

  reg [31:0]  stack [0:47];
  reg [31:0]  memory [0:47];
  reg [127:0] word;
  integer     seed = 5;
  integer     failures = 0;
  integer     cases = 0;
  integer     t;
  integer     k;
  integer     f;
  integer     rep;
  integer     j;
  integer     w;
  integer     sp;
  integer     overflow_cases = 0;

  task fail;
    input [8*40:1] what;
    begin
      if (failures < 10)
        $display("FAIL: %0s at top %0d count %0d format %0d", what, t, k, f);
      failures = failures + 1;
    end
  endtask

  initial begin
    for (t = 0; t < 32; t = t + 1)
      for (k = 0; k < 8; k = k + 1)
        for (f = 0; f < 2; f = f + 1)
          for (rep = 0; rep < 4; rep = rep + 1) begin
            cases = cases + 1;

            // macro contents before the visit, and the stack after the pop
            for (j = 0; j < 48; j = j + 1) begin
              memory[j] = $random(seed);
              stack[j] = memory[j];
            end
            top = t;
            kept = {memory[4 * (t / 4) + 2], memory[4 * (t / 4) + 1], memory[4 * (t / 4)]};
            below_leaf = (t > 0) ? memory[t - 1][31] : 1'b0;
            count = k;
            format_error = f;
            for (j = 0; j < 7; j = j + 1)
              entries[32 * j +: 32] = (j < k) ? $random(seed) : 32'd0;
            #1;

            // reference push: farthest first, nearest on top
            sp = t;
            for (j = k - 1; j >= 0; j = j - 1) begin
              stack[sp] = entries[32 * j +: 32];
              sp = sp + 1;
            end

            if (f) begin
              if (!done || (error != 2'b11) || write_a || write_b || write_c)
                fail("format error");
            end else if (t + k > 32) begin
              overflow_cases = overflow_cases + 1;
              if (!done || (error != 2'b10) || write_a || write_b || write_c)
                fail("overflow");
            end else begin
              if (error != 2'b00)
                fail("error flagged");
              if (done != (sp == 0))
                fail("done");
              if ((sp > 0) && (new_top != sp - 1))
                fail("new top");
              if ((sp > 0) && (new_top_leaf != stack[sp - 1][31]))
                fail("top type");
              // every word that holds a new entry is written whole and right below the new top
              for (w = 0; w < 3; w = w + 1) begin
                word = (w == 0) ? word_a : ((w == 1) ? word_b : word_c);
                if ((4 * (t / 4 + w) < sp) && (t < 4 * (t / 4 + w) + 4) && (k > 0)) begin
                  if (!((w == 0) ? write_a : ((w == 1) ? write_b : write_c)))
                    fail("word not written");
                  for (j = 0; j < 4; j = j + 1)
                    if ((4 * (t / 4 + w) + j < sp) && (word[32 * j +: 32] !== stack[4 * (t / 4 + w) + j]))
                      fail("lane content");
                  if ((t / 4 + w < 7) && (4 * (t / 4 + w) + 3 < sp) && (!tail_mask[t / 4 + w] || (tail_leaf[t / 4 + w] != stack[4 * (t / 4 + w) + 3][31])))
                    fail("entry-3 type");
                end else if ((w == 0) ? write_a : ((w == 1) ? write_b : write_c)) begin
                  fail("extra word written");
                end
              end
            end
          end
    if ((failures == 0) && (overflow_cases > 0))
      $display("PASS push: %0d cases, %0d overflows", cases, overflow_cases);
    else
      $display("FAILED push: %0d failures", failures);
    $finish;
  end

endmodule
