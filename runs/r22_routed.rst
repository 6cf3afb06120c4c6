r22: detailed routing to its end, GDS and the full sign-off run
===============================================================

Run r22 takes r20's global-route database (the frozen RTL of 9ed8f04, the tree, cts and
global-route stages of 3f36181) through detailed routing, the final stage, the GDS and
``make signoff RECORD=1``. Its folder is a copy of e96f9b0 (the route stage with jemalloc
preloaded) with r20's build copied beside it; the stage hashes of the tree, cts and
global-route stages were renewed, since between 3f36181 and e96f9b0 those scripts changed only
in ways that leave their result alone (an optional rehang, off, and a shared procedure). Before the
route stage ran, two things were added from later commits: the sign-off configuration's crossing
names (7fc18b6) and the one-off repair of the scan chain ends, ``flow/patch_scan_ends.tcl``
(453000a), applied to the global-route database. ``make signoff-run`` passes ``-j`` with the
machine's fifteen cores (453000a).

Scan chain ends: a functional error found before routing
---------------------------------------------------------

A trial of the sign-off logic group (``signoff run --only logic``) on the netlist that the final
stage wrote from r17's global-route database failed ``equiv``::

    FAIL  equiv        4 of 6 items passed, 718 s
            fail registers: 563 of 22242 registers' next states differ from the synthesised netlist:
            u_cache.u_miss.g_update[0].stale_q_reg, ... and 558 more
            fail macros: 2 of 1942 macro inputs differ from the synthesised netlist:
            u_cache.g_way[1].u_data_high.u_macro/wd_in[210], u_cache.g_way[0].u_data_high.u_macro/wd_in[210]

The same check on the databases of r20's stages passed on ``global_place`` and ``place``, and
failed with the same 563 registers on ``global_route``; on ``tree`` every register passed (only
the SRAM clock pins, which the cts stage connects, differed). So the cts stage made it, and its
only netlist edit apart from buffers is the second scan stitch. Each chain's last flop drives
``scan_out[i]``; placement repair had given that net one wire buffer for the port and the logic
together, and ``scan_drive_output`` took any buffer on the port's net for the port's own and fed
it from the new last flop, so the old last flop's logic went with it. All eight chains were hit;
the chains themselves were right, which is why the shift simulation of the r17 trial passed.

``scan_drive_output`` now moves a buffer only when it drives the port alone; otherwise the port
leaves the net, which keeps its driver and logic, for a buffer of its own, and the net left
behind gives up the port's name (a net named ``scan_out[0]`` and not on the port is the port in
the written Verilog: the first version of the fix failed the check the same way). Run on r20's
tree database, the fixed restitch passed ``equiv`` on every register. ``patch_scan_ends.tcl``
moved the seven logic buffers (chain 6 had taken the other branch) back to their flops on r20's
global-route database between incremental global routes, and ``equiv`` passed on the result,
which is what r22 routed.

Other findings of the logic trial
---------------------------------

``structure`` passed. ``crossings`` failed on names only: synthesis names the register-file's
ready and flush registers after the outputs that they drive (``cfg_ready_reg``,
``flush_req_reg``), so the configuration's ``u_regs*ready_q*`` and ``u_regs*flush_q*`` matched
nothing; 7fc18b6 names them as the netlist does. ``size`` stands open (``signoff/pending``).
``rtl`` is below.

The same logic checks on r20's global-route database after the repair above (its netlist is the
one that detailed routing keeps): ``equiv`` passed (6 of 6 items, 199 s), ``structure`` passed
(7 of 7), ``crossings`` passed (7 of 7, 229 s), ``size`` stands open (170,710 logic cells against
150,000). ``gatesim`` passed 24 of 24 items in 1,994 s: the bench on the synthesized and on this
netlist, from three random starts and from all ones.

