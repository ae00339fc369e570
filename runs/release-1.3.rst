Release 1.3: new base layout with spare cells
=============================================

Release 1.3 lays out both levels again, from an RTL that now holds release 1.2's function, and adds
clusters of spare cells at both levels, so that a later fix can be made in the metal layers alone
(specification, Spare cells). The function, outline, pins, clocks, modes, floorplan and locked
limits are release 1.2's, and the top's repair no longer takes SLVT cells.

Release run
-----------

``make release`` ran on a fresh clone of commit c5fd9e5 with an empty build folder and an empty
home folder, on 14 threads of the machine's 15 cores, and took 93 minutes. It built the tile
and the top to GDS, signed off both with the release bars, judging goals and record against
``runs/signoff.csv``, ran every check of the project's own on both levels, and built the hand-off
views into ``build/handoff/main``, comparing both abstracts with the release 1.2 pin tables. Make
ended with status 0::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ags_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   PASS  power        3 of 3 items passed, 2198 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ags_shard: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   scan-shift: PASS: 10 chains (6646, 6646, 6646, 6646, 6646, 6646, 6646, 6646, 5338, 5337 inv flops;
     spare flops among them 30, 30, 30, 30, 30, 30, 30, 30, 232, 52)
   spares: PASS
   spares: PASS
   make signoff: run main passed
   pin-table: PASS: same die, and every pin with the same direction, use, layers and shapes
   pin-table: PASS: same die, and every pin with the same direction, use, layers and shapes

The final DEFs of the tile and the top equal those of the development runs ``spares2`` and ``tb2``
byte for byte. ``signoff/pending`` is empty.

The tile's record in ``runs/signoff.csv`` comes from a ``SIGNOFF_RECORD=1`` run on the tile of run
``spares2``, and the top's from one on the top of run ``tb2``, whose final DEFs equal those of the
release run. The top's power row is older (see First attempts).

Function
--------

``rtl/`` is exactly what ``eco/rtl.patch`` made of release 1.1's ``rtl/``, and ``tb/`` equals the
locked testbench. Both were checked byte for byte against the patched copy that the release 1.2 run
of commit a296b1c wrote to ``build/eco/src`` (``diff -r``, no difference), and ``signoff lock``
passes. The function did not change, so ``ID`` stays 0x41475302. The counter's bench to saturation
and its failing copies run on ``rtl/`` as ``make lost-count-bench`` and ``make
lost-count-bench-test`` (in CI), and the twelve hand-made mutants of the ``LOST_COUNT`` logic as
``make lost-count-mutants`` (12 of 12 caught, outside CI). The top is signed off again as
``ags_shard``, with equivalence and the RTL check against the rolled-in RTL, coverage and mutants.

Spare clusters
--------------

Every cluster holds two NAND2, NOR2 and INV, one AOI21, OAI21, XOR2 and BUF, two scan flops and a
TIELO and a TIEHI, all RVT, 1.720 um2. The inventory (``make spare-report``) read the final DEFs:

=============================================== ================ ================
Figure                                          Tile             Top
=============================================== ================ ================
Clusters, all full                              15               142
Spare cells                                     210              1,988
Spare cell area                                 25.8 um2         244.3 um2
Share of the standard-cell area                 0.53%            3.22%
Largest distance to a full cluster's centre     24.03 um         24.33 um
Standard cells within 25 um of a full cluster   29,824 (100%)    46,158 (100%)
Spare flops on the chains                       30               284 (232, 52)
=============================================== ================ ================

At the top, 48 clusters come from the free regions (the SRAM gaps, the band under the tile row and
the two end columns), 44 from the staggered grid and 50 from the additions where points of the free
rows were still out of reach. The largest distance at the top is at a hold buffer
(``hold12985``). Fifteen of the tile's 30 spare flops and 61 of the top's 284 reach the next
chain element through hold buffers, which the inventory follows. ``runs/release-1.3-tile-spares.png`` and
``runs/release-1.3-top-spares.png`` show both levels with the spare cells highlighted (``make
spare-images``), and ``runs/release-1.3.png`` is the routed top.

The scan comparison finds every register of each level's synthesized netlist on a chain under its
name, the level's spare flops as the only other chain flops, and the eight reset synchronizers of
the top as the only storage cells off the chains.

First attempts
--------------

The first layout with spares held the tile's clock tree to 20 ps of skew, as release 1.2 did. The
builder then rebuilt the tree one level deeper, and the latest sink at the tree came 10 ps later
(212 to 222 ps). The routed tile's mean insertion at SS rose from 194.9 to 205.1 ps, and across the
hierarchy the latest sink reached 427.6 ps, over the 403.8 ps of this release, and the skew 38.3
ps, over 37.5 ps. Four variants of the tree's settings were judged at the tree: a BUFx24 root, sink
clusters of 16, slew aims of 45 and 55 ps, and copies of the clock gates. None came earlier than 220
ps. With the spare flops left off the clock, the same placement gave 232 to 238 ps, so the new sinks
were not the cause. The builder's report asked for a skew limit of about 45 ps, and the skew across
the hierarchy is set by the top's own registers, so the limit went to 25 ps. The tile's mean
insertion is now 177.5 ps, the latest sink across the hierarchy 377.0 ps and the skew 31.4 ps
(design review, S5).

