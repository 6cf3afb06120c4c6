r47: scan inputs by chain clock, the ECO stage's router on r45's wires, and r45's sign-off again
==============================================================================================

This record covers the runs of a9d7447 and the commit after it on r45's routed database (the
flow of 2dd7551 through detailed routing, ``r45_route.rst``), which the build folder kept:

- the constraint change of a9d7447 (scan inputs timed against the clock of the chain that each
  feeds), and what it does to r45's one setup miss;
- r47, the ECO stage with its router on r45's routed wires under those constraints;
- r47t, the ECO stage's threshold swaps alone (``ECO_ROUTE=0``) with the two rules of the next
  commit (hold kept at swapped cells, slew mended by threshold), in a folder of its own;
- r45s, a full sign-off run of r45's GDS (threshold swaps alone, as streamed in r45) under
  a9d7447's constraints;
- r48, a clean clone of a9d7447 run as CI runs it.

Since a9d7447 changes ``constraints/interface.sdc``, which every stage from the floorplan on
reads, ``make`` rebuilds the whole flow from the floorplan on that commit. The runs here were
started by hand on r45's stages instead (the stage scripts with the build folder's databases,
as the Makefile's recipes call them); their inputs and commands are given below.

Scan inputs by chain clock (a9d7447)
------------------------------------

r45's only setup miss at sign-off was scan_in[0] to u_regs/paddr_q[1]_reg/SI, -23.1 ps at SS.
r45's record read it as a scan input without a port buffer; the path report shows a port
buffer (scan_in_0_buffer, BUFx4, 27.5 ps) and the cause in the constraints: chain 0 begins on
an apb_clk flop, and interface.sdc timed every scan input against core_clk with a reference
pin (0.628 ns of core_clk latency, then the 0.444 ns input delay), so the path was a crossing
from core_clk into apb_clk, bounded to one core_clk period (1.111 ns) without the capture
clock's latency. The port's data arrived at 1.072 ns, which left 9 ps for the buffer and the
wire before the flop's 30 ps setup time.

Each scan input is now timed against the clock of the chain that it feeds (its fan-out's
registers, read in the SDC), with the test ports' 40% of that clock's period. On r45's routed
database with the flow's estimate (no SPEF), scan_in[0] meets setup by 2,871.9 ps and now has a
hold check, -9.9 ps at FF (the flop's apb_clk latency 88.9 ps against the mean 77.0 ps), for the
ECO stage's hold fix. The seven other scan inputs feed core_clk chains and keep their
constraints.

r47: the ECO stage with its router
----------------------------------

On r45's routed database, by hand in build/flow (the Makefile's eco recipe: extraction, then
flow/eco.tcl with jemalloc; r45's swap-only ECO and final stages were moved aside). Extraction
took 142 s. On the kit's extraction: setup -103.2 ps and hold -5.2 ps before the ECO (hold now
includes scan_in[0]'s check). Five threshold rounds took 11,315 cells to SLVT (9.4% of 212,924
logic cells): setup +10.1 ps, where r45's identical rounds stopped at -22.5 ps on scan_in[0].
Then two port buffers (scan_en, test_mode), repair_design (95 slew and 9 capacitance
violations: 88 buffers, 10 cells resized) and the hold fix (85 delay cells, worst hold
+5.8 ps, setup +10.1 ps kept): 185 new or resized cells, whose 372 nets and their neighbours'
(2,681 nets) lost their wires.

The router from the existing wires:

=======  =====================================================================================
Attempt  Router
=======  =====================================================================================
1        first pass stopped at 60% after 22 min with DRT-1231 (no access point) on
         u_node_test/u_box_test/tester[2].u_tester/entry_keys[9]_reg/SE, a net that the ECO
         did not touch; that net lost its wires and the router started again
2        first pass 34 min 29 s (14,632 violations), second 35 min 36 s (7,311); stopped at the
         start of the third with DRT-1231 on u_node_test/u_xform/align_recip[43]_reg/SE,
         another untouched scan-enable leaf net
3        first pass 31 min 37 s (16,733 violations), second 1 h 21 min (9,385; the process was
         held stopped for 38 minutes of it, so that sign-off kept the memory, and shared the
         machine with it); stopped at 60% of the third, after 11 min, with DRT-1231 on
         u_tri_isect/hit_fields[36]_reg/SE and hit_fields[92]_reg/SE
=======  =====================================================================================

The router's resident size reached 43 GB in its first passes (its own peak 47.8 GB, with the
swap file). The third attempt was the last that the stage allows, so the stage stopped with
an error after 3 h 57 min and wrote no database; the edits before routing are in
build/flow/eco/edits.odb.

