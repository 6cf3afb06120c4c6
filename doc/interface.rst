================================
Paju-RTU interface specification
================================

Paju-RTU meets the shader core at four valid/ready interfaces in core_clk, an
APB3 slave in apb_clk, and its clock, reset and test pins. Every port is
registered at the boundary, so an input goes straight into a flop and an output
comes straight from one, and no output depends on an input in the same cycle.
The formats of the data carried (ray record, node and primitive blocks, status
codes) are given in the specification.

Interfaces
==========

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - Interface
     - Clock
     - Side
     - External delay
   * - Ray input
     - core_clk
     - Left edge
     - 40% of the period
   * - Hit output
     - core_clk
     - Left edge
     - 40% of the period
   * - Fetch request
     - core_clk
     - Vertical notch edge
     - 45% of the period
   * - Fetch return
     - core_clk
     - Leg's top edge, and the vertical notch edge near the inside corner
     - 45% of the period
   * - APB3
     - apb_clk
     - Bottom edge
     - 50% of the period
   * - Clocks and resets
     -
     - Bottom edge
     -
   * - Test
     - core_clk
     - Bottom edge
     - 40% of the period

The external delay is the part of the period used outside the block, at inputs
and outputs alike, and the block has the rest. It counts from the mean clock
arrival at the port registers, with a BUFx4_ASAP7_75t_R driving each input and a
10 fF load on each output. In scan shift every port has 40% of the 10 ns period.

Handshake
---------

Every core_clk interface uses valid and ready. A transfer takes place at a
rising edge where both are high. Once valid is high, it stays high with stable
data until the transfer. Ready may rise and fall at any time, and the block
never waits for valid before raising ready. The only exception is a core reset,
which drops the block's own valid outputs without a transfer (see Reset
behaviour).

No latency is guaranteed at any port. The throughput and pop-to-pop figures of
the specification are measured at the ports, and a testbench should bound each
ray by a watchdog only.

Ray input
=========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ray_in_valid
     - in
     - 1
     - A ray is offered
   * - ray_in_ready
     - out
     - 1
     - The block takes a ray
   * - ray_in_origin
     - in
     - 96
     - Origin {z, y, x}, F32, x in [31:0]
   * - ray_in_dir
     - in
     - 96
     - Direction {z, y, x}, F32
   * - ray_in_rcp
     - in
     - 96
     - Reciprocal direction {z, y, x}, F32
   * - ray_in_tmin
     - in
     - 32
     - Smallest distance of a hit, F32
   * - ray_in_tmax
     - in
     - 32
     - Distance that a hit must be below, F32
   * - ray_in_root
     - in
     - 32
     - Root node block index, bit 31 clear
   * - ray_in_tag
     - in
     - 32
     - Returned with the ray's result

The 416 data bits are taken as they are. The box test uses the origin and the
reciprocal, and the triangle test the origin and the direction, so the block
never checks one against the other. The tag is opaque. Tags need not be unique,
but results are told apart only by their tags.

ray_in_ready is high when a ray slot is free, the core is out of reset, the core
holds NODE_BASE and PRIM_BASE, and the ray taken before it has been written into
its slot. A slot counts as free only when no ray holds or is claiming it, so
ray_in_ready is low once the last free slot has been claimed. At most 65 rays
are taken and not yet answered (64 in the slots and one in the hit output
register). A ray whose root has bit 31 set is accepted like any other and
returns FORMAT without a fetch.

Hit output
==========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - hit_out_valid
     - out
     - 1
     - A result is offered
   * - hit_out_ready
     - in
     - 1
     - The shader core takes the result
   * - hit_out_tag
     - out
     - 32
     - The ray's tag
   * - hit_out_status
     - out
     - 8
     - Status code 0 to 3, bits [7:2] zero
   * - hit_out_t
     - out
     - 32
     - Running tmax, F32
   * - hit_out_prim_id
     - out
     - 32
     - Primitive ID of the nearest hit, 0xFFFFFFFF if none
   * - hit_out_u
     - out
     - 32
     - Barycentric u of the nearest hit, F32, 0 if none
   * - hit_out_v
     - out
     - 32
     - Barycentric v of the nearest hit, F32, 0 if none

