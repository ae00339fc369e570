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

The picture is drawn from the final DEF of the release 1.1 layout by `make shard-picture-doc`
(`scripts/shard_picture.py`), without wires. Release 1.2 keeps that floorplan. Its routed layout is
in `runs/release-1.2.png`.

## Release 1.2

Release 1.2 is the design at commit a296b1c. It adds the register `LOST_COUNT` at 0x028, which
counts the STATS that the shard declares lost (saturating at 65,535, cleared by a core reset only),
and raises `ID` to 0x41475302 (interface description, Registers; specification, Lost STATS count).
One `make release` on a clean checkout of that commit, with an empty build folder and home folder,
on 8 threads of the machine's 15 cores, built every level to GDS, the ECO included, gave SIGNOFF
PASS with the release bars for `ags_tile` and for the release 1.2 top (`ags_shard-eco`), with
goals, record and the frozen table judged, passed every check of the project's own, and built the
hand-off views in 105 minutes (`runs/release-1.2.rst`). `signoff/pending` was empty.

Release 1.1 was signed off, so release 1.2 changed its routed top by an ECO. At commit a296b1c,
`rtl/`, `tb/`, the cases in `tests/cases`, the constraints and the flow scripts are those of
release 1.1, and make rebuilds the release 1.1 tile and top from them. The RTL and testbench
changes are the patches `eco/rtl.patch` and `eco/tb.patch`, which make applies to a copy in
`build/eco/src`. `flow/eco/lost_count.tcl` adds the 16 counter flops on existing leaves of the core
clock, stitches them into the top's first chain, decodes word 10 and the ID beside the AXI
registers, repairs only the new paths and reroutes only the nets that it touched. The ECO top is
signed off by `signoff/ags_shard_eco.toml`, which holds the same locked limits and a `[frozen]`
table against the release 1.1 top. The tile, its views and its sign-off are release 1.1's.

Release 1.2 rebuilds from its own commit, not from the head. Clone the repository afresh, check out
a296b1c and run `make release` there. It builds the tile and the release 1.1 top, patches the copy,
runs the ECO, signs off the tile and the ECO top, runs the project's own checks and writes the
hand-off views of the ECO top. At that commit the ECO's steps also run one at a time:

| Target at a296b1c | What it does |
| --- | --- |
| `make eco` | the tile, the release 1.1 top, the patched RTL's synthesis and the ECO, with its final report, GDS and views, in `build/eco/RUN` |
| `make eco-src`, `make eco-synth` | the patched copy of RTL and testbench, and its synthesis |
| `make eco-layout`, `make eco-final`, `make eco-views` | the ECO on the routed top, its final report and GDS, its netlist and SPEF |
| `make eco-image-final`, `make eco-image-region` | pictures of the ECO top and of the ECO's region |
| `make eco-signoff` | the ECO top's sign-off by `signoff/ags_shard_eco.toml` |
| `make -k eco-checks` | `eco-flat`, `eco-layout-checks`, `eco-scan-shift`, `eco-scan-compare` and `eco-reset-xcheck` on the ECO top |
| `make eco-counter`, `make eco-counter-test` | the counter's bench to saturation on the patched copy, and its test |
| `make eco-bench-mutants`, `make eco-bench-mutants-test` | hand-made mutants of the new logic through every bench run, and their test |

Since commit 8ea8068, `rtl/` and `tb/` hold release 1.2's RTL and testbench, byte for byte what the
patches make of release 1.1's sources, and the head's targets build, sign off and test both levels
from them. The patches, the ECO scripts, the ECO top's sign-off configuration and the `eco` targets are
no longer at the head. The counter's bench and the mutants of its logic run on `rtl/` as
`make lost-count-bench` and `make lost-count-mutants`.

| Release | Design commit | Run record | Change | Tile power | Shard power |
| --- | --- | --- | --- | --- | --- |
| 1.2 | a296b1c | `runs/release-1.2.rst` | `LOST_COUNT`, ID 0x41475302, by ECO | 10.11 mW | 165.3 mW |
| 1.1 | 1ea15f3 | `runs/release-1.1.rst` | clock gating, port budgets, repair | 10.11 mW | 165.3 mW |
| 1.0 | 4dd5e9f | `runs/release-1.0.rst` | first release | 14.56 mW | 204.4 mW |

Each release rebuilds from its commit: check it out in a clean clone and run `make release`.

### Targets and results of release 1.2

Every figure comes from the release 1.2 run on commit a296b1c (`runs/release-1.2.rst`), beside
release 1.1's from its release run.

