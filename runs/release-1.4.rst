Release 1.4: metal-only ECO on release 1.3 from its spare cells
===============================================================

Release 1.4 lets software clear ``LOST_COUNT`` by a write and changes ``ID`` to 0x41475303
(interface description, Registers; specification, Clearing the lost count). The change is made on
release 1.3's routed top in the metal layers alone, from the spare clusters that release 1.3 placed.
It is the first use of the spares. The tile is release 1.3's, unchanged.

Release run
-----------

``make release`` ran on a fresh clone of commit e0f7d92 with an empty build folder and an
empty home folder, on 14 threads of the machine's 15 cores, and took 92 minutes. It
built the tile and the release 1.3 top from ``rtl/``, applied the patches in ``eco/`` to a copy,
resynthesized it, ran the ECO stage on the routed release 1.3 top, signed off the tile and the ECO
top with the release bars (goals, record and, at the top, the frozen table), ran every check of the
project's own and the mask list, and built the hand-off views with the pin-table comparison. Make
ended with status 0::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ags_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   eco: 17 spares from clusters 009, 050, 120
   eco: 39 nets routed again

   PASS  frozen       6 of 6 items passed, 381 s
   PASS  power        3 of 3 items passed, 1951 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ags_shard-eco: 31 passed; not applicable: antenna, rebuilt, faults

   layout sums: PASS: ags_tile against eco/release-1.3.sums
   layout sums: PASS: ags_shard against eco/release-1.3.sums
   eco-used-spares: eco/used_spares.csv matches the ECO of run main
   scan-shift: PASS: every register of the synthesized netlist, 1 of them as used spare flops and
     284 spare flops on the chains (6646,6646,6646,6646,6646,6646,6646,6646,5338,5337 flops),
     8 reset synchronizers off them
   spares: used spares connected: 17 of 17; spares tied: 1971 of 1971
   eco-netlist-bench: PASS: 5 runs on build/eco/main/ags_shard.final.v
   mask-list: PASS in 167 s, report build/masks/main/ags_shard.mask_list.txt
   make signoff: run main passed
   pin-table: PASS: same die, and every pin with the same direction, use, layers and shapes
   pin-table: PASS: same die, and every pin with the same direction, use, layers and shapes

``signoff/pending`` is empty.

The final DEFs of the tile and the release 1.3 top equal release 1.3's, and the ECO top's equals
that of the development run ``tb2``, byte for byte.

The ECO top's record rows (``ags_shard-eco`` in ``runs/signoff.csv``) come from a
``SIGNOFF_RECORD=1`` run on the ECO of development run ``tb2``, with the tile of run ``spares2``
signed off on the same GDS first, so that its levels check read the right report. That run gave
SIGNOFF PASS with 30 checks passed. The release 1.3 top's rows were renewed by a ``SIGNOFF_RECORD=1``
run of ``make shard-signoff`` on the release build of c5fd9e5, in which every check passed: its
power is now 162.694 mW, where the old row held 162.804 mW from a run whose levels check had read a
stale tile report. Every other figure of that row set was unchanged. ``signoff lock`` was not
compared in that run, because its clone had no locked files beside it, and passed when run alone
afterwards.

The ECO stage
-------------

``flow/eco/lost_count_clear.tcl`` reads the routed release 1.3 top and writes the ECO's own database
and run folder (``build/eco/RUN``), in about 15 seconds at a pinned thread count:

1. It walks the 16 D cones of ``u_core_events.count`` back to registers and ports (77 cells), and
   follows the synchronized core reset into them through buffers and inverters with its polarity.
   The reset enters at 18 pins, 3 high in reset and 15 low in reset (design review, N6).
2. It asks the spare inventory (``scripts/spare_report.py --nearest``, on the release 1.3 DEF) for
   the nearest unused spare of each kind, gate by gate, at the place of that gate's logic: the
   flop and the first gates at ``b_pending``, the address gates at the held address, the middle of
   the tree between the AXI registers and the count, the last gates at the count and the ID gates at
   the read data register. The clusters on the path fill first.
3. It clears dont_touch on exactly the 17 chosen spares and their 6 tie nets, moves their inputs off
   the tie nets, connects the new nets, and sets dont_touch again on every gate and tie net.
4. It moves each of the 18 reset pins to the reset-or-clear net of its polarity, and puts the ID
   gate between the read data register's old next value and its D pin.
5. It destroys the wires of the 39 nets whose pins changed and routes them again incrementally
   (global route, then detailed route on M2 to M7). No repair command runs, and no cell is added,
   removed, moved or resized, fill included.

