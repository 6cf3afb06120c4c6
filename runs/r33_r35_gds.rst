r33 and r35: hold repair in batches, the clock wire's parasitics, and the flow to GDS
=====================================================================================

Run r33 is a copy of 0c2e11b in a folder of its own: the frozen RTL, the flop map of 2e221d9
and r30's stages from synthesis to placement, which the content hashes kept (the inputs of those
stages did not change after 4565cdc). The tree stage ran again, since the back-end settings
changed, and gave r30's tree to the picosecond (the same arrival and latency reports). It was
started as ``ROUTE_END_ITER=0 make gds`` on eight threads, with a CI run from scratch of the same
commit (r34) beside it. Its global-routing stage stopped in its hold fix (see below), and r35
took over from r33's tree.

Run r35 is r33's tree with the cts stage of 331e01b (the clock wire's parasitics restored after
the constraints are read again; run in a scratch copy of 0c2e11b with that one script, before
the commit) and the stages from global routing on of e31bb0b, each started by hand in its own
folder on eight threads (detailed routing on twelve, its first pass only), since the stages'
content hashes would have redone the cts stage for a comment and a report line.

Hold repair in batches
----------------------

r30's cts stage had spent three and a quarter hours in the first round of the resizer's hold
repair (4,320 moves, about 2.7 s a move) without ending. ``flow/hold_fix.tcl`` replaces it. Each
round reads every endpoint under the 15 ps hold margin at the fast corner once, with its setup
slack at the slow corner, and puts a chain of the kit's RVT delay cells (HB1xp67 to HB4xp67) in
front of that endpoint pin alone, as long as the miss asks for, each cell counted at its
slow-corner delay against the pin's setup slack less 5 ps. Where the endpoint's own setup slack
leaves no room, the chain goes to the nearest input pin upstream on the endpoint's shortest path
whose setup slack has room. Only then is the design legalised and timed again. The cells are
placed at the pin, not at the cell's origin: with the origin, the chains in front of the stack
SRAMs' inputs were placed far from the pins on the macros' far edge and took the worst setup
slack from -152.7 to -298.1 ps in the first trial.

The trial ran on r30's cts database with the resizer's hold rounds left out (the cts stage of
4565cdc with ``hold_rounds`` 0, whose figures are in r30's record), in a session of its own on
eight threads:

=========  ==========  ============  ===========  ====================  =====================
Round      Endpoints   Chains        Cells        Hold after, ps        Worst setup after, ps
           under 15    (upstream)                 (TNS, ns)
=========  ==========  ============  ===========  ====================  =====================
before     --          --            --           -134.6 (-98.3)        -152.7
1          4,195       4,194 (78)    8,681        -61.8 (-0.82)         -152.7
2          186         186 (79)      209          -16.7 (-0.11)         -152.7
3          40          37 (38)       50           -6.7 (-0.02)          -152.7
4          20          20 (20)       26           +1.1 (0)              -152.7
=========  ==========  ============  ===========  ====================  =====================

8,966 cells in 467 s, against the resizer's 6,064 buffers in r28 (on r25's tree), since each
endpoint gets its own chain where the resizer can share one at a driver. The worst setup slack
did not move, and the setup TNS went from -227.3 to -224.2 ns. The flow allows six rounds.

The cts stage
-------------

r33 ran the cts stage of 0c2e11b; r35 the same with the clock wire's parasitics set to M5's again
after the constraints are read (331e01b). Both on r33's tree, eight threads, beside other runs.

