r06: placement with repaired ties and scan_en buffering
=======================================================

The RTL of a later moment (173,893 cells after synthesis, 18,068 flops), through every stage to
the timing report. Against r04 it differs in three ways: the place stage lifts the case analysis
on scan_en while it repairs slew, so the 18,068 SE pins get a buffer network; each constant
load gets its own tie cell (``repair_tie_fanout`` before global placement), where synthesis had
left one tie per module driving up to 292 pins; and global placement ends with a legalization.

.. image:: images/r06_place.png

Result
------

===========================================  ==============================
Worst setup slack, SS                        -187 ps (target about -55 ps)
Total negative slack, SS                     -497 ns over 5,029 endpoints
Worst hold slack, FF, ideal clocks           0 ps
Slew, capacitance and fanout                 no violation (r04: 17,445 on SE pins;
                                             a first run of this RTL: 292 on tie nets)
Logic cells                                  187,887 (40,139 buffers, 18,389 inverters)
Threshold mix                                72.6% RVT, 23.8% LVT, 3.6% SLVT
Utilization over the L-shaped core           58.0% (23,160 um2 of cells and taps)
Global placement                             418 iterations, cell area +15.3%
Static IR drop, default activity, no macros  19.3 mV, 3.07% of 0.63 V (113 mW)
Floorplan check                              all items pass
===========================================  ==============================

Run time by stage: synthesis 729 s (on a loaded machine; 546 s alone), floorplan 43 s, macros
43 s, pins 40 s, power grid 272 s, global placement about 19 minutes, repair and legal placement
943 s, timing report 275 s.

The tie repair first stopped the power-grid stage::

    [WARNING PSM-0039] Unconnected instance u_cache/g_way[0].u_tag.u_macro_8/VDD at location (1.161um, 3.786um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

It ran in the floorplan stage, before the macros were placed, so the tie cells for the macro
inputs landed at the macros' unplaced origin, off the rows. It now runs just before global
placement. Then the unconstrained-endpoint check stopped global placement on 42 flops whose D
input is now a tie cell: constant registers, with no path to time. The check lists such flops
in ``constant_flops.rpt`` and leaves them out; they went to the RTL owners.

Where it fails
--------------

Worst groups (count, worst slack in ps, cells on the path)::

    45  -186.6  40  u_xform/lo_origin_fix[*] -> tester[*]/axis[*].u_lo_scale.digit[*].sign
    83  -183.4  34  tester[*]/axis[*].u_hi_scale.dist_sign -> tester[*]/axis[*].u_hi_round.product_high[*]
   241  -173.2  28  u_cache/check_index_q[*] -> u_node_test/node[*]
    57  -163.9  19  u_cache/g_way[*].u_tag.u_macro/rd_out[*] -> u_node_test/node[*]
   448  -161.7  31  u_node_test/out_tag[*] -> u_scheduler/g_slot[*].u_slot/tail_leaf[*]
    27  -159.5  33  u_cache/u_miss/g_update[*].state_q[*] -> u_fetch/fetch_req_addr[*]
   256  -153.0  31  u_node_test/out_tag[*] -> u_stack/g_bank[*].u_bank/u_sram.u_macro/wd_in[*]

The RTL changes since r04 took the worst slack from -381 to -187 ps. The box tester is still the
deepest (34 to 41 cells), and the end of the loop (slot decode into the scheduler and the push
word into the stack macros) and the cache's way select follow within 35 ps. Repair stops at
3,000 iterations over the worst 10% of endpoints, so these groups lie close together.

To see whether the bound hides anything, the same database was repaired over all 5,785 failing
endpoints instead. After 3,500 iterations (13 minutes, when the run was stopped) the worst slack
was -184.6 ps against -186.6 with the bound, and TNS was still falling slowly::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS    |   StTNS   |   EnTNS
    3500*|       2 |    3373 |       47 |     20 |  67 | +0.0% | -184.570 | -250852.1 | -623204.1

So the resizer has reached its limit on these paths, and the gap to -55 ps is for the RTL.

What was not checked
--------------------

The tie repair and the constant-flop list of this run were taken out at 28eed0f until a CI run
from scratch had passed with them. That run is r07; they are back in the flow since then.

Clocks are ideal and parasitics are placement estimates. Paths through the SRAMs use their
typical-only view with a 10% derate and are estimates; the same view stands in at the fast
corner. The IR figure uses the tool's default activity, feeds the grid over all its top straps
and leaves out the macros' 27 mW, so it is not the sign-off figure. Hold is judged with ideal
clocks only.
