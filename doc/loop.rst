Node-visit loop
===============

A resident ray goes round one loop until its stack is empty: the scheduler
grants it a pop, the top stack entry is read, the node block is looked up in the
cache, the box tester tests its seven children, and the hits are pushed back
onto the stack, nearest on top. The loop takes 16 cycles from one pop to the same
ray's next pop on a cache hit, and it accepts a new node every 2 cycles. A popped
leaf entry leaves the loop for the intersector and comes back when the triangles
of its primitive block have been tested.

Node grants are made only in even cycles and leaf grants only in odd cycles, by a
free-running phase bit. Every unit of the loop can then give each node visit a
fixed set of macro slots, and a leaf pop never takes the place of a node. The
stack banks give a pop read the macro in every cycle, and a push word that meets
a read waits in a small write buffer, so no node-ready ray is ever held back for
a stack bank in normal operation.

Stage table
-----------

Cycle 0 is the cycle in which the scheduler grants the ray. Each row says what
happens in that cycle, and a macro access or register load takes effect at the
clock edge that ends the cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Cycle
     - Unit
     - Work
   * - −1
     - Scheduler
     - Each group of eight slots picks its candidate, registered at the end of
       the cycle.
   * - 0
     - Scheduler
     - The group candidates are compared and the grant register is loaded.
   * - 1
     - Stack
     - Read of the word that holds the top entry, in its bank. The bank's
       write buffer is searched for the same word.
   * - 2
     - Stack, cache
     - The top entry is selected from the word, or from the buffered copy if
       there is one, and both tags and all four data macros of its set (index
       bits 5 to 0) are read. The ray's A word is read. The entries below the
       top in the same word are kept in the visit table.
   * - 3
     - Cache
     - Tag compare and miss-table check. On a hit the anchors and extents of
       the way that hit, the rest of both ways' data, the way that hit and the
       ray's A word are taken by the box test at the end of the cycle.
   * - 4 to 6
     - Box test
     - Way select of the rest of the block in cycle 4, and the ray transform
       per axis.
   * - 7 to 11
     - Box test
     - Children 0 to 3 on four testers, in five stages: plane distance on the
       plane grid, its rounding to W, product with the reciprocal, rounding
       into Q with the choice of entry and exit planes, and the slab compare.
       Children 4 to 6 follow one cycle behind.
   * - 12 to 13
     - Box test, stack
     - Merged filter and sort by entry distance. The visit's record is read out
       of the visit table in cycle 13.
   * - 14
     - Stack, scheduler
     - Push words are built from the sorted entries and the kept entries and
       registered. The stack pointer and top type are updated and the ray is
       ready again.
   * - 15
     - Stack, scheduler
     - The third push word and the entry-3 types of the pushed words are
       written. The ray's group can pick it again.
   * - 16
     - Stack, scheduler
     - The word of the popped entry and the next word, which is in the other
       bank, are written. The ray can be granted again (its next cycle 0).

The next pop's read is at the end of cycle 17, so pop to pop is 16 cycles. With
one node every 2 cycles, eight visits are in flight, and at 24 resident rays the
others wait as ready candidates, on fills or at the intersector.

Most of the way select sits in the box test because it does not fit in cycle 3
after the macros' access time and the tag compare, so the box test registers
both ways' children and node fields (832 bits) instead of one block. The 96
bits of anchors and extents are the exception. The transform starts from them
at once, so they are selected in cycle 3, where the select follows the tag
compare on 96 bits only. The box testers take five stages
because the plane distance and the product rounding each need more than one
cycle at 900 MHz. The loop thus uses all 16 cycles from pop to pop that the
specification allows, and its push stays in an even cycle, which the macro
slots below rely on.

The box test has a fixed latency of 10 cycles and cannot stall, so everything
after cycle 3 runs at a fixed time. The push never waits either. A push word
whose bank is being read in its cycle goes into that bank's write buffer and
reaches the macro later (see Stack banks).

