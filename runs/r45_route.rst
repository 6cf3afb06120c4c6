r45: the full flow of 2dd7551 to the end of detailed routing
=============================================================

r45 is the whole flow of 2dd7551 from synthesis (``make route``, then ``make gds-image``), in
an empty build folder. Its stages through the tree repeat r42's exactly (same synthesis, same
placement slack to the picosecond, same tree figures); its cts stage is r42b's (a BUFx8 beside
each SRAM clock pin, 6caab57). The machine ran the early stages about twice as fast as in r42
and the detailed router about three times as fast (the same twelve threads and jemalloc), with
a CI run from a clean clone (r46) beside synthesis and global placement and the first part of a
sign-off run (three jobs, low priority) beside detailed routing.

Stages before routing
---------------------

=================  ========  ========  =============================================================
Stage              r45       r42       r45 figures
=================  ========  ========  =============================================================
synth              245 s     514 s     185,063 cells, 33,734.5 um2
floorplan to pdn   194 s     409 s
global_place       510 s     1,047 s
place              895 s     1,792 s   -54.95 ps (TNS -35.3 ns), as r42
tree               133 s     311 s     TT clock slew 48.0 ps worst, no pin over 60 ps (make clock-slew)
cts                965 s     2,238 s   -96.3 ps (TNS -104.5 ns), hold +15.0 ps, 5,903 delay cells,
                                       SRAMs 47.4 to 71.4 ps ahead, worst macro-input hold +26.0 ps
global_route       1,507 s   3,820 s   no overflow after 23 extra passes (r42: 15), 31.42% used,
                                       M2 50.12%, M3 46.90%, M4 40.38%, 2,008,726 um; -90.7 ps
                                       (TNS -91.9 ns), hold +15.0 ps after 1,289 more delay cells
                                       (7,192 in all; r42: 960 and 6,900)
=================  ========  ========  =============================================================

The pin buffers beside the SRAM clock pins cost global routing eight more extra passes and the
hold fix 329 more delay cells than r42's database without them; the setup after repair is 1.7 ps
better.

Detailed routing
----------------

