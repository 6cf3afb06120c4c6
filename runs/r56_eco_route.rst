r56: named edits for slew, capacitance and clock slew, routed with every other wire held
======================================================================================

r56 is the ECO stage with its routed path (``ECO_ROUTE=1``, now the Makefile's default) on
r53's route, which the build folder kept, then ``make final gds`` and a full sign-off run. The
threshold rounds repeat r54's exactly (the flow is deterministic: setup -131.5 ps to +0.1 ps with
9,734 cells to SLVT, 131 slew pins to 5, 57 cells to RVT for hold). What is new comes after
them: seven named edits (``flow/eco_edits.tcl``) for r54's two open sign-off checks, their 14
nets routed in a scratch copy where every other wire is held (``flow/patch_route.tcl``), and
the wires copied back.

What r54's misses were
----------------------

Read in sign-off's own parasitics of r54 (build/signoff/r54/parasitics) with the kit's TT, SS
and FF Liberty and the flow's constraints:

- Clock slew at TT, 29 register clock pins over 60 ps (80 to 89 ps), on five leaf nets. Each
  leaf buffer stands 15 to 60 um from its registers (clkbuf_4_8__f_u_stack/forward_gclk at
  (42.4, 86.1) um drives seven registers at x 21.7 to 28.0, y 65.6 to 73.4: 20.6 fF of wire, 29.7
  ps of wire delay at SS), and the leaf wire on M2 to M4 makes the slew. On
  u_node_test/u_xform/align_clk's leaf the buffer is near the middle of its registers but the
  far register, align_recip[77]_reg, is 18 um away: with the cell replaced in the same
  parasitics, a BUFx24 in place of the BUFx4 still left 62.9 ps there. The same reading lists 14
  clock-gate clock pins over 60 ps at TT, which sign-off's register count leaves out; they were
  not mended.
- Capacitance: u_stack/_6849_ (AOI21x1, the largest AOI21) drives one pin 57 um away, 23.6 fF of
  wire.
- Slew: u_node_test/u_xform/align_sum[59]_reg/QN (SDFHx1) drives three loads 57 um to the right
  and its scan successor 33 um up, 27.1 fF of wire; 0.335 ns at SS at the three loads.

The setup and hold slacks at the registers of the moved leaves were read first: at least 241 ps
of setup at SS and 15.7 ps of hold at FF at their D pins, 22.9 ps at their outputs, so a leaf's
latency could move by some picoseconds either way.

The edits
---------

::

    ECO edit 1: BUFx4_ASAP7_75t_R eco_buffer_1 on u_stack/_2447_ for 1 loads at 36.8 57.6 um
    ECO edit 2: BUFx4_ASAP7_75t_R eco_buffer_2 on u_node_test/u_xform/_04681_ for 3 loads at 211.0 126.0 um
    ECO edit 3: clkbuf_4_8__f_u_stack/forward_gclk to 25.5 69.7 um, centre of 7 registers, with 0 dummy loads
    ECO edit 4: clkbuf_4_9__f_u_stack/forward_gclk to 28.7 81.5 um, centre of 4 registers, with 1 dummy loads
    ECO edit 5: clkbuf_6_31__f_u_node_test/u_box_test/normal_clk to 297.3 105.8 um, centre of 7 registers, with 0 dummy loads
    ECO edit 6: clkbuf_6_26_0_u_node_test/u_xform/frame_clk to 279.1 103.3 um, centre of 10 registers, with 0 dummy loads
    ECO edit 7: u_node_test/u_xform/align_recip[77]_reg/CLK copied as eco_clock_7 at 230.1 95.2 um for 1 loads
    ECO: 8 new, moved or resized cells on 14 nets, routed again with every other wire held

The 8 cells were legalised with every other cell locked (largest move 8.9 um: clkbuf_4_9 ended
at (29.2, 90.0) um and eco_buffer_1 at (29.7, 57.4) um). The four moved leaf buffers' parent
nets, the copied buffer's parent and the leaf that lost its far register are among the 14 nets;
none of them has a non-default rule.

The patch route
---------------

The stage's first run stopped in the scratch route: with ``pin_access`` run there on the
cut-down design (as the prototype did), the router's first pass stood at 338,000 violations half
way, after 16 minutes, and was stopped. On r53's two-net trial database the same script had not
reached a tenth of its first pass in five minutes, nor had it with the held patches left out,
while without that ``pin_access`` call it reached a tenth at once and ended with no violation,
as the earlier trial without it had. So pin access now runs in the ECO session on the whole design, after the
legalisation and before the edits database is written, and the scratch route reads the access
points from the database. With that (19 s on ten threads):

