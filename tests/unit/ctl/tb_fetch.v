// Owed-return record across a core reset alone: a node return and a primitive return (held between
// its beats) still owed at the reset are dropped after it, and their IDs are not issued before that
`timescale 1ps/1ps
module tb_fetch;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg both_rst = 1'b1;

  always #500 clk = ~clk;

  wire         fetch_req_valid;
  reg          fetch_req_ready = 1'b0;
  wire [31:0]  fetch_req_addr;
  wire [6:0]   fetch_req_id;
  reg          fetch_rsp_valid = 1'b0;
  wire         fetch_rsp_ready;
  reg  [511:0] fetch_rsp_data = 512'd0;
  reg  [6:0]   fetch_rsp_id = 7'd0;
  reg          node_valid = 1'b0;
  reg  [3:0]   node_entry = 4'd0;
  reg  [30:0]  node_index = 31'd0;
  wire         node_taken;
  wire [15:0]  node_owed;
  reg          leaf_valid = 1'b0;
  reg  [5:0]   leaf_slot = 6'd0;
  reg  [30:0]  leaf_index = 31'd0;
  reg          leaf_buf = 1'b0;
  wire         node_fill_valid;
  wire [3:0]   node_fill_entry;
  wire         prim_fill_valid;
  wire         prim_fill_buf;
  wire         prim_fill_beat;
  wire [511:0] fill_data;

  rtu_fetch dut (
    .clk             (clk),
    .rst             (rst),
    .both_rst        (both_rst),
    .test_en         (1'b0),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_id    (fetch_req_id),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_ready (fetch_rsp_ready),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_id    (fetch_rsp_id),
    .node_valid      (node_valid),
    .node_entry      (node_entry),
    .node_index      (node_index),
    .node_base       (32'h00004000),
    .node_taken      (node_taken),
    .node_owed       (node_owed),
    .prim_base       (32'h00008000),
    .leaf_valid      (leaf_valid),
    .leaf_slot       (leaf_slot),
    .leaf_index      (leaf_index),
    .leaf_buf        (leaf_buf),
    .node_fill_valid (node_fill_valid),
    .node_fill_entry (node_fill_entry),
    .prim_fill_valid (prim_fill_valid),
    .prim_fill_buf   (prim_fill_buf),
    .prim_fill_beat  (prim_fill_beat),
    .fill_data       (fill_data)
  );

  integer failures = 0;
  integer prim_beats = 0;
  integer node_fills = 0;
  reg     expect_prim = 1'b0;
  reg     rst_q = 1'b1;

  task fail;
    input [8*48:1] what;
    begin
      $display("FAIL: %0s", what);
      failures = failures + 1;
    end
  endtask

  always @(posedge clk) begin
    if (prim_fill_valid) begin
      if (!expect_prim)
        fail("stale primitive beat delivered");
      if (prim_fill_beat != prim_beats[0])
        fail("primitive beats out of phase");
      if (fill_data[31:0] != prim_beats)
        fail("primitive beat data");
      prim_beats = prim_beats + 1;
    end
    if (node_fill_valid)
      node_fills = node_fills + 1;
    // the reset acts at the edge that ends its first cycle
    if (rst && rst_q && (fetch_req_valid || fetch_rsp_ready))
      fail("port active in reset");
    rst_q <= rst;
  end

  task send_return;
    input [6:0]  id;
    input [31:0] word;
    begin
      @(posedge clk);
      #100;
      fetch_rsp_valid = 1'b1;
      fetch_rsp_id = id;
      fetch_rsp_data = {16{word}};
      @(posedge clk);
      while (!fetch_rsp_ready)
        @(posedge clk);
      #100;
      fetch_rsp_valid = 1'b0;
    end
  endtask

  // take whatever is offered at the request port, return its ID
  task take_request;
    output [6:0] id;
    begin
      @(posedge clk);
      #100;
      fetch_req_ready = 1'b1;
      @(posedge clk);
      while (!fetch_req_valid)
        @(posedge clk);
      id = fetch_req_id;
      #100;
      fetch_req_ready = 1'b0;
    end
  endtask

  reg [6:0] id;
  integer   wait_cycles;

  initial begin
    repeat (4) @(posedge clk);
    #100;
    rst = 1'b0;
    both_rst = 1'b0;

    // node entry 3 and the primitive block of slot 5 are requested and taken
    node_valid = 1'b1;
    node_entry = 4'd3;
    node_index = 31'h1234;
    @(posedge clk);
    while (!node_taken)
      @(posedge clk);
    #100;
    node_valid = 1'b0;
    take_request(id);
    if ((id != 7'd3) || (fetch_req_addr != 32'h5234))
      fail("node request");
    leaf_valid = 1'b1;
    leaf_slot = 6'd5;
    leaf_index = 31'd7;
    leaf_buf = 1'b1;
    @(posedge clk);
    #100;
    leaf_valid = 1'b0;
    take_request(id);
    if ((id != 7'h45) || (fetch_req_addr != 32'h800e))
      fail("primitive request");

    // beat 0 arrives, then the core alone is reset
    expect_prim = 1'b1;
    send_return(7'h45, 32'd0);
    repeat (2) @(posedge clk);
    expect_prim = 1'b0;
    #100;
    rst = 1'b1;
    repeat (10) @(posedge clk);
    #100;
    rst = 1'b0;
    if (node_owed[3] != 1'b1)
      fail("owed record lost in the core reset");

    // a new ray in slot 5 at a leaf: its request waits for the stale return
    leaf_valid = 1'b1;
    leaf_slot = 6'd5;
    leaf_index = 31'd9;
    leaf_buf = 1'b0;
    @(posedge clk);
    #100;
    leaf_valid = 1'b0;
    fetch_req_ready = 1'b1;
    repeat (20) @(posedge clk);
    if (fetch_req_valid)
      fail("owed primitive ID issued again");
    fetch_req_ready = 1'b0;

    // the stale second beat and the stale node return are dropped
    send_return(7'h45, 32'd1);
    send_return(7'h03, 32'd9);
    @(posedge clk);
    #100;
    if (node_owed[3] != 1'b0)
      fail("node ID still owed after its return");
    take_request(id);
    if ((id != 7'h45) || (fetch_req_addr != 32'h8012))
      fail("primitive request after the stale return");

    // the new block comes back in two beats and both reach the buffer
    expect_prim = 1'b1;
    prim_beats = 0;
    send_return(7'h45, 32'd0);
    send_return(7'h45, 32'd1);
    repeat (3) @(posedge clk);
    if (prim_beats != 2)
      fail("new primitive block not delivered");

    // both resets together clear the record
    node_valid = 1'b1;
    node_entry = 4'd6;
    @(posedge clk);
    while (!node_taken)
      @(posedge clk);
    #100;
    node_valid = 1'b0;
    take_request(id);
    repeat (2) @(posedge clk);
    #100;
    rst = 1'b1;
    both_rst = 1'b1;
    repeat (4) @(posedge clk);
    #100;
    rst = 1'b0;
    both_rst = 1'b0;
    if (node_owed != 16'd0)
      fail("both resets left an owed ID");

    repeat (4) @(posedge clk);
    if (failures == 0)
      $display("PASS fetch: %0d node returns passed on, %0d primitive beats", node_fills, prim_beats);
    else
      $display("FAILED fetch: %0d failures", failures);
    $finish;
  end

endmodule
