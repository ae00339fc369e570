Clock gating of the tile's statistics merge
===========================================

The tile's statistics unit shares one pair merge (``u_stats.u_merge``) between the column joins,
the row joins and the column chain. The merge is a 14-stage pipeline: operand registers, lead
registers, three delay lines beside the arithmetic, and the pipeline registers of its four units
(``u_distance``, ``u_weight``, ``u_scale`` and ``u_total``). In release 1.0 none of these stages
had a clock gate, although the merge carries a valid for every stage and is busy only a small
share of the time. The score multiplier ahead of it (``u_stats.u_scale``) was also clocked on
every cycle.

Before
------

``make clock-gating`` reads the final netlist, the per-instance power table and the pin activity
of a tile run. On the release 1.0 sign-off power run of the tile, TT, workload activity (14.56 mW
in all), it reports::

   clock_gating: 129853 cells, 6616 flops, 61 clock gates
   Flops behind a clock gate: 2880 of 6616 (43.5%)
   u_stats.u_merge                            0     0.000     1136       1.495     1.32
   u_stats.u_merge.u_distance                 0     0.000      129       0.170     1.32
   u_stats.u_merge.u_scale                    0     0.000      270       0.367     1.36
   u_stats.u_merge.u_total                    0     0.000      132       0.175     1.33
   u_stats.u_merge.u_weight                   0     0.000      162       0.217     1.34
   u_stats.u_scale                            0     0.000      270       0.592     2.19
   total                                   2880     0.362     3736       6.212
   valid u_stats.u_merge.held_valid$_SDFF_PP0_: high 5.9% of the time
   valid u_stats.scale_valid_line[0]$_SDFF_PP0_: high 2.6% of the time

The columns are gated flops, their power in mW, ungated flops, their power, and the mean power of
one flop in uW. The ungated flops of the merge are 1,829 flops and 2.42 mW, a sixth of the tile's
power, for a pipeline whose valid is high on 5.9% of cycles. The enable-high shares of the 61
existing gates in the same run are these:

=================================== ===== ============ =====================
Gates                               Count Flops each   Enable high
=================================== ===== ============ =====================
Accumulator ring                    16    32           5.4%
Local chunk buffer, words 0 and 1   2     128          5.6% and 10.8%
Score buffer                        16    34           0.5%
Column bank                         16    64           0.5%
Positive-pair scores                4     32           0.3%
Row pairs                           4     64           1.0%
Column chain output                 1     64           1.0%
Row records                         1     64           0.4%
SCALE register                      1     32           0.3%
=================================== ===== ============ =====================

Change
------

Every register stage of the merge now has a clock gate whose enable is the valid of the beat that
the stage takes: the operand registers take ``in_valid``, the lead registers ``held_valid``, and
stage k of the delay lines the valid of the beat that leaves stage k - 1. Each of the four units
is clocked from its own gate, which is enabled while a beat is in any of its three stages, so the
units themselves are unchanged and their other instances (the accumulator ring's adder, the
tile's score multiplier, the top's STATS merge) keep their behaviour. The score multiplier and
its index, row and positive tags share one gate, enabled while a score is in any of the three
stages. Every new gate follows the pattern of the other gates in the statistics unit: the enable
is ORed with ``!rst_n || test_mode`` and the test enable is ``scan_en``, so reset and scan clock
every flop. The valid lines keep the free-running clock and their reset.

The expected saving below takes each group's flop power from the same run and scales it by the
share of cycles on which its gate is closed. The units' gates are open for a beat and the two
cycles after it, which for bursts of 4.5 beats (the run's 59.2 million toggles a second of
``held_valid``) gives about 8.6%. The score multiplier's bursts are 32 beats long, so its gate is
open about 2.8% of cycles. The 20 new gates cost about 0.6 uW each in that run's terms.

================================== ======= ============= ============ ==================
Group                              Flops   Power before  Enable high  Expected saving
================================== ======= ============= ============ ==================
Merge operand registers            130     0.173 mW      5.9%         0.16 mW
Merge lead registers               128     0.169 mW      5.9%         0.16 mW
Merge delay lines, 12 stages       864     1.134 mW      5.9%         1.07 mW
Merge units, four gates            693     0.929 mW      about 8.6%   0.85 mW
Score multiplier and tags          291     0.628 mW      about 2.8%   0.61 mW
New gates, 20                                                         -0.01 mW
Total                              2,106   3.033 mW                   about 2.8 mW
================================== ======= ============= ============ ==================

This is an estimate, not a measurement. It leaves out the clock buffers below each new gate,
which also stop, and the data power of a gated flop, which differs from that of a flop that
captures stale data on every cycle.

The stale data that a closed gate leaves in the merge is never read. Every consumer of the merge
result, the chain result and the score takes it only with its valid: the column bank, the row
pairs and the row join's feedback with ``result_valid`` and the operation tag, the column chain
output register with ``chain_result_valid``, the top's pair store with ``result_valid`` and its
tag, and the score buffer, the positive-pair scores and the column join with ``score_valid``.

What was run
------------

All runs below are run ``cg`` on the RTL of this change, on 4 threads each.

