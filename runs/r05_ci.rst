r05: the CI test on a clean build
=================================

``make ci`` was run from scratch into its own build folder (``make ci BUILD=build/ci``), as
``.ci/run`` does on a clean checkout, on the RTL of that moment (173,893 cells after synthesis).

==========================================  =========  ========
Step                                        Result     Time
==========================================  =========  ========
design.json against rtl/, then signoff      pass       1.7 min
``--only lock,design,bench``                (3 of 3)
synthesis                                   pass       9.1 min
floorplan, macros, pins                     pass       1.6 min
taps and power grid, supply checks          pass       4.0 min
global placement, scan swap, legalization   pass       19.5 min
``signoff --early`` on that database        partial,   4 min
                                            5 of 5
floorplan check, and its spoiled case       pass       1 min
total                                       4 passed,  39.7 min
                                            0 failed
==========================================  =========  ========

The early sign-off passed lock, placement (taps), exceptions, constrained and sdc, and noted
that the reset ports are timed by ``set_max_delay`` alone. Its worst setup slack after global
placement was -476 ps.

The run takes twice the 20 minutes that CI aims at. Global placement of 186,000 cells is half of
it: the timing-driven placer runs ``repair_design`` twice, about five minutes each. Synthesis is
single-threaded. Both follow the design's size (r01), which is three times the plan.

One timing-driven pass instead of two (``-timing_driven_net_reweight_overflow {30}``) was tried
on the r06 power-grid database. The stage took 13.3 minutes instead of about 19, but the worst
slack after global placement fell from -526 to -654 ps, so the flow keeps both passes.

The floorplan check failing on a bad input
------------------------------------------

``make check-floorplan-bad`` spoils a copy of the placed database with
``tests/cases/floorplan_bad/break.tcl``: it turns a stack macro by 90 degrees, moves the
ray_in_valid pin to the bottom edge and drops a buffer into the notch. The check must then
fail on each of the three, and did::

    FAIL notch cells    1 instances in the notch {u_node_test/u_box_test/tester[3].u_tester/place49969}
    FAIL macros         10 macros {u_stack/g_bank[0].u_bank/u_sram.u_macro R90} ...
    FAIL pin sides      1253 pins, 104 misplaced {scan_out[0] bottom M5} ...

The turned macro also moves the start of the macro row, so the bottom-edge pins beyond it are
reported too. The same check passes every item on the unspoiled database.

An earlier form of this test, on a database that was not legalized after global placement,
showed 27 cells in the notch on the good database as well: the global placer had spread them
there in spite of the blockage. Global placement now ends with a legalization.

r07: the same test with the tie repair, the constant-flop list and the halo check
---------------------------------------------------------------------------------

``make ci BUILD=build/ci2`` from scratch, with the changes of r06 and the halo item of the
floorplan check, and with mutants now in the first step (``--only lock,design,bench,mutants``):

==========================================  =========  ========
Step                                        Result     Time
==========================================  =========  ========
bench and mutants                           pass,      11 min
                                            mutants open
synthesis                                   pass       7.7 min
floorplan, macros, pins                     pass       1.2 min
taps and power grid, supply checks          pass       3.1 min
global placement, ties, scan swap, legal    pass       16.8 min
``signoff --early``                         partial,   4.3 min
                                            5 of 5
floorplan check, and its spoiled case       pass       1 min
total                                       4 passed,  44.0 min
                                            0 failed
==========================================  =========  ========

Global placement listed 42 flops with a constant D and left them out of its check. The spoiled
database now also fails the halo item, because the turned macro covers rows::

    FAIL halos    1127 cells within 1.0 um of a macro _22_ _23_ _24_ _26_

The flow as it lands keeps the state that the fresh-clone CI run passed (28eed0f). The r07
changes ran in the working tree, not in a fresh clone, so they come back after one.
