Checks beyond sign-off
======================

The sign-off command judges each level on its own and times the top through the tile's timing
view. The project's own checks below cover what it leaves out: timing and clock arrival across
the hierarchy, the layout targets of the specification that it does not measure, the scan chains
and a four-state start. ``make signoff`` runs them all on the tile and the top of its run after
the sign-off runs (``make -k signoff-checks``), and CI runs each check's test on its bad inputs.
Every check exits non-zero on a miss, and also on a missing file, an unparsed line or a failed tool
run.

=========================== ======================================= =========================================
Check                       Target                                  Command
=========================== ======================================= =========================================
Flat timing                 setup at SS and hold at FF, 0 or more,  ``make flat``
                            in both modes
Clock across the hierarchy  skew within 100 ps, neighbouring tiles  ``make flat``
                            within 25 ps, insertion at most 595 ps
                            and 714 ps through the divider
Tile utilization            58%, within 57% to 60% at placement,    ``make layout-utilization``
                            spare cells counted
Tile cell area              at most 4,850 um2 routed, without the   ``make layout-area``
                            spare clusters
Channels between tiles      at most 10 um, no cells                 ``make layout-channels``
Hold buffers                under 8% of the tile's cell area        ``make layout-hold``
SLVT share                  at most 32% of cells                    ``make layout-slvt``
Pass-through latency        at most 11 cycles, equal for every bit  ``make layout-passthrough``
Scan shift                  every chain shifts at its length        ``make scan-shift-tile``,
                                                                    ``make scan-shift-shard``
Scan chains                 every register and spare flop on a      ``make scan-compare-tile``,
                            chain, only synchronizers off them      ``make scan-compare-shard``
Four-state start            no control output unknown after reset   ``make reset-xcheck``
Pins and outline            die and every pin of both abstracts     ``make handoff``
                            equal to release 1.2's
ECO top: clock              skew and latest sink within 0.5 ps of   ``make eco-flat``
                            the release 1.3 top's
ECO top: chains             the used spare flop stands for its RTL  ``make scan-compare-eco``
                            register, chain lengths as release 1.3
ECO top: spares             used spares connected, the rest tied;   ``make spare-report-eco``
                            coverage and distance reported
ECO top: masks              only M1 to M9 and V1 to V9 differ from  ``make mask-list``
                            the release 1.3 top, the tile unchanged
Base layouts                tile and release 1.3 top equal to the   ``make eco-base-sums``
                            release 1.3 run by content checksum
ECO top: new paths          slack of each path that the ECO made    ``make eco-new-paths``
=========================== ======================================= =========================================

Each command takes ``TILE_RUN`` and ``SHARD_RUN``, the flow runs whose files it reads. The tests
on bad inputs are ``make flat-test``, ``make layout-checks-test``, ``make scan-shift-test``,
``make scan-compare-test``, ``make reset-xcheck-selftest`` and ``make handoff-pins-test``. The pin
comparison runs in ``make handoff`` (integration guide, section Pins and outline).

Flat timing and clock arrival
-----------------------------

``make flat`` links the top's routed netlist with the tile's routed netlist in each of the eight
copies, reads the top's SPEF and each copy's SPEF by its instance path (``read_spef -path``), and
times the whole shard with one corner loaded in each session. The tile's timing view is not read.
Setup is judged at SS and hold at FF, in the functional and the shift mode, with the sign-off
constraints. The same sessions read the clock arrival at every register clock pin of the top and
of every tile, and at every SRAM clock pin. An arrival is taken midway between early and late, so
the derates are left out of it, and the insertion is the latest sink.

The neighbour skew of tiles ``t`` and ``t + 1`` is the largest difference between the capture
register's arrival in tile ``t + 1`` and the launch register's arrival in tile ``t``, over the
paths from one tile to the next. The check fails on an unlinked instance, on any tile net without
parasitics, and on more than 20 top nets without them (unused inputs and tie cells have none).