Detailed routing (``make route``, twelve threads, jemalloc, a swap file of 48 GB) started at
19:22 on r45's global-route database. Pin access took seconds. Each pass, from the router's own
lines (elapsed time, violations after the pass, and the largest resident size among its
progress lines; the router's own peak counts the swap):

=====  ==================  ===========  ===========  =========================
Pass   Mode                Time         Violations   Resident (router's peak)
=====  ==================  ===========  ===========  =========================
0      every net           33 min 6 s   64,351       45.1 GB (47.6 GB)
1      rip up all          46 min 28 s  9,895        43.9 GB (47.7 GB)
2      rip up all          34 min 57 s  7,177        30.5 GB (47.7 GB)
=====  ==================  ===========  ===========  =========================

In r42, on a machine that ran the same first pass about three times slower, its 80% point came
after 68 minutes; r45 reached it after 24 minutes 24 seconds with 38,536 violations (r42:
37,633).

First pass by layer and kind (the router's table after the pass; 64,351 in all, of which
17,444 are rechecks):

================  ======  ======  ======  ======  ======  ======  ======
Kind              M1      M2      M3      M4      M5      M6      M7
================  ======  ======  ======  ======  ======  ======  ======
eolKeepOut        0       22,467  1,687   1,921   661     99      6
Recheck           20      9,174   5,733   1,861   530     111     15
Short             0       3,460   803     1,449   610     429     47
Metal spacing     239     1,238   2,850   1,617   334     99      24
EOL               0       3,567   473     426     107     20      13
================  ======  ======  ======  ======  ======  ======  ======

and cut spacing on V3 (877), V4 (864), V5 (175) and V6 (55), shorts on the vias (288). M2's
end-of-line keep-out is the largest group, as in r35. The first pass laid 1,635,382 um of wire
(M3 468,823 um, M4 384,560 um, M2 281,652 um) and 2,243,977 vias.

The fourth pass, the first that reroutes only around violations, took 19 minutes 39 seconds
and left 290; the fifth left 9, and from the seventh on two M2 spacing violations stayed, in
passes of 30 to 80 seconds each, until the 26th pass (number 25) cleared them. The router then
reported **zero violations**; the antenna check found none (the kit has no antenna rules), and
the stage saved the routed database. Detailed routing took 2 h 35 min 43 s of the stage's
9,485 s, with 26 h 37 min of processor time; the router's own peak, 47.7 GB, counts the swap
file, and the resident size read in its progress lines stayed under 45.2 GB. The routed wire is
1,629,676 um with 2,199,745 vias.

=====  ==================  ===========  ===========  =========================
Pass   Mode                Time         Violations   Largest resident size read
=====  ==================  ===========  ===========  =========================
3      around violations   19 min 39 s  290          24.6 GB
4      around violations   3 min 33 s   9            7.4 GB
5      around violations   1 min 23 s   4            5.2 GB
6-24   around violations   0.5-1.7 min  2            under 7 GB
25     around violations   1 min 7 s    0            --
=====  ==================  ===========  ===========  =========================

The whole flow from synthesis to the routed database took 3 h 52 min (13,934 s of stage time, 18:07 to 22:00 by the clock).

ECO, final stage and GDS
------------------------

To have sign-off's verdict on the routed design within the session, the ECO stage ran with
``ECO_ROUTE=0`` (threshold swaps only, the routed wiring kept; 401 s with its extraction).
On the kit's extraction of the routed wires, setup at SS read -103.2 ps (TNS -44.1 ns) and hold
at FF -1.8 ps before the swaps. Five rounds took 11,316 cells on failing paths to their SLVT
twins (SLVT 9.4% of 212,924 logic cells): setup -22.5 ps on one endpoint (TNS -22.5 ps), hold
-4.3 ps. The final stage (78 s) placed 988,694 filler cells (design area 39,376 um2, 42%), and
the GDS (32 s) is 389.8 MB with the cells kept as instances.

.. image:: images/r45_gds.png
   :alt: r45's GDS, M2 to M7 filled, M8 and M9 outlined

The ECO stage with its router (the flow's default) was tried on the same routed database in a
folder of its own at low priority beside sign-off (r45e): extraction 115 s, two port buffers
(scan_en and test_mode), the hold fix's first round at +6.1 ps on the kit's extraction, and 184
new or resized cells whose 370 nets, with their neighbours' nets (2,675 in all), lost their
wires for the router. The router's first pass from the existing wires reached 10% after 5 min
59 s (r45's first pass from nothing: 2 min 4 s) at 30.9 GB resident, and the run was stopped
there so that sign-off kept the memory (swap use had reached 7 GB). That first pass visits every
clip of the die, as r36's did, so the ECO's router costs about as much as r45's first pass
before its repair passes.

Sign-off
--------

``signoff run signoff/paju_rtu.toml -j 15`` on r45's GDS and final database (started 22:09, with
the ECO trial above beside it for its first minutes). The tool's lines as read at the hand-in
(the later checks had not all reported by then; those that had not are named below):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s      (174,654 of the 362,000 cells)
    PASS  bench        16 of 16 items passed, 113 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 119 s
    PASS  design       14 of 14 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  placement    4 of 4 items passed, 320 s
    PASS  equiv        6 of 6 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 650 s
    PASS  gatesim      24 of 24 items passed, 766 s
    FAIL  drc          3 of 4 items passed, 1273 s
            fail pending/*: nothing fails under the pending row paju_rtu:drc: remove the row
            note: the deck ran on 194 of the die's 968 windows; --seed draws others
            note: 169363 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  crossings    7 of 7 items passed, 1364 s
    PASS  rtl          7 of 7 items passed, 1387 s
    FAIL  lvs          7 of 8 items passed, 2191 s
            fail pending/*: nothing fails under the pending row paju_rtu:lvs: remove the row
    PASS  power        4 of 4 items passed, 2373 s
    FAIL  ir           2 of 3 items passed, 3410 s
            fail pending/*: nothing fails under the pending row paju_rtu:ir: remove the row
    OPEN  electrical   5 of 13 items passed, 3732 s
            fail slew/func/SS: 92 pins over; worst u_stack/_6724_/B 0.3809 ns (at most 0.32)
            fail capacitance/func/SS: 2 pins over; worst u_stack/_7169_/Y 28.11 fF (at most 23.04)
            (and the same in shift, capacitance at TT and FF)
    PASS  parasitics   3 of 3 items passed, 3736 s
    OPEN  slack        29 of 36 items passed, 3741 s
            fail setup/func/SS: -0.02313 ns, scan_in[0] to u_regs/paddr_q[1]_reg/SI; 1 of 46528 endpoints
            fail hold/func/FF: -0.004303 ns, u_node_test/u_xform/align_sum[56]_reg/QN to
                 u_cache/u_miss/g_update[3].index_q[24]_reg/SI; 6 of 46481 endpoints, 0.01202 ns in all
            fail hold/func/SS and TT: -0.001328 ns, u_tri_isect/u_fma_1/a_exp[7]_reg/QN to
                 u_tri_isect/p_z[28]_reg/SI; 1 endpoint (and the same four in shift)
    PASS  corners      11 of 11 items passed, 3741 s

drc passes every rule that it judges and lvs every item, for the first time on this design (r35
and r36b: 16 of 19 rules and 3,156 shorts on first-pass wiring), and the static drop passes at
1.00% on VDD (7.0 mV) and 1.22% on VSS (8.5 mV) against 3% with the grid designed from the
block's current (r35 on the old grid: 4.35% and 4.04%). Their pending rows are removed. The
"fail pending" lines are the tool's demand to remove those rows, not misses of the design.

The misses are the ones that the ECO stage's router exists for: the setup miss is a scan input
that meets a flop without a port buffer (the ECO's first step gives it one), and the hold misses
(-4.3 ps at FF) are scan links that the post-route hold fix reaches (r45e read +6.1 ps on the kit's
extraction after it). Slew and capacitance sit in the stack's logic (92 pins at SS against 135 on
r36b), for the ECO's repair_design.

At the hand-in the run had been going for 1 h 25 min and was still in its timing audits; clocks,
routing, grid, macros, sdc, constrained, exceptions, goals, levels, faults and record had not
reported, and the run ended with the session, so their pending rows keep the earlier figures
(clocks and routing from r35) until a run reads them on a routed database. The run was started
with ``--record``, so ``runs/signoff.csv`` was not renewed either.
