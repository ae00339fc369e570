Timing constraints
==================

The shard runs on one core clock, ``core_clk`` on port ``clk``, and on ``axi_clk``, which the
divider's clock gate makes from it at half the rate. One layout is sold at two speed grades: the
specification's 1.125 GHz (889 ps, ``axi_clk`` 1,778 ps) and 1.25 GHz (800 ps, ``axi_clk``
1,600 ps). Both clocks are timed at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF) for hold, at either grade. Each level has one SDC file per mode in ``constraints/``:

=============== ========================== ========================== ================================
Level           Functional mode            Scan shift mode            Clocks
=============== ========================== ========================== ================================
``ags_tile``    ``ags_tile.func.sdc``      ``ags_tile.shift.sdc``     ``core_clk``
``ags_shard``   ``ags_shard.func.sdc``     ``ags_shard.shift.sdc``    ``core_clk``, ``axi_clk`` (func)
=============== ========================== ========================== ================================

The files are in ps and fF, the units of the ASAP7 libraries. Shift mode runs ``core_clk`` at
10 ns and has no ``axi_clk``, because test mode holds the divider's gate open.

Speed grades
------------

The core period and every port budget of both grades stand in one table,
``constraints/grades.tcl``, and every SDC file of both levels and modes reads its grade's entry
from there. The grade is the Tcl or environment variable ``SPEED_GRADE``, ``1125`` or ``1250``. A
file read without it, or with another value, stops with an error, so no tool can time a layout at
a grade by default.

The layout of both levels is built at 800 ps: synthesis and the flow always read the 1.25 GHz
entry. The same layout is then signed off twice. ``signoff/ags_tile.toml`` and
``signoff/ags_shard.toml`` set ``SPEED_GRADE`` to 1125 in each mode, and ``ags_tile_1250.toml`` and
``ags_shard_1250.toml`` set it to 1250. The 1.25 GHz configurations also take design descriptions
whose clock is 0.8 ns (``designs/ags_tile_1250.json``, ``designs/ags_shard_1250.json``), because the
sign-off runs the workload for power at the period that the description gives, and that period must
match the constraints. ``make grade-designs`` writes both from ``designs/ags_tile.json`` and
``design.json``, and they differ from them only in ``period_ns`` and ``target_ns``.

Everything that comes from the die's clock and supply stays absolute at both grades: the
uncertainty, the derates, the corners, the neighbour skew and the hold minimums below.

Margins
-------

Every clock has a setup uncertainty of 27 ps and a hold uncertainty of 8 ps. On-chip variation is
5% early and late, on cell and net delays alike (``set_timing_derate``). The SRAM
(``fakeram_256x128``) has a typical view only, so its own delays get 10% either way. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

The SRAM's view also gives a single hold time, 50 ps, for every corner, so a hold check at an SRAM
input is only an estimate. The top's repair times the SRAM inputs with 15 ps of hold uncertainty
in place of 8 ps (``flow/ags_shard/port_hold.tcl``). Sign-off does not see that setting. The
7 ps on top come from three parts:

- sign-off must read at least +5 ps at every hold check;
- the view's hold time may be off by as much as its delays, 10% of 50 ps, which is 5 ps;
- at the worst SRAM input of release 1.0 (``u_remote_sram_3``, ``wd_in[4]``), sign-off read
  4.4 ps less than the flow's final report (+4.4 against +8.8 ps).

That asks the flow for 5 + 5 + 4.4 = 14.4 ps of slack against the clock's 8 ps. The repair's 8 ps
margin on top of the 15 ps uncertainty gives 15 ps.

A port budget is the delay outside the block, counted from the mean clock arrival at the block's
registers. The SDC gets that reference from the sign-off helper: ``at_mean_arrival`` gives
``-clock CLOCK`` before the clock tree is built and adds ``-reference_pin`` after it, so a budget
keeps its meaning at every stage. After clock tree synthesis the flow must source the SDC again
with ``clock_tree_built`` set.

Tile port budgets
-----------------