The tie cells of the spare clusters drive nets named ``tile_spare_NNN_low`` and ``_high`` in every
tile copy, and ``top_spare_NNN_low`` and ``_high`` at the top. If the extraction of a routed layout
leaves them without parasitics, ``FLAT_LEAVE_SPARE_TIES=1`` leaves their drivers out of the count,
matched by net name (``*_spare_*_low``, ``*_spare_*_high``) and only where a tie cell drives the net.
The summary then gives their number, the reason and the file that lists them (``left_out.txt`` of
each session). The option is off by default, so use it only after you have seen these nets
unannotated. ``make flat-test`` adds one cluster's tie nets without parasitics to the small tile
and sees the check fail without the option, pass with it, and fail with it on a logic net left out
of the SPEF.

Two options hold a run to more than the limits. ``FLAT_MARGIN`` sets the least setup and hold
slack in ps, in place of 0. ``FLAT_REFERENCE`` names the figures of an earlier run (the
``summary.json`` that every run writes beside its summary), and the check then fails where the skew
over every sink at SS or FF, or the latest core or AXI clock sink at SS, moved by more than
``FLAT_WITHIN`` ps (2 by default) from them. A reference that is missing fails the check. ``make
flat-test`` covers both, with a margin above the small case's hold slack and with a reference whose
skew is 3 ps lower.

Layout targets
--------------

Utilization counts standard cells without fill, taps included, over the tile's row area, which is
the rule that sizes the tile's core. The placed tile's figure must lie in the specification's band
around 58% (section Floorplan), and the final layout's is reported. The check also fails where
cells and fill no longer fit the rows, or where the two layouts' cores differ. CI holds its tile of
global placement to the same band. Channels are measured between the tiles' facing edges, and a
filler or tap cell in one counts as a cell. Hold buffers are the cells that the repair names
``hold`` followed by a number, and the kit's delay cells, over the tile's cell area without fill
and taps. The SLVT share counts logic cells by the threshold in their cell name, at each level on
its own and over the whole shard.

Spare cells are found by their instance names (``tile_spare_NNN_ROLE`` and ``top_spare_NNN_ROLE``,
section Spare cells of the specification), and every check reports them apart:

=========================== ===================================================================
Check                       How the spare cells count
=========================== ===================================================================
Tile utilization            in the cell area, so the band is held with them; the figure without
                            them is reported beside it
Tile cell area              left out: the routed tile's cell area without its clusters must be
                            at most 4,850 um2, release 1.1's figure
Hold buffers                in the cell area, never as hold buffers; hold buffers on the spare
                            flops' chain links count as the design's
SLVT share                  as cells of their level, by their own threshold (RVT); the share
                            without them is reported beside it
Cell kinds                  a kind of their own, ``spare``, in ``make tile-cell-kinds`` and
                            ``make shard-cell-kinds``
=========================== ===================================================================

``make layout-checks-test`` writes a small layout with six clusters
(``tests/cases/layout_spare_cases.py``). The spares take its placement over 60%, so it must fail the
band, and its cell area passes the bound with the clusters named as spares and fails it with the
same cells named as design cells.

The pass-through check follows every bit of ``pt_in_data`` through the top's netlist and each tile
copy to ``pt_out_data`` and counts the flops on its way. It fails on a bit without a path, a fork,
logic on the path, a crossed or inverted bit, or a count other than 10.

Scan shift
----------

``make scan-shift-tile`` and ``make scan-shift-shard`` trace every chain of the routed netlist from
``scan_out`` back to ``scan_in`` to find its length and polarity, then simulate the netlist in four
states with the kit's cell models, ``test_mode`` and ``scan_en`` at 1 and every flop unknown at the
start. A marked pseudo-random pattern goes into each chain, and each output must give it back after
exactly the chain's length, with no unknown bit once the chain is flushed. The simulation has no
delays, so shift timing is left to the sign-off's shift mode. Every length comes from the netlist,
and each chain's spare flops are listed by name (at the top, with the count of those inside its
tile).

