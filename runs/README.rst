Runs
====

One line per run of the flow on the full design. Slack and TNS are at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with 5% derates, the
33 ps and 8 ps uncertainties, ideal clocks and parasitics estimated from placement. The SRAM
views are typical only, so every figure on a path through a macro is an estimate. Area is the
standard-cell area in um2 (taps included after the power grid), macros excluded. Overflow is
the global placer's final density overflow; DRC is counted only after routing.

======  ==============================  ===============  ========  ==========  =======  ========  =========  ========
Run     Change                          Stage reached    WNS ps    TNS ns      Hold ps  Overflow  DRC        Area
======  ==============================  ===============  ========  ==========  =======  ========  =========  ========
r01     first synthesis, full RTL       synthesis        --        --          --       --        --         18,920
r03     first global placement          global place     -615      --          --       0.10      --         22,694
r04     notch, scan_en and reset fixes  placement        -381      -884        0        0.10      --         22,745
r05     CI from scratch, newer RTL      global place     -476      --          --       0.10      --         22,783
r06     tie repair, scan_en buffering   placement        -187      -497        0        0.10      --         23,160
r07     CI from scratch with r06 flow   global place     -526      --          --       0.10      --         22,848
r08     first tree, SRAM taps           global route     -390 *    -956 *      +15      76 **     --         --
r09     loop of 16 cycles               placement        -83       -72         0        0.10      --         23,504
r10     scan swap fixed, chains, tree   clock tree       -140 *    -125 *      -164 *   0.10      --         --
r11     folded inverters, early gates   clock tree       -111      -90         -119 *   0.10      --         24,282
r12     CI from scratch of 7ccb919      global place     -627      --          --       0.10      --         24,071
r13     tree repair, trial netlist      clock tree       -153 *    -104 *      -97 *    0.10      --         --
r14a    outline W = 427.68 um           placement        -45       -5.9        +1       0.10      --         24,025
r14pre  RTL freeze, synthesis           floorplan        --        --          --       --        --         21,583
r14     RTL freeze at W = 436.32 um     placement        -28       -1.9        +4       0.10      --         24,474
r15     RTL freeze, full flow           global route     -68 ***   -84 ***     -72 *    0         --         --
r16     CI from scratch of 113e39b      global place     -523      --          --       0.10      --         24,474
r17     RTL freeze, to routing          detailed route   -90 ***   -79 ***     +13 ***  0         --         --
r18     gates to the ungated mean       clock tree       -80 *     -68 *       -34 *    0.10      --         --
r19     CI from scratch of 871176a      global place     --        --          --       0.10      --         24,474
r20     gates to the register mean      global route     -55 ***   -34 ***     +14 ***  0         --         --
r21     CI from scratch of 4f65739      global place     --        --          --       0.10      --         24,474
r22     r20 routed, chain ends mended   detailed route   -55 ***   -34 ***     +14 ***  0         96,394 †   --
r23     M2/M3 room in global routing    detailed route   --        --          --       0         67,422 †   --
r24     CI from scratch of 453000a      global place     --        --          --       0.10      --         24,475
r25     scan stitch fixes, rerun        clock tree       -107 *    -111 *      -24 *    --        --         --
r26     CI from scratch of 426fbef      global place     --        --          --       0.10      --         24,475
r27     r23 routed to GDS, sign-off     GDS              --        --          --       0         67,422 †   --
r28     delay cells for hold repair     global route     -114 ***  -72 ***     -31 ***  0         --         --
r30     flop map on QN, full flow       clock tree       -153 *    -105 *      -136 *   0.10      --         --
r31     CI from scratch of 4565cdc      global place     --        --          --       0.10      --         24,649
r32     CI from scratch of edb50dc      global place     --        --          --       0.10      --         24,649
r33     hold fix in batches             global route     -92 ***   -152 ***    -34 ***  0         --         --
r34     CI from scratch of 0c2e11b      global place     --        --          --       0.10      --         24,649
r35     M5 clock wire in the cts stage  GDS              -81 ***   -79 ***     +15 ***  0         66,012 †   --
r36     post-route ECO with router      detailed route   +10 ‡     0 ‡         +5 ‡     --        --         --
r36b    ECO threshold swaps alone       GDS              +10 §     0 §         -11 §    --        66,012 †   --
r37     CI from scratch of f11d93c      global place     --        --          --       0.10      --         24,649
r38     CI from scratch of 4bbd65e      global place     --        --          --       0.10      --         24,649
r39     density 0.54, padding, pins     detailed route   -98 ***   -109 ***    +15 ***  0         --         --
r40     power grid from the current     placement        -55       -35         --       0.10      --         --
r41     leakage recovery on r36b        GDS              +10 §     0 §         -11 §    --        66,012 †   --
r42     clock trunk, leaves, slew       detailed route   -92 ***   -92 ***     +15 ***  0         --         --
r42b    buffer at each SRAM clock pin   cts              -96 *     --          +15 *    --        --         --
r43     CI from scratch of 879b80a      global place     --        --          --       0.10      --         --
r44     CI from scratch of 01fcdaf      global place     --        --          --       0.10      --         --
r45     full flow of 2dd7551            GDS              -91 ***   -92 ***     +15 ***  0         0          --
r45e    ECO stage with router on r45    ECO route        -23 ‡     -0.02 ‡     +6 ‡     --        --         --
r46     CI from scratch of 2dd7551      global place     --        --          --       0.10      --         --
r45s    sign-off of r45 under a9d7447   GDS              +10 §     0 §         -10 §    --        0          --
r47     ECO router on r45, a9d7447      ECO route, stop  +10 ‡     0 ‡         +6 ‡     --        --         --
r47t    ECO swaps keeping hold, slew    ECO swaps        +10 §     0 §         -5 §     --        --         --
r48     CI from scratch of a9d7447      global place     --        --          --       0.10      --         --
r49     CI from scratch of aa52528      global place     --        --          --       0.10      --         --
r50     ECO routed from guides, r45     GDS, sign-off    +8 §      0 §         -4 §     --        0          --
r51     slot picks, whole flow          detailed route   -78 ***   -60 ***     +15 ***  0         --         --
r52     CI from scratch of 72edd84      global place     --        --          --       0.10      --         --
r53     slot picks, whole flow, GDS     GDS, sign-off    +0 ‡      0 ‡         +2 ‡     0         0          --
r54     ECO hold by threshold, r53      GDS, sign-off    +0 §      0 §         +2 §     --        0          --
r56     ECO edits routed, r53           GDS, sign-off    +0 §      0 §         +2 §     --        2 ¶        --
r57     r56 with two mends              GDS, drc alone   --        --          --       --        2 ¶        --
r58     ECO patch route in rounds, r53  GDS, sign-off    +0 §      0 §         +2 §     --        0          --
======  ==============================  ===============  ========  ==========  =======  ========  =========  ========

