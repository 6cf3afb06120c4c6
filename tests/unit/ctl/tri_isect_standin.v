// Stand-in for the intersector in the control unit tests: two buffer slots, jobs in order, and a
// result after a fixed delay (+tri_delay, 20 cycles unless given). Word 0 of the block (v) gives a
// hit at t = v when v is below tmax, all ones is a malformed block, and u records the order of
// leaves as u = rotl(u, 1) ^ v.
module rtu_tri_isect (
  input          clk,
  input          rst,
  input          test_en,
  output [1:0]   buf_busy,
  input          alloc_valid,
  input          alloc_buf,
  input          fill_valid,
  input          fill_buf,
  input          fill_beat,
  input  [511:0] fill_data,
  input          job_valid,
  output         job_ready,
  input          job_buf,
  input  [5:0]   job_slot,
  input  [255:0] job_ray_a,
  input  [255:0] job_ray_b,
  output         res_valid,
  input          res_ready,
  output [5:0]   res_slot,
  output [255:0] res_ray_a,
  output [255:0] res_ray_b,
  output         res_format_error
);

  reg [1:0]   busy;
  reg [1:0]   beats [0:1];
  reg [31:0]  word0 [0:1];
  reg         running;
  reg         job_buf_q;
  reg [5:0]   slot_q;
  reg [255:0] a_q;
  reg [255:0] b_q;
  reg [7:0]   delay;
  integer     latency;

  initial begin
    if (!$value$plusargs("tri_delay=%d", latency))
      latency = 20;
  end
  reg         res_q;

  assign buf_busy = busy;
  assign job_ready = ~running;
  assign res_valid = res_q;
  assign res_slot = slot_q;

  wire [31:0] value = word0[job_buf_q];
  wire        bad = (value == 32'hffffffff);
  wire        hit = ~bad & (value != 32'd0) & (value < a_q[255:224]);
  wire [31:0] order = {b_q[222:192], b_q[223]} ^ value;

  assign res_ray_a = hit ? {value, a_q[223:0]} : a_q;
  assign res_ray_b = bad ? b_q : {b_q[255:224], order, hit ? value : b_q[191:160], b_q[159:0]};
  assign res_format_error = bad;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 2'b00;
      running <= 1'b0;
      res_q <= 1'b0;
      beats[0] <= 2'b00;
      beats[1] <= 2'b00;
    end else begin
      if (alloc_valid) begin
        busy[alloc_buf] <= 1'b1;
        beats[alloc_buf] <= 2'b00;
      end
      if (fill_valid) begin
        beats[fill_buf][fill_beat] <= 1'b1;
        if (!fill_beat)
          word0[fill_buf] <= fill_data[31:0];
      end
      if (job_valid && !running) begin
        running <= 1'b1;
        job_buf_q <= job_buf;
        slot_q <= job_slot;
        a_q <= job_ray_a;
        b_q <= job_ray_b;
        delay <= latency;
      end
      if (running && !res_q && beats[job_buf_q] == 2'b11) begin
        if (delay == 8'd0)
          res_q <= 1'b1;
        else
          delay <= delay - 8'd1;
      end
      if (res_q && res_ready) begin
        res_q <= 1'b0;
        running <= 1'b0;
        busy[job_buf_q] <= 1'b0;
      end
    end
  end

endmodule