The tiles form one row, and three buses hop from each tile to its east neighbour in one cycle:
the pass-through bus (``pt_*``), the remote chunk (``rc_*``) and the column chain (``cs_*``). Each
chain input goes straight into a flop near the west edge, and each chain output comes straight
from a flop near the east edge. The hop between two tiles is a plain 10 um wire with no cell.
One hop at the slow corner, with the derate, takes about this long:

=========================================== ========== ===========================================
Part of the hop                             Delay      Source
=========================================== ========== ===========================================
Clock to output of the launching flop       57 ps      ``SDFHx2`` LVT, light load
Output port buffer and wire to the pin      27 ps      ``BUFx2`` LVT and a few um of wire
Channel, 10 um on M4                        1 ps       0.2 fF/um, 0.02 kOhm/um
Input port buffer and wire to the flop      27 ps      ``BUFx2`` LVT and a few um of wire
Setup of the capturing flop                 31 ps      ``SDFHx2`` LVT
Total                                       143 ps
=========================================== ========== ===========================================

The usable cycle is the period less the setup uncertainty: 889 - 27 = 862 ps at 1.125 GHz and
800 - 27 = 773 ps at 1.25 GHz. Each side of the hop keeps the same time inside its tile at both
grades, so the shorter cycle comes out of the reserve alone: 773 - 200 - 1 - 300 - 25 = 247 ps,
against 336 ps at 889 ps. An output budget is the usable cycle less the launching tile's share
(773 - 200 = 573 ps), and an input budget the usable cycle less the receiving tile's share
(773 - 300 = 473 ps). At SS:

=========================================== ============ ============ ===============================
Share of the hop                            889 ps       800 ps       Constraint
=========================================== ============ ============ ===============================
Launching tile, flop to its output pin      200 ps       200 ps       ``set_output_delay -max``
                                                                      662 ps and 573 ps
Channel                                     1 ps         1 ps
Receiving tile, input pin to its flop       300 ps       300 ps       ``set_input_delay -max``
                                                                      562 ps and 473 ps
Neighbour skew                              25 ps        25 ps        held by the top's clock trunk
Reserve                                     336 ps       247 ps
Usable cycle                                862 ps       773 ps
=========================================== ============ ============ ===============================

The launching side needs 84 ps by the table above, but the pass-through register sits in the
chain column at the west edge and its output wire crosses the tile, so its worst output takes
180 ps. The receiving side gets the larger share, because each of its hold cells costs about
twice its FF delay at SS. The reserve covers the difference between a tile's timing view and
the flat layout. The neighbour skew is the same 25 ps at both grades, so it takes 3.2% of the
usable cycle at 800 ps against 2.9% at 889 ps.

Hold is where the neighbour skew matters. A tile whose clock arrives 25 ps after its west
neighbour's sees the neighbour's flop change 25 ps earlier than its own clock suggests. The
neighbour's own clock to output and port buffer delay that change, by about 40 ps at FF. The
budgets split this as follows:

- Chain outputs have ``set_output_delay -min`` of -20 ps. Every chain output must hold its old
  value for 20 ps after the tile's mean clock arrival, at every corner, and the tile's repair
  treats that as a hold check.
- Chain inputs have ``set_input_delay -min`` of 20 - 25 = -5 ps. The receiving tile is credited
  with the 20 ps that the launching tile guarantees and charged with the whole neighbour skew.

At FF, a chain bit then reaches the receiving flop no earlier than 20 + 0 - 25 = -5 ps after the
receiving tile's mean clock arrival, plus its own input path, which is what the receiving tile's
hold check assumes. Hold does not depend on the period, so the minimums of -5 ps and -20 ps hold
at both grades. The reserve for hold is the part of the launching side's delay above 20 ps
(12.6 ps at the worst of the 465 chain outputs of the release 1.1 tile) and the 8 ps hold margin
of the tile's last repair. Flat timing of the routed shard, which times every hop on both tiles'
real layouts, is the proof (Checks, Flat timing).

