# YUCCA-AGS

YUCCA-AGS is one all-gather similarity shard of a contrastive training accelerator. It holds 32
local embedding rows of 256 BF16 values, receives 16-row blocks of remote embeddings over a
credit-based ring link, forwards each block cut-through to the next chip, and scores every local
row against every remote row. For each local row it keeps a base-2 log-sum-exp and the
positive-pair score; for each remote row it merges its share of the column statistics into the
partials that travel behind the block. It is hardened in ASAP7 as eight copies of one logic-only
tile, `ags_tile`, under the top level `ags_shard`, which holds eight `fakeram_256x128` SRAMs. One
layout is signed off at two speed grades: the specification's 1.125 GHz (889 ps) and 1.25 GHz
(800 ps).

![Shard floorplan: tiles, channels, SRAMs and the strip's units](doc/shard-floorplan.png)

The picture is drawn from the final DEF of the release 1.5 run by `make shard-picture-doc`
(`scripts/shard_picture.py`), without wires.

## Release 1.5

Release 1.5 is the design at commit d642758. It is one new layout of both levels, one mask set,
that signs off at both speed grades:

| Grade | `core_clk` | `axi_clk` | Ring | Pass-through | Load, statistics | AXI4-Lite | Sign-off configurations |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.125 GHz | 889 ps | 1,778 ps | 445 ps | 355 ps | 400 ps | 800 ps | `ags_tile`, `ags_shard` |
| 1.25 GHz | 800 ps | 1,600 ps | 400 ps | 320 ps | 360 ps | 720 ps | `ags_tile_1250`, `ags_shard_1250` |

The port budgets are the delay outside the shard. Scan shift (10 ns), uncertainty, derates,
corners, pins, outline, latencies and the register map are the same at both grades.

- Release 1.4's function is in `rtl/`: a write to `LOST_COUNT` (0x028) with `WSTRB` bit 0 set
  clears the count, and `ID` reads 0x41475303 (interface description, Registers). `tb/` equals
  the locked testbench, and the clear's runs are runs of the top's bench.
- The constraints read the period and every port budget of a grade from one table,
  `constraints/grades.tcl`, through `SPEED_GRADE`. Synthesis and the flow build at 1.25 GHz; the
  1.125 GHz sign-off of the same layout gives every path at least as much of its cycle.
- Both levels met 800 ps with the flow's own repair and no change of the RTL
  (`runs/grade-1250-first-placement.rst`). Synthesis for the shorter cycle grew the tile's cell
  area by 53.4 um2, to 60.6% at placement, so the tile grows south by 1.92 um into the strip, to
  72.144 x 114.24 um (8,241.7 um2). Its west and east pins keep their release 1.4 places on the
  die (`make tile-pin-positions`), and the shard keeps its release 1.2 outline and pins.
- The top repairs setup to 10 ps and hold to 11 ps after the tree and after routing, and its
  repair may use SLVT (design review, G4 and G7; `runs/release-1.5.rst`).

One `make release` ran on a clean checkout of that commit, with an empty build folder and home
folder, on 14 threads, for 114 minutes (`runs/release-1.5.rst`). It built both levels once and
handed off every view, and:

- `ags_tile` and `ags_tile_1250` gave SIGNOFF PASS with the release bars, 28 checks passed each.
- `ags_shard` passed 29 checks with the release bars and failed `record` on one figure: its power
  row held the top alone (85.25 mW), because the run that wrote it had no whole tile sign-off of
  the same GDS, while the release counted each tile copy at its own run's power (163.83 mW). The
  rows were renewed from the release layout afterwards (commit 653aea3).
- `ags_shard_1250` did not run in the release: the two top sign-offs, started side by side as
  makes, raced on the flow's input sums and the 1.25 GHz one stopped before it began. It was run
  by hand afterwards on the release build, with the release bars, from commit 653aea3, which
  differs from d642758 only in the record rows and the table of runs: SIGNOFF PASS, 30 passed (record 17 of 17, with the renewed rows). `make signoff`
  now calls the sign-offs directly (commit 95ea475).
- Every check of the project's own passed at both grades, but for the neighbour skew of the
  chain hops, which is open (section What is open), and the grade figures of the 1.25 GHz top,
  which found no report in the release run and passed after the hand run (+19.0 ps, +8.2 ps, 182.15 mW, 1.10%, 2,048 cycles).

`signoff/pending` holds one row, the neighbour skew of the chain hops.

| Release | Design commit | Run record | Change | Tile power | Shard power |
| --- | --- | --- | --- | --- | --- |
| 1.5 | d642758 | `runs/release-1.5.rst` | new layout of both levels, signed off at 1.125 and 1.25 GHz; the `LOST_COUNT` clear in the RTL | 9.82 mW | 163.8 mW |
| 1.4 | e0f7d92 | `runs/release-1.4.rst` | `LOST_COUNT` cleared by a write, ID 0x41475303, by a metal-only ECO from spare cells | 9.67 mW | 162.7 mW |
| 1.3 | c5fd9e5 | `runs/release-1.3.rst` | new layout of both levels, spare cells, top repair without SLVT | 9.67 mW | 162.7 mW |
| 1.2 | a296b1c | `runs/release-1.2.rst` | `LOST_COUNT`, ID 0x41475302, by ECO | 10.11 mW | 165.3 mW |
| 1.1 | 1ea15f3 | `runs/release-1.1.rst` | clock gating, port budgets, repair | 10.11 mW | 165.3 mW |
| 1.0 | 4dd5e9f | `runs/release-1.0.rst` | first release | 14.56 mW | 204.4 mW |

Power is at 1.125 GHz. Each release rebuilds from its commit: check it out in a clean clone and
run `make release`. Release 1.4 rebuilds from e0f7d92 alone. Its patches, ECO stage, used-spare
list, layout checksums, mask list and the ECO top's sign-off configuration left the head when the
clear moved into `rtl/`. There, `make release` builds the tile and the release 1.3 top from `rtl/`,
applies the patches in `eco/` to a copy, runs the ECO on the routed top, signs off the tile and the
ECO top, runs the checks of both and hands off the ECO top with its mask list (92 minutes on 14
threads, `runs/release-1.4.rst`). Release 1.2 was an ECO on the routed release 1.1 top, with its
own patches, ECO script and configuration at a296b1c.

### Targets and results of release 1.5

Every figure comes from the release run on commit d642758, with release 1.4's beside it. Timing
of the top rests on the SRAM's typical-only view, so its SRAM paths, its power and its drop are
estimates.

| Target | Bound | Release 1.5 at 1.125 GHz | Release 1.5 at 1.25 GHz | Release 1.4 |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars, goals and record, one layout | tile PASS (28 passed); top 29 passed, `record` failed on its power row (see above) | tile PASS (28 passed); top PASS (30 passed), run by hand on the release build (see above) | PASS (tile 28, ECO top 31 passed) |
| Tile setup at SS, hold at FF | +5 ps or more | +39.7 ps, +7.0 ps | +20.3 ps, +7.0 ps | +26.4, +6.9 ps |
| Top setup at SS, hold at FF | +5 ps or more | +68.0 ps, +8.2 ps | +19.0 ps, +8.2 ps | +30.9, +6.0 ps |
| Flat setup at SS, hold at FF, both modes | +5 ps or more | +62.6 ps (shift +251.9), +8.1 ps | +13.6 ps (shift +162.9), +8.1 ps | +21.6 ps (shift +265.9), +8.1 ps |
| Power, workload at TT | shard 171 / 190 mW, tile 10.2 / 11.3 mW | shard 163.83 mW, tile 9.82 mW | shard 182.15 mW, tile 10.91 mW | 162.69 mW, tile 9.67 mW |
| Static drop, tile and top | 1.0% and 2.0% | 0.63%, 0.99% | 0.70%, 1.10% | 0.67%, 0.98% |
| Skew, SS and FF | within 100 ps | 32.1 ps, 27.4 ps | same layout | 31.8, 24.5 ps |
| Latest sink, core and AXI clock, SS | within 595 and 714 ps | 377.9 ps, 365.4 ps | same layout | 363.4, 349.6 ps |
| Neighbour skew, SS and FF | within 25 ps | -25.2 ps at SS (tile 6 to tile 7), -18.0 ps at FF: missed by 0.2 ps, open (`signoff/pending`) | same layout | at most 16.8 ps |
| Shard pins and outline | release 1.2 pin table | equal (`make handoff`) | same layout | equal |
| Tile outline and pins | at most 8,250 um2; west and east pins at release 1.4's die places | 72.144 x 114.24 um, 8,241.7 um2; all 7,440 west and east pin shapes at their places (`make tile-pin-positions`), abstract equal to the new pin table | same layout | 72.144 x 112.32 um |
| Tile utilization at placement, spares counted | 57% to 60% | 59.65% (59.32% without spares) | same layout | 59.94% |
| Hold buffers | tile under 8% of cell area; top by kind | tile 3.14%; top 7,625 (366 at SRAM inputs, 3,009 at ports, 264 at tile pins, 3,986 between registers) | same layout | 3.33%; 891 more than release 1.2 |
| SLVT share | at most 32%: tile, top, whole shard | tile 9.73%, top 8.02%, whole shard 9.44% | same layout | 7.92%, 0.55%, 6.72% |
| Spare reach | every cell within 25 um of a full cluster, each level | 100% at both levels; farthest cell 24.03 um (tile), 24.60 um (top) | same layout | 37.48 um after the ECO |
| Scan | every chain shifts, chains in each tile, every register on a chain | 8 x 6,646 and 2 x 5,340 flops, every chain shifts; every register on a chain but the 8 reset synchronizers | same layout | 8 x 6,646, 5,338, 5,337 |
| Channels, pass-through | at most 10 um, no cells; 10 cycles | 7 x 9.84 um, no cells; 10 cycles on all 264 bits | same layout | same |
| Latencies at the ports | release 1.4's; locked bench unchanged | ring hop: BLOCK 7 and STATS 46 cycles, as release 1.4 (`make ring-hop`, development run on the release RTL); bench 15 of 15 | same RTL | same |
| Coverage, mutants | at least 99.72% / 99.50%, 28 of 30, 16 of 20 (top); 100 / 100, 27 of 30, 20 of 20 (tile) | top 99.72%, 99.50%, 28 of 30, 16 of 20; tile 100%, 100%, 27 of 30, 20 of 20 | same RTL | same |
| Function | locked bench on RTL and netlists, the clear's bench, equivalence, four-state start | locked bench 15 of 15 runs on the RTL, 24 of 24 gate-level items; equivalence passed at both levels; four-state start passed; the clear's counter bench and 23 of 23 mutants (development run) | same | - |
| DRC, LVS, block time | no class beyond a stock block's; 2,048 cycles | DRC 0 at both levels (classes of stock blocks only), LVS passed, 2,048 cycles | same layout | 0, 0, 2,048 |

## Hand-off

`make handoff` (after `make signoff`, or as part of `make release`) writes every view of both
levels once to `build/handoff/main`, with a manifest of each file's size, MD5 sum, grade, run and
commit. No view is committed. The integration guide, `doc/integration.rst`, tells how to place the
shard and use them at each grade.

| Level | Views |
| --- | --- |
| `ags_shard` | LEF abstract, GDS (with the tiles), routed netlist, Liberty at SS, TT and FF, SPEF at SS, TT and FF, SDC of the functional and the shift mode at each grade (`ags_shard.func.1125.sdc`, `ags_shard.func.1250.sdc`, `ags_shard.shift.1125.sdc`, `ags_shard.shift.1250.sdc`) |
| `ags_tile` | LEF abstract, GDS, routed netlist, Liberty at SS, TT and FF, SPEF at SS, TT and FF, SDC of the functional mode at each grade and of the shift mode |

Each timing view is written in a session with one corner loaded, from constraints without a
driving cell on the clock; the models hold no period or budget, so they serve both grades. Each
hand-off SDC stands alone: its port delays are numbers that hold the reference clock arrival, and
`make handoff` reads each one back on its netlist and Liberty and holds its port timing to the
project's constraints at its grade. The shard's abstract must equal its release 1.2 pin table and
the tile's its release 1.5 table (`signoff/pins/`).

## What is open

- One target is missed and stands in `signoff/pending`: the neighbour skew of the chain hops
  between tiles reads up to 25.2 ps (tile 6 to tile 7) at SS against 25 ps (`make flat`, row `flat:neighbour`).
  It is the tile's own skew between its chain output and chain input registers, up to 21.9 ps
  with its clock tree held to 25 ps, plus the spread of the tile clock pins. A tree held to 20 ps
  met it, but cost 0.66 mW of clock power a tile and put the tile over its power bound (10.54 mW
  against 10.2 mW at 1.125 GHz), and 22 to 25 ps build the same tree (design review, G6). The
  capture side is the early one, so hold is not at risk, and flat timing passes every hop at both
  grades. A fix would move the chain registers' clock sinks within the tile's tree.
- The tile's placed utilization is 59.65%, 0.35 points under the band's edge, and the tile has
  8.3 um2 of its 8,250 um2 bound left to grow. A netlist that needs more logic needs a new
  floorplan of the strip as well.
- The shard's `ring_out_data[9]` now stands 0.88 um above the strip, in the east column beside
  tile 7, because the pins keep their release 1.2 places while the strip lost 1.92 um. The top's
  floorplan check accepts ring pins under the pass-through pins.
- The tile's clock tree moves by 10 ps or more with small changes of placement, and the top's
  setup slack at 800 ps moved between +6.4 and +36.5 ps over the development runs with the tile's
  tree (`runs/release-1.5.rst`, Attempts).
- The sign-off's equivalence of the tile passes with 122 of its 20,403 compare points (the chunk
  sum's total) resting on 20,000 random cycles rather than a proof, as its note says (development
  run c2).
