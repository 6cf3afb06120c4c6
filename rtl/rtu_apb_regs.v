// APB3 register file in apb_clk. Writes to NODE_BASE, PRIM_BASE, FLUSH and ERROR cross to core_clk one
// at a time over a four-phase request/acknowledge channel, and a write ends once the core has acted on
// it (for a flush, once the flush has completed). The core copies the held word, which has no reset,
// only after seeing the request low and then high, so a reset of either side can cut a handshake short
// but never delivers an unwritten value. After a core reset cfg_ready stays low while we replay both
// bases from our own copies.
module rtu_apb_regs (
  input         apb_clk,
  input         apb_rst,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         core_clk,
  input         core_rst,
  input         test_en,
  output [31:0] cfg_node_base,
  output [31:0] cfg_prim_base,
  output        cfg_ready,
  output        flush_req,
  input         flush_done,
  input         err_overflow,
  input         err_format
);

  localparam [1:0] KIND_NODE  = 2'd0;
  localparam [1:0] KIND_PRIM  = 2'd1;
  localparam [1:0] KIND_FLUSH = 2'd2;
  localparam [1:0] KIND_CLEAR = 2'd3;

  localparam [31:0] ID_VALUE = 32'h52540001;

  // APB input registers
  reg        psel_q;
  reg        penable_q;
  reg        pwrite_q;
  reg [9:0]  paddr_q;
  reg [31:0] pwdata_q;

  always @(posedge apb_clk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr[11:2];
    pwdata_q <= apb_pwdata;
  end

  // Address decode
  wire in_crossing = paddr_q[9:2] == 8'd0;
  wire in_id = paddr_q == 10'd4;
  wire in_map = in_crossing | in_id;

  // Core status seen from apb_clk
  wire       ack_sync;
  wire       ready_sync;
  wire [2:0] status_sync;

  // Access tracking
  reg        active;
  reg        finished;
  reg        pready_q;
  reg        pslverr_q;
  reg [31:0] prdata_q;
  reg [31:0] read_value;
  reg [31:0] node_base_q;
  reg [31:0] prim_base_q;
  wire       write_done;

  // The input registers lag the bus by a cycle, so the access phase of an access that has just
  // ended is still seen for two edges after its pready, and finished masks it
  wire start = psel_q & ~active & ~pready_q & ~(finished & penable_q);
  wire start_crossing = start & pwrite_q & in_crossing;
  wire start_simple = start & ~start_crossing;

  always @(*) begin
    case (paddr_q)
      10'd0:   read_value = node_base_q;
      10'd1:   read_value = prim_base_q;
      10'd2:   read_value = {31'd0, status_sync[2]};
      10'd3:   read_value = {30'd0, status_sync[1:0]};
      10'd4:   read_value = ID_VALUE;
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge apb_clk) begin
    if (apb_rst) begin
      finished <= 1'b0;
      active <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      finished <= (pready_q | finished) & psel_q & penable_q;
      active <= start_crossing | (active & ~write_done);
      pready_q <= start_simple | write_done;
      pslverr_q <= start_simple & ~in_map;
      if (start)
        prdata_q <= read_value;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

  // Register copies read back over APB
  wire write_node = start_crossing & (paddr_q[1:0] == KIND_NODE);
  wire write_prim = start_crossing & (paddr_q[1:0] == KIND_PRIM);
  wire node_clk;
  wire prim_clk;

  rtu_clock_gate u_node_gate (
    .clk     (apb_clk),
    .enable  (apb_rst | write_node),
    .test_en (test_en),
    .gclk    (node_clk)
  );

  rtu_clock_gate u_prim_gate (
    .clk     (apb_clk),
    .enable  (apb_rst | write_prim),
    .test_en (test_en),
    .gclk    (prim_clk)
  );

  always @(posedge node_clk) begin
    if (apb_rst)
      node_base_q <= 32'd0;
    else
      node_base_q <= pwdata_q;
  end

  always @(posedge prim_clk) begin
    if (apb_rst)
      prim_base_q <= 32'd0;
    else
      prim_base_q <= pwdata_q;
  end

  // Request side of the channel
  reg        send_req;
  reg        send_write;
  reg        replay_prim;
  reg [1:0]  held_kind;
  reg [31:0] held_data;
  wire       held_clk;

  // A new request waits for the acknowledge of the last one to fall, which also covers a handshake
  // that an APB reset cut short
  wire send_idle = ~send_req & ~ack_sync;
  wire load_write = send_idle & active;
  wire load_replay = send_idle & ~active & ~ready_sync;
  wire load = load_write | load_replay;
  wire send_done = send_req & ack_sync;

  assign write_done = send_done & send_write;

  always @(posedge apb_clk) begin
    if (apb_rst) begin
      send_req <= 1'b0;
      send_write <= 1'b0;
      replay_prim <= 1'b0;
    end else begin
      send_req <= load | (send_req & ~ack_sync);
      send_write <= load_write | (send_write & ~send_done);
      if (send_done & ~send_write)
        replay_prim <= ~replay_prim;
    end
  end

  rtu_clock_gate u_held_gate (
    .clk     (apb_clk),
    .enable  (load),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  // Held word, no reset
  always @(posedge held_clk) begin
    if (load_write) begin
      held_kind <= paddr_q[1:0];
      held_data <= pwdata_q;
    end else begin
      held_kind <= replay_prim ? KIND_PRIM : KIND_NODE;
      held_data <= replay_prim ? prim_base_q : node_base_q;
    end
  end

  // Receive side of the channel
  wire       req_sync;
  reg        armed;
  reg        pending;
  reg        ack;
  reg [1:0]  cmd_kind;
  reg [31:0] cmd_data;
  wire       cmd_clk;

  rtu_sync #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (send_req),
    .q   (req_sync)
  );

  // armed records that the request was seen low since the last capture. An acknowledge is given
  // only if the request stayed high from capture to answer, so it always answers the request that
  // is up now and never one that an APB reset withdrew.
  reg  flush_q;
  reg  flushing;
  wire capture = req_sync & armed & ~pending;
  wire blocked = (cmd_kind == KIND_FLUSH) & cmd_data[0] & flush_q;
  wire execute = pending & ~blocked;
  wire start_flush = execute & (cmd_kind == KIND_FLUSH) & cmd_data[0];

  // A flush is answered one cycle after it has completed, not when it starts. The status copy
  // then shows FLUSH at 0 before the write ends, whatever the ratio of the two clocks.
  wire answer = (execute & ~start_flush) | (flushing & ~flush_q);

  always @(posedge core_clk) begin
    if (core_rst) begin
      armed <= 1'b1;
      pending <= 1'b0;
      flushing <= 1'b0;
      ack <= 1'b0;
    end else begin
      armed <= ~capture & (armed | ~req_sync);
      pending <= capture | (pending & ~execute);
      flushing <= ~capture & (start_flush | (flushing & flush_q));
      ack <= req_sync & (ack | (answer & ~armed));
    end
  end

  rtu_clock_gate u_cmd_gate (
    .clk     (core_clk),
    .enable  (capture),
    .test_en (test_en),
    .gclk    (cmd_clk)
  );

  // Copy of the held word in core_clk, no reset
  always @(posedge cmd_clk) begin
    cmd_kind <= held_kind;
    cmd_data <= held_data;
  end

  // Configuration in core_clk
  wire take_node = execute & (cmd_kind == KIND_NODE);
  wire take_prim = execute & (cmd_kind == KIND_PRIM);
  wire take_clear = execute & (cmd_kind == KIND_CLEAR);
  reg  [31:0] cfg_node_q;
  reg  [31:0] cfg_prim_q;
  reg         node_loaded;
  reg         prim_loaded;
  reg         ready_q;
  reg  [1:0]  error_q;
  wire        cfg_node_clk;
  wire        cfg_prim_clk;

  rtu_clock_gate u_cfg_node_gate (
    .clk     (core_clk),
    .enable  (take_node),
    .test_en (test_en),
    .gclk    (cfg_node_clk)
  );

  rtu_clock_gate u_cfg_prim_gate (
    .clk     (core_clk),
    .enable  (take_prim),
    .test_en (test_en),
    .gclk    (cfg_prim_clk)
  );

  always @(posedge cfg_node_clk) begin
    cfg_node_q <= cmd_data;
  end

  always @(posedge cfg_prim_clk) begin
    cfg_prim_q <= cmd_data;
  end

  // A new error in the cycle of its clear stays set
  always @(posedge core_clk) begin
    if (core_rst) begin
      node_loaded <= 1'b0;
      prim_loaded <= 1'b0;
      ready_q <= 1'b0;
      flush_q <= 1'b0;
      error_q <= 2'b00;
    end else begin
      node_loaded <= node_loaded | take_node;
      prim_loaded <= prim_loaded | take_prim;
      ready_q <= node_loaded & prim_loaded;
      flush_q <= start_flush | (flush_q & ~flush_done);
      error_q[0] <= (error_q[0] & ~(take_clear & cmd_data[0])) | err_overflow;
      error_q[1] <= (error_q[1] & ~(take_clear & cmd_data[1])) | err_format;
    end
  end

  assign cfg_node_base = cfg_node_q;
  assign cfg_prim_base = cfg_prim_q;
  assign cfg_ready = ready_q;
  assign flush_req = flush_q;

  // Status back to apb_clk. These keep no reset, so that right after an APB reset they already
  // show the core: a ready_sync forced low would replay our reset values into a running core.
  rtu_sync #(.WIDTH(1)) u_ack_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_sync)
  );

  rtu_sync #(.WIDTH(1)) u_ready_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (ready_q),
    .q   (ready_sync)
  );

  rtu_sync #(.WIDTH(3)) u_status_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   ({flush_q, error_q}),
    .q   (status_sync)
  );

endmodule
