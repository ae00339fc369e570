Interface of YUCCA-AGS
======================

The shard ``ags_shard`` has one core clock input, a divided AXI4-Lite clock made inside it, and eight
interfaces: ring in, ring out, the pass-through bus, the load port, the statistics port, AXI4-Lite,
and the clock, reset and test pins. Every interface is registered at the boundary. This page gives
what you see at each port and register, in enough detail to build a testbench from it. The
arithmetic behind the results is in the specification (section Arithmetic).

Top-level ports
---------------

``N_SCAN`` is 10. ``LANES`` is the constant ``ags_pkg::LANES`` (4, 8 or 16, set to 8), which the tile and
the top both use. Widths of the ports below do not depend on it.

==================== ===== ======= ===================================================================
Port                 Dir   Width   Use
==================== ===== ======= ===================================================================
clk                  in    1       Core clock, 889 ps
clk_div_en           in    1       AXI clock phase from the die's clock controller
rst_n                in    1       Core reset, active low, asserted asynchronously
axi_rst_n            in    1       AXI reset, active low, asserted asynchronously
test_mode            in    1       Holds every clock gate open and the synchronized resets inactive
scan_en              in    1       Scan shift enable
scan_in              in    10      Scan chain inputs (bits 0 to 7: tiles 0 to 7; bits 8 and 9: top)
scan_out             out   10      Scan chain outputs, same order
ring_in_valid        in    1       Flit valid from the upstream shard
ring_in_head         in    1       Flit is a header
ring_in_data         in    128     Flit data
ring_in_tx_up        in    1       Upstream transmitter is out of reset
ring_in_credit       out   1       One pulse returns one flit of receive space
ring_in_rx_up        out   1       This receiver is out of reset
ring_out_valid       out   1       Flit valid to the downstream shard
ring_out_head        out   1       Flit is a header
ring_out_data        out   128     Flit data
ring_out_tx_up       out   1       This transmitter is out of reset
ring_out_credit      in    1       One pulse returns one flit of downstream space
ring_out_rx_up       in    1       Downstream receiver is out of reset
pt_in_data           in    264     Pass-through bus in (west)
pt_out_data          out   264     Pass-through bus out (east), 10 cycles later
load_valid           in    1       Load beat valid
load_data            in    128     Load beat, 8 BF16 values, element 0 in bits 15:0
load_ready           out   1       Load port ready
stat_valid           out   1       Statistics beat valid
stat_ready           in    1       Statistics sink ready
stat_last            out   1       Last beat of a pass's statistics
stat_data            out   64      Statistics beat
axi_awvalid          in    1       AXI4-Lite write address channel
axi_awready          out   1
axi_awaddr           in    12
axi_wvalid           in    1       AXI4-Lite write data channel
axi_wready           out   1
axi_wdata            in    32
axi_wstrb            in    4
axi_bvalid           out   1       AXI4-Lite write response channel
axi_bready           in    1
axi_bresp            out   2
axi_arvalid          in    1       AXI4-Lite read address channel
axi_arready          out   1
axi_araddr           in    12
axi_rvalid           out   1       AXI4-Lite read data channel
axi_rready           in    1
axi_rdata            out   32
axi_rresp            out   2
==================== ===== ======= ===================================================================

The AXI4-Lite port has no AWPROT or ARPROT, because the block has no protected registers. Every
``axi_*`` port is timed on ``axi_clk``. All other ports are timed on ``core_clk``.

Clocks and phase
----------------

``axi_clk`` is ``clk`` gated by ``clk_div_en`` registered once. The die's clock controller must drive
``clk_div_en`` high on every second core cycle and low on the others, on the same phase for every
shard and for the die's AXI4-Lite fabric. ``axi_clk`` then rises on the core edge that follows each
cycle in which ``clk_div_en`` was high one cycle earlier. Both phases (``clk_div_en`` high on odd
or on even core cycles counted from reset release) are legal and give the same behaviour at every
port. The ``clk_div_en`` register has no reset, so ``axi_clk`` keeps running through a core reset
and through an AXI reset.

Resets
------

Both resets are asserted asynchronously and released through a two-stage synchronizer in their own
domain. In ``test_mode`` the synchronized resets are held inactive.