======================================= ============================== ==============================
Check                                   Release 1.0                    Run cg
======================================= ============================== ==============================
Tile bench, 12 runs                     pass, 2,048 cycles a block     pass, 2,048 cycles a block
Tile coverage, lines and branches       458 of 458, 178 of 178         459 of 459, 178 of 178
Tile mutants, all and control           27 of 30, 19 of 20             27 of 30, 20 of 20
Top bench, 12 runs                      pass, 2,048 cycles a block     pass, 2,048 cycles a block
Top coverage, lines and branches        1,438 of 1,442, 594 of 598     1,439 of 1,443, 594 of 598
Top mutants, all and control            28 of 30, 16 of 20             28 of 30, 15 of 20
Four-state reset check                  pass                           pass
Synthesized cells, flops, clock gates   24,993, 6,616, 61              25,467, 6,616, 80
Flops behind a clock gate (synthesis)   2,880 (43.5%)                  4,986 (75.4%)
Equivalence                             passed at sign-off             equivalent after placement
Placement, setup WNS at SS, hold at FF  none on these settings         +30.5 ps, -2.7 ps
======================================= ============================== ==============================

The three surviving tile mutants are the same as in release 1.0, in the arithmetic units' sign
and the remote control output, and none lies in the gating logic. Five mutants of the tile's draw
fell in the new gates' enables or in the valids that drive them (numbers 91, 94, 99, 100 and 108),
and every one was caught.

The top's draw has one new survivor in the gating logic, control mutant 92, ``take_valid[5]`` of
``u_tile_4.u_stats.u_merge`` stuck at 1. It holds open the gates of delay-line stage 5 and of
``u_weight``, which then also load stale data on idle cycles. A beat still moves one stage on
every cycle, because the gate of the stage after it opens on that beat's own valid, so no output
changes and no test can catch it. It is a power loss only. The sign-off command replaces a
mutant that a proof shows to change no output, but on the whole top that proof did not finish in
time, so it stays a survivor. The top's control score is 15 of 20 against a bar of 14. Its four
other control survivors and its two survivors of the whole draw lie outside this change.

The function runs were ``signoff run signoff/ags_tile.toml`` and ``signoff run
signoff/ags_shard.toml`` with ``--only lock,design,bench,coverage,mutants -j 4``, the reset check
was ``make reset-xcheck`` in its own build folder, and synthesis and equivalence were ``make
tile-synth`` and ``make tile-equivalence`` with ``RUN=cg NUM_CORES=4``. Synthesis keeps every
register of release 1.0 and adds 474 cells, of which 19 are clock gates and the rest mostly the
enable logic and a different mapping of the datapath. The release figures are those of release
1.0's own synthesis and sign-off reports, and the counts of flops behind a gate come from
``scripts/clock_gating.py`` on each synthesized netlist (2,880 also in release 1.0's final
netlist).

``make tile-timing RUN=cg NUM_CORES=4`` then placed the tile with the flow settings of commit
de7fad1, which changed the chain-port budgets while this work ran. With ideal clocks and placement
parasitics it reads::

   setup WNS (slow)         30.5 ps
   hold WNS (fast)          -2.7 ps
   utilization              58.9 %

Hold is repaired after the clock tree, so the hold figure is not a result. No clock gate's enable
is among the 500 worst setup ends, and the merge's worst end has 41.5 ps
(``u_stats.u_merge.u_distance.sum[10]``). Release 1.0 has no placement figure on the same flow
settings to set beside these.

After
-----

The figures after the change come from ``make clock-gating TILE_RUN=main`` on the tile's release
1.1 record run (``make tile-signoff RUN=main SIGNOFF_RECORD=1``, layout of commit a761e58, whose
clock gates are swapped to ``ICGx3`` LVT before the tree).

=================================== ============== ==============
Figure                              Release 1.0    Release 1.1
=================================== ============== ==============
Tile power, TT, workload            14.56 mW       10.11 mW
Clock tree buffers, their power     2.44 mW        1.69 mW
Clock tree share of tile power      16.8%          16.7%
Flops behind a clock gate           2,880 (43.5%)  4,986 (75.4%)
Ungated flop power                  6.212 mW       3.181 mW
Merge flop power, all stages        2.42 mW        0.28 mW
Score multiplier flop power         0.592 mW       0.057 mW
Clock gates                         61             80
=================================== ============== ==============

The merge's gates are open 6.2% of the cycles for its operand, lead and delay-line stages and
11.5% for its adders, exp2 and multiplier, whose gates stay open while a beat is in any of their
three stages. The score multiplier's gate is open 3.3% of the cycles. The tile's power fell by
4.4 mW. About 0.7 mW of that came from the release's layout changes, measured on the ungated
netlist (13.86 mW in a sign-off power run of this work that was not kept). The other 3.7 mW are
more than the 2.8 mW estimated above, because the tree's buffers below each closed gate stop as
well.

Not checked here
----------------

Timing of the new gates' enables was read after routing and at sign-off only as part of the
whole tile: setup +28.9 ps at SS and hold +7.1 ps at FF in the release 1.1 record run. The scan
shift of the new netlist passed (``make scan-shift-tile``, release 1.1 layout), and so did the
gate-level runs of that sign-off. The top's STATS merge is gated by the same change. Its power is
part of the top's own cells and was not separated.
