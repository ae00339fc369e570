YUCCA-AGS specification
=======================

YUCCA-AGS is one all-gather similarity shard of a contrastive training accelerator. It holds 32
local embedding rows of 256 BF16 values, receives 16-row blocks of remote embeddings over a ring
link, forwards each block to the next chip, and scores every local row against every remote row of
the blocks that it computes. For each local row it keeps a base-2 log-sum-exp of all its scores and
the positive-pair score. For each remote row it merges its share of the column statistics into the
partial pairs that travel behind the block. The ports and registers are in the interface
description (``doc/interface.rst``).

The shard is built as eight copies of one tile, ``ags_tile`` (instances ``u_tile_0`` to
``u_tile_7``, west to east), under the top level ``ags_shard``, which holds the eight SRAMs. Tile
``t`` serves local rows ``4t`` to ``4t + 3``.

Schedule
--------

A chunk is ``LANES`` consecutive BF16 elements of one row, so a row has ``C = 256 / LANES`` chunks.
``LANES`` is set once, in the package ``ags_pkg`` (``ags_pkg::LANES``, 8), for the tile and the top.
For one block, tile ``t`` runs this loop, one step per cycle::

    for r in 0..3            local row of the tile
      for c in 0..C-1        chunk
        for j in 0..15       remote row
          acc[j] += dot(local[4t + r][c], remote[j][c])

A block takes ``64 C = 16,384 / LANES`` cycles, 2,048 at 8 lanes. The remote chunk of each step is
read once by the top and passes from tile to tile, west to east, two register stages a tile. Tile
``t`` runs the same loop ``2t`` cycles after tile 0. No stall reaches a tile: a block, once started,
streams without a gap, and every wait is taken between blocks in the top's sequencer.

Ring length
~~~~~~~~~~~

The die's ring controller injects a BLOCK only after the STATS of the block two places earlier has
passed its injection point (interface description, section Forwarding and computing). At the full
rate a BLOCK is injected every 2,048 cycles, so the STATS of block ``b`` must come round the whole
ring and pass the injection point within 4,096 cycles of the header of BLOCK ``b``. A BLOCK and its
STATS take 513 and 9 flits, 522 cycles of the link at one flit per cycle. Where both shards of the
link take the STATS into a slot, they take up to 569 cycles with no register stage added to the
links and 570 with one stage on each (interface description, section Ring link), so the link itself
leaves room and the limit is the round trip of the STATS.

On a ring in which every shard computes every block, the first shard after the controller sends the
STATS when its own partials ``P7`` are ready. Each later shard receives its BLOCK 8 cycles after the
shard before it and the STATS about 2,750 cycles after that, so its own ``P7`` is always ready first
and the STATS waits only for its own arrival and the merge. The round trip is then made of these
parts, in ``core_clk`` cycles:

================================================ ============ ============================================
Part                                             Cycles       Source
================================================ ============ ============================================
Link from the controller to the first shard      1            link allowance
First shard, BLOCK header in to STATS header out 2,754        run ``test=forward``, block 0 (seq 256)
Each later shard, STATS header in to header out  46           run ``test=late_stats``, STATS complete
                                                              after ``P7`` (seq 256, 1003 and 1020 to
                                                              1036)
Each later link                                  1            link allowance
Link from the last shard to the controller       1            link allowance
Rest of the STATS past the injection point       8            8 payload flits
================================================ ============ ============================================

The link allowance is the 1 cycle that the die may add to the credit round trip of a link, as one
register stage on the link or on its credit return, beyond the 7 cycles between two shards. The 8
entries of the receive FIFO keep one flit per cycle up to a round trip of 8 cycles (interface
description, section Ring link). The allowance is counted on the forward path, which is the worst
case. With ``N`` shards the round trip is ``1 + 2,754 + 47 (N - 1) + 1 + 8 = 2,717 + 47 N`` cycles,
and it must not exceed 4,096. The longest ring that keeps the full block rate is therefore 29
shards, with a round trip of 4,080 cycles. A ring of 30 shards needs 4,127 cycles, so a block comes
once every 2,064 cycles. Any cycles that the controller itself takes between the STATS and the next
BLOCK come out of the 16 that are left. A shard that forwards a block without computing it passes
the STATS in 31 cycles instead of 46 (run ``test=forward``, seq 257 to 260), so a ring with such
shards can be longer. The BLOCK itself passes a shard in 7 cycles, every flit alike (run
``test=forward``, seq 256 and 257).

Each figure was measured at the ring ports, from the ``core_clk`` edge at which the shard's input
register takes a flit on ``ring_in`` to the edge at which a register directly behind ``ring_out``
takes the same flit. ``make ring-hop`` runs the testbench through the sign-off command (``signoff
run signoff/ags_shard.toml --only lock,design,bench``, all 12 runs passing) and then runs
``test=forward`` and ``test=late_stats`` again, seed 1 and the clock period of ``design.json`` as
the sign-off command gives them, under a separate top that records every beat of both ring ports.
The testbench itself is unchanged. The run is on the RTL at ``LANES`` 8, so the figures do not
apply at other lane counts.

Arithmetic
----------

