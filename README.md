# YUCCA-AGS

YUCCA-AGS is one all-gather similarity shard of a contrastive training accelerator. It holds 32
local embedding rows of 256 BF16 values, receives 16-row blocks of remote embeddings over a
credit-based ring link, forwards each block cut-through to the next chip, and scores every local
row against every remote row. For each local row it keeps a base-2 log-sum-exp and the
positive-pair score; for each remote row it merges its share of the column statistics into the
partials that travel behind the block. It is hardened in ASAP7 at 1.125 GHz (889 ps) as eight
copies of one logic-only tile, `ags_tile`, under the top level `ags_shard`, which holds eight
`fakeram_256x128` SRAMs.

![Routed shard](runs/shard-signoff.png)

Both levels are signed off. One `make signoff` from a clean checkout built the tile and the top
to GDS and their hand-off views, and gave SIGNOFF PASS for `ags_tile` and for `ags_shard`; the
project's own checks of flat timing, clock skew and insertion across the hierarchy, layout
targets, scan shift and four-state start all pass (`runs/shard-signoff.rst`). In that run the
tile's utilization check stopped on a DEF that make signoff did not yet build; with that fixed,
the checks were run again on the same build and all passed. `signoff/pending` is empty.

## RTL freeze

The RTL is frozen at commit 170d49b ("Cut a matched STATS as soon as a header stands behind its
short payload"), the last change to `rtl/`. The routed layouts and sign-off runs below were built
from it. A later change to `rtl/` needs a reason from a report, a review or a failing test, named
in its commit message.

## Targets and results

Figures come from the run records in `runs/`; each row names the run. Timing of the top rests on
the SRAM's typical-only view (derated by 10% either way), so its SRAM paths are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Block time | at most 2,048 cycles | 2,048 | bench run `workload` |
| Tile size | about 26,000 cells, ceiling 52,000 | 24,993 at synthesis | `tile-signoff-pass` |
| Top size, own logic | about 16,000, ceiling 32,000 planned (48,000 allowed) | 31,133 logic cells at synthesis | `shard-signoff` |
| Cells, every level | about 224,000 | 231,061 | `shard-signoff` |
| Tile setup at SS, 889 ps, 5% OCV, 27 ps | 0 or more | +1.3 ps (sign-off) | `tile-signoff-pass` |
| Tile hold at FF, 8 ps | 0 or more | +0.7 ps (sign-off) | `tile-signoff-pass` |
| Top setup at SS | 0 or more | +36.6 ps, TNS 0 (sign-off) | `shard-signoff` |
| Top hold at FF | 0 or more | +7.8 ps (sign-off) | `shard-signoff` |
| Flat setup at SS, hold at FF | 0 or more | +16.0 ps and +8.0 ps (shift mode +136.2 and +0.7 ps) | `shard-signoff` |
| Skew across the hierarchy | within 100 ps, neighbouring tiles 25 ps | 54.9 ps at SS, 35.6 ps at FF; neighbours at most 18.6 ps | `shard-signoff` |
| Insertion across the hierarchy | at most 595 ps, 714 ps divided | 418.1 ps, 390.7 ps divided (latest sink, SS) | `shard-signoff` |
| Clock-pin slew at TT | at most 60 ps | tile 31.9 ps, top 27.8 ps | `tile-signoff-pass`, `shard-signoff` |
| Tile utilization | 58% | 59.0% placed, 64.6% routed | `tile-signoff-pass` |
| Channels between tiles | at most 10 um, no cells | 9.84 um, no cells | `shard-signoff` |
| Hold buffers | under 8% of tile cell area | 6.57% | `tile-signoff-pass` |
| SLVT share | at most 32% of cells | tile 13.8%, top 7.1%, whole shard 12.5% | `shard-signoff` |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.51%, top 1.05% | `tile-signoff-pass`, `shard-signoff` |
| Pass-through latency | at most 11, equal for every bit | 10 flops on all 264 bits (netlists) | `shard-signoff` |
| Scan chains | one per tile, two at the top, each shifts | 8 x 6,616, 5,188 and 5,187 flops, all pass | `shard-signoff` |
| Port budgets, uncertainty, derates | as locked | pass at both levels | `shard-signoff` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.72% and 99.33% | `shard-signoff` |
| Mutants | 85% of 30, 70% of 20 in control | tile 26 of 30, 19 of 20; top 28 of 30, 16 of 20 | `shard-signoff` |
| DRC, LVS | no class of error beyond a stock block's | 0 at both levels | `shard-signoff` |

## What is open

- Nothing fails. The thinnest margins are the tile's chain inputs (setup +1.3 ps at SS, hold
  +0.7 ps at FF) and the flat hold of the shift mode at one AXI input port (+0.7 ps).
