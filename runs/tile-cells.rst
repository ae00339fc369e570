Tile cells by kind
==================

The tile is placed 32 times on the die (eight tiles in each of four shards), so every cell that
layout adds to it counts many times over. ``make tile-cell-kinds`` counts the tile's cells by kind
at each saved stage of a run, with ``scripts/cell_kinds.tcl``, the script that
``make shard-cell-kinds`` uses for the top (``runs/shard-cells.rst``). Taps are counted apart, and
fillers are left out.

Release 1.0 is the routed tile of the release 1.0 run, rebuilt bit for bit in this checkout. Release
1.1 is ``make tile-final RUN=main`` at commit a761e58, 8 threads, the layout that the release 1.1
record run signed off.

Release 1.0
-----------

============= ====== ===== ===== ====== ====== ====== ====== ======
Stage         Taps   Port  Clock Hold,  Hold,  Slew   Timing Logic
                     buf.  tree  ports  regs   load   buf.
============= ====== ===== ===== ====== ====== ====== ====== ======
Synthesis     0      0     0     0      0      0      0      24,993
Placement     1,226  1,133 0     0      0      3      1,089  24,920
Clock tree    1,226  1,133 492   2,284  599    3      1,069  24,905
Global route  1,226  1,083 492   2,634  950    3      1,071  24,904
Final         1,226  1,083 492   2,697  1,327  3      1,071  24,904
============= ====== ===== ===== ====== ====== ====== ====== ======

Release 1.1
-----------

============= ====== ===== ===== ====== ====== ====== ====== ======
Stage         Taps   Port  Clock Hold,  Hold,  Slew   Timing Logic
                     buf.  tree  ports  regs   load   buf.
============= ====== ===== ===== ====== ====== ====== ====== ======
Synthesis     0      0     0     0      0      0      0      25,551
Placement     1,226  1,133 0     0      0      0      1,031  25,485
Clock tree    1,226  1,133 559   1,160  137    0      1,031  25,485
Global route  1,226  1,133 559   1,196  209    0      1,031  25,485
Final         1,226  1,133 559   1,208  394    0      1,031  25,485
============= ====== ===== ===== ====== ====== ====== ====== ======

The final tile has 29,810 cells and 4,848.1 um2 of cell area (taps excluded), against 31,577 and
4,972.1 um2 in release 1.0.

What each kind is for
---------------------

Port buffers (1,133). One LVT ``BUFx2`` on every port bit but the clock, inserted at placement. A
chain input's buffer drives the short wire to the chain column, and a pass-through output's
buffer drives the wire across the tile. In release 1.0 the repair at global routing removed 58
buffers, 50 of them port buffers.

Clock tree (559). The tree of 6,616 flops behind 80 clock gates, in LVT buffers of at least
``BUFx4``, which keep the insertion at 195 ps at SS. The 19 gates that the merge's clock gating
added (``runs/tile-clock-gating.rst``) come with 67 more buffers than in release 1.0.

Hold cells at ports (1,208). Behind the chain inputs (983 of them, ``make tile-chain-ports``) and
the south inputs. A chain input still pays the 8 ps hold uncertainty, the flop's hold time, the
5 ps by which the neighbour skew exceeds the launching tile's guaranteed 20 ps, and the tile's own
clock spread against the reference register. The new chain-port budgets (Timing constraints, Tile
port budgets) removed the rest.

Hold cells between registers (394). Short register-to-register paths at FF. 137 go in after the
tree, 72 at global routing, and the last repair on extracted wires adds 185, because its hold
margin is 8 ps, against 5 ps in the earlier steps.

Timing buffers (1,031). Setup repair at placement, on long wires and large fan-outs of the lanes
and the chain column, before the tree. Release 1.1 keeps them through the later steps.

Logic (25,485). 66 fewer than synthesis gave, taken out or rebuilt by the setup repair at
placement.

What changed and why
--------------------

The layout tool's own messages say where the release 1.0 tile's cells went
(``tools/logs/tile_repair.rst``). After the tree its setup repair resized 6,474 cells and 4,006
of them to another threshold, and it reports that before detailed routing it sizes all cells
together, for slack and area, most of them on paths that met. Its hold repair padded every end
under the margin and kept more in hand at ends that already met it: 2,729 hold buffers after the
tree, 701 more at global routing and 440 on the routed tile. The step that would add noise cures
at global routing changed no net of the tile in release 1.0.

Release 1.1 repairs setup on failing paths only and hold only where an end misses the margin, as
the top has done since release 1.0, and turns the noise cures off. On the release 1.0 RTL, those
settings with the new chain-port budgets gave 4,811 um2 of cells, and with RVT hold cells and the
tree's default slew aim 4,755 um2 (two runs of this work, judged by the flow's final report and
not kept). The gated merge then added 93 um2. The hold cells went from 4,024 to 1,602 and their
share of the cell area from 6.5% to 3.0%.

Not checked here
----------------

The counts rest on the instance names that the repairs give (``hold``, ``rebuffer``, ``input``,
``output``, ``clkbuf``). A cell that a repair only resized keeps its kind. Power by kind comes from
sign-off's power table and is in the clock gating record.
