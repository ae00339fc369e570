Verification plan
=================

The shard is verified by one self-checking testbench, ``ags_shard_tb`` in ``tb/``, written from the
interface description and the specification. It places ``ags_shard`` as ``dut`` among models of
everything that the shard talks to, drives the reference cases of ``tests/cases/`` through it and
compares every port against the documents. The tile is tested where it stands, through the same
bench, as ``dut.u_tile_0`` to ``dut.u_tile_7``.

Each run ends with ``BENCH PASS`` as its last line only when every check of the run has passed.
Otherwise it prints ``BENCH FAIL`` with the number of errors, after one ``ERROR`` line for each
failed check. A watchdog ends a run that is still going after 70,000 core cycles (120,000 in
``late_stats``).

Testbench
---------

Every bench agent drives its inputs on the falling edge of ``clk`` and samples the shard's outputs
there, so a transfer is decided half a cycle before the rising edge that takes it, and nothing in
the bench races the shard's registers.

================== ====================================================================================
Agent              What it does and checks
================== ====================================================================================
Clock and phase    ``clk`` at the period that the run is given (``+period_ns``, 0.889 ns). ``clk_div_en``
                   is high on every second cycle. ``+phase=0`` puts it high on the even cycles counted
                   from the release of the first reset, ``+phase=1`` on the odd ones. The bench keeps its
                   own copy of the ``axi_clk`` edges from the rule in the interface (section Clocks and
                   phase) and runs its AXI4-Lite master on them.
Upstream partner   Transmitter of the ring input with its own reset, which lowers ``ring_in_tx_up``.
                   It counts credits from zero, sends only with a credit, clears its count and
                   abandons its message when ``ring_in_rx_up`` falls, and either discards the rest of
                   an abandoned message or sends it again whole. It can hold each STATS until a given
                   number of cycles after the end of its BLOCK, or until a given cycle, and insert
                   random gaps. It keeps the ring controller's injection rule, except where a run
                   breaks it on purpose. It fails the run when more than 8 credits are outstanding,
                   on a credit while ``ring_in_rx_up`` is low, and on a credit more than 3 cycles
                   into its own reset.
Downstream partner Receiver of the ring output with its own reset, which lowers ``ring_out_rx_up``. It
                   follows the receiver rule of the interface: no credit while ``ring_out_tx_up`` is low,
                   then one credit for every free entry of its 8, then one for each entry that it
                   drains. Draining can stall at random or for a given time. It fails the run on a flit
                   without a credit, on ``ring_out_valid`` while ``ring_out_tx_up`` is low, and on
                   flits into its reset beyond the credits that were outstanding when the reset began.
Scoreboard         Each message that the upstream partner starts is sorted as the shard must treat it.
                   Every whole BLOCK holds a STATS slot until its STATS has left. A STATS that finds
                   its BLOCK's slot free is taken into it, a second one for a held slot is dropped,
                   and one whose BLOCK holds no slot is forwarded unchanged. CUT headers between
                   messages are forwarded, headers of type 3 and stray payload flits are dropped.
                   BLOCKs, STATS without a slot and CUT headers must leave unchanged and in arrival
                   order. A message cut upstream, by its partner's reset or by a header inside its
                   payload, must leave with exactly the flits that were sent, followed by a CUT
                   header. STATS from the slots are matched by ``src``, ``half`` and ``seq`` against
                   ``out_stats.hex``, header and payload exactly, and must leave in block order, each
                   after its whole BLOCK and before the header of the BLOCK two places later.
                   A STATS that a fall of ``ring_in_tx_up`` declares lost for a forwarded block
                   in the oldest slot must leave ahead of a BLOCK that arrives after the fall.
                   Nothing else may leave.
Load master        Offers the 1,024 beats of ``local.hex`` with optional random gaps. The bench fails
                   the run when ``load_ready`` is high while a pass runs.
Statistics sink    Takes the 64 beats and compares them exactly with ``stats.hex``, ``stat_last`` only
                   on the 64th. ``stat_valid`` and the beat must hold until taken. ``stat_ready`` can
                   stall at random, or stay low after a given number of beats.
AXI4-Lite master   One write and one read at a time, each on its own channels, with address and data
                   of a write on the same or different edges and random response stalls. It checks
                   that the shard's AXI outputs change only on ``axi_clk`` edges (asynchronous reset
                   assertion aside), that responses come only for transfers taken, that ``bvalid``,
                   ``bresp``, ``rvalid``, ``rdata`` and ``rresp`` hold until taken, that every
                   ready and response valid is low from 4 core cycles into an AXI reset, and that no
                   ready rises before the third ``axi_clk`` edge after the release.
Pass-through       Random ``pt_in_data`` in every cycle of every run. ``pt_out_data`` must equal the
                   word of 10 cycles earlier in every bit, through every reset.
Reset monitor      From the second core edge of a core reset to its end, ``load_ready``,
                   ``stat_valid``, ``ring_in_credit``, ``ring_out_valid``, ``ring_in_rx_up`` and
                   ``ring_out_tx_up`` must be low, and all six must stay low until the third core
                   edge after ``rst_n`` rises. No control output may be unknown.
================== ====================================================================================

A pass of a case programs ``OWN_ID``, ``SCALE`` and ``BLOCK_COUNT`` from ``params.hex``, loads the rows,
writes ``CTRL.START``, reads ``STATUS.BUSY``, and only then sends ``in_flits.hex``. It ends when the
statistics are back, every expected message has left the shard and the link is idle. The bench
then reads ``STATUS`` (idle, ready to load, both links up), ``BLOCKS_DONE``, ``CUT_COUNT`` and
``ERROR``. The error bits that a case must set follow from its stream and rows: a nonfinite local
value, a nonfinite value in one of the first ``BLOCK_COUNT`` blocks, a cut message, a header of
type 3 or a stray flit, and a STATS from a slot that leaves with ``lost`` set although no
incoming STATS of its block had it. ``ERROR`` must hold those bits and no others than the run
itself provokes.

Block time
~~~~~~~~~~

``FIGURE block_cycles`` is the steady-state time between block completions, seen at the ring
output. The bench records the cycle in which the header of each merged STATS leaves. With ``n``
computed blocks, it prints ``(t[n-1] - t[1]) / (n - 2)`` rounded up, so the first block's pipeline
fill is left out. A STATS of a computed block is sent as soon as both ``P7`` and the incoming STATS
are there, so in steady state this interval is the compute time of one block. The specification's
limit is 2,048 cycles at 8 lanes. The runs ``workload`` and ``late_stats`` print the figure and
fail above the limit. Sign-off takes ``bench_block_cycles`` from ``workload``, which is also the
activity for power.

