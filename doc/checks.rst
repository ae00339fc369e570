Checks beyond sign-off
======================

The sign-off command judges each level on its own and times the top through the tile's timing
view. The project's own checks below cover what it leaves out: timing and clock arrival across
the hierarchy, the layout targets of the specification that it does not measure, the release
targets that it reports but does not bound, the scan chains and a four-state start. One layout is
signed off at two speed grades (Timing constraints, Speed grades), so ``make signoff`` runs the
checks that do not depend on the grade once (``make -k signoff-checks``) and the others at each
grade (``make -k grade-checks GRADE=1125`` and ``GRADE=1250``), on the tile and the top of its run.
CI runs each check's test on its bad inputs. Every check exits non-zero on a miss, and also on a
missing file, an unparsed line or a failed tool run.

=========================== ======================================= =========================================
Check                       Target                                  Command
=========================== ======================================= =========================================
Flat timing                 setup at SS and hold at FF, +5 ps or    ``make flat``
                            more, in both modes
Clock across the hierarchy  skew within 100 ps, neighbouring tiles  ``make flat``
                            within 25 ps, insertion at most 595 ps
                            and 714 ps through the divider, at SS
                            and FF
Sign-off figures            setup at SS and hold at FF of the tile  ``make grade-figures``
                            and the top, +5 ps or more in both
                            modes; power on the workload at TT;
                            static drop; block time
Tile utilization            58%, within 57% to 60% at placement,    ``make layout-utilization``
                            spare cells counted
Channels between tiles      at most 10 um, no cells                 ``make layout-channels``
Hold buffers                under 8% of the tile's cell area; the   ``make layout-hold``
                            top's reported by kind
SLVT share                  at most 32% of cells in the tile, the   ``make layout-slvt``
                            top and the whole shard
Pass-through latency        10 cycles on every bit, within the      ``make layout-passthrough``
                            limit of 11
Spare inventory             every standard cell within 25 um of a   ``make spare-report``
                            full cluster, at each level
Scan shift                  every chain shifts at its length        ``make scan-shift-tile``,
                                                                    ``make scan-shift-shard``
Scan chains                 every register and spare flop on a      ``make scan-compare-tile``,
                            chain, only synchronizers off them      ``make scan-compare-shard``
Four-state start            no control output unknown after reset   ``make reset-xcheck``
Reset reach                 no register of another clock in the     ``make reset-reach``
                            fan-out of a reset synchronizer but
                            ``core_reset_sample`` on ``axi_clk``
Tile pins on the die        every west and east pin of the eight    ``make tile-pin-positions``
                            tiles where release 1.4 had it
Pins and outline            die and every pin of both abstracts     ``make handoff``
                            equal to their tables in
                            ``signoff/pins``, the shard's being
                            release 1.2's
=========================== ======================================= =========================================

Each command takes ``TILE_RUN`` and ``SHARD_RUN``, the flow runs whose files it reads (``make
tile-pin-positions`` takes ``RUN`` for the top). The tests
on bad inputs are ``make flat-test``, ``make grade-figures-test``, ``make grade-designs-test``, ``make
layout-checks-test``, ``make spare-report-test``, ``make scan-shift-test``, ``make
scan-compare-test``, ``make reset-xcheck-selftest``, ``make reset-reach-test``, ``make
tile-pin-positions-test`` and ``make handoff-pins-test``. The pin
comparison runs in ``make handoff`` (integration guide, section Pins and outline).

Speed grades
------------

``make grade-checks GRADE=1125`` or ``GRADE=1250`` runs ``make flat``, ``make layout-checks`` and
``make grade-figures`` with the constraints read at that grade. ``GRADE`` is 1250 unless you give it,
and it reaches every constraint file as ``SPEED_GRADE``. The layout checks read only the layouts, so
their figures are the same at both grades. Each check that depends on the grade writes to a folder
of its own: ``build/flat/RUN/GRADE`` and ``build/power/RUN/GRADE``, where ``RUN`` is the top's run. The
bounds of each grade are:

============================================ ==================== ====================
Target                                       1.125 GHz            1.25 GHz
============================================ ==================== ====================
Core period read from the constraints        889 ps               800 ps
Setup at SS, hold at FF: tile, top, flat     +5 ps                +5 ps
Power on the workload at TT, one tile        at most 10.2 mW      at most 11.3 mW
Power on the workload at TT, whole shard     at most 171 mW       at most 190 mW
Static drop, tile and top                    1.0% and 2.0%, SRAMs 1.0% and 2.0%, SRAMs
                                             at 6.0 mW            at 6.7 mW