- The SRAM has a typical view only, derated by 10% either way, so the top's SRAM paths are
  estimates.
- Mutant survivors that no test at the ports can see are listed in `doc/verification.rst`.
- The top's static drop is fed where the die's straps above M9 are assumed to land, every 50 um
  (specification, Floorplan); the die's real grid must match or better that.

## Running it

`make ci` is the test command. It runs the reference model's tests; the testbench, coverage and
mutants through the sign-off command at both levels; the tile's flow through global placement with
its constraint, supply, floorplan and equivalence checks and a scan shift; the top's synthesis;
the early sign-off of both levels; and the tests of the project's own checks on bad inputs.
`.ci/run` installs the Python packages and calls it.

| Command | What it does |
| --- | --- |
| `make ci` | the checks above, about 15 minutes on 12 cores |
| `make signoff` | both levels from a clean checkout to GDS and views, the sign-off of each, and the checks below (about two hours on 8 threads) |
| `make tile-final`, `make tile-views`, `make tile-signoff` | the tile to GDS, its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), its sign-off |
| `make shard-final`, `make shard-views`, `make shard-signoff` | the top to GDS, its netlist and SPEF, its sign-off |
| `make handoff` | every hand-off view of both levels, with SDC that stand alone and a manifest, in `build/handoff/RUN` |
| `make flat` | flat timing at SS and FF, and clock skew and insertion across the hierarchy |
| `make -k layout-checks` | tile utilization, channels, hold-buffer share, SLVT share, pass-through latency |
| `make scan-shift-tile`, `make scan-shift-shard` | four-state shift through every scan chain of the routed netlists |
| `make reset-xcheck` | four-state simulation: no control output unknown after the resets |
| `make shard-ir-estimate` | the layout tool's drop analysis of the top at the sign-off feed points, for comparing grids |
| `make model`, `make model-test` | Murphi models of the ring and the sequencer (outside CI, about 14 minutes); reference model tests |

Each flow target takes `RUN=name` (and the top's `TILE_RUN=name`); each check takes `TILE_RUN` and
`SHARD_RUN`. The checks' own tests on bad inputs are `make flat-test`, `make layout-checks-test`,
`make scan-shift-test` and `make reset-xcheck-selftest`. Build outputs go to `build/`, which may be
a link to a cache folder.

## Tools

- The sign-off command `signoff` judges every level (`signoff/ags_shard.toml`,
  `signoff/ags_tile.toml`); only SIGNOFF PASS is signed off. Misses stand in `signoff/pending`.
- The implementation tools for synthesis, place and route, simulation and equivalence are named,
  with their versions and the steps they run, in `tools/README.rst`.
- OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys and KLayout, as
  installed on the machine.
- Python 3 with pytest and numpy for the reference model; rumur for the Murphi models.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | the specification: schedule, arithmetic bit for bit, tile interface, clocks, floorplan |
| `doc/interface.rst` | ports, registers, resets, ring link and ordering rules |
| `doc/timing.rst` | constraints by mode and the derivation of every port budget |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/models.rst` | the Murphi models, what they check and leave out |
| `doc/verification.rst` | the testbench runs and what each covers |
| `doc/checks.rst` | the project's checks beyond sign-off: flat timing, layout targets, scan shift |
| `runs/` | one record for each run that decided something, and the table of runs |
