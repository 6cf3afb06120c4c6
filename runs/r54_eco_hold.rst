r54: hold by threshold in the ECO stage, on r53's route, and a full sign-off run
==============================================================================

r54 is ``make eco final gds`` on 5ced884 over r53's build folder, which the machine kept: every
stage up to detailed routing had the same inputs (their hashes matched), so only the ECO stage
and those after it ran. The ECO stage keeps r53's wiring (``ECO_ROUTE=0``, now the Makefile's
default); what changed in it is a hold round by threshold after the setup and slew rounds.

Why r53 missed hold at sign-off
-------------------------------

r53's sign-off missed hold at FF on two input ports (fetch_rsp_data[227] -2.2 ps and
fetch_rsp_data[499] -0.7 ps, both to u_fetch/fill_data registers), while the ECO stage's own
timing on the kit's extraction read +14.6 ps on the first of them. Reading the two paths side
by side (``report_checks -path_delay min -corner fast`` on r53's ECO database with the stage's
SPEF, against sign-off's hold report): every delay agrees within a picosecond; what differs is
the input delay's reference pin. ``at_mean_arrival`` in the sign-off command's SDC helper picks
the register clock pin whose arrival is nearest the mean at every loaded corner. Sign-off times
hold with FF alone loaded and picked u_fetch/fill_data[340]_reg/CLK (348.7 ps at FF); the flow,
with both corners loaded, picked u_node_test/u_xform/align_recip[47]_reg/CLK (365.5 ps at FF).
The 16.8 ps between them is exactly the gap between +14.6 and -2.2 ps. r53's record gave the
missing port buffer as the cause; that was wrong: input190, a BUFx2, is the port's buffer.

The change (5ced884)
--------------------

- Hold by threshold: each LVT or SLVT logic cell that drives a pin on the worst hold path of an
  endpoint under the margin takes its RVT twin (same footprint and pins, so no wire changes),
  where the setup slack at its output is at least 30 ps. Registers, clock gates and delay cells
  keep theirs. The margin is the stage's 8 ps, and 28 ps on paths from input ports, for the
  reference pin above.
- The ECO's settings are in ``flow/settings_eco.tcl``, read by the ECO stage alone, so that
  changing them redoes that stage and not every stage after the tree.
- The placement check runs on the saved database in a session of its own
  (``flow/check_placement.tcl``): in the first two runs of this stage, check_placement stopped
  with a segmentation fault (``dpl::Opendp::adjustNodesOrient``) after the hold rounds, and it
  passed on the same swaps made in a fresh session from r53's ECO database. The hold rounds time
  on one thread.

The ECO stage
-------------

On the kit's extraction of r53's wires, every round before the new one equals r53's (the flow is
deterministic): setup -131.5 ps to +0.1 ps with 9,734 cells to SLVT, 131 slew pins to 5. The hold
rounds:

::

    ECO hold round 1: 72 endpoints under 8.0 ps, 57 cells to RVT, 0 kept for setup;
                      worst hold 2.0 ps, worst setup 0.1 ps
    ECO hold round 2: 65 endpoints under 8.0 ps, no cell to swap (0 kept for setup)

(the line's "under 8.0 ps" counts the endpoints under either margin, 28 ps from input ports;
b9d61cd names both.) Setup stayed +0.08 ps and the kit's worst hold +1.95 ps, an internal path
with no cell to swap. The stage took about 17 minutes with its extraction, the final stage
117 s, the GDS 41 s. ``make vt-mix`` passed: SLVT 9.0%, RVT 77.2%, LVT 13.8%, 1.551 mW at TT.

.. image:: images/r54_gds.png

Sign-off's slack and electrical checks, run on their own
--------------------------------------------------------

``signoff run signoff/paju_rtu.toml -j 3 --only slack,electrical --out build/signoff/r54s_timing``
(2,583 s), beside the full run below:

::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row paju_rtu:slack: remove the row
    OPEN  electrical   5 of 13 items passed (the 5 slew pins and the 1 capacitance pin of r53)
    figures: setup_slack_ns=8.2e-05 hold_slack_ns=0.001953

Every timing item passes: setup +0.08 ps in func at SS, hold +1.95 ps at FF (u_regs/cmd_data[25]_reg
to u_stack/forward_word_q[1]_reg), +14.4 ps at TT and +21.6 ps at SS, in func and shift. The
two ports of r53 now read +2.8 ps (fetch_rsp_data[227], input190 made RVT: 5.0 ps more) and
+5.3 ps (fetch_rsp_data[499], input491 and u_fetch/place61440 made RVT). The slack row was taken
out of signoff/pending, as the check asks.

Electrical is as on r53. The five slew pins are all on one net, u_node_test/u_xform/_04681_,
driven by align_sum[59]_reg/QN (an SDFHx1, already SLVT) with three loads beside it and the scan
link to u_fetch/g_queue[0].slot_q[0]_reg/SI far away; the capacitance pin u_stack/_6849_/Y is an
AOI21x1, already SLVT, whose 23.04 fF limit is the same in every threshold flavour. Both need a
buffer or a larger cell, so new wire.

