// Ray store: the A and B macros of the 64 ray slots behind one port. The node loop reads A in cycle
// 2 of a visit, and every other cycle goes to the intersector's result, then its next job, then the
// hit output, then intake. A job is read only while job_ready is high and offered in the next cycle
// straight from the macro outputs.
module rtu_ray_store (
  input          clk,
  input          rst,
  input          test_en,

  // node loop, cycle 2
  input          node_read,
  input  [5:0]   node_slot,

  // intersector
  input          res_valid,
  output         res_ready,
  input  [5:0]   res_slot,
  input  [255:0] res_ray_a,
  input  [255:0] res_ray_b,
  input          res_format_error,

  input          leaf_valid,
  input  [5:0]   leaf_slot,
  input          leaf_buf,

  output         job_valid,
  input          job_ready,
  output         job_buf,
  output [5:0]   job_slot,

  // hit output
  input          hit_request,
  input  [5:0]   hit_slot,
  output         hit_read,

  // intake
  input          intake_request,
  input  [5:0]   intake_slot,
  input  [255:0] intake_ray_a,
  input  [255:0] intake_ray_b,
  output         intake_write,

  output [255:0] ray_a,
  output [255:0] ray_b,

  // written-back result for the scheduler
  output         result_valid,
  output [5:0]   result_slot,
  output         result_format,
  output         result_hit
);

  // job queue, at most one job per buffer slot
  reg  [5:0] queue_slot [0:1];
  reg  [1:0] queue_buf;
  reg        queue_head;
  reg        queue_tail;
  reg  [1:0] queue_count;
  reg        job_valid_q;

  wire port_free = ~node_read;
  wire res_write = res_valid & port_free;
  wire job_pending = (queue_count != 2'd0);
  wire job_read = port_free & ~res_valid & job_pending & job_ready & ~job_valid_q;
  wire job_taken = job_valid_q & job_ready;

  assign hit_read = port_free & ~res_valid & ~job_read & hit_request;
  assign intake_write = port_free & ~res_valid & ~job_read & ~hit_request & intake_request;

  always @(posedge clk) begin
    if (rst) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
      job_valid_q <= 1'b0;
    end else begin
      if (leaf_valid)
        queue_tail <= ~queue_tail;
      if (job_taken)
        queue_head <= ~queue_head;
      queue_count <= queue_count + {1'b0, leaf_valid} - {1'b0, job_taken};
      job_valid_q <= job_read;
    end
    if (leaf_valid) begin
      queue_slot[queue_tail] <= leaf_slot;
      queue_buf[queue_tail] <= leaf_buf;
    end
  end

  assign job_valid = job_valid_q;
  assign job_slot = queue_slot[queue_head];
  assign job_buf = queue_buf[queue_head];

  // macros
  wire       write = res_write | intake_write;
  wire       access = node_read | res_write | job_read | hit_read | intake_write;
  wire [5:0] addr = node_read ? node_slot : (res_write ? res_slot : (job_read ? queue_slot[queue_head] : (hit_read ? hit_slot : intake_slot)));

  rtu_sram_64x256 u_ray_a (
    .clk   (clk),
    .ce    (access),
    .we    (write),
    .addr  (addr),
    .wdata (res_write ? res_ray_a : intake_ray_a),
    .rdata (ray_a)
  );

  rtu_sram_64x256 u_ray_b (
    .clk   (clk),
    .ce    (access & ~node_read),
    .we    (write),
    .addr  (addr),
    .wdata (res_write ? res_ray_b : intake_ray_b),
    .rdata (ray_b)
  );

  // tmax of each job in flight, to tell whether its result found a nearer hit
  reg [31:0] job_tmax [0:1];
  reg        tmax_head;
  reg        tmax_tail;

  always @(posedge clk) begin
    if (rst) begin
      tmax_head <= 1'b0;
      tmax_tail <= 1'b0;
    end else begin
      if (job_taken)
        tmax_tail <= ~tmax_tail;
      if (res_write)
        tmax_head <= ~tmax_head;
    end
    if (job_taken)
      job_tmax[tmax_tail] <= ray_a[255:224];
  end

  assign res_ready = port_free;
  assign result_valid = res_write;
  assign result_slot = res_slot;
  assign result_format = res_format_error;
  assign result_hit = (res_ray_a[255:224] != job_tmax[tmax_head]);

endmodule
