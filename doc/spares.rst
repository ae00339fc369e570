Spare cells
===========

From release 1.3 on, both levels, the tile ``ags_tile`` and the top ``ags_shard``, hold clusters of
spare cells, so that a later fix can be made by a metal-only ECO. Every cluster holds the same 14
cells. The gates take their inputs from the cluster's own tie cells and leave their outputs open.
The two scan flops are clocked by the level's core clock, take ``scan_en`` at SE and sit in the
level's scan chain. Every spare is placed and fixed before detailed placement. Every standard cell
of a level must lie within 25 um (Manhattan) of the centre of a full cluster.

Names follow one pattern at both levels. An instance is ``LEVEL_spare_NNN_ROLE``, where ``LEVEL``
is ``tile`` or ``top`` and ``NNN`` is the three-digit cluster number from ``000``. The tie nets are
``LEVEL_spare_NNN_low``, driven by the TIELO's ``L``, and ``LEVEL_spare_NNN_high``, driven by the
TIEHI's ``H``.

========================= ====== ======== ========================================================
Roles                     Kind   Cell     Connections
========================= ====== ======== ========================================================
``nand2_0``, ``nand2_1``  nand2  NAND2x1  ``A``, ``B`` on the high net, ``Y`` open
``nor2_0``, ``nor2_1``    nor2   NOR2x1   ``A``, ``B`` on the low net, ``Y`` open
``inv_0``, ``inv_1``      inv    INVx1    ``A`` on the low net, ``Y`` open
``aoi21``                 aoi21  AOI21x1  ``A1``, ``A2``, ``B`` on the low net, ``Y`` open
``oai21``                 oai21  OAI21x1  ``A1``, ``A2``, ``B`` on the high net, ``Y`` open
``xor2``                  xor2   XOR2x2   ``A``, ``B`` on the low net, ``Y`` open
``buf``                   buf    BUFx2    ``A`` on the low net, ``Y`` open
``flop_0``, ``flop_1``    flop   SDFHx1   ``CLK`` on the core clock, ``D`` on the low net, ``SE`` on
                                          the scan enable, ``SI`` and ``QN`` in the scan chain
``tielo``                 tielo  TIELOx1  ``L`` drives the low net
``tiehi``                 tiehi  TIEHIx1  ``H`` drives the high net
========================= ====== ======== ========================================================

The cells' threshold is the one that the level's logic uses most, so the report judges a cell's
kind by the function in its name (``NAND2``, ``SDFH`` and so on), whatever its size and threshold.

Running the inventory
---------------------

The inventory reads a level's DEF with the cell LEFs and, at the top, the tile's and the SRAM's
LEFs, lists every cluster and judges every spare. Run it on the final layouts of both levels::

    make -k spare-report TILE_RUN=main SHARD_RUN=main

The tile's report goes to ``build/spares/TILE_RUN`` and the top's to ``build/spares/SHARD_RUN``,
as ``tile_spares.txt`` and ``top_spares.txt`` with a JSON summary beside each (``tile_spares.json``,
``top_spares.json``). ``make spare-report-tile`` and ``make spare-report-top`` run one level.
``make spare-report-placed TILE_RUN=ci`` runs the same report on the placed tile, after detailed
placement where the run has it and after global placement otherwise, which is all that CI builds.
The scan chain is stitched after the spares are made, so the chain is judged there too.

The report fails (exit 1) on any of the faults below and prints one line for each, such as
``spares: FAIL floating: tile_spare_001_nor2_0/B has no net``.

============== ========================================================================
Category       Fault
============== ========================================================================
``cluster``    No cluster at all, a cluster without one of its 14 roles, a cell of the
               wrong kind for its role, or a spare name with no known role
``fixed``      A spare that is not placed, or placed but not ``FIXED``
``floating``   A spare input without a net, or on a net without a driver
``tie``        A gate input on a net other than its cluster's tie net, or a tie cell
               that does not drive its own tie net alone
``output``     A gate output that drives any pin, or a tie net that reaches a cell
               outside its cluster
``flop``       A spare flop whose ``D`` is not on its cluster's low net, or whose
               ``CLK``, ``SE`` or ``SI`` is tied
``chain``      A spare flop whose ``QN`` reaches anything but the scan chain, reaches no
               chain element, or forks
``used``       A name on the used list that is not a spare of the level
``distance``   A standard cell farther from the nearest full cluster than the bound
``unreadable`` A file that cannot be read, or a DEF line or section that cannot be parsed
============== ========================================================================

