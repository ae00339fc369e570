Design review
=============

The plan was read against the requirements before any design work, by readers who had no part in
it. Each row gives the failing case that was worked through, its severity, the fix now in the
specification or the reason for none, and the test or run that must show it. Rows T1 to T5 come
from a second reading of the plan, done in the same way, and rows N1 to N5 from the reading of
release 1.4's plan. Test names are the testbench runs listed
in the verification plan (``doc/verification.rst``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With one STATS slot, the order BLOCK b, STATS b, BLOCK b+1 parks STATS b at the FIFO head for
       over 2,048 cycles and stalls BLOCK b+1 (about 2,900 cycles a block). A STATS later than one
       block time lets P7(b) overwrite P7(b-1).
     - high
     - STATS of an open block are taken off the FIFO on arrival. Two slots, each holding whichever
       of P7(b) and STATS b comes first; merged when the other arrives; sent in block order.
     - Ring model (both arrival orders); runs ``basic`` and ``late_stats`` with exact column
       statistics and ``block_cycles``
   * - R2
     - Tile 7 reads pair 15 of block b about S + 15 + 7 (Lm + 2) cycles after the block ends; at 16
       lanes with S = 240 and Lm = 10 that is 339, after block b+1's first update at about 256.
     - high
     - The specification derives S and Lm for the tile as built and shows the margin at the chosen
       LANES. The tile asserts that no pair is updated before the chain has read it.
     - The tile assertion in every run; run ``workload``
   * - R3
     - A configuration beat before every block makes a block 2,049 cycles, above the limit.
     - high
     - Per-block fields ride on ``rc_ctl`` beside the data. One configuration beat per pass.
     - Run ``workload``: ``FIGURE block_cycles`` at most 2,048
   * - R4
     - A synchronizer on the divider lets a shard's ``axi_clk`` sit one core cycle off the die's,
       leaving 62 ps of an 800 ps budget while timing passes, and the AXI flops froze during a core
       reset.
     - high
     - ``clk_div_en`` from the die's clock controller, registered once and never reset, enables the
       divider gate. ``axi_clk`` runs through a core reset.
     - Runs at both phases; core reset alone in mid-AXI traffic; integration rules in the interface
   * - R5
     - A shard reset with 6 flits in its FIFO, 300 flits into a BLOCK: returning no credits leaves
       upstream with 2, returning 8 gives it 10 for 8 entries, and downstream sees a header inside a
       payload. A one-cycle release skew lets a full-credit transmitter send into a receiver in reset.
     - high
     - ``rx_up`` per direction; transmitters count from zero and clear on a falling ``rx_up``; a
       receiver returns its free depth once; a header inside a payload ends and drops the open
       message, counted in ``CUT_COUNT``.
     - Ring model (link reset); runs ``core_reset`` and ``link_reset``
   * - R6
     - A one-cycle core error pulse falls between AXI edges and is lost; a one-cycle AXI START
       strobe is seen on two core edges and starts twice.
     - medium
     - Core events are held until the next AXI edge; START acts once in the core.
     - Runs ``phase_even`` and ``phase_odd``
   * - R7
     - Prefetched chunks of the old rows survive a reload and are used by the next pass; a load
       while feed engine 3 still refills tile 7 meets a feed read on a single-port SRAM.
     - medium
     - Feeds run only for a started pass; the configuration beat empties the tiles' buffers;
       ``load_ready`` only while every feed engine is idle.
     - Run ``reload``
   * - R8
     - Top leaves at about 350 ps and tile leaves at about 550 ps give 200 ps of skew across the
       hierarchy, against 100 ps.
     - medium
     - One insertion target of about 550 ps for every register and SRAM clock pin; tile clock pins
       reached at the target less the tile's own insertion.
     - Project skew and insertion script on the flat layout (not yet built)
   * - R9
     - Neighbour skew charged as hold margin on both sides of every chain bit costs about 14% of
       the tile's cell area in hold buffers, against 8%.
     - medium
     - A 25 ps neighbour skew budget held by the matched trunk, charged once, on the receiving
       tile's inputs.
     - Tile constraints (``doc/timing.rst``); hold-buffer share script (not yet built)
   * - R10
     - The locked ``cells`` is twice each level's estimate, and the size check allows 1.5 times
       that, so a 78,000-cell tile would pass.
     - medium
     - No change to the locked limit. The size target is met through ``LANES``, chosen from the
       first synthesis count, and utilization is checked by the project's own script.
     - First synthesis count in ``runs/``; floorplan check in CI
   * - T1
     - A shard reset alone with an idle link: its transmitter counts from zero, the downstream
       receiver was not reset and has nothing to drain, so it never returns a credit and the ring
       stops.
     - high
     - A forward level ``tx_up``. The receiver returns no credit while ``tx_up`` is low and one per
       free entry when it rises. The reset's minimum length covers the credit round trip.
     - Ring model; run ``link_reset``
   * - T2
     - With no injection rule, a ring controller that injects BLOCK b+2 ahead of STATS b on a link
       deadlocks the shard, which waits for STATS b behind that header.
     - high
     - The interface states the injection rule: one block order round the ring, and BLOCK k enters
       only after STATS k-2 has passed the injection point. With the lost-STATS rule of T3 in place,
       the ring model shows that breaking the injection rule loses and duplicates STATS rather than
       deadlocking, so the rule is still needed for correct statistics.
     - Ring model, with the rule broken as an expected failure; the bench's upstream partner keeps
       the rule
   * - T3
     - A STATS held in a shard's slot is lost when that shard is reset alone; the next shard waits
       for it forever and refuses BLOCK b+2.
     - high
     - STATS b is declared lost when a later STATS or a third open block's header arrives first, or
       when ``ring_in_tx_up`` falls. It is then sent with the ``lost`` flag and P7(b).
     - Ring model; run ``link_reset``
   * - T4
     - The plan sent the configuration once per pass in one section and before every block in
       another; a SCALE written during a pass could then mix two scales in one row's statistics.
     - medium
     - One configuration beat per pass, from settings latched at START.
     - Run ``axi_reset`` (SCALE written and AXI reset between blocks)
   * - T5
     - A new pass started while the row records are returned overwrites records that the sink has
       not yet taken.
     - medium
     - A pass runs until its 64th statistics beat is taken. START before then is ignored and sets
       ``ERROR.START_REJECTED``.
     - Run ``stat_stall``

Findings of the ring model
--------------------------

The Murphi model of the ring (``doc/models.rst``) found three more faults in the first interface.
The fixes changed the architecture of the STATS slots, so they are listed here with the review's
rows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - Only computed blocks held slots. A shard that computed block 0 but not blocks 1 and 2
       forwards both at once while its merged STATS 0 waits for P7, so the next shard sees a third
       open block ahead of STATS 0 and declares it lost, with no reset, at the end of an ordinary
       pass.
     - high
     - Every BLOCK, computed or forwarded, holds one of the two slots until its STATS has left, and
       all STATS leave in block order.
     - Ring model traces 2 and 9; case ``forward``
   * - M2
     - An upstream reset cuts the last BLOCK of a pass. The next shard keeps the message open, its
       transmitter stays inside it, and no later header comes to end it.
     - high
     - A falling ``ring_in_tx_up`` ends the open message as cut, and a shard whose forwarded message
       is cut sends a CUT header in its place, so every shard downstream ends it too.
     - Ring model traces 3 and 8; run ``link_reset``
   * - M3
     - After an upstream reset, a STATS declared lost can be followed by the real one, which
       matches no slot and reaches the ring controller as a second STATS of the block.
     - medium
     - A slot declared lost still takes a STATS that arrives before its own has left. A later one
       is forwarded, and the ring controller keeps the first STATS of each block.
     - Ring model traces 4 and 6

Release 1.2
-----------

Release 1.2 adds ``LOST_COUNT`` by an ECO on the routed release 1.1 top. The counter sits in the core
event hold and counts the transmitter's pulse for each STATS header sent with the shard's own lost
declaration. Its hazards are listed here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Two events in one cycle. A fall of ``ring_in_tx_up`` while both slots wait declares both
       STATS lost in the same core cycle. A counter that stepped by one on the declarations would
       count one where ``ERROR.STATS_LOST`` stands for two.
     - medium
     - The count steps on the transmitter's pulse, not on the declarations. A STATS header takes a
       whole flit cycle and a STATS has nine flits, so at most one pulse falls in a core cycle, and
       the two STATS leave, and count, one after the other.
     - Run ``axi_reset`` (two STATS lost in one partner reset, ``LOST_COUNT`` 2);
       ``make lost-count-bench`` (the event in consecutive cycles, each counted)
   * - E2
     - Crossing to the AXI domain. A count kept in the AXI domain would miss a one-cycle event
       between two AXI edges, as in R6. A count read across the crossing without timing could
       return a value between two counts.
     - medium
     - The count stays in the core domain and steps on the core edge after the registered event,
       with the pending bit of ``ERROR.STATS_LOST``. An AXI read takes the count of its own edge over
       the timed single-cycle paths between the two synchronous clocks, as it takes ``CUT_COUNT``.
     - Every read of ``LOST_COUNT`` judged against the bench's count, with background reads while
       lost STATS leave in runs ``forward`` (phase 0) and ``link_reset`` (phase 1); the ECO's
       sign-off (setup of the new paths)
   * - E3
     - A reset of one domain alone. A count cleared by an AXI reset loses the record of lost STATS
       that software reads after recovering the AXI side. One that a core reset keeps counts STATS
       of a ring state that no longer exists.
     - medium
     - The count is reset only by the core's synchronized reset, as ``CUT_COUNT``. An AXI reset
       clears only the AXI registers.
     - Runs ``link_reset`` (a count of 6 cleared by a core reset and read in the first AXI cycle
       after it), ``axi_reset`` (a count of 2 kept through two AXI resets and read in the first AXI
       cycle after the second), ``reset_lengths`` (both resets); ``make lost-count-bench``;
       ``make lost-count-mutants`` (a count that a core reset keeps, or that an AXI reset clears)
   * - E4
     - Scan of the new flops. The 16 count flops are added after the release 1.1 top was stitched.
       Left as plain flops they are outside every chain and untested; stitched, they change the
       length of a top chain.
     - medium
     - The ECO places scan flops and stitches them into one of the top's chains. The scan shift
       check takes every chain length from the netlist that it simulates.
     - The ECO's sign-off; ``make scan-shift-shard`` on the release 1.2 ECO's top, and on every top since
   * - E5
     - Hold on the new paths. The new flops hang on existing leaves of the core clock tree. The
       read of the count ends at an AXI register clocked through the divider's gate, later than
       the core leaf that launches it, so a short read path can miss hold at FF.
     - high
     - The ECO repairs the new paths only, and they are timed with the rest at both corners.
     - The ECO's sign-off (hold at FF in both modes)

Release 1.3: spare cells
------------------------

Release 1.3 lays out both levels again with clusters of spare cells for later metal-only ECOs
(specification, section Spare cells). The plan of the clusters was read in the same way, and its
findings are listed here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A regular grid misses the top's SRAM gaps. The remote SRAMs (16.72 x 84 um) stand at
       x = 14.976, 48.72, 82.464 and 116.208 um with 17 um gaps. A 25 um grid from the core's
       corner puts its columns at 63.6 and 88.6 um, inside SRAMs, so the gap from 65.4 to 82.5 um
       has no cluster. A cell at (74.0, 48.1) um, where SRAM 1's input hold buffers sit, is 44.9 um
       from the nearest cluster.
     - high
     - The top's clusters are seeded by free region: a column in every gap between SRAMs, a row
       in the band between the SRAMs and the tile row, and the west and east columns. A cluster is
       then added wherever a point of the free rows is still beyond reach, before the clusters are
       fixed.
     - Spare inventory of the routed top (largest distance at most 25 um); the top's picture with
       the clusters marked (``runs/release-1.3.rst``)
   * - S2
     - Spare flops unclocked until the tree. Scan stitching runs after global placement on every
       scan flop, so the stitched spares exist in the placed database. With their clocks hung on a
       leaf at the tree, the placed tile has about 30 unclocked register pins, which fail the
       flow's constraint check and CI's early sign-off. Sinks added after the tree are not
       balanced.
     - high
     - The spare flops' clock pins go on the ungated clock port net when they are made, ahead of
       every clock gate, so that the tree builder balances them with the other registers.
     - CI's placed-tile constraint check and early sign-off with the spares in; the skew and
       insertion of the routed levels and across the hierarchy (``make flat``)
   * - S3
     - Inventory rules break on hold repair and on the first ECO. With ``scan_en`` free, a spare
       flop's chain links are short flop-to-flop paths, which hold repair pads. One hold buffer on a
       spare flop's output breaks a rule that it drives nothing but the chain. The first metal-only
       ECO leaves clusters incomplete and spare outputs connected.
     - medium
     - The inventory traces chain links through buffers and inverters, takes a list of the spares
       that an ECO used, and reports the coverage by full clusters after an ECO as a figure.
     - ``make spare-report`` on both routed levels; ``make spare-report-test`` (floating spare
       input, driving spare output, cut cluster, distance over the bound, used spares)
   * - S4
     - The flat check counts drivers without parasitics. It fails on any tile driver without them
       and on more than 20 at the top, and tie cells have none. Two tie cells a cluster would give
       about 30 unannotated nets in each tile copy and about 280 at the top.
     - medium
     - The spares' tie nets are named by cluster, so that the flat check can leave them out by
       name, with the reason, if the first layout shows them unannotated.
     - ``make flat`` on the first routed layouts with spares; ``make flat-test`` still fails on an
       unannotated logic net
   * - S5
     - Found in the first layout with spares. The fixed clusters move the tile's placement, and
       the tree builder, held to 20 ps of skew, rebuilt the tile's tree one level deeper: the latest
       sink came 10 ps later (222 against 212 ps at the tree), and so would every top register
       balanced to it. The latest sink across the hierarchy would then pass the 403.8 ps bound of
       this release. The same layout with the spare flops left off the clock came out later still
       (238 ps), so the sinks themselves are not the cause.
     - medium
     - The tile's tree may spend 25 ps of skew. The tree builder reported that a limit of about 45
       ps leaves it room, and the skew across the hierarchy is set by the top's registers, whose arrivals spread over 32 ps
       against 11 ps for a tile's in release 1.2.
     - ``make flat`` on the routed levels (latest sink, skew and neighbour skew); the tile's
       sign-off (hold)
   * - S6
     - Found in the first layout with spares. The top's pin placer works from a trial placement,
       and the top's scan ports followed the chain ends, so the new netlist and placement moved 573
       pin shapes on the south edge. The die would no longer take release 1.3 in place of release
       1.2.
     - high
     - After the placer, every signal pin takes its shape from the release 1.2 pin table and is
       fixed, and the scan ports keep their places while their buffers move to them.
     - ``make handoff`` (both abstracts against the pin tables); ``make handoff-pins-test``
   * - S7
     - Found in the second layout. With the release 1.2 pins the top's tree left the eight tile
       clock pins 10.5 ps apart at the tree and 16 ps after routing. With each tile's own spread
       of about 24 ps, the skew across the hierarchy reached 42.2 ps at SS, over the 37.5 ps of
       this release.
     - high
     - After the tree, the buffer that drives each tile clock pin more than 4 ps early is resized
       to bring the pin closest to the latest. An added buffer would delay a pin by 30 ps or more.
     - ``make flat`` (skew, latest sink and neighbour skew); the tile clock pins in the top's tree
       log
   * - N1
     - Release 1.4's plan. The spare script holds every spare gate, tie cell and tie net
       (dont_touch), and a spare flop's D is on the low tie net. The database refuses to move a held
       gate's input off its tie net or to connect its output, and the resizer skips held cells and
       adds new ones, which the base-layers check of the frozen table fails.
     - high
     - The ECO stage clears the hold on exactly the chosen spares and their tie nets, edits, and
       sets it again. No repair command runs. A hold or slew fix would be a scripted connection of
       a named spare buffer or inverter pair, judged with the timer; none was needed.
     - ``make eco-layout``; sign-off's frozen check (base layers, pins, outline, clock tree, M8 and
       M9 kept); ``make eco-new-paths``
   * - N2
     - The count steps from the registered event, one core edge after the lost-STATS pulse. With
       the clear high in the core cycle after the AXI edge E that took the write, a pulse in that
       cycle is counted (count 1 after the clear), and the pulse one cycle earlier is dropped. The
       bench accepted a ``LOST_COUNT`` read one core cycle early or late.
     - medium
     - The interface description (Registers) names edge E+1 for the clear and the pulse in core
       cycle E-1 as the one whose step is dropped.
     - Bench cases with the pulse in cycles E-2, E-1 and E at both ``axi_clk`` phases, compared
       exactly (``doc/verification.rst``, release 1.4)
   * - N3
     - ``r_data`` has no clock gate: its D holds the reset and the ``ar_take`` hold. The word-0
       decode ORed in there would set ``RDATA`` bit 0 on any AXI edge with ``ARADDR`` at word 0: a
       ``LOST_COUNT`` read of 4 becomes 5 while ``RVALID`` waits on ``RREADY``, and bit 0 is 1 during
       an AXI reset.
     - medium
     - The ID bit joins at the read mux's output, ahead of the hold and the reset: the ECO ORs the
       existing net of a word-0 read taken out of reset into the old next value.
     - Equivalence against the resynthesized patched RTL; bench reads held by ``RREADY`` low with
       ``ARADDR`` at 0 and reads during and after an AXI reset
   * - N4
     - The 25 um spare reach stays a release bar, but a cluster with one used cell is no longer
       full, and the clear and the ID need about twelve two-input gates in at least three clusters.
     - medium
     - After the ECO the reach is reported, not judged: used spares must be connected and the rest
       tied, and coverage and largest distance are given. The ECO fills the clusters on the path
       first and uses three, the least that its six NAND2 and six NOR2 allow.
     - ``make spare-report-eco`` with ``eco/used_spares.csv``
   * - N5
     - The patched RTL's new register (``b_pending`` delayed) is a spare flop
       (``top_spare_NNN_flop_k``) in the layout. The scan comparison looks up every synthesized
       register by name and would fail on it, and against release 1.3's netlist it passes without
       checking it. Renaming the spare would change the frozen clock tree's sinks.
     - medium
     - The used-spare list names the RTL register that each used flop implements, and the scan
       comparison, the list of new paths and the run record read it.
     - ``make scan-compare-eco`` against the resynthesized patched netlist;
       ``make scan-compare-eco-test`` (a used spare left out of the list fails)
   * - N6
     - Found in the ECO stage. The core reset enters the count's 16 D cones at 18 pins: 3 read it
       high in reset (the count's enable and two next-value gates) and 15 read it low. A clear
       joined to one polarity alone would open the enable without zeroing the value, or the
       reverse, and the count would load a wrong value.
     - high
     - The stage walks the cones, follows the reset through buffers and inverters with its
       polarity, and moves each of the 18 pins to the reset-or-clear net of its polarity. A pin
       whose gate also feeds logic outside the cones stops the stage.
     - Equivalence against the resynthesized patched RTL; the stage's log

Release 1.4's ECO stage, its configuration and the targets named in rows N1 to N6 left the head
with release 1.5, whose RTL holds the clear. They build from the release 1.4 commit, ``e0f7d92``.

Release 1.5: 1.25 GHz grade
---------------------------

Release 1.5 is one new layout of both levels, signed off at 1.125 GHz and at 1.25 GHz. Rows G1 to
G5 are the findings on its plan against the release 1.4 figures, each measured again on the first
800 ps run (``runs/grade-1250-first-placement.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - The tile has no area for the grade. Release 1.4 placed at 59.94% on a frozen outline, about
       5 um2 under the 60% edge, and 26.7 um2 under release 1.1's 4,850 um2 cell-area bound. The
       first 800 ps placement measured +53.4 um2 at placement (60.63%), all of it from synthesis
       for the shorter cycle (+56.3 um2 of logic), none from repair.
     - high
     - The tile grows south into the strip by 1.92 um, ten steps of the 0.192 um grid of tile
       origins and seven rows, to 72.144 x 114.24 um (8,241.7 um2, under the bound of 8,250 um2).
       Its east and west pins keep their die positions, its pin table is generated again, and the
       strip loses the same height, so the shard's outline and pins stay. The utilization band on
       the new core replaces the 4,850 um2 bound.
     - First 800 ps placement record (area by cause); layout checks (utilization band); the tile's
       pin position check and both pin tables at the release run
   * - G2
     - Release 1.4's targets hold ECO bars (no cell added, moved or resized, equal tile layout,
       masks from M1 up) that a new base layout fails on its first run.
     - high
     - Release 1.5 lists its own targets in full for a new base layout; the ECO rows are dropped.
     - The release run against the full target table (``runs/release-1.5.rst``)
   * - G3
     - The 1.125 GHz power bound binds first. The same layout draws about 0.9 of its dynamic power
       at 1.125 GHz plus all of its leakage, so with leakage L the 171 mW bound is reached when the
       1.25 GHz figure is 190 - 0.9 L mW.
     - low
     - Kept as the 1.125 GHz part's own bound and judged at both grades.
     - Power at both grades in the release run
   * - G4
     - Release 1.3 barred SLVT from the top's repair, and the top's STATS merge path was expected
       about 58 ps short at 800 ps. The first placement measured it at -61.9 ps before the flow's
       repair and mended it by sizing with the bar in place.
     - low
     - The bar is lifted for this layout. Repair only resizes cells on failing paths, so SLVT goes
       only there, and the share is reported at each level.
     - SLVT shares in the layout checks
   * - G5
     - Paths within ``axi_clk`` lose 178 ps and AXI port paths 98 ps of their time inside, against
       89 ps for core paths.
     - low
     - Read as a class of their own. On the first routed top the AXI ports kept +197.1 ps, the
       crossings +151.5 ps and paths within ``axi_clk`` over 400 ps.
     - First 800 ps placement record; ``make shard-path-classes``
   * - G6
     - Found by the layouts. The chain hop between two tiles sees the tile's own skew between its
       chain output and chain input registers, up to 20.8 ps (capture side early) between the
       registers behind ``cs_out_data``, which sit on a gated branch, and those behind
       ``cs_in_data``. With the spread of the tile clock pins added, the hops read up to 25.8 ps
       at SS (run c1) and, with the core reset mended in the top's RTL, 27.1 ps (limit 25 ps). A
       tile tree held to 20 ps met it but put the tile over its power bound (run c2).
     - medium
     - After the tile's tree, the ``cs_in_data`` registers of each leaf net move to a buffer of
       their own after the leaf buffer, which delays them by about 20 ps. Every hop then reads
       within -18.9 and +19.2 ps at both corners.
     - ``make flat`` at both grades (neighbour skew, both signs of each pair)
   * - G7
     - Found by the layouts. The top's flow read +8.1 ps of hold where sign-off read +4.0 ps, on
       a scan link in the strip (run g1), under the release's 5 ps. Once the tile's tree grew
       (run c2), the ring receiver's input ``ring_in_valid`` met 800 ps by 6.4 ps, its register
       clocked 57 ps before the mean arrival that the ring budget counts from.
     - medium
     - The top repairs hold to 11 ps and setup to 10 ps after the tree and after routing.
     - Sign-off of the top at both grades; ``make flat``

Lesser observations
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Observation and fix
     - Covered by
   * - The positive pair needs ``half`` as well as ``src``; tiles 0 to 3 take half 0 and tiles 4 to 7
       half 1.
     - Case ``basic`` (a block matching ``OWN_ID``)
   * - The receive FIFO depth comes from the credit round trip (7 cycles between two shards, and 1
       more for a register stage on the die), not from the model's size.
     - Run ``workload`` at one flit per cycle
   * - The 1,104 SRAM inputs need about 50 ps of hold each, so room is left near the SRAM pins.
     - Top floorplan (not yet built)
   * - The flow leaves ``test_mode`` and ``scan_en`` free, because a gate held open by a constant
       passes no edge in its timer.
     - Constraints (``doc/timing.rst``)
   * - The tile's drop analysis feeds its grid only where the top's M7 straps land.
     - IR-drop run at the tile (not yet built)
   * - The incoming STATS join last, after the tiles' chain, so the tiles never wait for them.
     - Case ``late_stats``
   * - Pass-through flops have no reset and no functional clock gate; clock gates are forced open in
       reset; the divider's test enable is ``test_mode``; pass settings are latched at START.
     - Pass-through check in every run; run ``axi_reset``