Macro slots
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Macro
     - Node visit
     - Other users
   * - Stack bank of the top word
     - Read in cycle 1, write in cycle 16, and a write in cycle 15 when the push
       reaches a third word
     - Leaf pops, which read first. Intake and buffered words in cycles left
       free.
   * - Other stack bank
     - Write in cycle 16 when the push reaches a second word
     - The same
   * - Ray A
     - Read in cycle 2
     - Intake, intersector jobs and results, hit output, in every cycle with
       no node read
   * - Ray B
     - None
     - The same users, always together with ray A
   * - Tags and cache data
     - Read in cycle 2
     - Fills, which come first

Stack banks
-----------

Entry n of a ray is in word n/4, lane n mod 4. Word w of slot s is in bank
(w + s) mod 2 at address {s, w/2}. Each ray keeps its top index (the stack
pointer minus one) in flops, so the scheduler knows the bank of every ray's next
pop.

The slot bit in the bank number matters because most stacks are shallow. With
the bank taken from the word number alone, nearly every pop would read word 0
and every push write it, so one bank would carry a read and a write per node
visit, all of its slots at one node every 2 cycles, and intake and leaf pops
would find it busy. With the slot bit, rays in even and odd slots keep their
word 0 in different banks, so successive visits spread their reads and writes
over both banks.

A push after popping entry 4w + l writes entries from position 4w + l upwards.
The first word is the popped word, rebuilt from its kept lanes below l and the
new entries. With up to seven hits it can reach word w + 1 and, for l of 2 or 3,
word w + 2. The banks of these words are b, not b and b, where b is the bank of
word w. All three words are built in cycle 14 and registered. The third is
written in cycle 15 and the first two in cycle 16, one in each bank. The macro
inputs thus start at flops, which they need because the macros are clocked ahead
of the registers and want their setup at the pin. The ray's next pop reads in
cycle 17 at the earliest, after all three writes.

Node pops read in odd cycles and leaf pops in even cycles, one pop per cycle.
Pushes write in even cycles and third words in odd cycles. Each bank therefore
meets at most one read and one word to write in any cycle, and the root of a new
ray is written only into a bank that has neither in that cycle.

Reads come first. A word that meets no read in its bank is written straight
into the macro. A word that meets a read goes into the bank's write buffer,
which holds three words with their addresses, and is written in a later cycle
in which the bank has neither a read nor a new word, lowest entry first. The
buffer keeps at most one entry per address. A newer word for a buffered address
replaces that entry, or drops it when the newer word is written straight into
the macro.

The copy in the buffer is newer than the one in the macro, so a pop compares its
address with the buffer's entries in cycle 1. When it finds its word there, the
stack unit registers that copy, and cycle 2 takes it instead of the macro
output. A push thus always merges with the newest copy of the word that its own
pop read, as design review R1 requires.

Each bank raises a busy flag, registered, when its buffer holds two words or
more. The scheduler then picks no ray whose next pop reads that bank, at level 1
and again at level 2, until the buffer drains. A read granted before the flag
rose can still meet one more word, so the buffer reaches three words at most and
never overflows. The buffer gains a word only when a read and a word meet in its
bank, which in normal operation happens when a leaf pop falls on a push word or
a node pop on a third word. In the testbench's workload run and the loop unit
test's rate runs the buffers hold one word at most, and two in one cycle of
18,000 in the rate run with the slower intersector. The flag is a guard for
scenes in which reads and words meet far more often.

Example: a ray in slot 6 with top index 11 (word 2, lane 3, bank 0) is granted in
cycle 0 and reads bank 0 in cycle 1. Its visit hits five children, so entries 11
to 15 are built in cycle 14 and written in cycle 16: word 2 (lanes 0 to 2 kept,
lane 3 new) in bank 0 and word 3 (all four lanes new) in bank 1. The new top
index, 15, is set in cycle 14. If a leaf pop reads bank 1 in cycle 16, word 3
waits in bank 1's buffer and is written in the next cycle that leaves bank 1
free. Should the ray's next pop come first,
it finds word 3 in the buffer and takes entry 15 from there.

