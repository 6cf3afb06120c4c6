======================
Paju-RTU specification
======================

Design
======

Paju-RTU is the ray traversal unit of one shader core. The shader core hands it
rays, and for each ray it walks a seven-wide bounding volume hierarchy (BVH) of
merged node blocks held in the L1, tests the triangles of the leaves that the
ray reaches, and returns the nearest hit with a status. The block formats are
those of the reference paper "Memory-Efficient Bounding Volume Hierarchies with
Merged Nodes for Hardware Ray Tracing" (Sections 3.1, 3.2, 4.1 and 4.2), with the
bit positions fixed below. Every GPU carries 64 instances, one beside each
shader core, and the core's load-store unit and L1 sit in a notch cut from our
outline.

A ray enters at the ray port and takes one of 64 ray slots. Its record is
written to the ray-state macros, and its root block index becomes the only
entry of its stack. From then on the ray goes round the node-visit loop. The
scheduler grants it, its top stack entry is popped, and the entry names either a
node block or a primitive block. A node block is read from the node cache (8 KB,
two-way, filled from the L1), its seven child boxes are tested against the ray,
and the children that the ray hits are pushed with the nearest on top. A
primitive block is fetched from the L1 into one of the two buffer slots of the
triangle intersector, which tests its triangles in order and keeps the nearest
hit. When the stack is empty, the result goes out at the hit port and the slot
is freed.

The block is hardened flat, as one level named ``paju_rtu``, in ASAP7 at
900 MHz (1.111 ns) at SS, 0.63 V and 100 C. It has ten SRAM macros, and its
planned size is the measured cell count, 180,973 at RTL freeze (see
Throughput and sizing). At this size a partition would add abstracts, budgets
and a flat-timing step without shortening a run enough to pay for them. The ports,
registers and reset behaviour seen from outside are specified in the interface
specification, and the integrator's obligations in the integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Modules
     - Function
   * - Scheduler
     - ``rtu_scheduler``
     - Ray intake, 64 ray slots and their free list, per-ray state (stack
       pointer, phase, status, top-entry type), one grant per cycle, oldest
       first with woken rays ahead
   * - Ray store
     - ``rtu_ray_store``
     - The two ray-state macros and the arbitration of their single port
       between intake, node loop, intersector and hit output
   * - Stack
     - ``rtu_stack``
     - The two stack macros, pop and whole-word push, overflow detection
   * - Node cache
     - ``rtu_node_cache``
     - Tags, data, tag compare, LRU, miss table, fill, flush
   * - Fetch
     - ``rtu_fetch``
     - Request arbitration between node misses and primitive blocks, return
       steering, owed-return record
   * - Node test
     - ``rtu_node_test`` with ``rtu_ray_xform``, ``rtu_box_test``,
       ``rtu_box_tester``, ``rtu_hit_sort``
     - Way select, ray transform into the node's frame, four box testers,
       merged filter and sort by entry distance
   * - Triangle intersector
     - ``rtu_tri_isect`` with ``rtu_fp_fma``, ``rtu_fp_add``, ``rtu_fp_div``
     - Two primitive-block buffer slots, block check, FP32 ray-triangle test
       at one triangle every 16 cycles
   * - Hit output
     - ``rtu_hit_out``
     - Result queue to the hit port
   * - Register file
     - ``rtu_apb_regs``
     - APB3 slave in apb_clk and its crossings into core_clk
   * - Wrappers
     - ``rtu_sram_64x256``, ``rtu_sram_256x128``, ``rtu_sram_64x28``,
       ``rtu_clock_gate``, ``rtu_sync``, ``rtu_reset_sync``
     - The only modules that name kit cells or macros

Every module is in its own file, ``rtl/<module>.v``. Inside the design every
register uses the synchronous active-high reset of its own clock domain, or no
reset at all for data pipeline registers and the held data of the crossings.

Data formats
============

Bit ranges are written in Verilog order, so [31:0] is the least significant
word. F32 is IEEE single precision. Block indices are 31 bits wide everywhere. The
root and the two base indices are 32-bit fields whose bit 31 flags a format
error, and a stack entry uses its bit 31 for the block type.

Ray record
----------

A ray takes 512 bits in its slot, split over the two ray-state macros so that
the node loop reads only one of them. The A word holds what the node loop and
the intersector read on every visit, and the B word what only the intersector
and the hit output need.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - Ray A (traversal word)
     - Ray B (hit word)
   * - [31:0]
     - origin x
     - direction x
   * - [63:32]
     - origin y
     - direction y
   * - [95:64]
     - origin z
     - direction z
   * - [127:96]
     - reciprocal direction x
     - ray tag
   * - [159:128]
     - reciprocal direction y
     - root block index
   * - [191:160]
     - reciprocal direction z
     - primitive ID of the nearest hit (0xFFFFFFFF while none)
   * - [223:192]
     - tmin
     - u of the nearest hit (0 while none)
   * - [255:224]
     - tmax, the running nearest hit distance (starts at the input tmax)
     - v of the nearest hit (0 while none)

All fields are F32 except the tag, the root and the primitive ID. The block
does not compute the reciprocal itself. The shader core supplies it, and the
box test and the triangle test use the fields as given.

Node block
----------

A node block is 64 bytes (512 bits) and arrives in one fetch beat. It holds up
to seven children in a shared quantization frame. Each axis has an anchor and an
extent exponent, and each child has six 8-bit planes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - [23:0], [47:24], [71:48]
     - Anchor x, y, z in 1-8-15 ([23] sign, [22:15] exponent with bias 127,
       [14:0] fraction). Exponent 0 is zero whatever the fraction. Exponent
       255 is an ordinary exponent, since an anchor has no infinity.
   * - [79:72], [87:80], [95:88]
     - Extent exponent e of x, y, z (the axis scale is 2^(e-127))
   * - [96+48c +: 48], c = 0 to 6
     - Planes of child c: [7:0] lo x, [15:8] hi x, [23:16] lo y,
       [31:24] hi y, [39:32] lo z, [47:40] hi z, unsigned 0 to 255
   * - [438:432]
     - Leaf mask (bit c is set when child c points to a primitive block)
   * - [445:439]
     - Merged mask
   * - [477:446]
     - Internal base index
   * - [509:478]
     - Leaf base index
   * - [511:510]
     - Spare, ignored

A plane q of axis a lies at A + q x 2^(e-127) in world space, where A is the
anchor of the axis. Child c is empty when its lo x plane is above its hi x
plane. An empty child is never hit and takes no block index.

Internal children point to node blocks and leaf children to primitive blocks.
Each type is numbered on its own. We walk the non-empty children of one type in
increasing c. The first gets offset 0, and each later one gets the previous
offset if its merged bit is set, else the previous offset plus 1. A merged bit on
the first non-empty child of a type is ignored. The child's block index is
(base[30:0] + offset) mod 2^31, with the base of its type.

For example, take a node whose child 6 is empty, leaf mask 0x30 and merged mask
0x04. The internal children 0, 1, 2 and 3 get offsets 0, 1, 1 and 2, because
child 2 is merged with child 1. The leaf children 4 and 5 get offsets 0 and 1.
Children 1 and 2 are two boxes that bound one node block, and a ray that hits
both visits that block once (see Node visit).

Primitive block
---------------

A primitive block is 128 bytes and arrives in two beats, beat 0 holding bits
[511:0] and beat 1 bits [1023:512].

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - [31:0]
     - Base primitive ID
   * - [35:32]
     - Vertex count (1 to 9)
   * - [39:36]
     - Triangle count (0 to 8)
   * - [40+12k +: 12], k = 0 to 7
     - Triangle k: [3:0] corner 0, [7:4] corner 1, [11:8] corner 2, each a
       local vertex number
   * - [159:136]
     - Spare, ignored
   * - [160+96j +: 96], j = 0 to 8
     - Vertex j: [31:0] x, [63:32] y, [95:64] z, F32

