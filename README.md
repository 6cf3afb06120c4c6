# Paju-RTU

Paju-RTU is the ray traversal unit of one GPU shader core. It takes rays from the shader core, walks a seven-wide bounding volume hierarchy of merged node blocks held in the L1, tests the triangles of the leaves that each ray reaches in FP32, and returns the nearest hit of every ray with a status. It is one hard block in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with ten SRAM macros, in an L-shaped outline whose upper-right quarter is left to the shader core's load-store unit and L1. The block formats are those of "Memory-Efficient Bounding Volume Hierarchies with Merged Nodes for Hardware Ray Tracing" (Sections 3.1, 3.2, 4.1 and 4.2).

![r58, the RTL of 346f8f7 as streamed to GDS: r53's placement and wiring with the ECO stage's threshold swaps and its named edits (three buffers, four clock leaf buffers moved to their registers, one copied), their 16 nets routed again in four rounds with every other wire held; M2 to M7 filled and M8 and M9 outlined (run r58)](runs/images/r58_gds.png)

The design is signed off: on r58's GDS (the ECO stage of 705a352 on r53's route) a full `signoff run` (3 h 5 min) reports **SIGNOFF PASS**, every check passing, among them drc, lvs, routing, electrical, clocks (16 of 16), ir, and slack (36 of 36: setup +0.10 ps in func at SS, hold +1.93 ps at FF) (run record r58). r58's ECO stage keeps r54's threshold swaps and the named edits of flow/eco_edits.tcl (three buffers for the slew and capacitance pins, four clock leaf buffers moved to the centre of their registers and a copy of a fifth for its far register), and routes their 16 nets in rounds: each round routes them in a scratch copy of the database where every other wire is held (flow/patch_route.tcl), copies them back, and runs the router's own check on the whole design around them (flow/eco_drc.tcl); a marker between a rerouted net and a held one becomes a held shape in the next round's scratch copy, since the router there does not see corner-to-corner spacing against held shapes. The fourth round left no marker on the rerouted nets (14 gaps held). Before that, r56 (the same stage in one round, one buffer fewer) failed drc (2 markers of M3.S.6, corner-to-corner spacing on M3), routing (8 corner-spacing pairs) and electrical (1 capacitance pin beside a new wire) and passed the other 25 checks, and r57 (the buffer added) passed electrical and still failed drc in a run of those two alone (run records r56 and r58). r54 (the ECO stage of 5ced884, threshold swaps alone) had passed 25 checks with slack, and missed electrical (slew at 5 pins, capacitance at 1) and clocks (clock slew at TT 89.1 ps against 60 at 29 register clock pins, each leaf buffer 15 to 60 um from its registers) (run record r54). The RTL changed at 346f8f7: the hit output picks done slots, and the miss table its pending node fetch requests, in circular order from the one after the last taken, and the scheduler's free pool leaves out the slot that the intake has claimed and the one it claims in that cycle, so a finished ray waits for at most 63 other results and at most 65 rays are taken and not yet answered (the bench's race run fails on the RTL before, one check for each fault). Its layout, r53 (c486129: the whole flow from synthesis in an empty build folder), routed globally with no overflow and in detail to the router's end with **no violation left** (23 passes, 3 h 6 min on fifteen threads). r54 is the ECO stage of 5ced884 on r53's routed database: the threshold swaps keep every wire, took setup on the kit's extraction from -131.5 ps to +0.1 ps with 9,734 cells to SLVT (8.9%), and now also make LVT and SLVT cells on hold paths under the margin RVT where setup allows (57 cells), with 20 ps more margin on paths from input ports, since sign-off picks the ports' reference pin with FF alone loaded (16.8 ps earlier at FF than the flow's two-corner choice on r53, which was all of r53's hold miss at fetch_rsp_data[227]). On r54, sign-off's slack check passes every item: setup +0.08 ps in func at SS, hold +1.95 ps at FF, +14.4 ps at TT and +21.6 ps at SS. On r54, electrical and clocks stayed open; r56 mends both but for the capacitance pin above (run records r54 and r56). Figures that name r50 or an earlier run are of the RTL before that change (9ed8f04). Of those layouts, the latest routed design, r50 (the ECO stage of 5c3ef49 on r45's placement, routed again from the guides with every wire removed, 2 h 40 min with no violation left), passes 26 sign-off checks, drc, lvs, routing, clocks, ir and capacitance among them; only slack (hold at FF -4.0 ps on one scan link) and electrical (slew at 14 pins at SS) stay open (run record r50). The RTL of 346f8f7 passes every run of its bench against the reference model, and its mutants and coverage meet their bars (bench of 72edd84). r45 took the whole flow of 2dd7551 from synthesis to a routed database in one run of 3 h 52 min on this machine: global routing with no overflow, and detailed routing to the router's end in 26 passes (2 h 36 min, the first three passes 33, 46 and 35 minutes) with **no violation left**. The ECO stage then ran its threshold swaps alone (`ECO_ROUTE=0`, wiring kept): setup at SS on the kit's extraction went from -103.2 ps to -22.5 ps on one endpoint with 11,316 cells to SLVT (9.4% of the cells against the 28% allowed). On that GDS, `signoff run` passes drc (every judged rule, for the first time) and lvs, the static drop (1.00% on VDD, 1.22% on VSS, against 3%, on the grid designed from the block's current), rtl, equiv, gatesim, structure, crossings, placement, power, parasitics, corners, size, bench, coverage and mutants. Run again in full under the constraints of a9d7447 (r45s, 2 h 46 min), it also passes grid, macros, clocks, routing, sdc, constrained and exceptions, and setup in every mode and corner: r45's one setup miss (-23.1 ps at scan_in[0]) came from timing that scan input against core_clk across the crossing bound while its chain begins on an apb_clk flop, and a9d7447 times each scan input against the clock of the chain that it feeds. Its clocks and routing checks pass on the finished route for the first time, and only slack and electrical stay open: it misses hold at FF by 9.8 ps on 7 endpoints (scan_in[0]'s new hold check, and scan links from flops that the threshold swaps made SLVT), and slew at 92 pins and capacitance at 3 in the stack's logic. The ECO stage's router, which the delay cells and buffers for those misses need, stopped three times on r45's wires with DRT-1231 on scan-enable pins of nets that the ECO had not touched (r47, 3 h 57 min, no database written). Threshold swaps that keep the hold margin and mend slew by threshold (aa52528) leave, with no new wire, setup at +10.1 ps, hold at FF -4.9 ps on 5 endpoints (met at TT and SS), slew at 10 pins and capacitance at 3 in sign-off's slack and electrical checks (r47t). The clocks check passes on the finished route for the first time (r45s). Run records r45 and r47. The node test partition, the fallback if the flat flow stops fitting in one run, is weighed in the node test partition review.

## Targets and results

The RTL was frozen at 9ed8f04 and changed since only at 346f8f7, for the slot picks that the bench's race run shows failing: later RTL changes need a reason from a report, a review or a failing test, and each names it. Bench, mutant and coverage figures are from `signoff run signoff/paju_rtu.toml --only lock,design,bench,coverage,mutants` on the RTL of 346f8f7 with the bench of 72edd84 (a CI run from a clean clone), unless a row names another run. Flow figures are from the run records in `runs/`, whose table names the commit of each run.

| Item | Target | Measured | Run | State |
|---|---|---|---|---|
| Node visit, pop to the ray's next pop, cache hit | at most 16 cycles | 15.958 cycles, the same as on 9ed8f04 | bench run `visit`, 346f8f7 RTL, bench of 72edd84 | met, with no cycle to spare (design review S10) |
| Node interval, 24 rays resident, cache hits | at most 2.0 cycles | 2.000 cycles on the RTL of 346f8f7, as on 9ed8f04, with the window's ends corrected for the visits still owed by the rays resident there; a probe outside the repository counted a node grant in every second cycle of the window on ten L1 delay draws, and the corrected count is within 1.1 visits of the grants on each (2.000 on nine, 2.001 on one). It read 2.003 before the correction, which counted only the visits of the rays taken in during the window | bench run `workload`, 346f8f7 RTL, bench of 72edd84; the probe on 9ed8f04 | met, at the ceiling: node grants come only in even cycles, so 2.0 is the loop's limit and an estimate a visit short reads 2.001 |
| Result order and intake bound | each accepted ray gives exactly one result, and a finished ray is passed by at most 63 other results; ray_in_ready low once no slot is free, so at most 65 rays taken and not yet answered (interface specification, Ray input and Hit output) | at most 64 results between a ray's intake and its own result (the bench's bound: 63 slots and the output register ahead of it), with every slot full of finished rays behind a hit output ready in 25% to 50% of cycles; exactly 65 of 80 rays taken with hit_out_ready low, and at most 65 outstanding in every run; at most 22 node requests between a ray's intake and its result with 15 rays on blocks of their own behind a fetch port ready in one cycle of ten (bound 32). On the RTL before 346f8f7 each of the three fails (65 results, 66 rays, 33 requests), also with only its own mend undone | bench run `race`, 346f8f7 RTL, bench of 72edd84 | met in the RTL; its layout (r58) is signed off |
| Setup, SS, 5% OCV, 33 ps uncertainty | no negative slack | met in func and shift at every corner at sign-off on r58 (+0.10 ps in func at SS, +0.23 ps at FF, with r54's swaps and the named edits routed in four rounds by 705a352). met in func and shift at every corner at sign-off on r56 (+0.10 ps in func at SS, with r54's swaps and the named edits of 73862c9). met in func and shift at every corner at sign-off on r54 (+0.08 ps in func at SS: r53's wiring and setup swaps, with the hold swaps of 5ced884 taking setup margin only where at least 30 ps was left). met in func and shift at every corner at sign-off on r53, the RTL of 346f8f7 (+0.08 ps in func at SS, after the ECO stage's threshold swaps alone: -131.5 ps on the kit's extraction before them). met in func and shift at every corner at sign-off on r50 (+7.6 ps in func at SS). met in func and shift at every corner at sign-off on r45's routed database under the constraints of a9d7447 (r45s). Under 2dd7551's, -23.1 ps in func at SS on 1 of 46,528 endpoints (scan_in[0] to u_regs/paddr_q[1]_reg/SI, timed against core_clk across the crossing bound while its chain begins on an apb_clk flop: 9 ps were left for the port buffer and wire), every other endpoint met, after the ECO stage's threshold swaps alone (11,316 cells to SLVT, SLVT 9.4%); -103.2 ps (TNS -44.1 ns) on the kit's extraction before them, -90.7 ps after global routing's repair (r45). +10.3 ps in func at SS at sign-off after the ECO stage's threshold swaps (r36b: 11,556 cells on failing paths to their SLVT twins, r35's wiring unchanged), against -107.6 ps on r35 (2,019 of 46,529 endpoints, TNS -70.2 ns; worst u_cache/check_index_q[6] to a scheduler slot's phase). The flow's own timing on the kit's extraction read the same -107.60 ps before the swaps. -81.0 ps (TNS -79.4 ns) after global routing's repair (r35); on those routes the worst path's data path alone missed by 36 ps and its clock cost 45 ps more (run record r33/r35). -98.0 ps (TNS -108.7 ns) after global routing's repair with the placement for the router (r39, whose padding added 3% of wire) | r58, r56, r54, r53, r50, r45s, r45, r36b, r35, r39 | met at sign-off (r58), by 0.10 ps |
| Setup, interim, after placement | within about 5% of the period (-55 ps) | -47.2 ps (TNS -17.6 ns) with the flop map of 2e221d9 (r30, 4565cdc); -28.4 ps on the frozen RTL at its outline with the old map (r14, 9575572) | r30, r14 | met |
| Hold, FF, 8 ps uncertainty | no negative slack | met in func and shift at every corner at sign-off on r58: +1.93 ps at FF, +20.6 ps at SS. met in func and shift at every corner at sign-off on r56: +1.90 ps at FF. met in func and shift at every corner at sign-off on r54: +1.95 ps at FF (u_regs/cmd_data[25]_reg to u_stack/forward_word_q[1]_reg), +14.4 ps at TT, +21.6 ps at SS, after the ECO stage's hold round by threshold (57 cells to RVT; r53's two misses now +2.8 and +5.3 ps) with no new cell or wire. Before it, -2.2 ps at FF in func and shift on 2 of 46,501 endpoints of r53 (the input port fetch_rsp_data[227] to u_fetch/fill_data[227]_reg/D, 2.9 ps in all), TT and SS met, with threshold swaps alone; the flow read +14.6 ps there, since it chose the ports' reference pin 16.8 ps later at FF than sign-off does (run record r54). -4.0 ps at sign-off at FF in func and shift on 1 of 46,482 endpoints of r50 (u_node_test/way0_node[132]_reg/QN to fields_8[75]_reg/SI), TT and SS met, after the ECO stage's hold fix (75 delay cells) and routing from the guides. -9.8 ps at sign-off at FF in func and shift on 7 of 46,482 endpoints of r45's routed database under a9d7447's constraints (r45s; -6.4 ps at TT and -2.4 ps at SS on 2): scan_in[0] to u_regs/paddr_q[1]_reg/SI, a hold check that the scan input's apb_clk timing adds, and scan links from flops made SLVT by the threshold swaps. Swaps that keep the hold margin (aa52528) leave, at sign-off's slack and electrical checks on that database (r47t), hold at FF -4.9 ps on 5 endpoints (scan_in[0] the worst) with TT and SS met, setup +10.1 ps; the ECO's post-route hold fix read +5.8 ps with 85 delay cells, but its router stopped with DRT-1231 (r47). Under 2dd7551's constraints, -4.3 ps at sign-off at FF in func and shift on 5 endpoints of r45's routed database with the ECO stage's threshold swaps alone (no post-route hold fix; worst u_node_test/u_xform/align_sum[56]_reg to a miss-table index register), after 7,192 delay cells (5,903 in the cts stage, 1,289 at global routing); the ECO stage's hold fix read +6.1 ps on the kit's extraction of those wires, but its router was stopped (r45e). -10.6 ps at sign-off at FF in func and shift, on 3 of 46,482 endpoints on r35 and 5 on r36b (17.4 ps in all), a box tester's scan inputs; the swaps left the hold paths alone; +15.0 ps at global-route parasitics after 5,848 delay cells from the batch hold fix (4,835 in the cts stage, 1,013 at global routing; r35, `flow/hold_fix.tcl`). The ECO stage's hold fix at an 8 ps margin took the kit's extraction to +4.9 ps with 131 delay cells (r36), but its router did not finish. Delay cells for hold, a figure of each run: 5,848 (r35), 6,251 (r39: 5,104 in the cts stage, 1,147 at global routing) | r58, r56, r54, r53, r50, r45s, r47, r47t, r45, r45e, r36b, r36, r35, r39 | met at sign-off (r58), by 1.93 ps |
| SRAM clock advance (design review R12) | 60 ps ahead of the registers' mean | 54.5 to 71.5 ps for the ten macros after the cts stage's taps with delay buffers (r42, d242320; worst 11.5 ps from the target against the taps' 5 ps tolerance), worst hold at the macro inputs +16.8 ps; 38.7 to 107.7 ps with the taps of r30 to r35; the taps' long wires gave the macros' clock pins 64 to 162 ps of slew at TT in r42, 64 to 162 ps, and with a BUFx8 beside each pin 47.4 to 71.4 ps ahead and 68.7 ps of slew at worst (r42b) | r42, r42b, r35 | open: within 13 ps, not within the tolerance |
| SLVT share after leakage recovery | at most 28% of cells | 10.0% of 208,438 logic cells after the ECO's threshold swaps (r36b), 4.4% before them (r35); no recovery yet (`make vt-mix`, whose all-SLVT case fails as it must) | r36b, r35 | not judged yet: the design is closed at r58, and the recovery has not run on it |
| RVT share after leakage recovery | at least 30% of cells | 77.6% (LVT 12.5%) after the threshold swaps (r36b); 82.1% before them (r35) | r36b, r35 | not judged yet |
| TT leakage before and after recovery | reported on the same closed design | 1.541 mW at TT after the threshold swaps (r36b), 1.439 mW before them (r35), the macros' views included. The recovery ECO (`make leakage`) tried on r36b took it to 1.517 mW with 10,060 threshold steps and no cell moved, setup +10.2 ps (r41); the SRAMs' views carry 1.289 of sign-off's 1.586 mW, so the goal of the recovery's level (the specification's "Leakage recovery") is expected to miss. Not on a closed design | r41, r36b, r35 | open: the design is closed at r58, and the recovery has not run on it |
| Hand-off views against flat timing | the block's Liberty models agree with its flat timing | on r50 (views from the leakage stage's database, no swap made), `make views-check` passes: 0 of 4,468 arcs off by more than 3 ps, clock-to-output within 0.73 ps at SS and FF, and `views-check-bad` fails its spoiled copies. Before, on r36b, setup and hold arcs within 0.001 ps at SS and FF; 56 clock-to-output arcs at SS and 47 at FF early by up to 13.3 ps (outputs on long wires), so `make views-check` fails, as it does on its spoiled copies | r50, r36b, 506968b | met on r50, not yet on a closed design |
| Static IR drop per rail | at most 2.0% per rail (the block's share of the 3%) | 1.22% (8.57 mV) on the worse rail at sign-off on r58, judged against 2.0%, at 113.78 mW on the workload; 1.0027% (7.02 mV) on VDD and 1.2246% (8.57 mV) on VSS at sign-off on r53, judged against 2.0%, at 113.78 mW on the workload; 1.00% and 1.22% on r45, and passed again on r50, both judged against the former 3.0% limit. The macros' power rests on the limits' figures, so the drop is an estimate | r58, r53, r50, r45 | met at sign-off (r58) |
| Global routing overflow | none | none after 32 extra passes, 31.55% of resources used (M2 50.46%, M3 47.00%), and a detailed route that ended with no violation in 23 passes (r53, the RTL of 346f8f7); none after 23 extra passes, 31.42% of resources used (M2 50.1%, M3 46.9%), and a detailed route that ended with no violation (r45); none after nine extra passes, 28.6% of resources used (M2 45%, M3 43%) with 5,000 to 10,000 hold cells more than before (r33, r35); 29.66% (M2 49.4%, M3 45.6%) with one padding site per cell (r39); 24.1% on the frozen RTL before the batch hold fix (r20) | r53, r45, r39, r35, r33, r20 | met |
| Cells | at most 362,000 (twice the planned size) | 174,654 cells by the size check, buffers and ties aside, on r36b's routed netlist; 180,973 at synthesis at RTL freeze (r14), 185,053 with the flop map of 2e221d9 (r30); 207,352 logic cells after the cts stage of r35 | size check on r36b (0e96e75 limits), r30, r14 | met: the planned size is the frozen RTL's 180,973 cells (design review R9), and the first planned 50,000 is corrected wherever the documents gave it |
| Outline | L at 52% utilization | 436.32 x 218.16 um (bounding box 95,188 um2, L-shaped core 69,982 um2) from `make outline` on the netlist at RTL freeze: 51.1% as synthesized, 52.6% after global placement | r14pre, r14 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 15 of 20 in control logic on the RTL of 346f8f7 with the bench of 72edd84, whose RTL change moved the draw (27 of 30 and 16 of 20 on 9ed8f04 with the bench of adaf560). The eight survivors are judged unreachable from the ports by reasoning, not by proof: over all modules, as in the draw before, a stack bank's reset value, the divider's exponent bump and a miss-table entry's gate clock; in control logic, the triangle test's NaN check of tmax (a NaN tmin or tmax hits no child box, so no leaf is tested with it), a slot's grant held at 0 in the logic of its owed-lookup and entry fields and its lookup held at 0 in the logic of its status (no other event of these reaches the same slot in a grant or lookup cycle), and a ready slot's clock gate held open (a ready slot's only events, its grant and the tail update, open the gate themselves) | mutants, 346f8f7 RTL, bench of 72edd84 | met |
| Coverage | 90% of lines and branches | 100% of lines (1,448 of 1,448), 98.5% of branches (659 of 669) | coverage, 346f8f7 RTL, bench of 72edd84 | met; in CI from RTL freeze on |
| Scan | 8 balanced chains, lockup between domains | 8 chains of 2,779 flops with one lockup latch (22,232 scan flops), stitched again by clock leaf after the tree (chain 0 with 188 apb_clk flops ahead of its lockup latch, the other seven on core_clk alone); the shift simulation passed on all eight chains of r35's and r36b's routed netlists (3,035 cycles) and failed as it must on the copy with two chains' tails swapped. Until 453000a the second stitch moved a repair buffer shared by the port and logic, so each chain's old last flop's logic was fed by the new one (found by `equiv`, r22) | r35, r22 | met |
| Logic and gate simulation at sign-off | clean | on r58's routed netlist (the ECO stage of 705a352 on r53's wiring), in its full sign-off run: `rtl` 7 of 7 items, `equiv` 6 of 6, `gatesim` 24 of 24, `structure` 7 of 7, `crossings` 7 of 7, `placement` 4 of 4, `power` 4 of 4, `size` 2 of 2, `bench` 16 of 16, `coverage` 3 of 3, `mutants` 2 of 2. On r56's routed netlist (the ECO stage of 73862c9 on r53's wiring), in its full sign-off run: `rtl` 7 of 7 items, `equiv` 6 of 6, `gatesim` 24 of 24, `structure` 7 of 7, `crossings` 7 of 7, `placement` 4 of 4, `power` 4 of 4, `size` 2 of 2, `bench` 16 of 16, `coverage` 3 of 3, `mutants` 2 of 2. On r54's routed netlist (r53's wiring with the ECO stage of 5ced884), in its full sign-off run: `rtl` 7 of 7 items, `equiv` 6 of 6, `gatesim` 24 of 24, `structure` 7 of 7, `crossings` 7 of 7, `placement` 4 of 4, `power` 4 of 4, `size` 2 of 2, `bench` 16 of 16, `coverage` 3 of 3, `mutants` 2 of 2. On r53's routed netlist (the RTL of 346f8f7, threshold swaps alone): `rtl` 7 of 7 items, `equiv` 6 of 6, `gatesim` 24 of 24, `structure` 7 of 7, `crossings` 7 of 7, `placement` 4 of 4, `power` 4 of 4, `size` 2 of 2. On r45's routed netlist (after the ECO stage's threshold swaps): `rtl` 7 of 7 items, `equiv` 6 of 6, `gatesim` 24 of 24, `structure` 7 of 7, `crossings` 7 of 7, `placement` 4 of 4, `power` 4 of 4; the same on r36b's and r35's; `size` passes with 174,654 cells against the ceiling of 362,000 (twice the corrected planned size) | r58, r56, r54, r53, r45, r36b, r35 | met |
| DRC, LVS, routing, antennas, power, IR, timing at sign-off | clean | on r58's GDS (the ECO stage of 705a352 on r53's wiring: r54's swaps and the named edits, their 16 nets routed again in four rounds with every other wire held, each round checked by the router's own rules on the whole design), in one full run with an empty pending list: SIGNOFF PASS; `drc` 3 of 3, `lvs` 7 of 7, `routing` 6 of 6, `electrical` 13 of 13, `clocks` 16 of 16, `slack` 36 of 36, `grid` 7 of 7, `macros` 15 of 15, `ir` 2 of 2, `power` 4 of 4, `parasitics`, `corners`, `sdc`, `constrained`, `exceptions` and `goals` pass; `antenna` N/A (the kit has no rules). On r56's GDS (the ECO stage of 73862c9 on r53's wiring: r54's swaps and the named edits, their 14 nets routed again with every other wire held), in one full run: `lvs` 7 of 7, `clocks` 16 of 16, `slack` 36 of 36, `grid` 7 of 7, `macros` 15 of 15, `ir`, `power`, `parasitics`, `corners`, `sdc`, `constrained` and `exceptions` pass; `drc` misses 2 markers of M3.S.6 (corner-to-corner spacing on M3, each between a rerouted net's M3 end and a held net's VIA23 enclosure), `routing` 8 corner-spacing pairs on M3 (all between eco_buffer_2_net or one rerouted clock leaf and held nets) and `electrical` 1 capacitance pin (u_stack/_6834_/Y, 23.07 to 23.15 fF against 23.04), all three listed in signoff/pending; every slew item passes and `clocks` passes 16 of 16. On r57 (the committed ECO stage, in a build folder of its own), `electrical` passes 13 of 13 and `drc` still misses 2 markers of M3.S.6, in a run of those two alone; its other checks were not run. On r54's GDS (r53's wiring with the ECO stage of 5ced884), in one full run: `drc` 3 of 3, `lvs` 7 of 7, `routing` 6 of 6, `grid` 7 of 7, `macros` 15 of 15, `sdc`, `constrained`, `exceptions`, `ir`, `power`, `parasitics` and `corners` pass; `slack` passes 36 of 36 run on its own with the committed pending file; `electrical` misses slew at 5 pins and capacitance at 1, and `clocks` clock slew at TT at 29 register clock pins (89.1 ps against 60), both listed in signoff/pending. On r53's GDS (the RTL of 346f8f7, routed to the router's end with no violation left, threshold swaps alone), in six `--only` runs: `drc` 3 of 3, `lvs` 7 of 7, `routing` 6 of 6, `grid` 7 of 7, `power`, `ir`, `parasitics` and `corners` pass; `slack` misses hold at FF by 2.2 ps on 2 endpoints and `electrical` slew at 5 pins and capacitance at 1; `clocks`, `macros`, `sdc`, `constrained` and `exceptions` were not finished when this was written. On r50's GDS (the ECO stage routed again from the guides, no router violation left): 26 checks pass, drc, lvs, routing, clocks, ir, grid, macros, power and capacitance among them; slack misses hold at FF by 4.0 ps on one endpoint and electrical slew at 14 pins at SS (from 92 on r45s). Before that, on r45's GDS (routed to the router's end, no violation left; threshold swaps alone after it) under a9d7447's constraints (r45s): `drc` passes every judged rule, `lvs` every item (the kit has no LVS deck, so metal and vias are traced to the cells' pins), `grid`, `macros`, `power`, `parasitics` and `corners` pass; `slack` passes setup everywhere and misses hold at FF by 9.8 ps on 7 endpoints, `electrical` slew at 92 pins and capacitance at 3; `clocks` passes every judged item on the finished route for the first time (the tool's one fail is its demand to remove the pending row, which is removed; on r35's tree it had missed clock slew at 129 register pins), and so does `routing` (the router's checker afresh on every tile, with opens, shorts and wires inside the die; on r35's first-pass wiring 38 of 42 items had failed), both pending rows removed; `sdc`, `constrained`, `exceptions`, `ir` (static drop) and `goals` pass; `levels` and `faults` N/A; the verdict was FAIL only for the two pending rows' removal, OPEN on slack and electrical without them; `antenna` N/A (the kit has no rules). On r45 under 2dd7551's constraints `ir` passed at 1.00% on VDD and 1.22% on VSS. On r35's first-pass wiring drc failed 16 of 19 rules and lvs had 3,156 shorts | r58, r56, r57, r54, r53, r50, r45s, r45, r35 | met (r58) |

What is closed: the specification, interface and integration documents; the design review with R1 to R12 and S1 to S11; the bit-exact reference model and its scenes; the full-size RTL of every unit (frozen at 9ed8f04, slot picks changed at 346f8f7); the bench with its twelve runs; coverage and mutants; the four-state reset check; the scan swap, stitching and shift simulation, on a routed netlist (r35, r36b); the outline derived from the frozen RTL's synthesis; placement within the interim setup target (r14a, r30); CI with coverage; global routing with no overflow (r17, r20, r28, r33, r35); hold repair in bounded time, met at global-route parasitics (r35); setup at sign-off on the first-pass wiring after the ECO's threshold swaps (r36b); the sign-off checks rtl, equiv, gatesim, structure, crossings, grid, placement, macros, power, sdc, constrained and exceptions on a routed database (r35, r36b); the final stage, the GDS stream and the hand-off views on a routed database (r35); detailed routing to the router's end with no violation left, in one run of the whole flow (r45); drc, lvs and the static drop at sign-off on that routed design (r45); setup at sign-off in every mode and corner on it, with clocks (the tree of d242320), routing, grid, macros, sdc, constrained, exceptions and ir, under the constraints that time each scan input against its chain's clock (r45s); on the layout of the RTL of 346f8f7, setup and hold at sign-off in every mode and corner with no new wire (r54), and in its full sign-off run drc, lvs, routing, grid, macros, sdc, constrained, exceptions, ir, power and every logic and bench check (r54); post-route edits with new wire, routed with every other wire held, and clock slew and slew at sign-off on them (r56); the layout of the RTL of 346f8f7 signed off in a full run, SIGNOFF PASS (r58).

What is open: the 14 clock-gate clock pins over 60 ps at TT that sign-off's register count leaves out (read on r54's parasitics, not mended); the clock tree's leaf buffers placed 15 to 60 um from their registers, mended by edits on r56 but not at their cause in the tree stage; the scheduler's grant pick ranks rays only roughly by age, since a ray whose slot the allocation pointer passes ranks as the youngest, so in a trial of the race run's fetch check without its cap of 15 rays, with 64 rays in flight that competed for freed miss entries, up to 264 node requests went out between one ray's intake and its result (not mended, and whether that wait is bounded was not analysed; the miss table's own pick is circular); hold at FF on one scan link (-4.0 ps) and slew at 14 pins at SS on r50, whose ECO stage read the nets that repair_design made without parasitics (a BUFx2 on a long new net looked fixed) and whose hold fix ended at +5.8 ps on the kit's extraction before the fresh route (r50); the ECO's router from existing wires stopped with DRT-1231 (r47), so the stage now routes its edits' nets alone with every other wire held (r56); setup after global routing (-90.7 ps in r45) without the threshold swaps, from the box testers' logic depth and the tree's insertion; the SRAM tap choice; leakage recovery to the product Vt mix on a closed design; and the comparison of the hand-off views with flat timing. r47, r47t and r50 were run by hand on r45's databases (run records r47 and r50); r51 and r53 rebuilt every stage from synthesis. The leakage recovery on r50 made no swap (its first batch undone whole); the hand-off views of r50 pass `views-check` (within 0.73 ps).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`, with the node-visit loop in `loop.rst`), the interface specification, the integration notes, the design review and the node test partition review (a partition held back while the flat flow fits in one run) |
| `rtl/` | the RTL, one module per file; top `paju_rtu` |
| `model/` | the bit-exact reference model, the scene generator and the model's own tests |
| `tb/` | the top-level bench and the behavioural SRAM models |
| `tests/cases/` | bench scenes and expected results, generated by `model/gen_cases.py` |
| `tests/unit/` | unit benches of the box test, the intersector, the control units and the register file (`run.sh` in each) |
| `constraints/` | SDC by mode: `func.sdc`, `capture.sdc`, `shift.sdc` and the port budgets in `interface.sdc` |
| `flow/` | the Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks: floorplan and settings, Vt mix and leakage, scan shift, four-state reset check; the feed-point generator |
| `signoff/` | the sign-off configuration, the specification's locked limits, the generated feed points and the list of open items (`pending`) |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |

## Build and test

The project needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`), Python 3 and the `signoff` command, which is the project's sign-off.

The test command is `make ci`; `.ci/run` installs what is missing and calls it. It runs `signoff run signoff/paju_rtu.toml --only lock,design,bench,coverage,mutants` (coverage from RTL freeze on) beside the flow through global placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), then `signoff run --early` on the placed database beside the floorplan and settings check with its spoiled-database case. Each step writes its log to `build/ci-logs/`; `make ci` prints each step's verdict, the steps' times and ends with `ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | Yosys synthesis at the slow corner into `build/flow/synth/paju_rtu.v` |
| `make floorplan`, `macros`, `pins`, `pdn` | L-shaped outline, macro row, pins by interface, taps and power grid |
| `make global_place` | timing-driven global placement, the scan flop swap and the chains stitched by placement |
| `make place` | timing repair and legal placement |
| `make timing` | placed timing at SS (setup) and FF (hold), top paths by unit |
| `make tree` | clock trees of the registers and clock gates, SRAM clock pins left off |
| `make cts` | SRAM clock taps ahead of the registers, chains stitched again by clock leaf, setup and hold repair |
| `make global_route`, `route`, `eco`, `final`, `gds` | global routing with repair, detailed routing on M2 to M7, the post-route ECO on extracted parasitics (threshold swaps for setup, slew and hold, which keep every wire, then the named edits of `flow/eco_edits.tcl` with only their nets routed again in a scratch copy where every other wire is held, in rounds until the router's check on the whole design finds no marker on them; `ECO_ROUTE=0` makes the swaps alone), filler and the views, GDS streamed by KLayout. The ECO stage's former routed path (port buffers, repair_design, hold fix; r47, r50) is kept outside the build in `flow/unused/eco_repair_path.tcl` and runs in `flow/eco.tcl` at 5c3ef49 |
| `make gds-image` | a picture of the streamed GDS, M2 to M7 filled and M8 and M9 outlined, into `build/flow/final/paju_rtu.png` |
| `make views` | the hand-off views of the final layout into `build/flow/views/`: abstract LEF, SPEF, Liberty models at SS and FF (each written in a session of its own), GDS, netlists and SDC (integration notes, "Hand-off views") |
| `make swap` | a 48 GB swap file under `/var/cache`, switched on as root: detailed routing's first pass needs more than the machine's 47 GB (r17); the route stage calls it first |
| `make signoff` | every stage to GDS, `signoff run` on the whole level, and the project's own checks below (hours; outside CI); `RECORD=1` renews `runs/signoff.csv` |
| `make vt-mix` | threshold mix against the product budget and TT leakage of the routed design; `vt-mix-bad` shows it failing on an all-SLVT copy |
| `make leakage` | the leakage recovery ECO on the closed database into `build/flow/leakage/`: threshold steps SLVT to LVT to RVT by slack, GDS streamed again, and the leakage report; `vt-mix-leakage` and `signoff-run-leakage` judge it |
| `make views-check` | the abstract check and the model check against the flat block at each corner; `views-check-bad` shows both failing on spoiled copies |
| `make clock-slew STAGE=tree` | clock slew at the register and clock-gate clock pins at TT (CORNER=) with the register arrival spread, an estimate from placement or global routes for judging a tree before sign-off; fails on a pin over 60 ps (LIMIT=), as it does on the tree of r30 to r39 (103 pins on r42's placement) |
| `make scan-shift` | shifts random bits through all eight chains of a netlist; `scan-shift-bad` shows it failing on two swapped chains |
| `make outline` | the outline width at 52% over the L-shaped core, from the synthesized netlist's cells and macros, the scan swap and the taps |
| `make power-sources` | writes `signoff/power_sources.toml`, the M9 feed points of the drop analysis, from the power grid |
| `make check-floorplan` | the floorplan, pin, macro, scan-chain and settings check on the placed database |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset |
| `python3 model/tests/run_all.py` | the model's tests, including the box test's outward-rounding property |
| `tests/unit/*/run.sh` | unit benches against the model's vectors |

A stage reruns when the content of its inputs changes (scripts, settings, constraints and the upstream database, by SHA-256), not their dates. Each flow stage leaves its database, log, reports and a picture in `build/flow/<stage>/`.