``rtl`` failed, on this netlist as on the r17 trial's (2,402 s)::

    FAIL  rtl          3 of 6 items passed, 2402 s
            fail outputs: 239 of 245 outputs differ from the RTL: apb_pready, apb_pslverr, ...
            fail registers: 21689 of 22256 registers' next states differ from the RTL:
            err_format_q, err_overflow_q, u_apb_reset.meta, u_apb_reset_core.meta, ...
            fail macros: 1926 of 1942 macro inputs differ from the RTL: ...
            note: 313 registers of the RTL have no partner: u_tri_isect.u_fma_1.mag_base_exp[10], ...
            note: 221 registers of the final netlist have no partner: scan_lockup_0_0,
            u_node_test.out_tag[0]_reg, ...

Its ports, clocks (21,868 registers) and resets passed. The cause is not found. What is known:
``equiv`` proves this netlist equal to the synthesized one register by register, and the bench
passes on both netlists, so the difference that the check sees lies between the RTL as it reads
it and the synthesized netlist. Among the differing registers is the reset synchronizer's first
stage, whose next state is the inverted reset pin in the RTL and, through the QN-only flop
(``DFFHQNx1``, D from the buffered pin, QN named ``u_apb_reset.meta``), in the netlist. Every flop
of the netlist is a QN-only cell (the plain flops as synthesis maps them, the scan flops as the
kit has them), and 434 registers, most of them the stack banks' entry words, which synthesis
names after the array that they feed (``data[N]_reg``), are listed as unmatched.

Detailed routing
----------------

The route stage (``flow/route.tcl``: M2 to M7 for signals, M4 to M7 for clocks, up to 64
iterations, twelve threads) started at 02:17 on the repaired database. Pin access took 10 min
45 s, track assignment and data preparation under two minutes, and the first pass (iteration 0)
1 h 28 min, with the violations and the router's own memory figure at each tenth::

    Completing 10% with 0 violations.       elapsed time = 00:06:18, memory = 23592.14 (MB).
    Completing 20% with 20310 violations.   elapsed time = 00:11:45, memory = 9762.03 (MB).
    Completing 30% with 23029 violations.   elapsed time = 00:16:12, memory = 14713.48 (MB).
    Completing 40% with 23029 violations.   elapsed time = 00:26:01, memory = 34548.86 (MB).
    Completing 50% with 43196 violations.   elapsed time = 00:30:43, memory = 9415.68 (MB).
    Completing 60% with 44978 violations.   elapsed time = 00:45:35, memory = 29978.69 (MB).
    Completing 70% with 60289 violations.   elapsed time = 00:56:43, memory = 11109.77 (MB).
    Completing 80% with 62229 violations.   elapsed time = 01:05:28, memory = 17556.61 (MB).
    Completing 90% with 62229 violations.   elapsed time = 01:22:23, memory = 44277.68 (MB).
    Completing 100% with 77976 violations.  elapsed time = 01:28:00, memory = 6591.88 (MB).
    [INFO DRT-0199]   Number of violations = 96394.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1173      0    768      0    114      0      9      0
    EOL                  0      0   6281      0   1538      0    789      0     90      0      9      0      2
    Metal Spacing      358      0   2495      0   5457      0   1553      0    237      0     27      0      4
    Recheck             21      0   9866      0   6482      0   1682      0    310      0     54      0      3
    Short                0      4   9848    374   2840     88   1789     73    470     25    196      6      4
    eolKeepOut           0      0  31767      0   5087      0   3794      0    630      0     69      0      8
    [INFO DRT-0267] cpu time = 16:25:45, elapsed time = 01:28:14, memory = 3509.83 (MB), peak = 47263.39 (MB)
    Total wire length = 1517517 um.

The peak of 47.3 GB is the machine's memory; the swap file took the excess (1 GB was in use).
With jemalloc the memory rose and fell between the tenths, where with glibc's allocator r17's
first pass, on its own database, only rose (24.5, 35.7, 35.8, 37.4, 39.0, 41.0 and 47.0 GB at its first seven tenths),
so the allocator held what the routing workers had freed; the peak itself is the router's.

