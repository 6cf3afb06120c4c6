# Paju-RTU

Paju-RTU is the ray traversal unit of one GPU shader core. It takes rays from the shader core, walks a seven-wide bounding volume hierarchy of merged node blocks held in the L1, tests the triangles of the leaves that each ray reaches in FP32, and returns the nearest hit of every ray with a status. It is one hard block in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with ten SRAM macros, in an L-shaped outline whose upper-right quarter is left to the shader core's load-store unit and L1. The block formats are those of "Memory-Efficient Bounding Volume Hierarchies with Merged Nodes for Hardware Ray Tracing" (Sections 3.1, 3.2, 4.1 and 4.2).

![The frozen RTL after global routing, cells coloured by unit (run r20)](runs/images/r20_global_route.png)

The design is not signed off. The RTL passes every run of its bench against the reference model, and its mutants meet the bar. The RTL is frozen, and at the outline derived from its synthesis placement misses setup by 28 ps at SS (r14), within the interim target of about 5% of the period. No run has yet reached the end of detailed routing, GDS or the full sign-off. The frozen RTL's full run r17 passed the clock tree, its repair and global routing (no overflow, setup -90.0 ps, hold met with 10,769 hold buffers), and its detailed routing ran out of the machine's 47 GB in its first pass whatever the thread count. r22 routed r20's database with a swap file and jemalloc: its first pass ended after 1 h 28 min with 96,394 violations, two thirds of them on M2, and at the pace of its second pass (a tenth in 16 min) it was stopped; global routing had kept only a tenth of each layer free, and r23, the same database routed globally with 45% of M2's and 35% of M3's tracks held back, ended the first pass with 67,422 (run record r22). Before routing, the sign-off logic checks found a functional error that the flow had made: the second scan stitch, after the tree, handed each chain's old last flop's logic to the new last flop (563 registers on eight chains). It is fixed in the flow (453000a, 426fbef), and r22's database was mended and then proved equal to the synthesized netlist. r17's read of the tree found the cause of most of the setup loss after placement: every one of the 400 worst paths has its capture clock 41 to 178 ps earlier than its launch clock (run record r17, "Why setup is lost after the tree"). With the clock-gated branches and the ungated registers balanced to the register mean in the cts stage, r20 (3f36181, on r17's tree) reached global routing at -54.8 ps of setup (TNS -34.2 ns against r17's -79.2), hold met, and no overflow.

## Targets and results

The RTL is frozen at 9ed8f04: later RTL changes need a reason from a report, a review or a failing test, and each names it. Bench, mutant and coverage figures are from `signoff run signoff/paju_rtu.toml` with `--only lock,design,bench` and `--only coverage,mutants` on that RTL with the bench of adaf560. Flow figures are from the run records in `runs/`, whose table names the commit of each run.

| Item | Target | Measured | Run | State |
|---|---|---|---|---|
| Node visit, pop to the ray's next pop, cache hit | at most 16 cycles | 15.958 cycles | bench run `visit`, 9ed8f04 | met, with no cycle to spare (design review S10) |
| Node interval, 24 rays resident, cache hits | at most 2.0 cycles | 2.003 cycles (2.001 on 7ebcdab) | bench run `workload`, 9ed8f04 | open, listed in `signoff/pending`: node grants come only in even cycles, so 2.0 is the ceiling; the stack's later push writes (a2eb1a3) moved which rays are resident (design review S11) |
| Setup, SS, 5% OCV, 33 ps uncertainty | no negative slack | -54.8 ps (TNS -34.2 ns, 1,873 endpoints) after global routing's repair, at global-route parasitics, with the gated branches balanced (r20, 3f36181); -90.0 ps (TNS -79.2 ns) without (r17, 7c2ca03), where the 400 worst paths all have the capture clock earlier than the launch clock, by 91 ps on average | r20, r17 | open |
| Setup, interim, after placement | within about 5% of the period (-55 ps) | -28.4 ps on the frozen RTL at its outline (r14, 9575572); -44.9 ps for the RTL of 7ebcdab (r14a); -111 ps at the first outline (r11) | r14, r14a | met |
| Hold, FF, 8 ps uncertainty | no negative slack | +14.0 ps after global routing's repair with 12,223 hold buffers (r20; the tree's repair left -23.3 ps after its ten rounds); +13.2 ps with 10,769 (r17); the 15 ps margin held in repair, at global-route parasitics | r20, r17 | met before detailed routing; not yet judged at sign-off |
| SRAM clock advance (design review R12) | 60 ps ahead of the registers' mean | 33.7 to 80.8 ps for nine macros, 0.3 ps for ray A (no early tree buffer within 60 um); worst hold at the macro inputs +3.0 ps after repair (r17). With a reach of 120 um ray A came 49.9 ps ahead and the others 9.6 to 64.4 ps (r18, 871176a), and 25.6 and 7.3 to 108.8 ps with the balanced tree (r20, 3f36181, worst hold at the macro inputs -9.4 ps after the cts stage) | r17, r18, r20 | open: the tap choice misses by up to 50 ps |
| SLVT share after leakage recovery | at most 28% of cells | 4.4% of 208,601 logic cells (before any recovery), `make vt-mix` on r17's global-route database with the final stage's filler | r17 | not judged yet (no closed design) |
| RVT share after leakage recovery | at least 30% of cells | 82.6% | r17 | not judged yet |
| TT leakage before and after recovery | reported on the same closed design | 1.442 mW on r17's global-route database, macros' views included (not a closed design) | r17, `make vt-mix` | open |
| Static IR drop per rail | at most 3% | 4.01% (flow's own analysis after placement, 0.154 W at SS with default activity, fed over all top straps, the macros' power left out); the worst pins lie on single M1 rail segments in the box testers | r14 | open: estimate only; the sign-off figure will use the 61 feed points of `signoff/power_sources.toml` |
| Global routing overflow | none | none, 24.1% of resources used (M2 37.1%, M3 35.8%), on the frozen RTL at its outline | r20 | met |
| Cells | planned size | 180,973 at synthesis and 194,830 placed at RTL freeze | r14 | the planned 50,000 is corrected to the measured count (design review R9); the sign-off size check allows 150,000 logic cells, so it is listed in `signoff/pending` |
| Outline | L at 52% utilization | 436.32 x 218.16 um (bounding box 95,188 um2, L-shaped core 69,982 um2) from `make outline` on the netlist at RTL freeze: 51.1% as synthesized, 52.6% after global placement | r14pre, r14 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 16 of 20 on the frozen RTL with the bench of adaf560 (25 of 30 before: the last timing changes moved the draw, and three survivors got tests). The three left over all modules (a stack bank's reset value, the divider's exponent bump, a miss-table entry's gate clock) are judged unreachable from the ports by reasoning, not by proof | mutants, 9ed8f04 RTL, adaf560 bench | met |
| Coverage | 90% of lines and branches | 100% of lines (1,436 of 1,436), 98.5% of branches (649 of 659) | coverage, 9ed8f04 | met; in CI from RTL freeze on |
| Scan | 8 balanced chains, lockup between domains | 8 chains of 2,779 flops with one lockup latch (22,232 scan flops), stitched again by clock leaf after the tree; the shift simulation passed on all eight chains of the netlist that the final stage wrote from r17's global-route database (a trial of that stage, not a routed netlist). Until 453000a the second stitch moved a repair buffer shared by the port and logic, so each chain's old last flop's logic was fed by the new one (found by `equiv`, r22); the fixed stitch passed `equiv` on r20's tree database | r17, r22 | met; not yet run on a routed netlist |
| Logic and gate simulation at sign-off | clean | on r22's repaired global-route database, whose netlist detailed routing keeps: `equiv` passed (every register equal to the synthesized netlist), `gatesim` passed (24 of 24: the bench on both netlists from three random starts and all ones, 1,994 s), `structure` passed, `crossings` passed once the configuration named the netlist's registers (7fc18b6); `size` open (170,710 logic cells against 150,000); `rtl` failed: 21,689 of 22,256 registers and 239 of 245 outputs differ from the RTL in the check's proof and random runs, cause not found (run record r22) | r22 | open: `rtl` listed in `signoff/pending` |
| DRC, LVS, routing, antennas, power, IR, timing at sign-off | clean | not run: no routed database. r22's detailed routing ended its first pass with 96,394 violations (60,257 of them on M2) in 1 h 28 min at a peak of 47.3 GB, and was stopped in its second pass; with 45% of M2 and 35% of M3 held back in global routing, 67,422 (41,991 on M2) in 1 h 16 min (r23); r17's ran out of memory without swap | r22, r23, r17 | open |

What is closed: the specification, interface and integration documents; the design review with R1 to R12 and S1 to S11; the bit-exact reference model and its scenes; the full-size RTL of every unit, frozen at 9ed8f04; the bench with its twelve runs; coverage and mutants; the four-state reset check; the scan swap, stitching and shift simulation; the outline derived from the frozen RTL's synthesis; placement within the interim setup target (r14a); CI with coverage; global routing with no overflow and hold met before detailed routing, with the hold repair in rounds (r17); the sign-off checks equiv, gatesim, structure and crossings on the netlist that detailed routing keeps (r22). The final stage and the GDS streaming ran as a trial on r17's global-route database; detailed routing has not yet run to its end.

What is open: the clock tree's shape. The tree builder splits core_clk at its root into a tree for the 186 clock gates and one for the 1,348 registers behind no gate, padded with nine delay buffers; a path between the two shares only 92 ps of clock path, so the derates cost it about 45 ps less 11 ps of reconvergence credit, the ungated registers arrive 36 ps after the mean and the gated branches spread from -61 to +42 ps around it (r17). The cts stage now balances the branches and the ungated registers to the mean (6f352b9), which took setup after global routing from -90.0 to -54.8 ps (r20); a tree whose upper levels serve gates and registers alike, with less insertion delay, is the larger step. Also open: setup after global routing (-54.8 ps, r20); the SRAM tap choice; detailed routing, whose first pass left 96,394 violations, two thirds of them on M2, with a tenth of each layer kept free in global routing (r22), and 67,422 with more room on M2 and M3 (r23), and which needs the swap file; the `rtl` check (21,689 registers differ, cause not found); GDS and the full sign-off run in both modes; a full run from global placement with the scan-stitch fixes (453000a, 426fbef), since r20's databases were stitched before them; the flow's own drop estimate after placement (4.0% in r14 at default activity, against 3%); the node interval's last 0.003; the cell count against the size check; and leakage recovery.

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
