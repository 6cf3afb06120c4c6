// Paju-RTU: ray traversal unit of one shader core
module paju_rtu (
  input          core_clk,
  input          core_rst_n,
  input          apb_clk,
  input          apb_rst_n,

  input          ray_in_valid,
  output         ray_in_ready,
  input  [95:0]  ray_in_origin,
  input  [95:0]  ray_in_dir,
  input  [95:0]  ray_in_rcp,
  input  [31:0]  ray_in_tmin,
  input  [31:0]  ray_in_tmax,
  input  [31:0]  ray_in_root,
  input  [31:0]  ray_in_tag,

  output         hit_out_valid,
  input          hit_out_ready,
  output [31:0]  hit_out_tag,
  output [7:0]   hit_out_status,
  output [31:0]  hit_out_t,
  output [31:0]  hit_out_prim_id,
  output [31:0]  hit_out_u,
  output [31:0]  hit_out_v,

  output         fetch_req_valid,
  input          fetch_req_ready,
  output [31:0]  fetch_req_addr,
  output [6:0]   fetch_req_id,
  input          fetch_rsp_valid,
  output         fetch_rsp_ready,
  input  [511:0] fetch_rsp_data,
  input  [6:0]   fetch_rsp_id,

  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  input          scan_en,
  input          test_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // chains are stitched in layout
  assign scan_out = 8'd0;

  wire test_en = scan_en;

  // resets
  wire core_rst;
  wire apb_rst;
  wire apb_rst_core;

  rtu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  rtu_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  rtu_reset_sync u_apb_reset_core (
    .clk       (core_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst_core)
  );

  // owed record and beat phase clear only while both resets are asserted
  wire both_rst = core_rst & apb_rst_core;

  // register file
  wire [31:0] cfg_node_base;
  wire [31:0] cfg_prim_base;
  wire        cfg_ready;
  wire        flush_req;
  wire        flush_done;
  reg         err_overflow_q;
  reg         err_format_q;

  rtu_apb_regs u_regs (
    .apb_clk       (apb_clk),
    .apb_rst       (apb_rst),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .test_en       (test_en),
    .cfg_node_base (cfg_node_base),
    .cfg_prim_base (cfg_prim_base),
    .cfg_ready     (cfg_ready),
    .flush_req     (flush_req),
    .flush_done    (flush_done),
    .err_overflow  (err_overflow_q),
    .err_format    (err_format_q)
  );

  // scheduler
  wire        grant_valid;
  wire        grant_leaf;
  wire [5:0]  grant_slot;
  wire [4:0]  grant_top;
  wire        grant_tail_below;
  wire        grant_owes;
  wire [3:0]  grant_entry;
  wire        grant_buf;
  wire [1:0]  bank_busy;
  wire [1:0]  root_room;
  wire        free_valid;
  wire [5:0]  free_slot;
  wire        done_valid;
  wire [5:0]  done_slot;
  wire [1:0]  done_status;

  wire        intake_done;
  wire        intake_claiming;
  wire        intake_claimed;
  wire [5:0]  intake_slot;
  wire        intake_store;
  wire        root_write;
  wire        root_format;
  wire [30:0] root;
  wire        leaf_valid;
  wire [5:0]  leaf_slot;
  wire [4:0]  leaf_top;
  wire [30:0] leaf_index;
  wire        leaf_buf;
  wire        leaf_below;
  wire        outcome_valid;
  wire [5:0]  outcome_slot;
  wire [2:0]  outcome_code;
  wire [3:0]  outcome_entry;
  wire        wake_valid;
  wire [3:0]  wake_entry;
  wire        push_valid;
  wire [5:0]  push_slot;
  wire        push_done;
  wire [1:0]  push_error;
  wire [4:0]  push_top;
  wire        push_top_leaf;
  wire [6:0]  push_tail_mask;
  wire [6:0]  push_tail_leaf;
  wire        result_valid;
  wire [5:0]  result_slot;
  wire        result_format;
  wire        result_hit;
  wire        hit_read;
  wire [5:0]  hit_slot;
  wire [1:0]  buf_busy;

  rtu_scheduler u_scheduler (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (test_en),
    .intake_claimed   (intake_claimed),
    .intake_claim     (intake_claiming),
    .intake_valid     (intake_done),
    .intake_slot      (intake_slot),
    .intake_format    (root_format),
    .pop_valid        (leaf_valid),
    .pop_slot         (leaf_slot),
    .pop_below_leaf   (leaf_below),
    .pop_top          (leaf_top),
    .lookup_valid     (outcome_valid),
    .lookup_slot      (outcome_slot),
    .lookup_code      (outcome_code),
    .lookup_entry     (outcome_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .push_valid       (push_valid),
    .push_slot        (push_slot),
    .push_done        (push_done),
    .push_error       (push_error),
    .push_top         (push_top),
    .push_top_leaf    (push_top_leaf),
    .push_tail_mask   (push_tail_mask),
    .push_tail_leaf   (push_tail_leaf),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_format    (result_format),
    .result_hit       (result_hit),
    .release_valid    (hit_read),
    .release_slot     (hit_slot),
    .buf_busy         (buf_busy),
    .bank_busy        (bank_busy),
    .grant_valid      (grant_valid),
    .grant_leaf       (grant_leaf),
    .grant_slot       (grant_slot),
    .grant_top        (grant_top),
    .grant_tail_below (grant_tail_below),
    .grant_owes       (grant_owes),
    .grant_entry      (grant_entry),
    .grant_buf        (grant_buf),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_status      (done_status)
  );

  // stack
  wire         lookup_valid;
  wire [30:0]  lookup_index;
  wire [5:0]   lookup_slot;
  wire         lookup_owes;
  wire [3:0]   lookup_entry;
  wire [2:0]   lookup_visit;
  wire         hits_early_valid;
  wire [2:0]   hits_early_visit;
  wire         hits_valid;
  wire [3:0]   hits_count;
  wire [223:0] hits_entries;
  wire         hits_format;

  rtu_stack u_stack (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (test_en),
    .grant_valid      (grant_valid),
    .grant_leaf       (grant_leaf),
    .grant_slot       (grant_slot),
    .grant_top        (grant_top),
    .grant_tail_below (grant_tail_below),
    .grant_owes       (grant_owes),
    .grant_entry      (grant_entry),
    .grant_buf        (grant_buf),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .lookup_slot      (lookup_slot),
    .lookup_owes      (lookup_owes),
    .lookup_entry     (lookup_entry),
    .lookup_visit     (lookup_visit),
    .leaf_valid       (leaf_valid),
    .leaf_slot        (leaf_slot),
    .leaf_top         (leaf_top),
    .leaf_index       (leaf_index),
    .leaf_buf         (leaf_buf),
    .leaf_below       (leaf_below),
    .intake_write     (root_write),
    .intake_slot      (intake_slot),
    .intake_root      (root),
    .hits_early_valid (hits_early_valid),
    .hits_early_visit (hits_early_visit),
    .hits_valid       (hits_valid),
    .hits_count       (hits_count),
    .hits_entries     (hits_entries),
    .hits_format      (hits_format),
    .push_valid       (push_valid),
    .push_slot        (push_slot),
    .push_done        (push_done),
    .push_error       (push_error),
    .push_top         (push_top),
    .push_top_leaf    (push_top_leaf),
    .push_tail_mask   (push_tail_mask),
    .push_tail_leaf   (push_tail_leaf),
    .bank_busy        (bank_busy),
    .root_room        (root_room)
  );

  // node cache
  wire         block_valid;
  wire         block_lookup;
  wire [511:0] block_way0;
  wire [511:0] block_way1;
  wire [1:0]   block_hit;
  wire [2:0]   block_visit;
  wire [3:0]   node_arrive_entry;
  wire         node_fill_valid;
  wire [3:0]   node_fill_entry;
  wire [511:0] fill_data;
  wire         request_valid;
  wire [3:0]   request_entry;
  wire [30:0]  request_index;
  wire         request_taken;
  wire [15:0]  node_owed;

  rtu_node_cache u_cache (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (test_en),
    .node_base     (cfg_node_base),
    .lookup_valid  (lookup_valid),
    .lookup_index  (lookup_index),
    .lookup_slot   (lookup_slot),
    .lookup_owes   (lookup_owes),
    .lookup_entry  (lookup_entry),
    .lookup_visit  (lookup_visit),
    .block_valid   (block_valid),
    .block_lookup  (block_lookup),
    .block_way0    (block_way0),
    .block_way1    (block_way1),
    .block_hit     (block_hit),
    .block_visit   (block_visit),
    .outcome_valid (outcome_valid),
    .outcome_slot  (outcome_slot),
    .outcome_code  (outcome_code),
    .outcome_entry (outcome_entry),
    .wake_valid    (wake_valid),
    .wake_entry    (wake_entry),
    .arrive_entry  (node_arrive_entry),
    .fill_valid    (node_fill_valid),
    .fill_entry    (node_fill_entry),
    .fill_data     (fill_data),
    .request_valid (request_valid),
    .request_entry (request_entry),
    .request_index (request_index),
    .request_taken (request_taken),
    .owed          (node_owed),
    .flush_req     (flush_req),
    .flush_done    (flush_done)
  );

  // fetch
  wire prim_fill_valid;
  wire prim_fill_buf;
  wire prim_fill_beat;

  rtu_fetch u_fetch (
    .clk             (core_clk),
    .rst             (core_rst),
    .both_rst        (both_rst),
    .test_en         (test_en),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_id    (fetch_req_id),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_ready (fetch_rsp_ready),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_id    (fetch_rsp_id),
    .node_valid      (request_valid),
    .node_entry      (request_entry),
    .node_index      (request_index),
    .node_base       (cfg_node_base),
    .node_taken      (request_taken),
    .node_owed       (node_owed),
    .prim_base       (cfg_prim_base),
    .leaf_valid      (leaf_valid),
    .leaf_slot       (leaf_slot),
    .leaf_index      (leaf_index),
    .leaf_buf        (leaf_buf),
    .node_arrive     (node_arrive_entry),
    .node_fill_valid (node_fill_valid),
    .node_fill_entry (node_fill_entry),
    .prim_fill_valid (prim_fill_valid),
    .prim_fill_buf   (prim_fill_buf),
    .prim_fill_beat  (prim_fill_beat),
    .fill_data       (fill_data)
  );

  // ray store
  wire         res_valid;
  wire         res_ready;
  wire [5:0]   res_slot;
  wire [255:0] res_ray_a;
  wire [255:0] res_ray_b;
  wire         res_format_error;
  wire         job_valid;
  wire         job_ready;
  wire         job_buf;
  wire [5:0]   job_slot;
  wire         hit_request;
  wire         intake_request;
  wire [255:0] intake_ray_a;
  wire [255:0] intake_ray_b;
  wire [255:0] ray_a;
  wire [255:0] ray_b;

  rtu_ray_store u_ray_store (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (test_en),
    .node_read        (lookup_valid),
    .node_slot        (lookup_slot),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_slot         (res_slot),
    .res_ray_a        (res_ray_a),
    .res_ray_b        (res_ray_b),
    .res_format_error (res_format_error),
    .leaf_valid       (leaf_valid),
    .leaf_slot        (leaf_slot),
    .leaf_buf         (leaf_buf),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_buf          (job_buf),
    .job_slot         (job_slot),
    .hit_request      (hit_request),
    .hit_slot         (hit_slot),
    .hit_read         (hit_read),
    .intake_request   (intake_request),
    .intake_slot      (intake_slot),
    .intake_ray_a     (intake_ray_a),
    .intake_ray_b     (intake_ray_b),
    .intake_write     (intake_store),
    .ray_a            (ray_a),
    .ray_b            (ray_b),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_format    (result_format),
    .result_hit       (result_hit)
  );

  // intake
  rtu_intake u_intake (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (test_en),
    .ray_in_valid  (ray_in_valid),
    .ray_in_ready  (ray_in_ready),
    .ray_in_origin (ray_in_origin),
    .ray_in_dir    (ray_in_dir),
    .ray_in_rcp    (ray_in_rcp),
    .ray_in_tmin   (ray_in_tmin),
    .ray_in_tmax   (ray_in_tmax),
    .ray_in_root   (ray_in_root),
    .ray_in_tag    (ray_in_tag),
    .cfg_ready     (cfg_ready),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .root_room     (root_room),
    .store_request (intake_request),
    .store_write   (intake_store),
    .ray_a         (intake_ray_a),
    .ray_b         (intake_ray_b),
    .root_write    (root_write),
    .root          (root),
    .claiming      (intake_claiming),
    .claimed       (intake_claimed),
    .done          (intake_done),
    .slot          (intake_slot),
    .root_format   (root_format)
  );

  // hit output
  rtu_hit_out u_hit_out (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en         (test_en),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_status     (done_status),
    .request         (hit_request),
    .slot            (hit_slot),
    .read            (hit_read),
    .ray_a           (ray_a),
    .ray_b           (ray_b),
    .hit_out_valid   (hit_out_valid),
    .hit_out_ready   (hit_out_ready),
    .hit_out_tag     (hit_out_tag),
    .hit_out_status  (hit_out_status),
    .hit_out_t       (hit_out_t),
    .hit_out_prim_id (hit_out_prim_id),
    .hit_out_u       (hit_out_u),
    .hit_out_v       (hit_out_v)
  );

  // box test
  rtu_node_test #(
    .TAG_WIDTH   (3),
    .BOX_TESTERS (4)
  ) u_node_test (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (test_en),
    .in_valid         (block_valid),
    .in_lookup        (block_lookup),
    .in_way0_node     (block_way0),
    .in_way1_node     (block_way1),
    .in_hit           (block_hit),
    .in_origin        (ray_a[95:0]),
    .in_rcp           (ray_a[191:96]),
    .in_tmin          (ray_a[223:192]),
    .in_tmax          (ray_a[255:224]),
    .in_tag           (block_visit),
    .early_valid      (hits_early_valid),
    .early_tag        (hits_early_visit),
    .out_valid        (hits_valid),
    .out_tag          (),
    .out_count        (hits_count),
    .out_entry        (hits_entries),
    .out_format_error (hits_format)
  );

  // triangle intersector
  rtu_tri_isect u_tri_isect (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (test_en),
    .buf_busy         (buf_busy),
    .alloc_valid      (grant_valid & grant_leaf),
    .alloc_buf        (grant_buf),
    .fill_valid       (prim_fill_valid),
    .fill_buf         (prim_fill_buf),
    .fill_beat        (prim_fill_beat),
    .fill_data        (fill_data),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_buf          (job_buf),
    .job_slot         (job_slot),
    .job_ray_a        (ray_a),
    .job_ray_b        (ray_b),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_slot         (res_slot),
    .res_ray_a        (res_ray_a),
    .res_ray_b        (res_ray_b),
    .res_format_error (res_format_error)
  );

  // error pulses to the register file
  always @(posedge core_clk) begin
    if (core_rst) begin
      err_overflow_q <= 1'b0;
      err_format_q <= 1'b0;
    end else begin
      err_overflow_q <= push_valid & (push_error == 2'b10);
      err_format_q <= (intake_done & root_format) | (push_valid & (push_error == 2'b11)) | (result_valid & result_format);
    end
  end

endmodule