| Target | Bound | Release 1.2 | Release 1.1 |
| --- | --- | --- | --- |
| Sign-off of the ECO top | SIGNOFF PASS with `--release` | PASS, 31 passed | (top: PASS, 30 passed) |
| Frozen: cells added, removed, resized, moved | no release 1.1 cell moved or removed | 174, 0, 0, 0; 241 nets rerouted | - |
| Pins and outline | unchanged | equal LEF abstracts (675.984 x 225.416 um, 1,125 pins) | - |
| Top setup at SS, hold at FF | +5 ps or more | +47.4 ps, +6.7 ps | +47.4 ps, +6.7 ps |
| Flat setup at SS, hold at FF | +5 ps or more in both modes | +24.0 ps (shift +217.3), +8.1 ps both | +24.0 (+219.3), +8.1 ps |
| Skew across the hierarchy, SS and FF | within 2 ps of release 1.1 | 32.5, 30.9 ps | 32.5, 30.9 ps |
| Latest sink, core_clk and axi_clk | within 2 ps of release 1.1 | 398.8, 386.0 ps | 398.8, 385.9 ps |
| Scan shift | every chain, new flops included | 10 chains; the top's 5,204 and 5,187 flops | 5,188 and 5,187 |
| Shard power, workload at TT | within 0.5 mW of release 1.1 | 165.32 mW (estimate) | 165.29 mW |
| Top SLVT share | at most 6.5% | 6.44% | 6.47% |
| Top cell area | none | 7,277.0 um2 | 7,256.6 um2 |
| Top coverage, lines and branches | 90% | 99.72%, 99.50% | 99.72%, 99.33% |
| Top mutants | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20; 12 of 12 hand-made in the new logic | 28/30, 15/20 |

## Targets and results of release 1.1

The tile and the layout of the top below the ECO are release 1.1's. Every figure below comes from
the release run on commit 1ea15f3 (`runs/release-1.1.rst`), named release in the run column, with
release 1.0's figure beside it. Release 1.2 changes only the top's figures in the table above.
`tile-cells` is `runs/tile-cells.rst` and `gating` is `runs/tile-clock-gating.rst`. Timing of the top rests on the
SRAM's typical-only view (derated by 10% either way, and its inputs repaired for 7 ps more hold),
so its SRAM paths and its power are estimates.

| Target | Specification | Release 1.1 | Release 1.0 | Run |
| --- | --- | --- | --- | --- |
| Block time | at most 2,048 cycles | 2,048 | 2,048 | bench run `workload`, release |
| Tile size | about 26,000 cells, ceiling 52,000 | 25,551 at synthesis | 24,993 | release |
| Top size, own logic | about 31,000 (specification, Floorplan), ceiling 32,000 (48,000 allowed) | 31,261 logic cells at synthesis; 44,737 placed | 31,133; 45,625 | release |
| Cells, every level | about 224,000 | 235,653 | 231,061 | release |
| Tile die | at most 8,250 um2 | 8,103.2 um2 (72.144 x 112.32 um) | same | release |
| Top die | at most 154,500 um2 | 152,378 um2 (675.984 x 225.416 um) | same | release |
| Top aspect, width over height | 2.7 to 3.3 | 3.00 | 3.00 | release |
| Tile utilization | 58%, held to 57% to 60% at placement | 59.6% placed, 63.0% routed | 59.0%, 64.6% | release |
| Tile cell area after routing | at most 4,850 um2 (release 1.1) | 4,848.1 um2 | 4,972.1 um2 | release; `tile-cells` |
| Channels between tiles | at most 10 um, no cells | 9.84 um, no cells | same | release |
| Tile setup at SS, 889 ps, 5% OCV, 27 ps | +5 ps or more (release 1.1) | +28.9 ps | +1.3 ps | release |
| Tile hold at FF, 8 ps | +5 ps or more (release 1.1) | +7.1 ps | +0.7 ps | release |
| Top setup at SS | +5 ps or more (release 1.1) | +47.4 ps, TNS 0 | +37.0 ps | release |
| Top hold at FF | +5 ps or more (release 1.1) | +6.7 ps (at a ring FIFO register; SRAM inputs not among the ten worst) | +4.4 ps | release |
| Flat setup at SS, hold at FF | +5 ps or more (release 1.1) | +24.0 ps and +8.1 ps (shift mode +219.3 and +8.1 ps) | +16.0, +8.1 ps | release |
| Skew across the hierarchy | within 100 ps, neighbouring tiles 25 ps | 32.5 ps at SS, 30.9 ps at FF; neighbours at most 12.3 ps | 57.0, 36.4, 19.1 ps | release |
| Insertion across the hierarchy | at most 595 ps, 714 ps divided | 398.8 ps, 385.9 ps divided (latest sink, SS) | 421.4, 391.9 ps | release |
| Clock-pin slew at TT | at most 60 ps | tile 25.1 ps, top 28.0 ps | 31.9, 29.1 ps | release |
| Hold buffers | under 8% of tile cell area | 2.96% | 6.57% | release |
| SLVT share | at most 32% of cells | tile 8.0%, top 6.5%, whole shard 7.8% | 13.8%, 5.5%, 12.5% | release |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.60%, top 0.82% (estimate) | 0.51%, 1.05% | release |
| Power, workload at TT | at most 200.0 mW (release 1.1) | 165.3 mW, each tile 10.11 mW (estimate) | 204.4, 14.56 mW | release; `gating` |
| Pass-through latency | at most 11, equal for every bit | 10 flops on all 264 bits (netlists) | same | release |
| Scan chains | one per tile, two at the top, each shifts | 8 x 6,616, 5,188 and 5,187 flops, all pass | same | release |
| Port budgets, uncertainty, derates | as locked | pass at both levels | pass | release |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.72% and 99.33% | 100/100, 99.72/99.33% | release |
| Mutants | 85% of 30, 70% of 20 in control | tile 27 of 30, 20 of 20; top 28 of 30, 15 of 20 | 27/30, 19/20; 28/30, 16/20 | release |
| DRC, LVS | no class of error beyond a stock block's | 0 at both levels | 0 | release |