The primitive ID of triangle k is (base + k) mod 2^32. A block is malformed when
its vertex count is above 9, its triangle count above 8, or a triangle
k below the triangle count has a corner number at or above the vertex count.
Note that a vertex count of 0 is malformed as soon as the block has a triangle,
and a triangle count of 0 is legal and hits nothing.

Block addresses
---------------

Addresses at the fetch port are block addresses in 64-byte units. A node block
with index i is at NODE_BASE + i, and a primitive block with index i at
PRIM_BASE + 2i, both mod 2^32. NODE_BASE and PRIM_BASE are registers of the
register file (see the interface specification, APB registers).

Stack
-----

A stack entry is 32 bits. Bit 31 is the type (1 for a primitive block, 0 for a
node block) and bits [30:0] the block index. Each ray has 32 entries, and its
stack pointer SP counts the entries held (0 to 32).

Four entries share one 128-bit word of a stack macro. Entry n is in word n>>2,
lane n&3, at bits [32*lane +: 32] of the word. Word w of the ray in slot s is in
bank w[0] xor s[0] at macro address {s[5:0], w[2:1]}, so each ray owns four
addresses in each of the two 256x128 macros and consecutive words alternate
between the banks. Rays in even and odd slots keep their word 0 in different
banks (design review S5).

The macros have no write mask, so every push writes whole words. A visit always
starts with a pop, and the pop reads the word that holds the top entry. The push
of the same visit builds its first word from that word and the new entries,
and writes any further words with new entries only. Lanes above the new top of
a word written this way carry no meaning. A push therefore never writes a word
that its own visit did not read, which is what keeps the entries below the top
intact. With the popped entry at lane 3 and seven children pushed, a visit
writes three words, which is the most it can write.

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Code
     - Name
     - Meaning
   * - 0
     - MISS
     - Traversal finished and no triangle was hit
   * - 1
     - HIT
     - Traversal finished with a hit
   * - 2
     - OVERFLOW
     - A push would have taken the stack above 32 entries
   * - 3
     - FORMAT
     - The root, a base index or a primitive block was malformed

A result always carries the ray's running values. t is the running tmax (the
input tmax when nothing was hit), the primitive ID is 0xFFFFFFFF and u and v
are 0 when nothing was hit. OVERFLOW and FORMAT return the values at the time
of the error, which may include a hit found before it.

Traversal
=========

This chapter gives what every ray computes, with timing aside. The reference
model computes exactly this, and the block must match it bit for bit in every
status, t, primitive ID, u and v. The block also makes exactly the model's node
and primitive visits, whose counts the testbench uses for its figures. Rays do
not interact, so the order in which rays are served changes no result.

Intake
------

A ray whose root has bit 31 set completes at once with status FORMAT and is
never traversed. Any other ray is given {0, root[30:0]} as its only stack entry
(SP = 1), tmax starts at the input tmax, and no hit is recorded.

Visit loop
----------

A ray pops its top entry (SP is decremented) and visits the block that the entry
names. A node entry leads to a node visit and a primitive entry to a primitive
visit. After a visit that did not end the ray, the ray is done if SP is 0,
else it pops again. Each pop counts as one node visit or one primitive visit.

Node visit
~~~~~~~~~~

The node block is fetched through the node cache, and the seven children are
box-tested (see Box test). The surviving entries are found as follows.

1. Only hit children are kept. Each gets its stack entry, with the type from the
   leaf mask and the index from the rule of Node block.
2. Merged filter. Among hit children with the same entry, only the nearest is
   kept (smallest tnear, and for equal tnear the smaller child number). This is
   how a merged block is visited once per ray.
3. The survivors are sorted by tnear, nearest first, with equal tnear ordered by
   smaller child number. Let k be their number.
4. If any hit child's base index (of its own type) has bit 31 set, the ray ends
   with FORMAT and nothing is pushed.
5. Otherwise, if SP + k > 32, the ray ends with OVERFLOW and nothing is pushed.
6. Otherwise the k entries are pushed farthest first, so the nearest ends on top
   and is popped next.

Step 4 is checked before step 5, so a visit that is malformed and would also
overflow ends with FORMAT. A node visit with no hit pushes nothing.

Primitive visit
~~~~~~~~~~~~~~~

The primitive block is fetched (it is never cached) and checked. A malformed
block ends the ray with FORMAT, and none of its triangles is tested. Otherwise
triangles 0 to count-1 are tested in order against the running tmax (see Triangle
test). Each hit replaces tmax, the primitive ID, u and v, so a later triangle of
the same block must be strictly nearer to replace an earlier one.

Completion
~~~~~~~~~~

A ray that is done without an error returns HIT if a triangle hit was ever
recorded for it and MISS otherwise. A ray that ended with an error returns that
status. Every accepted ray returns exactly one result.

The block does not look for cycles in the BVH. A node whose subtree leads back
to itself keeps its ray resident until the stack overflows or, when the loop
does not grow the stack, until a core reset. Scenes must therefore be acyclic.

Box test
========

The box test decides which children a ray hits and gives each hit child its
entry distance tnear, which is the sort key. It is conservative, so whenever the
exact real-number slab test on the same F32 inputs hits a box, this test hits it
too. This exact test is the FP32 model of the requirements. A round-to-nearest
F32 slab test can also hit boxes whose anchors, scales or planes are not exact
in F32, and this test may miss those. The model and the RTL compute it
identically, bit for bit. The results are in the 1-8-15 format, and the ray is
carried into the node's frame in a wider format so that the transform itself
cannot overflow.

Formats and rounding
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Name
     - Fields
     - Values
   * - F32
     - 1-8-23
     - IEEE single. An input with exponent 0 is taken as zero of its sign
       (denormals are zero).
   * - W
     - 1-10-15, bias 511
     - Exponent 0 is zero and exponent 1023 is infinity. No NaN is ever
       stored. The significand has 16 bits.
   * - Q
     - 1-8-15, bias 127
     - Exponent 0 is zero. Exponent 255 with fraction 0 is infinity. There
       are no denormals.

RD(x) rounds x toward minus infinity into the target format and RU(x) toward
plus infinity. An exactly representable value is never changed. Every operation
below is computed exactly and rounded once.

Ray transform
-------------

For each node and axis, with anchor A and scale s = 2^(e-127), the ray is
carried into the frame of the planes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Value
     - Definition
   * - o'lo, o'hi
     - RD_W((o - A) / s) and RU_W((o - A) / s), from the F32 origin o and the
       anchor A, exactly
   * - r'lo, r'hi
     - RD_W(rcp x s) and RU_W(rcp x s). An infinite rcp gives an infinity of
       its sign.

An axis whose origin is infinite or NaN, or whose rcp is NaN, does not cull. All
its entry planes are minus infinity and its exit planes plus infinity.

Plane distances
---------------

For child c and axis a, with planes q_lo and q_hi:

* d_lo = RD_W(q_lo - o'hi) for the lo plane, and d_hi = RU_W(q_hi - o'lo) for
  the hi plane.
* When the sign bit of rcp is clear, the lo plane is the entry plane and the hi
  plane the exit plane. When it is set, the roles swap. The sign bit decides for
  zeros as well.
* An entry plane gives tE = RD_Q(d x rsel), with rsel = r'lo when the sign bit of
  d is clear and r'hi when it is set. An exit plane gives tX = RU_Q(d x rsel),
  with rsel = r'hi when the sign bit of d is clear and r'lo when it is set.