- The flat check's period check reads the same grade table as the constraints, so it catches a
  session read at the wrong grade, not a wrong entry in the table.
- The pin position check exercises orientation N only, and its release 1.4 comparison runs only
  where a release 1.4 build is at hand.
- The top's hold buffers were not analysed by cause beyond their kinds (`make layout-checks`).
- The SRAM has a typical view only, derated by 10% either way, so the top's SRAM paths, its power
  and its static drop are estimates. The top's repair gives the SRAM inputs 7 ps more hold to
  cover that view (timing constraints, section Margins).
- No top-level run has a lost STATS during an AXI reset, and no case takes a clearing write of
  `LOST_COUNT` on the very edge where an AXI reset acts. The clear cases of `core_reset` pass
  without the clear too, because the reset zeroes the count anyway.
- The older reads of `LOST_COUNT` in traffic may still match the model one core cycle early or
  late, because the interface fixes no exact latency for them (verification plan).
- Mutant survivors that no test at the ports can see are listed in `doc/verification.rst`.
- The top's static drop is fed where the die's straps above M9 are assumed to land, every 50 um
  (specification, Floorplan); the die's real grid must match or better that.
- The hand-off SDC's output delays are pessimistic by the reconvergence credit that a number
  cannot carry (3 to 32 ps on one development run).