Runs
----

The runs are listed in ``design.json`` and ``designs/ags_tile.json``. Together they take about
11 seconds of processor time on the RTL, 3 of them in ``late_stats``.

============== ===== ======================================================================================
Run            Phase What it does
============== ===== ======================================================================================
workload       0     Case ``workload``: six blocks back to back with each STATS directly after its BLOCK,
                     every port ready. Prints ``block_cycles``. The first two BLOCKs find both buffers
                     free and must cross the link at one flit per cycle (513 flits in at most 521
                     cycles).
late_stats     1     Case ``late_stats``, each STATS held until 2,600 cycles after its BLOCK has been sent,
                     so it arrives more than a block time late, before or after ``P7``. Prints and checks
                     ``block_cycles``. Then a pass of 37 copies of the workload's first block, whose
                     STATS are timed from the merged STATS of the early ones so that each completes at
                     one cycle from 16 before to 16 after ``P7`` reaches the merge. Every merged STATS
                     must be exact, and the sweep must show both orders of arrival.
basic          1     Case ``basic`` with random gaps and stalls at every port, AXI response stalls included.
                     A copy of the first STATS follows it while its slot still holds it, and must be
                     dropped with ``ERROR.UNEXPECTED``. Then a pass of the workload's first block with
                     the downstream partner held, so that 16 CUT headers fill its entries and the
                     transmit queue and the next head waits for a transmit credit: a CUT header, a
                     forwarded STATS, the claimed BLOCK and a forwarded BLOCK in turn. The claimed
                     block's STATS is cut by the next header while its slot waits for all of it
                     (``lost``, ``CUT_COUNT``), a copy of the forwarded block's STATS, sent with gaps, is
                     cut after its slot has taken the first (``ERROR.UNEXPECTED`` and ``CUT_COUNT``),
                     and a forwarded STATS is cut while the queue is full. The lost STATS of the claimed
                     block then gets 8 credits for its 9 flits and is dropped by the downstream
                     partner's reset.
stat_stall     1     Case ``special`` with random stalls. ``stat_ready`` stays low after tile 0's eight
                     beats. ``CTRL.START`` is written then and must set ``ERROR.START_REJECTED``, keep
                     ``STATUS.BUSY`` high and leave every record intact.
forward        0     Case ``forward``: forwarded BLOCKs, whose STATS leave from their slots unchanged and
                     in block order after the merged STATS of the computed one. A second
                     ``CTRL.START`` in mid-pass must be rejected. Then case ``workload`` sent as BLOCK 0,
                     BLOCK 1, BLOCK 2, STATS 0, STATS 1, STATS 2, against the injection rule. The header
                     of BLOCK 2 must declare only STATS 0 lost, which leaves with ``lost`` set. The real
                     STATS 0 then finds no slot and is forwarded unchanged, and the other STATS stay
                     exact.
core_reset     0     Core reset of 40 cycles, 300 flits into the second BLOCK, with the downstream side
                     stalled so that the shard's queues are full, and AXI reads and writes going on all
                     through it. ``CTRL.START`` during the reset is rejected, ``STATUS`` shows the reset,
                     every AXI transfer completes. The rows are offered again from the first cycle after
                     the release. ``ERROR.CORE_RESET`` is set, both links come back with every credit,
                     and the whole case then passes exactly. Then the clears of ``LOST_COUNT`` in and
                     after a core reset.
link_reset     1     Case ``forward`` sent in pieces, with one more block claimed than the case computes.
                     The upstream partner's own reset between BLOCK 0 and its STATS declares STATS 0
                     lost, but STATS 0 arrives before ``P7`` and must leave merged and exact, without
                     ``lost``. A second partner reset 200 flits into the pass's last claimed BLOCK, with
                     nothing after it: the cut message must leave as sent with a CUT header behind it,
                     ``CUT_COUNT`` and ``ERROR.CUT_MESSAGE`` must step, and the pass must end with the
                     case's statistics, because the cut block counts. A partner reset between the
                     forwarded BLOCK 1 and its STATS: the shard sends that STATS with ``lost`` set and
                     empty pairs, and the real one, sent after that, is forwarded unchanged. A partner
                     reset inside the STATS of BLOCK 2 while its slot takes it: lost as well. BLOCK 3
                     gets no STATS and is declared lost by the STATS of BLOCK 4. Then a pass of case
                     ``basic``'s first block alone: after a partner reset, the STATS of its second block,
                     whose BLOCK never passed, must leave unchanged ahead of the lost STATS 0. A partner
                     reset of 2 cycles after a forwarded BLOCK: its lost STATS must leave ahead of the
                     next BLOCK. The downstream partner's reset in a forwarded BLOCK that arrives with
                     gaps: the shard abandons it, sends nothing without a credit, and its STATS still
                     leaves from the slot. A core reset on an idle link:
                     both links must get every credit back. Core and partner resets released with a
                     skew of -2 to 2 cycles, each side. Next, on the rows of case ``special``, the STATS of
                     its computed last BLOCK is cut by a CUT header after 3 of its 8 payload flits and the
                     link stays silent for 3,000 cycles, in which ``CUT_COUNT`` must step by one,
                     ``ERROR.CUT_MESSAGE`` and ``ERROR.STATS_LOST`` must be set and the STATS must leave
                     with ``lost`` and ``P7`` exactly, before BLOCK 0 and its STATS pass as usual. Then, in
                     a pass of its own, BLOCK 0 is followed by 7 CUT headers and its STATS, whose payload flits
                     come 6 idle cycles apart: the stale headers in the receive FIFO's free entries must not
                     cut it, so it merges without ``lost`` and ``CUT_COUNT`` stays.
axi_reset      0     ``SCALE``, ``OWN_ID`` and ``BLOCK_COUNT`` written between the blocks of a pass, then an
                     AXI reset with a write whose data is late and a read whose response waits. A write
                     and a read offered in the first AXI cycle after the release must be taken within 5
                     AXI edges. The registers are back at their reset values, ``BLOCKS_DONE`` is kept, and
                     the pass ends with exactly the case's results. A stray flit during a second AXI
                     reset is not recorded. Then the clears of ``LOST_COUNT`` around an AXI reset.
phase_even     0     Both resets at their minimum lengths together from a random start. Register checks,
                     the crossing events below, the reset sweeps, and the clears of ``LOST_COUNT``
                     placed against lost-STATS pulses.
