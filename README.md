# Paju-RTU

Paju-RTU is the ray traversal unit of one GPU shader core. It takes rays from the shader core, walks a seven-wide bounding volume hierarchy of merged node blocks held in the L1, tests the triangles of the leaves that each ray reaches in FP32, and returns the nearest hit of every ray with a status. It is one hard block in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with ten SRAM macros, in an L-shaped outline whose upper-right quarter is left to the shader core's load-store unit and L1. The block formats are those of "Memory-Efficient Bounding Volume Hierarchies with Merged Nodes for Hardware Ray Tracing" (Sections 3.1, 3.2, 4.1 and 4.2).

![The frozen RTL after global routing, cells coloured by unit (run r20)](runs/images/r20_global_route.png)

The design is not signed off. The RTL passes every run of its bench against the reference model, its mutants meet the bar and coverage meets its bar, and the RTL is frozen. The frozen RTL has been taken to GDS once, by r27 (r20's tree and r23's global routing, 16e11ba): detailed routing was stopped after its first pass with 67,422 violations, and the sign-off run that followed passed design, bench, structure, coverage, equiv and gatesim, failed drc (3 of 21 items) and left size open before that machine was replaced with its build folder, so its other checks have no figure (run table, r27). The `rtl` check, which had found about 21,700 registers different from the RTL on each netlist it was run on since r17, passes on the placed netlist of r30 (4565cdc): the flop map now puts the inverter on the flop's QN output, so that each register holds its RTL value (2e221d9). Hold repair may use the kit's delay cells (54a2906): after the tree, r28 met the 15 ps margin with 6,064 hold buffers where r25 left -23.8 ps after 10,463. Setup is the larger miss: -113.8 ps after global routing's repair in r28, and -153.1 ps after the cts stage's repair in r30, whose placement ended at -47.2 ps. The clock tree is the main cause read so far: in r30's tree, before the cts stage balances it, a path between two registers of one box tester sees 130 ps of clock skew at the fast corner, and r17's 400 worst paths all had their capture clock earlier than their launch clock (run record r17, "Why setup is lost after the tree"). r30, the full flow of 4565cdc, was in its cts stage's hold repair when this was written.

## Targets and results

The RTL is frozen at 9ed8f04: later RTL changes need a reason from a report, a review or a failing test, and each names it. Bench, mutant and coverage figures are from `signoff run signoff/paju_rtu.toml` with `--only lock,design,bench` and `--only coverage,mutants` on that RTL with the bench of adaf560. Flow figures are from the run records in `runs/`, whose table names the commit of each run.