- The ring length of 28 shards (specification, Ring length) rests on bench runs of one shard; no
  run measures a ring of several.
- The simulator's thread count is not pinned in the mutant scripts, which use about ten cores at
  `--jobs 4`.

## Running it

`make ci` is the test command. It runs the reference model's tests; the testbench, coverage and
mutants through the sign-off command at both levels; the tile's flow through global placement with
its spare cells, its constraint, supply, floorplan and equivalence checks, a scan shift and the spare
inventory; the top's synthesis; the early sign-off of both levels; the bench of the `LOST_COUNT` counter to saturation; the
clear's counter bench and the mutant script's test; the core reset edge bench; the four-state start; and the tests of the
project's own checks on bad inputs. `.ci/run` installs the Python packages and calls it.

| Command | What it does |
| --- | --- |
| `make ci` | the checks above, about 20 minutes on 12 threads |
| `make signoff` | both levels from a clean checkout to GDS and views (on `FLOW_JOBS` threads, pinned at 6), the sign-off of both at both grades against `runs/signoff.csv`, the own checks once (`make -k signoff-checks`) and at each grade (`make -k grade-checks GRADE=1125`, `GRADE=1250`); `SIGNOFF_RECORD=1` renews the record, `SIGNOFF_RELEASE=1` adds the release bars |
| `make release` | `make signoff` with the release bars, then `make handoff` |
| `make handoff` | every hand-off view of both levels, with SDC that stand alone at each grade and a manifest, in `build/handoff/RUN`, once each abstract equals its pin table |
| `make clear-counter`, `make clear-mutants` | the bench of the `LOST_COUNT` clear on its module; 23 hand-made mutants of the clear and the ID (about 2 minutes on 4 threads, outside CI) |
| `make lost-count-bench`, `make lost-count-bench-test` | the `LOST_COUNT` counter's bench to saturation, and its test on copies without saturation and without reset |
| `make lost-count-mutants`, `make lost-count-mutants-test` | hand-made mutants of the `LOST_COUNT` logic through every bench run (outside CI, about 5 minutes on 4 threads), and their test |
| `make tile-final`, `make tile-views`, `make tile-signoff`, `make tile-signoff-1250` | the tile to GDS, its views, its sign-off at each grade |
| `make shard-final`, `make shard-views`, `make shard-signoff`, `make shard-signoff-1250` | the top to GDS, its netlist and SPEF, its sign-off at each grade |
| `make tile-path-classes`, `make shard-path-classes` | setup endpoints by unit and class (logic, wire, SRAM, clock gate, crossing, `axi_clk`, AXI port) at placement or on the routed layout |
| `make tile-pin-positions` | every west and east pin of every tile instance at its release 1.4 place on the die |
| `make shard-cell-kinds`, `make tile-cell-kinds` | each level's cells by kind at each stage of a run |
| `make tile-chain-ports` | slack of the tile's chain ports at each corner, and the hold cells behind its chain inputs |
| `make clock-gating` | share of the tile's flops behind a clock gate, each gate's enable rate and flop power, from a sign-off power run |
| `make ring-hop` | ring-port latencies of one shard from two bench runs (about 20 minutes to build) |
| `make flat GRADE=...` | flat timing at SS and FF at a grade, and clock skew, insertion and neighbour skew across the hierarchy |
| `make grade-figures GRADE=...` | setup, hold, power, static drop and block time of both levels from their whole sign-off at a grade, against the release 1.5 bounds |
| `make -k layout-checks` | tile utilization at placement, channels, hold-buffer share and the top's hold buffers by kind, SLVT shares, pass-through latency |
| `make scan-shift-tile`, `make scan-shift-shard` | four-state shift through every scan chain of the routed netlists |
| `make scan-compare-tile`, `make scan-compare-shard` | every register of the synthesized netlist and every spare flop on a chain, nothing else off the chains but the reset synchronizers |
| `make -k spare-report`, `make spare-images` | the spare inventory of both levels (clusters, cells, area share, reach, connections; `SPARE_USED` and `SPARE_OPTIONS` for an ECO), and pictures of both levels with the spares highlighted |
| `make reset-xcheck` | four-state simulation: no control output unknown after the resets |
| `make reset-edges`, `make reset-edges-before` | a load beat and `CTRL.START` against a core reset at both `clk_div_en` phases (about 10 seconds), and the same runs on release 1.5's RTL, where the load runs must fail |
| `make reset-reach`, `make reset-reach-test` | the registers of another clock that each asynchronous reset's synchronizers reach in the top's synthesized netlist, held to one allowed register (`core_reset_sample` on `axi_clk`); part of `make signoff-checks`. The test judges committed reports of the release 1.5 and the mended netlist |
| `make shard-ir-estimate` | the layout tool's drop analysis of the top at the sign-off feed points, for comparing grids |
| `make model`, `make model-test` | Murphi models of the ring and the sequencer (outside CI, about 14 minutes); reference model tests |

Each flow target takes `RUN=name` (and the top's `TILE_RUN=name`); each check takes `TILE_RUN` and
`SHARD_RUN`, and the grade's checks `GRADE`. The checks' own tests on bad inputs are `make flat-test`, `make layout-checks-test`,
`make grade-figures-test`, `make grade-designs-test`, `make tile-pin-positions-test`,
`make scan-shift-test`, `make scan-compare-test`, `make spare-report-test`, `make clear-mutants-test`,
`make handoff-test`, `make handoff-pins-test`,
`make clock-gating-test` and `make reset-xcheck-selftest`. Build outputs go to `build/`, which may
be a link to a cache folder.

## Tools

- The sign-off command `signoff` judges every level at each grade (`signoff/ags_tile.toml`,
  `signoff/ags_shard.toml`, `signoff/ags_tile_1250.toml`, `signoff/ags_shard_1250.toml`); only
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
| `doc/timing.rst` | constraints by mode and grade, and the derivation of every port budget |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/models.rst` | the Murphi models, what they check and leave out |
| `doc/verification.rst` | the testbench runs and what each covers |
| `doc/checks.rst` | the project's checks beyond sign-off: flat timing, layout targets, scan shift |
| `runs/` | one record for each run that decided something, and the table of runs |
