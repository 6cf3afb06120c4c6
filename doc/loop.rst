Node-visit loop
===============

A resident ray goes round one loop until its stack is empty: the scheduler
grants it a pop, the top stack entry is read, the node block is looked up in the
cache, the box tester tests its seven children, and the hits are pushed back
onto the stack, nearest on top. The loop takes 14 cycles from one pop to the same
ray's next pop on a cache hit, and it accepts a new node every 2 cycles. A popped
leaf entry leaves the loop for the intersector and comes back when the triangles
of its primitive block have been tested.

Node grants are made only in even cycles and leaf grants only in odd cycles, by a
free-running phase bit. Every unit of the loop can then give each node visit a
fixed set of macro slots, and a leaf pop never takes the place of a node.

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
     - Read of the word that holds the top entry, in its bank.
   * - 2
     - Stack, cache
     - The top entry is selected from the word, and both tags and all four
       data macros of its set (index bits 5 to 0) are read. The ray's A word
       is read. The entries below the top in the same
       word are kept in the visit table.
   * - 3
     - Cache
     - Tag compare, way select of the 512-bit block, miss-table check. On a hit
       the block and the ray's A word are taken by the box test at the end of
       the cycle.
   * - 4 to 6
     - Box test
     - Ray transform per axis.
   * - 7 to 9
     - Box test
     - Children 0 to 3, then 4 to 6, on four testers, and the slab compare.
   * - 10 to 11
     - Box test
     - Merged filter and sort by entry distance.
   * - 12
     - Stack, scheduler
     - Push words are built from the sorted entries and the kept entries. The
       word of the popped entry is written, the stack pointer and top type are
       updated and the ray is ready again.
   * - 13
     - Stack, scheduler
     - The second push word is written. The ray's group can pick it again.
   * - 14
     - Stack, scheduler
     - The third push word is written. The ray can be granted again (its next
       cycle 0).

The next pop's read is at the end of cycle 15, so pop to pop is 14 cycles. With
one node every 2 cycles, seven visits are in flight, and at 24 resident rays the
others wait as ready candidates, on fills or at the intersector.

The box test has a fixed latency of 8 cycles and cannot stall, so everything
after cycle 3 runs at a fixed time. The push never waits for a bank, because its
slots were reserved at the grant (see Stack banks for the one exception).

Macro slots
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Macro
     - Node visit
     - Other users
   * - Stack bank of the top word
     - Read in cycle 1, write in cycle 12, and a write in cycle 14 when the push
       reaches a third word
     - Leaf pops, intake
   * - Other stack bank
     - Write in cycle 13 when the push reaches a second word
     - Leaf pops, intake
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
word 0 in different banks, and the scheduler can alternate between them.

A push after popping entry 4w + l writes entries from position 4w + l upwards.
The first word is the popped word, rebuilt from its kept lanes below l and the
new entries. With up to seven hits it can reach word w + 1 and, for l of 2 or 3,
word w + 2. The banks of these words are b, not b and b, where b is the bank of
word w. A visit can therefore need one read and up to three writes over two
single-port banks, and two visits in flight can need the same bank in the same
cycle.

The scheduler keeps a table of reserved slots for each bank, 13 cycles ahead. A
node grant reserves its read in cycle 1 and its first write in cycle 12. Most
visits push few entries, so the later words are reserved only where they are
likely: the second word (cycle 13, bank not b) for a pop at lane 2 or 3, where
three or two hits already reach it, and both the second and third words (cycle 14, bank b)
for a ray marked by a dropped push. A push that needs a slot that its grant did
not reserve is dropped, with nothing written and the stack pointer unchanged. The
ray is marked, and its next grant, which pops the same entry again, reserves
every word that its push can reach. A slot reserved and not needed goes unused.

The scheduler holds back a ray whose read or first write would fall on a
reserved slot of its bank. The later writes need no check, because in that
cycle no grant has yet reserved anything so far ahead, except that a marked
grant's third word in cycle 14 meets the first write of the next node grant,
which the scheduler checks from the grant register. A leaf grant reserves only
its read in cycle 1. The root entry of a new ray is written in any cycle in which
its bank has no reservation.