The first top run placed 768 clusters: the search for a legal place took the first row segment at
the target's height, which at the top is the west column's, and added a cluster there for every
point that it did not reach. It now takes the segment nearest the target, and only adds a cluster
that reaches the point. The second top run stopped at global placement on a cell 25.3 um from a
cluster, which global placement had left off the rows. The bound is now judged on the grid of the
free rows, where a legal cell must lie, and on the final DEF by the inventory.

The hand-off of that layout failed its pin comparison: 573 pin shapes of the top's south edge
had moved. The top's pin placer works from a trial placement of the netlist, and the scan ports
followed the chain ends, so a new netlist and placement move them. After the placer, every signal
pin now takes its shape from the release 1.2 pin table and is fixed, and the scan ports keep their
places while their buffers move to them (design review, S6). Both abstracts then equal the tables.

With the pins back, the top's tree left the eight tile clock pins 10.5 ps apart at the tree
(217.9 to 228.4 ps) and 16 ps after routing, and the skew across the hierarchy rose to 42.2 ps at
SS. The top's skew limit changed nothing: at 15 and at 25 ps the builder built the same tree,
because its reserve for routing takes up either limit. An added buffer ahead of an early tile's pin
delayed it by 30 to 50 ps, since the pin is a heavy load. The buffer that drives each tile pin alone
is now resized instead, to the size of the tree's list that brings the pin closest to the latest
(design review, S7). Three tiles took a BUFx8 for their BUFx12f, the pins came within 1.6 ps at the
tree, and the skew across the hierarchy fell to 31.8 ps.

The first sign-off of the new tile failed only its record: the tile's power fell from 10.112 to
9.667 mW, more than the 2% that the record allows. A ``SIGNOFF_RECORD=1`` run renewed the tile's
rows. The top's rows were renewed by such a run on run ``tb2``, whose layout the release run
rebuilt. That run read a tile report that did not belong to the tile GDS that it read, because the tile
had been written again in between, so its levels check failed and its power left the tiles out
(85.36 mW). Its power row was not taken, and the record keeps 162.804 mW from the run before.

Three release runs were started before this one and stopped. The first, on commit b2db332, was
stopped when the hand-off of the development build found the top's pins moved (S6). The second, on
commit 5335424, was stopped at once, because processes of the first were still running in its
folders. The third, on the same commit, was stopped when the record run on ``tb2`` showed that the
top's setup slack, +30.9 ps, would miss the recorded +12.8 ps by more than the record's 17.8 ps. The
record was renewed first, in commit c5fd9e5.

Figures
-------

Release 1.2 is ``runs/release-1.2.rst``. Its tile is release 1.1's.

========================================= ========================== ============== ==============
Figure                                    Target                     Release 1.2    Release 1.3
========================================= ========================== ============== ==============
Tile cells at synthesis                   none                       25,551         25,551
Tile placed cells, spares included        none                       29,810         30,034
Tile utilization, placed and final        57% to 60% placed,         59.6%, 63.0%   59.94%, 62.97%
                                          spares counted
Tile cell area without the clusters       at most 4,850 um2          4,848.1 um2    4,823.3 um2
Tile setup at SS, hold at FF              +5 ps or more              +28.9, +7.1    +26.4, +6.9
Tile clock-pin slew at TT                 60 ps at most              25.1 ps        29.8 ps
Tile static drop, VDD and VSS             1.0% at most               0.41%, 0.60%   0.45%, 0.67%
Tile power, workload at TT                at most 10.21 mW           10.11 mW       9.67 mW
Tile hold buffers, share of cell area     at most 3.5%               2.96%          3.33%
Top logic cells at synthesis              none                       31,195         31,195
Top placed cells, spares included         none                       44,911         48,146
Top cell area, spares included            none                       7,277.0 um2    7,587.7 um2
Top setup WNS at SS                       +5 ps or more              +47.4 ps       +30.9 ps
Top hold WNS at FF                        +5 ps or more              +6.7 ps        +6.0 ps
Top clock-pin slew at TT                  60 ps at most              29.8 ps        27.8 ps
Top port skew at SS                       44.5 ps at most            15.9 ps        8.9 ps
Top static drop, VDD and VSS              2.0% at most               0.79%, 0.82%   0.65%, 0.98%
Cells of every level, synthesized         about 224,000              235,557        235,557
Shard power, workload at TT               at most 166.9 mW           165.32 mW      162.69 mW
Flat setup at SS, functional and shift    +5 ps or more              +24.0, +217.3  +21.6, +264.1
Flat hold at FF, both modes               +5 ps or more              +8.1 ps        +8.1 ps
Skew over every sink, SS and FF           37.5, 35.9 ps at most      32.5, 30.9 ps  31.8, 24.5 ps
Latest sink, core_clk and axi_clk, SS     403.8, 391.0 ps at most    398.8, 386.0   363.4, 349.5
Neighbouring tiles, SS and FF             25 ps at most              12.3, 11.9 ps  16.8, 13.5 ps
SLVT share, tile, top and whole shard     tile 8.0%, top 5.5%,       8.03%, 6.44%,  7.92%, 0.55%,
(spares left out)                         shard 7.8% at most         7.78%          6.72%
Scan chains                               each shifts                8 x 6,616,     8 x 6,646,
                                                                     5,204, 5,187   5,338, 5,337