The second pass reached its first tenth after 16 min 30 s, which puts the pass at about two
and a half hours, and the run could not have ended in the machine time left to it; it was stopped
there. Two thirds of the violations are on M2 (31,767 end-of-line keep-outs, 9,848 shorts, 9,866
rechecks), and most of the rest on M3, while global routing had left M2 at 37.1% and M3 at 35.8%
of the tracks that it was given: with a tenth of every layer held back (the setting chosen in r08
to clear overflow at the macro pin edges), the global router packs the lowest layers more densely
than the detailed router can legalize, most of all in the end-of-line rules. Run r23 tests that
reading on the same database.

r23: more room on M2 and M3 in global routing
---------------------------------------------

r23 read r22's repaired database and routed it globally again, with 45% of M2's tracks, 35% of
M3's, 20% of M4's and 10% of M5 to M7's held back (in place of a tenth everywhere), then ran the
detailed router (``-droute_end_iter 1``, meant to stop after the first pass) on the same twelve
threads, to set its first pass's violations beside r22's. The script is an experiment outside
the flow, kept with the run's folder and not in the repository. Global
routing needed 19 of its 50 extra passes and ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1069863        481591           45.01%             0 /  0 /  0
    M3             1663760        715703           43.02%             0 /  0 /  0
    M4             1556230        579962           37.27%             0 /  0 /  0
    M5             1852309        418680           22.60%             0 /  0 /  0
    M6             1502847        358463           23.85%             0 /  0 /  0
    M7             1530330         96259            6.29%             0 /  0 /  0
    Total          9175339       2650658           28.89%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1903127 um

Against r22's global routing, the demand on M2 fell by 26% (648,789 to 481,591) and on M3 by 15%
(839,718 to 715,703), and moved to M4 to M7; the wire length grew by 3% (1,844,073 um to
1,903,127 um).

Its first detailed pass, on the same twelve threads with r25's placement and a CI dry run beside
it, ended with 30% fewer violations than r22's, in less time::

    Completing 20% with 13287 violations.   (r22: 20310)
    Completing 30% with 14946 violations.   (r22: 23029)
    Completing 50% with 27551 violations.   (r22: 43196)
    Completing 70% with 37709 violations.   (r22: 60289)
    Completing 80% with 39153 violations.   (r22: 62229)
    [INFO DRT-0199]   Number of violations = 67422.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0      0    760      0    750      0    170      0     13      0
    EOL                  0      0   3724      0    554      0    475      0     79      0     18      0      1
    Metal Spacing      353      0   1390      0   3116      0   1172      0    274      0     72      0      1
    Recheck             29      0   9632      0   6404      0   2050      0    639      0    124      0     16
    Short                0      3   3863     99    946     41   1334     68    649     25    319      5      5
    eolKeepOut           0      0  23382      0   1895      0   2116      0    714      0    138      0      3
    [INFO DRT-0267] cpu time = 13:37:42, elapsed time = 01:15:41, memory = 3603.55 (MB), peak = 43495.28 (MB)
    Total wire length = 1538959 um.

M2 still holds 41,991 of the 67,422 (against 60,257), most of them end-of-line keep-outs (23,382
against 31,767), while its shorts fell from 9,848 to 3,863 and M3's from 2,840 to 946. So the
room in global routing helps, but most of what remains on M2 did not follow the global router's
packing. The reading taken from that, not yet checked against the violations' places, is that
they are local, at the cells' pins, which the router reaches on M1 through V1 and leaves on M2
between the rails and the neighbours' pins, so that the next step is room there (spacing between
cells in placement) rather than more held back in global routing. ``-droute_end_iter 1`` ran
the second pass as well, and the run was stopped as it began, before the router wrote its
violation report, so where the violations lie was not read.
