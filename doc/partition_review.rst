==========================
Node test partition review
==========================

The specification hardens Paju-RTU flat, as one level, on the premise that at
the planned size a partition would add abstracts, budgets and a flat-timing
step without shortening a run enough to pay for them. The planned size was
50,000 cells; the frozen RTL synthesizes to 180,973 (design review R9), and the
placed design holds about 200,000 logic cells. This review works the proposal
to harden the node test unit (``rtu_node_test`` with the ray transform, the box
test, its four testers and the hit sort) as a partition of its own through the
same kinds of cases as the design review: run time, area, boundary timing,
clocks, scan, power, sign-off, and the flow's own checks. Each finding below
names the case that fails or costs, and what the partition must do about it.
It is a proposal: no partition has been built, and the RTL stays as frozen at
9ed8f04 unless a finding says otherwise.

Why a partition
===============

The question is whether the flat flow fits in one session on this machine (15
cores, 47 GB, sessions that end at eight hours, with runs stopping at each
hand-in and build folders not kept between sessions). The flat flow's run
times:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step (flat, run)
     - r42
     - r45
   * - Synthesis to placement
     - 3,762 s
     - 1,844 s
   * - Clock tree and cts stage
     - 2,549 s
     - 1,098 s
   * - Global routing with repair
     - 3,820 s
     - 1,507 s
   * - Detailed routing, first pass
     - about 88 min (stopped at 80% after 68 min)
     - 33 min (64,351 violations)
   * - Detailed routing, to its end
     - not reached
     - 2 h 36 min, 26 passes, no violation left

r45 is the same flow as r42 with the cts stage of 6caab57; the machine ran the
early stages about twice as fast and the router about three times as fast. The
router's first three passes rip up every net in each clip that they route;
r45's took 33, 46 and 35 minutes and left 7,177 violations, and its fourth pass,
the first that reroutes only around violations, left 290, and the 26th none.
The whole flow to a routed database took 3 h 52 min in r45; scaled by the
ratios above (about 2 before routing, 2.7 in the router) it would take about
10 h at r42's pace. So the flat route fits in one session when the machine runs
at r45's speed, and does not at r42's.

Decision
--------

Not taken now. r45 routed flat to the router's end in one session, so the
partition is held back as the next attempt for the case that a later change,
or a slower machine, takes the flat flow out of one session again. The
findings below stand for that case.

Where the cells are
===================

At r45's placement (``build/flow/place``), by instance prefix:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Unit
     - Cells
     - Cell area (um2)
     - Centroid (um)
   * - Node test (``u_node_test``)
     - 120,508
     - 13,797
     - 257, 84
   * - Triangle intersector
     - 31,722
     - 4,755
     - 141, 167
   * - Scheduler
     - 18,406
     - 2,120
     - 36, 126
   * - Stack
     - 10,617
     - 1,545
     - 44, 72
   * - Node cache
     - 8,375
     - 1,083
     - 190, 155
   * - Fetch, ray store, intake, hit output, registers, resets
     - 7,447
     - 1,081
     - --
   * - Repair and clock buffers without a unit prefix; taps
     - 2,908; 6,428
     - 486; 187
     - --