The choice of rsel makes each product the smallest (entry) or largest (exit)
that the interval of r' allows, so the rounding never narrows the slab.

Special values are handled as follows:

* A product 0 x infinity is NaN. An entry NaN becomes minus infinity and an exit
  NaN plus infinity, so that axis does not cull the child.
* Above the largest Q, RD_Q of a positive value gives the largest Q and RU_Q
  gives plus infinity. Negative values are symmetric.
* Below 2^-126, RD_Q of a positive value gives +0 and RU_Q gives 2^-126. For a
  negative value above -2^-126, RD_Q gives -2^-126 and RU_Q gives -0.

Hit and sort key
----------------

tnear = max(tE_x, tE_y, tE_z, RD_Q(tmin)) and tfar = min(tX_x, tX_y, tX_z,
RU_Q(tmax)), where tmax is the running tmax of the ray. A child is hit when it is
not empty and tnear <= tfar. All comparisons on Q treat -0 and +0 as equal. A
NaN tmin or tmax makes no child hit, and tmin and tmax are denormal-as-zero
like every F32 input. The 24-bit Q value of tnear is the sort key of the hit
sort.

Why the transform is wide
-------------------------

Computing each plane as (q - o') x r' keeps an infinite reciprocal exact. A zero
direction component gives rcp = infinity, and a plane away from the origin then
gives a signed infinity, as in F32. The multiply-add form q x (s x rcp) + a would
subtract two infinities for every plane of that axis instead.

The transformed origin, however, can be far larger than any distance. Take a
flat node with anchor 0, all y planes 0 and a y extent exponent of -126 (stored
e = 1), and a ray with origin y = 4 and direction y = -0.5 (rcp y = -2). The
true distance to the plane is 8. In the frame of the node, o'y = 4 / 2^-126 =
2^128 and r'y = -2^-125. With a 1-8-15 transform, o'y is above the largest
1-8-15 value and becomes infinity, d becomes minus infinity, and tE becomes plus
infinity, so the box is culled although the ray hits it. In W the same values
are exact, and tE = tX = RD_Q(-2^128 x -2^-125) = 8, which is the true distance.

W is wide enough for every input. The difference o - A is below 2^130 in
magnitude and s is at least 2^-127, so o' stays below 2^257. A nonzero o - A is
at least 2^-149 in magnitude (both operands are multiples of it) and s is at most
2^128, so a nonzero o' is at least 2^-277. The magnitude of r' lies between
2^-253 and 2^256. W covers 2^-510 to 2^512, so the only infinities
in W come from infinite inputs. The products d x rsel are rounded straight into
Q, whose clamping rules are given above.

Triangle test
=============

The triangle test is FP32 with round to nearest even and fused multiply-add, in
the Moller-Trumbore form. The model and the RTL compute it bit for bit alike.

Arithmetic rules
----------------

* A denormal input is taken as zero of its sign.
* A result whose magnitude, rounded with an unbounded exponent, is below 2^-126
  becomes zero of its sign.
* Overflow gives infinity, and every NaN result is 0x7FC00000.
* fma(a, b, c) rounds a x b + c once. Zero signs follow IEEE 754 in round to
  nearest.
* -(x*y) below is the negated rounded product.

Operation order
---------------

For origin o, direction d and vertices v0, v1, v2, in this order:

1. e1 = v1 - v0, e2 = v2 - v0, s = o - v0, componentwise.
2. p.x = fma(d.y, e2.z, -(d.z*e2.y)), p.y = fma(d.z, e2.x, -(d.x*e2.z)),
   p.z = fma(d.x, e2.y, -(d.y*e2.x)).
3. q.x = fma(s.y, e1.z, -(s.z*e1.y)), q.y = fma(s.z, e1.x, -(s.x*e1.z)),
   q.z = fma(s.x, e1.y, -(s.y*e1.x)).
4. det = fma(e1.z, p.z, fma(e1.y, p.y, e1.x*p.x)) and
   un = fma(s.z, p.z, fma(s.y, p.y, s.x*p.x)).
5. vn = fma(d.z, q.z, fma(d.y, q.y, d.x*q.x)) and
   tn = fma(e2.z, q.z, fma(e2.y, q.y, e2.x*q.x)).
6. inv = 1/det, correctly rounded.
7. t = tn*inv, u = un*inv, v = vn*inv and w = u + v.

The triangle is hit when det is not zero (of either sign), none of det, t, u, v
and w is NaN, and u >= 0, v >= 0, w <= 1.0, t >= tmin and t < tmax, where tmax
is the running tmax. Comparisons treat -0 and +0 as equal. A hit with t equal to
the running tmax does not replace it, so among equal distances the earlier
triangle in traversal order is kept.

Schedule
--------

One triangle takes 10 additions (the nine differences of step 1 and w), 27
multiplies and fused multiply-adds, and one reciprocal. The intersector starts a
triangle every 16 cycles on a fixed schedule over two pipelined FMA units, one
adder and an iterative divider, so several triangles are in flight at once.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Operations per triangle
     - Slots per 16 cycles
     - Use
   * - FMA units (2, pipelined)
     - 27
     - 32
     - 84%
   * - Adder (1)
     - 10
     - 16
     - 63%
   * - Divider (1, iterative)
     - 1
     - 1
     - 100%

The divider must therefore accept a new operand at least every 16 cycles. The
FMA unit also serves the plain multiplies as fma(a, b, -0), which keeps the
product's zero sign. A job is one ray against one primitive block. Jobs run in
order, and the result of a job writes the ray's A and B words back whole. This
is safe because a ray is in exactly one unit at a time.

Two buffer slots hold primitive blocks. A slot is reserved before the block is
requested, so a primitive return always finds its slot and is never held off
(design review R8). The slot is freed as soon as the job's last triangle has read
its vertices, which is about 67 cycles before the job's result is written, so the
next leaf's block can be fetched while the last triangles are still in the
pipeline. The two values that are needed later, the base primitive ID and
whether the job tested any triangle, are kept per slot in flops (design review
S11). The job's ray words and hit stay in their own registers until the result is
taken, and the next job on that slot waits for them as before.

Node cache
==========

The node cache holds 8 KB of node blocks in two ways of 64 sets of 64-byte
blocks. A node index splits into the set, bits [5:0], and the tag, bits
[30:6], and the cache is flushed when NODE_BASE changes, so that a lookup needs
no add before its tag read. Each way has a tag macro and two data macros, the low and high halves of
the block. Valid bits are kept in flops so that a flush clears them in one cycle,
and one LRU bit per set, also in flops, picks the victim. Primitive blocks are
never cached.

Lookup and fill
---------------

A lookup reads both tags and all four data macros of the set at once and selects
the way whose valid tag matches. On a miss the ray waits for a fill. The miss
table has 16 entries, and the entry number is the ID of the node fetch. A miss to
a block that already has an open entry joins it and sends no second request. A
fill writes the tag and both data halves of its victim way and wakes the rays
waiting on the entry, which look up again. Woken rays take priority in the
scheduler. The victim is an invalid way if the set has one, else the LRU way.

Three rules keep a race between a lookup and a fill safe.

* A lookup that read the tags just before a fill of its block and compares while
  the fill is written would miss a block that has just arrived. It is replayed
  instead, and hits when it looks up again. A lookup whose tag read falls in the
  fill's own cycle gives way to the fill and is replayed too.
* A block enters the cache only through the fill of its own miss entry, and a
  second miss to the block joins that entry, so a fill never finds its block
  already in the set and a block is never in both ways.
* A filled way is kept out of the victim choice until its waiters have replayed,
  so a third miss to the same set cannot evict it first. When both ways of the
  set are held this way, the fill writes nothing and its waiters miss and
  request the block again.

The loop chapter gives the cycles of the lookup, the fill and the miss table.

Flush
-----

A flush, started through the FLUSH register, clears every valid bit and marks
every outstanding node fetch stale before it is acknowledged. A stale return
writes nothing into the cache and wakes its waiters, which look up again and, on
a miss, request the block again. Rays accepted after a flush has completed
therefore see only data fetched after it. Without the stale marking, a fetch
issued before the flush would put the old block back into the cache after it
(design review S2).

Memories
========

Every macro is single-ported, one read or one write per cycle, and read data
appear after the clock edge of the read, so a read costs one cycle before its
output is registered. The macros have no write mask.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Use
     - Macro
     - Count
     - Organisation
   * - Ray state
     - fakeram7_64x256
     - 2
     - Address is the ray slot. One macro holds the A words and one the B
       words.
   * - Stacks
     - fakeram_256x128
     - 2
     - Bank is word bit 0 xor slot bit 0 and address is {slot, word bits 2 and
       1}. Each ray has eight words of four entries.
   * - Cache data
     - fakeram7_64x256
     - 4
     - Way 0 low, way 0 high, way 1 low, way 1 high. Address is the set.
   * - Cache tags
     - fakeram7_64x28
     - 2
     - One per way. Address is the set (node index bits 5 to 0), and the word
       holds index bits 30 to 6 as the tag in bits [24:0]. The valid bits are
       in flops.

The kit ships only a blackbox for the fakeram macros, so each of the three macro
kinds has a behavioural model of our own in tb/, with the macro's name and pins.
The ten macros have 1,932 address, data and control inputs between them.

.. include:: loop.rst

Throughput and sizing
=====================

The requirement is one node block every 2 cycles with 24 rays resident and all
lookups hitting, and at most 16 cycles from a pop to the same ray's next pop.

A node block has seven children, and each box tester tests one child per cycle,
so with N testers a node occupies them for ceil(7/N) cycles. The sizing
parameter BOX_TESTERS is N, and we build N = 4.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - N
     - Cycles per node
     - Verdict
   * - 3
     - 3
     - Misses one node every 2 cycles.
   * - 4
     - 2
     - Meets it. Children 0 to 3 are tested in the first cycle and 4 to 6 in
       the second.
   * - 5, 6
     - 2
     - No faster than 4, so the extra testers would serve no function.
   * - 7
     - 1
     - The testers could take a node every cycle, but every node also needs a
       ray A read, a tag and data read and a stack read, and the fills, pushes
       and intake share the same single-port macros. The loop cannot issue a
       node every cycle, so three testers would stand idle.

The first synthesis at N = 4 counted about 171,000 cells against the 50,000
first planned, and the RTL at freeze (9ed8f04) 180,973. The four box testers are
about 42% of that count. Each tester
scales the six plane distances of its child by the ray's reciprocal in every
cycle, a 16 x 16 significand product for each plane, so the four testers carry
24 multipliers, and these are most of their cells. The planned size is
therefore the measured count. N stays at 4 for the reasons above, and nothing is
added or cut to reach a size (design review R9).

At one node every 2 cycles each single-port macro has two access slots per
node, and the node's own reads take one slot on each macro that they use. The
loop chapter assigns the other slots to fills, pushes, leaf pops, intake, the
intersector and the hit output. Node grants are made in even cycles and leaf
grants in odd cycles, so a leaf pop never takes a node's place (design review
S4).