Each accepted ray gives exactly one result. Results are identified by their tags
and do not leave in the order of intake. The next result is taken from the
finished rays circularly by slot, starting from the slot after the one whose
result was read last, so a finished ray waits for at most 63 other results.
Back-pressure on hit_out_ready holds finished rays in their slots, and when
every slot holds a finished ray, ray_in_ready stays low. It never holds off
fetch returns.

Fetch request
=============

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - fetch_req_valid
     - out
     - 1
     - A block is requested
   * - fetch_req_ready
     - in
     - 1
     - The L1 takes the request
   * - fetch_req_addr
     - out
     - 32
     - Block address in 64-byte units
   * - fetch_req_id
     - out
     - 7
     - Request ID, repeated by the return

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - fetch_req_id[6]
     - fetch_req_id[5:0]
     - Request
   * - 0
     - Miss-table entry, 0 to 15
     - Node block of 64 bytes at fetch_req_addr, returned in one beat
   * - 1
     - Ray slot, 0 to 63
     - Primitive block of 128 bytes at fetch_req_addr and fetch_req_addr + 1,
       returned in two beats (beat 0 from fetch_req_addr)

An ID is owed from the transfer of its request until its return has been
accepted, the second beat for a primitive block. The block never requests an ID
that is owed. The same address can be owed under several IDs at once, for
example when two rays reach one leaf, or when a node block is requested again
after a flush or a core reset while its earlier fetch is still owed. Requests
come in any order and mix of the two kinds. A primitive block is requested only
when the intersector has reserved a buffer slot for it.

Fetch return
============

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - fetch_rsp_valid
     - in
     - 1
     - A return beat is offered
   * - fetch_rsp_ready
     - out
     - 1
     - High whenever the core is out of reset
   * - fetch_rsp_data
     - in
     - 512
     - One 64-byte beat
   * - fetch_rsp_id
     - in
     - 7
     - ID of the request answered

The L1 answers every request that it accepted exactly once, with the
request's ID on every beat. A node return is one beat. A primitive return is two
beats, beat 0 first, with no beat of another return between them, although
fetch_rsp_valid may drop between the two. Returns for different IDs come in any
order and after any delay. A return for an ID that is not owed is an error of the
L1, and the block's behaviour after it is not specified.

Out of reset, fetch_rsp_ready is always high. Returns are never held off,
because primitive blocks go only into reserved buffer slots and node fills take
priority over lookups.

APB3
====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - apb_psel
     - in
     - 1
     - Select
   * - apb_penable
     - in
     - 1
     - Access phase
   * - apb_pwrite
     - in
     - 1
     - Write when high
   * - apb_paddr
     - in
     - 12
     - Byte address, bits [1:0] ignored
   * - apb_pwdata
     - in
     - 32
     - Write data
   * - apb_prdata
     - out
     - 32
     - Read data, valid when apb_pready is high in the access phase
   * - apb_pready
     - out
     - 1
     - Ends the access phase
   * - apb_pslverr
     - out
     - 1
     - Set with apb_pready for an unmapped address

The slave follows APB3. Registers are 32 bits wide and there are no byte
strobes. The APB inputs and outputs are registered at the boundary like every
other port, so every access has at least one wait state. A read, and a write to
ID or to an address outside the map, ends in its second access cycle. A write to
NODE_BASE, PRIM_BASE, FLUSH or ERROR holds apb_pready low until its crossing
handshake has completed, so the next access already sees the write taken by the
core.

APB registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 14 36

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - NODE_BASE
     - Read, write
     - 0
     - Node block base, 64-byte units
   * - 0x004
     - PRIM_BASE
     - Read, write
     - 0
     - Primitive block base, 64-byte units
   * - 0x008
     - FLUSH
     - Write bit 0 = 1 starts a flush. Read bit 0 is 1 while a flush is in
       progress.
     - 0 (core reset)
     - Node cache flush
   * - 0x00C
     - ERROR
     - Read. Write 1 to clear a bit.
     - 0 (core reset)
     - Bit 0 is set when a ray ends with OVERFLOW, bit 1 when a ray ends with
       FORMAT
   * - 0x010
     - ID
     - Read only, writes ignored
     - 0x52540001
     - Block identification

