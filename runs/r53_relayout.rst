r53: the whole flow of 346f8f7 (slot picks) again, from synthesis to sign-off
=============================================================================

r53 is ``make route`` on c486129 in an empty build folder: the RTL of 346f8f7 with the flow,
settings and constraints of r51, except that detailed routing runs on all fifteen cores (r51
and r50 used twelve). r51's build folder was not available, so every stage ran again. The
machine's synthesis took r45's time (239 s against 245 s); its router used 14 cores on average
in the first pass and took 43 min 33 s for it (r45: 33 min on twelve threads).

Stages before routing
---------------------

Every figure before routing equals r51's: the flow is deterministic at its fixed thread counts.

=================  ========  ========  =============================================================
Stage              r53       r45       r53 figures (all equal to r51's)
=================  ========  ========  =============================================================
synth              239 s     245 s     185,495 cells, 33,779.1 um2
floorplan to pdn   270 s     194 s
global_place       645 s     510 s
place              659 s     895 s     -23.3 ps (TNS -3.6 ns)
tree               176 s     133 s
cts                964 s     965 s     -109.2 ps (TNS -109.0 ns), hold +15.0 ps, 5,619 delay cells,
                                       worst macro-input hold +25.6 ps
global_route       2,149 s   1,507 s   no overflow after 32 extra passes, M2 50.46%, M3 47.00%,
                                       M4 40.56%, 2,017,054 um; -77.9 ps (TNS -60.0 ns), hold
                                       +15.0 ps after 555 more delay cells (6,174 in all)
=================  ========  ========  =============================================================

Synthesis to the end of global routing took 5,102 s (1 h 25 min).

Detailed routing
----------------

Fifteen threads, jemalloc, the swap file of 48 GB. From the router's own lines:

=====  ==================  ===========  ===========  =============================
Pass   Mode                Time         Violations   r45's route (twelve threads)
=====  ==================  ===========  ===========  =============================
0      every net           43 min 33    63,432       33 min, 64,351
1      every net           56 min 26    9,837        46 min, 9,895
2      every net           38 min 41    7,317        35 min, 7,177
3      around violations   23 min 22    207          20 min, 290
4      around violations   4 min 10     28           4 min, 9
5-15   around violations   46 s-2 min   4
16-21  around violations   22 s-2 min   2
22     around violations   1 min 13     0            r45 cleared its last two at pass 25
=====  ==================  ===========  ===========  =============================

The router ended with no violation after 3 h 6 min 9 s (its own count; 41 h 8 min of CPU, so
about 13 of the 15 threads busy on average), peak 47.8 GB counting the swap file; check_antennas
found none. It laid 1,634,400 um of wire and 2,198,761 vias. The stage took 11,350 s. The first
pass left r51's count exactly (63,432 on twelve threads), so the router's result did not change
with its thread count; on this machine each pass took 1.2 to 1.3 times r45's, so fifteen threads
here did not make up for slower cores.

ECO stage, final stage, GDS
---------------------------

To leave sign-off time within the session, the ECO stage ran with ``ECO_ROUTE=0`` (threshold
swaps alone, the routed wiring kept), as r45 did; 481 s with its extraction. On the kit's
extraction of r53's wires: setup -131.5 ps (TNS -32.0 ns) and hold +1.95 ps at FF before the
ECO (r45: -103.2 ps and -5.2 ps). Six setup rounds took 9,734 cells to SLVT (9,192, 424, 82, 22,
7 and 7; 177 left out for hold), and the slew round 38 drivers more; the SLVT share is 8.9% of
212,940 cells. After them: setup +0.1 ps (TNS 0), hold +1.95 ps, and 5 pins over the slew limit
whose drivers have no SLVT twin to take (131 before the slew round). Port buffers, repair_design
and the post-route hold fix need the ECO's router and were not run.

The final stage took 88 s and the GDS 35 s. ``make vt-mix`` on the final database passed: SLVT
9.0% (at most 28%), RVT 77.2% (at least 30%), LVT 13.9%, 1.551 mW at TT with the macros' views.

.. image:: images/r53_gds.png

Sign-off
--------

Sign-off ran as six ``signoff run signoff/paju_rtu.toml --only ...`` runs side by side from the
end of the GDS (-j 2 to 4 each, 15 cores in all), each in a folder of its own under
build/signoff/r53s_*, because a full run audits its late timing checks one at a time (r50:
2 h 21 min) and would not have ended within the session. Each run's verdict is PARTIAL, so r53
has no single verdict and runs/signoff.csv was not renewed. The lines as read:

::

    PASS  lock, size, design, structure, crossings (415 s), equiv (492 s), placement (505 s),
          bench (709 s), gatesim 24 of 24 (1243 s), rtl 7 of 7 (1454 s), goals 3 of 3
    N/A   frozen, antenna
    PASS  lvs          7 of 7, 460 s
    PASS  drc          3 of 3, 2933 s
    PASS  power        4 of 4, 878 s       power_mw=113.78
    PASS  ir           2 of 2, 1464 s      drop/VDD 1.0027 % (at most 2), 7.02 mV;
                                           drop/VSS 1.2246 % (at most 2), 8.57 mV,
                                           both at u_cache/g_way[1].u_tag.u_macro
    PASS  grid         7 of 7, 1796 s
    PASS  routing      6 of 6, 2198 s      wire_length_um=1.6344e+06
    OPEN  electrical   5 of 13, 2233 s     slew/func/SS and shift/SS: 5 pins over, worst
                                           u_node_test/u_xform/_08726_/A1 0.3354 ns (at most 0.32);
                                           capacitance at every corner: 1 pin,
                                           u_stack/_6849_/Y 24.44 to 24.62 fF (at most 23.04)
    PASS  parasitics   3 of 3, 2236 s
    OPEN  slack        34 of 36, 2239 s    hold/func/FF and shift/FF: -0.002192 ns,
                                           fetch_rsp_data[227] to u_fetch/fill_data[227]_reg/D;
                                           2 of 46501 endpoints, 0.002859 ns in all
    PASS  corners      11 of 11, 2240 s    setup_slack_ns=8.2e-05

coverage and mutants passed on the same RTL earlier in the session (r53_rtl: bench 16 of 16,
coverage 3 of 3, mutants 2 of 2 with the survivors of the README's Mutants row). clocks, macros, sdc,
constrained and exceptions (with grid in their run) had not finished when this record was written at the session's hand-in, so they are not judged on r53.

The open items are the ones the ECO stage's router exists for: the hold miss is at an input port
that meets its flop without a port buffer, and the slew and capacitance pins have drivers with
no SLVT twin; port buffers, repair_design and the post-route hold fix were left out with
``ECO_ROUTE=0``. On this machine the flow to the GDS took 5 h 1 min (synthesis 02:43, GDS at
07:33), so the ECO's second route (r50: 2 h 50 min) and a full sign-off run do not fit in the
same working session.
