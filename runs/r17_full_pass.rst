r17: the frozen RTL to GDS and the full sign-off run
====================================================

r17 is ``make signoff RECORD=1`` on a copy of 7c2ca03 (the frozen RTL of 9ed8f04 at its
derived outline), with route.tcl of 4cb3fb9 and final.tcl of 1e8db05 copied into the run's
folder before those stages began, and, for the second routing attempt, six routing threads in
7c2ca03's settings (as in 3f36181); the stage hashes of the tree, cts and global routing were
renewed by hand for that settings change, which none of those stages reads.
It reuses the build folder of r15, so synthesis to placement were not redone (their input
hashes were unchanged); the tree and every stage after it ran again. OpenROAD ran on eight
threads, detailed routing on twelve.

Clock tree and repair
---------------------

The tree took 216 s and equals r15's: register arrivals at SS between 380 and 580 ps, mean
515.5 ps. The SRAM taps came out as in r15 (33.7 to 80.8 ps ahead of the mean for nine macros,
0.3 ps for ray A).

=========================================  ==============  ===============  ===============
Item                                       After the tree  After the cts    After global
                                           and taps        stage's repair   routing's repair
=========================================  ==============  ===============  ===============
Worst setup slack, SS                      -190.7 ps       -110.6 ps        -90.0 ps
Setup TNS, over endpoints                  -217.4 ns       -117.8 ns        -79.2 ns
Worst hold slack, FF                       -85.4 ps        +1.2 ps          +13.2 ps
Hold TNS, FF, with the 15 ps margin        -58.4 ns        0                0
Hold buffers                               --              9,389            1,380 more
Logic cells                                --              207,168          208,601
Run time                                   216 s (tree)    1,410 s          2,363 s
=========================================  ==============  ===============  ===============

Hold repair in rounds of half a percent of the cells (c54d825) ran for the first time on the
design: nine rounds of about 1,030 buffers each took the hold TNS (with the 15 ps margin) from
58.4 ns to zero after the tree, and two rounds (1,069 and 311 buffers) at global routing. Each
round took 20 to 25% off the TNS, so the stop rule (a round gaining under 5%) never fired, and
the bound of ten rounds was not reached. The worst hold slack at the SRAM inputs is +3.0 ps
after the cts stage's repair. Global routing has no overflow at 24.0% of the resources. Its
setup repair reached -67.0 ps; the hold buffers inserted after it took that to -90.0 ps.

Why setup is lost after the tree
--------------------------------

A read of the cts database (estimated parasitics, SS, the 400 worst setup paths) finds the
capture clock earlier than the launch clock on every one of them: by 41 to 178 ps, 91 ps on
average. With no skew they would have +12.8 ps of slack on average. The worst::

    launch  u_stack/leaf_slot[0]_reg/CLK               554.3 ps (ungated, behind the chain)
    capture u_cache/g_way[1].u_data_high.u_macro/clk   397.5 ps (SRAM tap, early derate)
    slack   -144.8 ps, clock reconvergence pessimism +11.3 ps

The tree builder splits core_clk at its root into a tree for the 186 clock gates and a tree for
the 1,348 registers behind no gate, and pads the second with ten BUFx24 buffers in series (nine
delay buffers and the tree's own root, about 26 ps each) to meet the first. Of the 22,431 sequential cells, about 21,000 sit
behind gates. So a path between an ungated register and a gated one shares only the two root
buffers (92 ps): the 5% derates then cost it about 45 ps of which the reconvergence credit gives
back 11, and the ungated registers arrive 36 ps after the mean of all registers. On top of that
the gated branches spread from -61 to +42 ps around that mean.

flow/balance_gates.tcl (6f352b9) now moves the ungated registers and each gated branch to the
mean of all registers in the cts stage, before the taps and the repair. On r17's tree database
(estimated parasitics, before any repair) it took the worst setup slack from -172.7 to -116.8 ps
and the setup TNS from -110.2 to -97.7 ns, with the hold TNS unchanged (-68.0 to -67.8 ns),
using 82 delay buffers and one buffer taken out of the ungated chain. It is not yet in a full
run. The larger part of the loss, the derates on clock paths that part at the root, is left for
the tree itself: a single tree in which gates and registers share their upper levels.

r18: branches moved to the ungated registers' mean
---------------------------------------------------

r18 ran the cts stage of 871176a (the first version of the balance, which moved every gated
branch to the mean of the 1,348 ungated registers, 36 ps after the mean of all) on r17's tree,
in a build folder of its own beside r17. The balance took six rounds and 260 delay buffers, and
every branch ended within 15 ps. After the taps and chains the setup and hold stood at -207.3 ps
(a scan output; register paths from -155 ps) and -148.6 ps. Setup repair then reached -80.0 ps
with a TNS of -68.3 ns, against r17's -110.6 ps and -120.8 ns, but the hold TNS to repair was
117.0 ns against r17's 58.4: ten rounds of hold repair (10,911 buffers) left 11.5 ns and -34.0 ps,
and the worst hold slack at the SRAM inputs was -9.5 ps. The stage took 3,230 s. Why the hold TNS doubled was not traced
path by path; the target changed to the mean of all registers, which on the tree database left
the hold TNS where it was.

Detailed routing, fill and GDS
------------------------------

Detailed routing failed at once on the first attempt: detailed_route refuses its own layer
options as deprecated (DRT-0509), so the layers are now set with set_routing_layers as for global
routing (4cb3fb9). A trial of the final stage on r17's global-route database then stopped in
filler placement: the RVT filler cannot stand beside LVT or SLVT cells (DPL-0050), so the final
stage now places the filler of all three flavours. The trial wrote the database, DEF and
netlists, and the GDS streamed from it in about three minutes with no orphan cells; the scan
shift simulation passed on all eight chains of its netlist (build 240 s) and ``make vt-mix``
passed on its database. The kit's technology view has no antenna rules, so the antenna check
after detailed routing has nothing to find; its count is logged.

The first full detailed routing (twelve threads, after 25 minutes of pin access) reached 70% of
its first pass in an hour with 58,608 violations open, then ran out of the machine's 47 GB
(46.7 GB resident) and was killed. The design alone takes about 5.5 GB, so each thread's worker
took some 3.4 GB in the densest regions. The routing threads are now six (3f36181), and the run
went on from the global-route database on six threads; its first pass had not ended when this
record was written.

Sign-off
--------

Not reached: no routed database, GDS or sign-off run came out of r17 in this session. The
project's own checks that ``make signoff`` runs after the command were tried on the final
stage's trial output only (above).