Every step below is exact integer arithmetic followed by one rounding, so the Python reference
model (``model/``) and the RTL agree bit for bit.

Rounding to FP32
~~~~~~~~~~~~~~~~

``round32(sign, M, E)`` rounds the value ``(-1)^sign x M x 2^E`` (``M`` a non-negative integer) to
FP32:

#. If ``M`` is 0 the result is +0.
#. Let ``n`` be the bit length of ``M``. If ``n > 24``, keep the top 24 bits ``q`` and round to nearest,
   ties to even, on the ``n - 24`` dropped bits. If rounding carries ``q`` to ``2^24``, halve it and
   add one to the exponent. If ``n <= 24``, shift ``M`` left to 24 bits.
#. The result is ``q x 2^e`` with ``2^23 <= q < 2^24``. Its biased exponent is ``e + 150``. If that is
   255 or more, the result is the largest finite value with the sign (``0x7F7FFFFF`` or
   ``0xFF7FFFFF``). If it is 0 or less, the result is +0.

Every FP32 result of the datapath is therefore finite and normal or +0. There are no subnormals,
infinities or NaNs inside the datapath; minus infinity appears only as the empty marker of a
statistic pair.

FP32 operands from outside (``SCALE`` and the pairs of an incoming STATS) are read as follows: biased
exponent 0 is +0, biased exponent 255 is the largest finite value with the same sign. The maximum
field of a pair with biased exponent 255 and sign 1 marks the pair as empty, whatever its sum.

``add(a, b)`` is ``round32`` of the exact sum, and ``mul(a, b)`` of the exact product. An exact
zero sum is +0. ``sub(a, b)`` is ``add(a, -b)``. Comparisons are on values, with +0 equal to -0.

Products and chunk sum
~~~~~~~~~~~~~~~~~~~~~~

A BF16 value with biased exponent 0 or 255 is zero (subnormals are flushed; infinities and NaNs
are flagged by the top on entry, in ``ERROR.NONFINITE_LOCAL`` and ``ERROR.NONFINITE_REMOTE``). Any
other value has the significand ``m = 128 + f`` (8 bits, ``f`` the 7-bit fraction) and the value
``m x 2^(e - 134)``.

For lane ``k`` of a chunk, with both inputs non-zero, the product is exact: ``P_k = m_a m_b`` (16
bits), sign ``s_a XOR s_b``, and the exponent key ``E_k = e_a + e_b``. Its value is
``P_k x 2^(E_k - 268)``. A lane with a zero input contributes nothing.

Let ``Emax`` be the largest ``E_k`` of the chunk's non-zero lanes. If there are none, the chunk sum
is +0. Otherwise each non-zero lane is aligned with 10 extra fraction bits and truncated towards
zero::

    A_k = floor(P_k x 2^10 / 2^(Emax - E_k))        (0 once Emax - E_k >= 26)
    S   = sum of (-1)^s_k x A_k                     (exact, |S| < 2^30 at 16 lanes)

The adder is 31 bits wide at 16 lanes (26 bits of magnitude, 4 bits of growth, the sign). The chunk
sum is ``round32(sign(S), |S|, Emax - 278)``.

Accumulators and scale
~~~~~~~~~~~~~~~~~~~~~~

For each local row ``r`` of a block the 16 accumulators start at +0, and chunk ``c`` (in ascending
order) adds ``acc[j] = add(acc[j], chunk sum)``. After chunk ``C - 1``, ``acc[j]`` is the raw score of
local row ``r`` against remote row ``j``. The score is ``x = mul(acc[j], SCALE)``, with the ``SCALE``
latched at the start of the pass.

exp2
~~~~

``exp2(d)`` is defined for FP32 ``d <= 0``:

#. Let ``t = -d``. If ``t >= 128`` the result is +0.
#. ``T = floor(t x 2^16)``, so ``T < 2^23``. Split it: ``n = T >> 16`` (7 bits), ``i = (T >> 10) & 63``
   (6 bits), ``q = T & 1023`` (10 bits).
#. The table has 65 entries, ``TAB[k] = round(2^(23 - k / 64))`` for ``k`` = 0 to 64, so ``TAB[0] =
   2^23`` and ``TAB[64] = 2^22``. The interpolated value is
   ``V = TAB[i] - floor((TAB[i] - TAB[i + 1]) x q / 1024)``, with ``2^22 < V <= 2^23``.
#. The result is ``V x 2^(-23 - n)``, exactly representable. If ``V = 2^23`` its biased exponent is
   ``127 - n``, otherwise ``126 - n`` with fraction ``(V - 2^22) x 2``. A biased exponent of 0 or less
   gives +0.

The table's values are listed in ``rtl/ags_exp2.sv`` and recomputed by the reference model's tests.
Where the result is not flushed to +0, its error against ``2^d`` lies between 8.9e-8 below and
2.6e-5 above, relative (about ``2^-15.26``). The truncation of ``t`` adds up to 1.1e-5 and the
interpolation up to 1.5e-5, both upwards. Only the rounding of the table entries puts a result
below ``2^d``, at and just above ``t = k / 64`` where ``TAB[k]`` was rounded down.