The release 1.0 budgets gave each side 200 ps, credited nothing of the neighbour's clock to
output, and charged the skew as an input minimum of -25 ps. Each chain input then needed about
64 ps of hold delay at FF, the window between setup at SS and hold at FF was a few ps wide, and
the routed tile closed at +1.3 ps setup and +0.7 ps hold (``runs/tile-chain-inputs.rst``). The
chain-port figures of both layouts come from ``make tile-chain-ports``:

=========================================== ============= =============
Chain ports, routed tile                    Release 1.0   Release 1.1
=========================================== ============= =============
Inputs, worst setup slack at SS             +3.0 ps       +92.8 ps
Inputs, worst hold slack at FF              +2.0 ps       +8.1 ps
Outputs, worst setup slack at SS            +25.9 ps      +20.2 ps
Outputs, least clock to output at FF        27.9 ps       32.6 ps
Hold cells behind the chain inputs          2,430         983
Their area                                  201.7 um2     95.7 um2
=========================================== ============= =============

The other tile ports leave the south edge towards the strip of the top level, where each is
registered. The local feed (``feed_*``) and the row statistics (``rs_*``) meet the feed engine and
the row statistics return, and the reset comes from the last stage of the core reset pipeline.
The top's register and its wire up to the tile (under 100 um in the strip) get half of the usable
cycle, 430 ps at 889 ps and 773 / 2 = 386 ps at 800 ps, and the tile the rest. The top ties
``tile_index``, so only tie cells and their wires stand before it, and it gets 50 ps at both
grades. The budgets, as the external delays of the functional SDC:

======================================================== ============= ============= ==========
Ports                                                    889 ps        800 ps        Minimum
======================================================== ============= ============= ==========
``pt_in_*``, ``rc_in_*``, ``cs_in_*`` (west), input      562 ps        473 ps        -5 ps
``pt_out_*``, ``rc_out_*``, ``cs_out_*`` (east), output  662 ps        573 ps        -20 ps
``feed_valid``, ``feed_data``, ``rs_req``, ``rs_ready``  430 ps        386 ps        0
``feed_take``, ``rs_valid``, ``rs_data``                 430 ps        386 ps        0
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``       430 ps        386 ps        0
``scan_out``                                             430 ps        386 ps        0
``tile_index``                                           50 ps         50 ps         0
======================================================== ============= ============= ==========

Each budget at 889 ps leaves the tile at least as much of the usable cycle as the same budget at
800 ps (300 and 200 ps for the chain ports at both grades, 432 against 387 ps for the south ports),
so the layout built at 800 ps meets the 889 ps budgets whenever it meets its own. In shift mode
every port has 4,000 ps of the 10 ns cycle on either side, with the same minimums.

Shard port budgets
------------------

The shard's budgets are the specification's at 1.125 GHz, and 0.9 of them at 1.25 GHz, because
the blocks on the other side of each port are retimed for the same grade. Every interface is
registered at the boundary, and every minimum is 0.

================================================== ============ =========== =========== ==========
Ports                                              Clock        889 ps      800 ps      Edge
================================================== ============ =========== =========== ==========
``ring_in_*``, ``ring_out_*``                      ``core_clk`` 445 ps      400 ps      West, east
``pt_in_data``, ``pt_out_data``                    ``core_clk`` 355 ps      320 ps      West, east
``load_*``, ``stat_*``                             ``core_clk`` 400 ps      360 ps      South
``axi_*``                                          ``axi_clk``  800 ps of   720 ps of   South
                                                                1,778 ps    1,600 ps
``clk_div_en``, ``scan_in``, ``scan_out``          ``core_clk`` 445 ps      400 ps      South
``test_mode``, ``scan_en``                         ``core_clk`` 0 ps        0 ps        South
================================================== ============ =========== =========== ==========

