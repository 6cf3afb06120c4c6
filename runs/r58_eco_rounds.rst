r58: the patch route in rounds, each checked by the router's own rules on the whole design
=========================================================================================

r58 is ``make gds`` of 705a352 on r53's route, which the build folder kept (every stage up to
routing had the same inputs), then a full sign-off run. The threshold rounds and the named edits
repeat r57's (setup -131.5 ps to +0.1 ps on the kit's extraction with SLVT at 8.9%, 131 slew pins
to 5, hold +2.0 ps; 9 new or moved cells on 16 nets). What is new is how the 16 nets are routed.

Why r57's drc missed
--------------------

The router's own checker (``drt::check_drc``) was run on r57's databases in two 6 um boxes around
r57's two M3.S.6 markers:

- on r57's ECO database (the whole design, rerouted wires copied back): both markers, as
  Corner Spacing on M3, between eco_buffer_3_net and u_tri_isect/_08767_ at (211.41, 117.74) um
  and between the frame_clk leaf and u_node_test/u_box_test/net56253 at (274.88, 102.66) um;
- on r57's scratch database (the same wires, every other net held as special shapes): nothing.

So in the scratch copy the router does not apply corner-to-corner spacing between a rerouted
wire and a held one, however the held wire is drawn (r56 held vias as vias, r57 as the
rectangles of their layers). The cause inside the router was not traced; the stage now checks
the result where the rule is seen.

The rounds
----------

After each round of the patch route the wires are copied back, the database is written, and a
session of its own (``flow/eco_drc.tcl``) runs the router's check in a box around each rerouted
net's wire (its extent and 1 um). Each marker between a rerouted net and a held net becomes a
shape of the held net, the marker's own rectangle on its layer, in the next round's scratch
copy; the held wire itself does not change, and the router keeps its ordinary spacing from the
filled gap. A marker between rerouted nets alone, a marker at a gap already held, or one left
after the fifth round stops the stage; so would a line of the report that is not read.

Markers between held wires alone are counted and left. The same boxes on r57's ECO database hold
282 markers, 261 of them between held wires (spacing, end-of-line and corner markers at the
edges of the checker's work tiles, many on M2 tracks at y = 103.752 um); r56's held wires were
the same, and sign-off's routing check, which runs the same checker on tiles of its own, found
none of them on r56.

::

    round 1: 0 gaps held;  patch route 0 violations left; 282 markers, 21 on rerouted nets
             (11 distinct pairs, r57's two among them: 9 on eco_buffer_3_net, one on the
             frame_clk leaf, one on net62676)
    round 2: 11 gaps held; patch route 0 violations left; 263 markers, 2 on rerouted nets
             (one pair, reported twice: eco_buffer_3_net and tester[3].u_tester/_17524_, M3)
    round 3: 12 gaps held; patch route 0 violations left; 265 markers, 4 on rerouted nets
             (two pairs, each reported twice: eco_buffer_3_net and u_fetch/_1664_, and
             eco_buffer_3_net and u_node_test/u_box_test/net54334, both on M4)
    round 4: 14 gaps held; patch route 0 violations left; 261 markers, none on rerouted nets

Every marker after round 1 lies on eco_buffer_3_net within 1 um of (217.0, 105.7) um, where its
50 um wire from eco_buffer_3 at (211.0, 125.3) um to its three loads at x 254 to 259 um turns
through a crowded patch (a clock leaf buffer BUFx24 and hold delay cells among its
neighbours). Each round's patch route took about 5 minutes on 15 threads; the whole stage
2,534 s (threshold rounds, edits, four rounds, antenna check, save and placement check), with
no antenna violation and every net routed. The stage ran without jemalloc preloaded: with it,
three of six earlier runs stopped with segmentation faults; this run, without it, did not.

Before the stage ran, the round-2 route was tried by hand on r57's edits database with r57's two
markers held as gaps: both were gone, and the 9 other pairs (8 on eco_buffer_3_net, one on
net62676), which the two small boxes had not reached, were still there, as round 1 of the stage
then found. With all 11 held, the same trial left the one pair that the stage's round 2 found.

.. image:: images/r58_gds.png

Full sign-off run
-----------------

``signoff run signoff/paju_rtu.toml -j 12 --out build/signoff/r58 --record``, started with the
GDS at 22:21 with signoff/pending emptied (r56's rows for drc, routing and electrical taken out
in 705a352), with nothing else running beside it but, in its third hour, a CI run in a clone.
The tool's lines, in order:

::

    PASS  lock, size (70 s), structure, design, bench (182 s), coverage (314 s), equiv, grid,
          mutants, gatesim 24 of 24 (845 s), rtl 7 of 7 (1316 s), placement 4 of 4 (1336 s),
          crossings 7 of 7 (2167 s)
    PASS  drc          3 of 3, 2383 s
            note: the deck ran on 194 of the die's 968 windows; --seed draws others
            note: 168444 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  power 4 of 4 (3136 s), electrical 13 of 13 (3460 s), parasitics 3 of 3,
          slack 36 of 36 (3468 s), corners 11 of 11, lvs 7 of 7 (3558 s), macros 15 of 15
    PASS  exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16 (9702 s), sdc 21 of 21,
          ir 2 of 2 (9916 s)
    PASS  routing      6 of 6, 11093 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  goals        3 of 3
    N/A   frozen, antenna (the kit has no rules), rebuilt, levels, faults, record
    figures: setup_slack_ns=0.000102 hold_slack_ns=0.001928 wire_length_um=1.634e+06
             power_mw=113.78 timed_endpoints=93586
    SIGNOFF PASS paju_rtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
             record

The whole run took 11,093 s (3 h 5 min). From report.json: setup +0.10 ps in func at SS (+0.17
ps at TT, +0.23 ps at FF), hold +1.93 ps at FF (+14.1 ps at TT, +20.6 ps at SS), the same in
shift; router violations 0 and drc violations 0; static drop 1.22% (8.57 mV) against 2.0%;
clock slew 41.7 ps; 113.78 mW on the workload, 1.59 mW of it leakage; 212,944 placed cells.
runs/signoff.csv is renewed from this run (``--record``).

The flow's own timing on the kit's extraction of the ECO database (flow/extract.tcl, both
corners) had read setup +0.10 ps and hold +1.93 ps, with no slew or capacitance violation,
before sign-off's slack check ended.

What this run does not cover: the leakage recovery to the product Vt mix was not run on this
closed database, nor its own level's sign-off; the hand-off views were not written from it; the
14 clock-gate clock pins over 60 ps at TT read on r54 were not read again (sign-off's clock slew
counts registers and passed).
