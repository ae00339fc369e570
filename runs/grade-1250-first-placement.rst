First placement at 1.25 GHz
===========================

Both levels went through synthesis and the whole flow at the 1.25 GHz grade (``core_clk`` 800 ps,
the grade's port budgets from the constraints' grade table), with the floorplan, settings and RTL
of release 1.4 otherwise unchanged. This is run ``g1`` at commit ``094bf68``, on 8 threads:
``make tile-timing tile-views tile-final RUN=g1``, then ``make shard-timing shard-timing-repair
shard-final shard-views RUN=g1 TILE_RUN=g1``. The endpoint tables come from ``make
tile-path-classes`` and ``make shard-path-classes`` on the same run. Setup is read at SS and hold
at FF, on placement parasitics with ideal clocks at placement, and on the flow's extraction with
the built tree on the routed layouts. None of these figures is a sign-off figure.

.. image:: grade-1250-first-placement.png
   :width: 600

The picture is the top of run ``g1`` after placement (``make shard-image``): the tile row in blue,
the SRAMs in green, the strip's cells in grey, and the STATS merge and transmitter at the strip's
east end.

Tile
----

Synthesis for 800 ps gave 26,160 cells and 3,978.2 um2 (worst slack at synthesis -71.5 ps). After
placement and the flow's repair at placement, one endpoint failed, a chain output whose wire
crosses the tile:

============================ ============ ============= ========================================
Class                        Endpoints    Worst slack   Example
============================ ============ ============= ========================================
Wire across the tile         1            -3.9 ps       ``rc_out_data[78]`` (chain output port)
Logic depth in one stage     0
SRAM, clock gate, crossing   0                          the tile has none of these paths
============================ ============ ============= ========================================

Within 40 ps of failing there were 159 endpoints: 120 chain outputs (wire, worst -3.9 ps), 19 in
the chunk sum (logic, +32.5 ps), 11 in the statistics' weight and scale stages (logic, +28.1 ps),
7 in the lanes (+27.5 ps) and one in the accumulator ring (+39.6 ps). The routed tile of the same
run closed at +12.6 ps setup and +8.1 ps hold.

The tile placed at 60.6% utilization, above the specification's band of 57% to 60%. Its growth
against the release 1.4 tile, area in um2 at placement by kind (``scripts/cell_kinds.tcl`` with
``CELL_KINDS_AREA=1`` on both databases):

==================================== ============= ============ =========
Kind                                 Release 1.4   Run g1       Change
==================================== ============= ============ =========
Logic at synthesis                   3,921.9       3,978.2      +56.3
Logic at placement (scan, resizing)  4,422.2       4,476.8      +54.6
Timing buffers                       82.6          81.3         -1.3
Port buffers                         83.0          83.0         0
Spare clusters                       25.8          25.8         0
Taps                                 35.8          35.8         0
Cell area at placement               4,649.7       4,703.1      +53.4
Utilization at placement             59.94%        60.63%       +0.69 pt
==================================== ============= ============ =========

So the whole growth is synthesis mapping for the shorter cycle (+1.4% of the logic); the repair
at placement added nothing. The core of 7,757 um2 needs 4,703.1 / 0.60 = 7,838 um2 or more to
come under the band's top, which the tile's growth south by 1.92 um (7 rows) gives.

Top
---

Synthesis gave the top's logic for 800 ps. At placement, before the flow's timing repair, 4,879
endpoints failed. Nearly all were scan-enable pins (``SE`` of flops and clock gates, and the
tiles' ``scan_en`` pins), which the flow times at the core clock only to build the enable's tree
and which sign-off holds constant in functional mode, and the transmitter's outputs behind
unbuffered nets:

================================= ============ ============= ==========================================
Class, before the repair          Endpoints    Worst slack   Where
================================= ============ ============= ==========================================
Wire (mostly scan enable)         4,758        -590.8 ps     ring transmitter, STATS merge, stages
Logic depth in one stage          98           -61.9 ps      STATS merge (``operand_a``)
Clock gate enables (``SE``)       14           -69.1 ps      transmitter queue, STATS merge pairs
SRAM access, crossings, AXI       0
================================= ============ ============= ==========================================

After the flow's timing repair at placement no endpoint failed (+1.5 ps at SS). Within 30 ps
there were 135: the STATS merge (23 logic, worst +9.0 ps, and 111 wire, worst +1.5 ps) and one in
the ring receiver. The STATS merge logic that the plan expected about 58 ps short measured
-61.9 ps before the repair and was mended by sizing.

The routed top of the same run closed at +13.4 ps setup and +8.1 ps hold. Within 30 ps there
were 22 endpoints, all in the STATS merge (17 logic, worst +20.5 ps, and 2 wire) and the
statistics return (3 wire, +13.5 ps). The classes that lose most to the grade (design review
row G5) kept a wide margin on the routed top:

================================= ============ =============
Class, routed top                 Endpoints    Worst slack
                                  under 400 ps
================================= ============ =============
AXI ports                         54           +197.1 ps
Crossings between the clocks      228          +151.5 ps
Paths within ``axi_clk``          0            over 400 ps
SRAM access                       255          +220.8 ps
Clock gate enables                179          +48.8 ps
================================= ============ =============

Outcome
-------

No path at either level needs a change of the RTL or a new register stage: the only endpoint
that failed after the flow's own repair was a tile chain output, by 3.9 ps at placement, which
routed at a positive slack. The tile's area is the one target that the grade breaks, and its
fix is the floorplan's growth. Repair at the top kept its release 1.3 bar on SLVT in this run
(0.4% SLVT on the routed top).
