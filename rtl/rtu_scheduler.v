// The scheduler keeps the state of the 64 ray slots and grants one pop per cycle: node pops in even
// cycles and leaf pops in odd cycles. The pick is registered in two levels, groups of eight first and
// then the eight group candidates, with woken rays ahead and otherwise circular order from the
// allocation pointer. Pop reads always get their stack bank, because pushes go through the banks'
// write buffers, so a ray is held back only while its bank's buffer is nearly full.
module rtu_scheduler (
  input         clk,
  input         rst,
  input         test_en,

  // intake write of a new ray, the slot claimed for it ahead of the write, and the claim of the
  // offered free slot in this cycle
  input         intake_claimed,
  input         intake_claim,
  input         intake_valid,
  input  [5:0]  intake_slot,
  input         intake_format,

  // leaf pop committed in cycle 2
  input         pop_valid,
  input  [5:0]  pop_slot,
  input         pop_below_leaf,
  input  [4:0]  pop_top,

  // lookup outcome in cycle 3
  input         lookup_valid,
  input  [5:0]  lookup_slot,
  input  [2:0]  lookup_code,
  input  [3:0]  lookup_entry,

  // fill of a miss entry
  input         wake_valid,
  input  [3:0]  wake_entry,

  // push in cycle 14
  input         push_valid,
  input  [5:0]  push_slot,
  input         push_done,
  input  [1:0]  push_error,
  input  [4:0]  push_top,
  input         push_top_leaf,
  input  [6:0]  push_tail_mask,
  input  [6:0]  push_tail_leaf,

  // intersector result written back
  input         result_valid,
  input  [5:0]  result_slot,
  input         result_format,
  input         result_hit,

  // hit output has read a done ray
  input         release_valid,
  input  [5:0]  release_slot,

  input  [1:0]  buf_busy,
  input  [1:0]  bank_busy,

  output        grant_valid,
  output        grant_leaf,
  output [5:0]  grant_slot,
  output [4:0]  grant_top,
  output        grant_tail_below,
  output        grant_owes,
  output [3:0]  grant_entry,
  output        grant_buf,

  output        free_valid,
  output [5:0]  free_slot,

  output        done_valid,
  output [5:0]  done_slot,
  output [1:0]  done_status
);

  // slot events
  wire [63:0] intake_soon = intake_claimed ? (64'd1 << intake_slot) : 64'd0;
  wire [63:0] intake_hit = intake_valid ? (64'd1 << intake_slot) : 64'd0;
  wire [63:0] pop_hit = pop_valid ? (64'd1 << pop_slot) : 64'd0;
  wire [63:0] lookup_hit = lookup_valid ? (64'd1 << lookup_slot) : 64'd0;
  wire [63:0] push_hit = push_valid ? (64'd1 << push_slot) : 64'd0;

  // The entry-3 types of a push are decoded late in cycle 14, so they are registered and written
  // into the slot in cycle 15. The ray's next pop reads them in cycle 17 at the earliest.
  reg        tail_valid_q;
  reg  [5:0] tail_slot_q;
  reg  [6:0] tail_mask_q;
  reg  [6:0] tail_leaf_q;

  always @(posedge clk) begin
    if (rst)
      tail_valid_q <= 1'b0;
    else
      tail_valid_q <= push_valid;
    tail_slot_q <= push_slot;
    tail_mask_q <= push_tail_mask;
    tail_leaf_q <= push_tail_leaf;
  end

  wire [63:0] tail_hit = tail_valid_q ? (64'd1 << tail_slot_q) : 64'd0;
  wire [63:0] result_hit_slot = result_valid ? (64'd1 << result_slot) : 64'd0;
  wire [63:0] release_hit = release_valid ? (64'd1 << release_slot) : 64'd0;

  // a leaf pop takes one entry off the top
  wire [4:0] pop_new_top = pop_top - 5'd1;
  wire       pop_empty = (pop_top == 5'd0);

  reg        grant_valid_q;
  reg        grant_leaf_q;
  reg  [5:0] grant_slot_q;
  reg  [4:0] grant_top_q;

  // the granted slot in one-hot halves, which level 1 masks while the slot is still ready
  reg  [7:0] grant_group_q;
  reg  [7:0] grant_index_q;
  reg        grant_buf_q;

  wire [63:0] grant_hit = grant_valid_q ? (64'd1 << grant_slot_q) : 64'd0;

  wire [63:0] slot_free;
  wire [63:0] slot_ready;
  wire [63:0] slot_done;
  wire [4:0]  slot_top [0:63];
  wire [63:0] slot_top_leaf;
  wire [6:0]  slot_tail [0:63];
  wire [3:0]  slot_entry [0:63];
  wire [63:0] slot_woken;
  wire [63:0] slot_owes;
  wire [1:0]  slot_status [0:63];

  genvar i;
  genvar k;
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_slot
      rtu_sched_slot u_slot (
        .clk            (clk),
        .rst            (rst),
        .test_en        (test_en),
        .intake_soon    (intake_soon[i]),
        .intake         (intake_hit[i]),
        .intake_format  (intake_format),
        .grant          (grant_hit[i]),
        .grant_leaf     (grant_leaf_q),
        .pop            (pop_hit[i]),
        .pop_below_leaf (pop_below_leaf),
        .pop_top        (pop_new_top),
        .pop_empty      (pop_empty),
        .lookup         (lookup_hit[i]),
        .lookup_code    (lookup_code),
        .lookup_entry   (lookup_entry),
        .wake           (wake_valid),
        .wake_entry     (wake_entry),
        .push           (push_hit[i]),
        .push_done      (push_done),
        .push_error     (push_error),
        .push_top       (push_top),
        .push_top_leaf  (push_top_leaf),
        .tail_update      (tail_hit[i]),
        .tail_update_mask (tail_mask_q),
        .tail_update_leaf (tail_leaf_q),
        .result         (result_hit_slot[i]),
        .result_format  (result_format),
        .result_hit     (result_hit),
        .release_slot   (release_hit[i]),
        .is_free        (slot_free[i]),
        .is_ready       (slot_ready[i]),
        .is_done        (slot_done[i]),
        .top            (slot_top[i]),
        .top_leaf       (slot_top_leaf[i]),
        .tail_leaf      (slot_tail[i]),
        .entry          (slot_entry[i]),
        .woken          (slot_woken[i]),
        .owes_lookup    (slot_owes[i]),
        .status         (slot_status[i])
      );
    end
  endgenerate

  // Turn and allocation pointer. Each group has its own copy of the turn bit, so that the bit
  // that selects the kind of every slot drives eight of them and not 64.
  reg [7:0] leaf_turn;
  reg [5:0] pointer;

  always @(posedge clk) begin
    if (rst) begin
      leaf_turn <= 8'd0;
      pointer <= 6'd0;
    end else begin
      leaf_turn <= ~leaf_turn;
      if (intake_valid)
        pointer <= intake_slot + 6'd1;
    end
  end

  wire pick_leaf = ~leaf_turn[0];

  // level 1: one candidate per group of eight, of the kind granted next cycle
  wire [7:0] group_valid;
  wire [7:0] group_woken;
  wire [7:0] group_wrapped;
  wire [7:0] group_first [0:7];
  wire [2:0] group_index [0:7];
  wire [4:0] group_top [0:7];
  reg        group_leaf;
  reg  [2:0] home_group;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_group
      // candidates and their banks
      wire [7:0] eligible;
      wire [7:0] bank;

      for (k = 0; k < 8; k = k + 1) begin : g_slot
        wire [4:0] top = slot_top[8*i + k];
        wire       leaf = slot_top_leaf[8*i + k];
        wire       granted = grant_group_q[i] & grant_index_q[k];
        wire       kind_ok = leaf_turn[i] ? ~leaf : leaf;

        assign bank[k] = top[2] ^ k[0];
        assign eligible[k] = slot_ready[8*i + k] & ~granted & kind_ok & ~bank_busy[bank[k]];
      end

      wire       pick_valid;
      wire [7:0] pick_first;
      wire [2:0] pick_index;
      wire       pick_woken;
      wire       pick_wrapped;

      // the pointer's own group starts at the pointer, and its slots below it come last of all
      wire       home = (pointer[5:3] == i);
      wire [2:0] start = home ? pointer[2:0] : 3'd0;

      rtu_pick8 u_pick (
        .request   (eligible),
        .prefer    (eligible & slot_woken[8*i +: 8]),
        .start     (start),
        .valid     (pick_valid),
        .first     (pick_first),
        .index     (pick_index),
        .preferred (pick_woken),
        .wrapped   (pick_wrapped)
      );

      // top index of the pick, from its one-hot
      reg [4:0] pick_top;
      integer   m;

      always @(*) begin
        pick_top = 5'd0;
        for (m = 0; m < 8; m = m + 1)
          pick_top = pick_top | ({5{pick_first[m]}} & slot_top[8*i + m]);
      end

      reg       valid_q;
      reg       bank_q;
      reg       wrapped_q;
      reg       woken_q;
      reg [7:0] first_q;
      reg [2:0] index_q;
      reg [4:0] top_q;

      always @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= pick_valid;
        end
        bank_q <= |(pick_first & bank);
        woken_q <= pick_woken;
        wrapped_q <= home & pick_wrapped;
        first_q <= pick_first;
        index_q <= pick_index;
        top_q <= pick_top;
      end

      // a bank whose buffer filled since level 1 drops its candidates here too
      assign group_valid[i] = valid_q & ~bank_busy[bank_q];
      assign group_woken[i] = woken_q;
      assign group_wrapped[i] = wrapped_q;
      assign group_first[i] = first_q;
      assign group_index[i] = index_q;
      assign group_top[i] = top_q;
    end
  endgenerate

  // Level 2 orders the groups by the pointer that level 1 used. An intake can move the pointer
  // in between, and a wrapped candidate would then belong to no pool and be lost.
  always @(posedge clk) begin
    group_leaf <= pick_leaf;
    home_group <= pointer[5:3];
  end

  // level 2: the grant, in the order woken, woken wrapped, ready, ready wrapped
  wire [7:0] straight = group_valid & ~group_wrapped;
  wire       home_wrapped = group_valid[home_group] & group_wrapped[home_group];
  wire       home_woken = group_woken[home_group];
  wire       any_woken;
  wire       any_straight;
  wire [7:0] straight_first;
  wire [2:0] straight_group;

  rtu_pick8 u_final (
    .request   (straight),
    .prefer    (straight & group_woken),
    .start     (home_group),
    .valid     (any_straight),
    .first     (straight_first),
    .index     (straight_group),
    .preferred (any_woken),
    .wrapped   ()
  );

  wire       take_home = home_wrapped & ~any_woken & (home_woken | ~any_straight);
  wire       final_valid = any_straight | home_wrapped;
  wire [7:0] home_first = 8'd1 << home_group;
  wire [7:0] final_first = take_home ? home_first : straight_first;
  wire [2:0] final_group = take_home ? home_group : straight_group;

  // the granted group's candidate, muxed by the one-hot group
  reg [7:0] final_index;
  reg [2:0] final_slot_low;
  reg [4:0] final_top;
  integer   g;

  always @(*) begin
    final_index = 8'd0;
    final_slot_low = 3'd0;
    final_top = 5'd0;
    for (g = 0; g < 8; g = g + 1) begin
      final_index = final_index | ({8{final_first[g]}} & group_first[g]);
      final_slot_low = final_slot_low | ({3{final_first[g]}} & group_index[g]);
      final_top = final_top | ({5{final_first[g]}} & group_top[g]);
    end
  end

  // a leaf grant reserves a primitive buffer slot, which buf_busy shows a little later
  reg  [1:0] reserved_buf_1;
  reg  [1:0] reserved_buf_2;
  wire [1:0] new_reserve = (grant_valid_q & grant_leaf_q) ? (grant_buf_q ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] buf_free = ~buf_busy & ~reserved_buf_1 & ~reserved_buf_2;
  wire       grant_next = final_valid & (~group_leaf | (|buf_free));

  always @(posedge clk) begin
    if (rst) begin
      reserved_buf_1 <= 2'b00;
      reserved_buf_2 <= 2'b00;
      grant_valid_q <= 1'b0;
      grant_group_q <= 8'd0;
    end else begin
      reserved_buf_1 <= new_reserve;
      reserved_buf_2 <= reserved_buf_1;
      grant_valid_q <= grant_next;
      grant_group_q <= grant_next ? final_first : 8'd0;
    end
    grant_index_q <= final_index;
    grant_leaf_q <= group_leaf;
    grant_slot_q <= {final_group, final_slot_low};
    grant_top_q <= final_top;
    grant_buf_q <= ~buf_free[0];
  end

  assign grant_valid = grant_valid_q;
  assign grant_leaf = grant_leaf_q;
  assign grant_slot = grant_slot_q;
  assign grant_top = grant_top_q;

  // fields needed only from cycle 2 on are read out of the granted slot in cycle 1
  wire [6:0] grant_tail = slot_tail[grant_slot_q];
  wire [2:0] below_word = grant_top_q[4:2] - 3'd1;

  assign grant_tail_below = (grant_top_q[4:2] != 3'd0) & grant_tail[below_word];
  assign grant_owes = slot_owes[grant_slot_q];
  assign grant_entry = slot_entry[grant_slot_q];
  assign grant_buf = grant_buf_q;

  reg       free_valid_q;
  reg [5:0] free_slot_q;

  // Next free slot, circular from the allocation pointer. The slot that the intake has claimed stays
  // free until the ray's writes are in, and the offered slot may be claimed in this cycle: both are
  // left out, so that free_valid counts only slots that no ray holds.
  wire [63:0] claim_hit = intake_claim ? (64'd1 << free_slot_q) : 64'd0;
  wire [63:0] slot_open = slot_free & ~intake_soon & ~claim_hit;
  wire [63:0] free_upper = slot_open & ({64{1'b1}} << pointer);
  wire [63:0] free_pool = (|free_upper) ? free_upper : slot_open;

  // Next done slot, circular from the slot after the one that the hit output read last, so that
  // a done ray waits for at most 63 other results.
  reg  [5:0]  done_pointer;

  always @(posedge clk) begin
    if (rst)
      done_pointer <= 6'd0;
    else if (release_valid)
      done_pointer <= release_slot + 6'd1;
  end

  wire [63:0] done_upper = slot_done & ({64{1'b1}} << done_pointer);
  wire [63:0] done_pool = (|done_upper) ? done_upper : slot_done;
  wire        free_any;
  wire [5:0]  free_first;
  wire        done_any;
  wire [5:0]  done_first;

  rtu_first64 u_free (
    .bits  (free_pool),
    .valid (free_any),
    .index (free_first)
  );

  rtu_first64 u_done (
    .bits  (done_pool),
    .valid (done_any),
    .index (done_first)
  );

  reg       done_valid_q;
  reg [5:0] done_slot_q;
  reg [1:0] done_status_q;

  always @(posedge clk) begin
    if (rst) begin
      free_valid_q <= 1'b0;
      done_valid_q <= 1'b0;
    end else begin
      free_valid_q <= free_any;
      done_valid_q <= done_any;
    end
    free_slot_q <= free_first;
    done_slot_q <= done_first;
    done_status_q <= slot_status[done_first];
  end

  assign free_valid = free_valid_q;
  assign free_slot = free_slot_q;
  assign done_valid = done_valid_q;
  assign done_slot = done_slot_q;
  assign done_status = done_status_q;

endmodule