All five pins without an access point are SE pins of SDFHx1 flops, on scan-enable leaf nets
that the ECO did not touch (their wires were kept), met in the second or third pass or late in
the first, where the router rips up nets around violations. The first two had preferred
access points when pin access ran alone on edits.odb (``pin_access``, then each ITerm's
preferred access points), so the missing point comes from the router's passes, not from the
ECO's placement. Each stop costs the router's whole run so far, since the router writes
nothing back when it stops, and the retry starts again from the first pass. The stage's
retry of one net at a time is therefore not enough on this design. Not tried here: taking the
wires off every scan-enable net before the router starts, or every wire with the guides kept,
a full detailed route of about 2 h 36 min at this machine's speed (r45).

r47t: threshold swaps alone with hold kept and slew by threshold
----------------------------------------------------------------

The same ECO stage with ``ECO_ROUTE=0`` on r45's routed database and r45's kit extraction (the
SPEF of r45's ECO stage), in /var/cache/paju_rtu/r47t, with the commit after a9d7447:

- Threshold swaps keep the hold margin: a cell on a failing setup path whose output's hold
  slack is under 25 ps keeps its threshold (r45's worst hold misses after its swaps came from
  two flops made SLVT, u_node_test/u_xform/align_sum[56]_reg and u_tri_isect/u_fma_1/a_exp[7]_reg,
  whose scan links to the next SI fell to -4.3 and -3.6 ps from at least +10 ps: an SLVT flop
  moves its QN by over 14 ps at FF).
- Slew by threshold: the driver of each pin over the slew limit takes its SLVT twin (same
  footprint and pins, stronger output), so a swap-only ECO mends slew without new wires.

On the kit's extraction:

==========================================  =================  =================
ECO_ROUTE=0                                 r45 (2dd7551)      r47t
==========================================  =================  =================
constraints                                 2dd7551            a9d7447
cells to SLVT for setup                     11,316             11,269 (47 kept for hold)
drivers to SLVT for slew                    --                 26
SLVT share of 212,924 logic cells           9.4%               9.5%
worst setup                                 -22.5 ps (1)       +10.1 ps
hold misses, worst                          -4.3 ps            -5.2 ps (scan_in[0], apb_clk)
hold misses on core_clk                     6, worst -4.3 ps   4, worst -1.8 ps
pins over the slew limit (SS)               92                 10
pins over the capacitance limit             3                  3
==========================================  =================  =================

The four core_clk hold misses left (u_node_test/u_xform/normal_extent[4]_reg/D -1.79 ps,
normal_tmax[29]_reg/D -1.42, a box tester's hi_scale pair register SI -0.54, normal_extent[8]_reg/D
-0.35) are on D inputs and scan inputs that the hold fix before routing, at global-route
parasitics, left near zero; the worst of them is r45's worst hold before any swap (-1.79 ps). scan_in[0]'s hold (-5.2 ps on the kit's extraction, its port buffer on the chain's
first flop) needs a delay cell, and so do those four; the ten slew pins whose drivers are
already SLVT or have none to swap, and the three capacitance pins (u_stack/_7169_/Y 28.3 fF,
_6761_/Y, _6723_/Y against 23.04 fF), need buffers. All of that needs the ECO's router.

The final stage on r47t's database (108 s) and sign-off's slack and electrical checks on it
(``signoff run --only slack,electrical`` with a copy of the configuration that names r47t's
final database, in build/signoff/r47t, 2,248 s):

::

    FAIL  electrical   5 of 13, 2245 s
            fail slew/func/SS and shift/SS: 10 pins over; worst u_stack/_6861_/B 0.3682 ns (at most 0.32)
            fail capacitance/func and shift at SS, TT (2 pins) and FF (3): worst u_stack/_7169_/Y 28.29 fF
    FAIL  slack        34 of 36, 2247 s
            fail hold/func/FF and shift/FF: -0.004949 ns, scan_in[0] to u_regs/paddr_q[1]_reg/SI;
                 5 of 46482 endpoints, 0.009049 ns in all
    figures: setup_slack_ns=0.010099 hold_slack_ns=-0.004949

(FAIL rather than OPEN, since the copy's level name matches no pending row.) Against r45s on
r45's own swaps: setup the same (+10.1 ps), hold at FF -9.8 ps on 7 endpoints to -4.9 ps on 5,
hold at TT and SS now met, slew 92 pins to 10, capacitance unchanged. No GDS was streamed from
r47t's database, and no other check was run on it.

A first version that swapped each round's cells together and undid the swaps whose output fell
under the margin read setup at -816.6 ps after its undo on the same database, and was
dropped; the kept version only leaves cells out before swapping.

r45s: sign-off of r45's GDS under a9d7447's constraints
-------------------------------------------------------

``signoff run signoff/paju_rtu.toml -j 6 --record`` on r45's GDS and final database (the
ECO stage's threshold swaps alone, as streamed in r45) with a9d7447's constraints, started at
02:25 at low priority beside r47's router (held stopped from 02:28 to 03:06 so that sign-off
had the memory) and r47t. The tool's lines as read at this hand-in:

::

    PASS  lock         2 of 2, 0 s
    PASS  size         2 of 2, 46 s        (174,654 of the 362,000 cells)
    PASS  design       14 of 14, 47 s
    PASS  bench        16 of 16, 88 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7, 104 s
    PASS  coverage     3 of 3, 262 s
    PASS  crossings    7 of 7, 314 s
    PASS  equiv        6 of 6, 415 s
    PASS  grid         7 of 7, 531 s
    PASS  gatesim      24 of 24, 1004 s
    PASS  rtl          7 of 7, 1416 s
    PASS  placement    4 of 4, 1710 s
    PASS  mutants      2 of 2, 1874 s
    PASS  drc          3 of 3, 2304 s
    PASS  macros       15 of 15, 2518 s
    PASS  lvs          7 of 7, 2613 s
    PASS  parasitics   3 of 3, 3334 s
    OPEN  electrical   5 of 13, 3335 s
            fail slew/func/SS and shift/SS: 92 pins over; worst u_stack/_6724_/B 0.3809 ns (at most 0.32)
            fail capacitance/func and shift at SS, TT (2 pins) and FF (3): worst u_stack/_7169_/Y 28.29 fF (at most 23.04)
    PASS  corners      11 of 11, 3341 s
    OPEN  slack        30 of 36, 3346 s
            fail hold/func/FF and shift/FF: -0.009819 ns, scan_in[0] to u_regs/paddr_q[1]_reg/SI; 7 of 46482 endpoints, 0.02184 ns in all
            fail hold/func/TT and shift/TT: -0.006409 ns, the same; 2 endpoints
            fail hold/func/SS and shift/SS: -0.002368 ns, the same; 2 endpoints
    PASS  power        4 of 4, 3584 s

Later lines:

::

    FAIL  clocks       16 of 17, 8968 s
            fail pending/*: nothing fails under the pending row paju_rtu:clocks: remove the row
    PASS  constrained  19 of 19, 8969 s
    PASS  sdc          21 of 21, 8969 s

clocks passes every item on the finished route for the first time (the tree of d242320: leaves
cut to 40 um and 20 registers, a trunk, a 50 ps slew target at SS); its one fail is the tool's
demand to remove the pending row, which is removed. On r35's tree it had missed clock slew at
129 register pins.

    PASS  exceptions   3 of 3, 8968 s
    PASS  ir           2 of 2, 9424 s
    FAIL  routing      6 of 7, 9898 s
            fail pending/*: nothing fails under the pending row paju_rtu:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL paju_rtu (not signed off): 24 passed; failed: routing, clocks; open: slack, electrical

The run took 9,936 s (2 h 46 min; from about 03:00 one timing audit, shift at SS, ran alone for
over 40 minutes). routing passes every judged item on r45's finished route for the first time
(r35's first-pass wiring failed 38 of 42), so its pending row is removed too; the verdict's
two fails are the tool's demands to remove the clocks and routing rows, and with them removed
only slack and electrical stay open. The static drop passes again under the new constraints.
runs/signoff.csv is renewed from this run (``--record``): setup_slack_ns 0.010099, hold_slack_ns
-0.009819, power_mw 113.658, wire_length_um 1.62968e+06, 14 exceptions covering 2,216
endpoints.

Setup passes in every mode and corner: the worst setup path reads +10.1 ps in func at SS (the
worst path's report in timing/func/SS), +174.0 ps at TT and +243.4 ps at FF, and shift has over
4.7 ns. grid and macros report on a routed database for the first time (r45's run had not
reached them). The hold misses are the ones that r47t's table above places: scan_in[0]'s new
check and scan links from flops that the swaps made SLVT; electrical is as on r45.

r48 and r49: CI
---------------

Clean clones run as CI runs them (``.ci/run`` with an empty HOME, CI=true), niced: a9d7447
beside r47's router, all four steps passed in 1,328 s (bench 599 s, flow 1,136 s, early
sign-off 192 s, floorplan check 25 s); aa52528 beside r45s's late checks and r47t's sign-off,
all four passed in 1,392 s (bench 656 s, flow 1,213 s, early sign-off 179 s, floorplan check
23 s). CI runs none of the ECO stage's scripts.
