// Ray intake: the ray port's register, and the first writes of a new ray into its slot. The A and B
// words and the root stack entry are written in separate cycles, each when its macro is free, and the
// ray becomes ready when both are in.
module rtu_intake (
  input          clk,
  input          rst,
  input          test_en,

  input          ray_in_valid,
  output         ray_in_ready,
  input  [95:0]  ray_in_origin,
  input  [95:0]  ray_in_dir,
  input  [95:0]  ray_in_rcp,
  input  [31:0]  ray_in_tmin,
  input  [31:0]  ray_in_tmax,
  input  [31:0]  ray_in_root,
  input  [31:0]  ray_in_tag,

  input          cfg_ready,
  input          free_valid,
  input  [5:0]   free_slot,
  input  [1:0]   root_room,

  // ray store write
  output         store_request,
  input          store_write,
  output [255:0] ray_a,
  output [255:0] ray_b,

  // stack write of the root entry
  output         root_write,
  output [30:0]  root,

  // the offered free slot is claimed in this cycle; the ray is in its slot, which stays claimed
  // until then
  output         claiming,
  output         claimed,
  output         done,
  output [5:0]   slot,
  output         root_format
);

  reg       ready_q;
  reg       full_q;
  reg       claimed_q;
  reg       stored_q;
  reg       rooted_q;
  reg [5:0] slot_q;

  wire capture = ray_in_valid & ready_q;
  wire claim = full_q & ~claimed_q & free_valid;
  wire stored = stored_q | store_write;
  wire rooted = rooted_q | root_write | root_format;

  assign store_request = claimed_q & ~stored_q;
  assign root_write = claimed_q & ~rooted_q & ~root_format & root_room[slot_q[0]];
  assign done = claimed_q & stored & rooted;

  wire full_next = (full_q & ~done) | capture;

  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      full_q <= 1'b0;
      claimed_q <= 1'b0;
    end else begin
      ready_q <= cfg_ready & free_valid & ~full_next;
      full_q <= full_next;
      claimed_q <= (claimed_q & ~done) | claim;
    end
    if (claim)
      slot_q <= free_slot;
    stored_q <= claimed_q & ~done & stored;
    rooted_q <= claimed_q & ~done & (rooted_q | root_write);
  end

  // port register
  wire        gclk;
  reg  [95:0] origin_q;
  reg  [95:0] dir_q;
  reg  [95:0] rcp_q;
  reg  [31:0] tmin_q;
  reg  [31:0] tmax_q;
  reg  [31:0] root_q;
  reg  [31:0] tag_q;

  rtu_clock_gate u_gate (
    .clk     (clk),
    .enable  (capture),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    origin_q <= ray_in_origin;
    dir_q <= ray_in_dir;
    rcp_q <= ray_in_rcp;
    tmin_q <= ray_in_tmin;
    tmax_q <= ray_in_tmax;
    root_q <= ray_in_root;
    tag_q <= ray_in_tag;
  end

  assign ray_in_ready = ready_q;
  assign claiming = claim;
  assign claimed = claimed_q;
  assign slot = slot_q;

  // no hit yet: primitive ID all ones, u and v zero
  assign ray_a = {tmax_q, tmin_q, rcp_q, origin_q};
  assign ray_b = {32'd0, 32'd0, 32'hffffffff, root_q, tag_q, dir_q};
  assign root = root_q[30:0];
  assign root_format = root_q[31];

endmodule