\* With propagated clocks after the tree, at placement parasitics; r08 without setup repair, and
r10's hold before its repair, which did not finish; r18's setup and hold after the cts stage's repair; r30's setup after the cts stage's setup repair and its hold before its hold repair; r11's setup and TNS are from placement, its hold
from after the tree, before repair; r13's setup after its repair on the tree, and its hold where the
stopped repair stood. \*\*\* At global-route parasitics after its repair. \*\* Global-routing overflow at a layer
adjustment of 0.25 after five extra passes; none at 0.10. † Violations after the detailed router's first pass,
which was as far as r22, r23, r27 and r35 went, and r36b kept r35's wires. ‡ At the kit's extraction of
r35's wires (r36) or r45's (r45e, r47) after the ECO's edits, with the new nets unextracted; the router did not finish. § At sign-off
(func at SS, FF for hold). ¶ Markers of sign-off's drc deck, which runs on 194 of the die's 968 windows.

The first runs used the working tree while the RTL and the scripts were still being written, so
each names the nearest commit. r01 ran the synthesis of 47de782 on the RTL as it stood near
20d5a5f; r03 the flow near 929643f on the r01 netlist; r04 the flow of a461f31 on the r01 netlist;
r05 a clean ``make ci`` near 861da44, with its own synthesis; r06 the flow of b047a1b on the
RTL near 42ffa55; r07 a clean ``make ci`` of 438dd54 on the RTL of 42ffa55. From r08 on, each
run is a copy of a commit in a folder of its own: r08 the RTL of ce4cf50 with the flow of
31db915 (no setup repair in the tree and route stages), r09 the RTL of c986950 with the flow of
3e30360, r10 the tree of 839425e with the tree stage of 31db915, r11 the tree of 5ec10a1 with the
tree stage of 75c657f. r12 is a clean clone of 7ccb919 run as CI runs it (empty HOME, CI=true):
all four steps passed in 2,846 s on a machine loaded by r11, with 27 of 30 and 15 of 20 mutants
caught, chains of 2,603 to 2,604 flops and 59.5% utilization over the L. r13 is r11's databases (RTL of 5ec10a1)
with the cts stage of 4934022 to 331b246 (see its record). r14a is the RTL of
7ebcdab with the flow of 37050a8 and the outline of f1ac4a6, on four threads.