Leaf pops
---------

Each ray keeps in flops the type of its top entry and the type of entry 3 of
each of its words 0 to 6. The scheduler thus knows without a read whether the
next pop is a node or a leaf. A pop that takes lane l of a word finds the type of
the new top in lane l − 1 of the word it has just read, or, for lane 0, in the
type bit of entry 3 of the word below. A push updates the top type from its
nearest entry in cycle 14. The entry-3 types of the words it writes are known
too late in that cycle to reach all 64 records, so they are registered and
written in cycle 15. The ray's next pop reads them in cycle 17 at the earliest.

A leaf grant is made in an odd cycle and needs a free slot of the intersector's
primitive-block buffer, which it reserves. A slot is free again once the last
triangle of its previous job has read its vertices. The stack read is in cycle 1. In
cycle 2 the entry's index goes to the fetch unit, which forms the address
PRIM_BASE + 2 × index when it sends the request, the pop is committed (the top
index drops by one) and the ray waits for the intersector. Its request is queued in the fetch unit and its job in the
intersector, which reads the ray's A and B words through the ray store.
When the intersector's result has been written back, the ray is ready again, or
done if its stack is empty.

A node visit commits its pop only at its push. A visit that misses, or that is
replayed, leaves the stack and the ray's top index as they were, so the ray pops
the same entry again later.

Scheduler pick
--------------

A ray is a node candidate when it is ready, its top entry is a node and the bank
of its next pop is not busy, and a leaf candidate likewise. The pick is
registered in two levels so that no 64-wide chain sits in one cycle. In the
cycle before a grant, each of the eight groups of eight slots picks one
candidate of the kind that the next cycle grants. In the grant cycle, the eight
group candidates are compared.

Woken rays, those whose miss has just been filled, come first. Among the rest,
the order is the slot order, circular from the slot after the most recently
allocated one. Slots are allocated in that circular order, so this is the intake
order, oldest first, except where a slot was skipped because it was still busy.
A group candidate cannot go stale between the two levels, because only its own
grant takes a ray out of the ready state and the grant in between is of the
other kind. Level 2 drops a candidate whose bank has turned busy since level 1.
It also orders the groups by the allocation pointer that level 1 used, which is
registered with the candidates. An intake can move the pointer into the next
group between the two levels, and a candidate taken from below the old pointer
would then belong to neither pool of level 2 and its slot would be lost.

Two more picks are registered in every cycle. The free pick offers the intake
the first free slot in circular order from the allocation pointer, leaving out
the slot that the intake holds and the one it claims in that cycle. The done
pick offers the hit output the first done slot in circular order from the slot
after the one that the hit output read last. Neither pick can pass over a slot
for good.

Ray store
---------

The two ray-state macros form one port, used in every cycle in which the node
loop does not read ray A. The users of that port are served in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Order
     - User
     - Access
   * - 1
     - Intersector result
     - Write of the updated A and B words
   * - 2
     - Intersector job
     - Read of A and B. The job is offered in the next cycle with the macro
       outputs and is taken then.
   * - 3
     - Hit output
     - Read of A and B for a done ray when the output register is empty. The
       result is loaded in the next cycle.
   * - 4
     - Intake
     - Write of A and B, together with the stack write of the root entry

Node cache
----------

The cache holds 64 sets of two ways. The tags are in the macros. The valid bits
(128) and one LRU bit per set are in flops, so a flush is one cycle and a lookup
reads the valid bits of its set at once.

Blocks are tagged by their node index rather than their address. The set is
index bits 5 to 0, and the tag in bits [24:0] of the tag word is index bits 30 to
6. The macro read can then start straight from the stack entry in cycle 2,
whereas an add of NODE_BASE there would follow the stack macro's access time and
does not fit in the cycle. The fetch unit adds NODE_BASE when it sends a request.
A change of NODE_BASE flushes the cache (see Flush), so a tag always names the
block at the current base.