Release 1.1 also asks that the hold-buffer share, the SLVT share, the skew and the insertion be
no worse than release 1.0's. All are better but the top's SLVT share (see What is open).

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
- The top's SLVT share is 6.44% of its cells, against 5.5% in release 1.0. The ECO added no SLVT
  cell, and the share is release 1.1's, which rose from release 1.0 with 264 more SLVT cells in the
  STATS merge, whose pipeline the clock gating now gates, and 92 more in the ring receiver. The
  whole shard's share is 7.8% against a limit of 32%. Barring SLVT cells from the top's repair gave
  495 SLVT cells (about 1.1%) with +28.0 ps of setup in the flow, but that needs a new layout of the
  top, which the ECO is meant to avoid. It is the change for the next full layout.
- The SRAM has a typical view only, derated by 10% either way, so the top's SRAM paths, its power
  and its static drop are estimates. The top's repair gives the SRAM inputs 7 ps more hold to
  cover that view (timing constraints, section Margins).
- No top-level run has a lost STATS during an AXI reset. By the RTL, `LOST_COUNT` counts it while
  `ERROR` does not record it, and the testbench does not test that case.
- The event that `LOST_COUNT` counts reaches the counter over about 70 um from the event register,
  with 231 ps of slew at SS against 320 ps. The ECO repaired timing only, and the net has
  +66 ps of setup.
- Mutant survivors that no test at the ports can see are listed in `doc/verification.rst`.
- The top's static drop is fed where the die's straps above M9 are assumed to land, every 50 um
  (specification, Floorplan); the die's real grid must match or better that.
- The hand-off SDC's output delays are pessimistic by the reconvergence credit that a number
  cannot carry, up to 38 ps at the top.
- The ring length of 28 shards (specification, Ring length) rests on bench runs of one shard; no
  run measures a ring of several.

## Running it

`make ci` is the test command. It runs the reference model's tests; the testbench, coverage and
mutants through the sign-off command at both levels; the tile's flow through global placement with
its constraint, supply, floorplan and equivalence checks and a scan shift; the top's synthesis;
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
| `make -k layout-checks` | tile utilization, channels, hold-buffer share, SLVT share, pass-through latency |
| `make scan-shift-tile`, `make scan-shift-shard` | four-state shift through every scan chain of the routed netlists |
| `make reset-xcheck` | four-state simulation: no control output unknown after the resets |
| `make shard-ir-estimate` | the layout tool's drop analysis of the top at the sign-off feed points, for comparing grids |
| `make model`, `make model-test` | Murphi models of the ring and the sequencer (outside CI, about 14 minutes); reference model tests |

Each flow target takes `RUN=name` (and the top's `TILE_RUN=name`); each check takes `TILE_RUN` and
`SHARD_RUN`. The checks' own tests on bad inputs are `make flat-test`, `make layout-checks-test`,
`make scan-shift-test`, `make scan-compare-test`, `make handoff-test`, `make handoff-pins-test`,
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
