Integration guide
=================

You place ``ags_shard`` on the die as a hard block, four times, one copy for each training ring.
Each copy is the whole shard: eight routed copies of the tile ``ags_tile`` in a row along the
north, and a strip along the south that holds the top's own logic and the eight
``fakeram_256x128`` SRAMs. Every view that you take is built from this repository and the
installed tools. What the shard does at its ports is in the interface description, and its
clocking and floorplan are in the YUCCA-AGS specification. This guide gives what the die must
provide around the block. One layout is sold at two speed grades, 1.125 GHz and 1.25 GHz, and
the grade changes only the clocks, the port budgets and the power (section Speed grades). Figures
measured on the layout stand in one table at the end, each with the run that measured it.

Outline and pins
----------------

The outline is a rectangle about 3:1, wide along the row (section Figures). The views are made
for orientation N, with pins and supply straps in the preferred direction of their layers, so the
block cannot be turned by 90 degrees. The north edge has no pins.

========= ==================================================================== ===========
Edge      Ports                                                                Pin layers
========= ==================================================================== ===========
West      ``ring_in_*``, ``pt_in_data[263:0]``                                 M4, M6
East      ``ring_out_*``, ``pt_out_data[263:0]``                               M4, M6
South     ``clk``, ``clk_div_en``, ``rst_n``, ``axi_rst_n``, ``test_mode``,    M5, M7
          ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``, ``load_*``,
          ``stat_*``, ``axi_*``
========= ==================================================================== ===========

The ring ports lie on the west and east edges within the strip, the west ones above the remote
SRAMs. Each pass-through pin sits on M4 at the height of its partner pin on tile 0's west edge or
tile 7's east edge, so bit ``n`` of ``pt_in_data`` and bit ``n`` of ``pt_out_data`` are at the same
height. ``clk`` is on M5 at the middle of the south edge, where the shard's clock trunk starts.

The abstract ``ags_shard.lef`` gives the outline, every pin shape, and the M9 supply straps as the
pins ``VDD`` and ``VSS``. It blocks every layer from M1 to M9 over the whole outline, so the die's
wires and grid reach the shard only from above M9.

Layers and supply
-----------------

The tiles route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry only the supply,
VDD and VSS, over the whole outline.

===== ============ ======= ======== =================================== ===================================
Layer Direction    Width   Pitch    VSS strap centres                   VDD strap centres
===== ============ ======= ======== =================================== ===================================
M8    horizontal   2.0 um  10.8 um  y = 5.08 + 10.8 k um (k = 0 to 20)  y = 8.08 + 10.8 k um (k = 0 to 20)
M9    vertical     2.0 um  10.8 um  x = 5.08 + 10.8 k um (k = 0 to 62)  x = 8.08 + 10.8 k um (k = 0 to 61)
===== ============ ======= ======== =================================== ===================================

The power grid script sets both layers with a width of 2.0 um, a pitch of 10.8 um, 1.0 um between
the VSS and the VDD strap of a pair, and an offset of 4.0 um from the core's lower left corner. The
centres above are those of the final layout, counted from the block's origin.

Where the die's grid lands
~~~~~~~~~~~~~~~~~~~~~~~~~~

The static drop of the shard was analysed with the die's grid taken to reach it from above M9 in
horizontal straps of each net, 50 um apart, the first 12.5 um above the south edge (at 12.5,
62.5, 112.5, 162.5 and 212.5 um), each with a via onto every M9 strap of its net that it crosses
(specification, section Floorplan). Sign-off fed the analysis with ideal sources at exactly those
crossings, 310 on VDD and 315 on VSS, so its figures count the drop from those points down and
nothing above them. Your grid must land at least as densely. With fewer straps, or straps that
skip M9 straps, current runs further along the thin M9 straps and the figures no longer hold.

The limit of 3% per rail is shared as 1.0% inside the tile and 2.0% at the top, because the drops
add. The analysis took the power of the testbench's sustained workload run at the typical corner,
with each tile at the power of its own run and each SRAM at an estimate of its grade (section Speed
grades). Size the die's grid and bumps for that power in each copy.

Clock
-----

``clk`` is the only clock input, at 889 ps for the 1.125 GHz grade and 800 ps for the 1.25 GHz
grade. The shard's own tree takes it to every register and SRAM clock pin of the hierarchy, the
tiles' included, within the insertion and skew limits of the specification (section Clocks and
resets, Clock tree targets). The AXI4-Lite clock ``axi_clk`` is made inside, one clock gate behind
the core tree, at half the rate.

