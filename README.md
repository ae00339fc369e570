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

The picture is drawn from the final DEF of the release 1.6 run by `make shard-picture-doc`
(`scripts/shard_picture.py`), without wires.

## Release 1.6

Release 1.6 is the design at commit d334b82. It mends two faults of the top's RTL at a core reset
and meets the neighbour skew between tiles, with one new layout of both levels that signs off at
both speed grades:

| Grade | `core_clk` | `axi_clk` | Ring | Pass-through | Load, statistics | AXI4-Lite | Sign-off configurations |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.125 GHz | 889 ps | 1,778 ps | 445 ps | 355 ps | 400 ps | 800 ps | `ags_tile`, `ags_shard` |
| 1.25 GHz | 800 ps | 1,600 ps | 400 ps | 320 ps | 360 ps | 720 ps | `ags_tile_1250`, `ags_shard_1250` |

The port budgets are the delay outside the shard. Scan shift (10 ns), uncertainty, derates,
corners, pins, outline, latencies and the register map are the same at both grades. The
constraints read the period and every port budget of a grade from one table,
`constraints/grades.tcl`, through `SPEED_GRADE`. Synthesis and the flow build at 1.25 GHz.

- A load beat taken on the core edge before a core reset acts now reaches its local SRAM, so the
  local rows are kept in full across a core reset.
- The AXI registers sample the core's reset state in one register, `core_reset_sample`, from which
  the START gate, `ERROR.START_REJECTED`, `ERROR.CORE_RESET` and `STATUS.CORE_IN_RESET` all read.
  Every core reset sets `CORE_RESET`, and a START is either rejected or starts a pass that the
  reset ends. The interface description (Resets) gives the edges. `ID` still reads 0x41475303.
- In the tile, the registers behind `cs_in_data` get clock buffers of their own after their leaf
  buffers, which brings them near the gated registers behind `cs_out_data`. Every chain hop
  between two tiles is then within 25 ps at both corners, and `signoff/pending` is empty.
- The tile keeps its release 1.5 outline and pins, the shard its release 1.2 outline and pins, and
  every latency at the ports is release 1.5's. The clock tree is new, so a die balanced to release
  1.5 must be balanced again (integration guide, Figures).

One `make release` ran on a clean checkout of that commit, with an empty build folder and home
folder, on 14 threads, for 162 minutes (`runs/release-1.6.rst`). It built both levels once,
signed off all four configurations with the release bars, ran every check of the project's own at
both grades, and handed off every view of both levels, and make passed:

- `ags_tile` and `ags_tile_1250`: SIGNOFF PASS, 28 checks passed each, record 15 of 15.
- `ags_shard` and `ags_shard_1250`: SIGNOFF PASS, 30 checks passed each, record 17 of 17.
- Every check of the project's own passed at both grades, the neighbour skew included, and both
  abstracts equal their pin tables.
- The final DEFs of both levels equal those of development run r2 byte for byte.

| Release | Design commit | Run record | Change | Tile power | Shard power |
| --- | --- | --- | --- | --- | --- |
| 1.6 | d334b82 | `runs/release-1.6.rst` | core reset mends in the top's RTL, buffered `cs_in_data` clocks in the tile, new layout of both levels | 9.89 mW | 164.2 mW |
| 1.5 | d642758 | `runs/release-1.5.rst` | new layout of both levels, signed off at 1.125 and 1.25 GHz; the `LOST_COUNT` clear in the RTL | 9.82 mW | 163.8 mW |
| 1.4 | e0f7d92 | `runs/release-1.4.rst` | `LOST_COUNT` cleared by a write, ID 0x41475303, by a metal-only ECO from spare cells | 9.67 mW | 162.7 mW |
| 1.3 | c5fd9e5 | `runs/release-1.3.rst` | new layout of both levels, spare cells, top repair without SLVT | 9.67 mW | 162.7 mW |
| 1.2 | a296b1c | `runs/release-1.2.rst` | `LOST_COUNT`, ID 0x41475302, by ECO | 10.11 mW | 165.3 mW |
| 1.1 | 1ea15f3 | `runs/release-1.1.rst` | clock gating, port budgets, repair | 10.11 mW | 165.3 mW |
| 1.0 | 4dd5e9f | `runs/release-1.0.rst` | first release | 14.56 mW | 204.4 mW |

