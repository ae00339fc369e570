Release 1.0: clean-checkout release run
=======================================

``make release`` ran on a fresh clone of commit 4dd5e9f with an empty build folder, on 8 threads,
and took 106 minutes. It synthesized and built both levels to GDS and their views (run ``main``),
ran the whole sign-off of the tile and then of the top with the release bars, judging each level's
goals and its record against ``runs/signoff.csv``, ran every check of the project's own, and built
the hand-off views into ``build/handoff/main``. Make ended with status 0::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ags_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  ir           2 of 2 items passed
           drop/VDD 0.97643 % (at most 2), 6.83 mV at u_tile_0 (51.048, 164.91)
           drop/VSS 1.0457 % (at most 2), 7.32 mV at u_tile_3 (297, 164.526)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ags_shard: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   make signoff: run main passed

Both reports carry the release flag, and nothing was open (``signoff/pending`` is empty). The
tile's layout is that of ``runs/tile-signoff-pass.rst`` and the top's final DEF equals that of run
``c2`` in ``runs/shard-cells.rst`` bit for bit, so a whole run from a clean checkout repeats the
layouts exactly at 8 threads. Frozen, antenna, rebuilt and faults have nothing to judge: there is
no ECO, the kit has no antenna rules, no view is committed and the project lists no fault of its
own. The tile's levels check has no block below it, and its macros check no macro.

Goals
-----

============================ =============================== ====================
Goal                         Limit                           Measured
============================ =============================== ====================
Tile die area                at most 8,250 um2               8,103.2 um2
                                                             (72.144 x 112.32 um)
Top die area                 at most 154,500 um2             152,378 um2
                                                             (675.984 x 225.416 um)
Top aspect                   2.7 to 3.3                      3.00
Block time                   at most 2,048 cycles            2,048
============================ =============================== ====================

Figures
-------

Before is the clean-checkout sign-off of commit 411c820 (``runs/shard-signoff.rst``); the tile did
not change.

==================================== ============================== ============== ==============
Figure                               Target                         Before         Release
==================================== ============================== ============== ==============
Top setup WNS at SS                  0 or more                      +36.6 ps       +37.0 ps
Top hold WNS at FF                   0 or more                      +7.8 ps        +4.4 ps
Top placed cells                     none                           60,262         45,625
Top cell area                        none                           8,470.1 um2    7,296.7 um2
Top port skew at SS                  44.5 ps at most                18.4 ps        19.5 ps
Top clock-pin slew at TT             60 ps at most                  27.8 ps        29.1 ps
Top static drop, VSS                 2.0% at most                   1.05%          1.05%
Power, workload at TT                none                           205.2 mW       204.4 mW
Flat setup at SS                     0 or more                      +16.0 ps       +16.0 ps
Flat hold at FF, functional, shift   0 or more                      +8.0, +0.7 ps  +8.1, +8.1 ps
Skew over every sink, SS and FF      100 ps at most                 54.9, 35.6 ps  57.0, 36.4 ps
Neighbouring tiles, SS and FF        25 ps at most                  16.3, 18.6 ps  16.7, 19.1 ps
Latest sink, core_clk and axi_clk    595 and 714 ps at most         418.1, 390.7   421.4, 391.9
SLVT share, top and whole shard      32% at most                    7.1%, 12.5%    5.5%, 12.5%
Tile setup at SS, hold at FF         0 or more                      +1.3, +0.7 ps  +1.3, +0.7 ps
Tile utilization at placement        57% to 60%                     59.0%          59.0%
Mutants, tile and top                85% of 30, 70% of 20           26/30, 19/20;  27/30, 19/20;
                                                                    28/30, 16/20   28/30, 16/20
DRC, LVS, router                     none                           0, 0, 0        0, 0, 0
==================================== ============================== ============== ==============

The top's hold figure fell because the repair no longer pads ends beyond its margin
(``runs/shard-cells.rst``). Its worst path runs into a remote SRAM's data input
(``u_remote_sram_3.u_ram/wd_in[4]``), timed on the SRAM's typical-only view, so the figure is an
estimate. The flat hold of the shift mode, +0.7 ps before, is now +8.1 ps, because the top's
repair gives each data input 12 ps more hold.

The project's own checks all passed: flat timing and clock arrival across the hierarchy, the four
layout checks and the pass-through latency (10 flops on every bit), the scan shift of the tile's
chain and of the top's ten chains (8 x 6,616, 5,188 and 5,187 inverting), and the four-state start.
``make handoff`` wrote 22 views and the manifest, read each hand-off SDC back alone, and found every
input endpoint within 0.001 ps of the project's constraints at SS and FF in both modes.

Nothing failed, so nothing was fixed in this run. The changes since the last clean-checkout run are
the top's repair settings (``runs/shard-cells.rst``), the utilization band, the judged record and
goals, and the hand-off target. ``make ci`` was run on a clean clone of commit 6e6c153 with an empty
home folder (15 passed, 16 minutes while a sign-off run shared the machine). Not run: the Murphi
models (``make model``), which are outside CI and unchanged.
