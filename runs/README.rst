Runs
====

One line per run of the flow on the full design. Slack and TNS are at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with 5% derates, the
33 ps and 8 ps uncertainties, ideal clocks and parasitics estimated from placement. The SRAM
views are typical only, so every figure on a path through a macro is an estimate. Area is the
standard-cell area in um2 (taps included after the power grid), macros excluded. Overflow is the global placer's final density
overflow; DRC is counted only after routing.

=====  ==============================  ===============  ========  ==========  =======  ========  =====  ========
Run    Change                          Stage reached    WNS ps    TNS ns      Hold ps  Overflow  DRC    Area
=====  ==============================  ===============  ========  ==========  =======  ========  =====  ========
r01    first synthesis, full RTL       synthesis        --        --          --       --        --     18,920
r03    first global placement          global place     -615      --          --       0.10      --     22,694
r04    notch, scan_en and reset fixes  placement        -381      -884        0        0.10      --     22,745
=====  ==============================  ===============  ========  ==========  =======  ========  =====  ========

Each run that decided something has its record beside this file (``r01_synthesis.rst`` and on).
