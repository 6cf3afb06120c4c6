==========================
Paju-RTU integration notes
==========================

Paju-RTU is a hard block placed once in every shader core. It is L-shaped, and
the shader core's load-store unit and L1 sit in the notch at its upper right, so
that the fetch pins face the L1 across the two notch edges. The block talks to
the L1 through the fetch request and return ports, to the shader core through
the ray and hit ports, and to the configuration bus through APB3. The ports and
registers are specified in the interface specification.

L1 obligations
==============

The L1 answers every fetch request that it accepted exactly once, with the
request's ID, and it keeps doing so across a core reset of the block alone. It
returns a primitive block (ID bit 6 set) as two beats, beat 0 first, with no beat
of another return between them. It never answers an ID twice, and never returns
an ID that it has not accepted. It holds a return while fetch_rsp_ready is low,
which happens only while the block's core reset is asserted. When that reset is
asserted, fetch_req_valid can drop before a transfer, and that request is then
never made.

Returns for different IDs may come in any order and after any delay. The block
never holds off a return out of reset, so the L1 does not need a return buffer
for it.

Resets
======

core_rst_n and apb_rst_n are active low and asynchronous, and each is
synchronized inside the block. Both clocks must run while either reset is
asserted, and each reset must be held for at least 8 cycles of its own clock.

At power-up the two resets must be asserted together once, because the block's
record of owed fetches and the beat phase of its return port have no other
reset. The L1 holds no request of the block at power-up, so this agrees with
the rule below.

The shader core may reset either domain of the block alone at any time, with
traffic in flight. The block then keeps its record of owed fetches and drops the
returns that answer requests made before the reset. The two resets may be
asserted together only while the L1 is reset too, because the block then
forgets every owed fetch, and a late return from a running L1 could be taken for
a new request with the same ID. When the shader core resets the block and not
its L1, it asserts the two resets one at a time.

After an APB reset alone the registers read their reset values, while the core
keeps the bases it already holds. Software writes NODE_BASE and PRIM_BASE again
after any APB reset. After a core reset alone the block fetches the bases from
the register file by itself before it takes the next ray.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Notes
   * - core_clk
     - 900 MHz
     - Enters at the bottom edge left of the macro row. Every core_clk port
       is registered at the boundary.
   * - apb_clk
     - 200 MHz
     - Asynchronous to core_clk. Only the register file's APB side runs on it.

Both clocks run at 100 MHz in scan shift. The port budgets count from the mean
clock arrival at the block's port registers. The shader core's registers on the
other side of each port must be clocked at that same arrival, or the difference
comes out of the external delay. The external delays are 40% of the period at the ray and hit
ports, 45% at the fetch ports and 50% of the APB period, with a BUFx4 driver
and a 10 fF load assumed at each port.

Pins and outline
================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Pins
     - Side
   * - ray_in_*, hit_out_*
     - Left edge
   * - fetch_req_*
     - Vertical notch edge
   * - fetch_rsp_*
     - Leg's top edge over the cache and the intersector, and the vertical
       notch edge near the inside corner
   * - apb_*, clocks, resets, scan_en, test_mode, scan_in, scan_out
     - Bottom edge, left of the macro row

The outline is a W x W/2 rectangle with its upper-right quarter removed. It is
sized from the synthesized netlist at W = 436.32 um and H = 218.16 um, and the
final size is the one in the hand-off LEF. If the die is drawn as the full rectangle,
the notch carries a placement blockage and routing obstructions on every layer,
so the shader core may use the notch freely.

Power
=====

The block's supply pins are on M9. Its M8 and M9 straps stand for the shader
core's grid and are meant to be joined to it. No power crosses the notch. Signals
use M1 to M7 only.

The 3% static IR drop per rail is shared, because the drop in the shader core's
grid adds to the block's. The block's share is 2.0% from its M9 feed points to
its cells, and the shader core must keep its drop to those points within 1.0%.
The SRAM views carry no power, and the block's analysis assumes 3 mW for each
64x256 and 256x128 macro and 0.5 mW for each 64x28 (25 mW for the ten macros).

Scan and test
=============

The block has full scan in eight chains (scan_in[7:0] to scan_out[7:0]) that
shift at 100 MHz with scan_en and test_mode high. Capture runs at functional
timing, under the func constraints with scan_en at 0, which bound the paths
between the two clocks to one core_clk period with no hold check. The tester
must therefore pulse core_clk and apb_clk in separate capture cycles. Every flop
is scannable except the first stages of the synchronizers, and a chain that
crosses between clock domains does so through a lockup latch. In test_mode the
reset synchronizers pass the raw reset pins through, so the tester controls both
resets. scan_en also drives the test enable of every clock gate. In functional
operation both scan_en and test_mode must be tied low.