::

    patch route: 14 nets in 14 windows of 8 um; 188626 cells and 165219 supply shapes outside
                 removed; 214201 nets held with 588553 shapes and 48526 patches
    passes 0 to 6: 133, 4, 9, 8, 6, 6, 0 violations; detailed route 5 min 21 s (ten threads)
    patch route: 0 violations left

The copy back (``copy_wire`` in flow/eco.tcl, first run here) rebuilt the 14 wires with their
patches from the scratch DEF; check_antennas found no violation and every net is routed.
Before it ran on the design, ``copy_wire`` was tried on r54's final database: 31,188 wires
(every 97th net, every fifth net with patches, and the NDR net clknet_0_u_stack/forward_gclk)
were destroyed and copied back from a second copy of the database, and every one had the same
shapes as before (0 of 31,188 different).

How r56 was made
----------------

The GDS that was signed off came from these steps, each the stage's own code: flow/eco.tcl as
first run, up to its edits database (before pin access was moved); pin access on that database
in a session of its own; flow/patch_route.tcl without its pin access (as now committed), on ten
threads; the copy back, check_antennas and the save (flow/eco.tcl's code) in a session of their
own; then ``make final gds`` (final 95 s, GDS 41 s). A run of ``make eco`` on the committed
stage stopped with a segmentation fault (signal 11, inside jemalloc) in its hold rounds, on one
thread, after the threshold rounds; run again by hand with the same command into a folder of
its own (r56b), it passed that point.

r56b, the committed stage run end to end (pin access in the ECO session, the patch route on
15 threads), made the same database: the same 219,381 cells with the same
types and places, and the same wire on each of the 213,782 routed nets (length and shape count;
every shape of the 14 rerouted nets compared), its first pass again 133 violations and none
left; check_placement found its database legal.

On the kit's extraction of the result (flow/extract.tcl) with the flow's constraints and both
corners: setup +0.10 ps, hold +1.90 ps (u_stack/forward_word_q[1]_reg/SI; r54 read +1.95 ps),
no slew or capacitance violation. With the TT Liberty alone: no register clock pin over 60 ps,
the worst register or macro clock pin 43.7 ps (an SRAM's clk); the registers read on the mended
leaves 11.5 to 16.7 ps at TT. ``make vt-mix`` passed: SLVT 9.0%, RVT 77.2%, LVT 13.8%, 1.551 mW
at TT.

.. image:: images/r56_gds.png

Full sign-off run
-----------------

``signoff run signoff/paju_rtu.toml -j 12 --out build/signoff/r56 --record``, started with the
GDS at 16:50 with signoff/pending emptied (r54's rows for electrical and clocks taken out), beside
the r56b stage run and, from its second hour, the r57 work below. The tool's lines, in order:

::

    PASS  lock, size, design, structure, bench (163 s), coverage (293 s), equiv (422 s),
          mutants (751 s), gatesim 24 of 24 (912 s), rtl 7 of 7 (1345 s), grid 7 of 7 (1506 s),
          crossings 7 of 7 (1921 s), placement 4 of 4 (2641 s)
    FAIL  drc          3 of 4, 2964 s
            fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at
            (257.79, 104.43) in paju_rtu, (274.89, 102.66) in paju_rtu; stock blocks have none
            note: the deck ran on 194 of the die's 968 windows
    FAIL  electrical   7 of 13, 3177 s
            fail capacitance/{func,shift}/{SS,TT,FF}: 1 pins over; worst u_stack/_6834_/Y
            23.07 fF at SS, 23.1 at TT, 23.15 at FF (at most 23.04)
    PASS  parasitics 3 of 3, slack 36 of 36 (3187 s), macros 15 of 15, corners 11 of 11
    PASS  exceptions 3 of 3, clocks 16 of 16, constrained 19 of 19 (9852 s), sdc 21 of 21,
          power 4 of 4 (10080 s), lvs 7 of 7 (10490 s), ir 2 of 2 (10701 s)
    FAIL  routing      5 of 6, 12567 s
            fail rules/Corner_Spacing/M3: 8: clknet_6_26_0_u_node_test/u_xform/frame_clk and
            u_node_test/u_box_test/net56253 at (274.887, 102.661); eco_buffer_2_net and
            fill_data[206], holdfix_cts1_1104_net, holdfix_cts1_2591_net, net555,
            tester[0].u_tester/net59780, tester[3].u_tester/_17524_ and u_node_test/u_xform/_03277_
    PASS  goals        3 of 3
    SIGNOFF FAIL paju_rtu (not signed off): 25 passed; failed: routing, drc, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.000102 hold_slack_ns=0.001903 wire_length_um=1.634e+06
             power_mw=113.78

Every slew item passes (r54's five pins mended) and so does clocks, for the first time on this
RTL's layout (r54's 29 register pins mended). Slack: setup +0.10 ps in func at SS, hold +1.90 ps at FF (r54: +0.08 and +1.95).
The whole run took 12,567 s (3 h 30 min), longer than r54's 10,015 s beside the other runs.

The two drc markers, read in the final database: at (257.79, 104.43) the M3 end of
eco_buffer_2_net (257.760 to 257.778, 104.328 to 104.421) and the M3 enclosure of a VIA23 of
holdfix_cts1_1104_net (257.791, 104.431 corner), 13 nm by 10 nm apart corner to corner; at
(274.89, 102.66) the M3 end of the leaf clknet_6_26_0_u_node_test/u_xform/frame_clk and a VIA23
of u_node_test/u_box_test/net56253. Both held nets' vias were held in the scratch route as vias
(special shapes with a via), whose enclosures the router did not read for its corner-to-corner
spacing; the full route has no such marker. The capacitance pin u_stack/_6834_/Y drives the
buffer u_stack/place48935 89 um away; it was just under the limit on r54 (not listed) and the
wire of the new buffer on its sibling u_stack/_2447_ runs beside it.

The routing check's 8 pairs are the same kind, found by the router's checker on every tile
(the drc deck ran on 194 of 968 windows): all between a rerouted net (seven on eco_buffer_2_net,
one on the frame_clk leaf) and held nets.

The three are in signoff/pending as paju_rtu:drc, paju_rtu:routing and paju_rtu:electrical. runs/signoff.csv is renewed
from this run (``--record``).

r57: the two mends, judged by drc and electrical alone
------------------------------------------------------

- ``flow/patch_route.tcl``: a held via is held as the rectangles of its layers (bottom metal,
  cut, top metal), each a special shape of its net.
- ``flow/eco_edits.tcl``: a buffer halfway on u_stack/_2435_ (u_stack/_6834_ to
  u_stack/place48935), as on its sibling.

The committed ECO stage ran by hand into a build folder of its own (every stage before it
linked to this build folder's), three times: the first two stopped with a segmentation fault
(signal 11, once in ``sta::GraphDelayCalc::findDelays`` during the slew rounds on 15 threads,
once in Tcl's command lookup after the hold rounds; both with jemalloc), the third, without it, with an error of the edit list
(u_stack/_2435_'s load is the buffer u_stack/place48935, not u_stack/_6835_/B; mended); the
fourth, also without it, ran through: 9 new or moved cells on 16 nets, the patch route 145
violations after its first pass and none after its last (3 min 58 s), no antenna violation,
placement legal. The final stage and the GDS ran by hand from the Makefile's commands. A copy of
the sign-off configuration naming that folder's database and GDS (not committed) ran
``--only drc,electrical -j 3`` (build/signoff/r57s) beside the full run above:

::

    PASS  electrical   13 of 13, 2588 s
    FAIL  drc          3 of 4, 3893 s
            fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at
            (211.42, 117.75) in paju_rtu, (274.89, 102.66) in paju_rtu

The buffer on u_stack/_2435_ mends electrical: every item passes. Holding vias as layer
rectangles does not mend drc: the marker at (274.89, 102.66) is still there and one new marker
is at (211.42, 117.75), 8 um from eco_buffer_2 at (211.2, 125.4). So the router of the scratch route
keeps no corner-to-corner spacing on M3 to held shapes, whether held as vias or as rectangles;
the cause lies in how it reads special shapes, and is not mended. Not tried here: holding the
nets beside the rerouted ones as regular nets, or a check of the rerouted wires against the
rule before the copy back. r57's routing check (the 8 pairs on r56), and every other check,
were not run on it.
