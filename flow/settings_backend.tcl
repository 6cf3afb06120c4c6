# Paju-RTU flow settings for the clock tree, routing and final stages

# Clock trees. The first buffers are low-Vt to keep insertion short.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Leaf limits, enforced after the builder: registers in groups of 20 within
# 40 um (half perimeter), clock gates in groups of 10 within 50 um
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_gate_cluster_size 10
set clock_gate_cluster_diameter 50

# Trunk from the core_clk pin to the registers' centroid
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_trunk_step_um 75.0

# Repeaters on clock wires longer than this. On M5, 80 um adds about 25 ps of
# slew to a strong driver's own.
set clock_repeater_distance_um 80.0

# Clock slew at the slow corner. Sign-off's limit is 60 ps at the typical
# corner, and a clock pin's slew at SS is at least 1.06 times its slew at TT
# (r35's tree), so 50 ps here leaves 47 ps at TT. A driver over it goes up
# these sizes, in up to four rounds.
set clock_slew_target_ps 50.0
set clock_slew_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_slew_rounds 4

# The builder still balances the gated branches coarsely (r15: their
# registers' mean arrivals spread from -54 to +47 ps around the mean), so the
# cts stage moves each branch, and the ungated registers, to the register
# mean (flow/balance_gates.tcl). One delay buffer there is about 30 ps at the
# slow corner, so the tolerance is half of that.
set gate_balance_tolerance_ps 15.0
set gate_balance_rounds 6
set gate_delay_buffer BUFx4_ASAP7_75t_L
set gate_delay_step_ps 30.0
# Hanging the ungated registers' tree from the gates' tree at the arrival it
# needs, in place of their delay chain, so that the two share their upper
# levels: on r17's tree it took the setup TNS before repair from -97.7 to
# -92.4 ns and the hold TNS from -67.8 to -74.8 ns, with the same worst
# setup slack (-116.8 ps), so it is left off.
set gate_balance_rehang 0

# The SRAMs are clocked this much ahead of the register mean at the slow
# corner, which leaves about 35 ps at the fast one: the macros' 50 ps hold
# time less a flop's clock-to-output, with the derates. A tap is a BUFx12f
# beside its source that drives the wire to its macro, up to sram_tap_reach_um
# (the ten nearest sources at least), and its delay is allowed for when the
# source is chosen.
set sram_clock_advance_ps 60.0
set sram_tap_buffer BUFx12f_ASAP7_75t_L
# The tap's delay with the pin buffer after it, the first guess of the
# passes below
set sram_tap_delay_ps 45.0
set sram_pin_buffer BUFx8_ASAP7_75t_L
set sram_tap_reach_um 90.0
# Whole delay buffers after an early enough source take a tap towards the
# target (a BUFx2 is about 22 ps at the slow corner with one input to drive,
# and the first guess of its delay). Up to six passes correct each macro by
# its measured error while it is outside the tolerance.
set sram_clock_tolerance_ps 5.0
set sram_delay_buffer BUFx2_ASAP7_75t_L
set sram_delay_step_ps 22.0
set sram_tap_max_delays 8
set sram_tap_passes 6
set hold_margin_ps 15.0
# Hold repair by chains of the kit's delay cells (HB1xp67 to HB4xp67, RVT)
# at the endpoints, flow/hold_fix.tcl, in rounds until one adds nothing, at
# most six; the delay cells stay barred from every other repair. On r30's
# tree after the cts stage's setup repair, four rounds took the fast
# corner's hold from -134.6 ps (TNS -98.3 ns) to +1.1 ps with 8,966 cells in
# 467 s, the worst setup slack unchanged at -152.7 ps; 20 endpoints were
# still under the margin. A chain may use a pin's setup slack at the slow
# corner down to this much. With buffers only, r25's cts stage left -23.8 ps after 10,463 hold buffers; the
# resizer's repair with the delay cells met the 15 ps margin with 6,064 in
# r28, but in r30 its first round of half a percent of the cells had not
# ended after 4,320 moves and three and a quarter hours.
set hold_fix_setup_keep_ps 5.0
set hold_fix_rounds 6

# Setup repair after the tree and after global routing works on the worst
# paths only (-repair_tns 0): in r11 its total-slack phase ignored this bound,
# ran 870 moves in 55 minutes and gained nothing on the worst slack after the
# first 320. Paths that miss by more than the resizer can mend go back to the
# RTL.
set tree_repair_iterations 300
set route_repair_iterations 300

# Scan chains, restitched by clock leaf after the tree
set scan_chains 8

# Tracks that global routing keeps free for the detailed router, by layer.
# With a tenth on every layer, r22's first detailed pass ended with 96,394
# violations, 60,257 of them on M2. r23 kept 45% of M2, 35% of M3 and 20% of
# M4 free: global routing still ended without overflow, M2's demand fell by a
# quarter for 3% more wire, and the first pass ended with 67,422.
set routing_adjustments {M2 0.45 M3 0.35 M4 0.20 M5 0.10 M6 0.10 M7 0.10}

# Detailed routing's first pass needs more than the machine's 47 GB whatever
# the thread count (r17: 35.0 GB at 20% of it on twelve threads, 34.2 GB on
# six, and 46.7 GB at 70% on twelve when it was killed), so it runs with a
# swap file (make swap). It runs alone on the machine, so it takes all
# fifteen cores (r45 and r50 ran it on twelve: about 2 h 40 min).
set route_threads 15

# The first three passes rip up every net, and each took over an hour on r22
# and r23; the later ones reroute only around violations. ROUTE_END_ITER in
# the environment sets a trial run's last pass (0: the first pass alone).
set route_end_iter 64
if {[info exists ::env(ROUTE_END_ITER)]} {
  set route_end_iter $::env(ROUTE_END_ITER)
}


# Post-route ECO (flow/eco.tcl) on the kit's extraction. r35's sign-off read
# hold at FF down to -10.6 ps on 3 endpoints after a hold fix on global-route
# parasitics, 179 pins over the 320 ps slew limit at SS (scan links from a
# QN to the next SI, and the scan enable at two clock gates), and one scan
# input that met logic without a buffer. The hold margin here is smaller than
# before routing, as the wires are now extracted; sign-off's own extraction
# can differ from the kit's rules by a few ps.
set eco_hold_margin_ps 8.0
set eco_slew_margin_pct 10
set eco_port_buffer BUFx4_ASAP7_75t_R
# Cells on the worst path of each endpoint under the margin take SLVT, in up
# to six rounds, while SLVT stays under 20% of the cells (the product mix
# allows 28%, and leakage recovery later gives back what has slack).
set eco_vt_margin_ps 10.0
# A cell whose output's hold slack is under this keeps its threshold. In r45
# the swaps took hold on the kit's extraction from -1.8 to -4.3 ps, at scan
# links from flops made SLVT whose outputs had read at least +10 ps before, so
# the step of an SLVT flop is over 14 ps; this leaves the post-route margin of
# 8 ps beside a step of up to 17 ps.
set eco_vt_hold_keep_ps 25.0
set eco_vt_rounds 6
set eco_vt_slvt_cap_pct 20.0
# ECO_ROUTE=0 in the environment keeps the routed wiring: the ECO stage then
# makes the threshold swaps alone.
set eco_route 1
if {[info exists ::env(ECO_ROUTE)]} {
  set eco_route $::env(ECO_ROUTE)
}
