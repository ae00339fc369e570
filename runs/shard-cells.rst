Where the top's added cells come from
=====================================

The top synthesizes to 31,159 cells of logic, and the signed-off layout of
``runs/shard-signoff.rst`` placed 60,262. ``make shard-cell-kinds`` (``scripts/cell_kinds.tcl``)
sorts every cell of each saved stage into one kind, by the name that the step which made it gives
and, for hold buffers, by what their chain feeds or starts from. Taps (11,152) and macros are
counted apart and are not in the placed figure.

Before
------

Run ``main`` of the clean-checkout sign-off (commit 411c820):

============== ===== ===== ========= ========= ========== ========== ========== ========= ======= ======
Stage          Port  Clock Hold SRAM Hold port Hold tile  Hold reg.  Slew/load  Timing    Logic   Total
============== ===== ===== ========= ========= ========== ========== ========== ========= ======= ======
synthesis      0     0     0         0         0          0          0          0         31,159  31,159
placement      927   0     0         0         0          0          480        5,414     31,237  38,058
clock tree     926   1,110 321       2,298     57         3,751      395        4,940     31,323  45,121
global route   926   1,110 482       2,989     894        7,528      9,537      4,935     31,323  59,724
final          926   1,110 757       2,989     894        7,791      9,537      4,935     31,323  60,262
============== ===== ===== ========= ========= ========== ========== ========== ========= ======= ======

The largest shares were the 12,431 hold buffers and the 9,537 slew and load buffers, most of both
added at global routing. The router's log gave the causes::

   [INFO RSZ-9972] Found 8362 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 9145 buffers in 8055 nets.
   ...
   [INFO RSZ-0046] Found 193 endpoints with hold violations.
           7 |  322 |  1243 |  0 | +0.1% |  6.875 |  0.000 | u_stats_merge...order_large[5]/SI
       final | 1961 |  5466 |  0 | +0.5% |  6.875 |  0.000 | u_stats_merge...order_large[5]/SI

- The 9,145 buffers of the design repair at global routing were the router's noise cures for nets
  that run into or over the tiles and SRAMs. Sign-off times no crosstalk and no limit asks for
  them, so they served no function.
- Hold repair had met its 5 ps margin at every end after 1,243 buffers, and then went on padding
  ends that met it narrowly, with over 4,000 more. It did the same after the clock tree.

Fix
---

The router's noise cures are turned off for the top, and each hold repair (after the tree, at
global routing and after detailed routing) now mends only the ends that miss the margin
(``tools/repair_settings.tcl``, ``tools/routed_repair_shard.tcl``). With nothing padded, the margin
alone keeps room for what the flow does not see, so it was raised from 5 ps (3 ps after routing) to
8 ps. The trials, each a whole top flow from synthesis to GDS:

===== ============================================== ======== ============ ===========
Run   Settings                                       Cells    Setup (SS)   Hold (FF)
===== ============================================== ======== ============ ===========
main  as signed off                                  60,262   +28.7 ps     +8.0 ps
xa    noise cures off                                51,217   +25.9 ps     +9.2 ps
xb    and no padding, margins 5 and 3 ps             44,244   +32.5 ps     +3.7 ps
xc    and no padding, margins 8 and 8 ps             45,205   +33.4 ps     +8.1 ps
c2    as ``xc``, and 12 ps more hold at each input   45,625   +31.4 ps     +8.1 ps
===== ============================================== ======== ============ ===========

Slack figures are the flow's own on its extraction; ``xb`` and ``xc`` ran on 4 threads, the
others on 8. ``xc`` passed the top's own timing but failed the flat check of the hierarchy::

   fast func   hold      -0.7 ps  ring_in_valid -> u_ring_rx.in_valid$_DFF_P_
   fast shift  hold      -1.8 ps  axi_wdata[5] -> u_axi_regs.w_data_held[5]$_DFFE_PP_

Flat timing counts the port budgets from the mean clock arrival over every register, the tiles'
included, which lies up to 15 ps ahead of the top's own registers at FF, and in shift mode it times
the AXI inputs on the core clock. In the signed-off layout the padding had covered this by chance
(+0.7 ps at ``axi_rready`` in shift mode). Run ``c2`` gives every data input 12 ps more hold in the
flow's repair (``flow/ags_shard/port_hold.tcl``); its flat hold is +8.1 ps in both modes, and the
worst flat paths are now between registers::

   fast func   hold       8.1 ps  u_remote_buffer.sram_wdata[118]$_DFF_P_ -> u_ring_rx.u_fifo.gen_entry[3].value[20]$_DFF_P_
   fast shift  hold       8.1 ps  u_remote_buffer.sram_wdata[118]$_DFF_P_ -> u_ring_rx.u_fifo.gen_entry[3].value[20]$_DFF_P_