The clear is ``b_pending && !b_pending_delayed && held word 10 && held strobe bit 0``. Its 13 inputs
are taken in whichever polarity the netlist offers (each held address flop's QN and the inverter
behind it), so the tree needs 11 two-input gates, an AOI21 that also takes the core reset, and an
inverter and a buffer for the two polarities of the 18 reset pins. The ID needs an inverter and a
NAND2, because synthesis already holds a read of word 0 taken out of reset as one net (and its
complement). That is six NAND2 and six NOR2, the least that three clusters hold, and the stage used
three.

Used spares
-----------

The stage writes the list that ``eco/used_spares.csv`` commits (``make eco-used-spares`` compares
the two):

=========================== ======= ===================================================================
Instance                    Kind    Function
=========================== ======= ===================================================================
``top_spare_120_flop_1``    SDFHx1  ``b_pending`` one core cycle late: RTL register
                                    ``u_core_events.b_pending_delayed``
``top_spare_120_nand2_1``   NAND2   rise of ``b_pending`` (low true)
``top_spare_120_nor2_1``    NOR2    rise with strobe bit 0 held
``top_spare_120_nor2_0``    NOR2    held address bits 7 and 6 zero
``top_spare_009_nor2_1``    NOR2    held address bits 4 and 2 zero
``top_spare_120_nand2_0``   NAND2   held address bits 11 and 10 zero (low true)
``top_spare_009_nand2_1``   NAND2   held address bits 5 and 3 one (low true)
``top_spare_009_nand2_0``   NAND2   held address bits 7, 6, 4 and 2 zero (low true)
``top_spare_009_nor2_0``    NOR2    held address bits 11 to 9 zero
``top_spare_050_nor2_1``    NOR2    held address bits 8, 7, 6, 4 and 2 zero
``top_spare_050_nand2_1``   NAND2   held address zero outside bits 5 and 3 (low true)
``top_spare_050_nor2_0``    NOR2    held word 10
``top_spare_050_aoi21``     AOI21   count reset or clear (low true)
``top_spare_050_inv_1``     INV     count reset or clear, to the 3 pins high in reset
``top_spare_050_buf``       BUF     count reset or clear (low true), to the 15 pins low in reset
``top_spare_050_inv_0``     INV     ID: read data bit 0 next value (low true)
``top_spare_050_nand2_0``   NAND2   ID: old next value or a read of word 0
=========================== ======= ===================================================================

.. image:: release-1.4-eco.png

The picture (``make eco-image-region``) shows the three used clusters highlighted in green and the
39 rerouted nets in yellow, over the cells of the strip in the gap between two SRAMs. The long
nets are the tie nets of the used clusters, the spare flop's scan output and ``b_pending``, which
also leaves for ``axi_bvalid`` at the south edge.

Frozen table
------------

Sign-off compared the ECO top's final DEF with the release 1.3 top's under ``[frozen]`` (keep
``base_layers``, ``pins``, ``outline``, ``clock_tree``; layers M8 and M9; no ``except``)::

   base_layers | 0 changes
   pins | 0 changes
   outline | 0 changes
   clock_tree | 0 changes
   layer/M8 | 0 changes
   layer/M9 | 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 39

Equivalence proved the final netlist equal to the resynthesized patched RTL: 505 of 505 outputs,
10,532 of 10,532 registers' next states, and the spare flop as the RTL register
``u_core_events.b_pending_delayed``.

New paths
---------

``make eco-new-paths`` lists the worst path from each startpoint through the new logic, with one
corner loaded a session, on the flow's extraction of the final layout (setup at SS, hold at FF):

======================================= ================================== ==================================
Path                                    Setup at SS, worst startpoint      Hold at FF, worst startpoint
======================================= ================================== ==================================
Clear, each AXI register to the count   +115.9 ps, held address bit 4      +79.7 ps, held strobe bit 0
``b_pending`` to the spare flop         +653.2 ps                          +38.9 ps
ID, into ``r_data[0]``                  +248.0 ps, ``test_mode``           +56.7 ps, ``axi_araddr[2]``
======================================= ================================== ==================================

The list in ``build/eco/RUN/new_paths_slow.csv`` and ``_fast.csv`` has one row for each of the 13
startpoints of the clear (the ten held address bits, the strobe, ``b_pending``, the spare flop) and
the core reset synchronizer. No hold or slew fix was needed, so no spare buffer was added for one.
The slowest input slew of the new logic is 234.7 ps at SS (limit 320 ps), at
``top_spare_009_nand2_1/A``, which a minimum inverter behind a held address flop drives about
15 um across the gap.

Own checks
----------

============================================= ===================================================== ==========
Check                                         Result                                                Command
============================================= ===================================================== ==========
Tile and release 1.3 top against release 1.3  DEF and GDS content checksums equal                   ``make eco-base-sums``
Used-spare list                               the stage's list equals ``eco/used_spares.csv``        ``make eco-used-spares``
Flat timing, SS setup and FF hold             +21.6 ps func, +265.9 ps shift; +8.1 ps in both       ``make eco-flat``
Skew and latest sink against release 1.3      31.8 and 24.5 ps, +0.0; 363.4 ps (+0.0) core clock,   ``make eco-flat``
                                              349.6 ps (+0.1) AXI clock, within 0.5