The loop takes 16 cycles from a pop to the same ray's next pop, all of the 16
allowed. Two of them are box-tester stages that a single cycle at 900 MHz could
not hold (see the loop chapter). At one node every 2 cycles, eight visits are
then in flight, so eight ready rays keep the loop full. The requirement's 24 resident
rays leave the others waiting on fills, at the intersector or at the output.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 1.111 ns (900 MHz), 10 ns in scan shift
     - Everything but the register file's APB side
   * - apb_clk
     - 5.0 ns (200 MHz), 10 ns in scan shift
     - The register file's APB side

The two clocks are asynchronous. Setup uncertainty is 33 ps and hold uncertainty
8 ps, at SS and at FF, with 5% OCV on cells and nets and 10% on the SRAMs, whose
views are typical only.

Resets
------

Each domain has its own active-low reset, core_rst_n and apb_rst_n. Each passes
through a reset synchronizer (``rtu_reset_sync``, two flops) and then acts
synchronously, because no ASAP7 scan flop has an asynchronous reset. In
test_mode the synchronizer passes the raw reset through, so that scan controls
it. A third signal, both_rst, is high in core_clk while both synchronized resets
are asserted. It clears only the owed-return record and the fetch-return beat
phase.

A core reset alone drops every resident ray without a result, invalidates the
cache, and clears the miss table, the stack pointers, the primitive buffer and
the hit queue. ray_in_ready, hit_out_valid, fetch_req_valid and fetch_rsp_ready
are low while it is asserted. The L1 still answers every request that it had
accepted, so the record of owed returns (one bit for each of the 128 IDs) and
the return port's beat phase survive the reset. A return whose ID was owed from
before the reset is accepted and dropped, and that ID is not issued again until
its stale return has been dropped (design review R2). After the reset the core
asks the register file to replay NODE_BASE and PRIM_BASE and takes no ray until
both have arrived.

An APB reset alone returns the registers to their reset values and drops a
write in flight. The core keeps the values it already took and runs on.

Both resets together clear the owed-return record as well. They are allowed only
while the L1 is also reset, because an L1 that keeps running would still send
returns for the forgotten IDs, and an old return would then reach a new ray
(design review S3). A shader core that resets the block alone asserts the two
resets one at a time.

Crossings
---------

The register file crosses NODE_BASE, PRIM_BASE, the flush request and the
error clear into core_clk by a four-phase request and acknowledge. The core
takes the held data only on a rising edge of its synchronized request, and the
held data have no reset, so a reset on either side can never be taken as a
write (design review R3). The error bits are sticky in core_clk and each is
synchronized into apb_clk for reading. Every synchronizer is an ``rtu_sync``,
whose first stage is named ``meta``. Each crossing path is bounded by a
set_max_delay of one core_clk period, with the hold check removed, and the reset
inputs are bounded in the same way.

Modes
-----

The timing modes are ``func`` and ``shift``. In ``shift``, scan_en and
test_mode are 1, both clocks run at 100 MHz and the eight scan chains shift.
Capture runs at functional timing. Every flop is a scan flop except the first
stages of the synchronizers. A chain keeps to one clock domain, or crosses it
through a lockup latch. The chains are stitched in layout, and scan_out is tied
low in the RTL.

Clock gates are ICGx1 cells behind ``rtu_clock_gate``, on every pipeline stage,
buffer and ray-table group that has an enable. Their test enable is driven from
scan_en, so every gated flop is clocked during shift.

Floorplan
=========

The outline is L-shaped. Its bounding rectangle is W wide and H = W/2 high, and
its upper-right quarter (x > W/2, y > H/2) is removed for the load-store unit
and the L1. What remains is an H x H square on the left and an H x H/2 leg under
the notch. The notch edges are the square's right edge above y = H/2 and the
leg's top edge, and they meet at the inside corner.

Area
----