The RTL is frozen at 9ed8f04. r14pre is its synthesis and floorplan with the flow of 9ed8f04:
180,973 cells, 21,583 um2, and ``make outline`` gives W = 436.32 um (51.1% as synthesized), which
the settings take from the freeze commit on. Later RTL changes need a reason from a report, a
review or a failing test, and the commit names it. r14 is a clean clone of 9575572 run as CI
runs it, then taken on to placement and timing in the same clone. r15 is 331b246 with the flow of
113e39b from the cts stage on. r16 is a clean clone of 113e39b run as CI runs it (empty HOME,
CI=true): all four steps passed in 2,809 s with r15 running beside it, with coverage at 100% of
lines and 98.5% of branches, 27 of 30 and 16 of 20 mutants caught, and 52.6% over the L.

Each run that decided something has its record beside this file (``r01_synthesis.rst`` and on).

r17 is 7c2ca03 with route.tcl of 4cb3fb9, final.tcl of 1e8db05 (the filler of every flavour)
and, from its third routing attempt, six routing threads as in 3f36181, run by ``make signoff RECORD=1`` into the build folder of
r15, whose stages to placement it kept. It passed the tree, its repair and global routing; its
detailed routing ran out of memory in its first pass on twelve threads and on six, and with a
swap file was stopped at 10% of that pass for want of time (its run record, "Detailed routing, fill and GDS").
r18 is the cts stage of 871176a on r17's tree, in a folder of its own, stopped in global routing
to leave r17's routing the memory. r19 is a clean clone of
871176a run as CI runs it (empty HOME, CI=true): all four steps passed in 2,937 s with r17 and
r18 running beside it, at 52.6% over the L with eight chains of 2,779 flops. r20 is the cts and global-route stages of 3f36181 on r17's tree, in a folder of
its own. r21 is a clean clone of 4f65739 run as CI runs it: all four steps passed in
3,333 s with r20 and r17's last routing attempt running beside it for part of the time.
r22 routed r20's global-route database in a folder of its own, a copy of e96f9b0, after the
one-off repair of its scan chain ends (``flow/patch_scan_ends.tcl`` of 453000a); its slack and
hold figures are r20's, since it changed only seven connections. Its first detailed-routing pass
ended with 96,394 violations and it was stopped in its second (its record, "Detailed routing").
r23 routed the same database globally again with more room on M2 and M3 and was stopped after the
first detailed-routing pass (the r22 record, "r23: more room on M2 and M3 in global routing").
r24 is a clean clone of 453000a run as CI runs it: all four steps passed in 4,345 s, niced, with
r22, r23 and r25 running beside it (mutants 2 of 2 items, coverage 3 of 3), eight chains of
2,779 flops and 52.6% over the L. Its first stitch gave every scan
output a buffer of its own (24,475 um2 against 24,474) but left the eight tie cells that had held
the outputs low driving nothing, which 426fbef corrects.
r25 is 426fbef from global placement on, with r22's synthesis, floorplan and power grid, in a
folder of its own: the stages that the scan-stitch fixes change. Placement ended at -32.6 ps of
setup (TNS -4.8 ns, against -29.1 ps for the placement that r17 to r22 used), its tree took 267 s,
and its cts stage (1,901 s) left -106.5 ps of setup (TNS -111.0 ns) and, after ten rounds and
10,463 hold buffers, -23.8 ps of hold (8.7 ns of hold TNS), against r20's -73.5 ps and -23.3 ps
on r17's tree; the difference was not read. Its global routing was running when this table was
written. r26 is a clean clone of 426fbef run as CI runs it: all four steps passed in 4,514 s,
niced, with r23 and r25 running beside it, eight chains of 2,779 flops and 52.6% over the L; each
scan output has a buffer of its own and no tie is left without a load (24,475 um2).