=================================  ===============================  ===============================
Item                               r33 (0c2e11b, 2,166 s)           r35 (331e01b's cts stage)
=================================  ===============================  ===============================
Gate balance                       61 delay buffers, 57 of 188      the same (it runs before the
                                   gates outside 15 ps              constraints are read again)
SRAM clock advance (R12)           38.7 to 107.7 ps ahead of the    the same
                                   register mean, 60 designed
Setup before repair                -965.4 ps (scan_out[7])          -900.8 ps (scan_out[7])
Setup after repair (worst          -153.2 ps, TNS -228.8 ns         -110.0 ps, TNS -107.1 ns
endpoint, 300 moves at most)
Hold before the fix                -136.4 ps                        -80.6 ps
Hold fix                           six rounds, 9,571 delay cells,   four rounds and an empty
                                   +14.0 ps after                   fifth, 4,835 cells, +15.0 ps
Worst hold at the macro inputs     +19.1 ps                         +24.5 ps
Cells                              212,088 logic cells: SLVT 2.7%,  207,352: SLVT 2.8%, LVT
                                   LVT 13.6%, RVT 83.7%             13.8%, RVT 83.4%
=================================  ===============================  ===============================

The constraints are read again after the taps and chains, so that port budgets follow the tree,
and with them the platform's parasitics, whose clock wire is M2's (51 ohm per mm), where the tree
stage built and the balance measured the tree with M5's. In r33 the repairs therefore saw every
clock leaf slower than the tree had been built for, and mended hold misses that the routed
clock does not have. The routing stages read the global routes' parasitics and are not
affected. The stage's hold-buffer count in ``hold_summary.rpt`` reads 0 in both: the count
matched only the resizer's cell names; the cell counts above are from the stage's log, and the
count is corrected in e31bb0b.

Global routing
--------------

r33's global-routing stage routed with no overflow (nine extra passes, 1,891,090 um) and its
setup repair ended at -92.0 ps (TNS -152.2 ns), but its hold fix stopped in its first round with
"invalid command name NULL": the round named its cells as the cts stage's first round had, and
``dbInst_create`` returns NULL on a name in use. The cells are now named after their stage
(e31bb0b), and a cell that cannot be made stops the stage with its name.

r35's global-routing stage (e31bb0b, 37 minutes):

=================================  ===================================================
Item                               Result
=================================  ===================================================
Routing                            no overflow after nine extra passes; 1,879,187 um;
                                   28.6% of the resources used (M2 45%, M3 43%)
Setup on global-route parasitics   -196.4 ps before repair; -79.9 ps (TNS -79.1 ns,
                                   2,525 endpoints) after 300 moves on the worst
                                   endpoints and the threshold swaps (3,442 cells)
Hold fix                           913 endpoints under 15 ps: 990 cells, then 23;
                                   hold +15.0 ps
At the end of the stage            setup -81.0 ps (TNS -79.4 ns), hold +15.0 ps
=================================  ===================================================

Why setup misses after the tree
-------------------------------

On the trial's database (r30's tree, hold fixed), 3,855 endpoints of core_clk miss setup. The
worst path, from one box tester's normalizer to its leading-one count, launches from a register
behind the tester's front gate at 678 ps and captures behind its distance gate at 562 ps (slow
corner): the front branch has two of the balance's delay buffers and a 20-sink leaf buffer of
128 ps, the distance branch one delay buffer. With the 5% derates on the 430 and 350 ps of clock
path below the common point (credit 32.8 ps), the path misses by 152.7 ps; its data path,
clock-to-output included, is 1,105 ps. The ungated registers' tree starts with nine BUFx24 delay
buffers (243 ps) that the builder added to meet the gates' tree, and the clock input passes two
wire buffers (99 ps) before the root, so that the insertion delay is 560 to 680 ps at the slow
corner. Only this path was read through its clocks; how far skew, rather than depth, decides the
other endpoints is not measured here.

These figures were read with the platform's M2-like clock wire that the cts stage then used
(see above), so the leaf delays in them are longer than those of the routed clock.