Statistic pairs and the merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A statistic pair ``(m, s)`` holds a running maximum and the sum of ``2^(x - m)`` over its scores.
The empty pair is ``(-inf, +0)``. The merge of two pairs is::

    M(a, b) = b                            if a is empty
              a                            if b is empty
              (mx, add(mul(a.s, exp2(sub(a.m, mx))), mul(b.s, exp2(sub(b.m, mx)))))
                                           otherwise, with mx = max(a.m, b.m)

A score ``x`` joins a pair as ``M(pair, (x, 1.0))``. ``M`` is symmetric, because ``add`` is
commutative, but not associative, so every merge order below is fixed.

Row statistics. Each local row keeps one pair for the pass, empty at the pass start. For each
computed block in order, for ``j`` = 0 to 15, ``row[r] = M(row[r], (x[r][j], 1.0))``.

Column partials. For each computed block, each tile keeps 16 pairs, empty at the block's start.
For ``r`` = 0 to 3, ``col[j] = M(col[j], (x[r][j], 1.0))``.

Column chain. ``P0 = col`` of tile 0, ``Pt = M(P(t - 1), col of tile t)``, and the STATS that the top
sends for pair ``j`` is ``M(incoming[j], P7[j])``. The incoming pairs join last, because they can
arrive long after the tiles finish, and the tiles never wait for them.

Positive pair. When a block's ``src`` equals ``OWN_ID`` and its ``half`` equals ``t / 4`` (tiles 0 to
3 take half 0, tiles 4 to 7 half 1), the score of local row ``4t + r`` against remote row
``4 (t mod 4) + r`` is that row's positive-pair score. A later matching block in the same pass
replaces it.

Tile interface
--------------

The tile ``ags_tile`` has one parameter, ``LANES``, whose default is ``ags_pkg::LANES``. The top
instantiates the hardened tile with no parameter override. ``RC_W`` is ``16 x LANES``.