Every output of an interface comes straight from a flop, with no gate after it. The synchronizer's
output clears the flops of the valid, ready, credit and link-up outputs, so a reset acts on these
ports at the first core edge after it asserts, or at the first ``axi_clk`` edge for the AXI ports,
and not at once. An input transfer that completes on that edge (a load beat, an AXI address or
data beat) is dropped with the state behind the port. A flit, a credit or a statistics beat sent on
that edge counts as sent.

========== ============================ ============================================================
Reset      Minimum length               What it clears
========== ============================ ============================================================
rst_n      32 core cycles               Every core register: receive FIFO, forwarder, transmitter,
                                        remote buffer ownership, sequencer, feed engines, load
                                        counter, STATS slots, row statistics return, and the tiles
                                        through the reset pipeline. ``ring_in_rx_up`` and
                                        ``ring_out_tx_up`` fall. The pass-through stages and the
                                        ``clk_div_en`` register are not reset. The local rows in
                                        the SRAMs are kept, so a pass after a core reset uses them
                                        without a new load.
axi_rst_n  16 core cycles (8 AXI        Every AXI register: configuration, error bits, counters
           cycles)                      held in the AXI domain, and the AXI handshake state
========== ============================ ============================================================

The minimum for ``rst_n`` covers the synchronizer (2 cycles), the reset pipeline to the tiles
(4 cycles), and the credit round trip of both links with the partners' boundary registers, so that
every credit in flight when the reset starts has arrived and been discarded before the reset ends.

A core reset alone:

- sets ``ERROR.CORE_RESET`` once, on the second ``axi_clk`` edge after ``rst_n`` asserts, whether or
  not a pass was running. A clear of the bit taken on a later edge of the reset leaves it clear.
- ends a running pass. The pass is lost and ``STATUS.BUSY`` falls.
- drops every flit in the receive FIFO and the transmit queue, and every open STATS slot.
- lowers ``ring_in_rx_up`` and ``ring_out_tx_up`` from the first core edge after it asserts to its
  end. The upstream transmitter then clears its credit count and abandons its message; the
  downstream receiver stops returning credits.
- holds ``load_ready``, ``stat_valid``, ``ring_in_credit`` and ``ring_out_valid`` low from the same
  edge.
- keeps the AXI registers. AXI reads and writes go on during it. A ``CTRL.START`` taken on an
  ``axi_clk`` edge after ``rst_n`` asserts, up to the sixth core edge after ``rst_n`` rises, is
  ignored and sets ``ERROR.START_REJECTED``. One taken on an earlier edge starts a pass, which the
  reset ends, even where the START acts on the first core edge after the assertion.

