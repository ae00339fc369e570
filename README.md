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
(`scripts/shard_picture.py`), without wires. Release 1.4 changes only wires, so the picture holds
for it too. The spare cells of both levels are shown in `runs/release-1.3-tile-spares.png` and
`runs/release-1.3-top-spares.png`, and the spares that release 1.4 used in `runs/release-1.4-eco.png`.

## Release 1.4

Release 1.4 is the design at commit e0f7d92. It lets software clear `LOST_COUNT` between
training epochs by a write, without a core reset, and changes `ID` to 0x41475303. The change is a
metal-only ECO on release 1.3's routed top, made from the spare cells that release 1.3 placed:

- A write to `LOST_COUNT` (0x028) with `WSTRB` bit 0 set clears the count on the core edge after
  the AXI edge that takes it (interface description, Registers). The clear is rebuilt from the AXI
  registers that hold the write's address and strobe and from the rise of the write response flag,
  through one spare flop on the core clock (specification, Clearing the lost count).
- `rtl/`, `tb/` and the flow scripts are release 1.3's, so `make` rebuilds the release 1.3 top. The
  RTL and testbench changes are `eco/rtl.patch` and `eco/tb.patch`, which `make eco-src` applies to
  a copy. The ECO is the scripted stage `flow/eco/lost_count_clear.tcl` on the routed release 1.3
  top, and the ECO top is signed off with `signoff/ags_shard_eco.toml`, whose `[frozen]` table holds
  it to release 1.3's cells, pins, outline, clock tree and supply straps.
- The ECO uses 17 spare cells of three clusters, listed with their functions in
  `eco/used_spares.csv`, and routes 39 nets again. No cell is added, removed, moved or resized, and
  only the masks of M1 to M7 and V1 to V6 change (`make mask-list`).
- The tile is release 1.3's. Its final DEF and GDS, and those of the release 1.3 top that the run
  rebuilds, equal release 1.3's by checksum (`make eco-base-sums`).

One `make release` on a clean checkout of that commit, with an empty build folder and home folder,
on 14 threads of the machine's 15 cores, built the tile and the release 1.3 top, applied the
patches, ran the ECO, gave SIGNOFF PASS with the release bars for `ags_tile` and the ECO top
`ags_shard-eco`, with goals, record and the frozen table judged, passed every check of the
project's own and the mask list, and built the hand-off views in 92 minutes
(`runs/release-1.4.rst`). `signoff/pending` is empty.

| Release | Design commit | Run record | Change | Tile power | Shard power |
| --- | --- | --- | --- | --- | --- |
| 1.4 | e0f7d92 | `runs/release-1.4.rst` | `LOST_COUNT` cleared by a write, ID 0x41475303, by a metal-only ECO from spare cells | 9.67 mW | 162.7 mW |
| 1.3 | c5fd9e5 | `runs/release-1.3.rst` | new layout of both levels, spare cells, top repair without SLVT | 9.67 mW | 162.7 mW |
| 1.2 | a296b1c | `runs/release-1.2.rst` | `LOST_COUNT`, ID 0x41475302, by ECO | 10.11 mW | 165.3 mW |
| 1.1 | 1ea15f3 | `runs/release-1.1.rst` | clock gating, port budgets, repair | 10.11 mW | 165.3 mW |
| 1.0 | 4dd5e9f | `runs/release-1.0.rst` | first release | 14.56 mW | 204.4 mW |

Each release rebuilds from its commit: check it out in a clean clone and run `make release`.
Release 1.3 rebuilds from c5fd9e5, where `make release` lays out the tile and the top from `rtl/`
and signs off both as `ags_tile` and `ags_shard`. Release 1.2 was an ECO on the routed release 1.1
top, with its own patches, ECO script and configuration at a296b1c, none of which are at the head.

Release 1.4 rebuilds from e0f7d92 alone. Its patches, ECO stage, used-spare list, layout checksums,
mask list and the ECO top's sign-off configuration left the head when the clear moved into `rtl/`.
In a clean clone with an empty build folder, run `git checkout e0f7d92 && make release`. That
builds the tile and the release 1.3 top from `rtl/`, applies the patches in `eco/` to a copy, runs
the ECO on the routed top, signs off the tile and the ECO top, runs the checks of both and hands
off the ECO top with its mask list (92 minutes on 14 threads, `runs/release-1.4.rst`).

### Targets and results of release 1.4

Every figure comes from the release run on commit e0f7d92, with release 1.3's beside it.
Timing of the top rests on the SRAM's typical-only view, so its SRAM paths, its power and its drop
are estimates.