On r35's global-routing database (global-route parasitics, M4 to M7 for the clock), 2,524
endpoints of core_clk miss setup. Their clock arrivals lie between 411 and 601 ps at the slow
corner, and the skew between launch and capture is small for most: -14.2 ps on average over the
300 worst (222 of them negative), -10.1 ps over all, and only 439 endpoints miss by less than
their negative skew. The worst path (-81.0 ps), inside one box tester from the scale stage's
digit pair to the rounding stage's product register, launches at 563 ps behind the distance gate
and captures behind the product gate at 554 ps late or 480 ps early (the derated arrivals): its data path, clock-to-output included, is
1,082 ps, against the 1,046 ps that the period leaves after the 33 ps uncertainty and the 31.5 ps
setup time, so it misses by 36 ps with an ideal clock, and the clock costs the other 45 ps: 9 ps
of skew and the 5% derates on the clock below the common point, net of the 37.8 ps credit. The skew figures above compare
late arrivals at both ends. So after routing the setup misses come from logic depth in the box
testers, the stack bank's inputs, the hit sort and the transform, with the derates on a long
clock; the clock input's two wire buffers (70 ps), a leaf buffer of 82 ps above the gates and the
gates' own delay buffers are the part of that clock that a tree change could take back.

Detailed routing, final stage and GDS (r35)
-------------------------------------------

.. image:: images/r35_gds.png
   :alt: r35's GDS as streamed, eight layers shown; the notch at the upper right is empty

=================================  ===================================================
Stage                              Result
=================================  ===================================================
route (5,095 s, twelve threads)    first pass only (``ROUTE_END_ITER=0``): 66,012
                                   violations, peak 47.8 GB with the swap file; no
                                   antenna violation (the kit has no antenna rules)
final (123 s)                      975,900 filler cells; design area 38,461 um2, 41%
                                   of the L's rows
gds (58 s)                         392.8 MB, cells kept as instances
=================================  ===================================================

The router's report lists at most 10,000 violations of a kind. Of the 39,916 that it lists, the
end-of-line keep-out and spacing rules on M2 are the largest groups (8,831 and 3,899), then
shorts (6,858, 3,761 of them on M2) and spacing on M2 to M4; 1,562 are cut-spacing errors of V3
and V4, some on the interface pins at the left edge. The first pass of r23 and r27 ended with
67,422, so the batch hold fix's cells did not make the first pass worse; the later passes, which
rip up only around violations, have not been run on this design.

The project's own checks on the routed design (``make signoff`` runs them after the sign-off
command; here each was run by hand on r35's final database):

=================================  ===================================================
Check                              Result
=================================  ===================================================
vt-mix (154 s)                     208,438 logic cells: SLVT 9,199 (4.4%), LVT 28,087
                                   (13.5%), RVT 171,152 (82.1%); TT leakage 1.439 mW,
                                   the macros' views included; PASS against 28% and
                                   30% (no leakage recovery run yet)
vt-mix-bad (177 s)                 fails as it must on the all-SLVT copy (86.5%)
xcheck (7 s)                       passed
scan-shift (246 s)                 passed on all eight chains of the final netlist
=================================  ===================================================

.. image:: images/r35_global_route.png
   :alt: r35 after global routing, cells coloured by unit

The hand-off views (``make views``, 903 s on two threads beside the sign-off run) were written
from r35's final database: abstract LEF, SPEF, the SS and FF Liberty models each in a session of
its own, GDS, netlists and SDC. They were not compared with flat timing of the routed block.

Sign-off (r35)
--------------

