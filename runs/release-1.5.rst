Release 1.5: one layout at 1.125 GHz and 1.25 GHz
=================================================

Release 1.5 lays out both levels again, once, and signs the layout off at two speed grades: the
specification's 1.125 GHz (889 ps) under ``ags_tile`` and ``ags_shard``, and 1.25 GHz (800 ps)
under ``ags_tile_1250`` and ``ags_shard_1250``. The RTL holds release 1.4's function (the clear
of ``LOST_COUNT`` and ``ID`` 0x41475303), the constraints read both grades from one table, and
the flow builds at 800 ps. The tile grows 1.92 um south into the strip, and the shard keeps its
release 1.2 outline and pins.

.. image:: release-1.5.png
   :width: 600

The picture is the routed top of the release run (``make shard-image-final``), with the tiles as
blocks.

Release run
-----------

``make release`` ran on a fresh clone of commit d642758 with an empty build folder and an empty
home folder, on 14 threads of the machine's 15 cores, and took 114 minutes. It built both levels
once (the flow on 6 threads), signed off the tile at both grades and the top at 1.125 GHz with the
release bars, ran every check of the project's own, and built the hand-off views with both pin
table comparisons. Make ended with status 2::

   SIGNOFF PASS ags_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ags_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... power_mw=163.83 period_ns=0.889 setup_slack_ns=0.068014 hold_slack_ns=0.008234 ...
   SIGNOFF FAIL ags_shard (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   rm: cannot remove 'build/flow_shard/main/sums/place.sum.new': No such file or directory
   make[2]: *** [mk/flow_shard.mk:90: build/flow_shard/main/sums/place.sum] Error 1
   scan-shift: PASS: every register of the synthesized netlist and 288 spare flops on the chains
     (6646,6646,6646,6646,6646,6646,6646,6646,5340,5340 flops), 8 reset synchronizers off them
   tile-pins: PASS: every one of the 7440 west and east pins of the 8 tile instances is at its place in the table
   passthrough: PASS every bit takes 10 cycles
   OPEN neighbour: slow func: u_tile_6 to u_tile_7 -25.2 ps over 465 paths (pending: ...)
   grade figures: shard main at 1125: PASS
   grade figures: shard main at 1250: FAIL unreadable: build/signoff/ags_shard_1250_full/report.json
   pin-table: PASS: same die, and every pin with the same direction, use, layers and shapes
   pin-table: PASS: same die, and every pin with the same direction, use, layers and shapes
   make release: run main FAILED

Two things failed, both in the run and not in the layout:

- ``ags_shard`` failed ``record`` on ``power_mw`` alone. Its row in ``runs/signoff.csv`` came
  from a ``--record`` run of the figures' checks on the top of development run ``c4``, whose
  tile sign-off report was of another GDS, so the tile copies were not counted (85.25 mW). The
  levels rule counts each copy at its own run's power, and the release read 163.83 mW. The rows
  of both tops were renewed by ``--only lock,design,power --record`` runs on the release build
  (163.827 and 182.147 mW; commit 653aea3). Every other recorded figure of the top equalled the
  row.
- ``ags_shard_1250`` never started. ``make signoff`` launched both top sign-offs as makes side by
  side, both checked the layout's prerequisites, and the 1.25 GHz one lost the race on the flow's
  input sums. It was run by hand on the release build afterwards, from commit 653aea3 with the
  release bars (``signoff run signoff/ags_shard_1250.toml -D run=main -D tile_run=main --release
  -j 8``), and ``make grade-figures GRADE=1250`` after it: SIGNOFF PASS ags_shard_1250, 30 passed (record 17 of 17), and grade figures PASS (setup +19.0 ps, hold +8.2 ps, 182.15 mW, drop 1.10%, 2,048 cycles). ``make signoff`` now
  calls the sign-off command directly for all four (commit 95ea475).

The top's final DEF of the release run equals that of development run ``c4`` byte for byte, and
the tile's figures equal run ``c1``'s (the tile's database of ``c1`` was not kept).


Attempts
--------

Each run below is a development run of both levels, ``make tile-final`` and ``make shard-final``
at 6 or 7 threads, judged by the flow's own final report, by ``make flat`` and, where named, by
the sign-off command.

============ ================================ ============================================== ==============================================
Run          Change                           Result                                         Cause and next step
============ ================================ ============================================== ==============================================
``g1``       release 1.4's flow and RTL at    tile +12.6 / +8.1 ps, placed at 60.63%; top     Only the tile's area misses
             800 ps                           +13.4 / +8.1 ps; top hold +4.0 ps at sign-off   (``runs/grade-1250-first-placement.rst``)
``g2``       SLVT open to the top's repair    top +21.8 ps (6.0% SLVT, 1,878 more hold        Bar lifted (design review, G4)
                                              buffers); flat at 1.25 GHz +12.6 / +8.1 ps
``tf1``      tile grown 1.92 um south, strip  tile placed at 59.65%, +14.7 / +8.1 ps; top      Kept; the pin check passes on every tile
             1.92 um lower                    +36.2 / +8.1 ps
``c1``       candidate                        tile sign-off PASS at both grades (+39.7 and    Neighbour skew over its limit by 0.8 ps, from
                                              +20.3 ps, 9.82 and 10.91 mW); flat: hop from    the tile's own skew between chain registers
                                              tile 3 to tile 4 at -25.8 ps of neighbour skew  (design review, G6)
``c2``       tile tree at 20 ps of skew; top  hops under 10 ps; tile 10.54 and 11.71 mW at    Clock power of the deeper tree over the tile's
             hold repaired to 11 ps           sign-off, over 10.2 and 11.3 mW; top +6.4 ps    power bounds; the top's ring input short
``c3``       top setup repaired to 10 ps      top +36.5 / +11.1 ps; flat at 1.25 GHz          Top fixed; tile power still over
                                              +20.0 / +8.1 ps
``t22``,     tile tree at 22 and 23 ps        the same tree as at 25 ps, to the cell          No setting between 20 and 25 ps
``t23``
``c4``       tile of ``c1`` (25 ps) with the  top +11.7 / +11.1 ps; flat at 1.25 GHz         Release layout; neighbour skew open
             top settings of ``c3``           +13.6 / +8.1 ps; neighbour skew 25.2 ps         (design review, G6)
============ ================================ ============================================== ==============================================

Tile area (design review, G1). At 800 ps synthesis added 56.3 um2 of logic, and the tile placed
at 60.63% of its frozen core. The grown tile holds 415 rows (7,890.1 um2) and placed at 59.65%
with the spare cells.

Neighbour skew and tile power (design review, G6). The chain hop from a tile's chain output
register to its east neighbour's chain input register sees both tiles' own clock trees. With the
tile's tree held to 25 ps, the chain output registers of run ``c1`` were clocked 176.6 to 198.3 ps
after the tile's clock pin and the chain input registers 176.4 to 189.1 ps, and the hop from tile
3 to tile 4 read -25.8 ps at SS. At 20 ps the builder balanced every sink to 7.5 ps, but with
45 ps more insertion and a deeper tree whose clock power rose from 1.32 to 1.98 mW a tile. The
tile keeps 25 ps, since its power bound is a bound of the part and the early capture side puts no
hold at risk.

Top margins (design review, G7). The top's flow read +8.1 ps of hold on a scan link in the strip
where sign-off read +4.0 ps, so the top repairs hold to 11 ps. With the tile's tree at 20 ps the
ring receiver's input ``ring_in_valid`` met 800 ps by 6.4 ps, because its register is clocked
57 ps before the mean register arrival that the ring's 400 ps budget counts from; the top repairs
setup to 10 ps after the tree and after routing.

Release 1.4 against release 1.5
-------------------------------

Release 1.5's figures come from the release run, and for the 1.25 GHz top from its sign-off run
by hand on the same build. Release 1.4 was signed off at 1.125 GHz only.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - Release 1.5, 1.125 GHz
     - Release 1.5, 1.25 GHz
     - Release 1.4, 1.125 GHz
   * - Tile setup at SS, hold at FF
     - +39.7 ps, +7.0 ps
     - +20.3 ps, +7.0 ps
     - +26.4 ps, +6.9 ps
   * - Top setup at SS, hold at FF
     - +68.0 ps, +8.2 ps
     - +19.0 ps, +8.2 ps
     - +30.9 ps, +6.0 ps
   * - Flat setup at SS (shift), hold at FF
     - +62.6 ps (+251.9), +8.1 ps
     - +13.6 ps (+162.9), +8.1 ps
     - +21.6 ps (+265.9), +8.1 ps
   * - Power on the workload at TT, shard and tile
     - 163.83 mW, 9.82 mW
     - 182.15 mW, 10.91 mW
     - 162.69 mW, 9.67 mW
   * - Static drop, tile and top
     - 0.63%, 0.99%
     - 0.70%, 1.10%
     - 0.67%, 0.98%
   * - Skew over every sink, SS and FF
     - 32.1 ps, 27.4 ps
     - same layout
     - 31.8 ps, 24.5 ps
   * - Latest sink at SS, core and AXI clock
     - 377.9 ps, 365.4 ps
     - same layout
     - 363.4 ps, 349.6 ps
   * - Neighbour skew, worst pair at SS
     - 25.2 ps (open)
     - same layout
     - 16.8 ps
   * - Tile outline, utilization at placement
     - 72.144 x 114.24 um, 59.65%
     - same layout
     - 72.144 x 112.32 um, 59.94%
   * - Tile hold buffers, share of cell area
     - 3.14%
     - same layout
     - 3.33%
   * - Top hold buffers
     - 7,625
     - same layout
     - 891 more than release 1.2's
   * - SLVT share: tile, top, whole shard
     - 9.73%, 8.02%, 9.44%
     - same layout
     - 7.92%, 0.55%, 6.72%
   * - Spare reach, farthest cell: tile, top
     - 24.03 um, 24.60 um
     - same layout
     - 24.03 um, 37.48 um after the ECO
   * - Scan chains
     - 8 x 6,646, 2 x 5,340
     - same layout
     - 8 x 6,646, 5,338, 5,337
   * - Coverage and mutants, top
     - 99.72%, 99.50%; 28 of 30, 16 of 20
     - same RTL
     - same
   * - Coverage and mutants, tile
     - 100%, 100%; 27 of 30, 20 of 20
     - same RTL
     - same

The ring hop was measured on the release RTL by ``make ring-hop`` in development: a BLOCK
header passes the shard in 7 cycles and a STATS header in 46 (``test=late_stats``), as the
specification gives for release 1.4. The pass-through bus takes 10 cycles on all 264 bits.

Not run in the release: the Murphi models, ``make clear-mutants`` (23 of 23 caught in development)
and ``make lost-count-mutants`` (12 of 12 in development), which are outside ``make release``.
