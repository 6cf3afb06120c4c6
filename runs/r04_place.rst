r04: placed timing of the full design
=====================================

The r01 netlist in the r02 outline, with the r03 fixes: notch blocked, scan_en held low, reset
ports with an input delay. Stages ``floorplan`` to ``timing``, 46 minutes in all.

.. image:: images/r04_place.png

Cells are coloured by unit. The four box testers (``u_node_test``) fill the middle of the square
and most of the leg, the intersector (``u_tri_isect``) sits partly beside the ray-state pair and
partly in the leg, and intake and the hit queue (blue) run along the left edge behind their pins.

Result
------

===========================================  ==============================
Global placement                             418 iterations, final overflow 0.10,
                                             cell area +16.4% from timing-driven repair
Worst setup slack, SS                        -381 ps (target about -55 ps)
Total negative slack, SS                     -884 ns over 4,937 endpoints
Worst hold slack, FF, ideal clocks           0 ps
Logic cells                                  187,151 (41,605 buffers, 18,056 inverters)
Threshold mix                                69.5% RVT, 26.7% LVT, 3.8% SLVT
Utilization over the L-shaped core           57.3% (22,745 um2 of cells and taps)
Static IR drop, default activity, no macros  14.6 mV, 2.3% of 0.63 V (88 mW)
Floorplan check                              all items pass
===========================================  ==============================

Run time by stage: floorplan 32 s, macros 33 s, pins 28 s, power grid 235 s, global placement
990 s, repair and legal placement 1,077 s, timing report 354 s (of which 5 minutes are the IR
analysis).

Where it fails
--------------

The worst paths, grouped by start and end register (count, worst slack in ps, cells on the path)::

    72  -381.2  47  u_node_test/valid[*] -> tester[*]/axis[*].u_hi_scale.digit[*].mid
   265  -377.2  44  u_node_test/u_node_6_gate.enable -> tester[*]/axis[*].u_lo_round.product[*]
    56  -373.3  44  u_node_test/origin[*] -> u_xform/align_sum[*]
    24  -357.5  44  tester[*]/axis[*].u_lo_round.product_exp[*] -> tester[*]/tnear[*]
   224  -326.4  36  tester[*]/tnear[*] -> u_hit_sort/entry[*]
   191  -325.6  26  u_cache/check_index_q[*] -> u_node_test/node[*]
    28  -312.3  34  u_cache/u_miss/g_update[*].state_q[*] -> u_fetch/fetch_req_addr[*]
   448  -267.0  34  u_node_test/out_tag[*] -> u_scheduler/g_slot[*].u_slot/tail_leaf[*]
   256  -246.6  31  u_node_test/out_tag[*] -> u_stack/g_bank[*].u_bank.u_macro/wd_in[*]
   242  -148.5  32  u_core_reset.sync -> u_scheduler/g_slot[*].u_slot/entry[*]

About 1,040 ps are left per cycle after uncertainty and setup, which is 28 to 30 gates at SS once
wires are in. These paths have 31 to 48, so no resizing reaches the target. The box tester puts
the plane select, the offset, the 16x16 product and its rounding into too few stages; the ray
transform does alignment and subtract in one; the loop's last stage decodes the slot number
into 64 slots and builds the push word in the same cycle; and one reset flop drives every slot.
Each group, with the stage and a suggested cut, went to the owners of the units.

What was not checked
--------------------

Clocks are ideal, parasitics are placement estimates, and every path through an SRAM uses its
typical-only view with a 10% derate, so those figures are estimates. Repair was bounded to 3,000
iterations over the worst 10% of endpoints. The scan_en net was left unbuffered in this run
(17,445 slew violations on SE pins); the place stage now lifts the case analysis while it
repairs slew. Hold is judged only with ideal clocks, before the clock tree and the chains.
