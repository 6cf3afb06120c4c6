r51: the whole flow of 346f8f7 (slot picks), from synthesis
============================================================

r51 is ``make route`` on 346f8f7 in an empty build folder: the RTL of 9ed8f04 with the slot
picks changed (the hit output's done pick and the miss table's fetch request pick circular from
the one after the last taken, and the free pool without claimed slots), and the flow, settings
and constraints of 4838703. It is the new layout that the RTL change needs. This machine ran
the stages about 2.7 times slower than r45's (synthesis 505 s against 245 s, global placement
1,357 s against 510 s), with the bench's runs and a CI run from a clean clone beside it at times.

Stages before routing
---------------------

=================  ========  ========  =============================================================
Stage              r51       r45       r51 figures
=================  ========  ========  =============================================================
synth              505 s     245 s     185,495 cells, 33,779.1 um2 (r45: 185,063, 33,734.5 um2)
floorplan to pdn   481 s     194 s
global_place       1,357 s   510 s     199,845 logic cells, no unconstrained endpoint
place              1,571 s   895 s     -23.3 ps (TNS -3.6 ns); r45 -55.0 ps (TNS -35.3 ns)
tree               443 s     133 s
cts                2,125 s   965 s     -109.2 ps (TNS -109.0 ns), hold +15.0 ps, 5,619 delay cells,
                                       SRAMs 49.1 to 69.5 ps ahead (worst 10.9 ps from the 60 ps
                                       target), worst macro-input hold +25.6 ps
global_route       4,161 s   1,507 s   no overflow after 32 extra passes (r45: 23), 31.55% used,
                                       M2 50.46%, M3 47.00%, M4 40.56%, 2,017,054 um; -77.9 ps
                                       (TNS -60.0 ns), hold +15.0 ps after 555 more delay cells
                                       (6,174 in all; r45: 1,289 and 7,192)
=================  ========  ========  =============================================================

Against r45 the new RTL adds 432 cells at synthesis. Placement and global routing ended with
better setup than r45's (-77.9 ps against -90.7 ps after global routing's repair) and 1,018
fewer delay cells; the tree's stage ended 12.9 ps worse. The figures are the flow's own, with
parasitics estimated from placement and from the global routes.

The tree's TT clock slew, from ``make clock-slew STAGE=tree`` (wires from placement): 22,451
clock pins, worst 47.7 ps, none over 60 ps (r45: 48.0 ps); core_clk register arrivals 438.3 to
545.6 ps.

Detailed routing
----------------

Detailed routing (twelve threads, jemalloc, the swap file of 48 GB) started on the global-route
database. Its first pass, from the router's own lines:

=====  ==================  ===========  ===========  =========================
Pass   Mode                Time         Violations   Router's peak
=====  ==================  ===========  ===========  =========================
0      every net           1 h 7 min    63,432       47.8 GB
=====  ==================  ===========  ===========  =========================

r45's first pass took 33 min and left 64,351 on the RTL before, on the faster machine. By
layer and kind the count is r45's within a few percent (M2's end-of-line keep-out 22,155,
r45: 22,467; M2 shorts 3,409, r45: 3,460). The first pass laid 1,640,077 um of wire (r45:
1,635,382 um) and 2,241,154 vias. The second pass was running when this record was written; the
stage did not finish, so r51 has no routed database yet, and neither the ECO stage nor sign-off
has run on the RTL of 346f8f7.

CI from a clean clone (r52)
---------------------------

r52 is a clean clone of 72edd84 run as CI runs it (``.ci/run`` with ``CI=true`` and an empty
home), beside r51's global and detailed routing: all four steps passed in 3,074 s (bench,
coverage and mutants 1,112 s, flow through global placement 2,694 s with final overflow 0.0993,
early sign-off 380 s, floorplan check 65 s). Its bench, coverage and mutant figures are the
README's: every run passes, node interval 2.000 and node visit 15.958 cycles, lines 1,448 of
1,448, branches 659 of 669, mutants 27 of 30 and 15 of 20 in control logic.