=================== ===== ======= ====================================================================
Port                Dir   Width   Use
=================== ===== ======= ====================================================================
clk                 in    1       Core clock
rst_n               in    1       Core reset from the top's reset pipeline, synchronous, active low
test_mode           in    1       Test mode (held at the top's pin)
scan_en             in    1       Scan shift enable; test enable of the tile's clock gates
scan_in             in    1       Scan chain input
scan_out            out   1       Scan chain output
tile_index          in    3       Tile number, tied at the top
pt_in_data          in    264     Pass-through bus, west
pt_out_data         out   264     Pass-through bus, east, one cycle later
rc_in_valid         in    1       Remote chunk beat valid, west
rc_in_ctl           in    7       Beat control, see below
rc_in_data          in    RC_W    Remote chunk, element 0 in bits 15:0
rc_out_valid        out   1       The same beat, east, two cycles later
rc_out_ctl          out   7
rc_out_data         out   RC_W
cs_in_valid         in    1       Column pair from the west tile
cs_in_data          in    64      Pair: maximum in 31:0, sum in 63:32
cs_out_valid        out   1       Merged column pair to the east tile
cs_out_data         out   64
feed_valid          in    1       Local word from the feed engine
feed_data           in    128     Local word, element 0 in bits 15:0
feed_take           out   1       One pulse frees one word of the local buffer
rs_req              in    1       One pulse asks the tile for its row records
rs_valid            out   1       Row record beat valid
rs_ready            in    1       Row record beat taken
rs_data             out   64      Row record beat, as on the top's statistics port
=================== ===== ======= ====================================================================

Beat control ``rc_ctl``:

===== ========= =================================================================================
Bit   Name      Meaning
===== ========= =================================================================================
0     first     First compute beat of a block (r = 0, c = 0, j = 0)
1     last      Last compute beat of a block (r = 3, c = C - 1, j = 15)
2     cfg       Configuration beat: data bits 31:0 carry SCALE. Not a compute beat.
3     match     The block's ``src`` equals ``OWN_ID``
4     half      The block's ``half``
6:5   row       Local row ``r`` of this beat
===== ========= =================================================================================

A compute beat carries the remote chunk ``c`` of row ``j``. At 8 lanes that is remote word
``32 j + c``. At 16 lanes it is words ``32 j + 2c`` (bits 127:0) and ``32 j + 2c + 1`` (bits 255:128).
At 4 lanes it is half ``c % 2`` of word ``32 j + c / 2``.

The configuration beat starts a pass in the tile: it latches ``SCALE``, empties the row statistics
and positive-pair scores, and empties the local buffer. The sequencer sends it ahead of the pass's
first block and lets the feed engines start only after it has passed tile 7.

Local feed. Tile ``t`` consumes the 128 words of its rows (local row ``4t + r``, word ``w`` of the
row, in order ``r``, then ``w``) once per block. Its buffer holds 2 words, or 4 at 16 lanes. The feed
engine starts each pass with that many credits, sends a word only with a credit, and gets one back
with each ``feed_take`` pulse. The tile frees a word after the beat with ``j = 15`` of the last chunk
that uses it.

Column chain. Pairs travel in order ``j`` = 0 to 15, one ``cs`` beat each, once per computed block.
Tile 0 ignores ``cs_in`` and sends its own pairs. Every other tile merges each incoming pair with
its own pair ``j`` once both are ready and sends the result. A tile asserts (in simulation) that no
pair of its column bank is updated by the next block before the chain has read it.

Row records. After ``rs_req``, the tile sends its 8 beats (two for each local row, as on the
statistics port, with the row index ``4t + r``) once every score of the last block has joined its
row pair.

Tile pipeline and the column chain
----------------------------------

============================== ====================== ============================================
Stage                          Cycles                 Note
============================== ====================== ============================================
Products                       1
Chunk sum                      4, or 5 at 16 lanes    alignment, 31-bit sum, rounding
Accumulator                    4                      operand register and a 3-stage adder
Scale multiply                 3
Beat to scaled score           12, or 13 at 16 lanes
Pair merge ``Lm``              14                     one shared engine, one operation a cycle
============================== ====================== ============================================

Accumulator ``j`` is read once every 16 cycles and written back 4 cycles after the read, so the
adder could grow to 15 stages without a hazard. The shared merge engine serves, in this priority,
chain beats, column merges (one per score as it arrives) and the row merges, which are a serial
dependence over ``j`` and use the previous result directly.

Counted from the block's last beat entering tile 0, the statistics tail is ``S = 12 + 14 + 1 = 27``
cycles (28 at 16 lanes), and each tile adds ``Lm + 2 = 16`` to the chain. Tile 7 reads pair 15 of
block ``b`` at ``S + 15 + 7 (Lm + 2) = 154`` cycles. Block ``b + 1`` first updates that pair at
``W + 12 + 14 + Lm``, where ``W = 16 C`` is one local row's time: 552 cycles at 8 lanes, 297 at 16
and 1,064 at 4. The condition reduces to ``7 (Lm + 2) + 2 < W``, so one bank of 16 pairs serves at
every legal ``LANES`` and no hand-off bank is needed. Each tile asserts in simulation that no pair is
updated before the chain has read it, and that the chain never reads a pair before its last
update.

Clocks and resets
-----------------

=========== ================================ ========== ========== ==========================================
Clock       Source                           1.125 GHz  1.25 GHz   Use
=========== ================================ ========== ========== ==========================================
core_clk    port ``clk``                     889 ps     800 ps     Every register of the tiles and the top,
                                                                   the SRAMs
axi_clk     divider gate on ``clk``          1,778 ps   1,600 ps   AXI4-Lite registers and handshakes
=========== ================================ ========== ========== ==========================================

One layout serves both speed grades. It is built at 800 ps and signed off at both periods, with
each grade's port budgets (timing constraints, Speed grades). Both levels met 800 ps with
every register where the pipeline tables above place it, so no stage moved and every latency and
derived condition above holds at both grades (``runs/grade-1250-first-placement.rst``).

The divider is a clock gate whose enable is ``clk_div_en``, registered once at the boundary and
never reset. Its test enable is ``test_mode``, which holds it open, so in scan shift every flop of
the shard shifts on ``clk`` and no clock mux is needed. Paths between the two clocks are
single-cycle at the core period and are timed, not synchronized. The crossing rules for events and strobes
are in the interface description (section Registers).

``rst_n`` and ``axi_rst_n`` each have a two-stage synchronizer in their own domain, with
asynchronous assertion and synchronous release. Every other register has a synchronous reset or
none, because the kit's scan flops have no asynchronous reset. The core reset reaches the tiles
through a register pipeline. Every clock gate is forced open while its domain is in reset, so gated
banks take their reset values. In ``test_mode`` the synchronized resets are held inactive.

The modes are ``func`` and ``shift`` (scan shift at 100 MHz). Full scan uses ``SDFH`` flops. Each tile
instance has one chain, and the top's own logic has two, each with its own ``scan_in`` and
``scan_out`` port. The chains are stitched by location after global placement. Because ``SDFH``
gives out ``QN`` only, a chain with an odd number of flops inverts, so a chain's polarity follows
from its stitching and is not fixed. Every functional clock gate is an ``ICGx1_ASAP7_75t_R``
behind the wrapper ``ags_clock_gate``, with ``scan_en`` as its test enable.

Clock tree targets
~~~~~~~~~~~~~~~~~~

Every register of the shard, in the top and in the tiles, and every SRAM clock pin, has one
insertion target, at most 595 ps, and at most 714 ps through the divider. The skew across the
whole hierarchy must stay within 100 ps, and neighbouring tiles within 25 ps. The tile charges
that 25 ps once, on its chain inputs, which are credited with the 20 ps that every chain output
must hold past its clock (Timing constraints, Tile port budgets).

The tile's own tree is about 180 ps at SS (195 ps before release 1.3). Its timing view carries
that delay as the clock pin's clock-tree path, which the top's tree builder counts, so the top
reaches each tile's clock pin that much before its own registers, on one branch for all eight
pins. The builder balances the eight pins only to within its own skew, which left them 10.5 ps
apart in the first layout of release 1.3, and the tiles' own spread adds to that. After the tree,
the buffer that drives each tile pin more than 4 ps ahead of the latest is resized to bring the
pin closest to it. The SRAM clock pins are
taken off the clock net while the tree is built, because the builder would otherwise put them on
the tiles' branch and clock them about 195 ps early. Each is then hung on the nearest leaf of the
register tree that the clock port reaches through buffers alone, never behind a clock gate, so
that it is clocked with the registers around it. The flat timing check measures every sink of
the hierarchy against these limits.

Lost STATS count
----------------

The shard counts in ``LOST_COUNT`` the STATS that it declares lost (interface description,
sections Lost STATS and Registers). The counted event is the ring transmitter's ``lost_event``: a
STATS header sent with ``lost`` set by this shard's own declaration, the pulse that also sets
``ERROR.STATS_LOST``. A STATS that arrives with ``lost`` set and leaves merged with it is not this
shard's declaration and is not counted.

The pulse is registered where the core events converge (``ags_core_events``), and the count steps on
the next core edge, the same edge on which the event's pending bit is set. An AXI read that finds
``ERROR.STATS_LOST`` set therefore also finds the count that includes it. Two events cannot fall in one
core cycle. Each is the header flit of a STATS message, the transmitter sends one flit a cycle, and
a STATS message is a header and eight payload flits, so two events are at least nine cycles apart.
The count therefore steps by one at most. At 65,535 it stops and stays until a core reset or a
clearing write sets it to zero. An AXI reset leaves it as it is.

The AXI registers read the count directly, as they read ``CUT_COUNT``. It changes only on core
edges, and every AXI edge is a core edge, so the path is a timed single-cycle path between the two
clocks (section Clocks and resets) and a read returns the count of that edge. No step is lost across
the crossing.

Clearing the lost count
-----------------------

Software clears ``LOST_COUNT`` by writing 0x028 with ``WSTRB`` bit 0 set (interface description,
Registers). The clear cannot start at the AXI ports. The count is a core-clock register, and the AXI
inputs are budgeted at 800 ps of the 1,778 ps ``axi_clk`` period, so a path from an AXI input port
to the count would be timed at 889 ps and fail. The request is rebuilt instead from AXI registers
after the write has been taken: the held write address (``aw_addr_held``) and strobe
(``w_strb_held``), both loaded on every take, and the response flag ``b_pending``. The flag rises on
the AXI edge E that takes the write and stays high until the response handshake. While it is high
neither channel is ready, so the held address and strobe are those of the write. After the
handshake it stays low for at least one AXI cycle before the next write can be taken. One core-clock
register, ``b_pending_delayed`` in ``ags_core_events``, holds the flag one core cycle late, and the
clear is

    ``b_pending && !b_pending_delayed && aw_addr_held[11:2] == 10 && w_strb_held[0]``

It is high for exactly core cycle E and zeroes the count on core edge E+1. The register has no
reset. An AXI reset holds ``b_pending`` low, and the register follows it one core cycle later.

The clear joins the count's synchronous reset, so it takes priority over a step in the same way.
The count steps one core edge after the registered event (section Lost STATS count), so the pulse
whose step falls on edge E+1 is the one in core cycle E-1, and the clear drops it. The interface
description gives the outcome for each pulse around the clear.

``ID`` (0x41475303) bit 0 is set for a read of word 0 at the read mux's output, ahead of the read
data register's hold on ``ar_take`` and its reset, where the ``BLOCK_ID`` constant puts it. Ored in
after the hold, the decode would set ``RDATA`` bit 0 on any AXI edge with ``ARADDR`` at word 0,
also while a response waits on ``RREADY`` and during an AXI reset.

The reference model computes the block's results and does not model the registers.

History. Release 1.2 added the count, read only, and ``ID`` 0x41475302, as an ECO of 174 cells on
the routed release 1.1 top, and release 1.3 laid both levels out from an RTL that holds it. Release
1.4 added the clear and ``ID`` 0x41475303 as a metal-only ECO on release 1.3's routed top, from the
spare cells (section Spare cells), with its RTL change written in the form above so that the RTL
and the ECO netlist held the same registers. Since release 1.5 the clear is part of the RTL, and
both levels are laid out from it.

Floorplan
---------

The eight tiles sit in one row along the north, tile 0 at the west. The top's logic and SRAMs form
a strip along the south under the whole row. The table gives the sizes as built, which replace the
first estimates from the planned cell counts (a 57 x 88 um tile and a 556 x 188 um die). Each is
derived in the paragraphs after it.

============================ ================================================ =======================
Dimension                    Derivation                                       Value
============================ ================================================ =======================
Tile cell area               placed cells and taps of the synthesized tile    4,575 um2
Top's own logic              units in the table below                         about 31,000 cells
Tile core                    cell area at 58%, rounded up to rows and sites   7,890 um2,
                             (408 rows), and 7 rows for the 1.25 GHz grade    70.416 x 112.05 um
Tile die                     core plus 0.864 um west and east, 1.08 um        8,242 um2,
                             south and 1.11 um north                          72.144 x 114.24 um
Channel between tiles        10 um, rounded down to the 0.192 um track grid   9.840 um
West and east columns        15 um, rounded down to the same grid             14.976 um each
Die width                    2 x 14.976 + 7 x 81.984 + 72.144                 675.984 um
Strip height                 SRAM height (84 um) plus routing, from the       106.176 um
                             route estimate, less the tile's growth
Die height                   strip + tile + 5 um margin                       225.416 um (3.00:1)
============================ ================================================ =======================

Top's own logic. The first plan gave the top about 16,000 cells of its own. The STATS merge and
the ring's queues follow from the protocol and are larger than that plan allowed, so the planned
size is about 31,000 cells. The table gives each unit as synthesized for the routed top (run
``main``, 31,159 cells of logic without the macros). Synthesis maps many flops to a cell with an
inverted output alone and puts an inverter behind it, which it names at the top level. These are
2,240 of the 2,421 cells there.

=============================== ========= ========= =================================================
Unit                            Cells     Flops     Main contents
=============================== ========= ========= =================================================
STATS merge                     15,713    4,323     pair store (2,048 flops), merge delay lines (864)
Ring receiver                   3,025     1,550     receive FIFO, credit return, header decode
Ring transmitter                2,939     1,197     transmit queue, choice of message, credits
Feed engines (4)                1,682     772       chunk buffers kept full in both tiles of a pair
Local stores and SRAM wrappers  1,180     552       SRAM input and output registers
Row statistics return           917       356       statistics beats to the south port
Remote buffer                   787       331       write and read control of the four remote SRAMs
AXI4-Lite registers             722       154       control and status registers
Forwarder                       603       298       flit pipeline from the west to the east end
Pass-through                    528       528       west and east port registers
Sequencer, load port, resets    642       303       pass control, load bus, synchronizers
Top level                       2,421     19        flop output inverters, block counters
=============================== ========= ========= =================================================

Tile outline. The tile's core is sized by ``flow/ags_tile/core_size.py`` from the synthesized
netlist, so that the placed cells, taps included, fill 58% of the rows. The netlist of run ``main``
has 24,993 cells of 3,872.0 um2. The swap of its 6,616 flops to scan flops adds 482.3 um2, a port
buffer on each of its 1,135 port bits 82.7 um2, and taps at both ends of every row and every 25 um
47.6 um2, so the placed cells are estimated at 4,484.6 um2 and the core at 7,732 um2. The height
follows from the first plan's shape (88:57) and is rounded up to whole steps of 8 rows (2.16 um).
The width is the estimated area over that height, rounded up to whole steps of 8 sites (0.432 um).
Both steps keep the edges on the M4 and M5 tracks, and the even row count lets every tile start and
end on a ground rail. The core is 70.416 x 110.16 um (408 rows), 7,757.0 um2, or 57.8% by the
estimate. The pins do not bind, because the 465 chain pins of an edge need only 69.1 um of height
at three M4 tracks each, and the 206 south pins 21.5 um of width. A margin of 16 sites (0.864 um)
on the west and east and of 4 rows (1.08 um) on the south and north is left for the pins and the
rail ends, so the tile die is 72.144 x 112.32 um, or 8,103 um2. Its limit is 8,250 um2.

Growth for the 1.25 GHz grade. The first placement at 800 ps (run g1) put 4,703 um2 of cells on
that core, 60.6%, above the band below. The tile therefore grows south by 1.92 um, which is ten
steps of the 0.192 um grid on which the top places the tile origins. The die becomes 72.144 x
114.24 um, or 8,241.7 um2, and the next step (2.112 um) would give 8,255.6 um2, over the limit.
The growth holds 7 whole rows, so the core is 70.416 x 112.05 um (415 rows), 7,890.1 um2. The rows
still start 4 rows above the south edge, because the M2 tracks repeat every row from the die's
origin, and the 0.03 um that is left widens the north margin to 1.11 um. With 415 rows the core's
north edge is a power rail, which nothing outside the tile connects to. The same netlist then
places at 59.65% with its spare cells (run tf1, 4,705.9 um2), inside the band. The top's strip
gives up the same 1.92 um, so the shard keeps its outline (see Shard outline).

In the clean-checkout sign-off run (``runs/shard-signoff.rst``) the placed tile holds 27,145 cells
of 4,538.9 um2 and 1,226 taps of 35.8 um2 in 7,757.0 um2 of rows, so it fills 59.0% of them. Repair
during placement added 1,089 buffers (84.1 um2) and upsized cells by 20.5 um2, which the estimate
cannot count, and placement put three taps in a row where the estimate counted four.

Tile utilization. The 58% is held where the core is sized, at placement and before the clock tree.
The figure is the area of the placed tile's cells and taps, after global placement, its repair and
detailed placement, over the area of its rows, and it must lie between 57% and 60%. The rounding of
the width costs at most 0.35 points at this size and the fourth tap of a row 0.15 points, so a
placement without repair lands between 57.5% and 58%. The lower edge leaves half a point below that
for cells that repair removes or downsizes. Repair adds cells that the sizing cannot count, about
1.3 points in the run above, and the upper edge leaves 0.7 points over that for a netlist that
needs more repair. A tile outside the band is sized wrongly for its netlist. A sparse tile is wider
than its cells need, and the top's row pays that eight times. A dense one leaves less room for the
clock tree and the hold buffers, which take the routed tile from 59.0% to 64.6% (fill excluded).
The routed tile's figure is not held to the band, but its cells and fill must fit the rows. Repair
already runs within global placement, so CI holds the tile of global placement to the same band. In
the run above both figures are 58.97%.

Shard outline. The die follows from the tile's size (``flow/ags_shard/die_area.py``). The eight
tiles stand in one row at a pitch of the tile's width plus the 10 um channel, rounded down to the
0.192 um grid of the M4 to M7 tracks, so that every tile pin lies on a top-level track. The pitch
is 81.984 um, which leaves channels of 9.840 um. The west and east columns, which hold the port
registers and chain ends beside tiles 0 and 7, are 15 um rounded down to the same grid, 14.976 um.
The strip under the row holds the portrait SRAMs (84 um) and the top's logic. It was 108 um, rounded
up to 108.096 um, because the route estimate needed that height along the SRAM edges
(``runs/shard-placement-closure.rst``). Since the tile grew for the 1.25 GHz grade the strip is
1.92 um lower, 106.176 um, so the die keeps the outline of the shard's release 1.2 pin table, and
the floorplan stops where the two differ. The band between the remote SRAMs and the tile row
narrows from 18.0 to 16.08 um, 3 um of which stay free of cells under the tiles' south pins. On the
first layout with the lower strip (run tf1, placement after the flow's repair) the route estimate
found one gcell edge over its capacity by one track, under tile 1 at (109, 102) um. The layout of
run g1, with release 1.4's strip, had two edges over by two tracks, and both routed without a
violation. A margin of 5 um above the row is kept free of cells and of the grid's M5 and M6
straps. The die is therefore::

    width   2 x 14.976 + 7 x 81.984 + 72.144  = 675.984 um
    height  106.176 + 114.24 + 5              = 225.416 um

It is 152,378 um2 against a limit of 154,500 um2, and its aspect is 3.00, within the limits of 2.7
and 3.3. The core is inset 1.08 um on every side. The clean-checkout sign-off run of release 1.4
reported die areas of 8,103.2 and 152,378 um2 for the two levels. The tile's is 8,241.7 um2 from
release 1.5 on.

Tile pins. Every tile is the same abstract in the same orientation. The chain pins (465 a side:
264 pass-through, 136 remote chunk, 65 column chain) sit on the west and east edges at equal
heights, on the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch), so that the nets across a
channel are straight. The west and east pins spread over the north 112.32 um of the 114.24 um
edges (2,340 M4 tracks), the tile's whole height up to release 1.4. The tile grew south and its
origin on the die moved down by the same 1.92 um, so every one of these pins keeps its release 1.4
place on the die and sits 1.92 um higher inside the tile. ``make tile-pin-positions`` holds the
top's DEF and the tile's abstract of a run to those places, which
``signoff/pins/ags_tile_die_positions.csv`` lists from release 1.4's layout. The local feed, row
statistics, clock, reset, test and ``tile_index`` pins (about 210) sit on the south edge on M5. Each remote-chunk and
column-chain input goes straight into a flop near the west edge, and each of their outputs comes
straight from a flop near the east edge. The pass-through bus has one register stage a tile, which
is placed at the west edge, where the hold margin is needed, so its output wire crosses the tile.
Between tiles every hop is a plain channel wire with no cell.

SRAMs. The eight ``fakeram_256x128`` macros (16.72 x 84 um) stay portrait, because a rotated macro
turns its M4 pins and supply stripes across their preferred direction. The four remote SRAMs sit
at the strip's west end with their pins facing east, next to the ring input and to tile 0's west
edge, where the remote stream enters the chain. Local SRAM ``k`` sits under tiles ``2k`` and
``2k + 1``, so no SRAM feed spans the row. The forwarder, the load bus and the statistics return do
span the row, with a register stage about every 200 um. Each SRAM input needs about 50 ps of hold
buffering, so room is left near the pins.

Ports. The ring ports are on the die's west and east edges inside the strip. The one exception is
``ring_out_data[9]``, whose release 1.2 place (107.04 to 107.064 um) lies 0.88 um above the lower
strip, in the east column beside tile 7. The pass-through ports are on the same edges at the heights
of tile 0's and tile 7's pass-through pins. Load, statistics, AXI4-Lite, clock, resets and scan are
on the south edge. Since release 1.3 every signal pin of the top is then put back exactly where
release 1.2 had it, from the pin table of that release, because the pin placer works from a trial
placement of each new netlist.

Layers and supply. Tiles route signals on M1 to M6 and end their grid in M6 straps. The top routes
signals on M1 to M7, never routes the pass-through bus over a tile, and joins the tiles' M6 straps
from M7. M8 and M9 carry the top's supply. The static IR-drop limit of 3% is shared as 1.0% in the
tile and 2.0% at the top, because the drops add. Each SRAM is counted at 6 mW. The die's own grid
is taken to reach the shard from above M9 in horizontal straps every 50 um, the first 12.5 um above
the south edge, each landing on every M9 strap of its net. The top's drop analysis is fed at those
points only, and the tile's where the top's M7 straps cross its M6 straps. Signal wires are kept off
the tiles on M7 by routing obstructions, so no net of the top crosses a tile.

Spare cells
-----------

Both levels hold clusters of spare cells, so that a later fix can be made in the metal layers
alone. Every cluster holds the same 14 cells, all RVT, the threshold of most of the logic and of
the flops at both levels:

========================= ============== ======= ============================================
Cell                      Size           Count   Use in an ECO
========================= ============== ======= ============================================
NAND2, NOR2, INV          x1             2 each  any small function, with the other gates
AOI21, OAI21              x1             1 each  and-or logic in one stage
XOR2                      x2             1       parity, compare and increment bits
BUF                       x2             1       a repair, or a weak driver's load
Scan flop (SDFH)          x1             2       a new register, scanned
TIELO, TIEHI              x1             1 each  constants for the cluster's spare inputs
========================= ============== ======= ============================================

XOR2 is taken in its x2 size, which is smaller than x1 in this library. The flow bars the xp
sizes, so a cluster is 6.372 um of cells in two rows, 1.720 um2. The kinds are the minimum that
the plan asks for. A fix of release 1.2's size (16 flops, about 15 XOR-type cells and 37 repair
buffers) draws on 15 to 19 clusters, which both levels hold, and the tile's utilization leaves no
room for wider clusters (see below).