Scan shift                                    10 chains of 6,646 x8, 5,338 and 5,337 flops shift;   ``make eco-scan-shift``
                                              the used spare flop is on chain 8
Scan comparison, resynthesized patched RTL    every register on a chain, ``b_pending_delayed`` as   ``make scan-compare-eco``
                                              ``top_spare_120_flop_1``, release 1.3's lengths
Four-state start, patched RTL                 no control output unknown after the resets            ``make eco-reset-xcheck``
Layout targets                                utilization 59.94% placed, tile area 4,823.3 um2,     ``make eco-layout-checks``
                                              channels 9.84 um, hold buffers 3.33%, top SLVT 0.55%,
                                              pass-through 10 cycles
Spares after the ECO                          17 used connected, 1,971 tied; 139 of 142 clusters     ``make spare-report-eco``
                                              full; 98.13% of cells within 25 um, largest 37.48 um
Clear's runs on the routed netlist            5 of 5 runs pass (phase_even, phase_odd, core_reset,  ``make eco-netlist-bench``
                                              axi_reset, link_reset)
Mask list                                     13 layers differ, M1 to M7 and V1 to V6; the tile     ``make mask-list``
                                              cell equal on all 47 layers
Pins and outline                              both abstracts equal the release 1.2 pin tables       ``make handoff``
============================================= ===================================================== ==========


Before and after
----------------

Release 1.3's figures are from its own release run (``runs/release-1.3.rst``), but for the top's
power, whose row was renewed as described above.

======================================= ================================ ========================= =====================
Figure                                  Target                           Release 1.4               Release 1.3
======================================= ================================ ========================= =====================
Sign-off, tile and top                  SIGNOFF PASS, release bars       tile 28, ECO top 31       tile 27, top 29
                                                                         passed                    passed
Cells at the top                        0 added, removed, moved, resized 0, 0, 0, 0 (39 nets       -
                                                                         rerouted)
Masks that differ                       metal and via from M1 and V1 up  M1 to M7, V1 to V6        -
Top setup at SS, hold at FF             +5 ps or more                    +30.9 ps, +6.0 ps         +30.9, +6.0 ps
Flat setup at SS, both modes            +5 ps or more                    +21.6 ps, shift +265.9    +21.6, +264.1 ps
Flat hold at FF, both modes             +5 ps or more                    +8.1 ps, +8.1 ps          +8.1, +8.1 ps
New paths, setup and hold               listed                           +115.9 ps, +38.9 ps at    -
                                                                         worst
Skew across the hierarchy, SS and FF    within 0.5 ps of release 1.3     31.8, 24.5 ps             31.8, 24.5 ps
Latest sink, core and AXI clock         within 0.5 ps of release 1.3     363.4, 349.6 ps           363.4, 349.5 ps
Pins and outline                        release 1.2 pin tables           equal                     equal
Power, workload at TT                   at most 163.2 mW                 162.69 mW, tile 9.67 mW   162.69, 9.67 mW
Static drop, top                        at most 2%                       0.65% VDD, 0.98% VSS      same
Clock-pin slew at TT, top               at most 60 ps                    27.9 ps                   27.8 ps
Top SLVT share, spares left out         at most 5.5%                     0.55%                     0.55%
Spare reach                             reported after the ECO           37.48 um, 98.13% within   24.33 um, 100%
                                                                         25 um
Scan chains                             release 1.3's lengths            8 x 6,646, 5,338, 5,337   same
Coverage, lines and branches            at least release 1.3's           99.72%, 99.50%            99.72%, 99.50%
Mutants, all and control                at least release 1.3's           28 of 30, 16 of 20        28 of 30, 16 of 20
Clear and ID mutants (own)              every one caught                 23 of 23 (development     -
                                                                         run, outside the release)
DRC, LVS                                no class beyond a stock block's  0, 0                      0, 0
Block time                              at most 2,048 cycles             2,048                     2,048
Tile                                    unchanged                        DEF and GDS equal by      -
                                                                         checksum
======================================= ================================ ========================= =====================

Every target is met, and no target needed a spare buffer or inverter pair for hold or slew.


What was not checked
--------------------

- The gate-level runs of the clear cannot see a count above 255, so a top byte missed by the ECO
  would be caught only by equivalence (which proves all 16 bits). Saturation and counts above 255
  are tested on ``ags_core_events`` alone (``make eco-counter``).
- No case writes the clear on the very edge where an AXI reset acts.
- The SRAM has a typical view only, so the top's SRAM paths, power and drop remain estimates.