``make scan-compare-tile`` and ``make scan-compare-shard`` compare the chains of a placed or routed
netlist with the synthesized netlist of the same run (``build/flow/ags_tile/RUN/synth/ags_tile.v``,
``build/flow_shard/RUN/synth/ags_shard.v``). ``SCAN_TILE_STAGE`` chooses the tile's stage, as for the
scan shift. Instance names are matched without their backslashes, since synthesis and the layout
tools escape the same names differently. The comparison fails for these reasons:

=========== ==========================================================================================
Reason      Failing case
=========== ==========================================================================================
broken      a chain does not run whole from ``scan_in`` to ``scan_out``, or breaks the chain rule of
            the top (chain k through tile k alone)
missing     a register of the synthesized netlist is not in the layout under its name, or is on no chain
extra       a chain flop is neither a register of the synthesized netlist nor a spare flop of the
            level (``tile_spare_NNN_flop_0`` or ``_1``, ``top_spare_NNN_flop_0`` or ``_1``)
spare       a spare flop of the level is on no chain, or the layout holds none
unscanned   a storage cell off the chains is not a reset synchronizer (``DFFASRHQN*``)
=========== ==========================================================================================

The reset synchronizers that stay off the chains are listed by name. A layout from before release
1.3 has no spare cells, so you compare it with ``SCAN_COMPARE_OPTIONS=--allow-no-spares``. ``make
scan-compare-test`` runs the comparison on the tile of ``TILE_RUN``, which must pass, and on four
copies of it (``tests/cases/scan_defects/compare.toml``): a spare flop taken off the chain, a
register taken off the chain, a spare flop renamed for the other level, and a register taken off the
chain under a name that synthesis never gave. Each must fail for its stated reasons alone.

``make scan-compare-eco`` compares the release 1.4 top with the resynthesized patched RTL
(``build/eco/synth/ags_shard.v``) and reads the used-spare list (``eco/used_spares.csv``). A spare flop
whose ``D`` is off its cluster's low net is a used spare: it must be on the list, which names the RTL
register that it implements, and it must stand on a chain in that register's place. Registers are
matched by their RTL names, without escapes and without the synthesis suffix (``$_DFF_P_`` and the
like). The comparison also fails on a listed flop that is still tied, an unknown or repeated
instance, a gate row that names a register, a wrong master or cluster, a malformed line and a
missing list (reason ``used``), and on chain lengths other than release 1.3's (``length``, from
``SCAN_ECO_LENGTHS``). ``make scan-compare-eco-test`` runs 15 cases on a small top before and after an
ECO (``tests/cases/scan_eco``): the right list passes, and a flop left out, a wrong register name, no
list and each bad list fail for their stated reasons.

``make eco-base-sums`` holds the run's tile and release 1.3 top to the release 1.3 run
(``eco/release-1.3.sums``): the final DEF byte for byte, the GDS with the dates of its library and
structures set to zero, which are the only bytes in which two builds of one layout differ. ``make
layout-sums-test`` sees it fail on a moved shape, a changed DEF, a cut or missing GDS, a malformed
table and a level missing from it.

Mask list
---------

A metal-only ECO must leave every mask below M1 and V1 as it was. ``make mask-list RUN=name
TILE_RUN=name`` compares the ECO top's GDS (``MASK_ECO_GDS``, by default in ``build/eco/RUN``) with
the GDS of the top that the ECO starts from (``MASK_BASE_GDS``, by default in
``build/flow_shard/RUN``). Both files hold the merged tile, SRAM and standard cells. The shapes of
the top cell are compared flattened, for every layer and datatype found in either file, by the XOR
of the two regions. A layer differs when that XOR is not empty, when its shape count changes, or
when a label on it is moved, added, removed or renamed. The layers are named at run time from the
platform's KLayout layer properties and technology (``asap7.lyp`` and ``asap7.lyt``).

Only the metal layers M1 to M9 and the via layers V1 to V9 may differ, with their pin and label
datatypes. The comparison fails when any of these holds:

- a layer below them differs (well, fin, gate, gate cut, active, implants, LIG, LISD, V0, threshold
  and boundary layers, the die area),
