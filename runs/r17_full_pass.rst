r17: the frozen RTL to GDS and the full sign-off run
====================================================

r17 is ``make signoff RECORD=1`` on a copy of 7c2ca03 (the frozen RTL of 9ed8f04 at its
derived outline), with route.tcl of 4cb3fb9 and final.tcl of 1e8db05 copied into the run's
folder before those stages began, and, for its third and fourth routing attempts, six routing
threads in 7c2ca03's settings (as in 3f36181); the stage hashes of the tree, cts and global routing were
renewed by hand for that settings change, which none of those stages reads.
It reuses the build folder of r15, so synthesis to placement were not redone (their input
hashes were unchanged); the tree and every stage after it ran again. OpenROAD ran on eight
threads, detailed routing on twelve and then six.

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
delay buffers and the tree's own root, about 26 ps each) to meet the first. Of the 22,431
sequential cells, about 21,000 sit behind gates. So a path between an ungated register and a gated one shares only the two root
buffers (92 ps): the 5% derates then cost it about 45 ps of which the reconvergence credit gives
back 11, and the ungated registers arrive 36 ps after the mean of all registers. On top of that
the gated branches spread from -61 to +42 ps around that mean.

flow/balance_gates.tcl (6f352b9) now moves the ungated registers and each gated branch to the
mean of all registers in the cts stage, before the taps and the repair. On r17's tree database
(estimated parasitics, before any repair) it took the worst setup slack from -172.7 to -116.8 ps
and the setup TNS from -110.2 to -97.7 ns, with the hold TNS unchanged (-68.0 to -67.8 ns),
using 82 delay buffers and one buffer taken out of the ungated chain. r20 (below) took it to
global routing. The larger part of the loss, the derates on clock paths that part at the root,
is left for the tree itself: a single tree in which gates and registers share their upper levels.

r18: branches moved to the ungated registers' mean
---------------------------------------------------

r18 ran the cts stage of 871176a (the first version of the balance, which moved every gated
branch to the mean of the 1,348 ungated registers, 36 ps after the mean of all) on r17's tree,
in a build folder of its own beside r17. The balance took six rounds and 260 delay buffers, and
every branch ended within 15 ps. After the taps and chains the setup and hold stood at -207.3 ps
(a scan output; register paths from -155 ps) and -148.6 ps. Setup repair then reached -80.0 ps
with a TNS of -69.7 ns after the hold repair, against r17's -110.6 ps and -117.8 ns, but the hold TNS to repair was
117.0 ns against r17's 58.4: ten rounds of hold repair (10,911 buffers) left 11.5 ns and -34.0 ps,
and the worst hold slack at the SRAM inputs was -9.5 ps. The stage took 3,230 s. Why the hold TNS
doubled was not traced path by path; the target changed to the mean of all registers, which on the tree database left
the hold TNS where it was.

r20: the balance to the register mean, to global routing
--------------------------------------------------------

r20 ran the cts and global-route stages of 3f36181 on r17's tree, in a folder of its own beside
r17's routing. The balance ended as on the tree database above (every branch but six within
15 ps; the ungated registers 11.5 ps late after one buffer of their chain came out).

=========================================  ===============  ===============  ===============
Item                                       r17, cts stage   r20, cts stage   r20, global
                                           after repair     after repair     routing's repair
=========================================  ===============  ===============  ===============
Worst setup slack, SS                      -110.6 ps        -73.5 ps         -54.8 ps
Setup TNS, over endpoints                  -117.8 ns        -66.6 ns         -34.2 ns
Setup endpoints that miss                  3,380            2,510            1,873
Worst hold slack, FF                       +1.2 ps          -23.3 ps         +14.0 ps
Hold TNS to repair (15 ps margin)          58.4 ns          103.2 ns         2.1 ns
Hold buffers                               9,389            10,474           1,749 more
Run time                                   1,410 s          2,826 s          3,483 s
=========================================  ===============  ===============  ===============

Global routing has no overflow at 24.1% of the resources. Its setup repair reached -54.8 ps and
its two hold rounds (1,075 and 674 buffers) left the setup there; the second round spent most of
its buffers on the last 8 ps of hold TNS. The hold TNS that the cts stage had to repair nearly
doubled, and its ten rounds left 7.8 ns (-23.3 ps), which global routing's repair then cleared.
The worst misses before repair lie on registers fed from the input ports (u_intake/ray_a,
u_fetch/fill_data). The ports' minimum delay of zero counts from the register nearest the mean,
so a capture register made later needs that much more hold delay, and the intake's gate, 53.9 ps
early on r15's tree, was moved to 2.2 ps early; the fetch data gate stayed where it was (-10.9
and -13.3 ps), so that reading covers the intake only, and the rest of the rise was not traced.
The SRAM taps came out 7.3 to 108.8 ps ahead of the mean (ray A 25.6 ps), so the tap choice is still off by up to 50 ps either way. The picture of r20's global-route database is
runs/images/r20_global_route.png.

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

The second attempt, on twelve threads after 25 minutes of pin access, reached 70% of its first
pass in an hour with 58,608 violations open, then ran out of the machine's 47 GB (46.7 GB
resident) and was killed. The third, on six threads, took 33 minutes of pin access and held
34.2 GB at 20% of its first pass against 35.0 GB on twelve threads, so the memory does not follow
the thread count; it was stopped there. The machine takes a swap file (``make swap``, 48 GB
under /var/cache, which the route stage now calls first), and the fourth attempt ran on six
threads with it beside r20 and a CI dry run: 36 minutes of pin access, then 10% of the first pass
after 13 minutes at 23.5 GB, without touching the swap. It was stopped there, since it could not
end in the time left; the next routing starts from r20's database.

Sign-off
--------

Not reached: no routed database, GDS or sign-off run came out of r17. The
project's own checks that ``make signoff`` runs after the command were tried on the final
stage's trial output only (above).
