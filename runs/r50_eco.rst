r50: the ECO stage routed again from the guides, on r45's routed database
========================================================================

r50 is the ECO stage of 5c3ef49 (``flow/eco.tcl``) run by hand on r45's routed database (the
flow of 2dd7551 through detailed routing, ``r45_route.rst``), which the build folder kept, then
the final stage, the GDS and a full sign-off run. As for r47, ``make`` on this commit would
rebuild the whole flow from the floorplan, since a9d7447 changed ``constraints/interface.sdc``;
the stage scripts were called with the build folder's databases as the Makefile's recipes call
them (extraction of r45's wires by ``flow/extract.tcl``, r47's, the same route database; then
``flow/eco.tcl`` with jemalloc; ``flow/final.tcl``; ``make gds-image`` with the final database
taken as made; ``signoff run signoff/paju_rtu.toml -j 12 --record``).

What changed in the ECO stage
-----------------------------

Two things, both in 5c3ef49:

- Detailed routing starts again from the guides with every wire removed. From r45's wires
  (r47) the router's passes took 34 to 36 minutes each, as a fresh route's do (r45: 33 to 46),
  so keeping the wires saved no time, and DRT-1231 (a pin without an access point) stopped it
  three times on SE pins of scan flops on nets that the ECO had not touched, each stop losing
  the run. The route stage's router, with pin access on the whole design, finished r45 with no
  such stop. Global routing still updates the guides of the nets whose pins changed
  (incremental), and every signal and clock net then loses its wires; special nets keep
  theirs.
- The edits' timing runs on one thread. r50's first run stopped with a segmentation fault at
  the hold fix's first timing update after repair_design; the backtrace under gdb is in the
  delay calculation's worker threads (``GraphDelayCalc::findDriverArcDelays`` freeing memory in
  a ``DispatchQueue`` thread). r47 had passed the same point with twelve threads. On one thread
  the edits took about 10 minutes and finished. The router keeps its twelve.

The edits
---------

On the kit's extraction of r45's wires (``eco.log``):

==========================================  ===========================================
Step                                        Result
==========================================  ===========================================
before the ECO                              setup -103.2 ps (TNS -44.0 ns), hold -5.2 ps
threshold rounds (5)                        11,269 cells to SLVT, 47 kept for hold;
                                            setup +10.1 ps
slew by threshold                           26 drivers to SLVT; 92 pins over the limit -> 10
port buffers                                scan_en, test_mode
repair_design (10% margin)                  72 slew and 9 capacitance violations: 74 buffers,
                                            1 cell resized
hold fix (8 ps margin)                      75 endpoints, 75 delay cells; worst hold +5.8 ps,
                                            worst setup +10.1 ps
legalisation of the new and resized cells   152 cells, largest move 28.8 um, HPWL +0.01%
SLVT share                                  9.4% of 212,924 logic cells
==========================================  ===========================================

The route
---------

Pin access on 618 unique instance patterns, then the passes (12 threads, jemalloc, swap file
on):

=====  ==========  ===========  ================
Pass   Time        Violations   r45's route
=====  ==========  ===========  ================
0      38 min 25   63,521       33 min, 64,351
1      55 min 55   9,557        46 min, 9,895
2      34 min 46   7,547        35 min, 7,177
3      19 min 05   225          20 min, 290
4      3 min 13    5            4 min, 9
5-14   about 1 min each; 2 violations through pass 13, 0 after pass 14
=====  ==========  ===========  ================