Bits not named read 0 and are ignored on writes. An address outside the map
reads 0, ignores a write and sets apb_pslverr. A write to ID ends without an
error.

NODE_BASE and PRIM_BASE read back the register file's own copy, which is the
value that the core holds, except after an APB reset alone (see Reset
behaviour). When the core takes a NODE_BASE that differs from the one it holds,
it flushes the node cache as a FLUSH write does, although FLUSH does not read 1
for it. Node blocks cached or requested before the change are then not used,
and every node block is fetched again from the new base.

The ERROR bits are kept sticky in core_clk, and a read returns their
synchronized copy. A ray that ends with an error sets its bit before its
result is offered at the hit port, and a read whose setup phase starts 4
apb_clk periods or more after the core_clk edge at which that result was
accepted sees the bit.

A write of 1 to FLUSH ends when the core has taken the request and completed
the flush, whatever the ratio of the two clocks. The core takes it only when no
earlier flush is in progress, and an earlier flush can still be running only
when an APB reset has cut a FLUSH write short. Every such write therefore gives
its own flush, which runs within the write, so the next access reads FLUSH as 0.
FLUSH reads 1 only while the flush of a FLUSH write that an APB reset dropped
is still running. Rays
offered after the write has ended see only blocks fetched after the flush. A
write of 0 to FLUSH starts nothing.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - scan_en
     - in
     - 1
     - Shift enable, also the test enable of every clock gate
   * - test_mode
     - in
     - 1
     - Passes the raw resets around their synchronizers
   * - scan_in
     - in
     - 8
     - Chain inputs
   * - scan_out
     - out
     - 8
     - Chain outputs, tied low in the RTL until the chains are stitched

Both scan_en and test_mode must be low in functional operation.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Meaning
   * - core_clk
     - in
     - 900 MHz, 100 MHz in scan shift
   * - core_rst_n
     - in
     - Core reset, active low, asynchronous to both clocks
   * - apb_clk
     - in
     - 200 MHz, asynchronous to core_clk, 100 MHz in scan shift
   * - apb_rst_n
     - in
     - APB reset, active low, asynchronous to both clocks

Each reset is synchronized into its own domain and acts synchronously, so its
clock must run while it is asserted. A reset must be held low for at least 8
cycles of its own clock. Both resets together must be low at the same time for
at least 8 apb_clk cycles.

apb_clk may stop between APB accesses while the core runs, but after a core
reset the core takes no ray until apb_clk has run for the replay of the bases.

Reset behaviour
===============

A reset of one domain alone leaves the other domain running. Each reset pin
passes through a two-flop synchronizer, so the reset takes effect at the third
rising edge of its own clock after the pin falls, and the logic runs again from
the third edge after the pin rises. The outputs behave as follows after that
edge while each reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Output
     - Core reset alone
     - APB reset alone
   * - ray_in_ready
     - Low. It stays low after the reset until the core has NODE_BASE and
       PRIM_BASE again.
     - Unchanged
   * - hit_out_valid
     - Low. Results not yet accepted are lost.
     - Unchanged
   * - fetch_req_valid
     - Low. A request not yet accepted is withdrawn and never sent.
     - Unchanged
   * - fetch_rsp_ready
     - Low. The L1 holds its returns until the reset ends.
     - Unchanged
   * - apb_pready
     - Reads end as usual. A write to a crossing register that the core has
       not acted on when the reset takes effect ends only after the reset. One
       that it has acted on can end during the reset.
     - Low
   * - apb_prdata, apb_pslverr
     - Unchanged
     - 0

For example, with core_rst_n falling just after edge 0 of core_clk, ray_in_ready,
hit_out_valid, fetch_req_valid and fetch_rsp_ready are low after edge 3. A
transfer at edge 1, 2 or 3 still takes place. A ray or return taken then is lost
with the rest of the core's state, a result taken then has been delivered, and a
request taken then is owed like any other. When core_rst_n rises just after an
edge, fetch_rsp_ready is high after the third edge that follows, so the first
return can be taken at the fourth.

