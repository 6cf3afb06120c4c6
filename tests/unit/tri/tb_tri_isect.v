// Intersector against the model's primitive visit. The bench plays the control
// unit: it reserves a slot, sends the two beats and the job in a random order
// with random gaps, and checks every result in job order with random stalls.
// A second run streams full blocks to measure the issue rate and latency.
module tb_tri_isect;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5 clk = ~clk;

  wire [1:0]   buf_busy;
  reg          alloc_valid;
  reg          alloc_buf;
  reg          fill_valid;
  reg          fill_buf;
  reg          fill_beat;
  reg  [511:0] fill_data;
  reg          job_valid;
  wire         job_ready;
  reg          job_buf;
  reg  [5:0]   job_slot;
  reg  [255:0] job_ray_a;
  reg  [255:0] job_ray_b;
  wire         res_valid;
  reg          res_ready;
  wire [5:0]   res_slot;
  wire [255:0] res_ray_a;
  wire [255:0] res_ray_b;
  wire         res_format_error;

  rtu_tri_isect dut (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .buf_busy         (buf_busy),
    .alloc_valid      (alloc_valid),
    .alloc_buf        (alloc_buf),
    .fill_valid       (fill_valid),
    .fill_buf         (fill_buf),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_buf          (job_buf),
    .job_slot         (job_slot),
    .job_ray_a        (job_ray_a),
    .job_ray_b        (job_ray_b),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_slot         (res_slot),
    .res_ray_a        (res_ray_a),
    .res_ray_b        (res_ray_b),
    .res_format_error (res_format_error)
  );

  // Jobs and expected results
  reg [1023:0] block      [0:4095];
  reg [255:0]  ray_a      [0:4095];
  reg [255:0]  ray_b      [0:4095];
  reg [255:0]  expect_a   [0:4095];
  reg [255:0]  expect_b   [0:4095];
  reg [11:0]   expect_tag [0:4095];
  integer      job_count;

  task load;
    input [8*64-1:0] name;
    integer file;
    integer status;
    reg [11:0]   tag;
    reg [255:0]  result_b;
    reg [255:0]  result_a;
    reg [255:0]  word_b;
    reg [255:0]  word_a;
    reg [1023:0] bits;
    begin
      job_count = 0;
      file = $fopen(name, "r");
      if (file == 0) begin
        $display("FAIL tri: cannot open %0s", name);
      end else begin
        status = $fscanf(file, "%h %h %h %h %h %h\n", tag, result_b, result_a, word_b, word_a, bits);
        while (status == 6) begin
          expect_tag[job_count] = tag;
          expect_b[job_count]   = result_b;
          expect_a[job_count]   = result_a;
          ray_b[job_count]      = word_b;
          ray_a[job_count]      = word_a;
          block[job_count]      = bits;
          job_count = job_count + 1;
          status = $fscanf(file, "%h %h %h %h %h %h\n", tag, result_b, result_a, word_b, word_a, bits);
        end
        $fclose(file);
      end
    end
  endtask

  // Result check, in job order
  integer checked;
  integer errors;
  integer cycle;
  integer stall_percent;
  integer first_result_cycle;
  integer last_result_cycle;

  // Cycle of the last job transfer and of the first result offered after it
  integer job_cycle;
  integer offer_cycle;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (job_valid && job_ready) begin
      job_cycle   = cycle;
      offer_cycle = -1;
    end
    if (res_valid && offer_cycle < 0) begin
      offer_cycle = cycle;
    end
    if (res_valid && res_ready) begin
      if (checked >= job_count) begin
        errors = errors + 1;
        $display("FAIL tri: result without a job");
      end else if (res_slot !== expect_tag[checked][5:0] || res_format_error !== expect_tag[checked][8] || res_ray_a !== expect_a[checked] || res_ray_b !== expect_b[checked]) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("FAIL tri job %0d: slot %h/%h format %b/%b", checked, res_slot, expect_tag[checked][5:0], res_format_error, expect_tag[checked][8]);
          $display("  a got %h", res_ray_a);
          $display("  a exp %h", expect_a[checked]);
          $display("  b got %h", res_ray_b);
          $display("  b exp %h", expect_b[checked]);
        end
      end
      if (checked == 0) begin
        first_result_cycle = cycle;
      end
      last_result_cycle = cycle;
      checked = checked + 1;
    end
  end

  // Xorshift for stalls, gaps and orders, the same in every simulator
  reg [31:0] random_state;

  task next_random;
    output integer value;
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      value = random_state[30:0];
    end
  endtask

  integer stall_draw;

  always @(negedge clk) begin
    next_random(stall_draw);
    res_ready = (stall_draw % 100) >= stall_percent;
  end

  // Control side
  reg [1:0] slot_taken;
  integer   sent;
  integer   order;
  integer   gap;
  integer   wait_cycles;

  task step;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  task idle;
    input integer cycles;
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1) begin
        step;
      end
    end
  endtask

  task send_beat;
    input       slot;
    input       beat;
    input [1023:0] bits;
    begin
      fill_valid = 1'b1;
      fill_buf   = slot;
      fill_beat  = beat;
      fill_data  = beat ? bits[1023:512] : bits[511:0];
      step;
      fill_valid = 1'b0;
      fill_data  = {512{1'bx}};
    end
  endtask

  task send_job;
    input         slot;
    input integer index;
    begin
      job_valid = 1'b1;
      job_buf   = slot;
      job_slot  = expect_tag[index][5:0];
      job_ray_a = ray_a[index];
      job_ray_b = ray_b[index];
      #0;
      while (!job_ready) begin
        step;
      end
      step;
      job_valid = 1'b0;
      job_ray_a = {256{1'bx}};
      job_ray_b = {256{1'bx}};
    end
  endtask

  // Reserve the next free slot; a slot counts as taken from its reservation
  // until buf_busy has dropped after its result
  reg next_slot;

  task reserve;
    output slot;
    begin
      wait_cycles = 0;
      while (buf_busy[next_slot] && buf_busy[~next_slot]) begin
        step;
        wait_cycles = wait_cycles + 1;
      end
      slot = buf_busy[next_slot] ? ~next_slot : next_slot;
      alloc_valid = 1'b1;
      alloc_buf   = slot;
      step;
      alloc_valid = 1'b0;
      next_slot   = ~slot;
    end
  endtask

  task run;
    input integer max_gap;
    input integer fixed_order;
    reg slot;
    integer index;
    begin
      for (index = 0; index < job_count; index = index + 1) begin
        reserve(slot);
        next_random(order);
        next_random(gap);
        order = fixed_order >= 0 ? fixed_order : order % 4;
        gap   = max_gap > 0 ? gap % max_gap : 0;
        case (order)
          0: begin
            send_beat(slot, 1'b0, block[index]);
            send_beat(slot, 1'b1, block[index]);
            idle(gap);
            send_job(slot, index);
          end
          1: begin
            send_job(slot, index);
            idle(gap);
            send_beat(slot, 1'b0, block[index]);
            send_beat(slot, 1'b1, block[index]);
          end
          2: begin
            send_beat(slot, 1'b0, block[index]);
            idle(gap);
            send_job(slot, index);
            idle(gap / 2);
            send_beat(slot, 1'b1, block[index]);
          end
          default: begin
            send_beat(slot, 1'b0, block[index]);
            idle(gap);
            send_beat(slot, 1'b1, block[index]);
            send_job(slot, index);
          end
        endcase
      end
    end
  endtask

  task drain;
    begin
      wait_cycles = 0;
      while (checked < job_count && wait_cycles < 200000) begin
        step;
        wait_cycles = wait_cycles + 1;
      end
      if (checked < job_count) begin
        errors = errors + 1;
        $display("FAIL tri: %0d of %0d results after the time-out", checked, job_count);
      end
    end
  endtask

  integer start_cycle;
  integer latency;

  initial begin
    random_state  = 32'h2545f491;
    cycle         = 0;
    errors        = 0;
    checked       = 0;
    stall_percent = 30;
    next_slot     = 1'b0;
    alloc_valid   = 1'b0;
    alloc_buf     = 1'b0;
    fill_valid    = 1'b0;
    fill_buf      = 1'b0;
    fill_beat     = 1'b0;
    fill_data     = {512{1'bx}};
    job_valid     = 1'b0;
    job_buf       = 1'b0;
    job_slot      = 6'd0;
    job_ray_a     = {256{1'bx}};
    job_ray_b     = {256{1'bx}};
    res_ready     = 1'b0;
    idle(4);
    rst = 1'b0;
    idle(2);

    // Mixed jobs, random order of beats and job, random result stalls
    load("jobs.txt");
    if (job_count == 0) begin
      errors = errors + 1;
      $display("FAIL tri: no jobs in jobs.txt");
    end
    run(24, -1);
    drain;
    $display("INFO tri: %0d mixed jobs checked", checked);

    // A reset in mid-traffic, then the first job again at once
    checked   = 0;
    job_count = 6;
    run(0, 0);
    idle(40);
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    if (buf_busy !== 2'b00 || res_valid !== 1'b0) begin
      errors = errors + 1;
      $display("FAIL tri: state left after reset");
    end
    checked   = 0;
    job_count = 1;
    run(0, 1);
    drain;

    // Latency of one triangle with its block in place
    load("single.txt");
    checked = 0;
    stall_percent = 0;
    reserve(job_buf);
    send_beat(job_buf, 1'b0, block[0]);
    send_beat(job_buf, 1'b1, block[0]);
    send_job(job_buf, 0);
    while (checked == 0) begin
      step;
    end
    latency = offer_cycle - job_cycle;

    // Full blocks back to back: issue rate
    load("stream.txt");
    checked = 0;
    start_cycle = cycle;
    run(0, 0);
    drain;
    $display("FIGURE tri_job_latency_cycles %0d (one triangle, block in place, from the job transfer to res_valid)", latency);
    $display("FIGURE tri_stream_cycles %0d for %0d jobs of 8 triangles (%0d.%02d cycles per triangle, first job's latency included)",
             last_result_cycle - start_cycle, job_count, (last_result_cycle - start_cycle) / (8 * job_count),
             ((last_result_cycle - start_cycle) * 100 / (8 * job_count)) % 100);

    if (errors == 0) begin
      $display("PASS tri: intersector matches the model");
    end else begin
      $display("FAIL tri: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