An AXI reset alone returns every register to its reset value, holds ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` low from the first ``axi_clk``
edge after it asserts, and drops a transaction in progress. A running pass goes on with the settings that it latched at its start and ends normally.
Core events that happen during the AXI reset are not recorded.

After either reset ends, the ports take transfers again as soon as the synchronizer has released
the logic behind them: ``load_ready`` is high within 4 core cycles after ``rst_n`` rises (when no
pass runs), and ``axi_awready`` and ``axi_arready`` within 5 ``axi_clk`` edges after ``axi_rst_n``
rises. A transfer offered in that first cycle is taken.

Ring link
---------

Each direction carries ``valid``, ``head`` and ``data`` forward, and ``credit`` and ``rx_up`` back,
plus the forward level ``tx_up``. A transmitter may send a flit only while it holds a credit. One
``credit`` pulse returns one flit of space.

Link rules, per direction:

#. A transmitter counts credits from zero after its reset. It holds the count at zero and ignores
   credit pulses while it sees ``rx_up`` low.
#. A receiver returns one credit for each free receive entry in the cycles after it sees both its
   own reset released and ``tx_up`` high, and afterwards one credit for each entry that it frees.
   While ``tx_up`` is low it returns no credit, and entries freed then are returned when ``tx_up``
   rises.
#. When ``rx_up`` falls, the transmitter clears its count, abandons the message that it was
   sending, and discards the rest of that message.
#. A message is a header flit followed by its payload, contiguous. A header that arrives inside a
   payload ends the open message, which is dropped (not computed), counted in ``CUT_COUNT`` and
   flagged in ``ERROR.CUT_MESSAGE``. The header starts the next message. Because forwarding is
   cut-through, the flits of the cut message that have already left stay sent, and the header that
   cut it follows them, so the next shard drops the same message by the same rule. A payload flit outside a
   message is dropped and flagged in ``ERROR.UNEXPECTED``.

The receive FIFO holds 8 flits. A flit that ``ring_in`` takes on a core edge and that leaves the
receive FIFO at once is answered by ``ring_in_credit`` high in the cycle before the fourth edge after
it. When ``ring_out_credit`` is high in the cycle before an edge, ``ring_out_valid`` rises on the
second edge after it at the earliest, and the receiver takes that flit on the third. The credit
round trip of a link between two shards is therefore 7 cycles. With 8 entries, a link keeps one
flit per cycle with at most one register stage that the die adds, on the link or on its credit
return. With two stages it carries 8 flits in 9 cycles.

A link idles around a STATS that a slot takes (section Forwarding and computing). Between two shards
with no stage added, a BLOCK directly behind such a STATS leaves the link without a flit for 23
cycles in all where the shard sends that STATS on ahead of the BLOCK, as for a forwarded block, and
for 14 where the STATS stays in its slot, as for a computed block. Each register stage on the link
into the shard, forward or on the credit return, adds one cycle to these. A STATS that leaves a slot
directly behind its BLOCK follows it on ``ring_out`` after 24 idle cycles where the BLOCK passed the
shard in 7 cycles, and after fewer where the BLOCK was held up, with or without a stage within the
allowance. A link whose two shards both take the STATS into a slot thus loses up to 47 cycles for
each BLOCK and STATS, 24 ahead of the STATS on the sending shard's ``ring_out`` and 23 behind it on
the receiving shard's ``ring_in``. With one stage on the link it loses up to 48.

Header flit (``head`` high):

========= ===== ===============================================================================
Bits      Field Meaning
========= ===== ===============================================================================
1:0       type  0: BLOCK (512 payload flits). 1: STATS (8 payload flits). 2: CUT (no payload,
                ends the open message). 3 is unexpected: the message is dropped up to the
                next header and ``ERROR.UNEXPECTED`` is set. That header is handled as one
                between messages, so a CUT header there is forwarded unchanged.
2         lost  STATS only: the partials were lost upstream (see Lost STATS)
3         half  Which 16 rows of the source this block holds
7:4       zero  Sent as zero, ignored on receipt
15:8      src   Source shard ID
31:16     seq   Sequence number
127:32    zero  Sent as zero, ignored on receipt
========= ===== ===============================================================================

A forwarded message keeps every bit of its header, the zero fields included.

BLOCK payload: flit ``w`` (0 to 511) holds remote row ``w / 32``, elements ``8 (w % 32)`` to
``8 (w % 32) + 7``, element 0 of the flit in bits 15:0. STATS payload: flit ``k`` (0 to 7) holds
column pair ``2k`` in bits 63:0 and pair ``2k + 1`` in bits 127:64. A pair holds the maximum in bits
31:0 and the sum in bits 63:32, both FP32. An empty pair has the maximum ``0xFF800000`` (minus
infinity) and the sum zero.

Forwarding and computing
------------------------

The shard forwards every BLOCK that it receives, cut-through, unchanged. A flit leaves the receive
FIFO only when it can be both stored (if its block is computed) and forwarded.

While a pass runs, the shard computes the next ``BLOCK_COUNT`` BLOCK messages whose headers it
takes. A BLOCK that arrives when the pass has claimed its count, or while no pass runs, is
forwarded and not computed.

STATS slots. The shard has two STATS slots. Every BLOCK that it takes, computed or forwarded, holds
one slot from its header until its STATS has left. The header of a BLOCK waits at the FIFO head
while both slots are held. A STATS whose ``src``, ``half`` and ``seq`` match a held slot is taken off
the FIFO and is not forwarded from there: its header at once, and its payload once all 8 flits are
in the FIFO, one flit every second cycle. For a computed block, the slot keeps whichever of the
shard's merged partials ``P7`` and the incoming STATS completes first, and the merge starts once
both are complete. For a forwarded block, the slot keeps the incoming STATS unchanged. STATS
leave in block order, each after its BLOCK, so a STATS waits in its slot until every older STATS
has left. A merged STATS carries the header fields ``type``, ``lost``, ``half``, ``src`` and ``seq``
and every other bit zero. At a message boundary the transmitter sends a ready STATS before the next
forwarded BLOCK. Its order against a forwarded CUT header or a forwarded STATS that matches no slot
is free. A STATS that matches no slot (its BLOCK never passed this shard since its last core reset,
for example because an upstream reset dropped it) is forwarded unchanged. A second STATS for a slot
that already holds one is dropped and sets ``ERROR.UNEXPECTED``. The slot stops matching 3 cycles
after the last flit of its STATS is on ``ring_out``, so a STATS for it whose header reaches the FIFO
head in the cycle of that flit or in the two after it is still dropped this way.

Lost STATS. A slot that still waits for its incoming STATS declares it lost when a STATS that
matches the younger slot reaches the FIFO head, or when ``ring_in_tx_up`` falls. A STATS that
matches no slot declares nothing lost. When a BLOCK header reaches the FIFO head with both slots
held, the oldest slot declares its STATS lost if it still waits. A STATS cut while it is taken into
a slot declares that slot lost. A slot declared lost sends its STATS with ``lost`` set, as soon as
it is the oldest and, for a computed block, ``P7`` is ready: the payload is ``P7`` for a computed
block and 16 empty pairs for a forwarded one. ``ERROR.STATS_LOST`` is set. The slot commits to
sending it a few cycles after it is ready, and the header is on ``ring_out`` 5 cycles after the
commit, or later where the transmitter first ends a forwarded message. Up to the commit the slot
still takes an incoming STATS whose header reaches the FIFO head, and then sends that one as usual
instead. A STATS for the slot whose header reaches the FIFO head after the commit, also after the
lost header has been sent, is forwarded unchanged. An incoming STATS with ``lost`` set merges as
usual and the merged STATS keeps ``lost`` set.

Cut messages. When ``ring_in_tx_up`` falls, the receiver ends its open message as cut, after the
flits that arrived before the fall, as if a header had arrived. Whenever a message that the shard
was forwarding is cut, by a header inside its payload or by a falling ``ring_in_tx_up``, the
transmitter sends a CUT header (type 2, every other bit zero, no payload) in its place, so the next
shard ends the same message by the same rule. A CUT header that ends an open message is used up by
that rule, and one that arrives between messages is forwarded unchanged. A BLOCK that is cut
releases its slot. A claimed block that is cut is not computed but counts towards
``BLOCK_COUNT``, so the pass never waits for a block that will not come. When ``ring_out_rx_up`` falls,
the shard stops forwarding the rest of the message that it was sending but still stores and
computes a block that it had claimed; a STATS that was being sent is dropped with its slot.

Rules for the die's ring controller. Blocks have one order round the whole ring. The controller
injects a new BLOCK only between messages, and only after the STATS of the block two places
earlier in that order has passed its injection point. No shard then sees the header of a third
open block ahead of the STATS that would close the first. After a reset anywhere on the ring, a block's STATS
can reach the controller twice (once with ``lost`` set), out of block order, or not at all. The
controller keeps the first STATS of each block and discards later ones.

Remote buffer and compute
-------------------------

A computed block is written into one of two buffers, claimed at its header. Compute of a block
starts only after all 512 of its flits are stored, and reads only that buffer, so ring writes and
compute reads never meet on one buffer. The buffer is freed when the block's last compute beat has
been issued. Blocks are computed in the order of their headers, back to back: with the next block
stored, no idle cycle falls between blocks.

Load port
---------

A load is 1,024 beats of 128 bits, row-major: beat ``i`` holds local row ``i / 32``, elements
``8 (i % 32)`` to ``8 (i % 32) + 7``. ``load_ready`` is high only while no pass runs, the core is out
of reset, and every feed engine is idle, so a load never meets a feed read on one SRAM. A beat is
taken on a cycle with ``load_valid`` and ``load_ready`` both high. The beat counter wraps after 1,024
beats, so the next load starts at row 0 again. ``LOAD_COUNT`` reads the number of beats taken since
the last core reset, modulo 1,024. A pass uses the rows as loaded, whatever the counter holds.

Statistics port
---------------

After the last block of a pass has been computed, the shard returns 32 row records, rows 0 to 31,
two beats each, 64 beats in all. ``stat_last`` is high on the 64th beat. A beat is taken on a cycle
with ``stat_valid`` and ``stat_ready`` both high. ``stat_valid`` stays high and the beat stays
unchanged until it is taken.

===== ============ ==================================================================================
Beat  Bits         Field
===== ============ ==================================================================================
2r    31:0         Running maximum of local row r, FP32 (``0xFF800000`` if the pass computed no block)
2r    63:32        Running sum of local row r, FP32
2r+1  31:0         Positive-pair score of row r, FP32 (zero if none was found)
2r+1  32           Positive-pair score valid
2r+1  44:40        Row index r
2r+1  others       Zero
===== ============ ==================================================================================

A pass runs from the core edge on which ``CTRL.START`` acts (section Registers) until the 64th beat
is taken. ``load_ready`` falls on that edge, and a load beat taken on it belongs to the rows that the
pass uses. A pass with ``BLOCK_COUNT`` 0 computes no block and returns the 32 empty records at once.
While it runs, ``STATUS.BUSY`` is high, another ``CTRL.START`` is ignored and sets
``ERROR.START_REJECTED``, and ``load_ready`` is low. A START taken on an ``axi_clk`` edge up to the
core edge that takes the 64th beat is rejected this way, and one taken on any later edge starts a
pass.

Registers
---------

AXI4-Lite, 32-bit data, 12-bit byte addresses. Address bits 1:0 are ignored. Write strobes are
honoured byte by byte. An address that is not listed returns ``SLVERR`` (``2``) with data zero on a
read, and ``SLVERR`` with no effect on a write. Every response of a listed address is ``OKAY``. One write and
one read can be in progress at once. A read and a write of one register taken in the same AXI
cycle return the old value to the read; the write takes effect after that cycle.

====== =============== ====== ============ ============================================================
Offset Name            Access Reset        Fields
====== =============== ====== ============ ============================================================
0x000  ID              RO     0x41475303   Block identity and version (0x41475301 before release 1.2,
                                           0x41475302 in releases 1.2 and 1.3)
0x004  CTRL            WO     0            Bit 0 START: writing 1 starts a pass. Reads as zero.
0x008  STATUS          RO     0            Bit 0 BUSY. Bit 1 LOAD_READY. Bit 2 RING_IN_UP
                                           (``ring_in_tx_up`` seen high). Bit 3 RING_OUT_UP
                                           (``ring_out_rx_up`` seen high). Bit 4 CORE_IN_RESET:
                                           1 in a read taken from the second ``axi_clk`` edge
                                           after ``rst_n`` asserts up to the eighth core edge
                                           after it rises.
0x00C  OWN_ID          RW     0            Bits 7:0: this shard's source ID
0x010  SCALE           RW     0x3F800000   FP32 score scale
0x014  BLOCK_COUNT     RW     0            Bits 15:0: blocks to compute in a pass
0x018  LOAD_COUNT      RO     0            Bits 9:0: load beats taken, modulo 1,024
0x01C  ERROR           RW1C   0            Sticky. Bit 0 START_REJECTED. Bit 1 CUT_MESSAGE. Bit 2
                                           UNEXPECTED. Bit 3 STATS_LOST. Bit 4 NONFINITE_LOCAL (a
                                           loaded value with exponent 255). Bit 5 NONFINITE_REMOTE
                                           (the same in a computed block). Bit 6 CORE_RESET.
0x020  CUT_COUNT       RO     0            Bits 15:0: messages dropped by the header-inside-payload
                                           rule, saturating
0x024  BLOCKS_DONE     RO     0            Bits 15:0: blocks computed in the current or last pass
0x028  LOST_COUNT      RW     0            Bits 15:0: STATS that this shard declared lost, saturating.
                                           A write with ``WSTRB`` bit 0 set clears it, whatever its
                                           data.
====== =============== ====== ============ ============================================================

``OWN_ID``, ``SCALE`` and ``BLOCK_COUNT`` are latched by the core at ``CTRL.START``. Writing them
during a pass changes nothing until the next start. ``LOAD_COUNT``, ``CUT_COUNT``, ``BLOCKS_DONE``,
``LOST_COUNT`` and ``STATUS`` are copies of core state and are not cleared by an AXI reset alone;
they follow the core within two core cycles.

``LOST_COUNT`` steps once for each event that sets ``ERROR.STATS_LOST``, that is, for each STATS
that this shard sends with ``lost`` set by its own declaration (see Lost STATS). A STATS that
arrives with ``lost`` already set counts nothing here. A core reset clears the count.

Software can clear ``LOST_COUNT`` between epochs without a core reset, which would also end the
pass state. Write 0x028 with ``WSTRB`` bit 0 set. The data and the other strobe bits are ignored,
and the response is ``OKAY``. A write with bit 0 clear changes nothing and is also answered
``OKAY``. Each clearing write clears the count exactly once. A read taken after the write's response
has been handshaken returns the number of STATS declared lost since the clear, which includes no
step from before it. A saturated count counts again from zero after a clear. ``ERROR.STATS_LOST``
and every other register are unchanged by the write.

Let E be the ``axi_clk`` edge that takes the write, that is, the edge on which its last channel
(AW or W) is taken and ``axi_bvalid`` rises, and name each core cycle by the core edge that starts
it. The clear is high in core cycle E and zeroes the count on core edge E+1, the core edge in the
middle of the AXI cycle. The lost-STATS pulse is high in the core cycle k in which the STATS header
that this shard declares lost is on ``ring_out`` (``ring_out_valid`` and ``ring_out_head`` high). It
is registered on edge k+1 and steps the count on edge k+2. The pulse in cycle E-1 would step the count on edge E+1, and that
step is dropped. A pulse in cycle E-2 or earlier is in the count before the clear and is cleared
with it. A pulse in cycle E or later is counted after the clear, so a pulse in cycle E leaves the
count at 1. The rule is the same for both ``clk_div_en`` phases.

History. Release 1.2 added ``LOST_COUNT``, read only, and ``ID`` 0x41475302. Release 1.1 and
earlier answer ``SLVERR`` at 0x028. Release 1.4 added the clear and ``ID`` 0x41475303 by a
metal-only ECO, and release 1.3 and earlier take a write of 0x028 with ``OKAY`` and keep the count.
Release 1.5 holds the clear in its RTL, with the same register map and ``ID``. Software tells the
three register maps apart by ``ID``.

Crossing rules. A core event that the AXI domain records (an error bit, a counter step) is held in
the core until the next ``axi_clk`` edge, so a one-cycle event is never lost unless a core reset
clears the hold first. An event in the core cycle in which ``rst_n`` asserts or in the cycle before
it is lost, and so is one in the cycle before that where the first core edge after the assertion is
not an ``axi_clk`` edge. Events during the core reset are not recorded. A ``CTRL.START`` write
acts once in the core, on the first core edge after the ``axi_clk`` edge that took it.

Pass-through bus
----------------

``pt_out_data`` equals ``pt_in_data`` of 10 core cycles earlier, for every bit: one register stage
at the west port, one in each tile, one at the east port. These stages have no reset and no
functional clock gate, so the bus keeps flowing through a core reset.

Ordering where requests meet
----------------------------

================================================ ==================================================
Case                                             Outcome
================================================ ==================================================
Load beat against a feed read on one SRAM        Cannot happen: ``load_ready`` is low while any
                                                 feed engine runs.
Ring write against compute read                  Cannot happen: they use different buffers.
AXI read and write of one register, same cycle   The read returns the old value. For a clearing
                                                 write of ``LOST_COUNT`` that is the count before
                                                 the clear.
Clearing write of ``LOST_COUNT`` held on one     Clears once, when the second channel is taken,
channel (AW before W, or W before AW)            from the address and strobe of that write.
Back-to-back clearing writes of ``LOST_COUNT``   Each clears once. The next write is taken only
                                                 after the response handshake, so at least two
                                                 core cycles apart.
Clearing write while ``axi_bready`` is held low  Clears once. The count goes on counting while
                                                 the response waits.
Clearing write during a core reset               The count is zero after both. The reset holds it
                                                 there until it ends.
Clearing write during an AXI reset               Not taken while the reset holds the readies low,
                                                 so nothing is cleared. A write taken before the
                                                 reset acts clears once.
START up to the edge of the 64th record beat     Ignored, ``ERROR.START_REJECTED`` set.
START while the core is in reset (Resets)        Ignored, ``ERROR.START_REJECTED`` set.
STATS of a block that was not computed           Held in its slot, forwarded unchanged in
                                                 block order.
Header inside a payload                          Open message dropped and counted; the header
                                                 starts the next message.
Third BLOCK before STATS of the first            Waits at the FIFO head; STATS of the first
                                                 declared lost if still missing upstream.
Write of SCALE, OWN_ID or BLOCK_COUNT in a pass  Takes effect at the next START.
AXI reset during a pass                          The pass ends normally with its latched settings.
================================================ ==================================================