phase_odd      1     The same at the other phase.
reset_lengths  1     From a random start, both resets together at their minimum lengths (32 and 16 core
                     cycles), then an AXI reset of 16 cycles alone in mid-pass and mid-traffic, a core
                     reset of 32 cycles alone in mid-BLOCK, and both together in mid-BLOCK. Each pass that
                     survives, and a last one, must give the case's results.
reload         0     Case ``basic``, with the rows of case ``special`` offered during the pass, so that
                     the load waits for the pass's end. Then case ``special`` on the new rows, case
                     ``saturate``, whose ``SCALE`` has exponent 255 and whose merged sums saturate, and
                     case ``lowest``, in which every score of some columns is ``0xFF7FFFFF``. Tile 0's
                     pairs of those columns tie with the empty pair that starts the chain, which must
                     not win the tie, and each such column must leave with a sum of 32.
============== ===== ======================================================================================

Register checks read every register's reset value, write each unlisted address (``SLVERR``, no
effect, read data zero), write read-only registers (no effect), write byte strobes on ``SCALE``,
``BLOCK_COUNT`` and ``OWN_ID``, write address and data on different edges in both orders, send the
data beats of two writes ahead of both addresses (the shard holds one write at a time, so each
write must be answered and each register must take its own value), clear
``ERROR`` by writing ones, and present a read and a write of ``SCALE`` together. The two must be
taken on the same AXI edge, and the read must return the old value.

Crossing events are each made once, in one cycle, and must be recorded exactly once: a stray
payload flit (``ERROR.UNEXPECTED``), a STATS cut by the next header (``CUT_COUNT`` up by one and
``ERROR.CUT_MESSAGE``, and a CUT header after the cut flits), a header of type 3 ended by the next
header (``ERROR.UNEXPECTED``, ``CUT_COUNT`` unchanged), a STATS cut by a CUT header (one CUT
leaves in its place), a CUT header between messages (forwarded unchanged, no error),
``LOAD_COUNT`` after 500 and 501 beats, one nonfinite load beat (``ERROR.NONFINITE_LOCAL``), and
1,024 beats in all (``LOAD_COUNT`` zero). Every ``CTRL.START`` of every
run must start exactly one pass, or a second start would set ``ERROR.START_REJECTED``.

The reset sweeps start a pass with ``BLOCK_COUNT`` 0, whose 64 beats are known (maximum minus
infinity, sum zero, no positive pair), and assert a reset at every core cycle from 4 before to 10
after the launch of the ``CTRL.START`` write. The write is taken on the AXI edge two cycles after
its launch, and the start acts on the next core edge.

============== ==================================================================================
Reset          Outcome that the bench requires
============== ==================================================================================
AXI            One pass when the reset is asserted after the write's AXI edge (offset 2 or more),
               none before; ``ERROR`` zero.
Core           No pass. Up to offset 1 the write meets a core in reset and must set
               ``ERROR.START_REJECTED``. From offset 3 the pass has started and must end with
               ``ERROR.CORE_RESET`` and no rejection. At offset 2 the start reaches the core in the
               cycle that the reset arrives, and either bit is accepted.
Both           No pass; no bit but ``ERROR.CORE_RESET``.
============== ==================================================================================

After every step ``STATUS`` must show an idle shard with both links up, and a plain
``CTRL.START`` after the sweep must give one pass. A second sweep sends a stray flit at every
cycle from 24 before to 8 after an AXI reset of 16 cycles. An event sent 4 or more cycles after the
release must be recorded, and no other bit may appear.

Coverage of the rules
---------------------

============================================== ==============================================================
Rule or finding                                Runs
============================================== ==============================================================
Design review R1 (STATS right after its BLOCK  ``workload`` and ``late_stats``, exact column statistics and
and more than a block time late)               ``block_cycles``
R2 (column partials read before overwrite)     The tile's assertion in every run; ``workload`` at 8 lanes
R3 (block time at most 2,048)                  ``workload``
R4 (both phases; core reset in AXI traffic)    Every phase-0 and phase-1 run; ``core_reset``
R5 (core reset alone in mid-BLOCK from each    ``core_reset``, ``link_reset``, ``reset_lengths``
side; release skew)
R6 (one-cycle events at both phases)           ``phase_even``, ``phase_odd``; START in every run
R7 (reload with new rows; load at a pass's     ``reload``
end)
T1 (shard reset with an idle link)             ``link_reset``
T2 (injection rule)                            The rule is the ring controller's. The upstream partner keeps
                                               it in every case; ``forward`` breaks it on purpose and
                                               checks the lost-STATS outcome.
T3 (STATS lost in the upstream reset)          ``link_reset``; ``forward`` (third header); case
                                               ``special`` in ``stat_stall`` and ``reload``
T4 (settings written, AXI reset in a pass)     ``axi_reset``, ``reset_lengths``
T5 (START while the records are returned)      ``stat_stall``
M1 (every BLOCK holds a slot)                  ``forward``; the block-order and BLOCK ``b + 2`` checks in every
                                               run
M2 (last BLOCK cut by an upstream reset)       ``link_reset``
M3 (late STATS after a lost one)               ``link_reset``, ``forward``
Ring model counterexamples 1 to 9              1, 2 and 9 in ``forward``, 3 to 6 and 8 in ``link_reset``, 7 in
                                               ``late_stats``
Minimum reset lengths, random start            ``reset_lengths``, ``phase_even``, ``phase_odd``
Transfer in the first cycle after each reset   ``core_reset`` (load), ``axi_reset`` (write and read), link
                                               partners in ``link_reset``
Design review N2 (the clear's edge and the     ``phase_even``, ``phase_odd``; the clear bench
step that it drops)
N3 (``ID`` bit 0 ahead of the read data hold)  ``phase_even``, ``phase_odd``, ``axi_reset``
Pass-through latency                           Every run
============================================== ==============================================================

Readings of the contract
------------------------

Where the documents leave a number open, the bench takes the following reading.

- "The first core cycle after the core reset is released (synchronizer stages included)": the
  two synchronizer stages, one cycle of logic and the boundary register. ``load_ready`` must be
  high no later than the fourth core cycle after ``rst_n`` rises.
- "The first AXI cycle after the AXI reset is released": a write and a read offered from the
  release must be taken within 5 ``axi_clk`` edges.
- A core reset's port holds start at the second core edge after ``rst_n`` falls.
- Two synchronizer stages and a boundary register lie between a reset pin and its ports, so no
  port leaves its reset state before the third edge of its clock after the reset's release:
  ``load_ready``, ``stat_valid``, ``ring_in_credit``, ``ring_out_valid``, ``ring_in_rx_up`` and
  ``ring_out_tx_up`` on ``clk``, and the three AXI readies on ``axi_clk``.