A spare flop's ``QN`` is traced forward through buffers and inverters (``BUF``, ``HB``, ``INV``
and ``CKINV`` cells), because hold repair pads the short links between spare flops. The trace must
end at exactly one ``SI`` pin of a scan flop or at a scan output port, which is ``scan_out`` in
the tile and ``scan_out[8]`` or ``scan_out[9]`` (the top's own chains) at the top. A chain that leaves
the level another way needs ``--scan-out`` with the port's name. The clock pin and the scan enable
pin may be on any driven net, since the clock tree and the scan enable's buffer tree move them to
new nets after placement.

The DEF reader knows every section of the format. A line that it cannot read, an unknown section,
a count that does not match its section, a master that no LEF holds or a file that ends early is
a fault, never skipped.

Reading the report
------------------

The text report starts with a table of clusters (number, centre, cells, used spares and state)
and one of cells by kind. The figures that follow are the spares' cell area and its share of the
standard cell area, the largest distance with the cell that has it, and the coverage. Every cell
of every cluster is listed after them with its master, place, orientation, placement status and,
for a flop, where its scan link leads. The faults come last.

A cluster's centre is the centre of the bounding box of its cells. A cluster is full when all 14
roles are there with cells of the right kind and none of them has been used. The distance is
measured from the centre of every placed standard cell that is not fill, a tap cell or a spare, to
the centre of the nearest full cluster. The coverage is the share of those cells within the bound.
The area share is the spare cells' area over the area of every standard cell, spares included and
fill and tap cells excluded. Blocks (the tiles and SRAMs at the top) count in neither.

The JSON summary holds the same figures under ``clusters``, ``cells_by_kind``, ``area``,
``distance``, ``coverage`` and ``faults``, for scripts and run records.

After an ECO
------------

An ECO that uses spares connects their inputs and outputs to logic, which the report would take
for faults. Pass the list of the spares that it used, either one instance name a line (``#``
starts a comment) or the ECO's CSV list (``instance,cluster,master,function,register``)::

    make -k spare-report TILE_RUN=RUN SHARD_RUN=RUN SPARE_USED=FILE SPARE_OPTIONS=--report-distance

A used spare is judged as connected. It must still exist and stay fixed. A gate's inputs must be
off its cluster's tie nets and driven, and its output must have a load. A flop's ``D`` must be off
the tie nets and driven, its ``QN`` must reach logic beyond the chain, and it must stay on exactly
one chain. With the CSV list, the master and cluster of each row must match the layout. Its
cluster no longer counts as full. Every other spare is judged tied as before, so a spare that an
ECO changed but left off the list fails, and so does a listed spare that is still tied.

A used cluster leaves a hole, which only a new base layout can fill, so after an ECO the coverage
and the largest distance are figures to report. With ``--used`` the bound is still judged by
default. ``--report-distance`` keeps coverage and distance out of the verdict, and the report and
the JSON (``distance_judged: false``) say so. ``--allow-distance`` instead turns a distance over the
bound into a note (``allowed after the ECO: ...``).

Release 1.4 was the one ECO on these spares so far. It built the clear of ``LOST_COUNT`` on the
routed release 1.3 top from 17 spares of three clusters, and the report on its top, with its CSV
list and ``--report-distance``, found 98.13% of the cells within 25 um of a full cluster in the
release run (``runs/release-1.4.rst``). Its ECO stage, its used-spare list and the target that ran
that report are kept at its design commit, e0f7d92. The clear is now part of the RTL, and a new
base layout places every cluster again, full.

Picking spares for an ECO
-------------------------

To find the spare that an ECO script should use near a place, ask for the nearest unused spare of
a kind (the kinds of the table above) at a point in um::

    python3 scripts/spare_report.py --level tile --def DEF --lef ... --out FOLDER \
      --used used_spares.txt --nearest nand2 44.0 3.0 --nearest flop 44.0 3.0

Each answer is one line that a script can read: kind, instance, master, the cell's origin x and y
in um, and the Manhattan distance in um from the cell's centre to the point::

    nearest: nand2 tile_spare_001_nand2_0 NAND2x1_ASAP7_75t_R 44.550 3.240 1.087

Every request takes another spare, so two requests for the same kind give two cells. Spares on the
used list are never offered. The whole inventory runs as well, so the exit status still tells
whether the layout passed.

Testing the report
------------------

``make spare-report-test`` runs the report on ``tests/cases/spares/spares_good.def``, a small tile
with three full clusters, a few logic cells, escaped names, routed nets and a scan chain through a
hold buffer, a delay cell and a port buffer to ``scan_out``. It must pass. Copies of it, each
with one fault, must fail with the category and the message that name the fault: a spare input
without a net or without a driver, a spare gate output and a tie net that drive logic, a spare
flop whose ``QN`` reaches logic through a hold buffer, a spare flop with ``D`` off its low net, with
``SE`` tied or with ``QN`` open, a cluster without a cell, a cell of the wrong kind, a cluster
moved out of reach, an unfixed spare, a level without clusters, and six DEFs that cannot be read.
A used spare leaves a hole that fails the bound, passes with ``--allow-distance``, and lowers the
coverage (from 100% to 87.5%). Two ``--nearest`` runs must return the expected spares. Outputs go to
``build/spares/test``.

The release 1.2 layouts hold no spares, so the report fails on them with ``no spare cluster``.