``signoff run signoff/paju_rtu.toml`` ran on r35 in parts, each with ``--only`` and a folder of
its own, so that the checks that need no layout ran while the design was being routed: part 1
(``lock,design,bench,coverage,mutants,size,goals``, six jobs) during global routing, part 2
(every other check, twelve jobs) on the GDS, and part 3 (``timing,power,ir,routing,macros``,
three jobs) beside part 2 once its drc windows held all twelve jobs. Part 1's size check found no
netlist (r35's folder had not yet been given the synthesis); part 2 ran it again. The tool's own
lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  mutants      2 of 2 items passed, 606 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_node_interval_cycles: 2.003 (at most 2) [open: ...]
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    OPEN  size         1 of 2 items passed, 96 s
            fail cells: 1.7465e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned [open: ...]
    PASS  structure    7 of 7 items passed, 151 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 482 s
    PASS  grid         7 of 7 items passed, 632 s
    PASS  placement    4 of 4 items passed, 666 s
    PASS  gatesim      24 of 24 items passed, 914 s
    PASS  rtl          7 of 7 items passed, 1706 s
            note: not a full proof: 64 of 68885 compare points rest on 20000 random cycles (u_stack.word_c_q[100]_reg, ...)
    PASS  crossings    7 of 7 items passed, 2120 s
    FAIL  drc          3 of 19 items passed, 4108 s
            fail rule/M4.AUX.3: 669 of 'M4 may not bend' ...
            fail rule/M4.S.1: 510 of 'Min. vertical spacing between M4 : 24nm' ...
            fail rule/M4.S.2: 386 of 'Min. horizontal spacing between M4 : 40nm' ...
            fail rule/M5.S.2: 48, M6.AUX.3: 31, M3.S.6: 10, M6.S.2: 6, V3.S.2: 6, M5.AUX.3: 4,
                 M2.S.6: 3, M6.S.1: 2, V3.S.1: 2, and 4 more rules
            note: the deck ran on 194 of the die's 968 windows; --seed draws others
            note: 110742 markers lie in 19 rules that stock blocks break too, and are not judged
    FAIL  electrical   6 of 13 items passed, 4769 s
            fail slew/func/SS: 179 pins over; worst clone_1_u_tri_isect/u_gate_block_0_low.u_icg/SE 0.4403 ns (at most 0.32), ...
            fail slew/func/TT: 32 pins over; fail slew/func/FF: 38 pins over (the same pins in shift)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    PASS  parasitics   3 of 3 items passed, 4775 s
    FAIL  slack        33 of 36 items passed, 4783 s
            fail setup/func/SS: -0.1076 ns (at least 0), u_cache/check_index_q[6]_reg/QN to u_scheduler/g_slot[36].u_slot/phase[2]_reg/D; 2019 of 46529 endpoints miss, by 70.23 ns in all
            fail hold/func/FF: -0.010604 ns (at least 0), u_node_test/u_box_test/child_planes[181]_reg/QN to u_node_test/u_box_test/tester[2].u_tester/axis[2].u_lo_scale.digit[7].pair[1]_reg/SI; 3 of 46482 endpoints miss, by 0.01256 ns in all
            fail hold/shift/FF: the same, 3 of 46481 endpoints
            note: paths that touch fakeram7_64x256, fakeram7_64x28, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 4785 s
    FAIL  lvs          6 of 7 items passed, 4993 s
            fail shorts: 3156 shorts: core_clk to u_hit_out/net58144, apb_prdata[27] to net993, ... and 3151 more
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  macros       15 of 15 items passed, 5183 s

(Lines are shortened here where "..." stands; the rest of each lists more places.) Checks
that had not ended when this record was written: clocks, sdc, constrained, exceptions, routing, power, ir, levels, faults and record (parts 2 and 3 were still in the slow-corner timing audits and the power simulation). The
drc figures are those of the router's first pass, whose 66,012 violations the later passes were
not given the time to take out; the M4 bends and spacings cluster at x = 32 to 40 um, beside the
interface pins of the left edge.

Setup at sign-off (-107.6 ps in func at SS, on parasitics extracted from the first-pass wires)
is 27 ps worse than at the end of global routing (-81.0 ps), and its worst endpoint moved from a
box tester to the cache's check index feeding a scheduler slot's phase, a path that was also
second worst in the hold-fix trial on r30's database (-150.6 ps there). Hold after extraction
misses on 3 endpoints by 12.6 ps in all, the worst a scan input of one box tester, where the hold
fix had left at least +15 ps on global-route parasitics; a post-route fix on extracted parasitics is the next step for them. Shift mode's
setup passed.