- A STATS that a fall of ``ring_in_tx_up`` declares lost, for a forwarded block in the oldest slot,
  is ready at once ("as soon as it is the oldest"), so it leaves ahead of every BLOCK whose header
  arrives after the fall ("a ready STATS before the next forwarded BLOCK").
- A ``CTRL.START`` that reaches the core in the cycle in which a core reset arrives may end either
  as rejected or as a pass ended by the reset.
- ``ERROR.CORE_RESET`` must be set when a core reset ends a pass. After a core reset with no pass
  running the bench accepts the bit either way.

Mutants and coverage
--------------------

Sign-off draws mutants of the RTL and requires the runs to catch most of them. The shard and the
tile each have their own draw, the tile's from its RTL alone, with every tile copy mutated. The
survivors below, of the draws with the default seed, change no port in a way that the documents
define, so no test at the ports can catch them. The mutant check meets its bars with them, so they
are not open items.

==================== ================================== =====================================================
Place                Change                             Why no test at the ports sees it
==================== ================================== =====================================================
``ags_fp_add``, tile Bit 27 of the saturation value of  A sum inside a tile is at most the number of scores
6's merge            the final adder inverted           merged into it (16 for each block of a pass), far
                                                        inside the FP32 range, so that adder never saturates.
                                                        The top's merge, which takes outside sums, saturates
                                                        in case ``saturate``.
``ags_stats_return`` The data gate of the statistics    ``stat_data`` then takes a stale beat in the cycle
                     port also opens two cycles early   after a beat is taken, while ``stat_valid`` is low,
                                                        and the right beat when ``stat_valid`` rises. The
                                                        interface fixes ``stat_data`` only while
                                                        ``stat_valid`` is high.
``ags_sequencer``    The write of STORED into a remote  The write happens only when a block's last flit is
                     buffer's state ignores the reset   stored in the first cycle of a core reset. The
                                                        receiver is reset in that cycle, so the next cycle of
                                                        the reset clears the state again. Only a reset of one
                                                        cycle, far below the minimum of 32, keeps it.
``ags_feed_engine``  ``blocks_left != 0`` stuck at 1 in The engine then reads up to two more words for each
                     one engine                         of its tiles after the last block of a pass, or at
                                                        the start of a pass of no block. The configuration
                                                        beat of the next pass empties the tiles' buffers, so
                                                        these words are never used, and a pass of no block
                                                        ends a few cycles later, a time that no document
                                                        fixes.
``ags_stats_merge``  A STATS slot at the east end is    The slot's open bit only gates its ready and lost
                     never closed                       flags, and the receiver's slot table raises those for
                                                        open slots only. A release or a sent STATS clears
                                                        them.
``ags_shard``        ``feeds_idle`` stuck at 1 at the   No engine runs while no pass runs, except for a few
                     load port                          cycles after a pass whose claimed block was cut,
                                                        while the engines' enable falls. They read nothing
                                                        then, so ``load_ready`` only rises a few cycles
                                                        earlier, a time that no document fixes.
``ags_fp_mul`` and   The sign of the scaled lower sum,  Every sum that a tile merges is +0, 1.0 or the
``ags_fp_add`` of a  or of the larger operand of the    result of an earlier tile merge. The chain starts at
tile's merge         final adder, stuck at 0            tile 0 from the empty pair, and the incoming pairs
                                                        join only in the top's merge. A merge of sums that
                                                        are not negative gives one that is not negative, so
                                                        both signs are always 0.
``ags_tile``         Bit 1 (``last``) of ``rc_out_ctl`` The next tile reads the bit only to end its
                     inverted                           block-in-progress flag, which holds back its row
                                                        records. The top asks for the records only after the
                                                        sequencer's wait of 24 cycles after a pass's last
                                                        beat, which leaves tile 7 after 19, so no block is
                                                        in progress then, and the count of scores still to
                                                        join holds them back alone. Tile 7's ``rc_out`` is
                                                        not connected.
``ags_acc_ring``     The first stage of the             The stage keeps its value through a reset and can
                     accumulator's valid line ignores   send one valid down the line after the release.
                     the reset                          The last flags beside it are 0 by then, because the
                                                        tile's position count, which the reset clears, marks
                                                        no last chunk from the second cycle of a reset, and
                                                        the tag line is 9 stages long, far below the minimum
                                                        reset of 32 cycles. So no score leaves.
                                                        It only writes accumulator 0, which the reset has
                                                        filled with arbitrary values anyway, and the first
                                                        chunk of a row starts from +0 without reading it.
``ags_pair_merge``,  ``take_valid[5]`` stuck at 1 (the  The gate of delay-line stage 5 and of the exp2 unit
tile 4's merge, top  valid of the beat that delay-line  then stays open on idle cycles as well. Every beat
draw                 stage 5 takes)                     still moves one stage a cycle, so no output changes;
                                                        only power does. Sign-off's proof that nothing
                                                        changes did not finish on the whole top, so it
                                                        counts as a survivor (release 1.1).
==================== ================================== =====================================================

A draw with seed 2 leaves survivors of the same kinds: the rounding of a tile merge's multiplier,
which only one pattern of a product's low bits in 2^23 reaches, clock gates of the statistics
return, the forwarder and a tile's local buffer forced open, whose extra loads nothing uses, and a
tile's gate that only ``test_mode`` opens.

A mutant that shows only when ``scan_en`` rises, such as a clock gate's test enable stuck at 0, has
no result at the ports of the RTL: the layout flow stitches the scan chains, ``scan_out`` is tied
low in the RTL, and sign-off holds ``scan_en`` at 0 for the inserted scan and sets such mutants
aside once its analysis finishes.

In the sign-off run of ``runs/shard-signoff.rst``, all runs together reach 99.72% of the top's
lines (1,438 of 1,442) and 99.33% of its branches (594 of 598), and 100% of the tile's. Three of
the four branches left are guards that no legal input reaches: the receiver's drop of a cut STATS
(two places) never finds its FIFO empty, because the header that cut the STATS is in it, and the
transmitter never finds a payload flit at the head of its queue between messages. The fourth
clears the assertion counter of a local store when a reset ends before the assertions are armed,
which no run does, because every reset lasts longer than eight cycles.

Four-state reset check
----------------------

