`timescale 1ps/1ps

// Unit test of rtu_apb_regs with asynchronous clocks and one-sided resets
module rtu_apb_regs_tb;

  // Clocks and phases
  integer core_period;
  integer apb_period;
  integer core_offset;
  integer seed;
  integer first_seed;

  reg core_clk = 1'b0;
  reg apb_clk = 1'b0;

  initial begin
    if (!$value$plusargs("core_period=%d", core_period))
      core_period = 1111;
    if (!$value$plusargs("apb_period=%d", apb_period))
      apb_period = 5003;
    if (!$value$plusargs("core_offset=%d", core_offset))
      core_offset = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    first_seed = seed;
  end

  initial begin
    #(core_offset + 1);
    forever begin
      #(core_period / 2) core_clk = 1'b1;
      #(core_period - core_period / 2) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(apb_period / 2) apb_clk = 1'b1;
      #(apb_period - apb_period / 2) apb_clk = 1'b0;
    end
  end

  // Resets through the synchronizers that the top uses
  reg  core_rst_n = 1'b0;
  reg  apb_rst_n = 1'b0;
  reg  test_mode = 1'b0;
  wire core_rst;
  wire apb_rst;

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

  // Device under test
  reg         psel = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite = 1'b0;
  reg  [11:0] paddr = 12'd0;
  reg  [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [31:0] cfg_node_base;
  wire [31:0] cfg_prim_base;
  wire        cfg_ready;
  wire        flush_req;
  reg         flush_done = 1'b0;
  reg         err_overflow = 1'b0;
  reg         err_format = 1'b0;

  rtu_apb_regs dut (
    .apb_clk       (apb_clk),
    .apb_rst       (apb_rst),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (pwrite),
    .apb_paddr     (paddr),
    .apb_pwdata    (pwdata),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .test_en       (1'b0),
    .cfg_node_base (cfg_node_base),
    .cfg_prim_base (cfg_prim_base),
    .cfg_ready     (cfg_ready),
    .flush_req     (flush_req),
    .flush_done    (flush_done),
    .err_overflow  (err_overflow),
    .err_format    (err_format)
  );

  localparam [11:0] ADDR_NODE  = 12'h000;
  localparam [11:0] ADDR_PRIM  = 12'h004;
  localparam [11:0] ADDR_FLUSH = 12'h008;
  localparam [11:0] ADDR_ERROR = 12'h00C;
  localparam [11:0] ADDR_ID    = 12'h010;

  // Failure count and messages
  integer errors = 0;

  task fail(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      $display("ERROR at %0t ps: %0s", $time, message);
    end
  endtask

  task check32(input [8*64-1:0] what, input [31:0] got, input [31:0] expected);
    begin
      if (got !== expected) begin
        errors = errors + 1;
        $display("ERROR at %0t ps: %0s is %h, expected %h", $time, what, got, expected);
      end
    end
  endtask

  // Expected register copies on the APB side
  reg [31:0] model_node = 32'd0;
  reg [31:0] model_prim = 32'd0;
  reg [31:0] prior_node = 32'd0;
  reg [31:0] prior_prim = 32'd0;

  // Values the core may legally hold: anything issued to the register, and during a replay the APB
  // copy, which a replay may read just before the register file sees a write that the bench has issued
  reg [31:0] issued_node [0:4095];
  reg [31:0] issued_prim [0:4095];
  integer    issued_node_count = 0;
  integer    issued_prim_count = 0;

  function node_issued(input [31:0] value);
    integer i;
    begin
      node_issued = 1'b0;
      for (i = 0; i < issued_node_count; i = i + 1)
        if (issued_node[i] == value)
          node_issued = 1'b1;
    end
  endfunction

  function prim_issued(input [31:0] value);
    integer i;
    begin
      prim_issued = 1'b0;
      for (i = 0; i < issued_prim_count; i = i + 1)
        if (issued_prim[i] == value)
          prim_issued = 1'b1;
    end
  endfunction

  // APB master. It drives and samples 1 ps after each edge, and takes the slave's outputs from
  // registers loaded at the edge, so that no simulator's ordering of events can change the result.
  reg         bus_pready;
  reg         bus_pslverr;
  reg  [31:0] bus_prdata;

  always @(posedge apb_clk) begin
    bus_pready <= pready;
    bus_pslverr <= pslverr;
    bus_prdata <= prdata;
  end

  integer     wait_limit = 4000;
  reg         abort_request = 1'b0;
  reg  [31:0] last_rdata;
  reg         last_err;
  integer     last_waits;
  reg         last_aborted;
  time        last_end;
  time        reset_end;


  task apb_access(input write, input [11:0] addr, input [31:0] data);
    reg done;
    begin
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= write;
      paddr <= addr;
      pwdata <= data;
      if (write && addr[11:2] == 10'd0) begin
        prior_node <= model_node;
        model_node <= data;
        issued_node[issued_node_count] = data;
        issued_node_count = issued_node_count + 1;
      end
      if (write && addr[11:2] == 10'd1) begin
        prior_prim <= model_prim;
        model_prim <= data;
        issued_prim[issued_prim_count] = data;
        issued_prim_count = issued_prim_count + 1;
      end
      @(posedge apb_clk) #1;
      penable <= 1'b1;
      last_waits = 0;
      last_aborted = 1'b0;
      done = 1'b0;
      while (!done) begin
        @(posedge apb_clk) #1;
        if (bus_pready) begin
          done = 1'b1;
          last_rdata = bus_prdata;
          last_err = bus_pslverr;
          last_end = $time;
        end else if (abort_request) begin
          done = 1'b1;
          last_aborted = 1'b1;
        end else begin
          last_waits = last_waits + 1;
          if (last_waits > wait_limit) begin
            fail("APB access never ended");
            done = 1'b1;
            last_aborted = 1'b1;
          end
        end
      end
      psel <= 1'b0;
      penable <= 1'b0;
    end
  endtask

  task apb_write(input [11:0] addr, input [31:0] data);
    begin
      apb_access(1'b1, addr, data);
      if (!last_aborted && last_err)
        fail("unexpected pslverr on a write");
    end
  endtask

  task apb_read(input [11:0] addr);
    begin
      apb_access(1'b0, addr, 32'd0);
      if (!last_aborted && last_err)
        fail("unexpected pslverr on a read");
    end
  endtask

  task apb_expect(input [11:0] addr, input [31:0] expected);
    begin
      apb_read(addr);
      if (last_waits != 1) begin
        errors = errors + 1;
        $display("ERROR at %0t ps: read of %h took %0d wait states, expected 1", $time, addr, last_waits);
      end
      check32("read data", last_rdata, expected);
    end
  endtask

  // A read whose wait states are not checked, for accesses that a reset holds
  task apb_expect_late(input [11:0] addr, input [31:0] expected);
    begin
      apb_read(addr);
      check32("read data", last_rdata, expected);
    end
  endtask

  task apb_idle(input integer cycles);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1)
        @(posedge apb_clk) #1;
    end
  endtask

  task core_idle(input integer cycles);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1)
        @(posedge core_clk) #1;
    end
  endtask

  // Resets, released at a clock edge so that the next access starts in the first cycle after
  task apb_reset_pulse(input integer cycles);
    begin
      #1;
      apb_rst_n <= 1'b0;
      model_node <= 32'd0;
      model_prim <= 32'd0;
      apb_idle(cycles);
      apb_rst_n <= 1'b1;
      reset_end = $time;
    end
  endtask

  task core_reset_pulse(input integer cycles);
    begin
      core_rst_n <= 1'b0;
      core_idle(cycles);
      core_rst_n <= 1'b1;
    end
  endtask

  task wait_ready;
    integer i;
    begin
      i = 0;
      while (!cfg_ready && i < 2000) begin
        @(posedge core_clk) #1;
        i = i + 1;
      end
      if (!cfg_ready)
        fail("cfg_ready never rose");
    end
  endtask

  // Flush responder in core_clk
  reg     flush_auto = 1'b1;
  integer flush_delay = 0;
  integer flush_extra = 0;
  integer flush_count = 0;
  reg     flush_seen = 1'b0;
  reg     flush_was = 1'b0;
  reg     done_was = 1'b0;

  always @(posedge core_clk) begin
    flush_done <= 1'b0;
    if (flush_req && !flush_seen && !core_rst) begin
      flush_seen <= 1'b1;
      flush_delay <= flush_extra + 1 + ($random(seed) & 15);
    end
    if (flush_seen && flush_auto && !flush_done) begin
      if (flush_delay > 0)
        flush_delay <= flush_delay - 1;
      else begin
        flush_done <= 1'b1;
        flush_seen <= 1'b0;
      end
    end
    if (core_rst)
      flush_seen <= 1'b0;
  end

  // Core-side monitors
  reg [31:0] node_was;
  reg [31:0] prim_was;
  reg        ready_was = 1'b0;
  reg        check_replay = 1'b1;
  reg        core_rst_was = 1'b1;

  // Counted on the event itself, because with a slow core_clk the write can end before its next edge
  always @(posedge flush_req)
    flush_count = flush_count + 1;

  always @(posedge core_clk) begin
    if (!flush_req && flush_was && !done_was && !core_rst_was)
      fail("flush_req fell without flush_done");
    if (!cfg_ready && ready_was && !core_rst_was)
      fail("cfg_ready fell outside a core reset");
    if (cfg_ready && !ready_was && check_replay) begin
      if (cfg_node_base !== model_node && cfg_node_base !== prior_node)
        check32("cfg_node_base at cfg_ready", cfg_node_base, model_node);
      if (cfg_prim_base !== model_prim && cfg_prim_base !== prior_prim)
        check32("cfg_prim_base at cfg_ready", cfg_prim_base, model_prim);
    end
    if (cfg_node_base !== node_was && ready_was !== 1'bx) begin
      if (!node_issued(cfg_node_base) && !((cfg_node_base == model_node || cfg_node_base == prior_node) && !ready_was))
        fail("core took a NODE_BASE value that was never written");
    end
    if (cfg_prim_base !== prim_was && ready_was !== 1'bx) begin
      if (!prim_issued(cfg_prim_base) && !((cfg_prim_base == model_prim || cfg_prim_base == prior_prim) && !ready_was))
        fail("core took a PRIM_BASE value that was never written");
    end
    flush_was = flush_req;
    done_was = flush_done;
    ready_was = cfg_ready;
    node_was = cfg_node_base;
    prim_was = cfg_prim_base;
    core_rst_was = core_rst;
  end

  // APB-side monitors
  reg apb_rst_was = 1'b1;

  always @(posedge apb_clk) begin
    if (pready && !(psel && penable) && !abort_request)
      fail("pready high outside an access phase");
    if (apb_rst && apb_rst_was && (pready || pslverr || prdata != 32'd0))
      fail("APB outputs not idle during the APB reset");
    apb_rst_was = apb_rst;
  end

  // Error pulses, optionally in the cycle of a clear
  reg collide = 1'b0;

  task error_pulse(input overflow, input format);
    begin
      @(negedge core_clk);
      err_overflow = overflow;
      err_format = format;
      @(negedge core_clk);
      err_overflow = 1'b0;
      err_format = 1'b0;

      // A falling core_clk edge can meet a rising apb_clk edge, and the next access must not start there
      #1;
    end
  endtask

  always @(negedge core_clk) begin
    if (collide && dut.take_clear) begin
      err_overflow = 1'b1;
      collide = 1'b0;
      @(negedge core_clk);
      err_overflow = 1'b0;
    end
  end

  function [31:0] random_value(input integer dummy);
    begin
      random_value = $random(seed);
      if (random_value == 32'd0)
        random_value = 32'h1;
    end
  endfunction

  // Tests
  reg [31:0] value;
  reg [31:0] node_before;
  reg [31:0] prim_before;
  integer    i;
  integer    j;
  integer    count_before;
  integer    round;

  task test_reset_both;
    begin
      $display("TEST reset_both");
      core_rst_n <= 1'b0;
      apb_rst_n <= 1'b0;
      model_node <= 32'd0;
      model_prim <= 32'd0;
      apb_idle(10);
      if (pready)
        fail("pready high in reset");
      core_rst_n <= 1'b1;
      apb_rst_n <= 1'b1;
      wait_ready;
      check32("cfg_node_base after reset", cfg_node_base, 32'd0);
      check32("cfg_prim_base after reset", cfg_prim_base, 32'd0);
      @(posedge apb_clk) #1;
    end
  endtask

  task test_map;
    begin
      $display("TEST map");
      apb_expect(ADDR_ID, 32'h52540001);
      apb_expect(ADDR_NODE, 32'd0);
      apb_expect(ADDR_FLUSH, 32'd0);
      apb_expect(ADDR_ERROR, 32'd0);
      apb_access(1'b0, 12'h014, 32'd0);
      check32("unmapped read", last_rdata, 32'd0);
      if (!last_err || last_waits != 1)
        fail("unmapped read without pslverr or with the wrong wait states");
      apb_access(1'b0, 12'hFFC, 32'd0);
      if (!last_err)
        fail("unmapped read at 0xFFC without pslverr");
      apb_access(1'b1, 12'h100, 32'hDEADBEEF);
      if (!last_err || last_waits != 1)
        fail("unmapped write without pslverr or with the wrong wait states");
      apb_write(ADDR_ID, 32'h12345678);
      if (last_waits != 1)
        fail("write to ID with the wrong wait states");
      apb_expect(ADDR_ID, 32'h52540001);
      apb_expect(12'h013, 32'h52540001);
    end
  endtask

  task test_write_read;
    begin
      $display("TEST write_read");
      for (i = 0; i < 24; i = i + 1) begin
        value = random_value(0);
        if (i % 2 == 0) begin
          apb_write(ADDR_NODE | (i % 4), value);
          check32("cfg_node_base after its write", cfg_node_base, value);
        end else begin
          apb_write(ADDR_PRIM, value);
          check32("cfg_prim_base after its write", cfg_prim_base, value);
        end
        apb_expect(i % 2 == 0 ? ADDR_NODE : ADDR_PRIM, value);
      end
      apb_expect(ADDR_NODE, model_node);
      apb_expect(ADDR_PRIM, model_prim);
    end
  endtask

  task test_flush;
    begin
      $display("TEST flush");
      count_before = flush_count;
      flush_auto = 1'b0;
      fork
        apb_write(ADDR_FLUSH, 32'h1);
        begin
          core_idle(60);
          if (flush_count != count_before + 1 || !flush_req)
            fail("flush not started by the FLUSH write");
          if (!psel)
            fail("FLUSH write ended while its flush was in progress");
          flush_auto = 1'b1;
        end
      join
      if (flush_req)
        fail("FLUSH write ended before its flush completed");
      apb_expect(ADDR_FLUSH, 32'd0);
      if (flush_count != count_before + 1)
        fail("a FLUSH write did not give exactly one flush");

      // Write of 0 starts nothing
      apb_write(ADDR_FLUSH, 32'h0);
      core_idle(20);
      if (flush_count != count_before + 1 || flush_req)
        fail("a FLUSH write of 0 started a flush");

      // Back-to-back writes give one flush each
      apb_write(ADDR_FLUSH, 32'h1);
      apb_write(ADDR_FLUSH, 32'h1);
      if (flush_count != count_before + 3)
        fail("two FLUSH writes in a row did not give two flushes");
      apb_expect(ADDR_FLUSH, 32'd0);
    end
  endtask

  task test_errors;
    begin
      $display("TEST errors");
      error_pulse(1'b1, 1'b0);
      core_idle(1);
      apb_idle(4);
      apb_expect(ADDR_ERROR, 32'd1);
      error_pulse(1'b0, 1'b1);
      core_idle(1);
      apb_idle(4);
      apb_expect(ADDR_ERROR, 32'd3);
      apb_write(ADDR_ERROR, 32'h1);
      apb_expect(ADDR_ERROR, 32'd2);
      apb_write(ADDR_ERROR, 32'h0);
      apb_expect(ADDR_ERROR, 32'd2);
      apb_write(ADDR_ERROR, 32'hFFFFFFFF);
      apb_expect(ADDR_ERROR, 32'd0);

      // A new error in the cycle of its clear stays set
      error_pulse(1'b1, 1'b1);
      core_idle(1);
      apb_idle(4);
      collide = 1'b1;
      apb_write(ADDR_ERROR, 32'h3);
      if (collide)
        fail("the clear never executed");
      apb_expect(ADDR_ERROR, 32'd1);
      apb_write(ADDR_ERROR, 32'h3);
      apb_expect(ADDR_ERROR, 32'd0);
    end
  endtask

  // The access right after a crossing write sees it taken, also right after an APB reset
  task test_ordering;
    begin
      $display("TEST ordering");
      for (round = 0; round < 12; round = round + 1) begin
        error_pulse(1'b1, 1'b1);
        core_idle(1);
        apb_idle(4);
        if (round % 3 == 2)
          apb_reset_pulse(8);
        apb_write(ADDR_ERROR, 32'h1);
        apb_expect(ADDR_ERROR, 32'd2);
        apb_write(ADDR_ERROR, 32'h2);
        apb_expect(ADDR_ERROR, 32'd0);

        flush_extra = round % 4 == 0 ? 20 : 0;
        apb_write(ADDR_FLUSH, 32'h1);
        apb_expect(ADDR_FLUSH, 32'd0);

        value = random_value(0);
        apb_write(round % 2 ? ADDR_PRIM : ADDR_NODE, value);
        if (round % 2)
          check32("cfg_prim_base when its write ended", cfg_prim_base, value);
        else
          check32("cfg_node_base when its write ended", cfg_node_base, value);
        apb_expect(round % 2 ? ADDR_PRIM : ADDR_NODE, value);
      end
      flush_extra = 0;
    end
  endtask

  // APB reset alone in the middle of a write, after a given number of writes
  task apb_reset_during_write(input integer previous, input integer after, input keep);
    begin
      for (j = 0; j < previous; j = j + 1)
        apb_write(ADDR_NODE, random_value(0));
      apb_write(ADDR_PRIM, random_value(0));
      node_before = cfg_node_base;
      prim_before = cfg_prim_base;
      value = random_value(0);
      fork
        apb_write(ADDR_NODE, value);
        begin
          apb_idle(after);
          abort_request = !keep;
          apb_reset_pulse(8);
          abort_request = 1'b0;
        end
      join
      if (keep && !last_aborted && last_end > reset_end)
        model_node = value;
      if (!cfg_ready)
        fail("cfg_ready fell at an APB reset");
      if (keep && model_node == value) begin
        check32("cfg_node_base after a write kept through the APB reset", cfg_node_base, value);
      end else if (cfg_node_base !== node_before && cfg_node_base !== value) begin
        fail("NODE_BASE in the core is neither the old nor the dropped value");
      end
      check32("cfg_prim_base after an APB reset", cfg_prim_base, prim_before);
    end
  endtask

  task test_apb_reset;
    begin
      $display("TEST apb_reset");
      for (round = 0; round < 16; round = round + 1) begin
        apb_reset_during_write(1 + round % 2, round, 1'b0);
        // A read in the first cycle after the reset
        apb_expect_late(ADDR_NODE, 32'd0);
        apb_expect(ADDR_PRIM, 32'd0);
        node_before = cfg_node_base;
        if (node_before == 32'd0)
          fail("core took the reset value of NODE_BASE");
        apb_reset_during_write(2 + round % 2, round, 1'b1);
        apb_expect_late(ADDR_NODE, model_node);
      end

      // A write in the first cycle after the reset
      apb_reset_pulse(8);
      value = random_value(0);
      apb_write(ADDR_NODE, value);
      check32("cfg_node_base after a write in the first cycle", cfg_node_base, value);
      apb_expect(ADDR_NODE, value);

      // A FLUSH the core took runs to completion
      count_before = flush_count;
      flush_auto = 1'b0;
      fork
        apb_write(ADDR_FLUSH, 32'h1);
        begin
          apb_idle(3);
          abort_request = 1'b1;
          apb_reset_pulse(8);
          abort_request = 1'b0;
        end
      join
      apb_expect_late(ADDR_FLUSH, {31'd0, flush_req});
      flush_auto = 1'b1;
      core_idle(40);
      if (flush_req)
        fail("flush never completed after the APB reset");
      apb_expect(ADDR_FLUSH, 32'd0);

      // A FLUSH write is cut off by a reset during its flush, a second one by a reset while it
      // waits behind that flush, and a third starts in the first cycle after. The third must end
      // only when its own flush, after the other two, has completed.
      count_before = flush_count;
      flush_auto = 1'b0;
      fork
        apb_write(ADDR_FLUSH, 32'h1);
        begin
          wait (flush_req);
          apb_idle(2);
          abort_request = 1'b1;
          apb_reset_pulse(8);
          abort_request = 1'b0;
        end
      join
      apb_expect_late(ADDR_FLUSH, 32'd1);
      fork
        apb_write(ADDR_FLUSH, 32'h1);
        begin
          wait (dut.pending);
          apb_idle(2);
          abort_request = 1'b1;
          apb_reset_pulse(8);
          abort_request = 1'b0;
        end
      join
      fork
        apb_write(ADDR_FLUSH, 32'h1);
        begin
          core_idle(40);
          if (!psel)
            fail("a FLUSH write ended while an earlier flush was in progress");
          flush_auto = 1'b1;
        end
      join
      if (flush_count != count_before + 3)
        fail("a FLUSH write after an APB reset ended before its own flush");
      if (flush_req)
        fail("a FLUSH write after an APB reset ended before its flush completed");
      apb_expect(ADDR_FLUSH, 32'd0);
    end
  endtask

  task test_core_reset;
    begin
      $display("TEST core_reset");
      value = random_value(0);
      apb_write(ADDR_NODE, value);
      apb_write(ADDR_PRIM, random_value(0));
      error_pulse(1'b1, 1'b1);

      // Reset alone, then an APB access in its first cycle after
      fork
        core_reset_pulse(12);
        begin
          core_idle(6);
          apb_expect(ADDR_NODE, value);
        end
      join
      apb_write(ADDR_PRIM, random_value(0));
      wait_ready;
      check32("cfg_node_base after the replay", cfg_node_base, model_node);
      check32("cfg_prim_base after the replay", cfg_prim_base, model_prim);
      apb_expect(ADDR_ERROR, 32'd0);

      // A write during the reset ends only after it
      core_rst_n <= 1'b0;
      core_idle(4);
      value = random_value(0);
      fork
        apb_write(ADDR_NODE, value);
        begin
          core_idle(40);
          if (!psel)
            fail("a write ended while the core was in reset");
          core_rst_n <= 1'b1;
        end
      join
      check32("cfg_node_base after a write across a core reset", cfg_node_base, value);
      wait_ready;

      // Reset in the middle of a write
      for (round = 0; round < 24; round = round + 1) begin
        value = random_value(0);
        fork
          apb_write(round % 2 ? ADDR_NODE : ADDR_PRIM, value);
          begin
            core_idle(round);
            core_reset_pulse(8 + round % 3);
          end
        join
        wait_ready;
        check32("cfg_node_base after a reset during a write", cfg_node_base, model_node);
        check32("cfg_prim_base after a reset during a write", cfg_prim_base, model_prim);
      end

      // A flush in progress ends at a core reset. Its write is still waiting, so the core takes it
      // again after the reset and the write ends when that second flush has completed.
      count_before = flush_count;
      flush_auto = 1'b0;
      fork
        apb_write(ADDR_FLUSH, 32'h1);
        begin
          wait (flush_req);
          core_idle(4);
          core_rst_n <= 1'b0;
          core_idle(4);
          if (flush_req)
            fail("flush_req high in a core reset");
          core_idle(4);
          core_rst_n <= 1'b1;
          core_idle(20);
          if (!psel)
            fail("a FLUSH write ended without a flush after the core reset");
          flush_auto = 1'b1;
        end
      join
      if (flush_count != count_before + 2)
        fail("a FLUSH write across a core reset did not flush again after it");
      apb_expect(ADDR_FLUSH, 32'd0);
      count_before = flush_count;
      apb_write(ADDR_FLUSH, 32'h1);
      if (flush_count != count_before + 1)
        fail("no flush after the core reset");
      wait_ready;
    end
  endtask

  // Random traffic with resets of either side
  task test_soak;
    integer choice;
    begin
      $display("TEST soak");
      check_replay = 1'b0;
      for (round = 0; round < 300; round = round + 1) begin
        choice = $random(seed) & 15;
        case (choice)
          0, 1, 2:
            apb_write(ADDR_NODE, random_value(0));
          3, 4, 5:
            apb_write(ADDR_PRIM, random_value(0));
          6:
            apb_write(ADDR_FLUSH, $random(seed) & 1);
          7:
            apb_write(ADDR_ERROR, $random(seed) & 3);
          8:
            error_pulse($random(seed) & 1, $random(seed) & 1);
          9:
            fork
              apb_write(ADDR_NODE, random_value(0));
              begin
                apb_idle($random(seed) & 7);
                abort_request = 1'b1;
                apb_reset_pulse(8);
                abort_request = 1'b0;
              end
            join
          10:
            fork
              apb_write(ADDR_PRIM, random_value(0));
              begin
                core_idle($random(seed) & 31);
                core_reset_pulse(8);
              end
            join
          default: begin
            apb_read(ADDR_NODE);
            check32("NODE_BASE read in the soak", last_rdata, model_node);
            apb_read(ADDR_PRIM);
            check32("PRIM_BASE read in the soak", last_rdata, model_prim);
          end
        endcase
      end
      wait_ready;
      apb_write(ADDR_NODE, 32'h0000ABCD);
      apb_write(ADDR_PRIM, 32'h00001234);
      check32("cfg_node_base after the soak", cfg_node_base, 32'h0000ABCD);
      check32("cfg_prim_base after the soak", cfg_prim_base, 32'h00001234);
      check_replay = 1'b1;
    end
  endtask

  initial begin
    #(500 * 1000 * 1000);
    fail("watchdog");
    $display("FAIL rtu_apb_regs (watchdog)");
    $finish;
  end

  initial begin
    @(posedge apb_clk) #1;
    test_reset_both;
    test_map;
    test_write_read;
    test_flush;
    test_errors;
    test_ordering;
    test_apb_reset;
    test_core_reset;
    test_soak;
    test_reset_both;
    test_write_read;
    apb_idle(4);
    if (errors == 0)
      $display("PASS rtu_apb_regs core_period=%0d apb_period=%0d core_offset=%0d seed=%0d", core_period, apb_period, core_offset, first_seed);
    else
      $display("FAIL rtu_apb_regs with %0d errors", errors);
    $finish;
  end

endmodule