Core reset alone
----------------

Every resident ray is dropped without a result and the cache is invalidated. The
ERROR bits are cleared, and a read whose setup phase starts 4 apb_clk periods or
more after the reset takes effect reads them as 0. A flush in progress counts as
complete. The record of owed fetch IDs and the beat phase of the return port are
kept. After the reset, a return whose ID was owed before the reset is accepted
and dropped, including the second beat of a primitive return whose first beat
came before the reset, and an owed ID is not requested again until its return
has been dropped. A FLUSH write that meets the reset is taken again after it,
and its flush runs on the emptied cache before the write ends. The core then
asks the register file to replay NODE_BASE and PRIM_BASE and raises ray_in_ready
when both have arrived, holding the values that the register file has at that
time. A ray offered in the first cycle after the reset ends stays offered and is
taken when ray_in_ready rises.

APB reset alone
---------------

NODE_BASE and PRIM_BASE return to 0, and a write in flight is dropped. The core keeps the bases that it
took, so after an APB reset alone the registers read 0 while the core runs on
the old values. Software must write both bases again before it relies on them.
A write dropped in flight has either reached the core or not, and a flush that
the core had taken runs to completion. The ERROR bits in the core are kept, and
their copy is read again after the reset. An access that starts in the first
cycle after apb_rst_n rises is held with apb_pready low until the register file
has left reset, and then ends normally. An access that the master keeps in its
access phase through the reset is served from its start after the reset, so a
write kept on the bus is performed once more.

Both resets
-----------

Asserting both resets together also clears the owed-fetch record and the beat
phase, so the block then expects no return. Both resets together are allowed
only while the L1 is reset as well, because a running L1 would still send the
forgotten returns, and one of them could be taken as the answer to a new
request with the same ID. A shader core that resets the block while its L1
runs asserts core_rst_n and apb_rst_n one at a time.

At power-up both resets must be asserted together once, because the owed-fetch
record and the beat phase have no other reset. Until then the block may hold
back fetch IDs or take a return for the wrong beat. The L1 holds no request of
the block at power-up, so this meets the rule above.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two rays miss one node block
     - One request is sent. The second ray joins the first ray's miss entry,
       and the one fill wakes both.
   * - Two rays reach one leaf
     - Each ray requests the primitive block under its own ID, in either
       order. The block is not cached.
   * - A fill races a lookup of its block
     - A lookup that read the tags before the fill and compares after it is
       replayed and hits. The block is not requested again while its fetch is
       owed, and it is never in both ways of its set.
   * - Three misses to one set
     - A filled way is not chosen as a victim until its waiters have replayed,
       so every ray completes.
   * - Returns for different IDs
     - Taken in the order they arrive, in any order, with no effect on any
       result.
   * - A stale return after a core reset
     - Accepted and dropped, with no effect on a new ray. Its ID is reused only
       after that.
   * - A flush while node fetches are owed
     - The owed fetches are marked stale before the flush completes. A stale
       return writes nothing into the cache and wakes its waiters, which look
       up again and request the block again under a new ID.
   * - Rays resident during a flush
     - May use a block read before or after the flush. Rays offered after the
       FLUSH write has ended see only blocks fetched after the flush.
   * - A base written while rays are resident
     - Addresses formed after the core takes the value use it. Rays resident
       at the change may use either base on each visit, and their results are
       not specified, so software writes the bases only while no ray is
       resident.
   * - A new NODE_BASE written while no ray is resident
     - The node cache is flushed when the core takes the value. Later rays use
       no block cached before it and fetch every node block from the new base.
       A node return still owed from the old base writes nothing into the
       cache.
   * - An ERROR clear in the same core cycle as a new error of that bit
     - The bit stays set.
   * - A FLUSH write while a flush is in progress
     - Possible only after an APB reset has cut a FLUSH write short. The write
       ends after the first flush and then its own flush have completed, so
       both flushes run.
   * - Both resets while the L1 runs
     - Not allowed (see Both resets).
   * - Results of different rays
     - Leave in any order, identified by their tags.
