// Miss table of the node cache: 16 entries, one per node fetch ID. An entry is allocated by a miss,
// joined by later misses to its block, sent by the fetch unit, and filled (or dropped when stale) by
// its return, which wakes its waiters. It then counts down one owed lookup per waiter, keeping the
// way it filled out of victim choice, and frees when the count reaches zero.
module rtu_miss_table (
  input         clk,
  input         rst,
  input         test_en,

  // lookup check, cycle 3
  input         check_valid,
  input  [30:0] check_index,
  output        check_filling,
  output        check_open,
  output [3:0]  check_open_entry,
  output        check_free,
  output [3:0]  check_free_entry,
  input         do_join,
  input         do_alloc,
  input         owe_done,
  input  [3:0]  owe_entry,

  // node return, its entry a cycle ahead at the port
  input  [3:0]  arrive_entry,
  input         fill_valid,
  input  [3:0]  fill_entry,
  output        fill_live,
  output        fill_stale,
  output [30:0] fill_index,
  output [1:0]  fill_pinned,
  input         fill_wrote,
  input         fill_way,

  output        wake_valid,
  output [3:0]  wake_entry,

  // request to the fetch unit
  output        request_valid,
  output [3:0]  request_entry,
  output [30:0] request_index,
  input         request_taken,

  input  [15:0] owed,
  input         flush
);

  localparam [1:0] FREE    = 2'd0;
  localparam [1:0] REQUEST = 2'd1;
  localparam [1:0] OWED    = 2'd2;
  localparam [1:0] REPLAY  = 2'd3;

  wire [1:0]  state [0:15];
  wire [15:0] stale;
  wire [15:0] wrote;
  wire [15:0] way;
  wire [6:0]  waiters [0:15];
  wire [30:0] index [0:15];

  wire [15:0] open;
  wire [15:0] free;
  wire [15:0] pending;
  wire [15:0] pin0;
  wire [15:0] pin1;

  // The index of a returning entry is read in the cycle its return arrives at the port, so that
  // the fill's victim choice starts from flops. An entry's index is written only while it is free,
  // and only an owed entry's fill is live.
  reg  [30:0] fill_index_q;

  always @(posedge clk) begin
    fill_index_q <= index[arrive_entry];
  end

  wire [5:0] fill_set = fill_index_q[5:0];

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : g_entry
      assign open[e] = ((state[e] == REQUEST) | (state[e] == OWED)) & ~stale[e] & (index[e] == check_index);
      assign free[e] = (state[e] == FREE) & ~owed[e];
      assign pending[e] = (state[e] == REQUEST);
      wire holds = (state[e] == REPLAY) & wrote[e] & (waiters[e] != 7'd0) & (index[e][5:0] == fill_set);
      assign pin0[e] = holds & ~way[e];
      assign pin1[e] = holds & way[e];
    end
  endgenerate

  function [3:0] lowest;
    input [15:0] bits;
    integer j;
    begin
      lowest = 4'd0;
      for (j = 15; j >= 0; j = j - 1)
        if (bits[j])
          lowest = j[3:0];
    end
  endfunction

  assign check_filling = fill_live & open[fill_entry];
  assign check_open = |open;
  assign check_open_entry = lowest(open);
  assign check_free = |free;
  assign check_free_entry = lowest(free);

  assign fill_live = fill_valid & (state[fill_entry] == OWED);
  assign fill_stale = stale[fill_entry];
  assign fill_index = fill_index_q;
  assign fill_pinned = {|pin1, |pin0};

  assign wake_valid = fill_live;
  assign wake_entry = fill_entry;

  // The request is registered, so that the port's address add starts from flops. The pick made in
  // the cycle of a take still holds the taken entry, so no request is offered in the next cycle.
  reg         request_valid_q;
  reg  [3:0]  request_entry_q;
  reg  [30:0] request_index_q;
  reg         request_taken_q;

  // The pick goes round from the entry after the one last taken, so that no pending entry waits
  // for more than 15 others while misses keep coming.
  reg  [3:0]  request_pointer;

  always @(posedge clk) begin
    if (rst)
      request_pointer <= 4'd0;
    else if (request_taken)
      request_pointer <= request_entry_q + 4'd1;
  end

  wire [15:0] pending_upper = pending & ({16{1'b1}} << request_pointer);
  wire [3:0]  pending_entry = lowest((|pending_upper) ? pending_upper : pending);

  always @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
      request_taken_q <= 1'b0;
    end else begin
      request_valid_q <= |pending;
      request_taken_q <= request_taken;
    end
    request_entry_q <= pending_entry;
    request_index_q <= index[pending_entry];
  end

  assign request_valid = request_valid_q & ~request_taken_q;
  assign request_entry = request_entry_q;
  assign request_index = request_index_q;

  wire [3:0] alloc_entry = check_free_entry;
  wire [3:0] join_entry = check_open_entry;

  generate
    for (e = 0; e < 16; e = e + 1) begin : g_update
      wire alloc_here = do_alloc & (alloc_entry == e);
      wire join_here = do_join & (join_entry == e);
      wire owe_here = owe_done & (owe_entry == e);
      wire fill_here = fill_live & (fill_entry == e);
      wire take_here = request_taken & (request_entry == e);

      // Block index, written into the entry that an allocation would take in every lookup cycle,
      // so that the clock enable does not wait for the outcome; a free entry's index means nothing.
      // The entry is the lowest free one, found by its own mask rather than the encoded number.
      wire gclk;
      reg [30:0] index_q;
      wire lowest_free = free[e] & ~(|(free & ((16'd1 << e) - 16'd1)));

      rtu_clock_gate u_gate (
        .clk     (clk),
        .enable  (check_valid & lowest_free),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        index_q <= check_index;
      end

      assign index[e] = index_q;

      reg [1:0] state_q;
      reg       stale_q;
      reg       wrote_q;
      reg       way_q;
      reg [6:0] waiters_q;

      always @(posedge clk) begin
        if (rst) begin
          state_q <= FREE;
        end else if (alloc_here) begin
          state_q <= REQUEST;
          stale_q <= 1'b0;
          waiters_q <= 7'd1;
        end else begin
          if (take_here)
            state_q <= OWED;
          if (fill_here)
            state_q <= REPLAY;
          if ((state_q == REPLAY) & (waiters_q == 7'd0))
            state_q <= FREE;
          if (flush & (state_q == OWED))
            stale_q <= 1'b1;
          if (join_here)
            waiters_q <= waiters_q + 7'd1;
          if (owe_here)
            waiters_q <= waiters_q - 7'd1;
          if (fill_here)
            wrote_q <= fill_wrote;
          if (fill_here)
            way_q <= fill_way;
        end
      end

      assign state[e] = state_q;
      assign stale[e] = stale_q;
      assign wrote[e] = wrote_q;
      assign way[e] = way_q;
      assign waiters[e] = waiters_q;
    end
  endgenerate

endmodule