Every port budget counts from the mean clock arrival at the shard's own registers, so balance
the clock tree of the die to that insertion delay (section Figures). A register of the die that
meets a shard port must be clocked that much later than the ``clk`` pin, as if the pin were a
register with that insertion. All four copies and the AXI4-Lite fabric of the die need the same
balance. The insertion is a property of the layout, so it is the same at both grades. The Liberty
views of the shard carry it on ``clk`` as its minimum and maximum clock tree path, which a tree
builder can count.

``clk_div_en`` sets the phase of ``axi_clk`` at the boundary. Your clock controller drives it high
on every second core cycle, on the same phase for all four copies and for the die's AXI4-Lite
fabric, and the fabric's clock must rise with ``axi_clk``. The shard registers ``clk_div_en`` once
on ``core_clk`` and never resets that register, so ``axi_clk`` runs through both resets. Either
phase is legal (interface description, section Clocks and phase). The AXI4-Lite ports are timed on
``axi_clk``, every other port on ``core_clk``.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and may be asserted and released at any time, as long
as each lasts its minimum length. Each has a two-stage synchronizer in its own domain, so the die
need not synchronize them.

============== ======== ====================== ===================================================
Reset          Domain   Minimum length         Alone, it
============== ======== ====================== ===================================================
``rst_n``      core     32 core cycles         ends a running pass, which is lost, drops the ring
                                               queues and lowers ``ring_in_rx_up`` and
                                               ``ring_out_tx_up``. AXI4-Lite accesses go on.
``axi_rst_n``  AXI      16 core cycles         returns the registers to their reset values and
                        (8 AXI cycles)         drops an AXI4-Lite transaction in progress. A
                                               running pass ends normally.
============== ======== ====================== ===================================================

The full outcome of each reset, and the cycles after the release in which each port takes a
transfer again, are in the interface description (section Resets). The pass-through stages and the
``clk_div_en`` register have no reset, so the pass-through bus keeps flowing through a core reset.
A reset of one copy alone needs no reset of its ring partners, because the link rules below
recover the link from either side. While ``test_mode`` is high the synchronized resets are held
inactive.

Ring link
---------

``ring_in_*`` meets the upstream partner and ``ring_out_*`` the downstream one. Injection and
removal of blocks and the final use of the column statistics belong to the die's ring controller.
Whatever drives or takes a ring port on the die must keep these rules (interface description,
sections Ring link and Forwarding and computing):

- A transmitter counts credits from zero after its reset, sends a flit only while it holds a
  credit, and holds its count at zero while it sees ``rx_up`` low. When ``rx_up`` falls it clears
  its count, abandons the message that it was sending and discards the rest of that message.
- A receiver returns no credit while it sees ``tx_up`` low. Once it is out of reset and sees
  ``tx_up`` high, it returns one credit for each free entry, then one for each entry that it frees.
- ``tx_up`` and ``rx_up`` are high only while their side is out of reset.
- The flits of a message are contiguous. A header that arrives inside a payload ends the open
  message, which is dropped and counted, and a CUT header carries the cut on along the ring.
- Blocks have one order round the whole ring. The controller injects a BLOCK only between messages,
  and only after the STATS of the block two places earlier in that order has passed its injection
  point.
- After a reset anywhere on the ring, a block's STATS can reach the controller twice (once with
  ``lost`` set), out of block order, or not at all. The controller keeps the first STATS of each
  block and discards later ones.

The receive FIFO holds 8 flits. The credit round trip of a link between two shards is 7 cycles,
since a credit leaves 4 edges after the flit is taken and a flit follows 3 edges after the credit is
taken (interface description, section Ring link). A link therefore keeps one flit per cycle with at
most one register stage that the die adds, on the link or on its credit return. With two stages it
carries 8 flits in 9 cycles. The interface description (section Ring link) gives the idle cycles
around a STATS that a shard takes into a slot, and what a register stage on the link adds to them.

A ring keeps the full block rate of one block every 2,048 cycles with at most 29 shards, when every
link uses its allowance of one register stage on the forward path and every shard computes every
block. The limit comes from the injection rule above: the STATS of a block must pass the controller
again within two block times, 4,096 cycles, and the ring of 29 shards needs 4,080. Each further
shard adds 46 cycles for its STATS merge and 1 for its link. The derivation and the runs that
measured these latencies are in the specification (section Ring length). With a longer ring you
must lower the block rate, because the controller then waits for the STATS.

