// The stack unit owns the two stack banks. It reads the popped word in cycle 1 of a visit, hands
// the top entry to the cache or the fetch unit in cycle 2, and keeps the entries below the popped
// one in a visit table until the box test returns the sorted hits in cycle 12. The push then writes
// the popped word and up to two more in cycles 12 to 14, in slots the scheduler reserved at the grant.
module rtu_stack (
  input          clk,
  input          rst,
  input          test_en,

  // grant register, cycle 1
  input          grant_valid,
  input          grant_leaf,
  input  [5:0]   grant_slot,
  input  [4:0]   grant_top,
  input          grant_wide,
  input          grant_tail_below,
  input          grant_owes,
  input  [3:0]   grant_entry,
  input          grant_buf,

  // node lookup, cycle 2
  output         lookup_valid,
  output [30:0]  lookup_index,
  output [5:0]   lookup_slot,
  output         lookup_owes,
  output [3:0]   lookup_entry,
  output [2:0]   lookup_visit,

  // leaf pop, cycle 2
  output         leaf_valid,
  output [5:0]   leaf_slot,
  output [4:0]   leaf_top,
  output [30:0]  leaf_index,
  output         leaf_buf,
  output         leaf_below,

  // root entry of a new ray
  input          intake_write,
  input  [5:0]   intake_slot,
  input  [30:0]  intake_root,

  // sorted hits from the box test, cycle 12
  input          hits_valid,
  input  [2:0]   hits_visit,
  input  [3:0]   hits_count,
  input  [223:0] hits_entries,
  input          hits_format,

  output         push_valid,
  output [5:0]   push_slot,
  output         push_done,
  output         push_retry,
  output [1:0]   push_error,
  output [4:0]   push_top,
  output         push_top_leaf,
  output [6:0]   push_tail_mask,
  output [6:0]   push_tail_leaf
);

  localparam VISITS = 5;

  // pop stage register, cycle 2
  reg        pop_valid_q;
  reg        pop_leaf_q;
  reg  [5:0] pop_slot_q;
  reg  [4:0] pop_top_q;
  reg        pop_wide_q;
  reg        pop_tail_q;
  reg        pop_owes_q;
  reg  [3:0] pop_entry_q;
  reg        pop_buf_q;
  reg  [2:0] visit_q;

  always @(posedge clk) begin
    if (rst) begin
      pop_valid_q <= 1'b0;
      visit_q <= 3'd0;
    end else begin
      pop_valid_q <= grant_valid;
      if (pop_valid_q & ~pop_leaf_q)
        visit_q <= (visit_q == VISITS - 1) ? 3'd0 : visit_q + 3'd1;
    end
    pop_leaf_q <= grant_leaf;
    pop_slot_q <= grant_slot;
    pop_top_q <= grant_top;
    pop_wide_q <= grant_wide;
    pop_tail_q <= grant_tail_below;
    pop_owes_q <= grant_owes;
    pop_entry_q <= grant_entry;
    pop_buf_q <= grant_buf;
  end

  // push words two and three wait one and two cycles for their slots
  wire [127:0] word_a;
  wire [127:0] word_b;
  wire [127:0] word_c;
  wire         write_a;
  wire         write_b;
  wire         write_c;

  reg  [127:0] word_b_q;
  reg  [127:0] word_c_q;
  reg  [5:0]   later_slot_q;
  reg  [2:0]   later_word_q;
  reg          write_b_q;
  reg          write_c_q;
  reg          write_c_qq;

  wire [5:0] table_slot;
  wire [4:0] table_top;
  wire       push_now = hits_valid;
  wire       retry;
  wire [2:0] word_a_index = table_top[4:2];
  wire [2:0] late_c_index = later_word_q + 3'd2;
  wire [2:0] late_b_index = later_word_q + 3'd1;

  // bank ports: one user per bank and cycle, as reserved by the scheduler
  wire        read_now = grant_valid;
  wire        read_bank = grant_top[2] ^ grant_slot[0];
  wire [7:0]  read_addr = {grant_slot, grant_top[4:3]};
  wire        push_a_now = push_now & write_a & ~retry;
  wire [7:0]  push_a_addr = {table_slot, word_a_index[2:1]};
  wire [7:0]  push_b_addr = {later_slot_q, late_b_index[2:1]};
  wire [7:0]  push_c_addr = {later_slot_q, late_c_index[2:1]};
  wire [7:0]  intake_addr = {intake_slot, 2'b00};
  wire [127:0] intake_word = {96'd0, 1'b0, intake_root};

  wire [127:0] rdata [0:1];

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      wire use_read = read_now & (read_bank == b);
      wire use_a = push_a_now & ((word_a_index[0] ^ table_slot[0]) == b);
      wire use_b = write_b_q & ((late_b_index[0] ^ later_slot_q[0]) == b);
      wire use_c = write_c_qq & ((late_c_index[0] ^ later_slot_q[0]) == b);
      wire use_intake = intake_write & (intake_slot[0] == b);
      wire [7:0] addr = ({8{use_read}} & read_addr) | ({8{use_a}} & push_a_addr) | ({8{use_b}} & push_b_addr) | ({8{use_c}} & push_c_addr) | ({8{use_intake}} & intake_addr);
      wire [127:0] wdata = ({128{use_a}} & word_a) | ({128{use_b}} & word_b_q) | ({128{use_c}} & word_c_q) | ({128{use_intake}} & intake_word);

      rtu_sram_256x128 u_bank (
        .clk   (clk),
        .ce    (use_read | use_a | use_b | use_c | use_intake),
        .we    (~use_read),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata[b])
      );
    end
  endgenerate

  // top entry and the type of the one below it
  wire [127:0] popped = rdata[pop_top_q[2] ^ pop_slot_q[0]];
  wire [1:0]   lane = pop_top_q[1:0];
  wire [31:0]  top_entry = popped[32*lane +: 32];
  wire [1:0]   below_lane = lane - 2'd1;
  wire [31:0]  below_entry = popped[32*below_lane +: 32];
  wire         below_leaf = (lane != 2'd0) ? below_entry[31] : pop_tail_q;

  assign lookup_valid = pop_valid_q & ~pop_leaf_q;
  assign lookup_index = top_entry[30:0];
  assign lookup_slot = pop_slot_q;
  assign lookup_owes = pop_owes_q;
  assign lookup_entry = pop_entry_q;
  assign lookup_visit = visit_q;

  assign leaf_valid = pop_valid_q & pop_leaf_q;
  assign leaf_slot = pop_slot_q;
  assign leaf_top = pop_top_q;
  assign leaf_index = top_entry[30:0];
  assign leaf_buf = pop_buf_q;
  assign leaf_below = below_leaf;

  // visit table, written in cycle 2 and read in cycle 12
  wire [108:0] visit_record [0:VISITS-1];
  wire [108:0] new_record = {pop_wide_q, pop_slot_q, pop_top_q, below_leaf, popped[95:0]};

  genvar v;
  generate
    for (v = 0; v < VISITS; v = v + 1) begin : g_visit
      wire gclk;
      reg [108:0] record_q;

      rtu_clock_gate u_gate (
        .clk     (clk),
        .enable  (lookup_valid & (visit_q == v)),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        record_q <= new_record;
      end

      assign visit_record[v] = record_q;
    end
  endgenerate

  wire [108:0] record = visit_record[hits_visit];
  wire         table_wide = record[108];

  assign table_slot = record[107:102];
  assign table_top = record[101:97];

  wire [4:0] new_top;
  wire       new_top_leaf;
  wire       done;
  wire [1:0] error;
  wire [6:0] tail_mask;
  wire [6:0] tail_leaf;

  rtu_stack_push u_push (
    .top          (table_top),
    .kept         (record[95:0]),
    .below_leaf   (record[96]),
    .count        (hits_count),
    .entries      (hits_entries),
    .format_error (hits_format),
    .word_a       (word_a),
    .word_b       (word_b),
    .word_c       (word_c),
    .write_a      (write_a),
    .write_b      (write_b),
    .write_c      (write_c),
    .new_top      (new_top),
    .new_top_leaf (new_top_leaf),
    .done         (done),
    .error        (error),
    .tail_mask    (tail_mask),
    .tail_leaf    (tail_leaf)
  );

  // Only a pop at lane 2 or 3 reserves the second word's slot, and only a marked ray the third, because
  // most visits push few entries. A push that needs a slot it did not reserve is dropped, and the ray
  // pops the same entry again, marked, with both slots reserved.
  wire second_reserved = table_wide | table_top[1];

  assign retry = (write_b & ~second_reserved) | (write_c & ~table_wide);

  wire later_gclk;

  rtu_clock_gate u_later_gate (
    .clk     (clk),
    .enable  (push_now),
    .test_en (test_en),
    .gclk    (later_gclk)
  );

  always @(posedge later_gclk) begin
    word_b_q <= word_b;
    word_c_q <= word_c;
    later_slot_q <= table_slot;
    later_word_q <= word_a_index;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_b_q <= 1'b0;
      write_c_q <= 1'b0;
      write_c_qq <= 1'b0;
    end else begin
      write_b_q <= push_now & write_b & ~retry;
      write_c_q <= push_now & write_c & ~retry;
      write_c_qq <= write_c_q;
    end
  end

  assign push_valid = push_now;
  assign push_slot = table_slot;
  assign push_done = done;
  assign push_retry = retry;
  assign push_error = error;
  assign push_top = new_top;
  assign push_top_leaf = new_top_leaf;
  assign push_tail_mask = tail_mask;
  assign push_tail_leaf = tail_leaf;

endmodule