| Item | Target | Measured | Run | State |
|---|---|---|---|---|
| Node visit, pop to the ray's next pop, cache hit | at most 16 cycles | 15.958 cycles | bench run `visit`, 9ed8f04 | met, with no cycle to spare (design review S10) |
| Node interval, 24 rays resident, cache hits | at most 2.0 cycles | 2.003 cycles (2.001 on 7ebcdab) | bench run `workload`, 9ed8f04 | open, listed in `signoff/pending`: node grants come only in even cycles, so 2.0 is the ceiling; the stack's later push writes (a2eb1a3) moved which rays are resident (design review S11) |
| Setup, SS, 5% OCV, 33 ps uncertainty | no negative slack | -153.1 ps (TNS -104.8 ns) after the cts stage's repair with the flop map of 2e221d9 (r30, 4565cdc); -113.8 ps (TNS -72.2 ns) after global routing's repair on r25's tree (r28, 54a2906); -54.8 ps (TNS -34.2 ns) after global routing with the gated branches balanced, on r17's tree and the old flop map (r20, 3f36181). In r30's tree 62 of 803 leaf buffers serve registers spread over more than 60 um, and one short path sees 130 ps of skew (run record r30) | r30, r28, r20 | open |
| Setup, interim, after placement | within about 5% of the period (-55 ps) | -47.2 ps (TNS -17.6 ns) with the flop map of 2e221d9 (r30, 4565cdc); -28.4 ps on the frozen RTL at its outline with the old map (r14, 9575572) | r30, r14 | met |
| Hold, FF, 8 ps uncertainty | no negative slack | +15.0 ps after the cts stage with 6,064 hold buffers, the kit's delay cells allowed (r28, 54a2906 on r25's tree), then -31.2 ps after global routing's repair; in r30 (4565cdc) -136.4 ps before the cts stage's repair and one endpoint at -114.2 ps through its first round; +14.0 ps after global routing with 12,223 buffers (r20). All at global-route or placement parasitics | r28, r30, r20 | open: not judged at sign-off |
| SRAM clock advance (design review R12) | 60 ps ahead of the registers' mean | 39.3 to 107.7 ps for the ten macros after the third pass (r30, 4565cdc); 25.6 and 7.3 to 108.8 ps (r20, 3f36181); worst hold at the macro inputs +15.1 ps after the cts stage (r28) | r30, r28, r20 | open: the tap choice misses by up to 48 ps |
| SLVT share after leakage recovery | at most 28% of cells | 4.4% of 208,601 logic cells (before any recovery), `make vt-mix` on r17's global-route database with the final stage's filler | r17 | not judged yet (no closed design) |
| RVT share after leakage recovery | at least 30% of cells | 82.6% | r17 | not judged yet |
| TT leakage before and after recovery | reported on the same closed design | 1.442 mW on r17's global-route database, macros' views included (not a closed design) | r17, `make vt-mix` | open |
| Static IR drop per rail | at most 3% | 4.01% (flow's own analysis after placement, 0.154 W at SS with default activity, fed over all top straps, the macros' power left out); the worst pins lie on single M1 rail segments in the box testers | r14 | open: estimate only; the sign-off figure will use the 61 feed points of `signoff/power_sources.toml` |
| Global routing overflow | none | none, 24.1% of resources used (M2 37.1%, M3 35.8%), on the frozen RTL at its outline | r20 | met |
| Cells | planned size | 185,053 at synthesis and 199,627 logic cells placed with the flop map of 2e221d9 (r30); 180,973 and 194,830 at RTL freeze (r14) | r30, r14 | the planned 50,000 is corrected to the measured count (design review R9); the sign-off size check allows 150,000 logic cells, so it is listed in `signoff/pending` |
| Outline | L at 52% utilization | 436.32 x 218.16 um (bounding box 95,188 um2, L-shaped core 69,982 um2) from `make outline` on the netlist at RTL freeze: 51.1% as synthesized, 52.6% after global placement | r14pre, r14 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 16 of 20 on the frozen RTL with the bench of adaf560 (25 of 30 before: the last timing changes moved the draw, and three survivors got tests). The three left over all modules (a stack bank's reset value, the divider's exponent bump, a miss-table entry's gate clock) are judged unreachable from the ports by reasoning, not by proof | mutants, 9ed8f04 RTL, adaf560 bench | met |
| Coverage | 90% of lines and branches | 100% of lines (1,436 of 1,436), 98.5% of branches (649 of 659) | coverage, 9ed8f04 | met; in CI from RTL freeze on |
| Scan | 8 balanced chains, lockup between domains | 8 chains of 2,779 flops with one lockup latch (22,232 scan flops), stitched again by clock leaf after the tree (r30 again: chain 0 with 188 apb_clk flops ahead of its lockup latch, the other seven on core_clk alone); the shift simulation passed on all eight chains of the netlist that the final stage wrote from r17's global-route database (a trial of that stage, not a routed netlist). Until 453000a the second stitch moved a repair buffer shared by the port and logic, so each chain's old last flop's logic was fed by the new one (found by `equiv`, r22); the fixed stitch passed `equiv` on r20's tree database | r17, r22, r30 | met; not yet run on a routed netlist |
| Logic and gate simulation at sign-off | clean | `rtl` passed every item on r30's placed netlist with the flop map of 2e221d9 (245 of 245 outputs and 22,212 of 22,276 registers proved equal to the RTL, the other 64 equal in 64 random runs of 20,000 cycles; 1,417 s), where every netlist of the old map failed (21,689 registers different on r22's); on r27's routed netlist (old map) `equiv` passed 6 of 6, `gatesim` 24 of 24 and `structure` 7 of 7; `size` open (170,710 logic cells against 150,000); `crossings` passed on r22's | r30, r27, r22 | open: not yet run together on a routed netlist of the new map |
| DRC, LVS, routing, antennas, power, IR, timing at sign-off | clean | r27 (16e11ba, r23's global routing, old flop map) streamed the first GDS after the detailed router's first pass (67,422 violations, 1,538,959 um of wire, no antenna violation, 5,384 s at a peak of 41.5 GB): `drc` failed 3 of 21 items (M4.AUX.3 680, M4.S.1 508, M4.S.2 412 and the corner spacing S.6 on M2 and M3), `antenna` N/A (the kit has no rules); the other checks of that run had not ended when its machine was replaced with its build folder | r27 | open: no figure yet for lvs, routing, power, ir or timing at sign-off |

What is closed: the specification, interface and integration documents; the design review with R1 to R12 and S1 to S11; the bit-exact reference model and its scenes; the full-size RTL of every unit, frozen at 9ed8f04; the bench with its twelve runs; coverage and mutants; the four-state reset check; the scan swap, stitching and shift simulation; the outline derived from the frozen RTL's synthesis; placement within the interim setup target (r14a, r30); CI with coverage; global routing with no overflow (r17, r20, r28); hold met after the tree with the kit's delay cells (r28); the `rtl` check's cause, the flop map's inverter side (2e221d9, passed on r30's placed netlist); the sign-off checks equiv, gatesim and structure on a routed netlist of the old map (r27); the final stage and the GDS stream on a routed database (r27).

What is open: the clock tree's shape. In r30's tree 62 of 803 leaf buffers serve registers spread over more than 60 um, up to 162 um on the box testers' gated branches although the builder was asked for 40 um, and one short path there sees 130 ps of skew; trial trees with other clustering moved each figure, none all four the same way (run record r30). Before that, the tree builder split core_clk at its root into a tree for the clock gates and one for the registers behind no gate (r17), which the cts stage's balance (6f352b9) reduced. Also open: setup (-153.1 ps after the cts stage in r30, -113.8 ps after global routing in r28); hold after global routing's repair (-31.2 ps in r28) and the cts stage's hold repair time (over two hours in r30's first round); the SRAM tap choice; detailed routing past its first pass (67,422 violations in r23 and r27, which needs the swap file); the full sign-off run in both modes on a routed database of the new flop map, of which r27 reached only some checks; the flow's own drop estimate after placement (4.0% in r14 at default activity, against 3%) and the drop at sign-off; the node interval's last 0.003; the cell count against the size check; the hand-off views on a routed design; and leakage recovery.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`, with the node-visit loop in `loop.rst`), the interface specification, the integration notes and the design review |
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

The test command is `make ci`; `.ci/run` installs what is missing and calls it. It runs `signoff run signoff/paju_rtu.toml --only lock,design,bench,coverage,mutants` (coverage from RTL freeze on), the flow through global placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and settings check with its spoiled-database case. It prints one line per step and ends with `ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | Yosys synthesis at the slow corner into `build/flow/synth/paju_rtu.v` |
| `make floorplan`, `macros`, `pins`, `pdn` | L-shaped outline, macro row, pins by interface, taps and power grid |
| `make global_place` | timing-driven global placement, the scan flop swap and the chains stitched by placement |
| `make place` | timing repair and legal placement |
| `make timing` | placed timing at SS (setup) and FF (hold), top paths by unit |
| `make tree` | clock trees of the registers and clock gates, SRAM clock pins left off |
| `make cts` | SRAM clock taps ahead of the registers, chains stitched again by clock leaf, setup and hold repair |
| `make global_route`, `route`, `final`, `gds` | global routing with repair, detailed routing on M2 to M7, filler and the views, GDS streamed by KLayout |
| `make gds-image` | a picture of the streamed GDS, M2 to M7 filled and M8 and M9 outlined, into `build/flow/final/paju_rtu.png` |
| `make views` | the hand-off views of the final layout into `build/flow/views/`: abstract LEF, SPEF, Liberty models at SS and FF (each written in a session of its own), GDS, netlists and SDC (integration notes, "Hand-off views") |
| `make swap` | a 48 GB swap file under `/var/cache`, switched on as root: detailed routing's first pass needs more than the machine's 47 GB (r17); the route stage calls it first |
| `make signoff` | every stage to GDS, `signoff run` on the whole level, and the project's own checks below (hours; outside CI); `RECORD=1` renews `runs/signoff.csv` |
| `make vt-mix` | threshold mix against the product budget and TT leakage of the routed design; `vt-mix-bad` shows it failing on an all-SLVT copy |
| `make scan-shift` | shifts random bits through all eight chains of a netlist; `scan-shift-bad` shows it failing on two swapped chains |
| `make outline` | the outline width at 52% over the L-shaped core, from the synthesized netlist's cells and macros, the scan swap and the taps |
| `make power-sources` | writes `signoff/power_sources.toml`, the M9 feed points of the drop analysis, from the power grid |
| `make check-floorplan` | the floorplan, pin, macro, scan-chain and settings check on the placed database |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset |
| `python3 model/tests/run_all.py` | the model's tests, including the box test's outward-rounding property |
| `tests/unit/*/run.sh` | unit benches against the model's vectors |

A stage reruns when the content of its inputs changes (scripts, settings, constraints and the upstream database, by SHA-256), not their dates. Each flow stage leaves its database, log, reports and a picture in `build/flow/<stage>/`.