Example: a ray in slot 6 with top index 11 (word 2, lane 3, bank 0) is granted in
cycle 0. It reserves bank 0 in cycles 1 and 12 and bank 1 in cycle 13. Its visit
hits five children, so entries 11 to 15 are written: word 2 (lanes 0 to 2 kept,
lane 3 new) in cycle 12 and word 3 (all four lanes new) in cycle 13, and the new
top index is 15. With top index 9 (lane 1) the grant would reserve cycle 12
only, so five hits would drop the push, and the ray's next visit would pop entry
9 again with bank 1 reserved in cycle 13 and bank 0 in cycle 14.

Leaf pops
---------

Each ray keeps in flops the type of its top entry and the type of entry 3 of
each of its words 0 to 6. The scheduler thus knows without a read whether the
next pop is a node or a leaf. A pop that takes lane l of a word finds the type of
the new top in lane l − 1 of the word it has just read, or, for lane 0, in the
type bit of entry 3 of the word below. A push updates the top type from its
nearest entry and the entry-3 type of every word it writes.

A leaf grant is made in an odd cycle and needs a free slot of the intersector's
primitive-block buffer, which it reserves. The stack read is in cycle 1. In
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

A ray is a node candidate when it is ready, its top entry is a node and its bank
slots are free, and a leaf candidate likewise. The pick is registered in two
levels so that no 64-wide chain sits in one cycle. In the cycle before a grant,
each of the eight groups of eight slots picks one candidate of the kind that the
next cycle grants. In the grant cycle, the eight group candidates are compared.

Woken rays, those whose miss has just been filled, come first. Among the rest,
the order is the slot order, circular from the slot after the most recently
allocated one. Slots are allocated in that circular order, so this is the intake
order, oldest first, except where a slot was skipped because it was still busy.
A group candidate cannot go stale between the two levels, because only its own
grant takes a ray out of the ready state and the grant in between is of the
other kind.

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
its valid bit, and the matching way's two 256-bit halves go to the box test. A
hit makes the other way the LRU way.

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
the Request state, lowest entry first, and primitive requests from a queue of
two, one per buffer slot of the intersector. When both kinds wait, they take
turns. A request is loaded into the port register only when the register is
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
next cycle the intake claims the next free slot. The A and B words are then
written when the ray-store port is free, and the root, as the ray's only stack
entry, when the bank of the slot's word 0 is free, each in its own cycle. The
first visit pops the root like any other entry. The ray is ready when both
writes are in. Its B word starts with primitive ID 0xFFFFFFFF and u, v of zero. A
ray whose root has bit 31 set gets no stack write and is done at once with
FORMAT.

Hit output
----------

Done rays stay in their slots, which form the hit queue. The hit output picks
the lowest done slot when its output register is empty, reads the ray's A and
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
   * - Wide
     - 1
     - The last push was dropped for want of its third word
   * - Status
     - 2
     - Miss, hit (a triangle replaced tmax), overflow or format

The 64 records are clocked through one clock gate each, enabled when an event
names the slot.

Core reset alone
----------------

The reset synchronizer delays core_rst_n by two edges, so a core reset acts at
the third rising edge of core_clk after core_rst_n falls, and the ports take
traffic again from the third edge after it rises. A core reset alone frees every
slot without a result and clears the stack pointers, the reservation tables, the valid and LRU bits, the miss table, the
primitive request queue and the hit output register. The pipelines of the loop,
the box test and the intersector are emptied. The owed record and the beat phase
are kept, so that each return still owed from before the reset is dropped when
it arrives and its ID is not issued again before that. While the reset is
asserted, ray_in_ready, hit_out_valid, fetch_req_valid and fetch_rsp_ready are
low. After it, ray_in_ready stays low until the register file has replayed both
bases.