Names. A spare is named ``<level>_spare_<NNN>_<role>``, where ``level`` is ``tile`` or ``top``,
``NNN`` the cluster number and ``role`` one of ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``,
``inv_0``, ``inv_1``, ``aoi21``, ``oai21``, ``xor2``, ``buf``, ``flop_0``, ``flop_1``, ``tielo`` and
``tiehi``. The tie nets are ``<level>_spare_<NNN>_low`` and ``_high``. Every check finds the spares
by these names.

Connections. The inputs of NAND2 and OAI21 are tied high and those of the other gates low, and the
gates' outputs are open. Gates and tie cells are dont_touch, so that repair neither uses nor
removes them. A spare flop's clock pin is on the ungated core clock net from the moment the flop is
made, ahead of every clock gate, so that the tree builder balances it with the other registers and
an ECO that uses it does not touch the tree. Its D is tied low, SE is on ``scan_en``, and it is
stitched into the level's chain by location with the other flops, so that a used spare stays
scanned. The flops are not dont_touch, because the tree builder stops on a held sink.

Placement. The clusters are made after global placement and before the chains are stitched, on
legal sites clear of fixed cells and blockages, and are fixed there, so that later stages do not
move them. Their places are computed from the rows and macros of the database
(``flow/common/spare_cells.tcl``). Every standard cell must lie within 25 um (Manhattan) of a full
cluster's centre. The script measures this over a grid of the free rows, 1 um by two rows, so a
cell's centre lies within 0.8 um of a grid point, and it spaces the clusters for a reach of 24 um.

