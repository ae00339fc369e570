Release 1.1: clean-checkout release run
=======================================

``make release`` ran on a fresh clone of commit 1ea15f3 with an empty build folder and an empty
home folder, on 8 threads of the machine's 15 cores, and took 96 minutes. It
synthesized and built both levels to GDS and their views (run ``main``), ran the whole sign-off of
the tile and then of the top with the release bars, judging each level's goals and its record
against ``runs/signoff.csv``, ran every check of the project's own, and built the hand-off views
into ``build/handoff/main``. Make ended with status 0::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ags_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  ir           2 of 2 items passed
           drop/VDD 0.79457 % (at most 2), 5.56 mV at u_remote_sram_1.u_ram_clock_buffer (68.04, 89.91)
           drop/VSS 0.81557 % (at most 2), 5.71 mV at u_remote_sram_1.u_ram_clock_buffer (68.04, 89.64)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ags_shard: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   make signoff: run main passed

Both reports carry the release flag, and nothing was open (``signoff/pending`` is empty). Frozen,
antenna, rebuilt and faults have nothing to judge: the configuration freezes nothing, the kit has
no antenna rules, no view is committed and the project lists no fault of its own. The tile's
levels check has no block below it, and its macros check no macro.

Layouts and record
------------------

Both layouts equal the development builds of the same commits bit for bit: the tile that the
record run of ``runs/tile-clock-gating.rst`` signed off, and the top after the port-buffer ECO of
commit 06beb0e. The tile's record in ``runs/signoff.csv`` comes from a ``SIGNOFF_RECORD=1`` run on
that same tile layout. The top's record in the release commit comes from a ``SIGNOFF_RECORD=1``
run on the top before that ECO, which lacked one input buffer (``ring_out_credit``), failed the
electrical check for it, and is otherwise the same layout: placement and clock tree are those of
the release, and the flow's final report differs only in the one cell. The release judged the
top's record against that run and passed. A second ``SIGNOFF_RECORD=1`` run on the closing top layout,
made on the development build while the release ran, renewed the top's record afterwards (commit
4b9da77). Of its 15 figures three moved, all by under 0.01%: cell area 7,256.51 to 7,256.58 um2,
power 165.292 to 165.293 mW and wire length 769,942 to 769,943 um.

Both final DEFs of the release equal those of the development builds byte for byte. The GDS files
differ only in the time stamps that the stream writer puts in them.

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

Release 1.0 is ``runs/release-1.0.rst``. The table holds the figures that moved. Those that did
not (outline, block time, channels, flat hold at +8.1 ps in both modes, pass-through latency, scan
chains, the top's coverage of 99.72% of lines and 99.33% of branches, DRC and LVS) are left out.

========================================= ========================== ============== ==============
Figure                                    Target                     Release 1.0    Release 1.1
========================================= ========================== ============== ==============
Tile cells at synthesis                   none                       24,993         25,551
Tile cell area after routing              at most 4,850 um2          4,972.1 um2    4,848.1 um2
Tile placed cells                         none                       31,577         29,810
Tile utilization, placed and final        57% to 60% placed          59.0%, 64.6%   59.6%, 63.0%
Tile setup at SS, hold at FF              +5 ps or more              +1.3, +0.7 ps  +28.9, +7.1 ps
Tile clock-pin slew at TT                 60 ps at most              31.9 ps        25.1 ps
Tile static drop, VDD and VSS             1.0% at most               0.37%, 0.51%   0.41%, 0.60%
Tile power, workload at TT                none                       14.56 mW       10.11 mW
Tile hold buffers, share of cell area     no worse                   6.57%          2.96%
Top logic cells at synthesis              none                       31,133         31,261
Top placed cells                          none                       45,625         44,737
Top cell area                             none                       7,296.7 um2    7,256.6 um2
Top setup WNS at SS                       +5 ps or more              +37.0 ps       +47.4 ps
Top hold WNS at FF                        +5 ps or more              +4.4 ps        +6.7 ps
Top clock-pin slew at TT                  60 ps at most              29.1 ps        28.0 ps
Top port skew at SS                       44.5 ps at most            19.5 ps        15.8 ps
Top static drop, VDD and VSS              2.0% at most               0.98%, 1.05%   0.79%, 0.82%
Cells of every level                      about 224,000              231,061        235,653
Shard power, workload at TT               at most 200.0 mW           204.4 mW       165.3 mW
Flat setup at SS                          +5 ps or more              +16.0 ps       +24.0 ps
Flat setup at SS, shift                   +5 ps or more              +262.6 ps      +219.3 ps
Skew over every sink, SS and FF           no worse                   57.0, 36.4 ps  32.5, 30.9 ps
Neighbouring tiles, SS and FF             no worse                   16.7, 19.1 ps  12.3, 11.9 ps
Latest sink, core_clk and axi_clk         no worse                   421.4, 391.9   398.8, 385.9
SLVT share, tile, top and whole shard     no worse                   13.8%, 5.5%,   8.0%, 6.5%,
                                                                     12.5%          7.8%
Mutants, tile                             85% of 30, 70% of 20       27/30, 19/20   27/30, 20/20
Mutants, top                              85% of 30, 70% of 20       28/30, 16/20   28/30, 15/20
Hand-off SDC, worst output pessimism      none                       54 ps          38 ps
========================================= ========================== ============== ==============

Every target of this release is met but one. The top's SLVT share is 6.5% against 5.5%, which the
README lists with its cause and the two attempts made on it. The top's worst hold is at a ring
FIFO register (``u_ring_rx.u_fifo.gen_entry[1].value[27]``), and no SRAM input is among the ten
worst hold ends at FF, where release 1.0's worst one was (+4.4 ps into ``u_remote_sram_3``). The
tile's and the top's mutant draws changed with the RTL. The top's control score fell by one, to
15 of 20 against a bar of 14, through a survivor in the new clock gating that changes only power
(``doc/verification.rst``).

The project's own checks all passed: flat timing and clock arrival across the hierarchy, the four
layout checks and the pass-through latency (10 flops on every bit), the scan shift of the tile's
chain and of the top's ten chains (8 x 6,616, 5,188 and 5,187 inverting), and the four-state start.
``make handoff`` wrote 22 views and the manifest, read each hand-off SDC back alone, and found every
input endpoint within 0.001 ps of the project's constraints at SS and FF in both modes.

What changed since release 1.0
------------------------------

- The tile's chain-port budgets (timing constraints, section Tile port budgets).
- The tile's repair settings, RVT hold cells, the tree's default slew aim and margins of 7 and 8 ps
  in the last repair (``runs/tile-cells.rst``).
- Clock gating of the tile's statistics merge and score multiplier, the one RTL change, which also
  gates the top's STATS merge (``runs/tile-clock-gating.rst``). The tile's outline is frozen, and
  the clock gates of both levels are swapped to ``ICGx3`` LVT before the tree.
- The top: SRAM inputs repaired against 15 ps of hold uncertainty, each SRAM clocked by a
  ``BUFx12f`` of its own, and the routed ECO that buffers ``ring_out_credit``.

What was run and what was not
-----------------------------

``make ci`` passed on a clean clone of commit 4c4c214 with an empty home folder (16 passed, 23
minutes on 4 threads while a sign-off run shared the machine), and again on a clean clone of
commit f19ff3b, which holds this record (16 passed, 13 minutes on 12 threads of 15 cores).
Not run: the Murphi models (``make model``), which are outside CI and unchanged. ``make ring-hop``
ran on the development build only (specification, Ring length).