Port budgets
------------

The budget of every port at each speed grade, and its derivation, are in the timing constraints
(section Shard port budgets). Each is the delay outside the shard, counted from the mean clock
arrival of the port's clock at the shard's registers. An input budget of B ps means that the data
must reach the pin no later than B after the clock edge reaches those registers. An output budget
of B ps leaves B of the cycle, up to the next such edge, to the outside. Every minimum is 0. The
budgets assume that a ``BUFx4_ASAP7_75t_R`` drives each input and that each output carries 10 fF.

The project's own constraints take that arrival from a register clock pin of the layout through a
helper of the sign-off command, and the period and budgets from the project's table of grades, so
they cannot be read without either. The hand-off constraints of each grade (section Speed grades)
stand alone. Each delay in them is a number that already holds the reference arrival, the budget
plus that arrival for an input and the budget less it for an output, so the numbers hold only with
propagated clocks, which the file sets. The reference is the register clock pin nearest the mean
arrival. Maximum delays take its arrival at SS and minimum delays its arrival at FF, and the
comments of the file give the pin, the arrivals and how each delay was formed. The AXI clock's
delays also count from its generated clock's own source arrival. ``make handoff`` times both levels
with each hand-off SDC and with the project's constraints of the same grade, at SS and FF, and
fails unless every input endpoint agrees within 0.002 ps and no output comes out better. Outputs
come out worse, and ``make handoff`` prints by how much for each level, mode, grade and corner,
because a number cannot carry the credit that the timer gives a path whose clock shares its tree
with the reference pin. The hand-off SDC is therefore pessimistic at the outputs.

``test_mode`` and ``scan_en`` take none of the cycle outside in functional mode, where they are
held at 0. Both resets are asynchronous and are bounded only inside the block. In scan shift every
data port has 4,000 ps of the 10 ns cycle outside.

Speed grades
------------

One layout of the shard, with one mask set, is sold at two speed grades: the specification's
1.125 GHz and 1.25 GHz. A part runs at the grade that it passed at test. The grade changes only
what follows from the clock:

=========================================== ======================= ===========================
Item                                        1.125 GHz               1.25 GHz
=========================================== ======================= ===========================
``core_clk`` on ``clk``                     889 ps                  800 ps
``axi_clk``                                 1,778 ps                1,600 ps
Port budgets                                the specification's     0.9 of the specification's
Shard power on the workload at TT, bound    171 mW                  190 mW
SRAM power in the static drop analysis      6.0 mW each             6.7 mW each
=========================================== ======================= ===========================

The timing constraints give every port's budget at both grades (section Shard port budgets). The
power bounds are release targets, not measurements, and the measured power of each grade comes
from the release run. Size the die's supply for the grade that it runs at. Because leakage does not
scale with the clock, the 1.125 GHz bound is the first to bind as leakage grows.

Everything else stays the same at both grades, so one die floorplan and one software build serve
both parts:

- the outline and every pin, which are those of the release 1.2 pin table (section Pins and outline)
- the supply straps on M8 and M9 and where the die's grid must land
- the clock insertion and skew limits, and the clock arrival at the shard's registers, which the
  layout sets
- every latency at the ports (ring hop, pass-through 10 cycles, register access, block time
  2,048 cycles), so the longest ring of section Ring link holds
- the register map, with ``ID`` 0x41475303
- scan shift at 10 ns, the clock uncertainty, the on-chip variation and the corners

Constraints for each grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Time a part with the hand-off constraints of its grade:

=========== ================================= ================================
Grade       Functional mode                   Scan shift mode
=========== ================================= ================================
1.125 GHz   ``ags_shard.func.1125.sdc``,      ``ags_shard.shift.1125.sdc``,
            ``ags_tile.func.1125.sdc``        ``ags_tile.shift.sdc``
1.25 GHz    ``ags_shard.func.1250.sdc``,      ``ags_shard.shift.1250.sdc``,
            ``ags_tile.func.1250.sdc``        ``ags_tile.shift.sdc``
=========== ================================= ================================

The two functional files of a level differ in the period, in each port delay by the change of its
budget, and at the shard in the bound on the wires from the reset pins to their synchronizers,
which is one core period. The shard's scan shift files differ in that bound alone. The tile's scan
shift constraints take nothing from the grade, so one file serves both.