The runs above are two-state and start from zeros, all ones or random values. ``make reset-xcheck``
adds a short four-state simulation of the RTL, in which every register starts unknown. Its
testbench, ``tb/ags_reset_xcheck_tb.sv``, holds ``rst_n`` for 32 core cycles and ``axi_rst_n`` for 16
from the first cycle, with both link partners up and ``clk_div_en`` running. From the eighth core
cycle, when both resets have acted, it requires every control output to be 0 or 1 in every cycle
for 400 cycles, through both releases, 64 cycles of AXI reads, AXI writes and load beats, and idle
cycles. The control outputs are the link valids, heads, credits and up levels, ``load_ready``,
``stat_valid``, ``stat_last``, the AXI readies, valids and responses, and ``scan_out``. The run must
also see 8 credits on ``ring_in_credit`` and an answered read and write. The script exits non-zero
on an unknown output, on a simulator error and on a run that ends without its summary.

``make reset-xcheck-selftest`` runs the same check on a copy of the RTL in the build folder whose
sequencer state has no reset, and passes only when the check fails on it, as it does: ``load_ready``
is unknown from the core's release on.

An RTL simulation in four states is optimistic. An ``if`` or ``case`` on an unknown value takes one
of its branches, so an unknown register behind such a decision can still drive known outputs. The
check therefore finds the unknowns that reach a port through logic that passes them on, and the
gate-level runs from random starts cover the rest.

Core reset edges
----------------

``make reset-edges`` runs a bench of its own, ``tb/ags_reset_edges_tb.sv``, beside the locked one,
at both ``clk_div_en`` phases (about 10 seconds). It uses the locked bench's package and agents.

================ ======================================================================================
Run              What it does and checks
================ ======================================================================================
``load_edge``    Loads the rows of case ``workload``, then those of case ``basic`` with ``load_valid`` held
                 high, so beat 1,023 is taken on core edge N. ``rst_n`` falls between N and N + 1 for 32
                 core cycles. After the release ``LOAD_COUNT`` must read 0, and a pass of ``basic`` must
                 give its STATS and its 64 record beats exactly, so beat 1,023 must be in SRAM 3 at
                 address 255. A control run drops ``rst_n`` one edge later.
``reset_start``  Asserts ``rst_n`` in each core cycle of an AXI cycle, once with no START and once with a
                 START taken in each AXI cycle from two before to two after the one in which ``rst_n``
                 asserts. Every case must set ``ERROR.CORE_RESET`` and no other bit but
                 ``START_REJECTED``. A START taken before the assertion may start a pass that the reset
                 ends, with no statistics; one taken after must set ``START_REJECTED``. A plain START
                 must then give one pass.
================ ======================================================================================

On the RTL of release 1.5 the load runs fail with 16 errors each (``make reset-edges-before``).
A race between ``axi_clk`` registers on an asynchronous assertion needs real delays, so no
zero-delay run can fail on it; ``make reset-reach`` covers it in the netlist (checks beyond
sign-off).

Running the bench
-----------------

Sign-off builds and runs the bench with ``signoff run signoff/ags_shard.toml --only design,bench``.
To run one test by hand, build with Verilator (``--binary --timing``) from the files of
``design.json``, the platform's model of ``fakeram_256x128`` with each write replacing the old word,
and the platform's model of ``ICGx1_ASAP7_75t_R``, then start the program from the project's root
with a run's plusargs and ``+period_ns=0.889``. ``+verbose=1`` prints each message and reset
step, ``+cases=DIR`` reads the cases from another folder, and ``+watchdog=N`` sets the watchdog.

Checks of LOST_COUNT
--------------------

``LOST_COUNT`` at 0x028 counts the STATS that the shard declares lost, and a write with ``WSTRB``
bit 0 set clears it (interface description, Registers). ``tb/``, which equals the locked testbench,
checks the count, the clear and ``ID`` (0x41475303) in the twelve runs that sign-off makes on
``rtl/`` and on the netlists. The count's checks are described here and the clear's in the next
section.

Release 1.2 added the count by an ECO on the routed release 1.1 top, and its bench change was kept
as a patch until release 1.3 put the count into ``rtl/`` and ``tb/``. Release 1.4 added the clear
the same way, by a metal-only ECO on the routed release 1.3 top, and release 1.5 put it into
``rtl/`` and ``tb/``. The cases in ``tests/cases`` did not change.

Model of the count
~~~~~~~~~~~~~~~~~~

The bench counts the STATS that the shard itself declares lost. It watches the ring output
and counts each STATS header that leaves with ``lost`` set, unless that header left as an upstream
shard sent it: a STATS forwarded without a slot, or one that its slot took whole from upstream with
``lost`` already set. The last STATS with the same ``src``, ``half`` and ``seq`` that the upstream
partner sent decides between the two. A header counts as soon as it leaves, even when the
downstream partner's reset then drops the rest of the message. A core reset and a clearing write
clear the model, and an AXI reset does not.

Every read of ``LOST_COUNT`` on the AXI port is judged against the model, whichever task made it.
It must answer ``OKAY`` with bits 31:16 zero. A read taken on an ``axi_clk`` edge R must equal the
model of core cycle R-4, R-3 or R-2, which is the RTL's latency or one core cycle either way
(section Clearing LOST_COUNT, Exact checks). In the first three cycles of a core reset, 0 is
accepted as well.

Every read of ``ERROR`` is judged in the same way: ``STATS_LOST`` must be set exactly when a counted
header has left since the last write that cleared the bit or the last AXI reset. A read is not
judged when a header left within 6 cycles before it, or from 6 cycles before that clear to 2 after
it. Each STATS that the bench expects lost by the shard's own declaration (``expect_lost`` and the
STATS made lost by a short partner reset) must have been counted by the end of its pass.

Checks by run
~~~~~~~~~~~~~

=================== ==========================================================================================
Run                 What is checked
=================== ==========================================================================================
every run           ``LOST_COUNT`` is read after each check of ``ERROR``, so at the end of every pass. It must
                    stay 0 in ``workload``, ``late_stats``, ``reset_lengths``, the first pass of ``basic`` and
                    the pass of ``core_reset``.
phase_even,         Reset value 0. A write of all ones to 0x028 answers ``OKAY`` and leaves 0. 0x02C,
phase_odd           0x030, 0x100 and 0xFFC answer ``SLVERR``. ``ID`` reads 0x41475303. The clear's cases
                    follow (section Clearing LOST_COUNT).
