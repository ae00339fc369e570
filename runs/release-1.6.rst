Release 1.6: core reset mends and the neighbour skew
====================================================

Release 1.6 mends two faults of the top's RTL at a core reset and meets the neighbour skew between
tiles, with one new layout of both levels signed off at 1.125 GHz (``ags_tile``, ``ags_shard``)
and 1.25 GHz (``ags_tile_1250``, ``ags_shard_1250``). The outline, the pins and every latency at
the ports are release 1.5's, and so is the tile's outline.

.. image:: release-1.6.png
   :width: 600

The picture is the routed top of the release run (``make shard-image-final``), with the tiles as
blocks.

Release run
-----------

``make release`` ran on a fresh clone of commit d334b82 with an empty build folder and an empty
home folder, on 14 threads of the machine's 15 cores, and took 162 minutes. It built both
levels once (the flow on 6 threads), signed off the tile and the top at both grades with the
release bars, ran every check of the project's own at both grades, and built the hand-off views
with both pin table comparisons. Make ended with status 0::

   SIGNOFF PASS ags_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ags_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ags_shard: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ags_shard_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-shift: PASS: 10 chains (6646, 6646, 6646, 6646, 6646, 6646, 6646, 6646, 5341 inv, 5340 flops;
     spare flops among them 30, 30, 30, 30, 30, 30, 30, 30, 230, 58)
   tile-pins: PASS: every one of the 7440 west and east pins of the 8 tile instances is at its place in the table
   layout: PASS utilization / channels / hold / slvt
   passthrough: PASS every bit takes 10 cycles
   reset reach: PASS, 1 register inputs of another clock, each on the allowed list
   flat (1.125 GHz): PASS, setup +88.5 ps, hold +8.1 ps, neighbour skew -18.9 to +19.2 ps
   flat (1.25 GHz): PASS, setup +19.3 ps, hold +8.1 ps
   grade figures: tile and shard main at 1125: PASS; at 1250: PASS
   pin-table: PASS: same die, and every pin with the same direction, use, layers and shapes
   make release: run main passed

Each sign-off's record matched ``runs/signoff.csv`` (15 of 15 figures for each tile, 17 of 17 for
each top). The final DEFs of both levels equal those of development run ``r2`` byte for byte.

Load beat before a core reset
-----------------------------

A reset acts on the ports at the first core edge after ``rst_n`` asserts, and a load beat taken on
the edge before has been accepted. The load port registers the take on edge N and presents the
SRAM write in cycle N, and the local store's port registers pass it to the SRAM on edge N + 1.
Those registers took the synchronized reset, which already stood on edge N + 1, so a beat taken
on edge N was dropped and the SRAM kept older data at its address. In the reset branch the port
registers now take the write as it is presented (``sram_ce`` and ``sram_we`` from
``load_write``). The load port clears ``taken`` on that same edge, so nothing later is written.

The core reset edge bench (``make reset-edges``, ``tb/ags_reset_edges_tb.sv``) loads the rows of
case ``basic`` over those of case ``workload``, takes beat 1,023 on edge N with ``load_valid``
held high, drops ``rst_n`` between edges N and N + 1 for 32 core cycles, and checks the merged
STATS and the 64 record beats of a pass exactly, at both ``clk_div_en`` phases. On the RTL of
release 1.5 (``make reset-edges-before``) both load runs fail with 16 errors each, for example::

   ERROR @5089: STATS src 3 half 0 seq 256 flit 1 is 410483d5405bdf17410f28b0405c160d, expected 41042c03405bdf17410f22dc405c160d
   ERROR @7468: statistics beat 62 is 3f800e994183a9b4, expected 3f80085a418a2f44
   BENCH FAIL: 16 errors in test load_edge

The control runs, with the reset one edge later, pass on both RTLs, and every run passes on the
mended RTL.

Core reset seen from the AXI registers
--------------------------------------

``core_in_reset`` rises as soon as ``rst_n`` falls, between ``axi_clk`` edges. In release 1.5 it
reached five ``axi_clk`` registers through logic of different depth: the edge detect
(``core_reset_seen``), ``ERROR`` bits 0 and 6, ``start_strobe`` and the read data of ``STATUS``.
An assertion just before an edge could meet the setup time of ``core_reset_seen`` and miss that
of ``ERROR`` bit 6, and ``CORE_RESET`` was then never set for that reset; a START could be taken
with no ``START_REJECTED``. Zero-delay simulation gives every register the same value, so no
bench can show it.

The AXI registers now sample ``core_in_reset`` in one register, ``core_reset_sample``, and the
START gate, ``START_REJECTED``, the edge detect and ``STATUS.CORE_IN_RESET`` read only that
register. ``make reset-reach`` lists the registers of another clock that the outputs of each
reset's synchronizers reach in the synthesized top:

====================== ===================================================== ===============================
Netlist                ``axi_clk`` registers reached from ``rst_n``          ``core_clk`` registers reached
                                                                             from ``axi_rst_n``
====================== ===================================================== ===============================
Release 1.5 (b39dcca)  5: ``core_reset_seen``, ``error_bits[0]``,            0
                       ``error_bits[6]``, ``r_data[4]``, ``start_strobe``