Block time on the sustained workload         2,048 cycles         2,048 cycles
============================================ ==================== ====================

Clock skew, insertion, neighbour skew, utilization, channels, hold buffers, SLVT, pass-through
latency and the spare reach have one bound for both grades.

``make grade-figures`` reads the report of each level's whole sign-off run at the grade: at
1.125 GHz ``build/signoff/ags_tile_full`` and ``build/signoff/ags_shard_full``, at 1.25 GHz
``build/signoff/ags_tile_1250_full`` and ``build/signoff/ags_shard_1250_full``, as ``make tile-signoff``,
``shard-signoff`` and their ``-1250`` twins write them. It holds their figures to the bounds above
and fails for these reasons:

=========== ==========================================================================================
Reason      Failing case
=========== ==========================================================================================
stale       the run did not read the final DEF of ``TILE_RUN`` or ``SHARD_RUN``, or that DEF has changed
            since (by its SHA-256 in the report)
partial     the run left checks out (``--only``)
name        the report is that of another configuration, such as the other grade's
period      the run signed off at another period than the grade's
setup, hold setup at SS or hold at FF under the margin, in the functional or the shift mode
power       power over the grade's bound, or a power check that did not pass, whose figure may be at
            another period
levels      the top's run did not pass its levels check, so its power leaves the tiles out
drop        static drop over the level's share, or a drop check that did not pass
block       block time over 2,048 cycles
missing     a figure is not in the report or is not a number
unreadable  no report, or one that is not a sign-off report
=========== ==========================================================================================

``make grade-figures-test`` runs 20 cases on small reports written by
``tests/cases/grade_figures/run_cases.py``. A report that meets every bound passes, for the tile and
for the top, and each other case must fail for its stated reason alone.

The design descriptions of the 1.25 GHz configurations (``designs/ags_tile_1250.json``,
``designs/ags_shard_1250.json``) are written by ``make grade-designs`` from ``designs/ags_tile.json``
and ``design.json`` with their clocks at 0.8 ns. ``make grade-figures`` first runs ``make
grade-designs-check``, which fails where a committed copy differs from its source in anything but
the clocks. ``make grade-designs-test`` sees it fail on a source with one more RTL file and on a
missing copy.

Release 1.5 dropped three bounds of earlier releases from these checks. The tile's cell area is no
longer held to release 1.1's 4,850 um2 (``make layout-area`` is gone), because the tile's core grows
and the utilization band on the new core takes its place. Release 1.3's bar on the top's SLVT share
(5.5%, judged in its run record) is lifted, and the top is held to 32% like the tile and the whole
shard, with its share reported. The checks of release 1.4's ECO top (the frozen clock figures,
the used spares, the mask list and the base checksums) left the head with the rest of its ECO,
because release 1.5 is a new base layout. Release 1.4 rebuilds from its own commit, e0f7d92, with
its checks.

Flat timing and clock arrival
-----------------------------

``make flat`` links the top's routed netlist with the tile's routed netlist in each of the eight
copies, reads the top's SPEF and each copy's SPEF by its instance path (``read_spef -path``), and
times the whole shard with one corner loaded in each session. The tile's timing view is not read.
Setup is judged at SS and hold at FF, in the functional and the shift mode, with the sign-off
constraints at ``GRADE``, and the check fails where a functional session read another core period
than the grade's (reason ``period``). The same sessions read the clock arrival at every register
clock pin of the top and of every tile, and at every SRAM clock pin. An arrival is taken midway
between early and late, so the derates are left out of it, and the insertion is the latest sink.
Skew, insertion and neighbour skew are judged at SS and at FF.

The neighbour skew of tiles ``t`` and ``t + 1`` is the capture register's arrival in tile ``t + 1``
less the launch register's arrival in tile ``t``, negative where the capture tile is early. Its
most negative and most positive value over the paths from one tile to the next are both judged.
The check fails on an unlinked instance, on any tile net without parasitics, and on more than 20
top nets without them (unused inputs and tie cells have none).