The other views serve both grades. The Liberty models are written from the 1.25 GHz constraints
without ``set_driving_cell``, which the model would count into every arc from the clock port, and
none of their arcs holds the period or a port budget. Written again at 1.125 GHz from the
databases of the first 800 ps layout (tile run g1, top run g2), every model came out byte for byte
the same file, the ``minimum_period`` that each gives on ``clk`` included. The manifest names the
grade of every SDC and of every model.

Scan
----

The shard has full scan with ten chains, each with its own port pair. ``scan_in[t]`` and
``scan_out[t]`` carry the chain of tile ``t`` (``t`` = 0 to 7), and bits 8 and 9 the two chains of
the top's own logic. The chains are stitched by location, so their lengths and polarity follow the
layout (section Figures).

========================== ====================================================================
Control                    Use
========================== ====================================================================
``test_mode``              Keep it high for the whole test. It holds the divider's gate open,
                           so the AXI4-Lite registers shift on ``clk`` too, and holds the
                           synchronized resets inactive.
``scan_en``                High while shifting. It selects the scan inputs and opens every
                           functional clock gate. Change it only between shift cycles.
========================== ====================================================================

Shift runs at 100 MHz (10 ns), the ``shift`` mode of sign-off. The constraints have no capture
mode of their own (``test_mode`` high with ``scan_en`` low), so capture timing is not signed off.
The SRAMs are on no chain, and their inputs have no test gating, so their contents can change
while you shift. The shard has no memory test logic and comes with no test patterns. A four-state
simulation without delays shifted a pattern through every chain of the routed netlist (checks
beyond sign-off, section Scan shift).

What rests on the SRAM's typical view
-------------------------------------

``fakeram_256x128`` comes with a typical view only, which serves every corner with the SRAM's own
delays derated by 10% either way (timing constraints, section Margins). These figures are
therefore estimates:

- setup and hold of every path into and out of the eight SRAMs, in the top's sign-off and in the
  flat timing, and the hold buffering on the SRAM inputs
- the clock arrival at the SRAM clock pins, which rests on the view's pin capacitance
- the shard's power and static drop, which count each SRAM at an estimate of its power

The shard's Liberty views hold only the paths at its ports, which are all registered at the
boundary, so none of their arcs passes through an SRAM.

The kit has no layout of the SRAM either, and the shard's GDS holds ``fakeram_256x128`` as an
empty cell. The die must supply the SRAM's layout under that cell name, with the outline and pins
of its LEF (16.72 x 84 um, pins and supply on M4), and time the shard again with the SRAM's corner
views once they exist.

Rebuilding the views
--------------------

``make signoff`` builds both levels from ``rtl/`` to GDS and their views once, in run ``main``
(the tile in ``build/flow/ags_tile/main`` and the top in ``build/flow_shard/main``), at the
1.25 GHz grade. It signs off that one layout at both grades and runs the project's own checks on
it. ``make handoff`` then gathers every view of that run into ``build/handoff/main`` (``make
release`` runs both). It builds nothing in the run folders, so a view that a run lacks stops it.
For another run name, give ``SIGNOFF_RUN=name`` to the first and ``RUN=name TILE_RUN=name
SHARD_RUN=name`` to the second.

Each level's views are copied from its run folder or written from its database
(``results/asap7/LEVEL/base/6_final.odb`` in that folder). Before it copies them, ``make handoff``
writes the tile's abstract, netlist, models and parasitics and the top's netlist and parasitics
again from the databases, and fails where a run's copy differs from them by a byte, so that no
view of an older database or of older constraints is handed off. The GDS files are copied without
such a check. Both abstracts are compared with their pin tables before the manifest is written
(section Pins and outline).

=========================================================== ========================================
File                                                        Contents
=========================================================== ========================================
``ags_shard.lef``                                           Abstract of the shard
``ags_shard.gds``                                           Layout, with the tiles' layout and an
                                                            empty SRAM cell
``ags_shard.v``                                             Routed netlist, with the eight
                                                            ``ags_tile`` instances
``ags_shard_slow.lib``, ``_typical.lib``, ``_fast.lib``     Timing models at SS, TT and FF, one
                                                            corner a session
