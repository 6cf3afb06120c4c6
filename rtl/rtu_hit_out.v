// Hit output: reads a done ray's A and B words and holds its result at the port until taken
module rtu_hit_out (
  input          clk,
  input          rst,
  input          test_en,

  input          done_valid,
  input  [5:0]   done_slot,
  input  [1:0]   done_status,

  output         request,
  output [5:0]   slot,
  input          read,
  input  [255:0] ray_a,
  input  [255:0] ray_b,

  output         hit_out_valid,
  input          hit_out_ready,
  output [31:0]  hit_out_tag,
  output [7:0]   hit_out_status,
  output [31:0]  hit_out_t,
  output [31:0]  hit_out_prim_id,
  output [31:0]  hit_out_u,
  output [31:0]  hit_out_v
);

  reg       pending_q;
  reg [1:0] status_q;
  reg       valid_q;

  assign request = done_valid & ~valid_q & ~pending_q;
  assign slot = done_slot;

  always @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      pending_q <= read;
      valid_q <= pending_q | (valid_q & ~hit_out_ready);
    end
    if (read)
      status_q <= done_status;
  end

  // port register
  wire        gclk;
  reg  [31:0] tag_q;
  reg  [1:0]  status_out_q;
  reg  [31:0] t_q;
  reg  [31:0] prim_q;
  reg  [31:0] u_q;
  reg  [31:0] v_q;

  rtu_clock_gate u_gate (
    .clk     (clk),
    .enable  (pending_q),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    tag_q <= ray_b[127:96];
    status_out_q <= status_q;
    t_q <= ray_a[255:224];
    prim_q <= ray_b[191:160];
    u_q <= ray_b[223:192];
    v_q <= ray_b[255:224];
  end

  assign hit_out_valid = valid_q;
  assign hit_out_tag = tag_q;
  assign hit_out_status = {6'd0, status_out_q};
  assign hit_out_t = t_q;
  assign hit_out_prim_id = prim_q;
  assign hit_out_u = u_q;
  assign hit_out_v = v_q;

endmodule