The tie cells of the spare clusters drive nets named ``tile_spare_NNN_low`` and ``_high`` in every
tile copy, and ``top_spare_NNN_low`` and ``_high`` at the top. If the extraction of a routed layout
leaves them without parasitics, ``FLAT_LEAVE_SPARE_TIES=1`` leaves their drivers out of the count,
matched by net name (``*_spare_*_low``, ``*_spare_*_high``) and only where a tie cell drives the net.
The summary then gives their number, the reason and the file that lists them (``left_out.txt`` of
each session). The option is off by default, so use it only after you have seen these nets
unannotated. ``make flat-test`` adds one cluster's tie nets without parasitics to the small tile
and sees the check fail without the option, pass with it, and fail with it on a logic net left out
of the SPEF.

``FLAT_MARGIN`` sets the least setup and hold slack in ps. It is 5 by default, the release's
margin, and 0 gives the plain limit. ``FLAT_REFERENCE`` names the figures of an earlier run (the
``summary.json`` that every run writes beside its summary), and the check then fails where the skew
over every sink at SS or FF, or the latest core or AXI clock sink at SS, moved by more than
``FLAT_WITHIN`` ps (2 by default) from them. A reference that is missing fails the check. ``make
flat-test`` covers both, with a margin above the small case's hold slack and with a reference whose
skew is 3 ps lower, and a grade whose period differs from the small case's constraints.

``make flat`` reads the open items of ``signoff/pending``. A miss under a row ``flat:REASON`` is
printed as ``OPEN`` with the row's text and does not fail the check, and a row under which no miss
is open is a failure of its own (reason ``pending``). The row ``flat:neighbour`` begins with the
direction, size and corner that it takes, as in ``capture tile early by at most 25.2 ps at SS:``,
followed by the cause. A neighbour miss in the other direction, at the other corner or beyond that
size fails at either grade, and so does a neighbour row without such a bound. ``FLAT_PENDING``
names another list, and the tests run with none. ``make flat-test`` holds an early and a late
capture in the small case to such rows, and fails the good case with a row.

Layout targets
--------------

Utilization counts standard cells without fill, taps included, over the tile's row area, which is
the rule that sizes the tile's core. The placed tile's figure must lie in the specification's band
around 58% (section Floorplan), and the final layout's is reported. The check also fails where
cells and fill no longer fit the rows, or where the two layouts' cores differ. CI holds its tile of
global placement to the same band. Channels are measured between the tiles' facing edges, and a
filler or tap cell in one counts as a cell. Hold buffers are the cells that the repair names
``hold`` followed by a number, and the kit's delay cells, over the tile's cell area without fill
and taps. The top's hold buffers are counted in its database (``6_final.odb``, or ``3_place.odb``
while the top is only placed) by ``scripts/cell_kinds.tcl``, which sorts them by what each chain
feeds or starts from: an SRAM input, a port, a tile pin or a register. They are reported and not
judged, and the check fails where that count cannot be read. The SLVT share counts logic cells by
the threshold in their cell name, at each level on its own and over the whole shard (the top with
its eight tile copies). The whole shard's share is a weighted mean of the other two, so it can
only fail with one of them.

Spare cells are found by their instance names (``tile_spare_NNN_ROLE`` and ``top_spare_NNN_ROLE``,
section Spare cells of the specification), and every check reports them apart:

=========================== ===================================================================
Check                       How the spare cells count
=========================== ===================================================================
Tile utilization            in the cell area, so the band is held with them; the figure without
                            them is reported beside it
Hold buffers                in the cell area, never as hold buffers; hold buffers on the spare
                            flops' chain links count as the design's
SLVT share                  as cells of their level, by their own threshold (RVT); the share
                            without them is reported beside it
Cell kinds                  a kind of their own, ``spare``, in ``make tile-cell-kinds`` and
                            ``make shard-cell-kinds``
=========================== ===================================================================

``make layout-checks-test`` writes a small layout with six clusters
(``tests/cases/layout_spare_cases.py``). The spares take its placement over 60%, so it must fail the
band. The same test holds a bad tile under a top of eight copies, which must fail the SLVT share at
the tile and over the whole shard, and reads one cell-kind table of the top without its
``hold_tile`` column, which must fail as unreadable.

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

Results
-------

Figures of the release 1.4 run (``make release`` on a clean checkout of commit e0f7d92, run
``main``), recorded in ``runs/release-1.4.rst``. ``make signoff`` ran the tile's checks and every
check of the ECO top below, with the flat setup and hold slack held to 5 ps. They were judged at
1.125 GHz alone and under release 1.4's bounds, the tile's cell area and the ECO rows included. The
release 1.3 figures are in that release's record.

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
