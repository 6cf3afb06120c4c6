r30: the flop map with the inverter on QN, from synthesis to the clock tree
==========================================================================

Run r30 is a copy of 4565cdc (the frozen RTL, the flop map of 2e221d9, hold repair with the
kit's delay cells of 54a2906, the global-routing layer adjustments of 16e11ba) in a folder of
its own, started as ``ROUTE_END_ITER=0 make gds`` on eight threads, with r31 (CI from scratch of
the same commit) beside it for its first 44 minutes. It was still in the cts stage's hold repair
when this record was written; the figures below are what it had reached.

Synthesis and placement
-----------------------

============================  =====================================================
Stage                         Result
============================  =====================================================
synth (522 s)                 185,053 cells, 33,734.5 um2 with the macros (the
                              old map: 180,973 at RTL freeze)
floorplan, macros, pins       29 s, 27 s, 25 s
pdn                           244 s
global_place (1,033 s)        scan swap and eight chains of 2,779 flops, one lockup
                              latch
place (3,210 s)               setup -47.2 ps, TNS -17.6 ns after repair (r25 on the
                              old map: -32.6 ps, TNS -4.8 ns); 199,627 logic cells,
                              SLVT 1.6%, LVT 13.3%, RVT 85.0%
tree (216 s)                  803 leaf buffers on core_clk and its gated branches
============================  =====================================================

``make timing``'s script on the placed database (``flow/timing.tcl``, placement parasitics)
gave -45.2 ps over 894 endpoints, spread over the units: the transform's alignment sums, the
intersector's adder, the scheduler's done status, the box testers' product registers and the
cache's miss table, at 19 to 31 cells deep. Placement repair spent 2,100 iterations on the worst
endpoints, from -293.6 to -62.6 ps, and its last phase (3,313 threshold swaps) took the rest to
-47.2 ps.

The ``rtl`` sign-off check on the new map
-----------------------------------------

``signoff run signoff/paju_rtu.toml --only rtl`` on r30's global-placement database (after the
scan swap, whose flops the routed netlist keeps), with the configuration's database path pointed
there in a scratch copy::

    FAIL  rtl          7 of 8 items passed, 1417 s
            fail pending/*: nothing fails under the pending row paju_rtu:rtl: remove the row
            note: compared only with scan_en = 0
            note: not a full proof: 64 of 68885 compare points rest on 20000 random cycles
            (u_stack.word_c_q[100]_reg, u_stack.word_c_q[101]_reg, u_stack.word_c_q[102]_reg and 61 more)

Every item of the check passed: the same port bits, 245 of 245 outputs and 22,212 of 22,276
registers' next states proved equal to the RTL, 22,211 of 22,211 clocks and resets, 1,942 of
1,942 macro inputs, and no difference in 64 random runs of 20,000 cycles. The only failure was
the pending row, which this run made stale, so the row is gone from ``signoff/pending``. The 64
registers that rest on random runs are stack entry words. The check has not yet run on a routed
netlist of this map.

The clock tree
--------------

.. image:: images/r30_tree.png
   :alt: r30 after the tree stage, cells coloured by unit; the node test unit (grey) fills the leg

The picture is the tree stage's own (``build/flow/tree/tree.png``): the node test unit, whose
four box testers hold the widest leaves, fills the leg and the middle of the square.


The cts stage's first setup repair stopped after 21 moves at -153.1 ps (TNS -104.8 ns, 3,853
endpoints), against r28's -106.5 ps on r25's tree. Its SRAM taps put the ten macros 39.3 to
107.7 ps ahead of the register mean in their third pass, against the 60 ps asked (ray store B
107.7 ps, the stack banks 88 ps, the cache's tag and low data ways 58 to 59 ps). The gate balance
left 57 of 188 gates outside its 15 ps tolerance after 61 delay buffers. Hold before repair was
-136.4 ps (TNS -114.1 ns, 4,301 endpoints); the first round of repair reached a hold TNS of
-19.2 ns after 1,680 iterations in about two hours (``top`` showed 31% of the cycles taken by the
hypervisor at one reading), while one endpoint, a leading-one counter register of a box tester, stayed at -114.2 ps
(a margin of 15 ps included); at the last reading before this landing, after 4,320 iterations
in about three and a quarter hours, the round stood at -89.8 ps and a hold TNS of -3.6 ns, with
1.4% more area, and had not yet ended, so the stage has no hold-buffer count or macro-input hold
figure yet.

That endpoint's shortest path, read on the tree database at the fast corner, has 130 ps of clock
skew before the cts stage's balance: the launching register, behind a box tester's front gate,
is clocked at 373.0 ps, the capturing one, behind its distance gate, at 503.1 ps, and the last leaf buffer
on the capture side takes 107.0 ps behind a long-wire repeater. A count of every leaf buffer's
sinks on the tree database found 62 of 803 leaves whose registers span more than 60 um (half
the perimeter of their bounding box), up to 162 um; the 25 widest are all on gated branches of the box
testers and the transform. For the box testers' front and distance branches the builder's log
reports clusters of the asked size of 20 and diameter of 40 um (CTS-0204), with an average sink
wire of 120 to 132 um, so the diameter bound does not hold there.

Trial trees on r30's placed database, each built by the tree stage in a scratch copy and then
read in a session of its own as the cts stage reads it (placement parasitics, propagated
clocks, before the cts stage's balance and repair):

=====================  ======  ==========  ===============  =========  =========  ==========  ==========
Clustering             Leaves  Over 60 um  Arrivals SS, ps  Setup ps   TNS ns     Hold ps     Hold TNS ns
=====================  ======  ==========  ===============  =========  =========  ==========  ==========
20 sinks, 40 um (r30)  803     62          497 to 722       -178.2     -193.7     -168.2      -140.9
10 sinks, 40 um        1,529   52          529 to 721       -166.4     -222.1     -138.8      -183.8
8 sinks, 30 um         1,904   26          548 to 724       -184.9     -168.4     -125.8      -107.9
the builder's own      1,967   12          547 to 699       -159.8     -198.8     -121.9      -146.0
=====================  ======  ==========  ===============  =========  =========  ==========  ==========

No setting is better on all four figures, and each moves the tree's insertion delay, which the
cts stage's balance and taps then change again. So the cts stage of 4565cdc was run on r30's tree
and on the two trial trees with the fewest wide leaves, in scratch copies with its hold repair
left out (no rounds), three at a time beside r30 and a CI run. On r30's tree it reproduced r30's
figures to the picosecond:

=====================  ==============  ==========  ===========  ==========  ==============  =================
Tree                   Gates outside   Setup ps    TNS ns       Hold ps     Hold at macro   Worst setup
                       15 ps, of 188                            (before     inputs, ps      endpoint
                                                                repair)
=====================  ==============  ==========  ===========  ==========  ==============  =================
20 sinks, 40 um (r30)  57              -153.1      -227.3       -136.4      +5.5            a box tester's
                                                                                            leading-one count
8 sinks, 30 um         37              -177.0      -151.2       -153.9      -43.6           a scan output
the builder's own      29              -194.3      -169.3       -121.0      -15.8           a scan output
=====================  ==============  ==========  ===========  ==========  ==============  =================

The two other trees take a third and a quarter off the setup TNS after the cts stage and leave
fewer gates outside the balance's tolerance, but the repair, which works on the worst endpoint
alone, stopped on a scan output's port budget in both, so their worst slack says little, and
their macro inputs start further below the hold margin. None is taken into the flow yet; the
figures are the input to the next tree change.