The router ended with no violation after 2 h 40 min 14 s (its own count), peak 47.8 GB with
the swap file (8 GB of swap used in the second pass, which ran ten minutes longer than r45's);
check_antennas found none. The whole stage took 10,177 s (2 h 50 min). Final stage 71 s, GDS and
picture about a minute.

.. image:: images/r50_gds.png

Sign-off
--------

``signoff run signoff/paju_rtu.toml -j 12 --out build/signoff/r50 --record`` on r50's GDS and
final database, 8,435 s (2 h 21 min; the last timing audits ran one at a time from about
3,000 s to 7,437 s). The tool's lines:

::

    PASS  lock, size, structure, bench, design, placement, coverage, equiv, mutants, gatesim
    PASS  grid         7 of 7, 1037 s
    PASS  lvs          7 of 7, 1128 s
    PASS  drc          3 of 3, 1159 s
    PASS  rtl, crossings
    OPEN  electrical   11 of 13, 2860 s
            fail slew/func/SS and shift/SS: 14 pins over; worst u_stack/_6861_/B 0.361 ns (at most 0.32),
                 u_tri_isect/block_0[999]_reg/D 0.3549 ns
    PASS  parasitics   3 of 3, 2866 s
    OPEN  slack        34 of 36, 2871 s
            fail hold/func/FF and shift/FF: -0.003984 ns, u_node_test/way0_node[132]_reg/QN to
                 u_node_test/fields_8[75]_reg/SI; 1 of 46482 endpoints
    PASS  corners, power (4 of 4, 3033 s)
    PASS  exceptions, constrained, clocks (16 of 16), sdc (7437 s), ir, macros (7658 s)
    PASS  routing      6 of 6, 8428 s
    PASS  goals        3 of 3
    SIGNOFF OPEN paju_rtu (not signed off): 26 passed; open: slack, electrical; not applicable:
      frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.0076 hold_slack_ns=-0.003984 power_mw=113.65 wire_length_um=1.6283e+06

runs/signoff.csv is renewed from this run.

=============================================  =================  =================
Sign-off                                       r45s               r50
=============================================  =================  =================
checks passed                                  24 (2 row fails)   26
setup, worst (func, SS)                        +10.1 ps           +7.6 ps
hold at FF                                     -9.8 ps, 7         -4.0 ps, 1
hold at TT and SS                              -6.4 / -2.4 ps     met
slew pins over 0.32 ns at SS                   92                 14
capacitance pins                               2 to 3             0 (passes)
drc, lvs, routing, clocks, ir                  pass               pass
=============================================  =================  =================

The own checks on r50's final database, beside sign-off: ``vt-mix`` passed (SLVT 9.4%, RVT
77.2%, 1.555 mW at TT) and ``vt-mix-bad`` failed its all-SLVT copy as it must; ``xcheck`` 11 of
11; ``scan-shift`` passed and ``scan-shift-bad`` failed its broken copy as it must. The leakage
recovery (``make leakage`` on sign-off's parasitics) made no swap: its first round's batch
(2,338 to LVT, 8,444 to RVT) left three setup endpoints under the margin with no swap of their
own to undo, so the whole batch was undone, as in r41. ``views`` and ``views-check`` passed
(Liberty models within 0.73 ps of flat timing at SS and FF, 0 of 4,468 arcs off by more than
3 ps), and ``views-check-bad`` failed its spoiled copies as it must.

What is left and its cause, as read:

- Hold: one scan link at FF, u_node_test/way0_node[132]_reg/QN to fields_8[75]_reg/SI, -4.0 ps.
  The ECO's hold fix ended at +5.8 ps on the kit's extraction of r45's wires; the fresh route
  and sign-off's extraction took this endpoint below zero. Not yet read: its slack on the kit's
  extraction before the ECO.
- Slew: 14 pins at SS. Two are new: u_tri_isect/block_0[999]_reg/D and block_1[999]_reg/D on
  net63148, driven by wire63148, a BUFx2 that the ECO's repair_design put on a long wire. The
  ECO's timing read the nets that repair_design made without parasitics (EST-0027: wire load
  models), so a weak buffer on a long new net looked fixed. u_stack/_6861_/B (AOI211x1 SLVT
  _6860_ driving one load) read 367.9 ps on the kit's extraction before the ECO, and
  repair_design reported no violation left, yet the net is as it was; the reason is not yet
  read. The g_bank pins are within 8 ps of the limit.

Not tried in this run: parasitics for the nets that repair_design and the hold fix create
(an estimate from placement for those nets alone), and a second ECO round on the routed ECO
database.