Clocks in scan shift
--------------------

In scan shift the tester's one clock drives both core_clk and apb_clk at
100 MHz, so the two domains are timed as one synchronous pair. The integrator
must drive both clock pins from that same tester clock, and the skew between
them at the block's pins must stay within 100 ps either way. The shift
constraints add these 100 ps to the setup and hold uncertainty of every path
between the two clocks, so the figures below already allow for it.

Chain 0 starts with the 188 apb_clk flops and passes to core_clk through one
lockup latch (scan_lockup_0_0, a DLLx1 on apb_clk's gated leaf). The latch is
transparent while apb_clk is low, so it launches its bit on the falling edge,
and the first core_clk flop (u_hit_out/hit_out_t[28]_reg) takes it on the next
rising edge. Hold therefore has half a period in hand, which covers the 220 ps
by which the core_clk tree reaches that flop later than the apb_clk tree
reaches the latch at FF. The only other scan path between the domains is the
one from scan_in[0] to the first apb_clk flop (u_regs/paddr_q[1]_reg). Each
scan input is timed against the clock of the chain that it feeds, so
scan_in[0]'s input delay counts from the mean apb_clk arrival, with the test
ports' 40% of the period, in both modes. Timed against core_clk, as up to r45,
it was in the functional mode a crossing into apb_clk bounded to one core_clk
period, inside which its input delay already held the core_clk latency of its
reference pin: 9 ps were left for the port's buffer and wire, and r45 missed
setup there by 23.1 ps at sign-off.

Paths that a flop launches into the other domain keep their functional bound
in shift, one period with no hold check. They end at a D input, which every
scan flop ignores while scan_en is high (all 22,232 SE pins are at 1 under the
shift case analysis), or at one of the nine synchronizer first stages, which
are not on any chain. Timed as synchronous instead, 35 of them would miss hold
at FF by up to 224 ps (u_regs/u_req_sync.meta_reg and the command register
u_regs/cmd_data, cmd_kind), with no effect on the shifted data. What a first
stage holds at the end of shift is therefore not defined, and pattern
generation must take the nine first stages as unknown in the capture cycle.
The 34 flops of cmd_data and cmd_kind are core_clk scan flops whose D inputs
are the held word on apb_clk. In a capture cycle that pulses core_clk alone
that word is stable, so they capture a determined value.

The figures below come from OpenSTA on r36b's routed database with the
sign-off parasitics, one corner in each session (SS for setup, FF for hold),
with scan_in[0] still timed against core_clk.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Path in shift
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - u_regs/node_base_q[23]_reg to the lockup latch (apb_clk)
     - +4,827.3
     - +52.4
   * - Lockup latch to u_hit_out/hit_out_t[28]_reg SI (apb_clk to core_clk)
     - +4,993.0
     - +4,696.9
   * - scan_in[0] to u_regs/paddr_q[1]_reg SI (core_clk to apb_clk)
     - +5,461.5
     - +76.2
   * - Worst of the shift mode
     - +4,774.7
     - -10.6

The worst setup in shift is an APB input port (apb_pwdata[30]) against its
4 ns input delay, and the worst hold is the open hold miss at five box tester
scan inputs that func shows as well. Neither figure changes with these
constraints. The scan_in[0] path is the tightest of the crossings, and the
100 ps skew allowance leaves it 76 ps at FF.

Hand-off views
==============

``make views`` writes the views into build/flow/views from the final database,
so that every file comes from the same routed layout. Each timing model is
written in an OpenROAD session of its own, and the abstract is checked before
it is written out. The Vt-mix and leakage report is copied from the leakage
recovery (``LEAKAGE_REPORT``, by default build/flow/leakage/leakage.rpt), and
``make views`` stops when it is missing. ``VIEWS_TRIAL=1`` builds the other
views without it, which is how they were tried on a routed database before the
recovery existed.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - View
     - File
     - Use
   * - GDS
     - paju_rtu.gds
     - Merged into the shader core's layout. The ten SRAMs are empty cells in
       it, because the kit's SRAM macros have no layout.
   * - LEF
     - paju_rtu.lef
     - Placement and routing of the shader core around the block
   * - Netlist
     - paju_rtu.v, paju_rtu_pg.v
     - Flat timing, gate-level simulation and LVS of the shader core, without
       and with supply connections
   * - SPEF
     - paju_rtu.spef
     - Flat timing of the shader core (``read_spef -path`` with the block's
       instance)
   * - SDC
     - paju_rtu_func.sdc, paju_rtu_shift.sdc
     - The block's own constraints by mode, for timing the block alone on its
       netlist and SPEF
   * - Liberty
     - paju_rtu_ss.lib, paju_rtu_ff.lib
     - Timing of the shader core with the block as one cell, func mode, at SS
       (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - Vt and leakage
     - leakage.rpt
     - Cell counts by threshold flavour and TT leakage before and after the
       leakage recovery, on the same closed design

Abstract
--------

The abstract's SIZE is the bounding rectangle (436.32 um by 218.16 um), since
the kit's technology LEF has no overlap layer to mark the notch. Every layer
that the block uses, M1 to M9 and the base layers, is obstructed over the L
alone, as two rectangles (the leg, 436.32 um by 109.08 um, and the column
above its left half). The notch carries no obstruction and no pin, so the
shader core can route through it. A placer that reads only the abstract
treats the whole rectangle as taken, so the L1 and the load-store unit must
be placed into the notch by coordinates.

The signal pins are on M4 and M5 at the edges given in the pins table above,
the fetch pins on the notch edges. The supply pins are the block's M9 straps,
20 for each rail. Before the abstract is written, ``scripts/check_abstract.tcl``
checks that every pin has a layer and lies in the L, that VDD and VSS are on
M9, that no obstruction reaches into the notch, and that M1 to M9 are
obstructed over both parts of the L. ``make views`` stops if any of these
fails.

Constraints
-----------

paju_rtu_func.sdc is constraints/func.sdc, capture.sdc and interface.sdc, and
paju_rtu_shift.sdc is shift.sdc and interface.sdc, merged as they stand when
the views are built. They are the sign-off constraints, with the port budgets
counted from the mean clock arrival at the registers. interface.sdc
sources the sign-off installation's helper for that arrival
(/opt/signoff/sdc.tcl), so a timer that reads these files needs it at the
same path. The timer must set ``clock_tree_built`` to 1 before reading them,
so that the budgets follow the built tree.

Timing models
-------------

The models cover the func mode. Scan shift is timed on the netlist and SPEF
with paju_rtu_shift.sdc. Each model is written by write_timing_model in a
session with only its corner's libraries loaded, because with both corners in
one session the FF model takes the SS clock-to-output. They read the SPEF and
the func constraints without set_driving_cell and set_load.
write_timing_model would count the port driver into every arc (17 to 29 ps on
every clock-to-output in an earlier trial), and it would count an output's
10 fF load once more on top of the load table that it writes for that output
(20 to 27 ps at SS on r36b, found by the check below).

The arcs are those of the block alone, as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Arc
     - Contents
   * - Setup and hold at an input
     - One value for a rising and one for a falling input, the worst over
       the registers that the port reaches: the path delay from the port less
       the register's clock latency, plus the register's own setup or hold.
       They do not depend on the input slew, which is taken as zero.
   * - Clock-to-output
     - A table over the output load, from the clock port's edge to the
       output, with the clock latency inside. Only the late arrival is
       given, and a timer uses it for hold as well.
   * - Clock tree
     - The least and greatest insertion delay from the clock port to the
       registers (min_clock_tree_path, max_clock_tree_path)

write_timing_model sets the derates aside, so the arcs carry neither the 5%
OCV nor the SRAMs' 10%, and no clock uncertainty. The shader core applies its
own. Note that a -cell_delay derate scales the clock-to-output arcs but not
the setup and hold values, which are checks. scan_en and test_mode have no
arcs, because the func mode holds both low. apb_paddr[1:0] and
hit_out_status[7:2] have none either, since the logic never reads the first
and ties the second low.

The one-sided clock-to-output matters for hold at the shader core's
registers that the block's outputs feed. The model gives them the late
arrival, while the early one is up to 32.8 ps sooner at SS and 19.1 ps at FF
(at scan_out[4] and scan_out[3], without derates). Hold on those paths must
therefore be judged by flat timing on the netlist and SPEF, or with that
margin.

Checking the models
-------------------

``make views-check`` runs ``scripts/check_models.tcl`` for each corner. It
times the flat block in a session of its own, with only that corner's
libraries, on the views' SPEF and the func constraints. As write_timing_model
does, it leaves out set_driving_cell and the derates, and it launches every
input from a virtual clock whose period divides both clocks' periods, so that
the bounds between core_clk and apb_clk do not apply at the ports while the
reset ports keep theirs. For
every input it finds the worst setup and hold over the registers that the
port reaches, for a rising and a falling input, and for every output the late
clock-to-output at the constraints' 10 fF load. It then reads the model as a
timer above would, with each output table taken at the pin's own capacitance
plus 10 fF. The check fails when an arc differs from the flat figure by more
than 3 ps, or exists on one side only. An arc of any other kind (a
combinational one, for example) also fails it, since every port is
registered at the boundary.

``make views-check-bad`` shows both checks failing: the model check on a copy
of the SS model in which ray_in_valid's rising setup is 10 ps larger, and the
abstract check on a copy whose M1 obstruction covers the notch and in which
one pin has lost its layer.

The check was run on the views of r36b's routed database (r35's first-pass
wiring with the ECO's threshold swaps), built with ``VIEWS_TRIAL=1`` into a
build folder of its own. Every setup and hold arc agrees with flat timing
within 0.001 ps at both corners, the reset ports and scan_in[0] included. The
clock-to-output arcs do not. The check fails on the outputs below, where the
model is early.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 22 30

   * - Corner
     - Setup and hold arcs
     - Clock-to-output arcs
     - Off by more than 3 ps
     - Worst
   * - SS
     - 3,974, all within 0.001 ps
     - 494
     - 56 arcs on 35 outputs
     - -9.3 ps at hit_out_t[23]
   * - FF
     - 3,974, all within 0.001 ps
     - 494
     - 47 arcs on 24 outputs
     - -13.3 ps at hit_out_t[23]

The outputs concerned are fetch_req_valid, fetch_req_addr, fetch_req_id,
fetch_rsp_ready, hit_out_valid and some bits of hit_out_t, whose output
buffers sit far from their pins. hit_out_t[23], for example, is driven by a
BUFx2 through 2.7 kOhm and 17.5 fF of wire. write_timing_model builds the
load table from the driver's own table, as if the outside load sat at the
driver, so the delay that the outside load adds in the wire is missing. The
models are therefore optimistic by up to 9.3 ps at SS and 13.3 ps at FF for
setup at the shader core's registers on these outputs, which must be timed
flat or with that margin until the buffers move to the pins.

What the figures rest on
------------------------

The kit's SRAM views are typical only and stand in at SS and FF, with 10% OCV
in the block's own analysis. Every path that starts or ends at a macro is
therefore an estimate, at both corners: the reads into the cache, stack and
ray-state registers, the writes and addresses into the macros, and the
macros' clock pins, which the tree clocks 60 ps ahead of the registers. No
arc of the models passes through a macro, because every port is registered at
the boundary, so the models' port timing does not rest on the SRAM views. The
block's own closure does, and so do the power figures, whose SRAM share is
the assumed 3 mW for each 64x256 and 256x128 macro and 0.5 mW for each 64x28.
The kit's extraction rules hold a single process corner, so both models and
the SPEF use the same parasitics, with no RC corner spread.

Clock latency
-------------

The models carry the block's clock insertion delay inside their arcs. A
clock-to-output is measured from the edge at the core_clk pin, and a setup
or hold value from that same edge, so the shader core times the block from
the arrival at its clock pin and adds nothing for the tree inside.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 25 25

   * - Clock
     - Corner
     - Mean arrival at the registers
     - min_clock_tree_path
     - max_clock_tree_path
   * - core_clk
     - SS
     - 458.2 ps
     - 328.2 ps
     - 532.6 ps
   * - core_clk
     - FF
     - 299.7 ps
     - 216.9 ps
     - 364.2 ps
   * - apb_clk
     - SS
     - 137.4 ps
     - 126.6 ps
     - 155.7 ps
   * - apb_clk
     - FF
     - 85.2 ps
     - 79.8 ps
     - 95.5 ps

The figures are for a rising clock on r36b's views, without derates. The mean
is over the registers. The least core_clk latency is at an SRAM clock pin
(the ray-state macro), which the tree clocks ahead of the registers, and the
greatest at a box tester's register.

The clock tree changed after r36b: a trunk now carries core_clk from its pin
to the registers' centroid before the tree branches (see the specification's
clock-tree section). After the cts stage of r42 the mean register arrival at
SS is 628.2 ps (556.4 to 695.2 ps, wires estimated from placement), about
170 ps more than the table's, and the views of the closed design will carry
its figures in place of these.

The port budgets count from the mean arrival at the block's registers. The
shader core's registers across each interface must be clocked at that same
arrival, so its tree must reach the block's core_clk pin earlier than
its own registers by the block's mean latency (458.2 ps at SS). A tree
builder above that reads max_clock_tree_path balances the block's pin to the
latest register instead, which is 74.4 ps after the mean at SS, and that
difference then comes out of the external delays.

Static IR drop
--------------

The 3% static drop per rail of the specification is the whole drop from the
supply at the bumps to a cell's rails, and it is split between the block and
the shader core as given under Power. The block's analysis feeds each rail at
points on its own M9 straps, one every 43.2 um in both directions, which stand
for the shader core's bumps (signoff/power_sources.toml).

The block's target is its 2.0% share of the 3%, which is the limit that
sign-off applies. Sign-off passed the drop on r45 at 1.00% on VDD and 1.22% on
VSS, and passed it again on r50, both against a limit of 3.0%. The next layout
is judged against 2.0%. The figures rest on the assumed power of the macros, so
they are estimates.
