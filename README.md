# YUCCA-AGS

YUCCA-AGS is one all-gather similarity shard of a contrastive training accelerator. It holds 32
local embedding rows of 256 BF16 values, receives 16-row blocks of remote embeddings over a
credit-based ring link, forwards each block cut-through to the next chip, and scores every local
row against every remote row. For each local row it keeps a base-2 log-sum-exp and the
positive-pair score; for each remote row it merges its share of the column statistics into the
partials that travel behind the block. It is hardened in ASAP7 at 1.125 GHz (889 ps) as eight
copies of one logic-only tile, `ags_tile`, under the top level `ags_shard`, which holds eight
`fakeram_256x128` SRAMs.

![Shard floorplan: tiles, channels, SRAMs and the strip's units](doc/shard-floorplan.png)

The picture is drawn from the final DEF of the release 1.3 layout by `make shard-picture-doc`
(`scripts/shard_picture.py`), without wires. The spare cells of both levels are shown in
`runs/release-1.3-tile-spares.png` and `runs/release-1.3-top-spares.png`.

## Release 1.3

Release 1.3 is the design at commit c5fd9e5. It is a new layout of both levels with the function
of release 1.2 and clusters of spare cells for later metal-only fixes:

- `rtl/` and `tb/` hold release 1.2's function (`LOST_COUNT` at 0x028, `ID` 0x41475302), byte for
  byte what release 1.2's patches made of release 1.1's sources. The testbench equals the locked one.
- Both levels hold clusters of 14 spare cells (two NAND2, NOR2 and INV, one AOI21, OAI21, XOR2 and
  BUF, two scan flops, a TIELO and a TIEHI), 15 in the tile and 142 at the top, so that every
  standard cell lies within 25 um of a full cluster (specification, Spare cells). `make
  spare-report` lists them and judges their connections and reach.
- The top's repair takes no SLVT cell, and the tile's clock tree may spend 25 ps of skew (design
  review, S5).
- The top's signal pins are placed from the release 1.2 pin table, and `make handoff` holds both
  abstracts to the release 1.2 pin tables in `signoff/pins/`. After the top's tree, the buffers of
  early tile clock pins are resized to balance the eight pins (design review, S6 and S7).
- Pins and outline are release 1.2's, but the clock reaches the top's registers about 34 ps earlier
  at SS (350.9 ps on average), so a die balanced to release 1.2 must balance its tree again
  (integration guide, Figures).

One `make release` on a clean checkout of that commit, with an empty build folder and home folder,
on 14 threads of the machine's 15 cores, built both levels to GDS, gave SIGNOFF PASS with the
release bars for `ags_tile` and `ags_shard`, with goals and record judged, passed every check of the
project's own, and built the hand-off views in 93 minutes (`runs/release-1.3.rst`).
`signoff/pending` is empty.

| Release | Design commit | Run record | Change | Tile power | Shard power |
| --- | --- | --- | --- | --- | --- |
| 1.3 | c5fd9e5 | `runs/release-1.3.rst` | new layout of both levels, spare cells, top repair without SLVT | 9.67 mW | 162.7 mW |
| 1.2 | a296b1c | `runs/release-1.2.rst` | `LOST_COUNT`, ID 0x41475302, by ECO | 10.11 mW | 165.3 mW |
| 1.1 | 1ea15f3 | `runs/release-1.1.rst` | clock gating, port budgets, repair | 10.11 mW | 165.3 mW |
| 1.0 | 4dd5e9f | `runs/release-1.0.rst` | first release | 14.56 mW | 204.4 mW |

Each release rebuilds from its commit: check it out in a clean clone and run `make release`.
Release 1.2 changed the routed release 1.1 top by an ECO. At its commit, `rtl/` and `tb/` are
release 1.1's, the RTL and testbench changes are patches in `eco/`, and its `make release` builds the
tile and the release 1.1 top, applies the patches to a copy, runs the ECO script
`flow/eco/lost_count.tcl` and signs off the ECO top with `signoff/ags_shard_eco.toml`. Its ECO
steps also run alone at that commit (`make eco`, `make eco-signoff`, `make -k eco-checks`, `make
eco-counter`). None of these are at the head.

### Targets and results of release 1.3

Every figure comes from the release run on commit c5fd9e5, with release 1.2's beside it (whose
tile is release 1.1's). Timing of the top rests on the SRAM's typical-only view (derated by 10%
either way, and its inputs repaired for 7 ps more hold), so its SRAM paths, its power and its drop
are estimates. `tile-cells` is `runs/tile-cells.rst`.

| Target | Bound | Release 1.3 | Release 1.2 |
| --- | --- | --- | --- |
| Sign-off, both levels | SIGNOFF PASS with the release bars, goals and record | PASS (tile 27, top 29 passed) | PASS |
| Pins and outline | equal to release 1.2's | both abstracts equal the pin tables | - |
| Spare clusters | every standard cell within 25 um of a full cluster | tile 24.03 um (15 clusters), top 24.33 um (142) | none |
| Block time | at most 2,048 cycles | 2,048 | 2,048 |
| Tile size | about 26,000 cells, ceiling 52,000 | 25,551 at synthesis | same |
| Top size, own logic | about 31,000, ceiling 32,000 (48,000 allowed) | 31,195 logic cells at synthesis; 48,146 placed | 31,195; 44,911 |
| Cells, every level, synthesized | about 224,000 | 235,557 | 235,557 |
| Tile die, top die, aspect | at most 8,250 and 154,500 um2, 2.7 to 3.3 | 8,103.2 and 152,378 um2, 3.00 | same |
| Tile utilization, spares counted | 57% to 60% at placement | 59.94% placed, 62.97% routed | 59.6%, 63.0% |
| Tile cell area without the clusters | at most 4,850 um2 | 4,823.3 um2 | 4,848.1 um2 |
| Channels between tiles | at most 10 um, no cells | 9.84 um, no cells | same |
| Tile setup at SS, hold at FF | +5 ps or more | +26.4 ps, +6.9 ps | +28.9, +7.1 ps |
| Top setup at SS, hold at FF | +5 ps or more | +30.9 ps, +6.0 ps | +47.4, +6.7 ps |
| Flat setup at SS, hold at FF, both modes | +5 ps or more | +21.6 ps (shift +264.1), +8.1 ps | +24.0 (+217.3), +8.1 ps |
| Skew across the hierarchy, SS and FF | at most 37.5 and 35.9 ps | 31.8, 24.5 ps | 32.5, 30.9 ps |
| Latest sink, core_clk and axi_clk | at most 403.8 and 391.0 ps | 363.4, 349.5 ps | 398.8, 386.0 ps |
| Neighbouring tiles | at most 25 ps | 16.8 ps at SS, 13.5 ps at FF | 12.3, 11.9 ps |
| Clock-pin slew at TT | at most 60 ps | tile 29.8 ps, top 27.8 ps | 25.1, 29.8 ps |
| Hold buffers | at most 3.5% of tile cell area | 3.33% | 2.96% |
| SLVT share, spares left out | top 5.5%, tile and shard no higher than release 1.2 | top 0.55%, tile 7.92%, shard 6.72% | 6.44%, 8.03%, 7.78% |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.67%, top 0.98% | 0.60%, 0.82% |
| Power, workload at TT | at most 166.9 mW, tile 10.21 mW | 162.69 mW, tile 9.67 mW | 165.32, 10.11 mW |
| Pass-through latency | at most 11, equal for every bit | 10 flops on all 264 bits | same |
| Scan chains | one per tile, two at the top, each shifts | 8 x 6,646, 5,338 and 5,337 flops, spare flops included, all pass | 8 x 6,616, 5,204, 5,187 |
| Coverage | 90% of lines and branches | tile 100%, 100%; top 99.72%, 99.50% | same |
| Mutants | 85% of 30, 70% of 20 in control | tile 27 of 30, 20 of 20; top 28 of 30, 16 of 20 | same |
| DRC, LVS | no class of error beyond a stock block's | 0 at both levels | 0 |

## Hand-off

`make handoff` (after `make signoff`, or as part of `make release`) writes every view of both
levels to `build/handoff/main`, with a manifest of each file's size, MD5 sum, run and commit. No
view is committed. The integration guide, `doc/integration.rst`, tells how to place the shard and
use them.

| Level | Views |
| --- | --- |
| `ags_shard` | LEF abstract, GDS (with the tiles), routed netlist, Liberty at SS, TT and FF, SPEF at SS, TT and FF, SDC of the functional and the shift mode |
| `ags_tile` | LEF abstract, GDS, routed netlist, Liberty at SS, TT and FF, SPEF at SS, TT and FF, SDC of both modes |

Each timing view is written in a session with one corner loaded, from constraints without a
driving cell on the clock. Each hand-off SDC stands alone: its port delays are numbers that hold
the reference clock arrival, and `make handoff` reads each one back on its netlist and Liberty and
holds its port timing to the project's constraints.

## What is open

- Nothing fails, and `signoff/pending` is empty.
- No metal-only ECO has been run on the spare cells yet. The steps in the specification (section
  Spare cells) and the inventory's `--used` and `--nearest` options are tested on small cases only.
- The tile's placed utilization is 59.94%, 0.06 points under the band's edge, and its cell area
  without clusters is 26.7 um2 under its bound. A netlist that needs more repair may cross either.
- The tile's clock tree moves by 10 ps or more with small changes of placement. The skew limit of
  25 ps absorbs that here (design review, S5), but a new layout should check the latest sink again.
- The top holds 891 more hold buffers than release 1.2 (`runs/release-1.3.rst`), whose cause was
  not analysed.
- The SRAM has a typical view only, derated by 10% either way, so the top's SRAM paths, its power
  and its static drop are estimates. The top's repair gives the SRAM inputs 7 ps more hold to
  cover that view (timing constraints, section Margins).
- No top-level run has a lost STATS during an AXI reset. By the RTL, `LOST_COUNT` counts it while
  `ERROR` does not record it, and the testbench does not test that case. The testbench allows a
  `LOST_COUNT` read to be one core cycle early or late.
- Mutant survivors that no test at the ports can see are listed in `doc/verification.rst`.
- The top's static drop is fed where the die's straps above M9 are assumed to land, every 50 um
  (specification, Floorplan); the die's real grid must match or better that.
- The hand-off SDC's output delays are pessimistic by the reconvergence credit that a number
  cannot carry, up to 38 ps at the top in release 1.1.
- The ring length of 28 shards (specification, Ring length) rests on bench runs of one shard; no
  run measures a ring of several.

## Running it

`make ci` is the test command. It runs the reference model's tests; the testbench, coverage and
mutants through the sign-off command at both levels; the tile's flow through global placement with
its spare cells, its constraint, supply, floorplan and equivalence checks, a scan shift and the spare
inventory; the top's synthesis;
the early sign-off of both levels; the bench of the `LOST_COUNT` counter to saturation; the
four-state start; and the tests of the project's own checks on bad inputs. `.ci/run` installs the
Python packages and calls it.

| Command | What it does |
| --- | --- |
| `make ci` | the checks above, about 20 minutes on 12 threads |
| `make signoff` | both levels from a clean checkout to GDS and views, the sign-off of each against `runs/signoff.csv`, and the checks below on both (`make -k signoff-checks`); `SIGNOFF_RECORD=1` renews the record, `SIGNOFF_RELEASE=1` adds the release bars |
| `make release` | `make signoff` with the release bars, then `make handoff` |
| `make handoff` | every hand-off view of both levels, with SDC that stand alone and a manifest, in `build/handoff/RUN`, once both abstracts equal the release 1.2 pin tables |
| `make lost-count-bench`, `make lost-count-bench-test` | the `LOST_COUNT` counter's bench to saturation, and its test on copies without saturation and without reset |
| `make lost-count-mutants`, `make lost-count-mutants-test` | hand-made mutants of the `LOST_COUNT` logic through every bench run (outside CI, about 5 minutes on 4 threads), and their test |
| `make tile-final`, `make tile-views`, `make tile-signoff` | the tile to GDS, its views, its sign-off |
| `make shard-final`, `make shard-views`, `make shard-signoff` | the top to GDS, its netlist and SPEF, its sign-off |
| `make shard-cell-kinds`, `make tile-cell-kinds` | each level's cells by kind at each stage of a run |
| `make tile-chain-ports` | slack of the tile's chain ports at each corner, and the hold cells behind its chain inputs |
| `make clock-gating` | share of the tile's flops behind a clock gate, each gate's enable rate and flop power, from a sign-off power run |
| `make ring-hop` | ring-port latencies of one shard from two bench runs (about 20 minutes to build) |
| `make flat` | flat timing at SS and FF, and clock skew and insertion across the hierarchy |
| `make -k layout-checks` | tile utilization, the tile's cell area without spares, channels, hold-buffer share, SLVT share, pass-through latency |
| `make scan-shift-tile`, `make scan-shift-shard` | four-state shift through every scan chain of the routed netlists |
| `make scan-compare-tile`, `make scan-compare-shard` | every register of the synthesized netlist and every spare flop on a chain, nothing else off the chains but the reset synchronizers |
| `make -k spare-report`, `make spare-images` | the spare inventory of both levels (clusters, cells, area share, reach, connections; `SPARE_USED` and `SPARE_OPTIONS` for an ECO), and pictures of both levels with the spares highlighted |
| `make reset-xcheck` | four-state simulation: no control output unknown after the resets |
| `make shard-ir-estimate` | the layout tool's drop analysis of the top at the sign-off feed points, for comparing grids |
| `make model`, `make model-test` | Murphi models of the ring and the sequencer (outside CI, about 14 minutes); reference model tests |

Each flow target takes `RUN=name` (and the top's `TILE_RUN=name`); each check takes `TILE_RUN` and
`SHARD_RUN`. The checks' own tests on bad inputs are `make flat-test`, `make layout-checks-test`,
`make scan-shift-test`, `make scan-compare-test`, `make spare-report-test`, `make handoff-test`,
`make handoff-pins-test`,
`make clock-gating-test` and `make reset-xcheck-selftest`. Build outputs go to `build/`, which may
be a link to a cache folder.

## Tools

- The sign-off command `signoff` judges every level (`signoff/ags_shard.toml`,
  `signoff/ags_tile.toml`); only SIGNOFF PASS is signed off. Misses stand in `signoff/pending`.
- The implementation tools for synthesis, place and route, simulation and equivalence are named,
  with their versions and the steps they run, in `tools/README.rst`.
- OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys and KLayout (with its
  Python module), as installed on the machine.
- Python 3 with pytest and numpy for the reference model; rumur for the Murphi models.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | the specification: schedule, arithmetic bit for bit, tile interface, clocks, floorplan and sizes |
| `doc/interface.rst` | ports, registers, resets, ring link and ordering rules |
| `doc/integration.rst` | placing the shard on the die: outline, supply, clock, resets, ring rules, budgets, scan, views |
| `doc/timing.rst` | constraints by mode and the derivation of every port budget |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/models.rst` | the Murphi models, what they check and leave out |
| `doc/verification.rst` | the testbench runs and what each covers |
| `doc/checks.rst` | the project's checks beyond sign-off: flat timing, layout targets, scan shift |
| `runs/` | one record for each run that decided something, and the table of runs |