Each budget at 1.125 GHz leaves at least as much of the period inside the shard as the same budget
does at 1.25 GHz (444 against 400 ps for the ring, 534 against 480 ps for the pass-through bus), so
the 1.125 GHz sign-off of the layout needs no work of its own. The clock phase and scan data ports
have no budget in the specification. They get the ring's budget at each grade, since each meets one
register or the scan chain. ``test_mode`` and ``scan_en``
are static in functional mode, where sign-off holds them at 0 (see Test controls), so their delay
matters only to the flow.

Clocks
------

``axi_clk`` is a generated clock, divided by 2 from ``core_clk``, on the output of the divider's
clock gate (``u_clock_divider.u_axi_clock_gate.u_cell/GCLK``). The gate's enable is ``clk_div_en``
registered once, so the AXI registers sit one gate behind the core tree. The gate's enable pin has
no arc to its output, so the timer takes the AXI clock's latency through the gate's clock pin alone.

Paths between ``core_clk`` and ``axi_clk`` are single-cycle at the core period and are timed. There is no
false path and no clock group between them: the divider makes both clocks from one tree with a
fixed phase, and the crossing rules of the interface description (events held until the next AXI
edge, strobes acting once) work on that timing.

Resets
------

The tile's ``rst_n`` is synchronous. It comes from a register of the top's reset pipeline and is
timed like any other south input.

At the shard, ``rst_n`` and ``axi_rst_n`` are asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each has an input delay of 0 on the clock of its
synchronizer, a ``set_max_delay -ignore_clock_latency`` of one core period from the pin (889 or
800 ps), which bounds the wire to the synchronizers, and a false hold path.

Test controls
-------------

Scan uses ``SDFH`` flops with one chain per tile and two in the top's own logic. In the tile,
``scan_en`` drives the scan enables and the test enables of the clock gates. At the shard,
``test_mode`` drives the test enable of the divider's gate and holds the synchronized resets off.

The flow's own timing leaves ``scan_en`` and ``test_mode`` free. The timer then sees every clock
gate pass edges and times the scan paths, so that placement and repair fix them, hold included. A
gate whose enable is held at 1 by a constant passes no edge in the timer, which would leave its
registers untimed and unrepaired. Sign-off holds both by case analysis in each mode. The SDC files
apply the case analysis only when ``SIGNOFF_MODE`` is set, which sign-off does and the flow does not.

Neither signal switches at the core clock. ``test_mode`` stays set for a whole test, and
``scan_en`` changes only between shift cycles of 10 ns, whose port budget of 4,000 ps leaves it
about 6 ns inside the block. In the functional SDC both therefore have an input delay of 0: the
flow still builds their buffer trees to reach every tile within one core cycle, which asks more
than shift mode does, but gives none of the cycle to the outside. With the 445 ps of the other
south ports, ``scan_en`` and ``test_mode`` into the far tiles were the flow's worst paths (-165
to -293 ps against a tile setup of about 310 ps at those pins), and repair spent its effort on
paths that no mode times.

Exceptions
----------

Every exception stands in the SDC files with a comment right above it.

=============================================== ================= ==========================================
Exception                                       Where             Reason
=============================================== ================= ==========================================
``set_case_analysis 0 scan_en``                 both, func        Functional mode has no scan shift.
``set_case_analysis 0 test_mode``               both, func        Functional mode has test mode off, so the
                                                                  divider's gate follows its enable.
``set_case_analysis 1 scan_en``                 both, shift       Every scan flop takes its scan input and
                                                                  every tile clock gate is open.
``set_case_analysis 1 test_mode``               both, shift       The divider's gate is open and the
                                                                  synchronized resets are held off.
``create_generated_clock axi_clk`` on an        shard, func       The divider is that gate, so the clock
inner pin                                                         starts at its output.
``set_max_delay`` of the core period from       shard, both       Asserted asynchronously and released
``rst_n``, ``axi_rst_n``                                          through synchronizers: only the wire is
                                                                  bounded.
``set_false_path -hold`` from ``rst_n``,        shard, both       The same resets have no hold relation to
``axi_rst_n``                                                     any clock edge.
=============================================== ================= ==========================================

There is no multicycle path and no other false path.