The node test holds 60% of the logic cells and 55% of their area. The next
largest unit, the intersector, holds 16%. Hardening any other unit leaves the
top with most of the router's work.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Case
     - Severity
     - What the partition must do
     - Shown by
   * - P1
     - Run time. Flat, each of the router's first three passes works on
       200,000 cells, and nothing of a stopped run survives the session.
     - High
     - Harden the node test once, as a level of its own with its own
       configuration, and keep its hand-off (GDS, abstract LEF, netlist,
       SPEF, Liberty at SS and FF) in the repository as generated files with
       the make target that rebuilds them, so that a later run rebuilds only
       the top (about 80,000 logic cells and the ten macros). ``make signoff``
       still rebuilds both levels from the sources.
     - the run records of the two levels: run time of each stage and pass
   * - P2
     - Area. The node test's 13,797 um2 of cells need about 25,000 um2 at the
       flat run's density (0.54), 36% of the L-shaped core. The leg under the
       notch is 23,800 um2 and holds the high cache data pair and the
       intersector today, and the loop's strip (transform, testers, sort) lies
       above the cache pairs around the inside corner.
     - High
     - A rectangular partition of about 230 x 109 um spanning the leg and the
       lower part of the square's right half, with the cache data pairs below
       or beside it and their 1,024 read-data bits facing its pins; the
       intersector moves into the square. The outline stays as locked. The
       floorplan is judged at the top's global placement before any route.
     - top floorplan check and global placement; the partition's density at
       placement
   * - P3
     - Boundary timing. Every output is a register's (the hit sort's
       ``entry``, ``count`` and ``format_error``, the valid and tag ranks). Every
       input goes straight to the input rank, except that ``in_hit[1]`` selects
       the 96 frame bits ahead of it and ``in_lookup`` is the input rank's
       clock-gate enable. ``in_hit`` comes from the tag compare after the tag
       SRAMs' read, so these two are the boundary's late inputs.
     - Medium
     - Port budgets for the partition: the cache SRAMs' clock-to-output and
       the tag compare at the top, the mux and the gate's setup inside, split
       at the boundary from r45's placed timing of those paths; the budgets
       go in the partition's SDC with their derivation in its comments.
     - the partition's port budgets in its sign-off run; flat timing (P8)
   * - P4
     - Clocks. The partition's registers get their own tree behind one clock
       pin, so the top sees its insertion only through the Liberty model. The
       cache SRAMs are clocked 60 ps ahead of the registers' mean (R12) and
       feed the partition's input rank directly.
     - Medium
     - Build the partition's tree first and give its insertion to the top as
       the clock pin's latency from the views; the top's tree balances the
       partition's clock pin so that the input rank's hold against the SRAMs'
       outputs keeps R12's margin. The views are written a corner to a session
       and without a driving cell on the clock port.
     - R12's figure at the partition's input rank, in flat timing (P8)
   * - P5
     - Scan. The design has eight balanced chains over 22,232 flops, and 60%
       of the flops would be inside the partition. A chain stitched by the
       flow inside a hardened block adds ports that the block's RTL does not
       have, so its abstract and its RTL disagree.
     - Medium
     - Declare the partition's scan ports (scan_en, eight scan inputs and
       outputs) in ``rtu_node_test`` as an RTL change with this finding as its
       reason, outputs tied low in the RTL and listed as inserted; the top
       stitches each chain through the partition's segment, and the shift
       simulation runs on the joined netlists.
     - ``make scan-shift`` on both levels' netlists, and its spoiled case
   * - P6
     - Power. The block's share of the 3% drop per rail is 2.0%; across two
       levels inside the block the drops add.
     - Medium
     - Share it out: the partition's grid keeps its own drop under 1% with its
       supply pins on M7 straps, and the top joins them from M8 and M9; the
       top keeps the rest. The integration notes give the share.
     - ``ir`` at each level
   * - P7
     - Sign-off. A hardened block is judged by ``signoff run`` at its own
       level first; the top's ``levels`` check needs that run's PASS on the
       same GDS and RTL, and times the top with the block's Liberty as given,
       so paths inside the block and across its boundary are not judged flat.
     - High
     - A configuration for the node test level (its own design description,
       its RTL among the top's, no parameter override), tested where it stands
       by the top's bench; the top's configuration lists it as a macro with
       its LEF, GDS and Liberty. The top's lock and its names stay as they
       are.
     - both sign-off runs
   * - P8
     - Flat timing. With the block's Liberty only, a boundary path's slack at
       the top leaves out the block's clock tree and wires.
     - High
     - An own flat-timing script: both levels' netlists linked, each level's
       SPEF read at its instance path, setup at SS and hold at FF in func and
       shift; its figures stand beside sign-off's, and it is seen failing on
       a spoiled SPEF.
     - the script and its spoiled case
   * - P9
     - The loop budget. The node visit loop has no cycle to spare (15.958
       against 16, design review S10), and the node interval sits at its
       ceiling.
     - Low
     - The partition changes no register and no cycle; its ports are the
       existing module's. The bench runs unchanged on the top's netlist with
       the partition's netlist linked in.
     - bench runs ``visit`` and ``workload`` at RTL and on both netlists
   * - P10
     - CI. CI runs the flow through global placement; with a partition, the
       top's placement needs the partition's abstract.
     - Low
     - CI places the top with the committed abstract of the partition, and
       places the partition itself beside it; both fail on an unconstrained
       endpoint, an unmatched constraint, an illegal macro or an unconnected
       supply.
     - CI times

What it does not change
=======================

The RTL of every unit, the registers and cycles, the ports of the block, the
outline, the ten macros, the clocks and modes, and the limits. The triangle
intersector, the scheduler and the rest stay at the top.

Order of work
=============

1. The partition's outline, pins and budgets from r45's placement; its SDC;
   the top's floorplan with the partition's region (P2, P3).
2. The partition through detailed routing and its sign-off run; its views
   written a corner to a session (P4, P7).
3. The top through detailed routing on the partition's views; the top's
   sign-off run, the flat-timing script and the shift simulation (P5, P8).
4. The ECO and leakage recovery at each level.