- Tile. Diamonds of 24 um tile the plane when the centres lie on rows 24 um apart, 48 um apart
  within a row and shifted by 24 um from row to row. Over the 70.416 x 110.16 um core that grid
  gives seven clusters. Eight more cover the core's edges, where the 3 um kept free for the pins and
  port buffers pulls the centres in. The 15 clusters are 25.8 um2, which takes the placed
  utilization from 59.61% to 59.94% (section Floorplan), under the 60% edge of the band.
- Top. A regular grid falls inside the SRAMs and leaves the gaps between them empty, so clusters are
  first seeded by free region: a column in each gap between two SRAMs, spaced for what the gap's
  width leaves of the reach, a row in the band between the SRAMs and the tile row, one cluster at
  the foot of each SRAM that stands on the core's edge band, beside its pin keep-out, and a column
  beside each end of the tile row. The SRAM, its keep-out and the edge band box that corner in, and
  on the first placement under the lower tile row (run tf1) a cluster added later found no room
  there, which left the corner east of the third local SRAM 25.8 um from any cluster. No cluster is
  placed in a channel or above the tile row. The staggered grid and then single clusters cover the
  rest, each single one where it reaches the most points still uncovered. On the release 1.3
  placement that gives 48 clusters from the free regions, 44 from the grid and 50 single ones, 142
  in all, 244.3 um2, or 3.2% of the top's cell area and 0.16 points of its core. The strip's 59,000
  um2 of free rows would need at least 51 diamonds of 24 um, and the SRAMs, the edges and the seeds'
  overlap take the rest. On the first placement under the lower tile row (run tf1) the seeds give 51
  clusters, the grid 44 and single ones 49, 144 in all, with every free row point within 24.0 um of
  a cluster's centre.

Metal-only ECO. An ECO script finds the nearest unused spare of a kind with the inventory
(``make spare-report``, option ``--nearest``). To use a gate, it disconnects the gate's inputs from
the tie nets, connects them and the output to the new nets, destroys the wires of every net whose
pins changed and routes them again incrementally. The cell does not move and no base layer
changes. To use a spare flop, it moves D from the tie net to the new logic and takes QN as the
output. QN already drives the next scan input, so the chain stays whole. SDFHx1 has only an
inverted output, so a spare INV of the same cluster gives the true value. The clock and SE stay as
they are. After the ECO, the inventory is run with the list of used spares and reports the coverage
by full clusters that is left. Release 1.4 was the first such ECO. It built the clear of
``LOST_COUNT`` from 17 spares of three clusters at the top, and its scripts and list of used spares
are kept at its design commit, e0f7d92.