- a layer that the kit does not name differs,
- the tile cell ``ags_tile`` in the top's GDS differs on any layer, metal included,
- the tile's own GDS files (``MASK_TILE_GDS`` of ``TILE_RUN``, and ``MASK_BASE_TILE_GDS``, which is
  the same file unless you name release 1.3's) differ once the dates in them are set to zero.

When an input is missing or cannot be read, or the top or tile cell is not found, the comparison
stops with exit status 2 and writes no list. Otherwise ``build/masks/RUN/ags_shard.mask_list.txt``
lists the changed layers with their names, shape and label counts in each file, and the shapes and
area of the XOR, followed by the verdict. A CSV and a JSON file beside it hold every layer.
``MASK_LIST_HANDOFF`` names the text list, which goes to the hand-off views. The layers are
compared in four processes (``MASK_JOBS``).

The comparison was run on the release 1.3 top (about 2.5 million instances at its top level, fill
and vias included) against three inputs:

=============================================== ======================================= ==========
Input against the release 1.3 top               Result                                  Time
=============================================== ======================================= ==========
Copy of the top from run tb2, equal apart from  PASS, no layer listed, tile cell and    113 s
its dates                                       tile GDS equal
The same copy with an M2 wire and a V1 via      PASS, M2 (20/0) and V1 (21/0) listed    109 s
added at the top
The same copy with one buffer moved by a site   FAIL, 14 layers below M1 listed, with   163 s
                                                M1 and its pin labels
=============================================== ======================================= ==========

``make mask-list-test`` writes a small top in ASAP7 layers and copies of it
(``tests/cases/mask_list/make_cases.py``), and runs the comparison on each as
``tests/cases/mask_list/cases.csv`` lists. A moved cell, a changed gate or active shape, a V0 shape,
an unnamed layer, an M2 wire added inside the tile and a changed tile GDS must fail. Equal files
with different dates, an M2 wire with a V1 via, and moved, renamed or duplicated labels must pass
with exactly their layers listed. Missing, truncated and unreadable inputs and unknown cells must
stop. The test takes under 10 s.

Results
-------

Figures of the release 1.4 run (``make release`` on a clean checkout of commit e0f7d92, run
``main``), recorded in ``runs/release-1.4.rst``. ``make signoff`` ran the tile's checks and every
check of the ECO top below, with the flat setup and hold slack held to 5 ps. The release 1.3
figures are in that release's record.

=========================== ===================================================================
Check                       Result
=========================== ===================================================================
Flat timing                 setup +21.6 ps at SS, hold +8.1 ps at FF (functional); shift mode
                            +265.9 and +8.1 ps; no unannotated driver, the spares' tie nets
                            included
Clock across the hierarchy  skew 31.8 ps at SS and 24.5 ps at FF; latest sink 363.4 ps, 349.6 ps
                            through the divider; each within 0.1 ps of release 1.3's;
                            neighbouring tiles at most 16.8 ps at SS
Tile utilization            59.94% placed with the spares (59.61% without), 62.97% routed
Tile cell area              4,823.3 um2 without the clusters
Channels between tiles      seven channels of 9.84 um, no cells
Hold buffers                3.33% of the tile's cell area
SLVT share                  tile 7.92%, top 0.55%, whole shard 6.72%, spares left out
Pass-through latency        10 flops on every one of the 264 bits
Scan shift                  8 x 6,646 and the top's 5,338 and 5,337, spare flops included; every
                            chain passes
Scan comparison             the tile's registers and spare flops on its chain; at the top every
                            register of the resynthesized patched RTL on a chain, one of them as
                            the used spare flop, release 1.3's chain lengths
Spare inventory             tile 15 full clusters, largest distance 24.03 um; top after the ECO
                            17 used spares connected, 1,971 tied, 98.13% of cells within 25 um,
                            largest distance 37.48 um (reported, not judged)
Four-state start            no control output unknown after the resets, patched RTL
Base layouts                tile and release 1.3 top equal release 1.3's by checksum
Mask list                   13 layers differ (M1 to M7, V1 to V6), the tile cell equal
=========================== ===================================================================

The figures of earlier releases are in their run records in ``runs/``.