Mended (2b6a709)       1: ``core_reset_sample``                              0
====================== ===================================================== ===============================

Five clock-gate enables on ``core_clk`` (the load port's beat gate and the local stores' write
gates) take the core reset too, by design, since the gates open in reset; the check lists them
and does not judge them.

A two-stage synchronizer on ``clk``, from the reset pipeline's first two stages, was tried first.
The locked start sweep then failed at offsets 0 and 1: a START taken on the first AXI edge after
``rst_n`` asserted was lost instead of rejected, which the interface description allows only in
the AXI cycle in which the reset asserts. One register on ``axi_clk`` judges the START on the edge
that takes it, as before, so ``START_REJECTED`` and ``CORE_RESET`` are set one AXI edge later than
in release 1.5. That register can go metastable on an assertion near its edge. Its paths to the
sequencer, which acts on the START one core edge later, left 176 ps of setup slack at SS and
1.25 GHz in the release layout, and its paths to the error register a whole AXI cycle. With a
regeneration time constant of 10 ps, an assumption since the kit does not characterize one, the
chance that the register is still unsettled when the sequencer samples it is about e^-17 (4e-8)
of the chance that it goes metastable at all, once for each core reset.

The reset edge bench asserts ``rst_n`` in each core cycle of an AXI cycle, at both phases, with no
START and with a START taken in each AXI cycle from two before to two after the one in which the
reset asserts. Every case sets ``CORE_RESET``; a START taken before the reset asserts starts a
pass that the reset ends (no statistics), and one taken after is rejected with
``START_REJECTED``; a plain START afterwards gives one pass. These outcomes are the same on the RTL
of release 1.5, since the fault needs a real delay.

Neighbour skew
--------------

The hop from a tile's chain output register to its east neighbour's chain input register sees the
tile's own skew between the two. The worst pairs are on the column statistics chain: the
registers behind ``cs_out_data`` sit on a gated branch of the tile's tree, which the builder
balances coarsely, and were clocked up to 20.8 ps after the registers behind ``cs_in_data`` at SS
(capture side early). That left about 4 ps of the 25 ps for the spread of the tile clock pins at
the top, and the top's new tree on the mended RTL (run ``r1``) spread them by up to 6.5 ps between
neighbours:

============ ============================================= ==============================================
Pair         ``r1``, release 1.5 tile: SS, FF (ps)          ``r2``, buffered ``cs_in_data`` registers: SS
                                                            and FF, earliest/latest (ps)
============ ============================================= ==============================================
0 to 1       -19.8, -15.5                                  -6.5/+15.4, -11.8/+5.7
1 to 2       -16.7, -12.9                                  -11.1/+10.8, -17.8/-0.3
2 to 3       -15.6, -11.8                                  -11.5/+10.4, -7.3/+10.2
3 to 4       -26.8, -25.5                                  -10.6/+11.3, -7.5/+10.0
4 to 5       -27.1, -17.1                                  -7.8/+14.1, -12.6/+4.9
5 to 6       -17.7, -19.4                                  -13.8/+8.1, -18.9/-1.4
6 to 7       -16.2, +11.7                                  -2.9/+18.9, +1.7/+19.2
============ ============================================= ==============================================

The figures of ``r1`` are the value of largest size of each pair, as the flat check gave them
then; those of ``r2`` are both ends, as it gives them now. After the tile's tree, the
``cs_in_data`` registers of each of their seven leaf nets now move to a buffer of their own after
the leaf buffer (``flow/ags_tile/post_cts.tcl``), sized for a mean arrival 6 ps before that of the
``cs_out_data`` registers. An added stage delays them by about 20 ps even at BUFx12f, the fastest
size, so they end up a few ps after the output registers: the worst hop moved from -27.1 ps to
-18.9 and +19.2 ps, within 25 ps either way. A buffer beside the leaf buffer, fed from its input,
was tried first at the tree and left the registers earlier than before or at most 3 ps later.
The release run's tree step, at placement estimates::

   cs registers: outputs at 205.8 ps, inputs at 189.1 ps on 7 leaf nets
   cs registers: 11 on clknet_leaf_21_clk from 185.3 to 208.0 ps through cs_clock_02475 as BUFx12f_ASAP7_75t_L
   cs registers: 19 on clknet_leaf_14_clk from 191.4 to 211.8 ps through cs_clock_52480 as BUFx12f_ASAP7_75t_L
   cs registers: 2 on clknet_leaf_27_clk from 185.7 to 209.7 ps through cs_clock_62481 as BUFx6f_ASAP7_75t_L

The tile's other figures barely moved: 54 more cells, 7.4 um2 more cell area, setup +19.3 ps and
hold +8.1 ps at the flow's final report (+14.7 and +8.1 ps in ``r1``), and at sign-off 9.89 mW
at 1.125 GHz and 10.98 mW at 1.25 GHz (9.82 and 10.91 mW in release 1.5). The row
``flat:neighbour`` left ``signoff/pending``.

Attempts
--------