The first estimate, 60,000 cells at about 0.12 um2 plus the macros at 52%
utilization, gave H = 158 um and W = 316 um. The first synthesis is far larger
(see Throughput and sizing), so the outline is sized from the measured area of
the synthesized netlist of the RTL at freeze (9ed8f04), with ``make outline``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - Standard cells as synthesized (180,973 cells)
     - 21,583
   * - Scan swap, 22,241 DFFHQNx1 to SDFHx1
     - +1,621
   * - Taps and end caps, estimated at 7,200 (one every 50 um of row, and both
       ends); the estimate is high, r14a placed 6,296 at a slightly smaller
       outline
     - +210
   * - Six fakeram7_64x256 (33.25 x 46.8 um), two fakeram_256x128 (16.72 x
       84 um) and two fakeram7_64x28 (14.63 x 6 um)
     - 12,321
   * - Total
     - 35,733

At 52% the core must hold 35,733 / 0.52 = 68,718 um2. The core is the L inset
by m = 1.08 um (four rows) on every side, so its area is
(W - 2m)(H - 2m) - WH/4, which is 3W^2/8 - 3mW + 4m^2 with H = W/2. That gives
W = 432.40 um. Both halves of the height are kept to whole pairs of rows,
rounded up, so the outline is W = 436.32 um and H = 218.16 um, with the notch
above y = 109.08 um and right of x = 218.16 um. The bounding box is 95,188 um2
and the L-shaped core 69,982 um2, which the synthesized total fills to 51.1%.
Repair and clock buffers come on top. Utilization
counts cells, taps and macros over the L-shaped core, and it is computed by our
own script, because the sign-off figure uses the bounding box.

The first outline, W = 408.24 um, was derived before the flop inverters were
known to stay (SDFH gives QN = !D with scan_en low, exactly as DFFHQN does), and
the first full synthesis filled it to 52.6%. The RTL of 7ebcdab gave
W = 427.68 um, at which placed setup read -45 ps (r14a) against -111 ps at the
first outline (r11). The two runs also differ in a few RTL changes and in thread
count, so not all of that is the outline's. The last timing changes before
freeze added about 6,000 cells, mostly in the box testers' multipliers.

Macros
------

The kit's macro pins all lie on M4 along one long edge (the left edge in R0),
and M1 to M4 are blocked over the whole macro. The macros are therefore placed
only in R0 and MY, never turned by 90 degrees, so that their pins stay on M4
tracks and face the logic that uses them. Two macros stand as a facing pair with
their pins toward each other across a channel of at least 10 um. The stack pair
is then 43.4 x 84 um, and a pair of cache data macros 82.5 x 46.8 um with its
16 um channel. At the first estimate the leg was only 79 um tall, too low for
two rows of 64x256 macros or for the 84 um stack macros (design review R6). The
single row below was planned for that, and it is kept at the sized outline,
whose leg is 102 um tall.

The stack and cache data macros stand in one row along the bottom edge, flush
with it, so that no sliver of rows is left under them and the node-visit loop
lies along one strip. From the left, with 4 um between pairs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - x (um)
     - Bottom row
   * - 0 to 31
     - Bottom-edge pins (APB, clocks, resets, test) and the register file
   * - 31 to 74.5
     - The stack pair, with the pop and push logic at the top of its channel
   * - 78.5 to 161
     - Cache data pair of the low halves of both ways, with that half's way
       select in its channel
   * - 165 to 247.5
     - Cache data pair of the high halves, under the inside corner
   * - 247.5 to 436.3
     - Triangle intersector and its block buffer, in the leg under the notch
       edge

The loop's strip (ray transform, box testers and hit sort) lies above the cache
pairs and around the inside corner, with the tag pair over the mouth of the low
halves' channel. The ray-state pair stands flush with the top edge above the
stack pair (y from about 170 to 217) with its channel opening down towards the
strip, because ray A is read at the pop and needed only at the ray transform.
The scheduler and the miss table are in the centre of the square, and intake
and the hit queue lie along the left edge behind the ray ports. The row ends at
x = 247.5 um, which leaves about 190 um of the leg to the intersector and the
logic that spreads there.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Side
   * - Ray input, hit output
     - Left edge
   * - Fetch request
     - Vertical notch edge
   * - Fetch return
     - Leg's top edge over the cache and the intersector, and the vertical
       notch edge near the inside corner
   * - APB, clocks, resets, test
     - Bottom edge, left of the macro row

If the die cannot be a polygon, the notch carries a hard placement blockage and
routing obstructions on every layer.

Power grid
==========

The block is fed at points on its M9 straps that stand for the shader core's
bumps. From there the current spreads through the M8 and M9 mesh, and each
level below it, M7 to the rails and the SRAM pins, carries the current of a
smaller area. The grid is built by ``flow/pdn.tcl``. The feed points that sign-off uses for the
static drop are generated from that grid by ``scripts/power_sources.tcl`` into
``signoff/power_sources.toml``.

Current
-------

Sign-off judges the drop at the typical corner, 0.7 V, with the power of the
bench's workload. On r35 that power is 102.5 mW, so each rail carries
146 mA. The cells draw 51.5 mW. The SRAMs draw 51.0 mW, because sign-off adds
the figures of the limits (3 mW for a 64x256 or 256x128 macro, 0.5 mW for a
64x28) to the 2.6 mW that the kit's views already give each macro at the
workload.

.. list-table:: Current per rail at 0.7 V (r35 sign-off power)
   :header-rows: 1

   * - Load
     - Power
     - Current
     - Area
     - Density
   * - Cells
     - 51.5 mW
     - 73.6 mA
     - about 57,700 um2
     - 1.3 uA/um2
   * - 64x256 or 256x128 SRAM, each
     - 5.6 to 5.7 mW
     - 7.9 to 8.1 mA
     - 1,400 to 1,560 um2
     - 5.2 to 5.8 uA/um2
   * - 64x28 tag SRAM, each
     - 3.06 mW
     - 4.37 mA
     - 88 um2
     - 50 uA/um2
   * - Block
     - 102.5 mW
     - 146 mA
     - 69,982 um2
     - 2.1 uA/um2

The tag SRAM draws forty times the current density of the logic. The drop
analysis also draws each macro's current at the middle of every M4 supply
pin, and those pins are 96 nm wide strips across the whole macro (5.1 ohm per
um). The current of a macro therefore enters the grid in a short column at its
centre, and the path from there to the mesh decides its drop.

Feed points
-----------

The shader core's bumps are modelled as one feed point per rail every 43.2 um
in both directions, VDD at (21.6, 21.6) um plus multiples of 43.2 um and VSS
at (32.4, 43.2) um plus multiples, each on the M9 strap of its net nearest to
the site. That gives 40 VDD and 35 VSS points on the L-shaped outline. A feed
point supplies about 1,870 um2, 3.7 mA on average and up to 7 mA beside the
SRAM rows.

The table is generated from the grid (``make power-sources``), so it was
generated again for the new grid. In r35's grid a VDD and a VSS M9 strap stood
2 um apart centre to centre, too close for two 1.6 um straps under the deck's
1 um spacing, and the straps had to move. The generator gives 40 and 35 points
on r35's grid as well. The table that r35's sign-off used had 33 and 28
(no VDD column at x = 410.4 um and no VSS row at y = 216.0 um), so it had not
been generated from that grid. Both extra sets lie far from the cache SRAMs.

Drop budget
-----------

The requirements allow 3% of 0.7 V, 21 mV per rail, from the bumps to the
cells. The shader core's own grid adds its drop to the block's, so it keeps 1%
(7 mV) and the block takes 2% (14 mV) from its M9 feed points, which is the
limit that sign-off applies.