basic               One lost STATS (the claimed block's STATS, cut in its slot, whose header leaves before the
                    downstream partner's reset drops it).
stat_stall, reload  One lost STATS (block 1 of case ``special``). The STATS of block 0, which arrives with
                    ``lost`` set, does not count.
forward             Two lost STATS (block 3 of case ``forward``, and STATS 0 declared lost by the third
                    header). ``LOST_COUNT`` is read every 8 cycles while the third header's pass runs and
                    must step while it is read. STATS 2, which arrives with ``lost`` set, does not count.
link_reset          Six lost STATS. ``LOST_COUNT`` is read every 8 cycles through the pass with upstream
                    resets and must step while it is read. Writes to 0x028 with ``WSTRB`` E and 2 leave the
                    count of 6. The core reset on an idle link clears it, and a read offered in the first
                    AXI cycle after that reset returns 0.
axi_reset           Two forwarded BLOCKs first, whose STATS one partner reset of 2 cycles declares lost in
                    the same cycle, so ``LOST_COUNT`` must read 2. The count survives the AXI reset in
                    mid-pass and the second AXI reset, and a read offered in the first AXI cycle after the
                    second one returns 2.
reset_lengths       A read offered in the first AXI cycle after both resets at their minimum lengths returns 0.
=================== ==========================================================================================

Changed lines of the release 1.1 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changed two lines of the release 1.1 bench. Every other line of the change was added,
so each check of the release 1.1 bench still runs as it was written.

======================== ===== ===================================== ==========================================
File                     Line  Release 1.1                           Release 1.2 and reason
======================== ===== ===================================== ==========================================
``tb/ags_tb_pkg.sv``     26    ``ID_VALUE = 32'h4147_5301``          ``32'h4147_5302``, the release 1.2 ``ID``.
                                                                     Every check of ``ID`` (register checks,
                                                                     background AXI traffic, ``reset_lengths``)
                                                                     reads this constant.
``tb/ags_shard_tb.sv``   673   ``unlisted[4] = '{12'h028, 12'h02C,   ``'{12'h02C, 12'h030, 12'h100, 12'hFFC}``.
                               12'h100, 12'hFFC}``                   0x028 is ``LOST_COUNT`` now and answers
                                                                     ``OKAY``. 0x030 keeps four unlisted
                                                                     addresses, and 0x02C stays the first above
                                                                     the map.
======================== ===== ===================================== ==========================================

The added reads can move the checks behind them by a few cycles. Where that matters they come after
the existing check. In ``reload`` the rows of the next pass, with a nonfinite value, are loaded soon
after the first pass's check of ``ERROR``, so the read of ``LOST_COUNT`` comes after ``ERROR`` has
been cleared and read back. Placed before the clear, it let ``ERROR.NONFINITE_LOCAL`` rise before
the clear, and the run failed.

Saturation
~~~~~~~~~~

A run of 65,535 lost STATS would take over 500,000 core cycles, far beyond the bench's budget, so
the saturation is tested on the counter alone. ``tests/unit/tb_core_events_count.sv`` places
``ags_core_events`` from ``rtl/`` and checks the count in every cycle against its own model (the event is registered once and the count steps on the next edge, with the event's
pending bit). It holds core resets with the event high, sends single pulses, pulses in consecutive
cycles and 3,000 cycles of random events on every input, then holds the event high for 65,735
cycles, so that the count reaches 65,535 and stays there. Random events at the top follow, then a
core reset, with the event high at the release, and a reset of one cycle.

::

    make lost-count-bench        # the bench on the module of rtl/
    make lost-count-bench-test   # the bench must fail on two defective copies

``make lost-count-bench-test`` copies the module into ``build/lost_count`` without the saturation,
and without the count's reset, and passes only when the bench fails on both. Both fail, because the
first copy wraps to 0 after 65,535 and the second leaves the count unknown from the start.

Mutants of the count
~~~~~~~~~~~~~~~~~~~~

Sign-off draws its mutants over the whole RTL, so few of them fall in the ``LOST_COUNT`` logic.
``make lost-count-mutants`` adds twelve changes of its own to copies of ``rtl/`` in
``build/lost_count/mutants`` and runs every run of the bench on each, in the simulator of
``tools/``, two-state from zeros. The unchanged copy must pass every run, and each change must fail
at least one. The target takes about 5 minutes on 4 threads and is not part of CI.

============================================== ======================================================
Change                                         Runs that fail
============================================== ======================================================
Count steps by two                             basic, stat_stall, forward, link_reset, axi_reset, reload
Core reset keeps the count                     link_reset
Count steps in every cycle                     every run
Count steps on the unexpected-header event     basic, stat_stall, forward, link_reset, axi_reset,
                                               phase_even, phase_odd, reload
Count steps on the cut-message event           the same eight
AXI reset clears the count                     axi_reset
``LOST_COUNT`` decoded at 0x02C                every run
Write of 0x028 answers ``SLVERR``              link_reset, phase_even, phase_odd
Write of 0x02C answers ``OKAY``                phase_even, phase_odd
Bit 16 of ``LOST_COUNT`` reads 1               every run
``LOST_COUNT`` reads ``CUT_COUNT``             basic, stat_stall, forward, link_reset, axi_reset,
                                               phase_even, phase_odd, reload
``ID`` of release 1.1                          core_reset, phase_even, phase_odd, reset_lengths
============================================== ======================================================

A saturation at 65,534 in place of 65,535 survives every run, because no run comes near it. ``make
lost-count-mutants-test`` adds that change and passes only when it is reported as the one survivor,
which it is. The counter bench above catches it.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

These runs were made on ``rtl/`` and ``tb/`` as commit 8ea8068 left them, before the clear::

    signoff run signoff/ags_shard.toml --only lock,design,bench -j 4
    make lost-count-bench lost-count-bench-test
    make lost-count-mutants lost-count-mutants-test

=================================== =====================================================================
Run                                 Result
=================================== =====================================================================
Bench through the sign-off command  ``SIGNOFF PARTIAL``. Lock, design and bench pass (bench 15 of 15 items),
                                    ``bench_block_cycles`` 2,048.
``make lost-count-bench``           Pass.
``make lost-count-bench-test``      Pass. The two copies fail with 1,965 and 69,839 errors.
``make lost-count-mutants``         Pass, 12 of 12 caught, in 4 minutes 37 seconds on 4 threads.
``make lost-count-mutants-test``    Pass, with the saturation at 65,534 as the one survivor.
=================================== =====================================================================

The sign-off of the release 1.3 top ran coverage and the sign-off command's mutants on ``rtl/`` and
``tb/``: lines 99.72%, branches 99.50%, and mutants 28 of 30 over all modules and 16 of 20 in
control logic, as on release 1.2's patched copy, and the bench passed on the routed netlists
(gatesim, 24 of 24). On release 1.2's copy that draw held two mutants of the ``LOST_COUNT`` logic,
the count's saturation compare stuck at 0 and bit 0 of the count inverted, and both were caught (run
``stat_stall``). Its six survivors were all in release 1.1 logic and are the kinds listed above under
Mutants and coverage.