A lookup reads both tags and all four data macros of its set in cycle 2. In
cycle 3 each way's tag is compared with index bits 30 to 6 and qualified by
its valid bit, and both ways' blocks go to the box test with the way that
matched. The anchors and extents are selected on the way into the box test
and the rest of the block in cycle 4. A hit makes the other way the
LRU way.

A fill has priority over a lookup. It writes in the cycle after its return is
registered at the port, and a node visit whose cycle-2 read falls in that cycle
is replayed. Returns can come back to back and the return port never holds them
off, so a fill cannot spend a cycle reading the tags first. The victim is an
invalid way if the set has one, else the LRU way. A way that holds a block whose
waiters have not all replayed is excluded, and when both ways are excluded the
fill writes nothing. The fill writes the tag, both data halves and the valid bit
of the victim, and makes the other way the LRU way.

A fill never finds its own block already in its set, so a block is never in both
ways. A block enters the cache only through the fill of a miss entry, a second
miss to the block joins that entry while it is open, and the replay rules below
close the window between tag read and miss check. Stale returns write nothing.

Miss table
----------

The miss table has 16 entries, and the entry number is the fetch ID of its node
block.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Meaning
   * - Free
     - Can be allocated if its ID is not owed
   * - Request
     - Allocated, waiting for the fetch port
   * - Owed
     - Request sent, return not yet in. A flush marks the entry stale.
   * - Replay
     - Returned. Its waiters have been woken and the entry counts down as each
       one looks up again. The way it filled is kept out of victim choice. The
       entry frees when the count reaches zero.

In cycle 3 a lookup that missed is checked against the table:

#. If a fill of its block is being written in this same cycle, the ray is
   replayed: it returns to the ready state with the woken priority and hits
   when it looks up again. This is the lookup that read the tags just before
   the fill. A lookup whose tag read fell in the fill's own cycle was already
   replayed in cycle 2.
#. Else, if an entry in the Request or Owed state that is not stale holds the
   block, the ray joins it and waits.
#. Else a free entry is allocated, the ray waits on it, and the entry asks the
   fetch unit for the block.
#. Else, with every entry busy, the ray returns to the ready state and tries
   again when it is next granted.

Each entry counts its waiters (up to 64). A return wakes every ray waiting on its
entry. A woken ray owes its entry one lookup, and when that lookup reaches cycle
3, whatever its outcome, the entry's count goes down by one. Because a woken ray
comes first in the scheduler, the count soon reaches zero. A join and a wake of
the same entry can never meet in one cycle, because rule 1 turns that join into
a replay.

Fetch unit
----------

The fetch unit owns both fetch ports. Node requests come from miss entries in
the Request state, in circular order from the entry after the one last taken
(so a pending entry waits for at most 15 others), through a register in the miss table
that holds the entry and its block index, so that the address add starts from
flops. A miss is thus offered to the port register in the second cycle after
its check. Primitive requests come from a queue of two, one per buffer slot of
the intersector, and the check that their ID is not owed is registered in the
same way. When both kinds wait, they take turns. A request is loaded into the port register only when the register is
empty, and it stays there until it is taken, so fetch_req_ready reaches nothing
but the valid flop. The port thus sends at most one request every 2 cycles.

The unit keeps a record of 128 owed IDs, set when a request is taken at the port
and cleared by its return (after the second beat for a primitive block), and the
beat phase of the return port. Both are reset only by both resets together, so
they survive a core reset alone. An owed ID is never issued again: a miss entry
whose ID is owed is not allocated, and a primitive request waits until the ID of
its ray slot is free.

A return is live when its owner still expects it: a miss entry in the Owed state
for a node ID, or a queued primitive request of that ray slot that has been sent.
Any other return is stale from before a core reset, and it is accepted and
dropped. A primitive request is made only for a buffer slot that its leaf grant
reserved, so both of its beats go straight into the intersector's buffer. Out of
reset fetch_rsp_ready is always high.

Flush
-----