r27 is the flow of 16e11ba on r23's global-route database (r20's tree, mended chain ends), in a
folder of its own, with detailed routing stopped after its first pass (``-droute_end_iter 0``):
67,422 violations as in r23, 1,538,959 um of wire and no antenna violation, in 5,384 s at a
peak of 41.5 GB; M2 held most of them (end-of-line keep-out 23,382, recheck 9,632, shorts 3,863,
end-of-line 3,724), spread evenly over the logic and none under the macros. The final stage
(156 s; design area 38,783 um2, 41% utilization) and the GDS (71 s) followed, and then
``make signoff``. Before the machine that ran it was replaced, with its build folder, the command
had printed: design 14 of 14, bench 16 of 16, structure 7 of 7, coverage 3 of 3, equiv 6 of 6
(647 s), gatesim 24 of 24 (1,038 s), size open (170,710 logic cells against 150,000), drc failed
(3 of 21 items; M4.AUX.3 680, M4.S.1 508, M4.S.2 412 and the corner-to-corner spacing S.6 on M2
and M3), lock and antenna N/A (no lock beside its folder; the kit has no antenna rules), and
mutants stopped with "Text file busy" from prlimit on a test script while fifteen jobs ran; the
other checks had not ended. These figures were copied from its output at the time.
r28 is r25's tree with the cts and global-route stages of 54a2906 (the kit's HB delay cells
allowed in hold repair), in a folder of its own, with other runs beside it. Its cts stage (3,162 s)
met the 15 ps hold margin at +15.0 ps with 6,064 hold buffers, +15.1 ps at the macro inputs,
against r25's -23.8 ps after 10,463, at -106.5 ps of setup. Global routing (3,119 s) ended with
no overflow at 28.5% of resources and 1,876,403 um of wire; after its repair setup stood at
-113.8 ps (TNS -72.2 ns) and hold at -31.2 ps. The worst setup endpoints were the box testers'
product and leading-bit registers (-114 ps, then a group near -75 to -80 ps), the stack SRAM's
address (-79 ps), the transform's alignment sum and the intersector's adder shift. Setup repair
works on the worst endpoint only (``-repair_tns 0``), and SLVT cells were 5.2% of the logic
against the 28% allowed. r29, a full run of 2e221d9 (the flop map with the inverter on QN), was
lost with the machine in its placement stage.
r31 is a clean clone of 4565cdc run as CI runs it (empty HOME, CI=true), with r30 running beside
it: all four steps passed in 2,644 s (bench 16 of 16, coverage 3 of 3, mutants 2 of 2 items),
with eight chains of 2,779 flops and 52.8% over the L (24,649 um2 of cells: the flop map of
2e221d9 puts the inverter on QN, for 4,090 more cells at synthesis).
r30 is a copy of 4565cdc, the full flow from synthesis on eight threads (``ROUTE_END_ITER=0 make
gds``); its placement ended at -47.2 ps (TNS -17.6 ns), its cts stage was still in its first
round of hold repair after two hours when this table was written, and its record,
``r30_flop_map.rst``, has the ``rtl`` check on its placed netlist and four trial trees.
r32 is a clean clone of edb50dc run as CI runs it, with r30 and three trial cts stages beside it
for part of the time: all four steps passed in 3,213 s, with the same chains and utilization as
r31; the commits after it change only the run records and the README.
r33 is a copy of 0c2e11b (hold repair by delay-cell chains, ``flow/hold_fix.tcl``) over r30's
stages through placement, on eight threads: its cts stage ended at -153.2 ps (TNS -228.8 ns) with
hold at +14.0 ps after 9,571 delay cells, and its global-routing stage stopped in its hold fix on
a cell name already in use, after its setup repair had reached -92.0 ps (TNS -152.2 ns); its hold
in the table is before that fix. r34 is a clean clone of 0c2e11b run as CI runs it, beside r33:
all four steps passed in 2,912 s. r35 is r33's tree with the cts stage of 331e01b (the clock
wire's parasitics set to M5's again after the constraints are read) and the later stages of
e31bb0b, started stage by stage by hand; its figures are after global routing's repair and hold
fix. Both are in ``r33_r35_gds.rst``.
r36 and r36b take r35's routed database through the post-route ECO stage (``flow/eco.tcl``),
each in a folder of its own; their record is ``r36_eco.rst``. r36 ran the
stage with its router in three attempts (9b2fc17, f11d93c, and a resumption of the second from
its database before routing), none of which finished routing; its figures are the flow's own
at the kit's extraction after the edits. r36b is the stage of 41fdd69 with ``ECO_ROUTE=0``
(threshold swaps alone, r35's wiring kept), then the final stage, GDS and the sign-off checks
that the swaps can move. r37 is a clean clone of f11d93c run as CI runs it, beside r36: all four
steps passed in 2,901 s. r38 is the same for 4bbd65e, beside r36b's sign-off: all four steps
passed in 2,485 s; the commits after it change only the run records, the README and the
pending list, and add ``runs/signoff.csv``.
r39 is 0e96e75 with the placement changes of 1a17aa6 except the output port buffers' move, from
synthesis on eight threads; its detailed routing ran on twelve and was at 60% of its first pass
(25,757 violations, against r35's 12,680 at 20% and r39's 10,654 there) when the machine was lost
with its build folder. r40 is 50c9804 (the power grid from the block's current) with all of
1a17aa6 on r35's synthesis, lost after placement. Both are in ``r39_r40_placement_grid.rst``.
r41 is the leakage recovery (``make leakage``) on r36b's routed database, in
``r41_leakage_trial.rst``; its slack columns are r36b's at sign-off, which the recovery kept.
r42 is the full flow from synthesis: 879b80a through placement, then the tree and cts stage of
d242320 (trunk to the registers' centroid, leaves cut to 40 um, a 50 ps clock slew target at SS,
SRAM taps with delay buffers), with the old tree built on the same placement beside it for
comparison; its record is ``r42_tree.rst``. r43 is a clean clone of 879b80a run as CI runs it,
beside r42's placement: all four steps passed in 2,448 s (bench 809 s, flow 2,070 s, early
sign-off 378 s, floorplan check 57 s).
r42b is r42's tree with the cts stage of the next commit (a buffer beside each SRAM clock pin), in
a folder of its own; its figures are in ``r42_tree.rst``.
r44 is a clean clone of 01fcdaf run as CI runs it, niced beside r42's detailed routing: all four
steps passed in 3,455 s (bench 1,213 s, flow 3,061 s, early sign-off 394 s, floorplan check 88 s);
the commits after it change the cts stage, its settings and the documents, none of which CI runs.
r42's detailed routing was stopped at 80% of its first pass (37,633 violations) for the hand-in of its commit.
r45 is the whole flow of 2dd7551 from synthesis in an empty build folder, taken through detailed
routing to the router's end (26 passes) and to GDS after the ECO stage's threshold swaps alone; its DRC
column is the router's own count after its last pass, and its slack columns are at global-route
parasitics. Its record, with each pass's time and size, the ECO stage, the GDS and sign-off, is
``r45_route.rst``. r46 is a clean clone of 2dd7551 run as CI runs it, beside r45's synthesis and
global placement: all four steps passed in 1,159 s (bench 581 s, flow 966 s, early sign-off
193 s, floorplan check 32 s).
r45e is the ECO stage with its router on r45's routed database, in a folder of its own at low
priority beside r45's sign-off, stopped at 10% of its router's first pass; its figures are in ``r45_route.rst``.
r45s is a full sign-off run of r45's GDS and final database (threshold swaps alone) under the
constraints of a9d7447, which time each scan input against the clock of the chain that it feeds;
setup passes everywhere, and its DRC column is sign-off's routing check, which passes every
judged item (as do clocks, sdc, constrained, exceptions and ir). r47 is the ECO stage with its router on r45's routed database under the same
constraints, run by hand from r45's stages; its router stopped three times with DRT-1231 and the
stage wrote no database. r47t is the same stage with threshold swaps alone and the swap rules of
aa52528 (hold kept, slew by threshold), in a folder of its own, with sign-off's slack and
electrical checks on its final database. r48 and r49 are clean clones of
a9d7447 and aa52528 run as CI runs them: all four steps passed in 1,328 s (beside r47's router)
and in 1,392 s (bench 656 s, flow 1,213 s, early sign-off 179 s, floorplan check 23 s). Their records are in ``r47_eco.rst``.

r50 is the ECO stage of 5c3ef49 on r45's routed database, by hand: the edits (threshold swaps,
2 port buffers, 74 buffers, 75 delay cells; 152 new or resized cells), then detailed routing
from the guides with every wire removed (2 h 40 min, 15 passes, no violation left, peak
47.8 GB), the final stage, the GDS and a full sign-off run (8,435 s): 26 checks pass, drc, lvs,
routing, clocks and ir among them; slack misses hold at FF by 4.0 ps on one scan link, and
electrical slew at 14 pins at SS; capacitance now passes. Its record is in ``r50_eco.rst``.

r51 is the whole flow of 346f8f7 (the slot picks) from synthesis in an empty build folder,
``make route``: no global-routing overflow, -77.9 ps (TNS -60.0 ns) after global routing's
repair, 6,174 delay cells. Its detailed routing was still running when its record was written.
r52 is a clean clone of 72edd84 run as CI runs it, beside r51's global routing and detailed
routing. Their records are in ``r51_relayout.rst``.

r53 is the whole flow of c486129 (the RTL of 346f8f7, detailed routing on fifteen threads)
from synthesis in an empty build folder: every stage before routing equal to r51's, detailed
routing to the router's end with no violation left (23 passes, 3 h 6 min), the ECO stage's
threshold swaps alone (setup on the kit's extraction -131.5 ps to +0.1 ps, 9,734 cells to
SLVT), the final stage, the GDS and sign-off in six ``--only`` runs side by side. Its slack
columns are the ECO stage's own on the kit's extraction. Its record is in ``r53_relayout.rst``.

r54 is the ECO stage of 5ced884 on r53's routed database, which the build folder kept (every
stage before it had the same inputs), then the final stage, the GDS and a full sign-off run:
the ECO stage adds a hold round by threshold (LVT and SLVT cells on hold paths under the margin
take RVT where setup allows, with 20 ps more margin on input-port paths, whose reference pin
sign-off chooses at FF alone: 16.8 ps later in the flow's two-corner session on r53). Sign-off's
slack check passes every item (setup +0.08 ps, hold at FF +1.95 ps); electrical keeps r53's 5
slew pins and 1 capacitance pin. Its record is in ``r54_eco_hold.rst``.

r56 is the ECO stage of 73862c9 on r53's routed database: r54's threshold rounds, then the
named edits of ``flow/eco_edits.tcl`` (two buffers for r54's slew and capacitance pins, four
clock leaf buffers moved to their registers and a copy of a fifth for its far register), their
14 nets routed in a scratch copy with every other wire held and copied back, then the final
stage, the GDS and a full sign-off run. Sign-off passes 25 checks, slack (setup +0.10 ps, hold +1.90 ps at FF) and clocks among them, and fails drc (2 corner-spacing markers on M3), routing (8 pairs of the same kind) and electrical (1 capacitance pin). r57 is r56's ECO stage with two
mends (a buffer on u_stack/_2435_, held vias as layer rectangles in the patch route) in a build
folder of its own, with sign-off's drc and electrical checks alone: electrical passes, drc still has 2 markers. Their record
is in ``r56_eco_route.rst``.

r58 is the ECO stage of 705a352 on r53's routed database: r57's threshold rounds and named edits,
with the 16 nets routed in rounds, each round's wires copied back and checked by the router's own
rules on the whole design, and each marker between a rerouted and a held net held as a shape in
the next round's scratch copy (four rounds, 14 gaps held). A full sign-off run reports SIGNOFF
PASS: 28 checks pass, drc, routing, electrical, slack (setup +0.10 ps, hold +1.93 ps at FF) and
clocks among them. Its record is in ``r58_eco_rounds.rst``.
