Release 1.2: LOST_COUNT by an ECO on the routed top
===================================================

Release 1.2 adds one register, ``LOST_COUNT`` at 0x028, which counts the STATS that the shard
declares lost, and raises ``ID`` to 0x41475302 (interface description, Registers; specification,
Lost STATS count). Release 1.1 was signed off, so the change was made as an ECO on its routed top.
The RTL and the testbench of release 1.1 stay as they are, and make rebuilds the release 1.1 tile
and top from them. The RTL and testbench changes are the patches ``eco/rtl.patch`` and
``eco/tb.patch``, which make applies to a copy in ``build/eco/src``. The ECO is the script
``flow/eco/lost_count.tcl`` on the routed top, and the ECO top has its own sign-off configuration,
``signoff/ags_shard_eco.toml``, with the same locked limits and a ``[frozen]`` table.

Release run
-----------

``make release`` ran on a fresh clone of commit a296b1c with an empty build folder and an empty
home folder, on 8 threads of the machine's 15 cores, and took 105 minutes. It built the tile and
the release 1.1 top to GDS, synthesized the patched RTL, ran the ECO, signed off the tile and the
ECO top with the release bars, judging goals and record against ``runs/signoff.csv``, ran every
check of the project's own on the ECO top, and built the hand-off views of release 1.2 into
``build/handoff/main``. Make ended with status 0::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ags_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 245 s
           note: clock_tree: frozen.except allows 16 changes
   PASS  power        3 of 3 items passed, 2464 s
           note: each ags_tile counts with the 10.11 mW of its own run
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ags_shard-eco: 31 passed; not applicable: antenna, rebuilt, faults

   scan-shift: PASS: 10 chains (6616, 6616, 6616, 6616, 6616, 6616, 6616, 6616, 5204, 5187 inv)
   scan-shift: PASS: every chain as in the reference, +16 scan flops of this level
   make signoff: run main passed
   compare-abstract: PASS: same macro, class, size and pins, every pin with the same direction, use and shapes

The final DEFs of the tile, the release 1.1 top and the ECO top equal those of the development
builds byte for byte, and the release 1.1 top equals the one of the release 1.1 run at 1ea15f3, so
this commit rebuilds release 1.1's layouts. ``signoff/pending`` is empty. The ECO top's record in
``runs/signoff.csv`` comes from a ``SIGNOFF_RECORD=1`` run on the same layout (see First attempts).
The tile's and the release 1.1 top's records did not move.

The ECO
-------

``make eco`` builds the tile and the release 1.1 top from committed files, synthesizes the patched
RTL, and runs the ECO script on the top's routed and filled database. The script works in plain
layout commands and finds every object by name:

- It takes the event from ``u_core_events.events_seen[3]``, the core and AXI resets from their
  synchronizers after the test-mode hold, the AXI handshake state from the registers of
  ``u_axi_regs`` and the address inputs behind their port buffers.