Each run is a development build of both levels (``make tile-final``, ``make shard-final`` on 6
threads), judged by the flow's final report and ``make flat`` at both grades; ``r2`` was also
signed off in all four configurations, with ``--record``.

======== ============================================ ============================================== =========================================
Run      Change                                       Result                                         Cause and next step
======== ============================================ ============================================== =========================================
``r1``   the mended top RTL on release 1.5's flow     tile as release 1.5 (+14.7 / +8.1 ps); top     the tile's own skew on the column
         (2b6a709)                                    +30.3 / +11.1 ps; flat +84.5 / +8.1 ps at      statistics chain plus the new top tree's
                                                      1.125 GHz; neighbour skew -27.1 ps at SS,      spread of the tile clock pins
                                                      -25.5 ps at FF
(trial)  ``cs_in_data`` registers on a buffer beside  at the tree: earlier than before or at most    an added stage is needed
         each leaf buffer                             3 ps later
``r2``   on a buffer after each leaf buffer           tile +19.3 / +8.1 ps; top +32.3 / +11.1 ps;    release layout
         (7de1a5e)                                    flat +88.5 / +8.1 ps at 1.125 GHz, +19.3 ps
                                                      at 1.25 GHz; every hop within 25 ps; four
                                                      sign-offs PASS
======== ============================================ ============================================== =========================================

With the tile's new timing view the top's tree came out shorter: its latest sink at SS moved from
437.5 ps (``r1``) to 366.3 ps (``r2``), and the tile clock pins from 250.5 to 264.0 ps to 179.6 to
188.6 ps. The top took 447 fewer hold buffers (6,975).

Release 1.5 against release 1.6
-------------------------------

Release 1.6's figures come from the release run, whose final DEFs of both levels equal those of
development run ``r2`` byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Figure
     - Release 1.6, 1.125 GHz
     - Release 1.6, 1.25 GHz
     - Release 1.5, 1.125 / 1.25 GHz
   * - Tile setup at SS, hold at FF
     - +40.6 ps, +6.7 ps
     - +23.4 ps, +6.7 ps
     - +39.7 / +20.3 ps, +7.0 ps
   * - Top setup at SS, hold at FF
     - +79.7 ps, +5.8 ps
     - +35.7 ps, +5.8 ps
     - +68.0 / +19.0 ps, +8.2 ps
   * - Flat setup at SS (shift), hold at FF
     - +88.5 ps (+290.9), +8.1 ps
     - +19.3 ps (+201.9), +8.1 ps
     - +62.6 / +13.6 ps, +8.1 ps
   * - Power on the workload at TT, shard and tile
     - 164.21 mW, 9.89 mW
     - 182.57 mW, 10.98 mW
     - 163.83 / 182.15 mW, 9.82 / 10.91 mW
   * - Static drop, tile and top
     - 0.61%, 0.83%
     - 0.67%, 0.93%
     - 0.63 / 0.70%, 0.99 / 1.10%
   * - Skew over every sink, SS and FF
     - 40.1 ps, 39.7 ps
     - same layout
     - 32.1 ps, 27.4 ps
   * - Latest sink at SS, core and AXI clock
     - 366.3 ps, 351.4 ps
     - same layout
     - 377.9 ps, 365.4 ps
   * - Neighbour skew, earliest and latest capture
     - -13.8 / +18.9 ps at SS, -18.9 / +19.2 ps at FF
     - same layout
     - -25.2 ps at SS (open)
   * - Top cell area, hold buffers
     - 7,602.7 um2, 6,975 hold buffers
     - same layout
     - 7,695.7 um2, 7,625 hold buffers
   * - Tile cell area, hold buffers
     - 4,898.4 um2, 3.24%
     - same layout
     - 4,891.1 um2, 3.14%
   * - SLVT share: tile, top, whole shard
     - 9.70%, 8.98%, 9.58%
     - same layout
     - 9.73%, 8.02%, 9.44%
   * - Spare reach, farthest cell: tile, top
     - 24.03 um, 24.06 um
     - same layout
     - 24.03 um, 24.60 um
   * - Scan chains
     - 8 x 6,646, 5,341 and 5,340
     - same layout
     - 8 x 6,646, 2 x 5,340
   * - Coverage and mutants, top
     - 99.72%, 99.50%; 28 of 30, 16 of 20
     - same RTL
     - same
   * - Coverage and mutants, tile
     - 100%, 100%; 27 of 30, 20 of 20
     - same RTL
     - same

The ring hop was measured on the release RTL by ``make ring-hop`` in development: a BLOCK header
passes the shard in 7 cycles and a STATS header in 46, as in release 1.5. The pass-through bus
takes 10 cycles on all 264 bits. The top's sign-off hold of +5.8 ps at FF, on the scan link from
spare flop ``top_spare_112_flop_1`` into a receive FIFO entry, where the flow read at least 11.1
ps, is the smallest margin of the release.

Not run in the release: the Murphi models, ``make clear-mutants`` (23 of 23 caught in
development on the release RTL), ``make lost-count-mutants`` (12 of 12) and ``make
reset-edges-before`` (both load runs fail on the RTL of release 1.5, as above), which are outside
``make release``.
