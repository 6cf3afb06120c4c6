`timescale 1ps/1ps

// Unit test of the synchronizers, the clock gate and the SRAM wrappers with their macro models
module rtu_io_cells_tb;

  reg clk = 1'b0;

  always #500 clk = ~clk;

  integer errors = 0;
  integer seed = 7;

  task check(input [8*64-1:0] what, input [255:0] got, input [255:0] expected);
    begin
      if (got !== expected) begin
        errors = errors + 1;
        $display("ERROR at %0t ps: %0s is %h, expected %h", $time, what, got, expected);
      end
    end
  endtask

  // Synchronizer
  reg        sync_rst = 1'b1;
  reg  [3:0] sync_d = 4'd0;
  wire [3:0] sync_q;

  rtu_sync #(.WIDTH(4)) u_sync (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (sync_q)
  );

  // Reset synchronizer
  reg  rst_n = 1'b0;
  reg  test_mode = 1'b0;
  wire rst;

  rtu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // Clock gate on the kit cell
  reg  enable = 1'b0;
  reg  test_en = 1'b0;
  wire gclk;
  integer gated_edges = 0;

  rtu_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always @(posedge gclk)
    gated_edges = gated_edges + 1;

  // SRAM wrappers
  reg          ce = 1'b0;
  reg          we = 1'b0;
  reg  [7:0]   addr = 8'd0;
  reg  [255:0] wdata = 256'd0;
  wire [255:0] rdata_wide;
  wire [127:0] rdata_stack;
  wire [27:0]  rdata_tag;

  rtu_sram_64x256 u_wide (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr[5:0]),
    .wdata (wdata),
    .rdata (rdata_wide)
  );

  rtu_sram_256x128 u_stack (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[127:0]),
    .rdata (rdata_stack)
  );

  rtu_sram_64x28 u_tag (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr[5:0]),
    .wdata (wdata[27:0]),
    .rdata (rdata_tag)
  );

  reg [255:0] image [0:255];
  reg [255:0] word;
  integer     i;
  integer     edges;

  task sram_write(input [7:0] where, input [255:0] data);
    begin
      ce <= 1'b1;
      we <= 1'b1;
      addr <= where;
      wdata <= data;
      @(posedge clk) #1;
      ce <= 1'b0;
      we <= 1'b0;
    end
  endtask

  task sram_read(input [7:0] where);
    begin
      ce <= 1'b1;
      we <= 1'b0;
      addr <= where;
      wdata <= {8{$random(seed)}};
      @(posedge clk) #1;
      ce <= 1'b0;
      #1;
    end
  endtask

  function [255:0] random_word(input integer dummy);
    begin
      random_word = {$random(seed), $random(seed), $random(seed), $random(seed),
                     $random(seed), $random(seed), $random(seed), $random(seed)};
    end
  endfunction

  initial begin
    // Two-flop latency and reset of the synchronizer
    @(posedge clk) #1;
    sync_rst <= 1'b0;
    sync_d <= 4'hA;
    @(posedge clk) #1;
    check("sync after one edge", sync_q, 4'h0);
    @(posedge clk) #1;
    check("sync after two edges", sync_q, 4'hA);
    sync_rst <= 1'b1;
    @(posedge clk) #1;
    check("sync in reset", sync_q, 4'h0);
    sync_rst <= 1'b0;

    // Reset synchronizer asserts and releases two edges after the raw reset
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    #1;
    check("reset asserted", rst, 1'b1);
    rst_n <= 1'b1;
    @(posedge clk) #1;
    check("reset one edge after release", rst, 1'b1);
    @(posedge clk) #1;
    check("reset two edges after release", rst, 1'b0);
    rst_n <= 1'b0;
    @(posedge clk) #1;
    check("reset one edge after assertion", rst, 1'b0);
    @(posedge clk) #1;
    check("reset two edges after assertion", rst, 1'b1);

    // Test mode hands the reset to the raw pin at once
    test_mode = 1'b1;
    rst_n = 1'b1;
    #1 check("test-mode reset released", rst, 1'b0);
    rst_n = 1'b0;
    #1 check("test-mode reset asserted", rst, 1'b1);
    test_mode = 1'b0;
    rst_n = 1'b1;

    // Clock gate passes whole pulses only while enabled or in test
    @(posedge clk) #1;
    edges = gated_edges;
    repeat (4) @(posedge clk);
    #1;
    check("gated edges while disabled", gated_edges - edges, 0);
    enable <= 1'b1;
    @(posedge clk) #1;
    edges = gated_edges;
    repeat (4) @(posedge clk);
    #1;
    check("gated edges while enabled", gated_edges - edges, 4);
    enable <= 1'b0;
    @(posedge clk) #1;
    #200 enable = 1'b1;
    #100 enable = 1'b0;
    #1 edges = gated_edges;
    repeat (2) @(posedge clk);
    #1;
    check("gated edges after an enable glitch in the high phase", gated_edges - edges, 0);
    test_en <= 1'b1;
    @(posedge clk) #1;
    edges = gated_edges;
    repeat (3) @(posedge clk);
    #1;
    check("gated edges in test", gated_edges - edges, 3);
    test_en <= 1'b0;

    // Every word of each macro written whole, then read back
    for (i = 0; i < 256; i = i + 1) begin
      image[i] = random_word(0);
      sram_write(i, image[i]);
    end
    for (i = 0; i < 256; i = i + 1) begin
      sram_write(i, image[i] ^ 256'd1);
      image[i] = image[i] ^ 256'd1;
    end
    for (i = 0; i < 256; i = i + 1) begin
      sram_read(i);
      check("stack read", rdata_stack, image[i][127:0]);
      if (i >= 192) begin
        check("wide read", rdata_wide, image[i]);
        check("tag read", rdata_tag, image[i][27:0]);
      end
    end

    // Read data hold through idle cycles and writes
    sram_read(8'd200);
    word = image[200];
    repeat (3) @(posedge clk);
    #1;
    sram_write(8'd200, ~word);
    sram_write(8'd17, ~word);
    #1 check("wide read data held", rdata_wide, word);
    check("stack read data held", rdata_stack, word[127:0]);
    check("tag read data held", rdata_tag, word[27:0]);
    sram_read(8'd200);
    check("wide read after overwrite", rdata_wide, ~word);

    if (errors == 0)
      $display("PASS rtu_io_cells");
    else
      $display("FAIL rtu_io_cells with %0d errors", errors);
    $finish;
  end

endmodule
