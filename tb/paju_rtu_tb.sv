// Paju-RTU top-level testbench
`timescale 1ns/1ps

module paju_rtu_tb;

  localparam int MaxRays = 4096;
  localparam int MaxJobs = 8192;
  localparam int SceneLines = 16384;
  localparam int ResetSettle = 5;
  localparam int ResetCycles = 12;
  localparam int WatchdogCycles = 30000;
  localparam int FailGraceCycles = 200;
  localparam int ExclusionCycles = 300;
  localparam int DelayShort = 12;
  localparam int ProtectCycles = 2;
  localparam int WorkloadPass = 2;
  localparam int WorkloadSpan = 2;
  localparam int SlotCount = 64;
  localparam int HeldRays = SlotCount + 1;
  localparam logic [511:0] Unloaded = {16{32'hDEAD_A55A}};

  localparam logic [11:0] RegNodeBase = 12'h000;
  localparam logic [11:0] RegPrimBase = 12'h004;
  localparam logic [11:0] RegFlush = 12'h008;
  localparam logic [11:0] RegError = 12'h00C;
  localparam logic [11:0] RegId = 12'h010;
  localparam logic [31:0] IdValue = 32'h5254_0001;

  localparam logic [7:0] StatusMiss = 8'd0;
  localparam logic [7:0] StatusHit = 8'd1;
  localparam logic [7:0] StatusOverflow = 8'd2;
  localparam logic [7:0] StatusFormat = 8'd3;

  localparam int JobQueued = 0;
  localparam int JobInFlight = 1;
  localparam int JobDone = 2;
  localparam int JobDropped = 3;

  // clocks and resets
  real core_period;
  real core_high;
  real core_low;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;

  // ports
  logic ray_in_valid;
  wire ray_in_ready;
  logic [95:0] ray_in_origin;
  logic [95:0] ray_in_dir;
  logic [95:0] ray_in_rcp;
  logic [31:0] ray_in_tmin;
  logic [31:0] ray_in_tmax;
  logic [31:0] ray_in_root;
  logic [31:0] ray_in_tag;
  wire hit_out_valid;
  logic hit_out_ready;
  wire [31:0] hit_out_tag;
  wire [7:0] hit_out_status;
  wire [31:0] hit_out_t;
  wire [31:0] hit_out_prim_id;
  wire [31:0] hit_out_u;
  wire [31:0] hit_out_v;
  wire fetch_req_valid;
  logic fetch_req_ready;
  wire [31:0] fetch_req_addr;
  wire [6:0] fetch_req_id;
  logic fetch_rsp_valid;
  wire fetch_rsp_ready;
  logic [511:0] fetch_rsp_data;
  logic [6:0] fetch_rsp_id;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  paju_rtu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_origin(ray_in_origin),
    .ray_in_dir(ray_in_dir),
    .ray_in_rcp(ray_in_rcp),
    .ray_in_tmin(ray_in_tmin),
    .ray_in_tmax(ray_in_tmax),
    .ray_in_root(ray_in_root),
    .ray_in_tag(ray_in_tag),
    .hit_out_valid(hit_out_valid),
    .hit_out_ready(hit_out_ready),
    .hit_out_tag(hit_out_tag),
    .hit_out_status(hit_out_status),
    .hit_out_t(hit_out_t),
    .hit_out_prim_id(hit_out_prim_id),
    .hit_out_u(hit_out_u),
    .hit_out_v(hit_out_v),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_addr(fetch_req_addr),
    .fetch_req_id(fetch_req_id),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_ready(fetch_rsp_ready),
    .fetch_rsp_data(fetch_rsp_data),
    .fetch_rsp_id(fetch_rsp_id),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scene
  string test_name;
  string cases_dir;
  string case_name;
  logic [31:0] scene_config [0:2];
  logic [415:0] scene_rays [0:MaxRays-1];
  logic [199:0] scene_expect [0:MaxRays-1];
  logic [511:0] memory [0:SceneLines-1];
  int ray_count;
  logic [31:0] relocation;
  logic [31:0] node_base;
  logic [31:0] prim_base;
  bit alias_enable;
  bit private_trees;
  int next_window;
  int window_job [int];
  int window_nodes [int];
  int window_prims [int];
  bit window_lines [logic [31:0]];
  bit trace;

  // jobs: one ray offered once, with its expected result
  logic [415:0] job_ray [0:MaxJobs-1];
  logic [167:0] job_expect [0:MaxJobs-1];
  logic [167:0] job_alternative [0:MaxJobs-1];
  bit job_has_alternative [0:MaxJobs-1];
  int job_scene_ray [0:MaxJobs-1];
  int job_node_visits [0:MaxJobs-1];
  int job_prim_visits [0:MaxJobs-1];
  int job_state [0:MaxJobs-1];
  int job_pass [0:MaxJobs-1];
  int job_triangles [0:MaxJobs-1];
  int job_window [0:MaxJobs-1];
  longint job_accepted [0:MaxJobs-1];
  longint job_completed [0:MaxJobs-1];
  int job_results_mark [0:MaxJobs-1];
  int job_requests_mark [0:MaxJobs-1];
  int job_results_ahead [0:MaxJobs-1];
  int job_total;
  int job_by_tag [logic [31:0]];
  int send_queue [$];

  // run controls, set by the sequence and read by the engine
  int resident_cap;
  int ray_gap_pct;
  int hit_ready_pct;
  int req_ready_pct;
  int delay_min;
  int delay_max;
  int delay_long_pct;
  int return_gap_pct;
  int beat_gap_pct;
  int stall_burst_pct;
  int extra_passes;
  bit apb_busy;
  bit hold_node_returns;
  bit hold_next_node;
  bit hold_next_beat;
  bit flush_active;
  logic [31:0] hold_address [$];

  // engine state
  longint cycle;
  bit bench_started;
  int fail_count;
  longint fail_cycle;
  int core_reset_cycles;
  int core_settled_cycles;
  int offer_job;
  int in_flight;
  int accepted_count;
  int completed_count;
  longint last_progress;
  bit prev_hit_pending;
  logic [167:0] prev_hit_data;
  bit prev_req_pending;
  logic [38:0] prev_req_data;
  int stall_hit;
  int stall_req;
  int stall_ray;
  int most_resident;

  // slot pick bounds, 0 where a run sets none
  int results_ahead_limit;
  int requests_ahead_limit;
  int most_results_ahead;
  int most_requests_ahead;

  // L1 model: one record per fetch ID, since an ID is owed at most once
  bit owed [0:127];
  logic [31:0] owed_addr [0:127];
  logic [511:0] owed_beat0 [0:127];
  logic [511:0] owed_beat1 [0:127];
  longint owed_due [0:127];
  longint owed_since [0:127];
  bit owed_hold [0:127];
  bit owed_tracked [0:127];
  int owed_epoch [0:127];
  int cache_epoch;
  int return_id;
  int return_beat;
  bit beat_held;
  int priority_id;
  int held_node_id;
  int held_beat_id;
  longint resident_block [logic [31:0]];
  longint fill_log_cycle [64][$];
  logic [31:0] fill_log_addr [64][$];
  bit fill_log_written [64][$];
  int requests_node;
  int requests_prim;
  int requests_after_reset;
  longint last_request;
  int return_stalls;
  int owed_count;
  int counted_prim_requests;
  int counted_prim_visits;
  int counted_node_requests;

  // workload window
  int resident_log [$];
  bit intake_wait_log [$];
  longint node_request_log [$];

  // ray fields
  function automatic logic [31:0] ray_tag(logic [415:0] ray);
    return ray[415:384];
  endfunction

  function automatic logic [31:0] ray_root(logic [415:0] ray);
    return ray[383:352];
  endfunction

  function automatic logic [31:0] ray_tmax(logic [415:0] ray);
    return ray[351:320];
  endfunction

  // failure reporting
  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (fail_count == 0) fail_cycle = cycle;
    fail_count++;
  endfunction

  function automatic string field_report(logic [167:0] expected, logic [167:0] got);
    string text;
    text = "";
    if (expected[167:136] != got[167:136]) text = {text, $sformatf(" tag %h/%h", expected[167:136], got[167:136])};
    if (expected[135:128] != got[135:128]) text = {text, $sformatf(" status %0d/%0d", expected[135:128], got[135:128])};
    if (expected[127:96] != got[127:96]) text = {text, $sformatf(" t %h/%h", expected[127:96], got[127:96])};
    if (expected[95:64] != got[95:64]) text = {text, $sformatf(" prim_id %h/%h", expected[95:64], got[95:64])};
    if (expected[63:32] != got[63:32]) text = {text, $sformatf(" u %h/%h", expected[63:32], got[63:32])};
    if (expected[31:0] != got[31:0]) text = {text, $sformatf(" v %h/%h", expected[31:0], got[31:0])};
    return text;
  endfunction

  function automatic logic [415:0] random_ray_bits();
    logic [415:0] bits;
    for (int i = 0; i < 13; i++) bits[32*i +: 32] = $urandom;
    return bits;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] bits;
    for (int i = 0; i < 16; i++) bits[32*i +: 32] = $urandom;
    return bits;
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99, 0) < pct;
  endfunction

  // jobs
  function automatic int add_job(int scene_ray, logic [31:0] tag_flip, int pass);
    int job;
    logic [415:0] ray;
    logic [167:0] result;
    job = job_total;
    if (job >= MaxJobs) begin
      fail("bench job table full");
      return 0;
    end
    ray = scene_rays[scene_ray];
    result = scene_expect[scene_ray][167:0];
    ray[415:384] = ray[415:384] ^ tag_flip;
    result[167:136] = result[167:136] ^ tag_flip;
    job_ray[job] = ray;
    job_expect[job] = result;
    job_alternative[job] = result;
    job_has_alternative[job] = 0;
    job_scene_ray[job] = scene_ray;
    job_node_visits[job] = int'(scene_expect[scene_ray][199:184]);
    job_prim_visits[job] = int'(scene_expect[scene_ray][183:168]);
    job_state[job] = JobQueued;
    job_pass[job] = pass;
    job_triangles[job] = 0;
    job_window[job] = 0;
    if (private_trees && !ray[383]) begin
      job_window[job] = next_window;
      window_job[next_window] = job;
      window_nodes[next_window] = 0;
      window_prims[next_window] = 0;
      job_ray[job][383:352] = ray[383:352] + SceneLines * next_window;
      next_window++;
    end
    job_accepted[job] = 0;
    job_completed[job] = 0;
    job_total++;
    return job;
  endfunction

  function automatic void queue_job(int job);
    send_queue.push_back(job);
  endfunction

  function automatic void queue_pass(logic [31:0] tag_flip, int pass);
    for (int i = 0; i < ray_count; i++) queue_job(add_job(i, tag_flip, pass));
  endfunction

  function automatic void queue_every(logic [31:0] tag_flip, int pass, int stride);
    for (int i = 0; i < ray_count; i += stride) queue_job(add_job(i, tag_flip, pass));
  endfunction

  // the result of a ray whose root block has no child
  function automatic logic [167:0] empty_root_result(logic [415:0] ray);
    logic [7:0] status;
    status = ray[383] ? StatusFormat : StatusMiss;
    return {ray_tag(ray), status, ray_tmax(ray), 32'hFFFF_FFFF, 32'h0, 32'h0};
  endfunction

  // Primitive blocks are never cached, so every leaf visit of the model is one request.
  function automatic void restart_counts();
    counted_prim_requests = 0;
    counted_prim_visits = 0;
    counted_node_requests = 0;
  endfunction

  function automatic bit jobs_pending();
    return send_queue.size() != 0 || offer_job >= 0 || in_flight != 0;
  endfunction

  // A ray that more results, or more node requests, have passed than the run allows is reported
  // when its count first goes over, with the number of other rays that went over at that moment.
  function automatic void check_results_ahead();
    int over [$];
    foreach (job_by_tag[tag]) if (completed_count - job_results_mark[job_by_tag[tag]] == results_ahead_limit + 1) over.push_back(job_by_tag[tag]);
    if (over.size() != 0) begin
      fail($sformatf("ray tag %h, accepted at cycle %0d, has no result after %0d results delivered since (at most %0d allowed), and %0d more rays with it",
                     ray_tag(job_ray[over[0]]), job_accepted[over[0]], results_ahead_limit + 1, results_ahead_limit, over.size() - 1));
    end
  endfunction

  function automatic void check_requests_ahead();
    int over [$];
    foreach (job_by_tag[tag]) if (requests_node - job_requests_mark[job_by_tag[tag]] == requests_ahead_limit + 1) over.push_back(job_by_tag[tag]);
    if (over.size() != 0) begin
      fail($sformatf("ray tag %h, accepted at cycle %0d, has no result after %0d node requests sent since (at most %0d allowed), and %0d more rays with it",
                     ray_tag(job_ray[over[0]]), job_accepted[over[0]], requests_ahead_limit + 1, requests_ahead_limit, over.size() - 1));
    end
  endfunction

  // L1 memory
  function automatic logic [511:0] scene_line(logic [31:0] addr, string what);
    logic [31:0] line;
    line = addr - relocation;
    if (line >= SceneLines) begin
      if (!alias_enable && !window_job.exists(int'(line / SceneLines))) begin
        fail($sformatf("%s: address %h lies outside the scene", what, addr));
        return '0;
      end
      line = line % SceneLines;
    end
    if (memory[line[13:0]] === Unloaded) begin
      fail($sformatf("%s: address %h is a line that the scene does not hold", what, addr));
      return '0;
    end
    return memory[line[13:0]];
  endfunction

  // Private trees: the scene is repeated in windows of SceneLines lines, and a node block
  // served from window k has both base indices moved into window k. A ray whose root lies in
  // window k then fetches only its own node and primitive blocks, whatever other rays do.
  function automatic logic [511:0] private_node(logic [511:0] node, int window);
    logic [31:0] moved;
    moved = node[477:446] + SceneLines * window;
    if (!node[477] && !moved[31]) node[477:446] = moved;
    moved = node[509:478] + SceneLines / 2 * window;
    if (!node[509] && !moved[31]) node[509:478] = moved;
    return node;
  endfunction

  function automatic void count_private_fetch(logic [31:0] addr, bit prim, string what);
    logic [31:0] line;
    int window;
    line = addr - relocation;
    window = int'(line / SceneLines);
    if (!window_job.exists(window) || job_state[window_job[window]] != JobInFlight) begin
      fail($sformatf("%s: address %h lies in the tree of no resident ray", what, addr));
      return;
    end
    if (prim) window_prims[window]++;
    else if (!window_lines.exists(line)) begin
      window_lines[line] = 1;
      window_nodes[window]++;
    end
  endfunction

  function automatic void forget_cache();
    resident_block.delete();
    foreach (fill_log_cycle[set]) begin
      fill_log_cycle[set].delete();
      fill_log_addr[set].delete();
      fill_log_written[set].delete();
    end
    for (int id = 0; id < 128; id++) owed_tracked[id] = 0;
    cache_epoch++;
  endfunction

  function automatic void accept_request(logic [31:0] addr, logic [6:0] id);
    bit prim;
    string what;
    prim = id[6];
    if (prim) what = $sformatf("primitive fetch id %h", id);
    else what = $sformatf("node fetch id %h", id);
    last_request = cycle;
    requests_after_reset++;
    if (trace) $display("trace %0d: request id %h addr %h", cycle, id, addr);
    if (owed[id]) begin
      fail($sformatf("%s requested again while owed since cycle %0d (address %h, new address %h)", what, owed_since[id], owed_addr[id], addr));
      return;
    end
    if (!prim && id[5:4] != 2'b00) fail($sformatf("%s is beyond the 16-entry miss table", what));
    if (prim && (((addr - prim_base) & 32'd1) != 0)) fail($sformatf("%s at address %h is not PRIM_BASE plus twice an index", what, addr));
    if (!prim) begin
      for (int other = 0; other < 64; other++) begin
        if (owed[other] && owed_addr[other] == addr && owed_epoch[other] == cache_epoch && owed_epoch[other] >= 0 && !flush_active) begin
          fail($sformatf("%s: node block %h requested again while id %h fetches it since cycle %0d", what, addr, other[6:0], owed_since[other]));
        end
      end
      if (!flush_active && core_settled_cycles > ResetSettle && resident_block.exists(addr - node_base)) begin
        fail($sformatf("%s: node block %h requested again although it was filled at cycle %0d and no other block has been filled into set %0d since",
                       what, addr, resident_block[addr - node_base], 6'(addr - node_base)));
      end
    end
    owed[id] = 1;
    owed_count++;
    owed_addr[id] = addr;
    owed_since[id] = cycle;
    if (chance(delay_long_pct)) owed_due[id] = cycle + delay_min + $urandom_range(delay_max - delay_min, 0);
    else owed_due[id] = cycle + delay_min + $urandom_range(DelayShort, 0);
    owed_tracked[id] = !prim && !flush_active && core_rst_n && core_settled_cycles > ResetSettle;
    owed_epoch[id] = owed_tracked[id] ? cache_epoch : -1;
    owed_hold[id] = 0;
    owed_beat0[id] = scene_line(addr, what);
    owed_beat1[id] = '0;
    if (prim) owed_beat1[id] = scene_line(addr + 32'd1, what);
    if (addr - relocation >= SceneLines && !alias_enable) begin
      count_private_fetch(addr, prim, what);
      if (!prim) owed_beat0[id] = private_node(owed_beat0[id], int'((addr - relocation) / SceneLines));
    end
    if (!prim && hold_node_returns) owed_hold[id] = 1;
    if (!prim && hold_next_node) begin
      owed_hold[id] = 1;
      hold_next_node = 0;
      held_node_id = id;
    end
    foreach (hold_address[i]) if (!prim && hold_address[i] == addr) owed_hold[id] = 1;
    if (prim) requests_prim++;
    else requests_node++;
    if (prim) counted_prim_requests++;
    else counted_node_requests++;
    if (!prim) node_request_log.push_back(cycle);
    if (!prim && requests_ahead_limit > 0) check_requests_ahead();
    if (prim && in_flight == 1) begin
      foreach (job_by_tag[tag]) job_triangles[job_by_tag[tag]] += (owed_beat0[id][39:36] > 8) ? 8 : int'(owed_beat0[id][39:36]);
    end
  endfunction

  // Blocks are tracked by node index, as the cache tags them. A fill writes nothing while
  // both ways of its set wait for replays, so a block counts as resident only when no two
  // other blocks were filled into its set lately. Waiters replay 4 cycles after their fill
  // at the earliest, so two fills that surely wrote within ProtectCycles of this one keep both
  // ways, and this one writes nothing.
  function automatic void complete_return(int id);
    logic [31:0] addr;
    logic [31:0] others [$];
    logic [31:0] guarded [$];
    logic [31:0] index;
    int set;
    addr = owed_addr[id];
    index = addr - node_base;
    owed[id] = 0;
    owed_count--;
    if (!owed_tracked[id]) return;
    set = int'(index[5:0]);
    while (fill_log_cycle[set].size() != 0 && cycle - fill_log_cycle[set][0] > ExclusionCycles) begin
      void'(fill_log_cycle[set].pop_front());
      void'(fill_log_addr[set].pop_front());
      void'(fill_log_written[set].pop_front());
    end
    foreach (fill_log_addr[set][i]) begin
      if (fill_log_addr[set][i] != index && !(fill_log_addr[set][i] inside {others})) others.push_back(fill_log_addr[set][i]);
      if (fill_log_addr[set][i] != index && fill_log_written[set][i] && cycle - fill_log_cycle[set][i] <= ProtectCycles
          && !(fill_log_addr[set][i] inside {guarded})) begin
        guarded.push_back(fill_log_addr[set][i]);
      end
    end
    if (guarded.size() < 2) begin
      foreach (resident_block[block]) begin
        if (block[5:0] == index[5:0] && block != index && !(block inside {guarded})) resident_block.delete(block);
      end
      if (others.size() < 2) resident_block[index] = cycle;
    end
    fill_log_cycle[set].push_back(cycle);
    fill_log_addr[set].push_back(index);
    fill_log_written[set].push_back(resident_block.exists(index) && resident_block[index] == cycle);
  endfunction

  function automatic int pick_return();
    int eligible [$];
    for (int id = 0; id < 128; id++) begin
      if (owed[id] && !owed_hold[id] && owed_due[id] <= cycle) eligible.push_back(id);
    end
    if (eligible.size() == 0) return -1;
    foreach (eligible[i]) if (eligible[i] == priority_id) return priority_id;
    return eligible[$urandom_range(eligible.size() - 1, 0)];
  endfunction

  // engine steps, one call each per core_clk edge
  task automatic track_reset();
    if (!core_rst_n) begin
      core_reset_cycles++;
      core_settled_cycles = 0;
      if (core_reset_cycles == 1 && bench_started) begin
        forget_cache();
      end
      if (core_reset_cycles > ResetSettle) begin
        if (ray_in_ready) fail("ray_in_ready high during core reset");
        if (hit_out_valid) fail("hit_out_valid high during core reset");
        if (fetch_req_valid) fail("fetch_req_valid high during core reset");
        if (fetch_rsp_ready) fail("fetch_rsp_ready high during core reset");
      end
    end else begin
      if (core_reset_cycles > 0 && bench_started) begin
        foreach (job_by_tag[tag]) begin
          job_state[job_by_tag[tag]] = JobDropped;
          in_flight--;
        end
        job_by_tag.delete();
        prev_hit_pending = 0;
        prev_req_pending = 0;
        cache_epoch++;
        restart_counts();
        last_progress = cycle;
      end
      core_reset_cycles = 0;
      core_settled_cycles++;
    end
  endtask

  task automatic watch_hits();
    logic [167:0] got;
    int job;
    got = {hit_out_tag, hit_out_status, hit_out_t, hit_out_prim_id, hit_out_u, hit_out_v};
    if (bench_started && core_rst_n && prev_hit_pending) begin
      if (!hit_out_valid) fail("hit_out_valid dropped before its transfer");
      else if (got != prev_hit_data) fail($sformatf("hit output changed before its transfer:%s", field_report(prev_hit_data, got)));
    end
    if (bench_started && hit_out_valid && hit_out_ready) begin
      if (trace) $display("trace %0d: result tag %h status %0d t %h prim_id %h", cycle, hit_out_tag, hit_out_status, hit_out_t, hit_out_prim_id);
      if (!job_by_tag.exists(hit_out_tag)) begin
        fail($sformatf("result for tag %h, which no resident ray carries (status %0d t %h prim_id %h)", hit_out_tag, hit_out_status, hit_out_t, hit_out_prim_id));
      end else begin
        job = job_by_tag[hit_out_tag];
        job_by_tag.delete(hit_out_tag);
        if (got != job_expect[job] && !(job_has_alternative[job] && got == job_alternative[job])) begin
          fail($sformatf("ray tag %h (scene %s ray %0d, pass %0d, accepted at cycle %0d, %0d node and %0d primitive visits in the model), expected/got:%s",
                         hit_out_tag, case_name, job_scene_ray[job], job_pass[job], job_accepted[job],
                         job_node_visits[job], job_prim_visits[job], field_report(job_expect[job], got)));
        end
        if (job_window[job] > 0 && (window_nodes[job_window[job]] != job_node_visits[job] || window_prims[job_window[job]] != job_prim_visits[job])) begin
          fail($sformatf("ray tag %h (scene %s ray %0d) on its own tree fetched %0d node and %0d primitive blocks, the model visits %0d and %0d",
                         hit_out_tag, case_name, job_scene_ray[job], window_nodes[job_window[job]], window_prims[job_window[job]],
                         job_node_visits[job], job_prim_visits[job]));
        end
        job_state[job] = JobDone;
        job_completed[job] = cycle;
        if (got == job_expect[job]) counted_prim_visits += job_prim_visits[job];
        job_results_ahead[job] = completed_count - job_results_mark[job];
        if (job_results_ahead[job] > most_results_ahead) most_results_ahead = job_results_ahead[job];
        if (requests_node - job_requests_mark[job] > most_requests_ahead) most_requests_ahead = requests_node - job_requests_mark[job];
        in_flight--;
        completed_count++;
        last_progress = cycle;
        if (results_ahead_limit > 0) check_results_ahead();
      end
    end
    prev_hit_pending = bench_started && hit_out_valid && !hit_out_ready;
    prev_hit_data = got;
    if (stall_hit > 0) stall_hit--;
    else if (chance(stall_burst_pct)) stall_hit = $urandom_range(60, 10);
    hit_out_ready <= bench_started && stall_hit == 0 && chance(hit_ready_pct);
  endtask

  task automatic drive_rays();
    logic [31:0] tag;
    if (bench_started && ray_in_valid && ray_in_ready && offer_job >= 0) begin
      tag = ray_tag(job_ray[offer_job]);
      if (job_by_tag.exists(tag)) fail($sformatf("bench error: tag %h offered twice while resident", tag));
      job_by_tag[tag] = offer_job;
      job_state[offer_job] = JobInFlight;
      job_accepted[offer_job] = cycle;
      job_results_mark[offer_job] = completed_count;
      job_requests_mark[offer_job] = requests_node;
      if (trace) $display("trace %0d: ray tag %h root %h in", cycle, tag, ray_root(job_ray[offer_job]));
      in_flight++;
      accepted_count++;
      last_progress = cycle;
      offer_job = -1;
    end
    if (bench_started) begin
      resident_log.push_back(in_flight);
      intake_wait_log.push_back(ray_in_valid && !ray_in_ready);
    end
    if (stall_ray > 0) stall_ray--;
    else if (chance(stall_burst_pct)) stall_ray = $urandom_range(60, 10);
    if (offer_job < 0) begin
      if (bench_started && send_queue.size() != 0 && in_flight < resident_cap && stall_ray == 0 && !chance(ray_gap_pct)) begin
        offer_job = send_queue.pop_front();
        ray_in_valid <= 1;
        {ray_in_tag, ray_in_root, ray_in_tmax, ray_in_tmin, ray_in_rcp, ray_in_dir, ray_in_origin} <= job_ray[offer_job];
      end else begin
        ray_in_valid <= 0;
        {ray_in_tag, ray_in_root, ray_in_tmax, ray_in_tmin, ray_in_rcp, ray_in_dir, ray_in_origin} <= random_ray_bits();
      end
    end
  endtask

  task automatic serve_requests();
    logic [38:0] request;
    request = {fetch_req_id, fetch_req_addr};
    if (bench_started && core_rst_n && prev_req_pending) begin
      if (!fetch_req_valid) fail("fetch_req_valid dropped before its transfer");
      else if (request != prev_req_data) fail($sformatf("fetch request changed before its transfer: id %h addr %h became id %h addr %h",
                                                         prev_req_data[38:32], prev_req_data[31:0], fetch_req_id, fetch_req_addr));
    end
    if (bench_started && fetch_req_valid && fetch_req_ready) accept_request(fetch_req_addr, fetch_req_id);
    prev_req_pending = bench_started && fetch_req_valid && !fetch_req_ready;
    prev_req_data = request;
    if (stall_req > 0) stall_req--;
    else if (chance(stall_burst_pct)) stall_req = $urandom_range(60, 10);
    fetch_req_ready <= bench_started && stall_req == 0 && chance(req_ready_pct);
  endtask

  task automatic serve_returns();
    bit moved;
    int id;
    moved = bench_started && fetch_rsp_valid && fetch_rsp_ready;
    if (bench_started && fetch_rsp_valid && !fetch_rsp_ready && core_rst_n && core_settled_cycles > ResetSettle) begin
      if (return_stalls == 0) fail($sformatf("fetch_rsp_ready low with a return offered (id %h) out of reset", fetch_rsp_id));
      return_stalls++;
    end
    if (moved && trace) $display("trace %0d: return id %h beat %0d", cycle, return_id[6:0], return_beat);
    if (moved) begin
      if (return_beat == 1 || return_id < 64) begin
        complete_return(return_id);
        return_id = -1;
      end else begin
        return_beat = 1;
        if (hold_next_beat) begin
          hold_next_beat = 0;
          beat_held = 1;
          held_beat_id = return_id;
        end
      end
    end
    if (fetch_rsp_valid && !moved) return;
    if (return_id >= 0) begin
      if (!beat_held && !chance(beat_gap_pct)) begin
        fetch_rsp_valid <= 1;
        fetch_rsp_id <= return_id[6:0];
        fetch_rsp_data <= owed_beat1[return_id];
      end else begin
        fetch_rsp_valid <= 0;
        fetch_rsp_data <= random_line();
      end
      return;
    end
    id = chance(return_gap_pct) ? -1 : pick_return();
    if (id >= 0) begin
      return_id = id;
      return_beat = 0;
      if (id == priority_id) priority_id = -1;
      fetch_rsp_valid <= 1;
      fetch_rsp_id <= id[6:0];
      fetch_rsp_data <= owed_beat0[id];
    end else begin
      fetch_rsp_valid <= 0;
      fetch_rsp_id <= 7'($urandom);
      fetch_rsp_data <= random_line();
    end
  endtask

  // Every slot and the hit output register can hold one ray that has not been answered.
  task automatic check_intake_bound();
    if (in_flight <= most_resident) return;
    most_resident = in_flight;
    if (in_flight > HeldRays) begin
      fail($sformatf("%0d rays accepted and not yet answered, where the %0d slots and the hit output register hold %0d", in_flight, SlotCount, HeldRays));
    end
  endtask

  task automatic check_watchdog();
    if (in_flight > 0 && cycle - last_progress > WatchdogCycles) begin
      if (fail_count == 0) begin
        fail($sformatf("watchdog: no result for %0d cycles with %0d rays resident", WatchdogCycles, in_flight));
        foreach (job_by_tag[tag]) $display("  resident: tag %h scene ray %0d accepted at cycle %0d", tag, job_scene_ray[job_by_tag[tag]], job_accepted[job_by_tag[tag]]);
        for (int id = 0; id < 128; id++) if (owed[id]) $display("  owed: id %h addr %h since cycle %0d held %0d", id[6:0], owed_addr[id], owed_since[id], owed_hold[id]);
      end
    end
    if (fail_count > 0 && cycle - fail_cycle > FailGraceCycles) begin
      $display("BENCH FAIL %0d errors in %s", fail_count, test_name);
      $finish;
    end
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    track_reset();
    watch_hits();
    drive_rays();
    serve_requests();
    serve_returns();
    check_intake_bound();
    check_watchdog();
  end

  // sequence helpers, which act on falling core_clk edges to stay clear of the engine
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_jobs_done(string what, int limit);
    int waited;
    waited = 0;
    while (jobs_pending()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d rays still resident and %0d queued after %0d cycles", what, in_flight, send_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_l1_idle(string what, int limit);
    int waited;
    waited = 0;
    while (owed_count != 0 || return_id >= 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d fetch returns still owed after %0d cycles", what, owed_count, limit));
        return;
      end
    end
  endtask

  task automatic release_holds();
    hold_node_returns = 0;
    hold_next_node = 0;
    hold_next_beat = 0;
    beat_held = 0;
    hold_address.delete();
    for (int id = 0; id < 128; id++) begin
      if (owed[id] && owed_hold[id]) begin
        owed_hold[id] = 0;
        owed_due[id] = cycle;
      end
    end
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    aborted = 0;
    read_data = 0;
    error = 0;
    apb_busy = 1;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1;
        break;
      end
      if (apb_pready) break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("APB %s of %h: apb_pready low for 4000 cycles", write ? "write" : "read", addr));
        aborted = 1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 0;
    apb_paddr <= 12'($urandom);
    apb_pwdata <= $urandom;
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    @(posedge apb_clk);
    apb_access(1, addr, data, read_data, error, aborted);
    if (!aborted && error != expect_error) fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", data, addr, error, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    @(posedge apb_clk);
    apb_access(0, addr, 0, read_data, error, aborted);
    if (aborted) return;
    if (read_data != expected) fail($sformatf("APB read of %h: %h, expected %h", addr, read_data, expected));
    if (error != expect_error) fail($sformatf("APB read of %h: pslverr %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic program_bases();
    apb_write(RegNodeBase, node_base, 0);
    apb_write(RegPrimBase, prim_base, 0);
    apb_check(RegNodeBase, node_base, 0);
    apb_check(RegPrimBase, prim_base, 0);
  endtask

  // The flush has completed when its write ends, so rays offered from then on must miss.
  task automatic flush_cache();
    flush_active = 1;
    forget_cache();
    apb_write(RegFlush, 32'h1, 0);
    @(negedge core_clk);
    cache_epoch++;
    flush_active = 0;
    apb_check(RegFlush, 32'h0, 0);
  endtask

  // resets
  // Both resets start with test_mode high for a few cycles, which passes the raw
  // resets around their synchronizers as scan does.
  task automatic initial_reset();
    core_rst_n = 0;
    apb_rst_n = 0;
    test_mode = 1;
    core_cycles(4);
    test_mode = 0;
    fork
      core_cycles(ResetCycles + 8);
      repeat (ResetCycles) @(posedge apb_clk);
    join
    @(posedge apb_clk);
    apb_rst_n <= 1;
    @(negedge core_clk);
    core_rst_n = 1;
    bench_started = 1;
    last_progress = cycle;
  endtask

  // A job queued once the reset has acted is offered through the rest of the reset,
  // so that it is on the port in the first cycle after the reset ends.
  task automatic pulse_core_reset(int length, int offered_job);
    #(core_period * $urandom_range(99, 0) / 100.0);
    core_rst_n = 0;
    core_cycles(ResetSettle + 1);
    if (offered_job >= 0) send_queue.push_front(offered_job);
    core_cycles(length - ResetSettle - 1);
    if (offered_job >= 0 && offer_job != offered_job) fail("bench error: no ray on the port at the end of the core reset");
    #(core_period * $urandom_range(99, 0) / 100.0);
    core_rst_n = 1;
  endtask

  // scene loading
  task automatic load_case(string name);
    string folder;
    int handle;
    int tags [logic [31:0]];
    string files [4];
    files = '{"cfg.hex", "mem.hex", "rays.hex", "expect.hex"};
    case_name = name;
    folder = {cases_dir, "/", name};
    foreach (scene_config[i]) scene_config[i] = 0;
    for (int i = 0; i < MaxRays; i++) begin
      scene_rays[i] = '1;
      scene_expect[i] = '1;
    end
    for (int i = 0; i < SceneLines; i++) memory[i] = Unloaded;
    foreach (files[i]) begin
      handle = $fopen({folder, "/", files[i]}, "r");
      if (handle == 0) begin
        $display("BENCH FAIL scene file %s/%s missing", folder, files[i]);
        $finish;
      end
      $fclose(handle);
    end
    $readmemh({folder, "/cfg.hex"}, scene_config);
    $readmemh({folder, "/mem.hex"}, memory);
    $readmemh({folder, "/rays.hex"}, scene_rays);
    $readmemh({folder, "/expect.hex"}, scene_expect);
    ray_count = int'(scene_config[2]);
    if (ray_count <= 0 || ray_count > MaxRays) begin
      $display("BENCH FAIL scene %s gives %0d rays", name, ray_count);
      $finish;
    end
    for (int i = 0; i < ray_count; i++) begin
      if (scene_rays[i] === '1 || scene_expect[i] === '1) begin
        $display("BENCH FAIL scene %s: ray %0d missing from rays.hex or expect.hex", name, i);
        $finish;
      end
      if (scene_expect[i][167:136] != ray_tag(scene_rays[i])) begin
        $display("BENCH FAIL scene %s: ray %0d tag %h differs from its expected tag %h", name, i, ray_tag(scene_rays[i]), scene_expect[i][167:136]);
        $finish;
      end
      if (tags.exists(ray_tag(scene_rays[i]))) begin
        $display("BENCH FAIL scene %s: tag %h used twice", name, ray_tag(scene_rays[i]));
        $finish;
      end
      tags[ray_tag(scene_rays[i])] = i;
    end
    node_base = scene_config[0] + relocation;
    prim_base = scene_config[1] + relocation;
    $display("scene %s: %0d rays, NODE_BASE %h, PRIM_BASE %h (scene bases moved by %h)", name, ray_count, node_base, prim_base, relocation);
  endtask

  function automatic void set_traffic(int ray_gap, int hit_ready, int req_ready, int low, int high, int return_gap, int beat_gap, int bursts);
    ray_gap_pct = ray_gap;
    hit_ready_pct = hit_ready;
    req_ready_pct = req_ready;
    delay_min = low;
    delay_max = high;
    return_gap_pct = return_gap;
    beat_gap_pct = beat_gap;
    stall_burst_pct = bursts;
    delay_long_pct = 100;
  endfunction

  // Checks at the end of a run, or of one part of a run that goes on after both resets.
  task automatic end_phase();
    int missing;
    wait_jobs_done("end of run", 200000);
    wait_l1_idle("end of run", 20000);
    core_cycles(50);
    if (hit_out_valid) fail("hit_out_valid high with no ray resident");
    if (fetch_req_valid) fail($sformatf("fetch request (id %h addr %h) with no ray resident", fetch_req_id, fetch_req_addr));
    missing = 0;
    for (int job = 0; job < job_total; job++) if (job_state[job] == JobQueued || job_state[job] == JobInFlight) missing++;
    if (missing != 0) fail($sformatf("%0d rays never completed", missing));
    if (return_stalls != 0) fail($sformatf("fetch returns held off for %0d cycles", return_stalls));
    if (counted_prim_requests != counted_prim_visits) begin
      fail($sformatf("%0d primitive blocks requested where the model's rays visit %0d leaves", counted_prim_requests, counted_prim_visits));
    end
  endtask

  task automatic finish_run();
    end_phase();
    $display("fetch requests: %0d node, %0d primitive; returns held off: %0d cycles", requests_node, requests_prim, return_stalls);
    $display("rays: %0d accepted, %0d completed, at most %0d resident", accepted_count, completed_count, most_resident);
    $display("FIGURE cycles %0d", cycle);
    if (fail_count != 0) begin
      $display("BENCH FAIL %0d errors in %s", fail_count, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // One ray alone on a flushed cache fetches every node block that it visits once, since
  // no ray visits a block twice, and every primitive block once per leaf visit.
  task automatic cold_visit(int scene_ray, logic [31:0] tag_flip, int pass);
    int nodes_before;
    int prims_before;
    int job;
    flush_cache();
    nodes_before = counted_node_requests;
    prims_before = counted_prim_requests;
    job = add_job(scene_ray, tag_flip, pass);
    queue_job(job);
    wait_jobs_done("cold visit", 20000);
    wait_l1_idle("cold visit", 5000);
    if (counted_node_requests - nodes_before != job_node_visits[job] || counted_prim_requests - prims_before != job_prim_visits[job]) begin
      fail($sformatf("ray tag %h (scene %s ray %0d) alone on a flushed cache: %0d node and %0d primitive requests, the model visits %0d and %0d",
                     ray_tag(job_ray[job]), case_name, scene_ray, counted_node_requests - nodes_before, counted_prim_requests - prims_before,
                     job_node_visits[job], job_prim_visits[job]));
    end
  endtask

  // runs
  // Rays whose root has bit 31 set end at once with FORMAT. They move the intake's next slot,
  // so that the scene's rays take slots in the middle of the table.
  function automatic void queue_format_rays(int count);
    for (int k = 0; k < count; k++) begin
      int job;
      job = add_job(k % ray_count, 32'h0F00_0000 + (k << 16), 9);
      job_ray[job][383] = 1'b1;
      job_expect[job] = empty_root_result(job_ray[job]);
      job_node_visits[job] = 0;
      job_prim_visits[job] = 0;
      queue_job(job);
    end
  endfunction

  // Node visits that the rays resident at a cycle still have to make. The ports do not show
  // a ray's visits, so each ray is credited with the share of its visits that matches the
  // share of its time in the block (intake to result) left after that cycle.
  function automatic real visits_owed(longint at);
    real owed;
    owed = 0.0;
    for (int job = 0; job < job_total; job++) begin
      if (job_state[job] == JobDone && job_accepted[job] < at && job_completed[job] > at) begin
        owed += real'(job_node_visits[job]) * real'(job_completed[job] - at) / real'(job_completed[job] - job_accepted[job]);
      end
    end
    return owed;
  endfunction

  // node visits made between two intakes
  function automatic real visits_made(int first, int last);
    longint taken_in;
    taken_in = 0;
    for (int job = first; job < last; job++) taken_in += job_node_visits[job];
    return real'(taken_in) + visits_owed(job_accepted[first]) - visits_owed(job_accepted[last]);
  endfunction

  // Every ray with a private tree, or every second one, and the rest sharing the scene.
  task automatic run_scene(string name, int stride, bit long_stalls, bit all_private, int slot_shift);
    load_case(name);
    initial_reset();
    program_bases();
    queue_format_rays(slot_shift);
    for (int i = 0; i < ray_count; i += stride) begin
      private_trees = all_private || (i / stride) % 2 == 1;
      queue_job(add_job(i, 32'h0, 0));
    end
    private_trees = 0;

    // every slot full of finished rays, then every request held
    if (long_stalls) begin
      core_cycles(2000);
      stall_hit = 2500;
      core_cycles(3000);
      stall_req = 1500;
    end
    finish_run();
  endtask

  task automatic run_workload();
    longint start;
    longint stop;
    longint offset;
    longint last_fetch;
    longint taken_in;
    longint given_out;
    longint full;
    longint waiting;
    real owed_start;
    real owed_stop;
    real made;
    int first;
    int last;
    relocation = 32'h0;
    resident_cap = 24;
    set_traffic(0, 100, 100, 20, 60, 0, 0, 0);
    load_case("workload");
    initial_reset();
    offset = cycle;
    program_bases();
    for (int pass = 0; pass <= WorkloadPass + WorkloadSpan; pass++) queue_pass(32'h1000_0000 * pass, pass);
    wait_jobs_done("workload", 400000);

    // window: whole passes of cache hits, from the intake of a pass's first ray to that of a later pass
    first = WorkloadPass * ray_count;
    last = first + WorkloadSpan * ray_count;
    start = job_accepted[first];
    stop = job_accepted[last];
    last_fetch = 0;
    foreach (node_request_log[i]) if (node_request_log[i] > last_fetch) last_fetch = node_request_log[i];
    if (last_fetch >= start) begin
      fail($sformatf("workload: node block fetched at cycle %0d, after the window starts at %0d", last_fetch, start));
      finish_run();
      return;
    end

    // Visits made in the window. Rays resident at the start make some of their visits
    // inside it and rays resident at the end make some after it, so both ends are corrected.
    taken_in = 0;
    given_out = 0;
    for (int job = first; job < last; job++) taken_in += job_node_visits[job];
    for (int job = 0; job < job_total; job++) begin
      if (job_completed[job] > start && job_completed[job] <= stop) given_out += job_node_visits[job];
    end
    owed_start = visits_owed(start);
    owed_stop = visits_owed(stop);
    made = real'(taken_in) + owed_start - owed_stop;
    full = 0;
    waiting = 0;
    for (longint c = start + 1; c <= stop; c++) begin
      if (resident_log[c - offset - 1] == resident_cap) full++;
      if (intake_wait_log[c - offset - 1]) waiting++;
    end
    $display("workload window: passes %0d to %0d, cycles %0d to %0d, %0d node visits taken in and %0d given out, %0d%% of cycles with %0d rays resident, a ray offered and not taken in %0d%%",
             WorkloadPass, WorkloadPass + WorkloadSpan - 1, start, stop, taken_in, given_out, 100 * full / (stop - start), resident_cap, 100 * waiting / (stop - start));
    $display("workload window: %0.1f visits owed at the start, %0.1f at the end, %0.1f made in the window", owed_start, owed_stop, made);
    for (int pass = 1; pass < WorkloadPass + WorkloadSpan; pass++) begin
      $display("workload pass %0d: %0.3f cycles per node visit", pass,
               real'(job_accepted[(pass + 1) * ray_count] - job_accepted[pass * ray_count]) / visits_made(pass * ray_count, (pass + 1) * ray_count));
    end
    $display("FIGURE node_interval_cycles %0.3f", real'(stop - start) / made);
    $display("FIGURE workload_start_ns %0.1f", real'(start) * core_period);
    $display("FIGURE workload_end_ns %0.1f", real'(stop) * core_period);
    finish_run();
  endtask

  // least squares of latency against visits and triangles
  function automatic bit fit_latency(int first_job, int last_job, int columns, output real slope);
    real a [4][5];
    real x [4];
    real latency;
    real factor;
    slope = 0;
    foreach (a[i, j]) a[i][j] = 0;
    for (int job = first_job; job <= last_job; job++) begin
      if (columns == 2 && job_prim_visits[job] != 0) continue;
      x[0] = 1;
      x[1] = job_node_visits[job];
      x[2] = job_prim_visits[job];
      x[3] = job_triangles[job];
      latency = real'(job_completed[job] - job_accepted[job]);
      for (int i = 0; i < columns; i++) begin
        for (int j = 0; j < columns; j++) a[i][j] += x[i] * x[j];
        a[i][4] += x[i] * latency;
      end
    end
    for (int i = 0; i < columns; i++) begin
      int best;
      best = i;
      for (int k = i + 1; k < columns; k++) if ((a[k][i] < 0 ? -a[k][i] : a[k][i]) > (a[best][i] < 0 ? -a[best][i] : a[best][i])) best = k;
      if ((a[best][i] < 0 ? -a[best][i] : a[best][i]) < 1e-9) return 0;
      for (int j = 0; j < 5; j++) begin
        factor = a[i][j];
        a[i][j] = a[best][j];
        a[best][j] = factor;
      end
      for (int k = 0; k < columns; k++) begin
        if (k == i) continue;
        factor = a[k][i] / a[i][i];
        for (int j = 0; j < 5; j++) a[k][j] -= factor * a[i][j];
      end
    end
    slope = a[1][4] / a[1][1];
    return 1;
  endfunction

  task automatic run_visit();
    int first_job;
    int depths [int];
    int leafless [int];
    real slope;
    relocation = 32'h0;
    resident_cap = 64;
    set_traffic(0, 100, 100, 20, 20, 0, 0, 0);
    load_case("visit");
    initial_reset();
    program_bases();
    for (int i = 0; i < ray_count; i++) cold_visit(i, 32'h2000_0000, 2);
    queue_pass(32'h0, 0);
    wait_jobs_done("visit warm-up", 100000);
    resident_cap = 1;
    first_job = job_total;
    for (int i = 0; i < ray_count; i++) begin
      queue_job(add_job(i, 32'h1000_0000, 1));
      wait_jobs_done("visit", 20000);
      core_cycles(4);
    end
    for (int job = first_job; job < job_total; job++) begin
      depths[job_node_visits[job]] = 1;
      if (job_prim_visits[job] == 0) leafless[job_node_visits[job]] = 1;
      $display("visit ray %0d: %0d node visits, %0d primitive visits, %0d triangles, latency %0d cycles",
               job_scene_ray[job], job_node_visits[job], job_prim_visits[job], job_triangles[job], job_completed[job] - job_accepted[job]);
    end
    if (leafless.num() >= 2 && fit_latency(first_job, job_total - 1, 2, slope)) begin
      $display("node visit figure from rays that reach no leaf, at %0d depths", leafless.num());
      $display("FIGURE node_visit_cycles %0.3f", slope);
    end else if (depths.num() >= 2 && fit_latency(first_job, job_total - 1, 4, slope)) begin
      $display("FIGURE node_visit_cycles %0.3f", slope);
    end else begin
      fail("visit: the scene gives too few different node-visit counts to measure the visit time");
    end
    finish_run();
  endtask

  task automatic run_core_reset();
    int first_new;
    relocation = 32'h3C00_0000;
    resident_cap = 64;
    set_traffic(10, 80, 80, 5, 80, 10, 20, 0);
    delay_long_pct = 20;
    load_case("misses");
    initial_reset();
    program_bases();
    queue_every(32'h0, 0, 6);
    while (completed_count < 8 && fail_count == 0) core_cycles(1);
    hold_next_node = 1;
    for (int waited = 0; waited < 5000 && held_node_id < 0; waited++) core_cycles(1);
    hold_node_returns = 1;
    hold_next_beat = 1;
    for (int waited = 0; waited < 5000 && !beat_held; waited++) core_cycles(1);
    if (held_node_id < 0 || !beat_held) begin
      fail("core_reset: no node return and primitive return could be held");
      finish_run();
      return;
    end
    $display("core reset with node id %h, primitive id %h (second beat) and %0d fetches owed, %0d rays resident",
             held_node_id[6:0], held_beat_id[6:0], owed_count, in_flight);
    core_cycles($urandom_range(5, 0));
    requests_after_reset = 0;
    pulse_core_reset(ResetCycles + $urandom_range(8, 0), add_job(1, 32'h6000_0000, 1));
    first_new = job_total;
    core_cycles(2);
    for (int job = 0; job < first_new; job++) begin
      if (job_state[job] == JobDropped) queue_job(add_job(job_scene_ray[job], 32'h4000_0000, 1));
    end
    for (int waited = 0; waited < 3000; waited++) begin
      if (requests_after_reset >= 1 && cycle - last_request > 100) break;
      core_cycles(1);
    end
    $display("releasing the held returns after %0d requests since the reset", requests_after_reset);
    apb_check(RegNodeBase, node_base, 0);
    apb_check(RegPrimBase, prim_base, 0);
    release_holds();
    wait_jobs_done("core_reset", 200000);

    // a base write that meets an idle core reset ends only after it
    fork
      pulse_core_reset(ResetCycles + 20, add_job(2, 32'h6000_0000, 2));
      begin
        core_cycles(4);
        apb_write(RegNodeBase, node_base, 0);
        if (!core_rst_n) fail("a NODE_BASE write ended during a core reset");
      end
    join

    // a root fetch owed across a core reset, whose block has changed since, stays out of the cache
    begin
      int stale_id;
      logic [31:0] line;
      logic [511:0] saved;
      hold_node_returns = 1;
      queue_job(add_job(3, 32'h7000_0000, 3));
      stale_id = -1;
      for (int waited = 0; waited < 2000 && stale_id < 0; waited++) begin
        core_cycles(1);
        for (int id = 0; id < 64; id++) if (owed[id]) stale_id = id;
      end
      if (stale_id < 0) fail("core_reset: no root fetch after a core reset");
      pulse_core_reset(ResetCycles, -1);
      line = scene_config[0] + ray_root(scene_rays[0]);
      saved = memory[line[13:0]];
      memory[line[13:0]] = empty_node();
      queue_empty_root_rays(32'h7100_0000, 4, 8);
      core_cycles(100);
      if (stale_id >= 0) begin
        owed_hold[stale_id] = 0;
        owed_due[stale_id] = cycle;
      end
      core_cycles(60);
      queue_empty_root_rays(32'h7200_0000, 4, 8);
      core_cycles(100);
      release_holds();
      wait_jobs_done("core_reset stale root", 20000);
      memory[line[13:0]] = saved;
      pulse_core_reset(ResetCycles, -1);
    end
    queue_every(32'h2000_0000, 2, 20);
    finish_run();
  endtask

  task automatic keep_traffic();
    if (send_queue.size() < ray_count / 2) begin
      extra_passes++;
      queue_pass(32'h1000_0000 * (extra_passes + 1), extra_passes + 1);
    end
  endtask

  task automatic apb_reset_pulse();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    @(posedge apb_clk);
    #($urandom_range(4000, 500) / 1000.0);
    apb_rst_n = 0;
    repeat (3) @(posedge apb_clk);
    apb_psel <= 1;
    apb_pwrite <= 0;
    apb_paddr <= RegId;
    @(posedge apb_clk);
    apb_penable <= 1;
    repeat (ResetCycles - 6) begin
      @(posedge apb_clk);
      if (apb_pready) fail("apb_pready high during APB reset");
    end
    apb_psel <= 0;
    apb_penable <= 0;
    @(posedge apb_clk);
    @(posedge apb_clk);
    apb_rst_n <= 1;
    apb_access(1, RegNodeBase, node_base, read_data, error, aborted);
    if (aborted || error) fail("APB write in the first cycle after the APB reset did not end cleanly");
    apb_check(RegNodeBase, node_base, 0);
    apb_check(RegPrimBase, 32'h0, 0);
    apb_check(RegFlush, 32'h0, 0);
    apb_check(RegId, IdValue, 0);
    apb_write(RegPrimBase, prim_base, 0);
  endtask

  task automatic run_apb_reset();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    relocation = 32'h0123_4000;
    resident_cap = 64;
    set_traffic(20, 80, 80, 5, 60, 10, 10, 0);
    load_case("workload");
    initial_reset();
    program_bases();
    queue_pass(32'h0, 0);
    core_cycles(300);

    // odd number of writes
    apb_write(RegNodeBase, node_base, 0);
    apb_write(RegPrimBase, prim_base, 0);
    apb_write(RegNodeBase, node_base, 0);
    repeat ($urandom_range(6, 0)) @(posedge apb_clk);
    keep_traffic();
    apb_reset_pulse();
    core_cycles(200);

    // even number of writes
    apb_write(RegNodeBase, node_base, 0);
    apb_write(RegPrimBase, prim_base, 0);
    repeat ($urandom_range(6, 0)) @(posedge apb_clk);
    keep_traffic();
    apb_reset_pulse();
    core_cycles(200);

    // in the middle of a write handshake
    for (int depth = 1; depth <= 3; depth++) begin
      keep_traffic();
      fork
        begin
          @(posedge apb_clk);
          apb_access(1, depth == 2 ? RegPrimBase : RegNodeBase, depth == 2 ? prim_base : node_base, read_data, error, aborted);
        end
        begin
          repeat (depth + 2) @(posedge apb_clk);
          #($urandom_range(4000, 200) / 1000.0);
          if (apb_busy) begin
            apb_rst_n = 0;
            $display("APB reset %0d cycles into a write's access phase", depth);
          end
        end
      join
      if (apb_rst_n) begin
        $display("note: the write ended before the reset at depth %0d", depth);
        keep_traffic();
        apb_reset_pulse();
      end else begin
        repeat (ResetCycles) @(posedge apb_clk);
        apb_rst_n <= 1;
        apb_access(1, RegNodeBase, node_base, read_data, error, aborted);
        if (aborted || error) fail("APB write in the first cycle after the APB reset did not end cleanly");
        apb_check(RegNodeBase, node_base, 0);
        apb_check(RegPrimBase, 32'h0, 0);
        apb_write(RegPrimBase, prim_base, 0);
      end
      core_cycles(150);
    end
    finish_run();
  endtask

  // a node block with every child empty (lo x above hi x)
  function automatic logic [511:0] empty_node();
    logic [511:0] node;
    node = '0;
    for (int child = 0; child < 7; child++) node[96 + 48 * child +: 8] = 8'hFF;
    return node;
  endfunction

  task automatic queue_empty_root_rays(logic [31:0] tag_flip, int pass, int count);
    for (int i = 0; i < count && i < ray_count; i++) begin
      int job;
      job = add_job(i, tag_flip, pass);
      job_expect[job] = empty_root_result(job_ray[job]);
      job_alternative[job] = job_expect[job];
      job_node_visits[job] = scene_rays[i][383] ? 0 : 1;
      job_prim_visits[job] = 0;
      queue_job(job);
    end
  endtask

  task automatic run_flush();
    longint flush_started;
    logic [511:0] saved [int];
    logic [31:0] line;
    relocation = 32'h0000_8000;
    resident_cap = 64;
    set_traffic(0, 90, 90, 30, 80, 0, 10, 0);
    load_case("workload");
    initial_reset();
    program_bases();

    // old blocks in flight when the memory changes
    hold_node_returns = 1;
    for (int i = 0; i < 16 && i < ray_count; i++) begin
      int job;
      job = add_job(i, 32'h0, 0);
      job_alternative[job] = empty_root_result(job_ray[job]);
      job_has_alternative[job] = 1;
      queue_job(job);
    end
    for (int waited = 0; waited < 2000 && !(owed_count > 0 && send_queue.size() == 0 && offer_job < 0); waited++) core_cycles(1);
    if (owed_count == 0) fail("flush: no node fetch outstanding before the flush");
    for (int i = 0; i < ray_count; i++) begin
      if (!scene_rays[i][383]) begin
        line = scene_config[0] + ray_root(scene_rays[i]);
        if (!saved.exists(int'(line))) begin
          saved[int'(line)] = memory[line[13:0]];
          memory[line[13:0]] = empty_node();
        end
      end
    end
    $display("flush with %0d node fetches held, %0d root blocks emptied", owed_count, saved.num());
    flush_started = cycle;
    flush_cache();

    // rays accepted after the flush see the emptied roots, also after the stale returns
    hold_node_returns = 1;
    queue_empty_root_rays(32'h4000_0000, 1, 16);
    core_cycles(200);
    for (int id = 0; id < 64; id++) begin
      if (owed[id] && owed_since[id] < flush_started) begin
        owed_hold[id] = 0;
        owed_due[id] = cycle;
      end
    end
    core_cycles(60);
    queue_empty_root_rays(32'h5000_0000, 1, 16);
    core_cycles(100);
    release_holds();
    wait_jobs_done("flush", 50000);
    wait_l1_idle("flush", 20000);
    restart_counts();

    // old memory back, one flush between passes and more in mid-traffic
    foreach (saved[index]) memory[index] = saved[index];
    flush_cache();
    queue_pass(32'h2000_0000, 2);
    wait_jobs_done("flush restore", 100000);
    queue_pass(32'h3000_0000, 3);
    for (int i = 0; i < 4; i++) begin
      core_cycles($urandom_range(300, 50));
      flush_cache();
    end
    finish_run();
  endtask

  task automatic rebase(logic [31:0] moved);
    wait_jobs_done("rebase", 100000);
    wait_l1_idle("rebase", 20000);
    apb_write(RegNodeBase, scene_config[0] + moved, 0);
    apb_write(RegPrimBase, scene_config[1] + moved, 0);
    relocation = moved;
    node_base = scene_config[0] + moved;
    prim_base = scene_config[1] + moved;
    forget_cache();
  endtask

  task automatic error_bits_check(logic [31:0] expected);
    repeat (8) @(posedge apb_clk);
    apb_check(RegError, expected, 0);
  endtask

  task automatic run_apb();
    int have_overflow;
    int have_format;
    relocation = 32'h7FFF_C000;
    resident_cap = 64;
    set_traffic(10, 80, 80, 5, 40, 10, 10, 0);
    delay_long_pct = 20;
    load_case("stress");
    initial_reset();

    // reset values and map
    apb_check(RegNodeBase, 32'h0, 0);
    apb_check(RegPrimBase, 32'h0, 0);
    apb_check(RegFlush, 32'h0, 0);
    apb_check(RegError, 32'h0, 0);
    apb_check(RegId, IdValue, 0);
    apb_check(12'h013, IdValue, 0);
    apb_check(12'h014, 32'h0, 1);
    apb_check(12'h100, 32'h0, 1);
    apb_check(12'hFFC, 32'h0, 1);
    apb_write(RegNodeBase, 32'hFFFF_FFFF, 0);
    apb_check(RegNodeBase, 32'hFFFF_FFFF, 0);
    apb_write(12'h002, 32'hA5A5_A5A5, 0);
    apb_check(RegNodeBase, 32'hA5A5_A5A5, 0);
    apb_write(RegPrimBase, 32'h5A5A_5A5A, 0);
    apb_check(12'h007, 32'h5A5A_5A5A, 0);
    apb_write(12'h014, 32'h1234_5678, 1);
    apb_write(12'h804, 32'h1234_5678, 1);
    apb_write(RegId, 32'h0, 0);
    apb_check(RegId, IdValue, 0);
    apb_check(RegNodeBase, 32'hA5A5_A5A5, 0);
    apb_check(RegPrimBase, 32'h5A5A_5A5A, 0);
    apb_write(RegError, 32'hFFFF_FFFF, 0);
    apb_check(RegError, 32'h0, 0);
    apb_write(RegFlush, 32'h0, 0);
    apb_check(RegFlush, 32'h0, 0);
    flush_cache();
    program_bases();

    // error bits from the scene's statuses
    have_overflow = 0;
    have_format = 0;
    for (int i = 0; i < ray_count; i++) begin
      if (scene_expect[i][135:128] == StatusOverflow) have_overflow++;
      if (scene_expect[i][135:128] == StatusFormat) have_format++;
    end
    if (have_overflow == 0 || have_format == 0) begin
      fail($sformatf("apb: scene %s has %0d OVERFLOW and %0d FORMAT rays, and needs both", case_name, have_overflow, have_format));
      finish_run();
      return;
    end
    for (int i = 0, queued = 0; i < ray_count && queued < 10; i++) begin
      if (scene_expect[i][135:128] <= StatusHit && scene_expect[i][183:168] <= 2) begin
        queue_job(add_job(i, 32'h0, 0));
        queued++;
      end
    end
    wait_jobs_done("apb clean rays", 100000);
    error_bits_check(32'h0);
    for (int i = 0; i < ray_count; i++) if (scene_expect[i][135:128] == StatusOverflow) queue_job(add_job(i, 32'h1000_0000, 1));
    wait_jobs_done("apb overflow rays", 100000);
    error_bits_check(32'h1);
    for (int i = 0; i < ray_count; i++) if (scene_expect[i][135:128] == StatusFormat) queue_job(add_job(i, 32'h2000_0000, 2));
    wait_jobs_done("apb format rays", 100000);
    error_bits_check(32'h3);

    // an APB reset keeps the core's error bits
    apb_reset_pulse();
    error_bits_check(32'h3);
    apb_write(RegError, 32'h1, 0);
    apb_check(RegError, 32'h2, 0);
    apb_write(RegError, 32'h0, 0);
    apb_check(RegError, 32'h2, 0);
    apb_write(RegError, 32'h2, 0);
    apb_check(RegError, 32'h0, 0);
    for (int i = 0; i < ray_count; i++) if (scene_expect[i][135:128] == StatusFormat) begin
      queue_job(add_job(i, 32'h3000_0000, 3));
      break;
    end
    wait_jobs_done("apb second format ray", 100000);
    error_bits_check(32'h2);
    apb_write(RegError, 32'h3, 0);
    apb_check(RegError, 32'h0, 0);

    // new bases hold for the next ray at once; node addresses now carry through bit 31
    rebase(32'hFFFF_FEC0);
    for (int i = 0, queued = 0; i < ray_count && queued < 4; i++) begin
      if (scene_expect[i][135:128] <= StatusHit && scene_expect[i][183:168] != 0 && scene_expect[i][183:168] <= 2) begin
        queue_job(add_job(i, 32'h6000_0000, 6));
        queued++;
      end
    end

    // a core reset clears the error bits and replays the bases
    for (int i = 0; i < ray_count; i++) if (scene_expect[i][135:128] == StatusOverflow) queue_job(add_job(i, 32'h4000_0000, 4));
    wait_jobs_done("apb overflow rays again", 100000);
    error_bits_check(32'h1);
    pulse_core_reset(ResetCycles, -1);
    error_bits_check(32'h0);
    apb_check(RegNodeBase, node_base, 0);
    apb_check(RegPrimBase, prim_base, 0);
    apb_check(RegFlush, 32'h0, 0);
    for (int i = ray_count - 1, queued = 0; i >= 0 && queued < 5; i--) begin
      if (scene_expect[i][135:128] <= StatusHit && scene_expect[i][183:168] <= 2) begin
        queue_job(add_job(i, 32'h5000_0000, 5));
        queued++;
      end
    end
    wait_jobs_done("apb rays after the core reset", 100000);

    // A core_clk far slower than apb_clk: each write must still end only once the core holds it,
    // so the next read already sees an ERROR clear and a FLUSH write's flush completed.
    begin
      real nominal_high;
      real nominal_low;
      nominal_high = core_high;
      nominal_low = core_low;
      core_high = 50.0;
      core_low = 50.0;
      core_cycles(2);
      for (int i = 0; i < ray_count; i++) if (scene_expect[i][135:128] == StatusFormat) begin
        queue_job(add_job(i, 32'h7000_0000, 7));
        break;
      end
      wait_jobs_done("apb format ray on a slow core clock", 20000);
      error_bits_check(32'h2);
      apb_write(RegError, 32'h2, 0);
      apb_check(RegError, 32'h0, 0);
      flush_cache();
      core_high = nominal_high;
      core_low = nominal_low;
      core_cycles(2);
    end
    finish_run();
  endtask


  // Box-boundary rays. Each ray has its own root node with one non-empty child, and touches
  // that child's box exactly (tnear equals tfar in real arithmetic on its F32 inputs), so the
  // outward-rounded box test must hit it and the ray must visit the child's leaf once. All
  // positions are built in fixed point with FixFraction fraction bits and checked exact.
  localparam int FixFraction = 40;
  localparam int BoxRays = 672;
  localparam int TriangleRays = 96;

  function automatic bit exact_float(longint value, int significand, output logic [31:0] bits);
    longint magnitude;
    int top;
    longint field;
    bits = '0;
    if (value == 0) return 1;
    magnitude = value < 0 ? -value : value;
    top = 62;
    while (!magnitude[top]) top--;
    if (top > significand && (magnitude & ((64'd1 << (top - significand)) - 1)) != 0) return 0;
    field = top >= significand ? magnitude >> (top - significand) : magnitude << (significand - top);
    field = field & ((64'd1 << significand) - 1);
    if (significand == 23) bits = {value < 0, 8'(top - FixFraction + 127), 23'(field)};
    else bits = {8'd0, value < 0, 8'(top - FixFraction + 127), 15'(field)};
    return 1;
  endfunction

  function automatic longint next_random(inout longint state);
    state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return state >> 33;
  endfunction

  function automatic bit build_box_ray(int number, longint seed, output logic [511:0] node, output logic [415:0] ray);
    longint state;
    longint anchor [3];
    longint position [3];
    longint offset [3];
    longint origin [3];
    longint distance;
    int scale [3];
    int shift [3];
    int low [3];
    int high [3];
    bit negative [3];
    bit infinite;
    bit tight;
    bit near;
    int child;
    int axis_a;
    int axis_b;
    int third;
    int limits;
    logic [31:0] word;
    logic [31:0] origin_bits [3];
    logic [31:0] dir_bits [3];
    logic [31:0] rcp_bits [3];
    logic [31:0] t_bits;
    longint t_fixed;
    int pairs [6][2];
    pairs = '{'{0, 1}, '{1, 0}, '{1, 2}, '{2, 1}, '{2, 0}, '{0, 2}};
    state = seed;
    child = number % 7;
    axis_a = pairs[(number / 7) % 6][0];
    axis_b = pairs[(number / 7) % 6][1];
    third = 3 - axis_a - axis_b;
    negative[axis_a] = (number / 42) % 2;
    negative[axis_b] = (number / 84) % 2;
    tight = (number / 168) % 4 == 1 || (number / 168) % 4 == 3;
    near = (number / 168) % 4 == 3;
    limits = (number / 168) % 4 == 2 ? 1 + number % 2 : 0;
    infinite = tight || (number % 3) == 0;
    negative[third] = next_random(state) % 2;
    node = '0;

    // frame, box and direction per axis
    for (int axis = 0; axis < 3; axis++) begin
      case (next_random(state) % 6)
        0: anchor[axis] = 0;
        1: anchor[axis] = (64'd1 << FixFraction) + ((next_random(state) % 32768) << (FixFraction - 15));
        2: anchor[axis] = -((64'd1 << (FixFraction - 1)) + ((next_random(state) % 32768) << (FixFraction - 16)));
        3: anchor[axis] = (64'd3 << (FixFraction - 2)) + ((next_random(state) % 4096) << (FixFraction - 14));
        4: anchor[axis] = -((64'd1 << (FixFraction + 3)) + ((next_random(state) % 32768) << (FixFraction - 12)));
        default: anchor[axis] = (64'd1 << (FixFraction - 5)) + ((next_random(state) % 32768) << (FixFraction - 20));
      endcase
      scale[axis] = 6 + 2 * (next_random(state) % 3);
      shift[axis] = next_random(state) % 4;
      low[axis] = 8 + next_random(state) % 100;
      high[axis] = low[axis] + 20 + next_random(state) % 100;
      if (!exact_float(anchor[axis], 15, word)) return 0;
      node[24 * axis +: 24] = word[23:0];
      node[72 + 8 * axis +: 8] = 8'(127 - scale[axis]);
    end

    // A tight ray starts one to two steps before its exit plane on axis a, where its frame
    // origin is exact, and so close to its entry plane on axis b that the entry plane keeps
    // only the outward rounding of that origin: t at the touch is exact in 1-8-15.
    if (tight) begin
      scale[axis_b] = scale[axis_a];
      node[72 + 8 * axis_b +: 8] = 8'(127 - scale[axis_b]);
      shift[axis_b] = shift[axis_a] + 3;
      low[axis_b] = 128 + next_random(state) % 72;
      high[axis_b] = low[axis_b] + 20 + next_random(state) % 30;
      if (negative[axis_b]) begin
        high[axis_b] = 128 + next_random(state) % 72;
        low[axis_b] = high[axis_b] - 20 - next_random(state) % 30;
      end
    end

    // A near ray meets its entry plane at q = 0, on the anchor, from a small fraction of a
    // step away, so that the frame origin carries bits below 2^-16 of a step.
    if (near) begin
      shift[axis_b] = shift[axis_a] + 12;
      anchor[axis_b] = 0;
      node[24 * axis_b +: 24] = '0;
      low[axis_b] = 0;
      high[axis_b] = negative[axis_b] ? 0 : 20;
    end

    // the touch point: exit plane of axis a, entry plane of axis b, the middle of the third
    position[axis_a] = anchor[axis_a] + (longint'(negative[axis_a] ? low[axis_a] : high[axis_a]) << (FixFraction - scale[axis_a]));
    position[axis_b] = anchor[axis_b] + (longint'(negative[axis_b] ? high[axis_b] : low[axis_b]) << (FixFraction - scale[axis_b]));
    position[third] = anchor[third] + (longint'(low[third] + high[third]) << (FixFraction - scale[third] - 1));

    // t at the touch has 20 significant bits, and the ray starts 64 to 128 steps of axis a away
    distance = ((64'd1 << 19) + next_random(state) % (64'd1 << 19)) << (FixFraction - scale[axis_a] + 6 - 19);
    if (tight) distance = ((64'd1 << 8) + next_random(state) % (64'd1 << 8)) << (FixFraction - scale[axis_a] - 8);
    if (near) distance = ((64'd1 << 15) + next_random(state) % (64'd1 << 15)) << (FixFraction - scale[axis_a] - 20 + 12);
    t_fixed = distance << shift[axis_a];
    for (int axis = 0; axis < 3; axis++) begin
      offset[axis] = t_fixed >>> shift[axis];
      if ((offset[axis] << shift[axis]) != t_fixed) return 0;
      if (axis == third && infinite) offset[axis] = 0;
      origin[axis] = position[axis] - (negative[axis] ? -offset[axis] : offset[axis]);
      if (!exact_float(origin[axis], 23, origin_bits[axis])) return 0;
      if (axis == third && infinite) begin
        dir_bits[axis] = {negative[axis], 31'd0};
        rcp_bits[axis] = {negative[axis], 8'hFF, 23'd0};
      end else begin
        dir_bits[axis] = {negative[axis], 8'(127 - shift[axis]), 23'd0};
        rcp_bits[axis] = {negative[axis], 8'(127 + shift[axis]), 23'd0};
      end
    end
    if (!exact_float(t_fixed, 23, t_bits)) return 0;

    // the target child, six empty ones, all leaves at leaf base 0
    for (int c = 0; c < 7; c++) begin
      if (c == child) begin
        for (int axis = 0; axis < 3; axis++) begin
          node[96 + 48 * c + 16 * axis +: 8] = 8'(low[axis]);
          node[104 + 48 * c + 16 * axis +: 8] = 8'(high[axis]);
        end
      end else begin
        node[96 + 48 * c +: 8] = 8'hFF;
      end
    end
    node[438:432] = 7'h7F;

    // ray: {tag, root, tmax, tmin, rcp, dir, origin}
    ray = {32'h0B0C_0000 | 32'(number), 32'(number), limits != 0 ? t_bits : 32'h7F80_0000, limits == 2 ? t_bits : 32'h0,
           rcp_bits[2], rcp_bits[1], rcp_bits[0], dir_bits[2], dir_bits[1], dir_bits[0], origin_bits[2], origin_bits[1], origin_bits[0]};
    return 1;
  endfunction


  // Triangle rays. Two triangles of one block lie in planes across the ray's axis, with
  // power-of-two edges along the other two axes, and the ray's direction is a power of two,
  // so every step of the triangle test is exact and the nearest hit is known: t, u and v in
  // closed form, and the earlier triangle when both are at the same t.
  function automatic bit build_triangle_ray(int number, longint seed, int leaf, output logic [511:0] node,
                                            output logic [1023:0] block, output logic [415:0] ray, output logic [167:0] result);
    longint state;
    longint corner [3];
    longint plane [2];
    longint side [2];
    longint along [2];
    longint origin [3];
    longint travel;
    longint hit_t [2];
    int axes [3];
    int perms [6][3];
    logic [31:0] bits;
    logic [31:0] origin_bits [3];
    logic [31:0] dir_bits [3];
    logic [31:0] rcp_bits [3];
    logic [31:0] t_bits;
    logic [31:0] u_bits;
    logic [31:0] v_bits;
    int direction_shift;
    bit direction_negative;
    int nearest;
    perms = '{'{0, 1, 2}, '{1, 2, 0}, '{2, 0, 1}, '{1, 0, 2}, '{2, 1, 0}, '{0, 2, 1}};
    state = seed;
    axes = perms[number % 6];
    direction_shift = int'(next_random(state) % 3) - 1;
    direction_negative = next_random(state) % 2;
    node = '0;
    block = '0;

    // triangle corner, edges of +-2^-2 to +-1 along axes 0 and 1 of the triangle, two planes
    corner[0] = (longint'(next_random(state) % 96) - 48) <<< (FixFraction - 4);
    corner[1] = (longint'(next_random(state) % 96) - 48) <<< (FixFraction - 4);
    for (int k = 0; k < 2; k++) begin
      side[k] = (64'd1 << (FixFraction - int'(next_random(state) % 3)));
      if (next_random(state) % 2) side[k] = -side[k];
      along[k] = longint'(1 + next_random(state) % 30) <<< (FixFraction - 6);
    end
    plane[0] = (longint'(next_random(state) % 64) - 32) <<< (FixFraction - 3);
    case (number % 4)
      0: plane[1] = plane[0];
      default: plane[1] = plane[0] + ((longint'(next_random(state) % 32) - 16) <<< (FixFraction - 4));
    endcase

    // the ray crosses both planes at u, v of the corner frame, from t = travel before plane 0
    travel = longint'(8 + next_random(state) % 120) <<< (FixFraction - 5);
    origin[axes[0]] = corner[0] + scale_fixed(along[0], side[0]);
    origin[axes[1]] = corner[1] + scale_fixed(along[1], side[1]);
    origin[axes[2]] = plane[0] - (direction_negative ? -1 : 1) * shift_fixed(travel, -direction_shift);
    for (int k = 0; k < 2; k++) begin
      hit_t[k] = shift_fixed((direction_negative ? -1 : 1) * (plane[k] - origin[axes[2]]), direction_shift);
    end
    if (hit_t[0] <= 0 || hit_t[1] <= 0) return 0;
    nearest = hit_t[1] < hit_t[0] ? 1 : 0;

    // ray words
    for (int a = 0; a < 3; a++) begin
      if (!exact_float(origin[a], 23, origin_bits[a])) return 0;
      if (a == axes[2]) begin
        dir_bits[a] = {direction_negative, 8'(127 - direction_shift), 23'd0};
        rcp_bits[a] = {direction_negative, 8'(127 + direction_shift), 23'd0};
      end else begin
        dir_bits[a] = 32'h0;
        rcp_bits[a] = 32'h7F80_0000;
      end
    end
    if (!exact_float(hit_t[nearest], 23, t_bits)) return 0;
    if (!exact_float(along[0], 23, u_bits)) return 0;
    if (!exact_float(along[1], 23, v_bits)) return 0;

    // block: six vertices, triangles (0, 1, 2) and (3, 4, 5), base ID from the ray number
    block[31:0] = 32'h0001_0000 + 32'(number) * 4;
    block[35:32] = 4'd6;
    block[39:36] = 4'd2;
    block[40 +: 12] = {4'd2, 4'd1, 4'd0};
    block[52 +: 12] = {4'd5, 4'd4, 4'd3};
    for (int k = 0; k < 2; k++) begin
      for (int vertex = 0; vertex < 3; vertex++) begin
        longint position [3];
        position[axes[0]] = corner[0] + (vertex == 1 ? side[0] : 0);
        position[axes[1]] = corner[1] + (vertex == 2 ? side[1] : 0);
        position[axes[2]] = plane[k];
        for (int a = 0; a < 3; a++) begin
          if (!exact_float(position[a], 23, bits)) return 0;
          block[160 + 96 * (3 * k + vertex) + 32 * a +: 32] = bits;
        end
      end
    end

    // root node: child 0 a leaf box over [-8, 8) on every axis
    for (int a = 0; a < 3; a++) begin
      node[24 * a +: 24] = {1'b1, 8'd130, 15'd0};
      node[72 + 8 * a +: 8] = 8'd123;
      node[96 + 16 * a +: 8] = 8'd0;
      node[104 + 16 * a +: 8] = 8'd255;
    end
    for (int c = 1; c < 7; c++) node[96 + 48 * c +: 8] = 8'hFF;
    node[438:432] = 7'h7F;
    node[509:478] = 32'(leaf);

    ray = {32'h0B0D_0000 | 32'(number), 32'(number), 32'h7F80_0000, 32'h0,
           rcp_bits[2], rcp_bits[1], rcp_bits[0], dir_bits[2], dir_bits[1], dir_bits[0], origin_bits[2], origin_bits[1], origin_bits[0]};
    result = {ray[415:384], StatusHit, t_bits, block[31:0] + 32'(nearest), u_bits, v_bits};
    return 1;
  endfunction

  // value times a signed power of two held as a fixed-point number
  function automatic longint scale_fixed(longint value, longint power);
    longint magnitude;
    int shift;
    magnitude = power < 0 ? -power : power;
    shift = 0;
    while (magnitude > (64'd1 << FixFraction)) begin
      magnitude = magnitude >> 1;
      shift++;
    end
    while (magnitude < (64'd1 << FixFraction)) begin
      magnitude = magnitude << 1;
      shift--;
    end
    return (power < 0 ? -1 : 1) * shift_fixed(value, shift);
  endfunction

  function automatic longint shift_fixed(longint value, int shift);
    return shift >= 0 ? value <<< shift : value >>> (-shift);
  endfunction

  task automatic run_boxes();
    logic [511:0] node;
    logic [415:0] ray;
    logic [511:0] block;
    int built;
    relocation = 32'h0;
    resident_cap = 64;
    set_traffic(10, 80, 80, 2, 30, 10, 10, 0);
    delay_long_pct = 20;
    load_case("boxes");
    block = '0;
    block[35:32] = 4'd1;
    memory[14'h1000] = block;
    memory[14'h1001] = '0;
    built = ray_count;
    for (int number = 0; number < BoxRays; number++) begin
      bit ok;
      ok = 0;
      for (int attempt = 0; attempt < 64 && !ok; attempt++) ok = build_box_ray(number, 64'(number) * 977 + 64'(attempt) * 131 + 1, node, ray);
      if (!ok) begin
        fail($sformatf("bench error: no exact box-boundary ray %0d", number));
        continue;
      end
      memory[14'h100 + 14'(number)] = node;
      scene_rays[built] = ray;
      scene_expect[built] = {16'd1, 16'd1, ray[415:384], StatusMiss, ray[351:320], 32'hFFFF_FFFF, 32'h0, 32'h0};
      built++;
    end
    for (int number = 0; number < TriangleRays; number++) begin
      logic [1023:0] triangles;
      logic [167:0] result;
      bit ok;
      ok = 0;
      for (int attempt = 0; attempt < 64 && !ok; attempt++) begin
        ok = build_triangle_ray(number, 64'(number) * 613 + 64'(attempt) * 89 + 7, number + 1, node, triangles, ray, result);
      end
      if (!ok) begin
        fail($sformatf("bench error: no exact triangle ray %0d", number));
        continue;
      end
      ray[383:352] = 32'(BoxRays + number);
      memory[14'h100 + 14'(BoxRays + number)] = node;
      memory[14'h1002 + 14'(2 * number)] = triangles[511:0];
      memory[14'h1003 + 14'(2 * number)] = triangles[1023:512];
      scene_rays[built] = ray;
      scene_expect[built] = {16'd1, 16'd1, result};
      built++;
    end
    ray_count = built;
    $display("scene boxes: %0d rays from the model and %0d box-boundary and triangle rays built in the bench", scene_config[2], built - scene_config[2]);
    initial_reset();
    program_bases();
    private_trees = 1;
    queue_pass(32'h0, 0);
    private_trees = 0;
    finish_run();
  endtask

  task automatic race_trial(int scene_ray, int partner, logic [31:0] alias_root, logic [31:0] flip, int gap);
    int first;
    int second;
    logic [31:0] addr;
    int held;
    addr = node_base + alias_root;
    hold_address.push_back(addr);
    first = add_job(scene_ray, flip, 1);
    job_ray[first][383:352] = alias_root;
    queue_job(first);
    held = -1;
    for (int waited = 0; waited < 5000 && held < 0; waited++) begin
      core_cycles(1);
      for (int id = 0; id < 64; id++) if (owed[id] && owed_addr[id] == addr && owed_hold[id]) held = id;
    end
    if (held < 0) begin
      fail($sformatf("race: no fetch of aliased root %h", addr));
      return;
    end
    second = add_job(partner, flip ^ 32'h0080_0000, 1);
    job_ray[second][383:352] = alias_root;
    queue_job(second);
    while (job_state[second] == JobQueued && fail_count == 0) core_cycles(1);
    core_cycles(gap);
    hold_address.delete();
    owed_hold[held] = 0;
    owed_due[held] = cycle;
    priority_id = held;
    wait_jobs_done("race trial", 20000);
  endtask

  task automatic run_race();
    logic [31:0] root;
    int pool [$];
    logic [31:0] roots [3];
    relocation = 32'h0;
    resident_cap = 64;
    alias_enable = 1;
    set_traffic(0, 100, 100, 10, 30, 0, 0, 0);
    load_case("workload");
    initial_reset();
    program_bases();
    root = 32'hFFFF_FFFF;
    for (int i = 0; i < ray_count; i++) begin
      if (scene_rays[i][383]) continue;
      if (root == 32'hFFFF_FFFF) root = ray_root(scene_rays[i]);
      if (ray_root(scene_rays[i]) == root) pool.push_back(i);
    end
    if (pool.size() < 4) begin
      fail("race: the scene needs at least four rays with one root");
      finish_run();
      return;
    end
    queue_pass(32'h0, 0);
    wait_jobs_done("race warm-up", 100000);

    // a second ray's lookup at every distance from the fill of its root
    for (int gap = 0; gap < 24; gap++) begin
      race_trial(pool[(2 * gap) % pool.size()], pool[(2 * gap + 1) % pool.size()], root + SceneLines * (gap + 1), 32'h0100_0000 * (gap + 1), gap);
    end

    // three misses to one set, released together, back to back in several orders and spread out,
    // with no other miss entry busy or with eleven held, so that entries 11 to 13 take them; the
    // last two start from a flushed set, so that entry 11 fills way 0 once and way 1 once
    for (int trial = 0; trial < 7; trial++) begin
      int held [3];
      int order [3];
      int background;
      int spacing;
      background = trial >= 3 ? 11 : 0;
      spacing = trial == 0 ? 0 : trial == 2 ? 4 : 1;
      order = (trial == 1 || trial == 4) ? '{2, 1, 0} : (trial == 6 ? '{1, 0, 2} : '{0, 1, 2});
      if (trial >= 5) flush_cache();
      hold_node_returns = background != 0;
      for (int k = 0; k < background; k++) begin
        int job;
        job = add_job(pool[k % pool.size()], 32'h3000_0000 ^ (32'h0010_0000 * (16 * trial + k + 1)), 2);
        job_ray[job][383:352] = root + SceneLines * (200 + 16 * trial + k);
        queue_job(job);
      end
      while (background != 0 && owed_count < background && fail_count == 0) core_cycles(1);
      for (int k = 0; k < 3; k++) begin
        int job;
        roots[k] = root + SceneLines * (40 + 3 * trial + k);
        hold_address.push_back(node_base + roots[k]);
        job = add_job(pool[(trial + k) % pool.size()], 32'h4000_0000 ^ (32'h0010_0000 * (3 * trial + k + 1)), 2);
        job_ray[job][383:352] = roots[k];
        queue_job(job);
        core_cycles(2);
      end
      foreach (held[k]) held[k] = -1;
      for (int waited = 0; waited < 5000 && (held[0] < 0 || held[1] < 0 || held[2] < 0); waited++) begin
        core_cycles(1);
        for (int id = 0; id < 64; id++) for (int k = 0; k < 3; k++) if (owed[id] && owed_addr[id] == node_base + roots[k]) held[k] = id;
      end
      if (held[0] < 0 || held[1] < 0 || held[2] < 0) begin
        fail("race: three misses to one set were not all requested");
        break;
      end
      for (int k = 0; k < 3; k++) begin
        int job;
        job = add_job(pool[(trial + k + 3) % pool.size()], 32'h5000_0000 ^ (32'h0010_0000 * (3 * trial + k + 1)), 2);
        job_ray[job][383:352] = roots[k];
        queue_job(job);
      end
      core_cycles(trial + 1);
      for (int k = 0; k < 3; k++) begin
        int id;
        id = held[order[k]];
        owed_hold[id] = 0;
        owed_due[id] = cycle;
        if (spacing != 0) core_cycles(spacing);
      end
      core_cycles(100);
      release_holds();
      wait_jobs_done("race three misses", 20000);
    end

    // entry 0 with one waiter beside entry 1 with two, so that each entry must count its own lookups
    hold_node_returns = 1;
    for (int k = 0; k < 3; k++) begin
      int job;
      job = add_job(pool[k % pool.size()], 32'h7000_0000 ^ (32'h0010_0000 * (k + 1)), 3);
      job_ray[job][383:352] = root + SceneLines * (k == 0 ? 64 : 65);
      queue_job(job);
      for (int waited = 0; waited < 2000 && owed_count < (k == 0 ? 1 : 2); waited++) core_cycles(1);
    end
    core_cycles(100);
    if (owed_count != 2) fail($sformatf("race: %0d node fetches owed for two blocks", owed_count));
    release_holds();
    wait_jobs_done("race joined entry", 20000);

    // more misses than miss entries, three times, so that an entry that never frees shows
    for (int round = 0; round < 3; round++) begin
      int owed_nodes;
      hold_node_returns = 1;
      for (int k = 0; k < 20; k++) begin
        int job;
        job = add_job(pool[k % pool.size()], 32'h6000_0000 ^ (32'h0010_0000 * (20 * round + k + 1)), 3);
        job_ray[job][383:352] = root + SceneLines * (70 + 20 * round + k);
        queue_job(job);
      end
      owed_nodes = 0;
      for (int waited = 0; waited < 3000; waited++) begin
        core_cycles(1);
        owed_nodes = 0;
        for (int id = 0; id < 64; id++) if (owed[id]) owed_nodes++;
        if (owed_nodes == 16 || (send_queue.size() == 0 && cycle - last_request > 200)) break;
      end
      if (owed_nodes != 16) fail($sformatf("race: %0d node fetches owed with 20 rays missing on 20 blocks, where the miss table has 16 entries", owed_nodes));
      release_holds();
      wait_jobs_done("race miss table", 20000);
    end
    end_phase();

    // finished rays at the hit output, rays at a full table and misses at the fetch port
    run_slots();
  endtask

  // Slot picks. Rays that end at once with FORMAT, or with MISS after one visit of a node block
  // whose children are all empty, keep the slots busy while the hit output or the fetch port is
  // slow, and every ray must still leave while later rays pass it.
  localparam logic [31:0] FormatRoot = 32'h8000_0001;

  // The visit scene's NODE_BASE is line 0x100, so node 0x700 is line 0x800, clear of its blocks.
  localparam logic [31:0] EmptyRoot = 32'h0000_0700;
  localparam int EmptyLine = 14'h800;
  localparam int EmptyBlocks = 1792;
  localparam int SlotWindow = 1500;

  // At its intake a ray shares the block with at most 64 others (63 slots and the hit output
  // register). The hit output is kept slower than the rays here, so every ray has finished long
  // before its turn, and no ray taken in after it may leave first.
  localparam int ResultsAheadLimit = HeldRays - 1;

  // With 15 rays in flight no miss waits for a free miss entry. A pending request may be passed
  // once by each of the other 15 entries, and one more round is allowed for the requests sent
  // while the ray is taken in and after its block has returned.
  localparam int FetchRays = 15;
  localparam int RequestsAheadLimit = 32;

  function automatic int add_root_job(logic [31:0] root, logic [31:0] tag, int pass);
    int job;
    job = add_job(0, 32'h0, pass);
    job_ray[job][415:384] = tag;
    job_ray[job][383:352] = root;
    job_expect[job] = empty_root_result(job_ray[job]);
    job_alternative[job] = job_expect[job];
    job_node_visits[job] = root[31] ? 0 : 1;
    job_prim_visits[job] = 0;
    return job;
  endfunction

  task automatic start_slot_phase(int blocks, int cap);
    relocation = 32'h0;
    alias_enable = 0;
    resident_cap = cap;
    results_ahead_limit = 0;
    requests_ahead_limit = 0;
    load_case("visit");
    for (int k = 0; k < blocks; k++) memory[EmptyLine + k] = empty_node();
    initial_reset();
    program_bases();
  endtask

  task automatic wait_taken(int job, string what);
    for (int waited = 0; waited < 2000 && job_state[job] == JobQueued; waited++) core_cycles(1);
    if (job_state[job] == JobQueued) fail($sformatf("%s: ray tag %h not taken in 2000 cycles", what, ray_tag(job_ray[job])));
  endtask

  // a ray on the port whenever the block may take one, its root going round blocks in turn
  task automatic keep_offering(logic [31:0] root, int blocks, logic [31:0] tag_base, int pass, int cycles);
    for (int c = 0; c < cycles && fail_count == 0; c++) begin
      if (send_queue.size() < 2) queue_job(add_root_job(root + job_total % blocks, tag_base + job_total, pass));
      core_cycles(1);
    end
  endtask

  // The hit output register and 63 slots full of finished rays, then a slow hit output with a ray
  // offered whenever one can be taken. The last ray taken into the full table is followed.
  task automatic crowd_hit_output(logic [31:0] root, logic [31:0] tag_base, int pass, int ready_pct, string what);
    int followed;
    int first;
    hit_ready_pct = 0;
    first = completed_count;
    most_results_ahead = 0;
    results_ahead_limit = ResultsAheadLimit;
    for (int k = 0; k < SlotCount; k++) queue_job(add_root_job(root, tag_base + job_total, pass));
    followed = job_total - 1;
    wait_taken(followed, what);
    core_cycles(200);
    hit_ready_pct = ready_pct;
    keep_offering(root, 1, tag_base, pass, SlotWindow);
    if (job_state[followed] == JobDone) begin
      $display("%s: the last ray into the full table (tag %h) left after %0d cycles and %0d other results",
               what, ray_tag(job_ray[followed]), job_completed[followed] - job_accepted[followed], job_results_ahead[followed]);
    end else begin
      $display("%s: the last ray into the full table (tag %h) is still resident after %0d cycles and %0d other results",
               what, ray_tag(job_ray[followed]), cycle - job_accepted[followed], completed_count - job_results_mark[followed]);
    end
    $display("%s: hit_out_ready high in %0d%% of cycles, %0d results, at most %0d of them between a ray's intake and its own result (limit %0d)",
             what, ready_pct, completed_count - first, most_results_ahead, ResultsAheadLimit);
    results_ahead_limit = 0;
    hit_ready_pct = 100;
    wait_jobs_done(what, 5000);
  endtask

  // No ray is offered while 65 are unanswered, which a correct block never takes anyway, so that
  // a fault of the intake bound cannot end this run before the order of the results is judged.
  task automatic run_hit_order();
    set_traffic(0, 0, 100, 2, 12, 0, 0, 0);
    start_slot_phase(1, HeldRays);
    crowd_hit_output(FormatRoot, 32'hA100_0000, 0, $urandom_range(50, 30), "hit_order format");

    // one fetch, then every visit hits
    queue_job(add_root_job(EmptyRoot, 32'hA200_0000, 1));
    wait_jobs_done("hit_order warm-up", 2000);
    crowd_hit_output(EmptyRoot, 32'hA200_0000, 1, 25, "hit_order miss");
  endtask

  // The bench offers more rays than the block can hold, so only ray_in_ready limits the intake.
  task automatic run_intake_full();
    int taken;
    set_traffic(0, 0, 100, 2, 12, 0, 0, 0);
    start_slot_phase(1, MaxJobs);
    taken = accepted_count;
    for (int k = 0; k < 80; k++) queue_job(add_root_job(k % 2 == 0 ? 32'h8000_0005 : EmptyRoot, 32'hA300_0000 + k, 2));
    core_cycles(600);
    taken = accepted_count - taken;
    $display("intake_full: %0d of 80 rays taken with hit_out_ready low", taken);
    if (taken != HeldRays) begin
      fail($sformatf("intake_full: %0d rays taken with hit_out_ready low, where the %0d slots and the hit output register hold %0d",
                     taken, SlotCount, HeldRays));
    end
    hit_ready_pct = 100;
    wait_jobs_done("intake_full", 5000);
  endtask

  // Every ray misses on a block of its own and the fetch port takes a request in one cycle of
  // ten, so node requests queue in the miss table while rays keep coming.
  task automatic run_fetch_order();
    int first;
    set_traffic(0, 100, 10, 1, 2, 0, 0, 0);
    start_slot_phase(EmptyBlocks, FetchRays);
    first = requests_node;
    most_requests_ahead = 0;
    requests_ahead_limit = RequestsAheadLimit;
    keep_offering(EmptyRoot, EmptyBlocks, 32'hA400_0000, 3, 2 * SlotWindow);
    $display("fetch_order: %0d node requests, at most %0d of them between a ray's intake and its result (limit %0d)",
             requests_node - first, most_requests_ahead, RequestsAheadLimit);
    foreach (job_by_tag[tag]) begin
      if (requests_node - job_requests_mark[job_by_tag[tag]] > most_requests_ahead) begin
        $display("fetch_order: ray tag %h, accepted at cycle %0d, still resident after %0d node requests",
                 tag, job_accepted[job_by_tag[tag]], requests_node - job_requests_mark[job_by_tag[tag]]);
      end
    end
    requests_ahead_limit = 0;
    wait_jobs_done("fetch_order", 5000);
  endtask

  task automatic run_slots();
    run_hit_order();
    end_phase();
    run_intake_full();
    end_phase();
    run_fetch_order();
    finish_run();
  endtask

  // main
  initial begin
    core_clk = 0;
    apb_clk = 0;
    core_rst_n = 0;
    apb_rst_n = 0;
    ray_in_valid = 0;
    {ray_in_tag, ray_in_root, ray_in_tmax, ray_in_tmin, ray_in_rcp, ray_in_dir, ray_in_origin} = '0;
    hit_out_ready = 0;
    fetch_req_ready = 0;
    fetch_rsp_valid = 0;
    fetch_rsp_data = '0;
    fetch_rsp_id = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cycle = 0;
    bench_started = 0;
    fail_count = 0;
    fail_cycle = 0;
    core_reset_cycles = 0;
    core_settled_cycles = 0;
    offer_job = -1;
    in_flight = 0;
    accepted_count = 0;
    completed_count = 0;
    last_progress = 0;
    prev_hit_pending = 0;
    prev_hit_data = '0;
    prev_req_pending = 0;
    prev_req_data = '0;
    stall_hit = 0;
    stall_req = 0;
    stall_ray = 0;
    most_resident = 0;
    results_ahead_limit = 0;
    requests_ahead_limit = 0;
    most_results_ahead = 0;
    most_requests_ahead = 0;
    job_total = 0;
    job_by_tag.delete();
    send_queue.delete();
    for (int id = 0; id < 128; id++) begin
      owed[id] = 0;
      owed_addr[id] = 0;
      owed_beat0[id] = '0;
      owed_beat1[id] = '0;
      owed_due[id] = 0;
      owed_since[id] = 0;
      owed_hold[id] = 0;
      owed_tracked[id] = 0;
      owed_epoch[id] = 0;
    end
    cache_epoch = 0;
    return_id = -1;
    return_beat = 0;
    beat_held = 0;
    priority_id = -1;
    held_node_id = -1;
    held_beat_id = -1;
    resident_block.delete();
    requests_node = 0;
    requests_prim = 0;
    requests_after_reset = 0;
    last_request = 0;
    return_stalls = 0;
    owed_count = 0;
    resident_log.delete();
    intake_wait_log.delete();
    node_request_log.delete();
    resident_cap = 64;
    extra_passes = 0;
    apb_busy = 0;
    hold_node_returns = 0;
    hold_next_node = 0;
    hold_next_beat = 0;
    flush_active = 0;
    hold_address.delete();
    alias_enable = 0;
    private_trees = 0;
    next_window = 1;
    window_job.delete();
    window_nodes.delete();
    window_prims.delete();
    window_lines.delete();
    relocation = 0;
    set_traffic(10, 90, 90, 5, 40, 10, 10, 0);

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    core_high = $rtoi(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    $display("run %s, core_clk period %0.3f ns", test_name, core_period);

    fork
      forever begin
        #(core_low) core_clk = 1;
        #(core_high) core_clk = 0;
      end
      begin
        #1.37;
        forever #2.5 apb_clk = ~apb_clk;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "visit": run_visit();
      "misses": begin
        relocation = 32'hFFFF_E000;
        set_traffic(30, 60, 70, 1, 150, 20, 30, 2);
        delay_long_pct = 15;
        run_scene("misses", 4, 1, 0, 12);
      end
      "stress": begin
        relocation = 32'h7FFF_EFE0;
        set_traffic(20, 70, 70, 1, 100, 20, 30, 1);
        delay_long_pct = 15;
        run_scene("stress", 1, 0, 1, 0);
      end
      "r1": begin
        relocation = 32'h0040_0000;
        set_traffic(10, 80, 80, 1, 60, 10, 20, 1);
        delay_long_pct = 15;
        run_scene("r1", 3, 0, 1, 26);
      end
      "flat": begin
        relocation = 32'h0000_1000;
        run_scene("flat", 1, 0, 1, 40);
      end
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "flush": run_flush();
      "apb": run_apb();
      "race": run_race();
      "boxes": run_boxes();
      "slots": run_slots();
      "hit_order": begin
        run_hit_order();
        finish_run();
      end
      "intake_full": begin
        run_intake_full();
        finish_run();
      end
      "fetch_order": begin
        run_fetch_order();
        finish_run();
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

  // global time limit
  initial begin
    #5ms;
    $display("BENCH FAIL time limit reached in %s", test_name);
    $finish;
  end

endmodule