- It adds the 16 counter flops (``SDFHx1``, named as synthesis names the RTL's register), their
  saturation detect, carry chain and next-state gates between the registered event and the AXI
  registers, and hangs eight flops on each of the two nearest leaf buffers of the ungated core
  clock (``clknet_leaf_75_clk`` and ``clknet_leaf_76_clk``).
- It stitches the 16 flops into the top's chain ahead of ``u_forwarder.gen_stage[0].value[50]``.
- It puts one gate ahead of the D pin of ``r_data[15:0]``, ``r_resp[1]`` and ``b_resp[1]``, fed by
  the decode of word 10 (reads and writes) and word 0 (the ID's two low bits).
- It takes out the fill in windows around the new logic, legalizes the new cells with every other
  cell locked, and repairs setup and hold with every release 1.1 cell and net held, so that only the
  new logic is sized and buffered.
- It puts back every fill cell that no new cell covers, fills the rest, and routes only the nets
  whose pins changed, by incremental global and detailed routing.

The stock flow's final report and GDS steps then run on the result. The ECO takes about a minute on
8 threads.

Sign-off's frozen check compares the ECO top with the release 1.1 top's final DEF, keeping ports,
pins, pin order, outline, placement and clock tree. Its figures:

=============== ======== ============================================================================
Figure          Value    Note
=============== ======== ============================================================================
cells_added     174      the script's 137 (16 flops, 121 gates) and repair's buffers
cells_removed   0        the 726 fill cells under the new cells are not counted
cells_resized   0
cells_moved     0
nets_rerouted   241      the new nets and the release 1.1 nets that got a new pin
=============== ======== ============================================================================

The one exception is the clock tree's: 16 new sinks, the counter's flops (``u_core_events.count*``
in ``[frozen] except``). The routed picture is ``runs/release-1.2.png``, and
``runs/release-1.2-eco.png`` shows the ECO's region with the new gates (green) and the counter's
flops (yellow), from ``make eco-image-region``.

First attempts
--------------

The first ECO layout failed equivalence on 34 registers, every one that the ECO touched. The
script took the resets from the synchronizers' outputs, but test mode holds the synchronized resets
inactive, and equivalence leaves ``test_mode`` free. The script now ANDs each reset with the
inverted ``test_mode``, as the registers see it, and equivalence passes.

The first whole sign-off of the ECO top stopped in its power and drop checks: the extracted
parasitics did not match the layout at ``u_core_events.count[0]``. The script had named the new
flops with plain brackets, and the flow's flops carry escaped ones. With escaped names both checks
ran.

The record run judged the tile's level with a report of another build of the same tile layout,
whose GDS differs in its time stamps only. The levels check failed, and the shard's power and drop
then left out the tiles (84.42 mW). Power and levels were run again with the tile report of the
same GDS, which gave 165.32 mW, and that figure is in ``runs/signoff.csv``. The release run, which
signs off its own tile first, passed levels and record.

Testbench patch
---------------

``eco/tb.patch`` adds a model of the count to the testbench, reads and judges ``LOST_COUNT``
after every read of ``ERROR`` and in the background during traffic, and checks the register's
address, response and resets (``doc/verification.rst``, Release 1.2 testbench patch). Two lines of
the locked testbench change, and every other check of it runs unchanged:

================================ ============================================================================
Line                             Change and reason
================================ ============================================================================
``tb/ags_tb_pkg.sv``, line 26    ``ID_VALUE`` from 0x4147_5301 to 0x4147_5302, the release 1.2 ID
``tb/ags_shard_tb.sv``, line 673 the unlisted addresses from 0x028, 0x02C, 0x100 and 0xFFC to 0x02C, 0x030,
                                 0x100 and 0xFFC, since 0x028 now answers ``OKAY``
================================ ============================================================================

Saturation at 65,535 is shown by ``make eco-counter``, a bench of the patched ``ags_core_events``
that holds the counted event for 65,735 cycles and checks every step, the saturation and the hold
of the count, and core resets. ``make eco-counter-test`` sees it fail on copies without the
saturation and without the count's reset. Both are in CI.

The sign-off draw held two mutants in the new logic, both caught. ``make eco-bench-mutants`` adds
twelve hand-made mutants of the new logic (count steps, resets, counted event, read and write decode
of 0x028, bits 31:16 and the ID) and runs every bench run on each. All twelve are caught.

Figures
-------

Release 1.1 is ``runs/release-1.1.rst``. The tile and its sign-off are release 1.1's. The table
holds the top's figures and those across the hierarchy.

========================================= ========================== ============== ==============
Figure                                    Target                     Release 1.1    Release 1.2
========================================= ========================== ============== ==============
Top logic cells at synthesis              none                       31,261         31,165
Top placed cells                          none                       44,737         44,911
Top cell area                             none                       7,256.6 um2    7,277.0 um2
Top setup WNS at SS                       +5 ps or more              +47.4 ps       +47.4 ps
Top hold WNS at FF                        +5 ps or more              +6.7 ps        +6.7 ps
Top clock-pin slew at TT                  60 ps at most              28.0 ps        29.8 ps
Top port skew at SS                       44.5 ps at most            15.8 ps        15.9 ps
Top static drop, VDD and VSS              2.0% at most               0.79%, 0.82%   0.79%, 0.82%
Shard power, workload at TT               within 0.5 mW of 1.1       165.29 mW      165.32 mW
Top SLVT share                            6.5% at most               6.47%          6.44%
Flat setup at SS, functional and shift    +5 ps or more              +24.0, +219.3  +24.0, +217.3
Flat hold at FF, both modes               +5 ps or more              +8.1 ps        +8.1 ps
Skew over every sink, SS and FF           within 2 ps of 1.1         32.5, 30.9 ps  32.5, 30.9 ps
Latest sink, core_clk and axi_clk, SS     within 2 ps of 1.1         398.8, 385.9   398.8, 386.0
Neighbouring tiles, SS and FF             25 ps at most              12.3, 11.9 ps  12.3, 11.9 ps
Top scan chains                           each shifts                5,188, 5,187   5,204, 5,187
Top coverage, lines and branches          90%                        99.72, 99.33%  99.72, 99.50%
Top mutants                               85% of 30, 70% of 20       28/30, 15/20   28/30, 16/20
Top wire length                           none                       769,943 um     772,277 um
========================================= ========================== ============== ==============

Every target of the ECO is met: no release 1.1 cell was moved or removed, pins and outline are
unchanged (``make handoff`` finds the ECO top's LEF abstract equal to release 1.1's), setup and hold
keep their margins at the top and flat, skew and insertion moved by 0.1 ps at most, every chain
shifts with the new flops in the first top chain, power rose by 0.03 mW, and the top's SLVT share
fell, since the ECO added no SLVT cell. The new paths have at least +66.1 ps of setup and +20.7 ps
of hold in the ECO's own report. The worst clock-pin slew, 29.8 ps at TT, is now at a counter flop
(``u_core_events.count[9]``) on one of the two leaves that took them. The worst data slew at SS,
231 ps against 320 ps, is at the first gate of the carry chain, which the event register drives
over about 70 um.

Sign-off report lines of the ECO top that changed against release 1.1's top (release run)::

   PASS  frozen       7 of 7 items passed, 245 s
           note: clock_tree: frozen.except allows 16 changes
   clocks  slew/func/TT  29.781 ps (at most 60), u_core_events.count[9]$_DFFE_PP_/CLK
   electrical  slew/func/SS  0 pins over; worst eco_lost_carry_0/A 0.2312 ns (at most 0.32)
   figures: synth_cells=31195 cell_area_um2=7277 wire_length_um=7.7228e+05 power_mw=165.32
            timed_endpoints=54439

The static drop is release 1.1's to the last digit (VDD 0.79457%, VSS 0.81557%). The record run's
drop, 0.78% and 0.81%, left out the tiles' power for the reason given below.

What was not run or stays weak
------------------------------

- No top-level run has a lost STATS during an AXI reset. By the RTL, ``LOST_COUNT`` counts it and
  ``ERROR`` does not record it. The bench does not test that case.
- The bench allows a ``LOST_COUNT`` read to be one core cycle early or late against the RTL's own
  timing, within the two cycles that the interface description allows.
- The hand-made mutants run in the simulator at two states from zero. Gate-level runs of the patched
  bench are sign-off's (gatesim, 24 of 24).
- The SRAM has a typical view only, so the top's SRAM paths, power and drop remain estimates.