Coverage, tile and top                    90% of lines and branches  100/100,       100/100,
                                                                     99.72/99.50%   99.72/99.50%
Mutants, tile                             85% of 30, 70% of 20       27/30, 20/20   27/30, 20/20
Mutants, top                              85% of 30, 70% of 20       28/30, 16/20   28/30, 16/20
DRC, LVS                                  no error class beyond      0              0
                                          a stock block's
========================================= ========================== ============== ==============

The SLVT shares leave the spare cells out. Counted as cells of their level (RVT), they give 7.86%,
0.53% and 6.64%. The hold-buffer share counts the spares in the cell area and never as hold
buffers. Outline, channels (9.84 um, no cells), block time (2,048 cycles) and pass-through latency
(10 flops on every bit) are unchanged, and ``make handoff`` finds both abstracts equal to the
release 1.2 pin tables.

Every target of the release is met. The top's setup is +30.9 ps against +47.4 ps in release 1.2,
since its repair no longer takes SLVT cells. Its worst path runs inside the STATS merge's weight
lookup (``u_stats_merge.u_pair_merge.u_weight``). The top's SLVT cells fell from 2,894 to 253,
those that synthesis gave. The top has 891 more hold buffers than release 1.2, 6,310 against 5,419
(cell kinds of run ``tb2``, whose final DEF equals the release run's: 2,778 at input ports against
2,316, 3,196 between registers against 2,740, and 336 at SRAM inputs against 363). Their cause was
not analysed. The shard's power fell by 2.6 mW, to
162.69 mW. Each tile takes 0.44 mW less, 0.38 mW of it in its clock tree (1.355 against 1.733 mW
in the sign-off's power report).

Sign-off report lines (release run)::

   slack  setup/func/SS  0.030915 ns (at least 0), u_stats_merge.u_pair_merge.u_weight.segment_step[2]
          to u_stats_merge.u_pair_merge.u_weight.lookup_low[2]
   slack  hold/func/FF   0.006022 ns (at least 0), u_ring_tx.u_queue.gen_entry[3].value[77] to
          u_ring_tx.u_queue.gen_entry[1].value[5]/SI
   clocks  slew/func/TT  27.839 ps (at most 60), u_sequencer.blocks_done[1]$_DFFE_PP_/CLK
   ir  drop/VDD  0.65471 % (at most 2), 4.58 mV at u_tile_0
   ir  drop/VSS  0.98371 % (at most 2), 6.89 mV at u_remote_sram_0.u_ram_clock_buffer
   power  total  162.7 mW on the run workload, mode func, corner TT
   levels  ags_tile  build/signoff/ags_tile_full/report.json says PASS
   record  setup_slack_ns  0.030915, recorded as 0.030915 (within 0.0178)
   record  power_mw  162.69, recorded as 162.8 (within 3.26)
   figures: synth_cells=31195 cell_area_um2=7587.7 wire_length_um=7.4703e+05 power_mw=162.69
            timed_endpoints=55007 all_levels_cells=235557

What was not run or stays weak
------------------------------

- The spare clusters were never used here. No metal-only ECO has been run on this layout, so the
  connection steps of the specification are untried on it. The inventory's ``--used`` and
  ``--nearest`` options are tested on small cases only.
- The tile's placed utilization is 59.94%, 0.06 points under the band's edge, and its cell area
  without clusters 26.7 um2 under its bound. A netlist that needs more repair may cross either.
- The tile's clock tree was judged on one placement for each setting. Its insertion moves by 10 ps
  or more with small changes of placement, which the skew limit of 25 ps absorbs here.
- The top's hold buffers rose by 891 (16%). No attempt was made to win them back.
- The SRAM has a typical view only, so the top's SRAM paths, power and drop remain estimates.
- No top-level run has a lost STATS during an AXI reset, and the bench allows a ``LOST_COUNT`` read
  to be one core cycle early or late, as in release 1.2.