Power is at 1.125 GHz. Each release rebuilds from its commit: check it out in a clean clone and
run `make release`. Release 1.5 rebuilds from d642758 and release 1.4 from e0f7d92 alone; no ECO
script or patch is in the head, since release 1.6 is a new layout. At e0f7d92, `make release`
builds the tile and the release 1.3 top from `rtl/`, applies the patches in `eco/` to a copy,
runs the ECO on the routed top, signs off the tile and the ECO top, runs the checks of both and
hands off the ECO top with its mask list (92 minutes on 14 threads, `runs/release-1.4.rst`).
Release 1.2 was an ECO on the routed release 1.1 top, with its own patches, ECO script and
configuration at a296b1c.

### Targets and results of release 1.6

Every figure comes from the release run on commit d334b82, with release 1.5's beside it. Timing
of the top rests on the SRAM's typical-only view, so its SRAM paths, its power and its drop are
estimates.

| Target | Bound | Release 1.6 at 1.125 GHz | Release 1.6 at 1.25 GHz | Release 1.5 (1.125 / 1.25 GHz) |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars, goals and record, one layout | tile PASS (28 passed, record 15 of 15), top PASS (30 passed, record 17 of 17) | tile PASS (28 passed, record 15 of 15), top PASS (30 passed, record 17 of 17) | tile PASS at both; top 29 passed and `record` failed at 1.125 GHz, PASS at 1.25 GHz by hand |
| Tile setup at SS, hold at FF | +5 ps or more | +40.6 ps, +6.7 ps | +23.4 ps, +6.7 ps | +39.7 / +20.3 ps, +7.0 ps |
| Top setup at SS, hold at FF | +5 ps or more | +79.7 ps, +5.8 ps | +35.7 ps, +5.8 ps | +68.0 / +19.0 ps, +8.2 ps |
| Flat setup at SS, hold at FF, both modes | +5 ps or more | +88.5 ps (shift +290.9), +8.1 ps | +19.3 ps (shift +201.9), +8.1 ps | +62.6 / +13.6 ps, +8.1 ps |
| Power, workload at TT | shard 171 / 190 mW, tile 10.2 / 11.3 mW | shard 164.21 mW, tile 9.89 mW | shard 182.57 mW, tile 10.98 mW | 163.83 / 182.15 mW, 9.82 / 10.91 mW |
| Static drop, tile and top | 1.0% and 2.0% | 0.61%, 0.83% | 0.67%, 0.93% | 0.63 / 0.70%, 0.99 / 1.10% |
| Skew, SS and FF | within 100 ps | 40.1 ps, 39.7 ps | same layout | 32.1 ps, 27.4 ps |
| Latest sink, core and AXI clock, SS | within 595 and 714 ps | 366.3 ps, 351.4 ps | same layout | 377.9 ps, 365.4 ps |
| Neighbour skew, SS and FF | within 25 ps either way | -13.8 to +18.9 ps at SS, -18.9 to +19.2 ps at FF (tile 6 to tile 7 the latest capture) | same layout | -25.2 ps at SS, open |
| Shard pins and outline | release 1.2 pin table | equal (`make handoff`) | same layout | equal |
| Tile outline and pins | at most 8,250 um2; west and east pins at release 1.4's die places | 72.144 x 114.24 um, 8,241.7 um2; all 7,440 west and east pin shapes at their places, abstract equal to the release 1.5 table | same layout | same |
| Tile utilization at placement, spares counted | 57% to 60% | 59.65% (59.32% without spares) | same layout | 59.65% |
| Hold buffers | tile under 8% of cell area; top by kind | tile 3.24%; top 6,975 (391 at SRAM inputs, 2,807 at ports, 123 at tile pins, 3,654 between registers) | same layout | 3.14%; 7,625 |
| SLVT share | at most 32%: tile, top, whole shard | tile 9.70%, top 8.98%, whole shard 9.58% | same layout | 9.73%, 8.02%, 9.44% |
| Spare reach | every cell within 25 um of a full cluster, each level | 100% at both levels; farthest cell 24.03 um (tile), 24.06 um (top) | same layout | 24.03 um, 24.60 um |
| Scan | every chain shifts, chains in each tile, every register on a chain | 8 x 6,646, 5,341 and 5,340 flops, every chain shifts; every register on a chain but the 8 reset synchronizers | same layout | 8 x 6,646 and 2 x 5,340 |
| Channels, pass-through | at most 10 um, no cells; 10 cycles | 7 x 9.84 um, no cells; 10 cycles on all 264 bits | same layout | same |
| Latencies at the ports | release 1.5's; locked bench unchanged | ring hop: BLOCK 7 and STATS 46 cycles (`make ring-hop`, development run on the release RTL); bench 15 of 15 | same RTL | same |
| Coverage, mutants | at least 99.72% / 99.50%, 28 of 30, 16 of 20 (top); 100 / 100, 27 of 30, 20 of 20 (tile) | top 99.72%, 99.50%, 28 of 30, 16 of 20; tile 100%, 100%, 27 of 30, 20 of 20 | same RTL | same |
| Function | locked bench on RTL and netlists, the reset edge bench, equivalence, four-state start, reset reach | locked bench 15 of 15 runs on the RTL, 24 of 24 gate-level items; reset edge bench 6 of 6 runs; equivalence passed at both levels; four-state start passed; one `axi_clk` register reached by the core reset's synchronizers; the clear's counter bench, 23 of 23 clear mutants and 12 of 12 `LOST_COUNT` mutants (development runs) | same | - |
| DRC, LVS, block time | no class beyond a stock block's; 2,048 cycles | DRC 0 at both levels (classes of stock blocks only), LVS passed, 2,048 cycles | same layout | same |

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

