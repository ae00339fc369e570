First routed top and its sign-off
=================================

Run ``r1`` took the top from the placement of ``runs/shard-placement-closure.rst`` through its
clock tree, routing, fill and GDS (``make shard-final shard-gds shard-views RUN=r1 TILE_RUN=main``),
against the signed-off tile of run ``main``. The whole flow after synthesis takes about five
minutes on 8 threads. The whole sign-off (``make shard-signoff RUN=r1``, 71 minutes on 8 threads)
failed on three checks::

   PASS  slack        42 of 42 items passed, 2268 s
   PASS  drc          3 of 3 items passed, 2492 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  crossings    1 of 2 items passed, 1321 s
           fail unlisted/func: 8 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to
           u_axi_reset_sync.second (core_clk), rst_n (asynchronous) to u_west_reset_sync.second (core_clk)
   FAIL  clocks       11 of 13 items passed, 4088 s
           fail slew/func/TT: 62.773 ps (at most 60), u_ring_tx.u_queue.read_pointer[2]$_DFFE_PP_/CLK;
           28 of 10383 pins over
   FAIL  ir           0 of 2 items passed, 3432 s
           fail drop/VDD: 2.4106 % (at most 2), 16.9 mV at u_remote_sram_1.u_ram (57.08, 48)
           fail drop/VSS: 2.0234 % (at most 2), 14.2 mV at u_remote_sram_2.u_ram (90.824, 48)
   SIGNOFF FAIL ags_shard (not signed off): 26 passed; failed: crossings, ir, clocks

An earlier layout of the same run hung each SRAM clock pin on the nearest leaf net of the tree.
Equivalence then failed on all eight SRAM clocks (``8 of 5944 macro inputs differ``), because the
nearest leaves were behind clock gates. The leaf search now follows each leaf back to the clock
port through buffers only.

Causes and fixes
----------------

Crossings. The top has the shard's two reset synchronizers, which the tile does not, and no entry
listed them. Both are now listed with scheme ``reset`` in the functional mode.

Clock slew. The 28 pins are the registers of the leaf net that also took ``u_local_sram_3``'s clock
pin. The SRAM's 25 fF pin and its 16 um of wire slowed that leaf's edges. Each SRAM clock pin now
has a buffer of its own, a copy of the nearest ungated leaf buffer on the same parent net, so it
keeps the registers' arrival and leaves their leaf alone.

Static drop. The drop is worst at the west end of the strip, where the remote SRAMs, the receiver
and the remote buffer draw the most current, and sign-off takes about 0.4 ohm a square on every
layer from M7 up. The strip's M5 and M6 straps were 0.12 and 0.288 um wide and the M8 and M9
straps 1.6 um every 21.6 um. They are now 0.216 and 0.544 um, and 2.0 um (the widest that the kit
allows) every 10.8 um. The layout tool's own drop analysis at the same feed points (``make
shard-ir-estimate``, the top at the timer's default activity, each tile at 14.6 mW and each SRAM at
6 mW) fell from 2.05% to 0.90%.

============================== ================ ================
Figure                         ``r1``           ``r2``
============================== ================ ================
Setup WNS at SS (flow)         +27.2 ps         +28.7 ps
Hold WNS at FF (flow)          +5.2 ps          +8.0 ps
Clock-pin slew at TT (flow)    63.5 ps          42.4 ps
Drop estimate, VDD             2.05%            0.90%
Router violations              0                0
============================== ================ ================

Figures of ``r1``
-----------------

============================== ============================== ================================
Figure                         Target                         Sign-off of ``r1``
============================== ============================== ================================
Setup WNS at SS                0 or more                      +29.8 ps
Hold WNS at FF, TT, SS         0 or more                      +1.1, +14.4, +20.3 ps
Port skew at SS                44.5 ps at most                22.4 ps
Cells of the top               48,000 at most at synthesis    31,133 logic cells, 59,683 placed
Cells, every level             about 224,000                  231,061
Power at TT, workload                                         205.1 mW
DRC, LVS, router               none                           0, 0, 0
============================== ============================== ================================

The flat timing of ``r1`` with the tile's netlist and SPEF in every copy (``make flat
SHARD_RUN=r1``) met setup by +16.0 ps at SS and hold by +5.2 ps at FF. The skew over every clock
sink of the hierarchy was 57.2 ps at SS, the worst pair of neighbouring tiles 20.6 ps apart, and
the latest sink at 468.9 ps.
