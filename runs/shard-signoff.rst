Both levels signed off from a clean checkout
============================================

``make signoff`` ran on a fresh clone of commit 411c820 with an empty build folder, on 8 threads.
It synthesized and built both levels to GDS and their hand-off views (run ``main``), signed off
the tile, then the top against the tile's views and report, and ran the project's own checks. It
took about two hours, most of it in the two sign-off runs (the tile's 20 minutes, the top's 83).
The top's layout is the one of run ``r2`` in ``runs/shard-routed-first.rst``, bit for bit, and the
tile's that of ``runs/tile-signoff-pass.rst``::

   SIGNOFF PASS ags_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   goals, faults, record
   PASS  crossings    4 of 4 items passed, 1066 s
   PASS  ir           2 of 2 items passed, 3702 s
           pass drop/VDD: 0.977 % (at most 2), 6.84 mV at u_tile_0 (51.048, 164.91)
           pass drop/VSS: 1.0459 % (at most 2), 7.32 mV at u_tile_3 (297, 164.526)
   PASS  clocks       13 of 13 items passed, 4954 s
           pass slew/func/TT: 27.849 ps (at most 60), u_stats_merge.p7_pair[43]$_DFF_P_/CLK
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ags_shard: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Of the project's checks, every one passed but the tile's utilization, which stopped on its input,
the tile's placed DEF, which the run had not built. Commit 252ed6f adds that DEF to ``make
signoff``; on the same build, that target and then all the checks (``make -k signoff-checks``)
passed.

The three misses of ``r1`` are gone: the reset crossings are listed, the worst clock-pin slew at TT
fell from 62.8 to 27.8 ps, and the top's static drop from 2.41% to 1.05% (VSS), now worst at the
tiles' pins rather than at the remote SRAMs.

Figures
-------

==================================== ============================== ===================================
Figure                               Target                         Measured
==================================== ============================== ===================================
Top setup WNS at SS, TT, FF          0 or more                      +36.6, +147.4, +204.3 ps
Top hold WNS at SS, TT, FF           0 or more                      +23.2, +12.8, +7.8 ps
Top port skew at SS                  44.5 ps at most                18.4 ps
Top clock-pin slew at TT             60 ps at most                  27.8 ps
Top static drop                      2.0% at most                   0.98% (VDD), 1.05% (VSS) at 205.2 mW
Top cells                            48,000 at most (synthesis)     31,133 logic cells; 60,262 placed
Cells, every level                   about 224,000                  231,061
Coverage of the top's bench          90% of lines and branches      99.72% and 99.33%
Mutants at the top                   85% of 30, 70% of 20           28 of 30, 16 of 20
Flat setup at SS, hold at FF         0 or more                      +16.0 ps, +8.0 ps (shift +0.7 ps)
Skew over every sink, SS and FF      100 ps at most                 54.9 ps, 35.6 ps
Neighbouring tiles, SS and FF        25 ps at most                  16.3 ps, 18.6 ps
Latest sink, core_clk and axi_clk    595 ps and 714 ps at most      418.1 ps, 390.7 ps (SS)
Tile clock pins at SS                matched                        186.1 to 198.6 ps
DRC, LVS, router                     none                           0, 0, 0
==================================== ============================== ===================================

The thinnest figure is the flat hold of the shift mode, +0.7 ps at FF, from the port
``axi_rready`` into ``u_axi_regs.axi_arready``. Flat timing takes the port budgets from the mean
clock arrival over every register of the hierarchy, the tiles' included, where sign-off counts the
top's registers alone, so its port paths sit a few ps apart from sign-off's (+7.8 ps over all
hold paths of the shift mode).

Nothing failed that is not fixed. ``signoff/pending`` is empty.
