Tile signed off
===============

The routed tile of run ``main`` (unchanged since ``runs/tile-signoff-first.rst``) was signed off
again after one bench change (``make tile-signoff RUN=main``, 17 minutes on 6 threads). The
verdict is PASS::

   PASS  slack        30 of 30 items passed, 164 s
   PASS  clocks       10 of 10 items passed, 390 s
   PASS  drc          3 of 3 items passed, 915 s
   PASS  gatesim      24 of 24 items passed, 921 s
   PASS  ir           2 of 2 items passed, 1025 s
   PASS  mutants      2 of 2 items passed, 1047 s
   SIGNOFF PASS ags_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   goals, faults

Cause and fix
-------------

The earlier run was OPEN on its gate-level runs from one seed, which stopped at cycle 5::

   ERROR @5: AXI ready or response valid high during the AXI reset

The bench held ``rst_n`` and ``axi_rst_n`` low from time zero. A reset that is low from the start
has no falling edge, so from a random start state the synchronizers' asynchronous clears waited
for a clock edge, and the AXI outputs, one ``axi_clk`` edge behind the synchronizer, cleared two
``axi_clk`` edges after the start. Silicon clears on the level at once. The bench now asserts both
resets 10 ps after time zero, before the first clock edge, and every seed passes. The RTL and the
layout did not change.

============================ ================ ================
Item                         Before           After
============================ ================ ================
gatesim, synthesized netlist 6 of 12 runs     12 of 12
gatesim, final netlist       6 of 12 runs     12 of 12
Verdict                      OPEN             PASS
============================ ================ ================

Figures
-------

=============================== ========================= =======================================
Figure                          Target                    Sign-off
=============================== ========================= =======================================
Setup WNS at SS, TT, FF         0 or more                 +1.3, +62.7, +92.8 ps
Hold WNS at SS, TT, FF          0 or more                 +22.0, +13.7, +0.7 ps
Port skew at SS                 44.5 ps at most           3.8 ps
Clock-pin slew at TT            60 ps at most             31.9 ps
Coverage, lines and branches    90% at least              100% (458 lines), 100% (178 branches)
Mutants, all and control        85% and 70% at least      26 of 30, 19 of 20
Static IR drop                  1.0% at most              0.51% (VSS), 0.37% (VDD) at 14.6 mW
DRC, LVS                        none                      0, 0
=============================== ========================= =======================================

Its ``report.json`` in ``build/signoff/ags_tile_full`` is the report that the top's check of the
levels reads. The four mutants that survive are listed in the verification document.