.. list-table:: Drop budget per rail
   :header-rows: 1

   * - Part of the path
     - Budget
     - Derived value
   * - Feed point into the M8 and M9 mesh, spreading to the area it feeds
     - 6 mV
     - 3.9 mV
   * - M7 to M8, with V6 and V7
     - 2 mV
     - 0.4 mV
   * - Cells: M6, V5, M5, the via stack to M2, the M1 and M2 rails
     - 2 mV
     - 0.5 mV
   * - SRAM connection: M4 pin, V4, the macro's M5, M6 and M7 straps
     - 4 mV
     - 6 mV at the tag SRAMs, 3 mV at the others
   * - Shader core grid, above the feed points
     - 7 mV
     - not part of the block

Top mesh
~~~~~~~~

A feed point spreads its current into the mesh radially, so its drop is about
I / (2 pi) x Rs x (ln(b / a) - 1/2), with Rs the sheet resistance of the mesh,
b = 24 um the radius of the area it feeds and a = 1 um the radius of the feed
point itself. For 7 mA and 6 mV that needs Rs below 2.0 ohm per square.
M8 and M9 have 0.40 ohm per square in the sign-off rules, and a strap may be
at most 2 um wide, with 1 um to a neighbour of that width. Straps of 2 um at
7.2 um per net cover 28% of each layer for each rail, so each layer gives
1.44 ohm per square in its own direction, and with M7 and M6 in parallel the
mesh has about 1.26 ohm per square. The feed point then drops 3.9 mV. The
grid that r35 used had straps of 1.6 um at 21.6 um (5.4 ohm per square per
layer), and its feed points lay 7 um from the nearest M8 strap.

The straps are placed so that each feed point lies on the centre of an M9
strap of its net and 1.8 um from an M8 strap of its net. VDD's M9 straps sit
at multiples of 7.2 um and VSS's 3.6 um further. M8 alternates VDD and VSS
every 3.6 um. VDD and VSS straps on both layers are 1.6 um apart, which also
clears the 1 um spacing rule that the old pairs, 0.4 um apart, broke (10
M8.S.8 and 20 M9.S.8 errors in r35's drc, one for each pair).

Cells
~~~~~

The rails and the M5, M6 and M7 straps over the logic keep the widths and
pitches of the platform's grid, because their drop is small and M2 to M4 are
the congested layers. With 1.3 uA/um2, an M5 strap (0.12 um at 5.4 um) fed
from M6 every 5.4 um drops 0.1 mV, each V5 array of two cuts 0.2 mV, the M6
strap between M7 straps 0.13 mV and the via stack down to the rails, fed
every 5.4 um along a rail pair 0.54 um apart, 0.07 mV. M7 (0.544 um at
10.8 um) now reaches an M8 strap of its net within 3.6 um and drops 0.3 mV.

SRAMs
~~~~~

Each SRAM master has its own grid, laid out from the centre of the macro. A
VDD and VSS pair straddles the centre on M5 (0.216 um straps, 0.54 um between
centres, 2.16 um per net), on M6 (0.288 um, 2.16 um per net) and on M7
(0.544 um, 4.32 um per net). The M7 straps land on the M8 mesh, which over
the tag SRAMs puts a VDD strap 0.9 um from the macro's centre. The core's M5 to
M7 straps stop at the macro's edge.

For the tag SRAM, the nearest V4 is 0.27 um from the middle of each of the
eight pins instead of 2.1 to 3.3 um. The M4 run and V4 then drop about 2 mV,
the nine V5 arrays of four cuts about 2 mV, and V6 and M7 up to M8 about
2 mV, 6 mV in all against 20 mV in r35's grid. The 64x256 and 256x128 macros
spread their current over 61 and 110 pins and drop about 3 mV.

Signal tracks
~~~~~~~~~~~~~

The grid takes no more of M2 to M7 over the logic than before. Over the SRAMs
it takes 20% of M5, 27% of M6 and 25% of M7, where the core grid took 4%, 11%
and 10%. M8 and M9 carry no signals.

What the r35 grid did at the tag SRAM
-------------------------------------

Sign-off read 4.35% (30.4 mV) on VDD and 4.04% (28.3 mV) on VSS on r35, both
at the way-0 tag SRAM (u_cache/g_way[0].u_tag.u_macro). r36b read the same.
Following the largest currents in sign-off's VDD current report from the
middle of a pin up to M8 gives this path.

.. list-table:: VDD path at the way-0 tag SRAM, r35 (sign-off's part-4 ir report)
   :header-rows: 1

   * - Step
     - Current
     - Drop
   * - M4 pin, from its middle to the M5 strap 2.1 um away
     - 0.37 mA
     - 4.0 mV
   * - V4, two cuts
     - 0.37 mA
     - 2.2 mV
   * - V5, two cuts, where the macro's M5 strap meets the one M6 strap over the macro
     - 1.17 mA
     - 6.9 mV
   * - M6, 2.2 um to the next M7 strap
     - 1.13 mA
     - 3.4 mV
   * - V6 and M7, 4.9 um down to M8
     - 0.97 mA
     - 3.3 mV
   * - M8 and M9 from the feed points (the rest)
     -
     - 10.6 mV

So two thirds of the drop lay between the SRAM's pins and M8, where all of
the tag SRAM's 4.4 mA passed through two V5 arrays of two cuts each, and one
third in the top mesh. VSS followed the same pattern.

Results
-------

The flow's own analysis (``analyze_power_grid``) was run on r35's routed
database, first with r35's grid and then with the new grid built in its place
by the commands of ``flow/pdn.tcl``, so that both carry the same cells. Every
instance got the power that sign-off computed from the workload
(``power/instances.tsv`` of r35's fourth sign-off part) plus the SRAM figures
of the limits, 102.5 mW in all, and the net was fed at the points of the
feed-point table. Resistances were the flow's (``setRC.tcl`` and the flow's
8.4e-3 and 8.9e-3 kohm/um for M8 and M9, which give 0.336 and 0.356 ohm per
square), set on the technology layers. The same analysis with the SS Liberty
loaded and ``-corner slow`` gave a meaningless 204% on r35's grid whatever the
resistances and feed points, so the figures below come from sessions without
Liberty, as sign-off runs it.

.. list-table:: Static drop at 0.7 V, 102.5 mW
   :header-rows: 1

   * - Grid
     - Analysis
     - Feed points (VDD, VSS)
     - VDD
     - VSS
     - Worst node
   * - r35
     - sign-off ``ir``
     - 33, 28
     - 4.35% (30.4 mV)
     - 4.04% (28.3 mV)
     - way-0 tag SRAM (107.455, 55.008)
   * - r35
     - flow, flow resistances
     - 33, 28
     - 4.12% (28.8 mV)
     - 3.85% (26.9 mV)
     - way-0 tag SRAM (107.455, 55.008)
   * - new
     - flow, flow resistances
     - 40, 35
     - 1.58% (11.0 mV)
     - 1.15% (8.1 mV)
     - way-1 tag SRAM (132.085, 55.008)
   * - new
     - flow, sign-off's resistances (M8 and M9 at 0.401 ohm per square)
     - 40, 35
     - 1.72% (12.1 mV)
     - 1.24% (8.7 mV)
     - way-1 tag SRAM (132.085, 55.008)

On r35's grid the flow reads 1.6 mV under sign-off on VDD and 1.4 mV on VSS,
about what sign-off's higher M8 and M9 resistance (0.401 against 0.336 and
0.356 ohm per square) accounts for on the 10.6 mV that the mesh carried. With
sign-off's resistances the new grid reads 1.1 mV more on VDD. The tag SRAMs
stay the worst nodes with the new grid, now with 11.0 mV. Following the
largest currents from the middle of a pin of the way-1 tag SRAM up to M8 gives
0.6 mV in the M4 pin, 2.0 mV in V4, 0.4 mV in M5, 2.7 mV in V5 and 1.1 mV in
V6, 6.8 mV in all, so about 4.2 mV lies in the mesh above. The next worst
cells sit 2.4 mV better, at (156.5, 53.7) um beside the cache.

The grid was also built by ``flow/pdn.tcl`` itself on r35's pins database. No supply pin was left unconnected,
``check_power_grid`` passed on both nets, and no supply shape reaches into the
notch. The cut arrays keep the deck's spacing (V4 and V5 34 nm against 33,
V6 48 nm against 45, V7 46 nm against 45, V8 74 nm against 57). Running
``scripts/power_sources.tcl`` on that database gives exactly the committed
feed-point table.