The patch route prototype
-------------------------

To give the ECO's buffers wire without routing the design again, ``flow/patch_route.tcl``
routes only the ECO's nets in a scratch copy of the database, cut to windows around them, in
which every other net keeps its pins but holds its wire as fixed special shapes. Trials on r53's
ECO database with the wires of the two electrical nets (u_stack/_2447_ and
u_node_test/u_xform/_04681_) removed, in the order run:

=====================================================  =========================================
Held nets                                              Router
=====================================================  =========================================
marked special, regular wires kept                     wires not read as obstacles; segmentation
                                                       fault while writing access points
one special net with every held pin and shape          first pass 22 min 54 s (4 h 12 min CPU),
                                                       25 violations (15 shorts); stopped
held pins left without a net                           24 violations left after three passes,
                                                       shorts against held pins among them
a special net for each held net, the router's own      first pass 1 min 5 s, none left after the
pin access                                             second; then DRT-0300 (no preferred access
                                                       point) and no wire written
the same, access points from the database              first pass 1 min 22 s (25 violations), none
(``-no_pin_access``)                                   after the second; both nets written
=====================================================  =========================================

The wire path iterator does not give the router's patches (RECT, 337,708 in r53's DEF), and
``dbWireDecoder::getRect`` cannot be called from Tcl or Python, so the patches of held nets and
of the rerouted nets are read from DEF files (some carry TAPER before their point).

Then the ECO stage's routed path by hand on r54's ECO database (r55, not a run of the flow):
two port buffers (scan_en, test_mode), repair_design at a 10% margin on the kit's extraction
(68 slew and 4 capacitance violations: 68 buffers, 3 cells resized) and the hold fix (20 delay
cells, worst hold +8.1 ps), 93 new or resized cells legalised with a largest move of 28.5 um, on
180 nets. The port buffers' nets reach across the die, so the windows kept 155,571 of 219,471
cells and 2.9 million held shapes with 243,709 patches; the router's first pass reached 10% in
4 minutes at 40 GB resident beside the full sign-off run below, and was stopped to keep that
run. The copy back into the design has not run. Windows around each pin's short stretch
rather than a net's whole box, or the long nets in a run of their own, are the next step.

Full sign-off run
-----------------

``signoff run signoff/paju_rtu.toml -j 12 --out build/signoff/r54 --record``, started with the
GDS at 11:04; a full run took 8,435 s in r50; here 10,015 s (2 h 47 min), beside the --only runs. The tool's lines, in order:

::

    PASS  lock, size, structure, design, bench (170 s), coverage (348 s), crossings, equiv,
          mutants (764 s), gatesim 24 of 24 (865 s), grid 7 of 7 (1211 s), placement (1645 s),
          rtl 7 of 7 (1766 s)
    PASS  drc          3 of 3, 1782 s
    PASS  power        4 of 4, 3397 s     power_mw=113.78
    PASS  lvs          7 of 7, 3545 s
    PASS  parasitics   3 of 3, 3931 s
    OPEN  electrical   5 of 13, 3931 s    as in the run above
    FAIL  slack        36 of 37, 3938 s   fail pending/*: nothing fails under the pending row
                                          paju_rtu:slack: remove the row
    PASS  corners      11 of 11, 3938 s
    PASS  macros       15 of 15, 6756 s
    FAIL  clocks       14 of 16, 9027 s   slew/func/TT and shift/TT: 89.12 ps (at most 60),
                                          u_stack/forward_word_q[59]_reg/CLK; 29 of 22252 pins over
    PASS  exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21 (9028 s), ir 2 of 2 (9255 s)
    PASS  routing      6 of 6, 10015 s    wire_length_um=1.6344e+06
    PASS  goals        3 of 3
    SIGNOFF FAIL paju_rtu (not signed off): 25 passed; failed: slack, clocks; open: electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack row was taken out of signoff/pending while this run was going, and it had read the
file at its start, so its slack check failed only on that row. Run again on its own with the
file as committed, ``signoff run signoff/paju_rtu.toml -j 2 --only slack --out
build/signoff/r54s_slack`` passed: 36 of 36 items, 2,071 s. runs/signoff.csv is renewed from the
full run's figures (``--record``).

Clocks fails for the first time on this RTL's layout: r53's clocks check had not finished, and
the ECO's swaps changed no clock cell (the worst pin's leaf driver,
clkbuf_4_8__f_u_stack/forward_gclk, is the same BUFx24 LVT in r53's netlist), so the slew comes
from r53's tree as routed; the flow's estimate after the tree read at most 47.7 ps at TT (r51).
It is listed in signoff/pending as paju_rtu:clocks; its cause was not read beyond the worst pin.

So r54 has every sign-off check passing except electrical (5 slew pins, 1 capacitance pin) and
clocks (clock slew at 29 register pins at TT), both of which need new wire or buffers.