A flush takes one cycle. It clears every valid bit, marks every entry in the
Owed state stale, and is acknowledged to the register file at the end of that
cycle. The core also flushes, without an acknowledge, in the cycle after it
takes a NODE_BASE that differs from the one it held. A fill in the flush cycle leaves its way invalid. A stale return writes
nothing into the cache, and its entry goes to the Replay state with no way
excluded. Its waiters look up again, miss, and request the block under a new ID.
Entries still in the Request state are not stale, because their request is sent
after the flush. A lookup that compares in the flush cycle may still hit, which
is allowed for a ray accepted before the flush completed.

Intake
------

A ray offered at the port is taken into the intake register when ray_in_ready is
high. ray_in_ready is high when the intake register is empty, a slot is free,
the core is out of reset and the register file has delivered both bases. In the
next cycle the intake claims the next free slot. A claimed slot stays in the Free
phase until the ray's writes are in, but the scheduler's free pool leaves out the
claimed slot and the slot being claimed in that cycle. ray_in_ready is therefore
low once the last free slot has been claimed, and at most 65 rays (64 slots and
the hit output register) are taken and not yet answered. The A and B words are then
written when the ray-store port is free, and the root, as the ray's only stack
entry, in a cycle in which the bank of the slot's word 0 has no read, no push
word and an empty write buffer, each in its own cycle. The
first visit pops the root like any other entry. The ray is ready when both
writes are in. Its B word starts with primitive ID 0xFFFFFFFF and u, v of zero. A
ray whose root has bit 31 set gets no stack write and is done at once with
FORMAT.

Hit output
----------

Done rays stay in their slots, which form the hit queue. When its output
register is empty, the hit output picks the first done slot in circular order
from the slot after the one it read last, so a done ray waits for at most 63
other results. It reads the ray's A and
B words and loads tag, status, t (the running tmax), primitive ID, u and v. The
slot is freed when the read is made. The status is FORMAT or OVERFLOW for a ray
that ended with an error, else HIT if any triangle test replaced the ray's tmax,
else MISS. Error pulses go to the register file when the ray becomes done, so
the sticky bit is set before its result is offered.

Per-ray state
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Use
   * - Phase
     - 3
     - Free, ready, in the node loop, waiting on a miss, at the intersector,
       done
   * - Top index
     - 5
     - Stack pointer minus one
   * - Empty
     - 1
     - A leaf pop took the last entry
   * - Top type
     - 1
     - The next pop is a leaf
   * - Entry-3 types
     - 7
     - Type of entry 3 of words 0 to 6
   * - Miss entry
     - 4
     - Entry that the ray waits on or owes a lookup
   * - Woken, owes lookup
     - 2
     - Scheduler priority, and the count-down of the miss entry
   * - Status
     - 2
     - Miss, hit (a triangle replaced tmax), overflow or format

The 64 records are clocked through one clock gate each. Most slot events are
decoded too late in their cycle to drive a gate enable, so the gate follows the
phase instead. A free slot is clocked while the intake has claimed it, a ready
slot in the cycle of its grant and in the cycle after its push, and a slot in
the loop, waiting on a miss, waiting on the intersector or done in every cycle.
A record changes only in a cycle in which an event names its slot.

Core reset alone
----------------

The reset synchronizer delays core_rst_n by two edges, so a core reset acts at
the third rising edge of core_clk after core_rst_n falls, and the ports take
traffic again from the third edge after it rises. A core reset alone frees every
slot without a result and clears the stack pointers, the stack write buffers,
the valid and LRU bits, the miss table, the primitive request queue and the hit
output register. The pipelines of the loop,
the box test and the intersector are emptied. The owed record and the beat phase
are kept, so that each return still owed from before the reset is dropped when
it arrives and its ID is not issued again before that. While the reset is
asserted, ray_in_ready, hit_out_valid, fetch_req_valid and fetch_rsp_ready are
low. After it, ray_in_ready stays low until the register file has replayed both
bases.