What was not run: sign-off's ``ir`` check on a database with the new grid
(it needs a routed design and a fresh workload power), the router's checker
and the DRC deck on the new grid, and placement or routing with it. The
drops above rest on the limits' SRAM figures and on the kit's SRAM views, so
they are estimates.

Clock tree
----------

core_clk enters at the bottom edge left of the macro row, beside the register
file. The tree is built on M5 to M7 with low-Vt buffers (``flow/tree.tcl``), in
five steps.

1. The tree builder makes an H-tree for the ungated registers and one for the
   clock gates, each rooted at the pin, with its own sink clustering off: it
   scales the cluster diameter by the smaller side of the sinks' box, so a
   branch whose registers lie in a long strip got clusters as long as the
   strip (r35: 18 registers over 141.6 um behind a box tester's front gate).
2. Each gate's own tree starts with a buffer beside the gate, so that the
   ICGx1 drives a stub and the strong buffer the long wire.
3. A trunk of BUFx24 repeaters every 75 um runs from the pin up the left edge
   and then across at the registers' centroid height, off the macro row, to
   the centroid. Both trees start at its end, so their common path reaches the
   middle of the block and the derates on it cancel in the timing of any
   register pair. The builder's own delay buffers at the root move with them,
   which keeps the builder's balance between the two trees.
4. Every leaf is cut by halves along its longer side until its sinks lie
   within 40 um (half perimeter) and number at most 20 (clock gates: 50 um and
   10), each part with a buffer at its centre; clock wires longer than 80 um
   get repeaters.
5. Clock slew is driven to a target at the slow corner. Sign-off's limit is
   60 ps at TT, and a clock pin's slew at SS was at least 1.06 times its slew
   at TT in r35's tree, so a target of 50 ps at SS leaves about 47 ps at TT,
   13 ps of margin for the routed wires against the placement estimate. A
   driver over the target takes the next buffer size; one that is already the
   largest, or a clock gate, has its sinks split.

On r42's placement the builder's leaves reached 148.9 um and 254 of them were
cut (435 buffers); two slew rounds took the worst clock pin at SS from 79.4 to
49.9 ps. At TT, with wires estimated from placement, the worst register or gate
clock pin reads 48.0 ps and none is over 60 ps, against 133.2 ps and 103 pins
with the tree of r30 to r39 on the same placement (``make clock-slew``). The
register arrivals at SS run from 577.8 to 714.9 ps (mean 626.5 ps), and at TT
from 439.8 to 546.1 ps, against 341.7 to 496.8 ps with the old tree: the trunk
and the cut leaves add about 100 ps of insertion, most of it on the common
path, and the spread falls from 155 to 106 ps at TT. The cts stage then
balances the gated branches to the register mean (below); after it the
register arrivals run from 556.4 to 695.2 ps at SS (mean 628.2 ps, 138.8 ps
of spread) and from 427.8 to 534.9 ps at TT (r42), which are the block's
insertion and skew figures until a routed database gives them.

The SRAM clock pins are kept off the tree builder, which would otherwise give
the ten macros a tree of their own that is not balanced to the registers. Once
the register tree stands, each macro gets a tap buffer beside its clock pin,
fed from a buffer of the ungated core_clk tree (never behind a clock gate). The
source is chosen so that the macro is clocked 60 ps ahead of the registers'
mean arrival at the slow corner, which is about 35 ps at the fast corner. That
covers most of the macros' 50 ps hold time, so that their 1,932 inputs do not
each need hold buffers (design review R12), and gives the 218 ps read access
the same time back. A tree buffer alone lands only where the tree happens to
have one (r35: 38.7 to 107.7 ps ahead), so each tap is a BUFx12f beside an
early enough source, within 90 um of the pin, and whole BUFx2 delay buffers
(about 22 ps each) make up the rest. Up to six passes correct each macro by the
arrival measured at its pin until it is within 5 ps of the target, and each
macro keeps the best choice that a pass found. The price is on the paths into the macros, which lose the advance
from their setup budget.

Scan chains
-----------

The scan swap after global placement replaces every flop except the first
stages of the synchronizers by the SDFH of its size and flavour. Eight chains
are then stitched by placement, as equal runs of a serpentine over the core, so
their lengths differ by one flop. Once the clock tree stands, the chains are
taken apart and stitched again in the same way but grouped by clock leaf, so
that neighbours on a chain share a leaf and their links need no hold buffer. The 188 apb_clk flops come first on chain 0,
and a lockup latch (DLLx1) clocked by the last apb_clk flop's clock passes the
chain on to core_clk. SDFH has only an inverted output, so a chain inverts at
every flop, and the shift simulation allows for each chain's parity.

Leakage recovery
================

The block closes timing with cells of all three threshold flavours, and the
product budget then allows at most 28% SLVT and at least 30% RVT of the logic
cells. Leakage recovery is an ECO on the closed design (``make leakage``,
``flow/leakage.tcl``). It moves cells to their higher-threshold twin wherever
the slack of every path through the cell allows it, SLVT to LVT to RVT. The
twins share footprint and pins (``NAND2xp5_ASAP7_75t_SL`` becomes
``NAND2xp5_ASAP7_75t_L``), so no cell moves and no wire changes, and the GDS
is streamed again from the new DEF. The sign-off configuration of this level
holds everything but the cell flavours frozen against the closed database.

Every cell that drives a clock keeps its flavour, and so do the clock gates,
the lockup latch and the hold delay cells. Registers may move. A register's
clock pin load moves its leaf buffer's delay by a fraction of a picosecond,
which the checks after each round allow for.

What is timed
-------------

Setup is timed at SS and hold at FF, in func and in shift mode, on the
parasitics that sign-off extracted from the closed design (read per corner).
When no sign-off run has extracted them since the final stage, the flow's own
extraction of the final database is used instead; on r35 the two gave the
same worst slack to 0.01 ps. The rounds run in func mode. A second session
applies the result to the closed database again in shift mode and undoes any
swap that shift mode does not allow.

.. list-table:: Margins and limits
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - Setup margin at SS
     - 10 ps
     - about 1% of the period, for the step estimate's error
   * - Hold margin at FF
     - 8 ps
     - as the post-route ECO stage
   * - Output slew of a moved cell at SS
     - 288 ps
     - 10% under the kit's 320 ps, and no new slew violation anywhere
   * - Loss allowed at an endpoint already under its margin
     - 0.5 ps
     - register clock loads and incremental timing move such endpoints by up
       to 0.2 ps without any swap on their paths

Delay of a step
---------------

A step slows a cell by the ratio of its twin's delay to its own. Over the
kit's combinational cells at SS, at the middle of the delay tables, the
median ratios are 1.21 (LVT over SLVT), 1.29 (RVT over LVT) and 1.57 (RVT over
SLVT), with maxima of 1.27, 1.33 and about 1.6. The recovery takes 0.30, 0.38
and 0.65 as the increase per step, which leaves room for the slower output
slew of the moved cell.

Slack that a step needs
-----------------------

Take a path with data delay D and slack S at SS. If every cell on it takes
a step of ratio r, the path slows by at most r x D, so the step is safe
whatever else moves when r x D is at most S less the margin m. On a core_clk
path D is at most the period T less S, which gives the slack above which a
cell may step without looking at its paths:

.. math::

   S \ge \frac{m + r\,T}{1 + r}

With T = 1,111 ps and m = 10 ps this is 264 ps for SLVT to LVT, 313 ps for LVT
to RVT and 444 ps for SLVT to RVT.

Below that slack a path has less room than its cells could take, and the
recovery shares it out. Each endpoint's worst path under 444 ps, tightest
first, gives S less m to the cells on it, SLVT cells first as they leak most.
A cell takes its step when r times its own delay on that path fits what is
left of the budget. Once refused it stays refused for that round, and every
looser path counts the steps that tighter ones gave. After each round the
design is timed again, and a swap on the worst path of an endpoint that the
round pushed under its margin (or on the nets of that path, or on the
capturing register's clock leaf) is undone, as is one on the net of a new
slew violation.

Expected saving
---------------

Leakage at TT comes mostly from the SRAMs and from the SLVT cells. On r36b,
sign-off's power check (TT, the workload's activity) gave 1.586 mW in all, of
which:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Leakage (mW)
     - Per cell (nW)
   * - SRAM macros
     - 10
     - 1.289
     - 128,900
   * - SLVT cells
     - 20,755
     - 0.235
     - 11.3
   * - LVT cells
     - 25,982
     - 0.043
     - 1.65
   * - RVT cells
     - 161,701
     - 0.020
     - 0.12

The macros' share cannot be recovered, and even with every logic cell in RVT
the total would only fall by about 0.27 mW (17%).

The slack available decides how much of that is reachable. We took the worst
slack through every SLVT and LVT cell of r36b at SS in func mode (44,081
cells, 2,656 more drive a clock):

.. list-table:: Cells by worst setup slack at SS, r36b
   :header-rows: 1

   * - Slack (ps)
     - SLVT
     - LVT
   * - 10 to 50
     - 3,424
     - 1,775
   * - 50 to 100
     - 7,651
     - 5,409
   * - 100 to 150
     - 4,349
     - 4,415
   * - 150 to 264
     - 4,965
     - 5,259
   * - 264 to 313
     - 204
     - 1,617
   * - 313 to 444
     - 35
     - 1,890
   * - over 444
     - 0
     - 3,088

Almost every SLVT cell sits on a path with less than 264 ps, because the flow
chose SLVT where setup was tight. For the saving of each step we take the
twin cells' own TT leakage from the kit's Liberty files (the mean over their
states), which puts these 20,628 SLVT cells at 0.144 mW and the 23,453 LVT
cells at 0.018 mW. The slack-only rule then reaches 239 SLVT and 4,977 LVT
cells, for 0.005 mW. With path budgets, a path of slack S whose delay were all
SLVT cells can take the step to LVT on a fraction (S - m) / (0.30 (T - S)) of
its delay. Summed over the SLVT cells at their own slack, that is 6,767 more
steps and 0.041 mW, so the expected saving is 0.046 mW, 3% of the total.
Paths that also hold RVT cells leave more room to the SLVT ones, so this is a
floor rather than a forecast.

The sign-off goal of the leakage level is the closed design's TT leakage less
0.046 mW. Until the design closes, r36b stands in for it, which gives 1.54 mW
against its 1.586 mW. The goal must be derived again from the closed design's
own slack in the same way.

The Vt mix targets are met before recovery on r36b (SLVT 10.0%, RVT 77.6%),
and recovery only moves cells towards RVT, so they stay met.

Verification
============

The reference model in model/ defines every result. It is bit-exact in the box
test and the triangle test and counts node and primitive visits per ray. Its
property test checks the conservative rule of the box test against an exact
real-number slab test, including zero direction components, origins on planes,
extreme extent exponents and the flat node of Why the transform is wide. The
model also generates the test scenes in tests/cases/ and the unit-test vectors.

Each unit has its own tests in tests/unit/, run against model vectors. The
self-checking top-level testbench is written from this specification, not from
the RTL. It drives the ports with an L1 model that answers every accepted request
exactly once after a random delay and in any order between IDs, checks every
result by tag against the model, and checks that every ray completes exactly
once. It also checks that no fetch ID is requested twice while owed and that
fetch_rsp_valid is never held off by fetch_rsp_ready (zero cycles expected),
and that at most 65 rays are taken and not yet answered in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it exercises
   * - workload
     - 24 rays resident on cache hits with few leaves. Prints
       node_interval_cycles and gives the activity for power.
   * - visit
     - Single rays through a three-level tree on a warm cache. Prints
       node_visit_cycles.
   * - misses
     - A scene larger than the cache, random L1 delays and return order,
       back-pressure on every port, leaves, triangle hits and merged blocks
   * - stress
     - Deep stacks and overflow, axis-parallel and degenerate rays, base
       index and root with bit 31 set, malformed primitive blocks
   * - r1
     - Stack pointer at lane offsets 1, 2 and 3 with multi-hit nodes
   * - flat
     - The flat node of Why the transform is wide
   * - core_reset
     - core_rst_n alone in mid-traffic with a node return and a primitive
       return held across it, then new rays, one offered in the first cycle
       after the reset
   * - apb_reset
     - apb_rst_n alone after odd and even numbers of writes and in
       mid-handshake, with an APB write in the first cycle after it
   * - flush
     - A flush during traffic with node fetches outstanding and the memory
       changed before it
   * - apb
     - Register map, reset values, unmapped addresses, error bits and their
       clear
   * - race
     - Lookups one cycle before and in the same cycle as a fill of their
       block, and three misses to one set. Then the slot picks: every slot
       full of finished rays behind a slow hit output, where no ray may be
       passed by more than 64 later results; 80 rays offered with
       hit_out_ready low, of which exactly 65 are taken; and rays that each
       miss on a block of their own behind a slow fetch port, where at most 32
       node requests may go out between a ray's intake and its result
   * - boxes
     - Rays built in the bench to touch one child box exactly at an edge or a
       corner, some with an infinite reciprocal or with tmin or tmax at the
       touch, which the outward-rounded box test must hit

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Measured in
   * - node_interval_cycles
     - at most 2
     - workload, over the window with 24 rays resident
   * - node_visit_cycles
     - at most 16
     - visit, from latency differences between rays of different depth

The workload run measures node_interval_cycles from the intake of the first
ray of pass 2 to that of the first ray of pass 4, when every lookup hits and 24
rays are resident in most cycles. The ports do not show a node visit, so the
testbench counts the visits made in this window from the model's visits of
each ray. It takes the visits of the rays taken in during the window, adds the
visits still owed at its start by the rays resident then and subtracts those
still owed at its end. A resident ray is taken to owe the share of its visits
that matches the share of its time in the block, from intake to result, left
after that cycle. Each end is therefore an estimate, and the two together are
within about one visit of the node grants made, or 0.0006 on the figure. Until
this correction the window counted only the visits of the rays taken in during
it, which missed the grants made by four visits and read 2.003 where every
second cycle carried a grant.

Leaf work parks rays at the intersector at one triangle every 16 cycles, so the
workload scene has rays that reach few leaves. Sign-off runs every bench run on
the RTL and on the netlists, and holds the benches to mutant detection (26 of 30
mutants over all modules and 14 of 20 in control logic) and, from RTL freeze on,
to 90% line and branch coverage. Our own scripts add a scan shift simulation
through every chain and a short four-state simulation (Icarus) in which no
control output is unknown after reset.