Clearing LOST_COUNT
-------------------

Software clears ``LOST_COUNT`` by a write of 0x028 with ``WSTRB`` bit 0 set, and ``ID`` reads
0x41475303 (interface description, Registers). The clear's cases sit in four runs of the top's
bench, as ``design.json`` and ``designs/ags_tile.json`` list them: ``phase_even`` and ``phase_odd``,
which give both ``clk_div_en`` phases, ``core_reset`` and ``axi_reset``. Sign-off runs them with the
other eight on ``rtl/`` (bench, coverage, mutants) and on the synthesized and final netlists
(gatesim).

A pulse placed against the clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench sees the lost-STATS pulse at the ports, as the core cycle in which the header of a STATS
that the shard declares lost is on ``ring_out``. It makes one with a forwarded BLOCK of 512 random
payload flits, which holds a slot, and a reset of the upstream partner two cycles long, which
declares that slot's STATS lost. The reset is started a tenth of a nanosecond after a falling edge,
so it acts on the next one whatever the order of the processes at that edge. On an idle link with
every credit back, the header then leaves a fixed number of core cycles after the partner's reset
starts (14 in both phase runs, on the RTL and on the netlists). The first use in a run measures that
latency. Each placed case then picks an ``axi_clk`` edge E ahead, starts the partner's reset so that
the pulse falls in cycle E minus the case's offset, and launches the clearing write so that its last
channel is taken on E. When the case is over, the bench checks at the ports that the write was taken
on E and the pulse fell where it was placed, and fails the run otherwise. Each lost STATS costs
about 560 core cycles, because the BLOCK crosses the link at one flit per cycle.

The model of the count records the edge of every clearing write from the handshakes on the AXI
port (0x028 with ``WSTRB`` bit 0 set, on the edge that takes its last channel). The count at a cycle
holds the pulses since the last core reset and since the last clear that has acted by then. A clear
taken on E zeroes the count on core edge E+1, so it holds the pulses from cycle E on. The pulse in
cycle E-1 would step the count on E+1 and is dropped.

Exact checks and the tolerance that remains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every new check of ``LOST_COUNT`` reads it on a quiet link, at least 12 core cycles after the last
pulse, and compares it with exactly the number that the interface description gives for the case.
The bench's model must give the same number. The clear's outcome is exact to the core cycle,
because the pulse and the clear's edge are placed to the cycle and checked at the ports.

The tolerance of the older checks remains where every read of ``LOST_COUNT`` on the AXI port is
judged against the model, whichever task made it. A read taken on edge R must equal the model of
cycle R-4, R-3 or R-2, that is the RTL's latency or one core cycle either way. This matters for
the reads made while lost STATS leave (every 8 cycles in ``forward`` and ``link_reset``). It stays
because the interface description says that the copies of core state follow the core within two
core cycles, and fixes no exact latency from a pulse to a read. The window is three values and not
a range, because a clear inside it makes the model fall.

Cases and their outcomes
~~~~~~~~~~~~~~~~~~~~~~~~

======================== ======================================================= ==========================================
Run                      Case                                                    Outcome that the bench requires
======================== ======================================================= ==========================================
phase_even and phase_odd ``ID``                                                  0x41475303, in every read of it
\                        Pulse in cycle E, E+1, E-1, E-2 and E-3 of a clearing   1, 1, 0, 0 and 0, exactly. The count is 1
                         write with both channels taken on E                     or more before each clear, or the pulse
                                                                                 puts it there before E+1.
\                        Clear in mid-count (3), with a read of 0x028            The read returns 3, then 0.
                         presented with the write and taken on the same edge     ``ERROR.STATS_LOST`` stays set. Two more
                                                                                 lost STATS read 2.
\                        Writes of 0x028 with ``WSTRB`` E, 2, 0 and C and data   ``OKAY`` and the count kept. The addresses
                         all ones, writes of the ten addresses one bit away from answer ``SLVERR``, but for ``CUT_COUNT``
                         0x028, and two writes that do not clear with 0x028 and  and ``STATUS``.
                         strobe 1 on their idle channels
\                        ``WSTRB`` 1 with data all ones, ``WSTRB`` F with data   0, each answered ``OKAY``
                         zero
\                        AW three AXI cycles ahead of W, and W three ahead of    0: the clear acts when the second channel
                         AW, with the pulse in the cycle before the second       is taken and drops that pulse
                         channel's edge
\                        Two clearing writes back to back, the second offered    0, then 1 after one more lost STATS.
                         in the AXI cycle that starts on the first one's         The second write is taken on E+4.
                         response handshake, with the pulse in cycle E+1 of the
                         first
\                        ``BREADY`` held low for 12 AXI cycles after the         1 in a read while the response waits, and
                         clearing write, pulse in cycle E+2                      1 after it
\                        A read of ``LOST_COUNT`` (4) held by ``RREADY`` low for ``RDATA`` stays 4 while ``RVALID`` waits,
                         8 AXI cycles with ``ARADDR`` at word 0, then ``ID`` and and each read returns its value
                         ``LOST_COUNT`` again
core_reset               Clearing write during a core reset, the count at 2      ``OKAY``, 0 during the reset and in the
                                                                                 first AXI cycle after it, 1 after one
                                                                                 lost STATS
\                        Clearing write taken on the first core edge after       0, then 1 after one lost STATS
                         ``rst_n`` rises
axi_reset                A clearing write (``WSTRB`` F) and a read of ``ID``     Nothing taken and the count kept (2).
                         offered through an AXI reset of 32 core cycles          ``RDATA`` bit 0 stays 0 through the reset
                                                                                 and 16 cycles after it with ``ARADDR`` at
                                                                                 word 0, and a read held by ``RREADY``
                                                                                 returns 2.
\                        Clearing write taken on E, AXI reset asserted in core   The response is dropped, the count is 0
                         cycle E with the response still held                    after the reset and 1 after one lost STATS
======================== ======================================================= ==========================================

The saturated count is tested on the counter alone, because 65,535 lost STATS would take about 37
million core cycles at the ports. ``tests/unit/tb_core_events_clear.sv`` places ``ags_core_events``
from ``rtl/`` and compares the count with its own model in every cycle. It clears with a
pulse in each cycle from E-3 to E+2, with the response after one and after three AXI cycles,
clears after a response held for 20 AXI cycles (once), clears counts of 511, 32,768 and 65,535,
counts again from zero after the clear at the top, clears at the top with the event high throughout,
clears in a core reset, and ends with 20,000 cycles of random writes and pulses (632 clears in all,
185 of them with a step dropped). ``make clear-counter`` runs it.

