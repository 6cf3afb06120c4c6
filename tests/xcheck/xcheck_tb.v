`timescale 1ps/1ps

// Four-state reset check of paju_rtu: no control output may be unknown once the resets have acted
module xcheck_tb;

  localparam integer CORE_PERIOD = 1111;
  localparam integer APB_PERIOD = 5000;
  localparam integer RESET_APB_CYCLES = 8;

  // Two synchronizer stages and the output register, plus one edge of margin
  localparam integer RESET_LATENCY = 4;

  localparam integer IDLE_CYCLES = 300;
  localparam integer RAY_TIMEOUT = 3000;
  localparam integer TAIL_CYCLES = 300;

  reg core_clk = 1'b0;
  reg apb_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2) core_clk = 1'b1;
      #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b0;
    end
  end

  initial begin
    #(APB_PERIOD / 4);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // Inputs at idle values
  reg          core_rst_n = 1'b0;
  reg          apb_rst_n = 1'b0;
  reg          ray_in_valid = 1'b0;
  reg  [95:0]  ray_in_origin = 96'd0;
  reg  [95:0]  ray_in_dir = 96'd0;
  reg  [95:0]  ray_in_rcp = 96'd0;
  reg  [31:0]  ray_in_tmin = 32'd0;
  reg  [31:0]  ray_in_tmax = 32'd0;
  reg  [31:0]  ray_in_root = 32'd0;
  reg  [31:0]  ray_in_tag = 32'd0;
  reg          hit_out_ready = 1'b0;
  reg          fetch_req_ready = 1'b0;
  reg          fetch_rsp_valid = 1'b0;
  reg  [511:0] fetch_rsp_data = 512'd0;
  reg  [6:0]   fetch_rsp_id = 7'd0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [7:0]   scan_in = 8'd0;

  wire         ray_in_ready;
  wire         hit_out_valid;
  wire [31:0]  hit_out_tag;
  wire [7:0]   hit_out_status;
  wire [31:0]  hit_out_t;
  wire [31:0]  hit_out_prim_id;
  wire [31:0]  hit_out_u;
  wire [31:0]  hit_out_v;
  wire         fetch_req_valid;
  wire [31:0]  fetch_req_addr;
  wire [6:0]   fetch_req_id;
  wire         fetch_rsp_ready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [7:0]   scan_out;

  paju_rtu dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .ray_in_valid    (ray_in_valid),
    .ray_in_ready    (ray_in_ready),
    .ray_in_origin   (ray_in_origin),
    .ray_in_dir      (ray_in_dir),
    .ray_in_rcp      (ray_in_rcp),
    .ray_in_tmin     (ray_in_tmin),
    .ray_in_tmax     (ray_in_tmax),
    .ray_in_root     (ray_in_root),
    .ray_in_tag      (ray_in_tag),
    .hit_out_valid   (hit_out_valid),
    .hit_out_ready   (hit_out_ready),
    .hit_out_tag     (hit_out_tag),
    .hit_out_status  (hit_out_status),
    .hit_out_t       (hit_out_t),
    .hit_out_prim_id (hit_out_prim_id),
    .hit_out_u       (hit_out_u),
    .hit_out_v       (hit_out_v),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_id    (fetch_req_id),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_ready (fetch_rsp_ready),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_id    (fetch_rsp_id),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Unknown checks, sampled at the falling edge of each output's own clock
  localparam integer OUTPUTS = 7;

  reg     core_checking = 1'b0;
  reg     apb_checking = 1'b0;
  integer core_cycles = 0;
  integer apb_cycles = 0;
  integer samples [0:OUTPUTS-1];
  integer unknowns [0:OUTPUTS-1];
  integer i;

  initial begin
    for (i = 0; i < OUTPUTS; i = i + 1) begin
      samples[i] = 0;
      unknowns[i] = 0;
    end
  end

  task automatic sample(input integer index, input [8*16-1:0] name, input known);
    begin
      samples[index] = samples[index] + 1;
      if (!known) begin
        if (unknowns[index] < 3)
          $display("xcheck: %0s unknown at %0t ps", name, $time);
        unknowns[index] = unknowns[index] + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      sample(0, "ray_in_ready", (^ray_in_ready) !== 1'bx);
      sample(1, "hit_out_valid", (^hit_out_valid) !== 1'bx);
      sample(2, "fetch_req_valid", (^fetch_req_valid) !== 1'bx);
      sample(3, "fetch_rsp_ready", (^fetch_rsp_ready) !== 1'bx);
      sample(6, "scan_out", (^scan_out) !== 1'bx);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      sample(4, "apb_pready", (^apb_pready) !== 1'bx);
      sample(5, "apb_pslverr", (^apb_pslverr) !== 1'bx);
    end
  end

  always @(posedge core_clk)
    core_cycles = core_cycles + 1;

  always @(posedge apb_clk)
    apb_cycles = apb_cycles + 1;

  // Checks begin once the synchronized resets have reached the output registers
  initial begin
    wait (core_cycles == RESET_LATENCY);
    core_checking = 1'b1;
  end

  initial begin
    wait (apb_cycles == RESET_LATENCY);
    apb_checking = 1'b1;
  end

  // L1 model: answers a node request with a block whose seven children are empty
  reg         owed = 1'b0;
  reg [6:0]   owed_id;
  integer     owed_delay;
  integer     requests = 0;
  reg [511:0] empty_node;

  initial begin
    empty_node = 512'd0;
    for (i = 0; i < 7; i = i + 1)
      empty_node[96 + 48 * i +: 8] = 8'hFF;
  end

  always @(negedge core_clk) begin
    if (fetch_req_valid === 1'b1 && fetch_req_ready && !owed) begin
      owed <= 1'b1;
      owed_id <= fetch_req_id;
      owed_delay <= 12;
      requests = requests + 1;
    end
    if (owed && !fetch_rsp_valid) begin
      if (owed_delay > 0)
        owed_delay <= owed_delay - 1;
      else begin
        fetch_rsp_valid <= 1'b1;
        fetch_rsp_id <= owed_id;
        fetch_rsp_data <= empty_node;
      end
    end
    if (fetch_rsp_valid && fetch_rsp_ready === 1'b1) begin
      fetch_rsp_valid <= 1'b0;
      owed <= 1'b0;
    end
  end

  // APB write, driven at the falling edge
  integer apb_waits;
  reg     apb_ended;

  task apb_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge apb_clk);
      apb_psel <= 1'b1;
      apb_pwrite <= 1'b1;
      apb_paddr <= address;
      apb_pwdata <= data;
      @(negedge apb_clk);
      apb_penable <= 1'b1;
      apb_waits = 0;
      apb_ended = 1'b0;
      while (!apb_ended && apb_waits < 200) begin
        @(negedge apb_clk);
        if (apb_pready === 1'b1)
          apb_ended = 1'b1;
        else
          apb_waits = apb_waits + 1;
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
    end
  endtask

  // Scenario
  integer passed = 0;
  integer failed = 0;
  integer waited;
  reg     accepted;
  reg     returned;

  task verdict(input ok, input [8*48-1:0] what);
    begin
      if (ok) begin
        passed = passed + 1;
        $display("xcheck: pass %0s", what);
      end else begin
        failed = failed + 1;
        $display("xcheck: FAIL %0s", what);
      end
    end
  endtask

  initial begin
    // Both resets together for the specified minimum of 8 apb_clk cycles
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    core_rst_n <= 1'b1;
    apb_rst_n <= 1'b1;

    repeat (IDLE_CYCLES) @(negedge core_clk);
    apb_write(12'h000, 32'h0000_0100);
    verdict(apb_ended, "APB write of NODE_BASE ended");

    // One ray: origin at 0, direction (1, 1, 1), root block 0
    waited = 0;
    while (ray_in_ready !== 1'b1 && waited < RAY_TIMEOUT) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    // Ready held low until now, so that a valid register without reset would keep its X
    @(negedge core_clk);
    hit_out_ready <= 1'b1;
    fetch_req_ready <= 1'b1;
    ray_in_valid <= 1'b1;
    ray_in_dir <= {3{32'h3F80_0000}};
    ray_in_rcp <= {3{32'h3F80_0000}};
    ray_in_tmax <= 32'h7F7F_FFFF;
    ray_in_tag <= 32'h0000_5A5A;
    accepted = 1'b0;
    waited = 0;
    while (!accepted && waited < RAY_TIMEOUT) begin
      @(negedge core_clk);
      if (ray_in_ready === 1'b1)
        accepted = 1'b1;
      waited = waited + 1;
    end
    ray_in_valid <= 1'b0;
    verdict(accepted, "ray accepted");

    returned = 1'b0;
    waited = 0;
    while (!returned && waited < RAY_TIMEOUT) begin
      @(negedge core_clk);
      if (hit_out_valid === 1'b1 && hit_out_tag === 32'h0000_5A5A)
        returned = 1'b1;
      waited = waited + 1;
    end
    verdict(requests > 0, "node block requested");
    verdict(returned, "ray returned at the hit port");

    repeat (TAIL_CYCLES) @(negedge core_clk);

    verdict(unknowns[0] == 0 && samples[0] > 0, "ray_in_ready known");
    verdict(unknowns[1] == 0 && samples[1] > 0, "hit_out_valid known");
    verdict(unknowns[2] == 0 && samples[2] > 0, "fetch_req_valid known");
    verdict(unknowns[3] == 0 && samples[3] > 0, "fetch_rsp_ready known");
    verdict(unknowns[4] == 0 && samples[4] > 0, "apb_pready known");
    verdict(unknowns[5] == 0 && samples[5] > 0, "apb_pslverr known");
    verdict(unknowns[6] == 0 && samples[6] > 0, "scan_out known");
    $display("xcheck: %0d core and %0d apb cycles sampled", samples[0], samples[4]);
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