``ags_shard_slow.spef``, ``_typical.spef``, ``_fast.spef``  Parasitics of the top
``ags_shard.func.1125.sdc``, ``ags_shard.func.1250.sdc``,   Constraints of each mode and grade, port
``ags_shard.shift.1125.sdc``, ``ags_shard.shift.1250.sdc``  delays as numbers (section Speed grades)
``ags_tile.*``                                              The same views of the tile (LEF, GDS,
                                                            netlist, Liberty and SPEF at three
                                                            corners, SDC of each mode and grade,
                                                            and one shift SDC for both grades)
``manifest.csv``                                            Size, MD5 sum, grade, run folder and
                                                            commit of every file
=========================================================== ========================================

The manifest lists every file of the folder once. Its grade column gives the grade of each SDC and
of the constraints that wrote each Liberty model, and is empty for the views that hold no grade. A
file that the manifest would not list, such as an SDC of another name left by an earlier hand-off,
stops ``make handoff`` until you remove it.

``make handoff`` reads each hand-off SDC back alone on its netlist and Liberty, without the grade
or the project's folder in its environment, and fails where the read warns or the file names
anything outside itself. To time the shard flat inside the die, link ``ags_tile.v`` into each of
the eight copies and read each copy's SPEF by its instance path, as the project's flat check does
(checks beyond sign-off, section Flat timing and clock arrival).

Earlier releases are rebuilt from their own commits, each with ``make release`` in a clean clone
(README): release 1.5 from d642758, release 1.4 from e0f7d92, which also hands off the ECO top's
mask list, release 1.3 from c5fd9e5 and release 1.2 from a296b1c.

Release 1.6
~~~~~~~~~~~

Release 1.6 is a new layout of both levels and a new mask set, built at 1.25 GHz and signed off at
both grades. Software sees the register map of release 1.5 and two corrections at a core reset
(interface description, Resets). A load beat taken on the core edge before the reset acts is now
kept in the local rows, and every core reset sets ``ERROR.CORE_RESET``, with a START either
rejected or lost in a pass that the reset ends. ``ID`` still reads 0x41475303. The die sees the
outline, pins and port latencies of release 1.5, so a die floorplan made for release 1.5 takes
release 1.6 unchanged. The clock tree is new, so balance the die's tree again to release 1.6's
arrival at the shard's registers (section Figures). Inside the shard, the tile keeps its outline
and pins, and the registers behind each tile's ``cs_in_data`` are clocked later than in release
1.5, which keeps every chain hop between tiles within the 25 ps neighbour skew.

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new layout of both levels and a new mask set, built at 1.25 GHz and signed off at
both grades (section Speed grades). Software sees the register map of release 1.4, whose clear of
``LOST_COUNT`` and ``ID`` 0x41475303 are now part of the RTL. The die sees the outline and pins of
release 1.2's table and the same latencies at every port, so a die floorplan made for release 1.4
takes release 1.5 unchanged. The clock tree is new, so balance the die's tree again to release
1.5's arrival at the shard's registers (section Figures). Inside the shard, the tile grows by
1.92 um to the south and the top's strip is as much lower, and every east and west pin of each
tile keeps its release 1.4 place on the die.

Release 1.4
~~~~~~~~~~~

Release 1.4 was a metal-only ECO on the routed release 1.3 top. Software saw two changes, which
release 1.5 keeps:

- A write to ``LOST_COUNT`` (0x028) with ``WSTRB`` bit 0 set clears the count, whatever the data,
  with an ``OKAY`` response. Read the count after the write's response to get the STATS lost since
  the clear. The interface description (Registers) gives the exact core edge of the clear.
- ``ID`` reads 0x41475303. Release 1.3 reads 0x41475302 and keeps the count on such a write.

The die saw the same block in every other respect. The cells, their places, the clock tree, the
pins, the outline and the supply straps on M8 and M9 were release 1.3's, and so was the tile. Only
the masks of the metal and via layers M1 to M7 and V1 to V6 changed, which the mask list of that
release proved on the GDS. The clock arrivals at the top's registers were release 1.3's within
0.1 ps.

Pins and outline
~~~~~~~~~~~~~~~~

Every release must take the place of release 1.2 on the die without a change of the die's
floorplan or routing, so the shard keeps the pins and outline of release 1.2. Releases 1.3 and 1.4
kept the tile's as well. Release 1.5 grows the tile by 1.92 um to the south, and each of its 930
east and west pins sits 1.92 um higher in the tile, so that it keeps its place on the die. Each
level's abstract is committed as a pin table:

===================================== ===================================================================
Table                                 Contents
===================================== ===================================================================
``signoff/pins/ags_shard.pins.csv``   release 1.2, which ``make release`` wrote on a clean checkout of
                                      commit a296b1c: die of 675.984 x 225.416 um, 1,125 pins in 1,248
                                      shapes
``signoff/pins/ags_tile.pins.csv``    release 1.5, written from the abstract of tile run tf2 (commit
                                      f6997a8): die of 72.144 x 114.240 um, 1,138 pins in 1,178 shapes
===================================== ===================================================================

The first row of a table gives the die, and every further row is one rectangle of a pin, in um,
with the pin's direction, use and layer. The header names the script that wrote the table, its
source file with that file's MD5 sum, and the commit that the source was written from. Should you
need to write a table again, run ``scripts/pin_table.py write LEF --label "release 1.5" --output
TABLE``, which takes the commit from the hand-off manifest beside the LEF.

``make handoff`` compares each abstract that it hands off (``ags_tile.lef`` and ``ags_shard.lef``)
with its table, and fails on any difference: another die, a pin missing or added, or a pin whose
direction, use, layer or shapes changed. It lists up to ten differences of each kind and counts
them all in ``work/pins/ags_tile.txt`` and ``work/pins/ags_shard.txt`` of the hand-off folder, and
the manifest is written only when both comparisons pass. An abstract or a table that is missing, or
that holds a line the script cannot parse, fails as well. Obstructions, antenna figures, the order
of the pins and the way a number is written do not count.

``make handoff-pins-test`` needs no build. It shows the comparison passing on a small abstract of
its own and on the shard's release 1.2 abstract where a folder of it is present, and failing on
each bad copy of the small case: a moved pin, a wider die, a dropped or renamed pin, a changed
direction, use or layer, a table without a pin, and inputs that cannot be read. Given the release
1.4 hand-off folder as ``PINS_RELEASE_DIR``, whose top keeps release 1.2's pins, it passed, and a
copy of the top's abstract with its M4 pins on M5 failed with 679 layer differences. In the release
1.3 run, ``make handoff`` found both new abstracts equal to their tables (1,138 tile pins and 1,125
top pins).

Figures
-------

The figures come from the release 1.6 run, ``make release`` on a clean checkout of commit d334b82
(run ``main``, run record ``release-1.6``). Clock arrivals and flat timing are from ``make flat``
and ``make handoff`` of that run, the scan chains from its scan shift check. Figures marked
estimate rest on the SRAM's typical view or on its estimated power. The top's clock tree is new,
and its insertion at the registers is shorter than release 1.5's: a die balanced to release 1.5
must be balanced again.

=============================================== ==========================================
Figure                                          Value
=============================================== ==========================================
Outline                                         675.984 x 225.416 um
Tile outline and origins                        72.144 x 114.24 um, at y = 106.176 um
Ring input pins, west edge                      91.1 to 102.7 um above the south edge
Ring output pins, east edge                     2.1 to 107.1 um above the south edge
Pass-through pins, west and east edges          158.3 to 208.8 um above the south edge
``clk`` pin                                     337.98 um from the west edge
Mean arrival at the top's registers, core clock 354.0 ps at SS, 222.8 ps at FF
Mean arrival at the top's registers, AXI clock  350.0 ps at SS, 220.2 ps at FF
Latest clock sink at SS, core and AXI clock     366.3 ps, 351.4 ps
Skew over every sink, SS and FF                 40.1 ps, 39.7 ps
Top setup WNS at SS, hold WNS at FF             +79.7 ps and +5.8 ps at 1.125 GHz,
                                                +35.7 ps and +5.8 ps at 1.25 GHz
Flat setup WNS at SS, hold WNS at FF            +88.5 ps at 1.125 GHz, +19.3 ps at 1.25 GHz,
                                                +8.1 ps hold (estimate)
Power, workload run at TT, 0.7 V                164.2 mW at 1.125 GHz, 182.6 mW at 1.25 GHz;
                                                each tile 9.89 and 10.98 mW (estimate)
Static drop, top                                0.83% at 1.125 GHz, 0.93% at 1.25 GHz
                                                (estimate)
Static drop, tile                               0.61% at 1.125 GHz, 0.67% at 1.25 GHz
Scan chains 0 to 7 (tiles)                      6,646 flops each with 30 spare flops
Scan chains 8 and 9 (top)                       5,341 flops with 230 spare flops (inverting),
                                                5,340 flops with 58
=============================================== ==========================================