| Target | Bound | Release 1.4 | Release 1.3 |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars, goals, record and, at the top, the frozen table | PASS (tile 28, ECO top 31 passed) | PASS (27, 29) |
| Cells at the top | 0 added, removed, moved or resized | 0, 0, 0, 0; 39 nets routed again | - |
| Masks | metal and via layers from M1 and V1 up only | M1 to M7 and V1 to V6 | - |
| Tile | unchanged | final DEF and GDS equal release 1.3's by checksum | - |
| Top setup at SS, hold at FF | +5 ps or more | +30.9 ps, +6.0 ps | +30.9, +6.0 ps |
| Flat setup at SS, hold at FF, both modes | +5 ps or more | +21.6 ps (shift +265.9), +8.1 ps | +21.6 (+264.1), +8.1 ps |
| New paths (clear, `b_pending` to the spare flop, ID) | slack listed | setup +115.9, +653.2, +248.0 ps; hold +79.7, +38.9, +56.7 ps | - |
| Skew, SS and FF | within 0.5 ps of release 1.3 | 31.8, 24.5 ps | 31.8, 24.5 ps |
| Latest sink, core and AXI clock | within 0.5 ps of release 1.3 | 363.4, 349.6 ps | 363.4, 349.5 ps |
| Pins and outline | equal to the release 1.2 pin tables | equal | equal |
| Power, workload at TT | at most 163.2 mW | 162.69 mW, tile 9.67 mW | 162.69, 9.67 mW |
| Spares after the ECO | used connected, the rest tied, reach reported | 17 used, 1,971 tied; 98.13% within 25 um, largest 37.48 um | 100%, 24.33 um |
| Function | the clear's cases on the patched RTL and the routed netlist; mutants of the clear and the ID caught | bench 12 of 12 runs, 5 of 5 on the routed netlist; 23 of 23 own mutants (`make eco-mutants`, run outside the release) | - |
| Coverage, mutants | at least release 1.3's | 99.72%, 99.50%; 28 of 30, 16 of 20 | same |
| Static IR drop, top | at most 2.0% | 0.65% VDD, 0.98% VSS | same |
| Top SLVT share, spares left out | at most 5.5% | 0.55% | 0.55% |
| Scan chains | release 1.3's lengths | 8 x 6,646, 5,338 and 5,337, the used spare flop on chain 8 | same |
| Block time, DRC, LVS | 2,048 cycles, no class beyond a stock block's | 2,048, 0, 0 | same |

The tile's figures (utilization 59.94% placed, cell area without clusters 4,823.3 um2, hold buffers
3.33%, setup +26.4 ps and hold +6.9 ps) are release 1.3's, since the tile is the same layout.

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
- After the ECO three clusters near the AXI registers and the count are no longer full. 98.13% of
  the top's standard cells lie within 25 um of a full cluster, and the farthest lies 37.5 um from
  one (`make spare-report-eco`). A later ECO in that corner finds fewer spares at hand, and only a
  new base layout restores the reach.
- The ECO stage finds the read of word 0 by the names that synthesis gave its nets in release 1.3
  (`u_axi_regs._0483_` and `_0501_`) and checks their drivers. The base top rebuilds byte for byte,
  but a base synthesized again would need that net found anew.
- The slowest input of the new logic sees 234.7 ps of slew at SS (limit 320 ps), where a minimum
  inverter behind a held address flop drives about 15 um to a spare NAND2.
- The gate-level runs of the clear never count above 255, so a top byte that the ECO missed would
  be caught by equivalence alone. Saturation and counts above 255 are tested on the count's module
  alone (`make eco-counter`). No case takes a clearing write on the very edge where an AXI reset
  acts, and the clear cases of `core_reset` pass on release 1.3's RTL too, because the reset zeroes
  the count anyway.
- The older reads of `LOST_COUNT` in traffic may still match the model one core cycle early or
  late, because the interface fixes no exact latency for them. Every new check of the clear is
  exact (verification plan, release 1.4).
- The mask list fails a base layer whose shape count changes even where the shapes cover the same
  area, and compares renamed labels only inside cells that both files hold.
- The tile's placed utilization is 59.94%, 0.06 points under the band's edge, and its cell area
  without clusters is 26.7 um2 under its bound. A netlist that needs more repair may cross either.
- The tile's clock tree moves by 10 ps or more with small changes of placement. The skew limit of
  25 ps absorbs that (design review, S5), but a new layout should check the latest sink again.
- The top holds 891 more hold buffers than release 1.2 (`runs/release-1.3.rst`), whose cause was
  not analysed.
- The SRAM has a typical view only, derated by 10% either way, so the top's SRAM paths, its power
  and its static drop are estimates. The top's repair gives the SRAM inputs 7 ps more hold to
  cover that view (timing constraints, section Margins).
- No top-level run has a lost STATS during an AXI reset. By the RTL, `LOST_COUNT` counts it while
  `ERROR` does not record it, and the testbench does not test that case.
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
clear's counter bench and the mutant script's test; the four-state start; and the tests of the
project's own checks on bad inputs. `.ci/run` installs the Python packages and calls it.

| Command | What it does |
| --- | --- |
| `make ci` | the checks above, about 20 minutes on 12 threads |
| `make signoff` | the tile and the release 1.3 top from a clean checkout to GDS and views, the release 1.4 ECO on that top, the sign-off of the tile and the ECO top against `runs/signoff.csv`, and the tile's and the ECO top's own checks (`make -k signoff-checks`); `SIGNOFF_RECORD=1` renews the record, `SIGNOFF_RELEASE=1` adds the release bars |
| `make release` | `make signoff` with the release bars, then `make handoff` |
| `make handoff` | every hand-off view of both levels, with SDC that stand alone and a manifest, in `build/handoff/RUN`, once both abstracts equal the release 1.2 pin tables |
| `make clear-counter`, `make clear-mutants` | the bench of the `LOST_COUNT` clear on its module; 23 hand-made mutants of the clear and the ID (about 2 minutes on 4 threads, outside CI) |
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
`make scan-shift-test`, `make scan-compare-test`, `make spare-report-test`, `make clear-mutants-test`,
`make handoff-test`, `make handoff-pins-test`,
`make clock-gating-test` and `make reset-xcheck-selftest`. Build outputs go to `build/`, which may
be a link to a cache folder.

## Tools

- The sign-off command `signoff` judges every level (`signoff/ags_tile.toml`, the release 1.4 top
  with `signoff/ags_shard_eco.toml`, the release 1.3 top with `signoff/ags_shard.toml`); only
  SIGNOFF PASS is signed off. Misses stand in `signoff/pending`.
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
| `eco/` | release 1.4's RTL and testbench patches, the list of the spares that its ECO used, and the checksums of the release 1.3 layouts |
| `runs/` | one record for each run that decided something, and the table of runs |