Run ``c1`` had the same settings and gave the same final DEF, bit for bit, in another run folder.

After
-----

Run ``c2``:

============== ===== ===== ========= ========= ========== ========== ========== ========= ======= ======
Stage          Port  Clock Hold SRAM Hold port Hold tile  Hold reg.  Slew/load  Timing    Logic   Total
============== ===== ===== ========= ========= ========== ========== ========== ========= ======= ======
synthesis      0     0     0         0         0          0          0          0         31,159  31,159
placement      927   0     0         0         0          0          480        5,414     31,237  38,058
clock tree     926   1,110 272       2,780     18         2,968      370        5,180     31,310  44,934
global route   926   1,110 295       2,790     39         3,403      378        5,180     31,310  45,431
final          926   1,110 333       2,791     39         3,558      378        5,180     31,310  45,625
============== ===== ===== ========= ========= ========== ========== ========== ========= ======= ======

Layout now adds 14,466 cells to the synthesized logic, against 29,103 before. Each kind serves a
function:

- Hold buffers, 6,721. At the input ports (2,791, four or five on each of the 603 data inputs),
  because every input budget has a minimum of 0 ps and the inputs get the 12 ps above. Between
  registers (3,558), where the tree, bounded to 25 ps of skew, and the 8 ps hold uncertainty leave
  short paths such as the STATS merge's delay lines and the queues' shift stages too fast; the
  tree alone left 1,728 ends under the margin. Into the SRAMs (333), whose inputs ask for about
  50 ps of hold.
- Timing buffers, 5,180, placed by the repair of timing-driven global placement on the nets of
  heavily loaded register outputs, most behind the inverter that follows a flop with an inverted
  output alone, and 586 on the scan enable's tree.
- Clock tree, 1,110, including one buffer for each SRAM clock pin.
- Port buffers, 926, one on each port.
- Slew and load buffers, 378, for the limits of the libraries.
- Logic grows by 151 cells, from copies of gates in setup repair.

Run ``c2`` also passed the project's layout checks (SLVT share of the top 5.5%, whole shard 12.5%),
the scan shift of all ten chains, and the flat check (setup +16.0 ps at SS, skew over every sink
57.0 ps at SS and 36.4 ps at FF, neighbouring tiles at most 19.1 ps, latest sink 421.4 ps). Its
whole sign-off, which renewed ``runs/signoff.csv``, is below.

Sign-off of run ``c2``
----------------------

``signoff run signoff/ags_shard.toml -D run=c2 -D tile_run=main --record`` on 8 threads, about 90
minutes, against the tile of ``runs/tile-signoff-pass.rst``::

   PASS  slack        42 of 42 items passed, 3179 s
   PASS  ir           2 of 2 items passed, 5406 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ags_shard: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ====================== ======================
Figure                           Before (``main``)      After (``c2``)
================================ ====================== ======================
Placed cells                     60,262                 45,625
Cell area                        8,470.1 um2            7,296.7 um2
Setup WNS at SS                  +36.6 ps               +37.0 ps
Hold WNS at FF                   +7.8 ps                +4.4 ps (estimate)
Hold WNS at SS, TT               +23.2, +12.8 ps        +24.8, +14.6 ps
Port skew at SS                  18.4 ps                19.5 ps
Clock-pin slew at TT             27.8 ps                29.1 ps
Static drop, VDD and VSS         0.98%, 1.05%           0.98%, 1.05%
Power, workload at TT            205.2 mW               204.4 mW
Wire length                      749,410 um             741,856 um
Die area, aspect                 152,378 um2, 3.00      152,378 um2, 3.00
================================ ====================== ======================

The worst hold at FF is now a path into an SRAM, ``u_remote_buffer.sram_wdata[4]`` to
``u_remote_sram_3.u_ram/wd_in[4]``, +4.4 ps. The flow repaired it to its 8 ps margin, and sign-off
reads the SRAM's typical-only view with its own delays 10% faster at the fast corner, so the figure
is an estimate. The worst hold between registers is +10.0 ps, in the transmit queue's scan path.
The run wrote its figures to ``runs/signoff.csv``, against which the next whole run is judged.