- A race between `axi_clk` registers on an asynchronous reset needs real delays, so no zero-delay
  run can fail on the mended fault. The reset edge bench checks the outcome at the ports, and
  `make reset-reach` checks the netlist's structure, not its timing. `core_reset_sample` itself
  can go metastable on an assertion near its edge; its margin (176 ps of setup slack to the
  sequencer at SS and 1.25 GHz) is judged in `runs/release-1.6.rst` with an assumed regeneration
  time constant, which the kit does not give.
- `STATUS.CORE_IN_RESET` reads one AXI cycle behind the START decision at both ends of a core
  reset, as the interface description gives it.
- CI runs the reset reach judge on committed reports only; the check on a netlist runs in `make
  signoff`. `make reset-edges-before` is not in CI.
- The chain hop from tile 6 to tile 7 captures up to 19.2 ps late at FF, the direction in which
  the tile's chain-input minimum relies on the 25 ps bound. Flat hold passes every hop.
- The top's hold at sign-off is +5.8 ps at FF, on the scan link from a spare flop into a receive
  FIFO entry, where its flow read at least 11.1 ps (design review, G7).
- The tile's placed utilization is 59.65%, 0.35 points under the band's edge, and the tile has
  8.3 um2 of its 8,250 um2 bound left to grow. A netlist that needs more logic needs a new
  floorplan of the strip as well.
- The shard's `ring_out_data[9]` now stands 0.88 um above the strip, in the east column beside
  tile 7, because the pins keep their release 1.2 places while the strip lost 1.92 um. The top's
  floorplan check accepts ring pins under the pass-through pins.
- The tile's clock tree moves by 10 ps or more with small changes of placement, and the top's
  tree follows the tile's timing view: with the buffered `cs_in_data` clocks the top's latest sink
  at SS moved from 437.5 to 366.3 ps (`runs/release-1.6.rst`, Attempts).
- The sign-off's equivalence of the tile passes with 128 of its 20,403 compare points (the chunk
  sum's total) resting on 20,000 random cycles rather than a proof, as its note says, and the
  top's with 5 of 37,792.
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
- The ring length of 29 shards (specification, Ring length) rests on bench runs of one shard and on
  the 7-cycle credit round trip as read from the ring receiver and transmitter RTL. No run measures
  a ring of several or a link with register stages added. The idle cycles around a STATS (interface
  description, Ring link) come from short simulations of one shard between partners with the shard's
  own credit timing, and those runs are not in the repository. With a stage added, the figures on
  `ring_in` rest on the reasoning that a stalled receiver's first new flit arrives one round trip
  after it pops again, and the unchanged 24 cycles on `ring_out` on the reasoning that the 9 flits
  of a STATS arrive back to back at any round trip up to 8 cycles.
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
| `make grade-figures GRADE=...` | setup, hold, power, static drop and block time of both levels from their whole sign-off at a grade, against the grade's targets |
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
`make clock-gating-test`, `make reset-reach-test` and `make reset-xcheck-selftest`. Build outputs go to `build/`, which may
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
