r36: post-route ECO on r35's routed database
============================================

r35 ended with detailed routing's first pass (66,012 router violations) and a sign-off that
read -107.6 ps of setup at SS, -10.6 ps of hold at FF on three endpoints, 179 pins over the
320 ps slew limit and one scan input without a port buffer. The ECO stage (``make eco``,
``flow/eco.tcl``) works on that routed database between the route and final stages. Each run
below is a folder of its own over r35's route stage; r36's router ran on twelve threads and
r36b's sessions on eight.

Extraction
----------

The stage reads the routed wires' parasitics, extracted with the kit's rules. On r35 the
flow's own timing then read what sign-off read::

    before the ECO:
    worst slack max -107.60
    worst slack min -10.60
    tns max -70109.45

The first runs extracted in the ECO's own session. extract_parasitics rewrites every net's
wires in the database, and a database saved after it carried visibly different wiring: in
the GDS of the first r36b, M2 had 763,308 shapes against r35's 974,234, with 1% less area.
Since 41fdd69 the extraction runs in a session of its own (``flow/extract.tcl``), which
writes only the SPEF, and the ECO reads it at both corners. The r36 attempts below predate
that change, so their router runs started from rewritten wires.

Setup by threshold
------------------

Every cell that drives a pin on the worst path of an endpoint under 10 ps takes its SLVT
twin. The twins share footprint and pins, so no wire moves and the extracted parasitics stay
valid. Clock gates and delay cells keep their threshold. Rounds stop when nothing is left to
swap or when SLVT would pass 20% of the cells.

=====  ==============  ==========  ==============  =========  ==============
Round  Cells to SLVT   SLVT share  Worst setup ps  TNS ns     Worst hold ps
=====  ==============  ==========  ==============  =========  ==============
--     --              4.4%        -107.6          -70.1      -10.6
1      10,814          9.6%        -56.0           -1.6       -10.6
2      577             9.9%        -18.7           -0.5       -10.6
3      117             9.9%        -7.7            -0.1       -10.6
4      36              10.0%       -3.8            0.0        -10.6
5      6               10.0%       +8.4            0          -10.6
6      6               10.0%       +10.3           0          -10.6
=====  ==============  ==========  ==============  =========  ==============

11,556 swaps in all, with SLVT at 10.0% of 208,438 logic cells against the 28% that the
product mix allows. The paths are the ones that r35's record names (the box testers'
scale and normalize stages, the scheduler's slot phases, the transform), and a logic depth
that misses by 36 ps in RVT meets in SLVT. Hold did not move, since the hold-critical paths
are short paths elsewhere.

Port buffers, slew and hold (r36)
---------------------------------

With the router (the default), the stage goes on to three more edits: a buffer at every port
that meets anything but buffers, delay cells or a tie cell (scan_in[0], and scan_en and
test_mode, which the sign-off command leaves alone as they are held by case analysis),
``repair_design`` with a 10% margin, and one round of the hold fix at an 8 ps margin.
Only the new and resized cells are legalised; the rest are locked around
``detailed_placement``. On the swapped design of f11d93c that gave:

====================================  ==================================================
Edit                                  Result
====================================  ==================================================
Port buffers                          3
Slew and capacitance                  100 misses: 37 cells resized, 133 buffers
Hold fix, 8 ps margin                 130 endpoints, 131 delay cells, +4.9 ps after (new
                                      nets without parasitics)
Legalisation                          304 cells, 0 failures, largest move 29.2 um
Nets routed again                     589 on changed cells, 5,105 with the other nets of
                                      the cells that share one
====================================  ==================================================

The router did not finish in any attempt:

1. 9b2fc17, without threshold swaps: the router stopped during its first pass with
   ``[ERROR DRT-1231] Pin ... does not have access point`` on four flop inputs that the ECO
   had not touched (``u_stack/g_bank[0].u_bank/data[66]_reg/D``,
   ``u_node_test/fields_8[80]_reg/D`` and two box tester SI pins), each with its neighbours
   unchanged.
2. f11d93c: the same pins again, so the run was stopped. c4a1265 then clears the wires of the
   nets that the log names and starts the router again, three times at most.
3. Resumed from attempt 2's database before routing, with those four nets cleared: the first
   pass, which starts from the existing wires and reroutes only what has none, reached 10%
   after 14 minutes, against 4 minutes 40 seconds for r35's first pass from nothing. At that
   pace a pass takes over two hours, and the router makes three such passes before its
   repair passes, so the run was stopped.

All three ran after the in-session extraction, so their wiring was not r35's own; whether the
stop and the slow passes come from that is not known yet.

Threshold swaps alone (r36b)
----------------------------

r36b runs the stage of 41fdd69 with ``ECO_ROUTE=0``: extraction in its own session, the
threshold rounds above, and the routed wiring kept as it is, then the final stage, GDS and
sign-off.
The stage took 680 s (its extraction session about 160 s of it), the final stage 112 s and the
stream 45 s.
The DEF carries r35's 4,491,700 routing segments exactly, and ``check_placement`` passed after
the swaps. Sign-off ran on r36b in parts beside each other (the layout decks; the timing,
layout and logic checks; equiv, gatesim and size once the synthesized netlist was linked in;
power and drop), all with r35's pending list:

=======================  ======================================  ======================================
Check                    r35                                     r36b
=======================  ======================================  ======================================
slack, setup             -107.6 ps in func at SS, 2,019           passes in func and shift at every
                         endpoints, TNS -70.2 ns                  corner, +10.3 ps in func at SS
slack, hold              -10.6 ps at FF, 3 endpoints              -10.6 ps at FF, 5 endpoints (17.4 ps
                                                                  in all)
electrical               slew at 179 pins at SS, scan_in[0]       slew at 135 pins at SS (32 at TT, 38
                         without a port buffer                    at FF), scan_in[0] the same
drc                      16 of 19 rules fail                      the same rules and counts
lvs                      3,156 shorts                             3,156 shorts
ir                       4.35% VDD, 4.04% VSS                     4.35% VDD, 4.05% VSS
rtl, equiv, gatesim,     pass                                     pass
structure, crossings,
placement, grid,
macros, parasitics,
corners, power
=======================  ======================================  ======================================

The project's own checks on r36b: ``make vt-mix`` passed with SLVT 10.0%, LVT 12.5% and RVT
77.6% of 208,438 logic cells and 1.541 mW of leakage at TT (1.439 mW on r35), and its all-SLVT
case failed as it must; the scan shift passed on all eight chains of r36b's netlist and failed
on the copy with two tails swapped; xcheck passed. The timing audits (clocks, sdc, constrained,
exceptions) had not ended on r36b when this record was written; their figures are r35's, from its fourth
sign-off part, which also gave the routing check (38 of 42 items fail), levels, faults and record
(N/A; the first ``runs/signoff.csv`` was written from that part's six figures, 102.5 mW of
power among them).

What is left
------------

The threshold swaps close setup only on r35's first-pass wiring, and routing to the end will
move it. Hold, slew and the port buffer need the ECO's router, which only a complete route
stage is likely to make practical: from clean wires its passes should touch only the ECO's
nets. The two clock gates' SE pins are outside the ECO's view because their instance names
contain a period, which the SPEF reader does not match.