Changed lines of the release 1.3 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 added the cases above to the release 1.3 bench and changed these lines. Every other
check of the release 1.3 bench runs as it was written.

=============================== =================================================================================
Place                           Change and reason
=============================== =================================================================================
``tb/ags_tb_pkg.sv``,           0x41475302 becomes 0x41475303, the release 1.4 ``ID``.
``ID_VALUE``
``lost_model``                  Counts from the last clear that has acted, as above.
``check_lost_read``             The window is the model of three cycles, not the range between the first and
                                the last, as above.
Write monitor                   Also records the edge of each clearing write of ``LOST_COUNT``.
``link_reset``, writes before   Release 1.3 wrote all ones and zero with every strobe, and both had to keep the
the core reset on an idle link  count. They now use ``WSTRB`` E and 2, which still must keep it, so that the
                                core reset after them still clears a count that is not zero.
``startup``                     The outputs are judged from cycle ``+monitors_from`` (3 unless a run sets it),
                                because a netlist from an unknown start needs 8.
AXI master                      Keeps its valids up in an AXI reset while a case offers a transfer there on
                                purpose.
=============================== =================================================================================

Mutants of the clear and the ID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clear-mutants`` (``scripts/clear_mutants.py``) applies each change below as a text edit to a
copy of ``rtl/`` and runs ``phase_even``, ``phase_odd``, ``core_reset``, ``axi_reset``,
``link_reset``, ``reset_lengths`` and the counter bench on it, in the simulator of ``tools/``,
two-state from zeros. The unchanged copy must pass every run, and each change must fail at least
one. The target is not part of CI. Two of the changes give back part of release 1.3's behaviour
(``ID`` 0x41475302, and a clear decoded at another address, which leaves 0x028 without one), so the
bench is also seen to fail on the function that it replaced.

================================================================ ==========================================
Change                                                           Runs that fail
================================================================ ==========================================
Clear without the strobe check                                   phase_even, phase_odd, link_reset
Clear on any address                                             phase_even, phase_odd, core_reset,
                                                                 axi_reset, link_reset
Clear decoded at 0x02C                                           phase_even, phase_odd, axi_reset
Clear on strobe bit 1                                            phase_even, phase_odd, axi_reset,
                                                                 link_reset
Clear for two core cycles                                        phase_even, phase_odd, counter
Clear for as long as the response waits                          phase_even, phase_odd, counter
Clear on the response handshake                                  phase_even, phase_odd, counter
Clear one core cycle late                                        phase_even, phase_odd, counter
Clear address from ``axi_awaddr``                                phase_even, phase_odd, axi_reset
Clear strobe from ``axi_wstrb``                                  phase_even, phase_odd, axi_reset
Clear from ``write_fire`` and the write port's decode            phase_even, phase_odd
Clear from ``write_fire`` with the held registers                phase_even, phase_odd, core_reset,
                                                                 axi_reset
Clear lost while ``BREADY`` is low (``b_pending`` and            phase_even, phase_odd, axi_reset
``axi_bready``)
Clear that misses the count's top byte                           counter
Clear missed at saturation                                       counter
Event wins over the clear at the dropped edge                    phase_even, phase_odd, counter
Step at the dropped edge kept after the clear (count 1)          phase_even, phase_odd, counter
``ERROR.STATS_LOST`` cleared with the count                      phase_even, phase_odd
Read taken with the clearing write returns the cleared count     phase_even, phase_odd
``ID`` unchanged, 0x41475302                                     phase_even, phase_odd, core_reset,
                                                                 axi_reset, reset_lengths
``ID`` bit 0 ORed into the read data register after its hold     phase_even, phase_odd, axi_reset
The same, and in its reset too                                   phase_even, phase_odd, axi_reset
``RDATA`` bit 0 from ``ARADDR`` at word 0 in the AXI reset alone axi_reset
================================================================ ==========================================

All 23 are caught. The top byte and the saturation are caught by the counter bench alone, because
no run at the ports reaches a count of 256. ``make clear-mutants-test`` adds a clear missed at
65,534, where no bench clears, and passes only when that change is reported as the one survivor.
CI runs it and ``make clear-counter``.

Release 1.4 also ran the clear's runs on the routed netlist of its ECO top, with targets and
scripts of its own. Those are kept at its design commit, e0f7d92. A layout built from ``rtl/`` has
its netlists judged by sign-off's gatesim check, which runs every run of the bench, the clear's
cases among them.

Results
~~~~~~~

These runs were made on ``rtl/`` and ``tb/`` as commit fccc7ef left them, unchanged up to commit
4dabdc2, with 4 threads::

    signoff run signoff/ags_shard.toml --only lock,design,bench -j 4 --out build/function/bench
    signoff lock
    make clear-counter clear-mutants clear-mutants-test BUILD=build/function
    make lost-count-mutants BUILD=build/function
    bash scripts/ci.sh    # in a clean clone of commit 4dabdc2, CI_CORES=4 CI_FLOW_CORES=4

=================================== ==================================================================
Run                                 Result
=================================== ==================================================================
Bench through the sign-off command  ``SIGNOFF PARTIAL``. Lock, design and bench pass (bench 15 of 15
                                    items), ``bench_block_cycles`` 2,048. The bench took 146 s.
``signoff lock``                    ``LOCK PASS``, 53 locked files equal.
Coverage and mutants (CI's          Lines 99.72%, branches 99.50%, mutants 28 of 30 over all modules
``bench_ags_shard``)                and 16 of 20 in control logic, as in release 1.4.
``make clear-counter``              Pass, 632 clears, 185 of them with a step dropped.
``make clear-mutants``              Pass, 23 of 23 caught, in 103 s with 4 jobs.
``make clear-mutants-test``         Pass, the one added change survives.
``make lost-count-mutants``         Fail. The first 11 changes are caught, and the script stops at the
                                    twelfth, ``ID`` of release 1.1, because the text that it replaces
                                    (``ID`` 0x41475302) is no longer in ``rtl/``. That change must be
                                    written against 0x41475303.
CI (``scripts/ci.sh``)              24 steps passed, 0 failed.
=================================== ==================================================================

Release 1.4's own results (bench 15 of 15 items on its patched copy, coverage 99.72% of lines and
99.50% of branches, sign-off mutants 28 of 30 and 16 of 20, the patched bench failing on the
release 1.3 RTL, and 5 of 5 runs on its routed netlist) are in ``runs/release-1.4.rst`` and in this
document at commit e0f7d92.
