Wadena-BPU integration notes
============================

Wadena-BPU is a flat ASAP7 hard macro that predicts the conditional branches of one fetch block per ``clk`` cycle.
It comes in two revisions built from one netlist. Revision A has the base outline, and revision B has its west edge
moved east by a full-height strip. Both are notched rectangles whose north-east notch holds the fetch unit's
micro-BTB. The port behaviour is in the Wadena-BPU interface document, and the floorplan, power grid and clock tree
are in the Wadena-BPU specification.

Each figure below is given once, with the file or report that it comes from, so that you can read it again from a
newer build. The figures in this revision of the notes come from the final layouts of the flow at commit 6b7bcee,
which passed sign-off (run record Release 1.0).

Revisions
---------

Both revisions share one coordinate frame, with its origin at revision A's south-west corner. The outline figures
come from the abstracts (``views/wadena_bpu_REV.lef``) and from the Wadena-BPU pin order document, section Outline.

==================================  ==================================  ==================================
Item                                Revision A                          Revision B
==================================  ==================================  ==================================
Die                                 219.906 x 144.180 um from x = 0     203.778 x 144.180 um from
                                                                        x = 16.128 um
Notch                               x = 146.682 to 219.906 um,          same
                                    y = 108.000 to 144.180 um
West pins                           on the west edge                    same order and heights on the
                                                                        west edge
North, south, east and notch pins   as listed                           same coordinates
==================================  ==================================  ==================================

Both revisions have the same netlist, but each has its own placement, clock tree, scan order and routing. Their
views therefore differ in timing, parasitics and scan order. Use the views of the revision that you build.

Views
-----

``make views`` writes the hand-off views of each final layout into ``build/REV/views/``, REV being ``a`` or ``b``.

===================================  ==================================================================================
File                                 Content
===================================  ==================================================================================
``wadena_bpu_REV.gds``               Layout
``wadena_bpu_REV.lef``               Abstract with the bounding box, pins and obstructions, the notch left open
``wadena_bpu_REV_CORNER.lib``        Timing model in functional mode, CORNER being ``ss``, ``tt`` or ``ff``
``wadena_bpu_REV.v``                 Final netlist
``wadena_bpu_REV_power.v``           Final netlist with the supply connections
``wadena_bpu_REV.spef``              Parasitics of the final layout
``wadena_bpu_REV_func.sdc``          The block's constraints in functional mode, written out by the timer
``wadena_bpu_REV_shift.sdc``         The block's constraints in scan shift, written out by the timer
``wadena_bpu_REV_pins.csv``          Every pin with its direction, edge, layer and centre (``x_um``, ``y_um``), sorted
                                     by edge and position
``wadena_bpu_REV_scan_chains.txt``   Every scan chain with its ports, clock, length and flip-flops from ``scan_in``
                                     to ``scan_out``
===================================  ==================================================================================

The views that your own blocks build against are committed in ``views/``: the pin list, the abstract, the three
timing models and the scan chain description of each revision. ``make views-commit`` is the only way they are
written, by copying them from ``build/REV/views/``. ``make views-check`` brings the built views up to date and
compares them with the committed ones, and the pin order that they give with the Wadena-BPU pin order document. It
fails if any differs. The first line of each committed view is a comment that names the script that wrote it, so a
view built again from the same layout equals the committed one byte for byte.

``make release`` writes ``build/release/MANIFEST.txt`` with the size and SHA-256 digest of each large hand-off file
of both revisions (GDS, final DEF and database, parasitics, both netlists, both constraint files) and of the frozen
netlist ``build/synth/wadena_bpu.v``, and the commit that they were built from. It fails if a file is missing or
empty. ``make repeat-check`` builds revision A again in ``build/repeat`` and compares the digests of its final DEF
and GDS with those of the first build.

Note these limits of the timing models:

- The SRAM macros have only typical timing views, so every arc through a macro is an estimate (derated by 10%).
- Each corner's model is written in a session of its own, because several corners in one session give every model
  the slow clock-to-output.
- The models and the written constraints have no input driving cell. Your own constraints give the drivers at the
  top, so they are counted once.
- The models carry the block's on-chip variation derates (5%, and 10% on the macros). Do not derate the block's arcs
  again at the top.
- The timer leaves the ``-to`` bounds of the clock crossings out of the models. The crossings lie inside the block.

The block's own constraint files take the port budgets from the mean clock arrival through a procedure of the
sign-off installation. The written constraints name the reference register of each budget instead, so you can
read them without it. The LEF's size is the bounding box. Its obstructions cover the notched outline only, so
that the micro-BTB can be placed in the notch with the overlap of the two bounding boxes allowed.

Supply
------

The block's supply pins are its M9 straps, which run north to south over the core up to the notch and the north
edge. VDD and VSS straps alternate, so each supply has a strap at every M9 pitch. The width, the pitch and the
offset come from the power grid settings in ``flow/config.mk`` (``PDN_M9_WIDTH``, ``PDN_M9_PITCH``,
``PDN_M9_OFFSET``), and the strap counts from the abstracts.

==========================  ==============================================================
Figure                      Value
==========================  ==============================================================
Strap width                 0.8 um
Pitch of each supply        4.32 um, VSS straps 2.16 um east of VDD straps
First VDD strap             0.54 um east of the core's west edge, centre at x = 2.700 um
                            in revision A and x = 18.846 um in revision B
Straps in revision A        50 VDD, 50 VSS
Straps in revision B        47 VDD, 46 VSS
==========================  ==============================================================

Each revision's grid starts at its own core edge, and the 16.128 um strip is not a whole number of M9 pitches, so
the straps of the two revisions stand at different x coordinates. Take them from the abstract of the revision that
you build. The feed points are where your grid connects onto the straps, so their pitch is 4.32 um for each supply. The drop figures below assume
that every strap is fed, so feed every strap of both supplies.

The specification's limit of 2% static drop on each rail covers the whole path from the chip's supply to the cells,
so the drop of your grid up to the M9 straps and the block's own drop from them add up. The block's own drop, fed
over its M9 straps with 2.5 mW added for each macro, is in each revision's sign-off report
(``build/flow/signoff/REV/report.json``, check ``ir``).

==========  ==============  ==============
Rail        Revision A      Revision B
==========  ==============  ==============
VDD         1.23%           1.19%
VSS         1.12%           1.09%
==========  ==============  ==============

Your grid's share is therefore the 2% limit less the larger of the two, which is 0.77% of the supply at the block's
straps in revision A and 0.81% in revision B. The figures rest on the macros' Liberty power, so they are estimates.

Clocks
------

``clk`` runs at 851 ps at SS in functional mode, and ``reg_clk`` at 10 ns, asynchronous to ``clk``. Both run at
10 ns in scan shift, with ``scan_en`` at 1. ``clk`` enters at the middle of revision B's south edge and ``reg_clk``
on the east edge. The block's constraints (``constraints/wadena_bpu_func.sdc``) assume a clock uncertainty of 25 ps
for setup and 8 ps for hold on both clocks, and give each interface the delay below outside the block, counted from
the mean clock arrival at the block's registers. Minimum delays are 0, and outputs drive 4 fF.

===========================================  ==========================
Interface                                    Delay outside the block
===========================================  ==========================
Request inputs                               340 ps
Update inputs, ``upd_ready``                 470 ps
Redirect inputs                              380 ps
Response outputs, ``req_ready``              425 ps
Register port, both ways                     4 ns
===========================================  ==========================

The insertion delay from each clock pin to the block's registers is in the clock reports of each final layout
(``build/REV/reports/clock_CORNER.txt``, figures ``CLOCK_insertion_min_ps``, ``_mean_ps`` and ``_max_ps``), on
extracted wires. Each revision's tree is built afresh, so their figures differ.

================  ==========================  ==========================  ==========================
Revision, clock   SS (min, mean, max)         TT (min, mean, max)         FF (min, mean, max)
================  ==========================  ==========================  ==========================
A, ``clk``        179.7, 197.0, 214.6 ps      136.1, 148.3, 162.7 ps      113.0, 122.4, 136.3 ps
B, ``clk``        178.1, 191.3, 207.0 ps      134.1, 143.5, 154.2 ps      108.9, 118.7, 128.8 ps
A, ``reg_clk``    72.4, 73.4, 75.6 ps         54.2, 55.2, 57.2 ps         44.7, 45.8, 47.6 ps
B, ``reg_clk``    70.1, 71.2, 73.0 ps         52.3, 53.4, 55.4 ps         43.2, 44.2, 46.5 ps
================  ==========================  ==========================  ==========================

The timing models carry the insertion as the clock tree paths of their clock pins, so your timer takes it into
account on its own. To balance your tree, take the mean. The budgets count from the mean arrival. A request input,
for example, must reach its pin within 340 ps of the time at which a ``clk`` edge reaches the block's registers,
which is the mean insertion after the edge reaches the ``clk`` pin.

``make timing-model`` holds each revision's SS model to these budgets. For every port it reads the model's setup or
clock-to-output arc, adds or takes off the mean insertion at SS, and compares the result with the time that the
constraints leave inside the block. It also checks that every port of the constraints and of the pin list has its
pin and its arc in the model. The tightest group is the update inputs, with 70.5 ps (A) and 65.5 ps (B) to spare
against their 356 ps.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each enters a two-flop synchronizer in its own
domain. Drive them in this order:

1. At power-up, assert both.
2. Keep ``rst_n`` low until ``reg_rst_n`` has been low for 4 ``reg_clk`` cycles (40 ns), because the register
   port's flag and holding registers power up unknown.
3. Release the resets. Once ``rst_n`` rises, the block clears its tables, and ``req_ready`` and ``upd_ready``
   rise about 130 ``clk`` cycles later.

Every later reset must last at least 4 ``clk`` cycles on ``rst_n`` and 4 ``reg_clk`` cycles on ``reg_rst_n``. A
register access made while the core is in reset waits until the core leaves it. The specification, section Resets
and clear, gives the exact edges, and the interface document, section Resets, what a reset of one domain alone does
to a transfer in flight.

Registers
---------

The register port is a request and acknowledge port on ``reg_clk``, described in the interface document, section
Register port. Addresses are byte addresses, and an address not listed reads 0 and ignores writes. The fields and
reset values are in the specification, section Registers.

=======  ===============  ======  ======================================================================
Address  Name             Access  Contents
=======  ===============  ======  ======================================================================
0x00     CTRL             RW      Allocation enable, base-only operation, counter freeze (release 1.1),
                                  throttle level
0x04     STATUS           RO      Clear in progress, the value of ``TAGGED_TABLES``
0x08     REQUESTS         RW      Accepted requests
0x0C     UPDATES          RW      Accepted updates
0x10     MISPREDICTS      RW      Accepted updates with a mispredicted slot
0x14     ALLOCATIONS      RW      Allocations made
0x18     DROPS            RW      Updates in which the recent-allocation check matched a count write
0x1C     REDIRECTS        RW      Redirects taken, not those ignored during the clear
=======  ===============  ======  ======================================================================

Release 1.1 adds CTRL bit 2, ``count_freeze``. To read the six counters over one interval, set the bit, read
them, and clear it. Release 1.0 reads the bit as 0 and never freezes. The specification, section Registers, gives
the edge at which the freeze starts and ends.

Pins and keep-out
-----------------

=========================  =====================================================================================
Edge                       Pins
=========================  =====================================================================================
North                      Request in the west part, response in the east part
Notch, both edges          Response
South                      Update, ``clk`` and ``rst_n``
West                       Redirect
East, below the notch      Scan in the lower third, then the register port with ``reg_clk``
=========================  =====================================================================================

The Wadena-BPU pin order document gives every pin's layer and place in both revisions, the comparison of the kept
edges, the keep-out line and the notch. It is generated from ``views/wadena_bpu_REV_pins.csv``, the abstracts and
the pin comparison of the final layouts (``make pin-order``). No north or south pin lies west of the keep-out line,
which is revision B's west edge plus a tenth of its width. The notch is free of the block's cells, pins and wires on
every layer, and the notch pins stand inside their edges by the stand-off that the pin order document gives. Pins on
the north, south and notch south edges are on M5, and those on the east, west and notch west edges on M4. Signals
and clocks inside the block route on M2 to M7, and M8 and M9 carry its grid.

Scan
----

``scan_en`` selects shift when high and opens every clock gate. Hold it low in functional mode. Shift at 100 MHz
(10 ns on both clocks, the shift mode's constraints ``constraints/wadena_bpu_shift.sdc``). The block has 16 chains on
``scan_in[15:0]`` and ``scan_out[15:0]``. Each chain's ports, clock, length, flip-flops in shift order and whether
it inverts are in the chain description of each revision (``views/wadena_bpu_REV_scan_chains.txt``), which
``scripts/scan_description.py`` traces from the final netlist.

========  ===========  =====================================  ==========================
Chains    Clock        Ports                                  Flip-flops
========  ===========  =====================================  ==========================
0 to 14   ``clk``      ``scan_in[14:0]``, ``scan_out[14:0]``  395 or 396 each
15        ``reg_clk``  ``scan_in[15]``, ``scan_out[15]``      79
========  ===========  =====================================  ==========================

ASAP7's scan flip-flop has only an inverted output. Whether a chain as a whole inverts, counting its flip-flops and
any inverter between them, is stated for each chain in the description. The chains are stitched by location in
each revision, so their order differs between the revisions. The ports of chain 15 are timed on ``reg_clk``.

In release 1.1 the freeze bit's flip-flop stands in chain 8 of both revisions, ahead of ``base_only``. Chain 8
then holds 397 flip-flops and inverts. Releases 1.2 and 1.3 stitch their own chains. Take the chain description of
the release that you build against (``views/wadena_bpu_REV_1250_scan_chains.txt`` for release 1.3).

Release 1.1
-----------

Release 1.1 is superseded by release 1.3, and its ECO is built at commit 95987db. It is an ECO on the released
layouts of both revisions. Every released cell, pin, macro, power-grid shape
and clock-tree buffer stays where it is, and 11 cells are added to each revision. The abstract and the pin list
of each revision equal those of release 1.0 apart from the generator line, so your floorplan and routing do not
change. The timing models, the netlists, the parasitics and the scan chain descriptions are new.

====================================================  ==================================================
Release 1.1 view                                      Where
====================================================  ==================================================
Timing models at SS, TT and FF                        ``views/wadena_bpu_REV_freeze_CORNER.lib``
Scan chain descriptions                               ``views/wadena_bpu_REV_freeze_scan_chains.txt``
Abstract, pin list                                    ``views/wadena_bpu_REV.lef``, ``_pins.csv`` (as 1.0)
Final DEF, database, GDS, netlists, SPEF, SDC         ``build/freeze/REV/`` and ``build/freeze/REV/views/``
====================================================  ==================================================

At commit 95987db, ``make freeze freeze-views`` builds the ECO layouts and their views from the released layouts,
and ``make freeze-views-check`` compares the abstracts and pin lists with release 1.0's and the committed release
1.1 views with those just built.

Release 1.3
-----------

Release 1.3 is the release to integrate. It fixes two faults of the frozen RTL that every layout of releases 1.0,
1.1 and 1.2 carries (the release notes describe them), with release 1.1's function otherwise. Both revisions are
placed, clocked and routed anew at 800 ps, and each layout is signed off both at 1.25 GHz and at 1.175 GHz, so one
set of views serves both clock rates. Each revision drops into the place of its release 1.0 revision: the outline,
the notch, every pin's place, layer and order, and the supply straps' pins are those of release 1.0, and the
abstract and pin list equal release 1.0's apart from the generator line. Your floorplan, pin order and routing do
not change. The timing models, netlists, parasitics, constraints and scan chain descriptions are new.

====================================================  ==================================================
Release 1.3 view                                      Where
====================================================  ==================================================
Timing models at SS, TT and FF                        ``views/wadena_bpu_REV_1250_CORNER.lib``
Scan chain descriptions                               ``views/wadena_bpu_REV_1250_scan_chains.txt``
Abstract, pin list                                    ``views/wadena_bpu_REV.lef``, ``_pins.csv`` (as 1.0)
Final DEF, database, GDS, netlists, SPEF, SDC         ``build/grade/REV/`` and ``build/grade/REV/views/``
====================================================  ==================================================

The ``_1250`` views of release 1.2 had the same names and are replaced by release 1.3's. ``make grade-final
grade-views`` builds both layouts and their views, and ``make grade-views-check`` compares the abstracts and pin
lists with release 1.0's and the committed views with those just built.

``reg_clk`` and scan shift run at 10 ns. At 1.25 GHz ``clk`` runs at 800 ps at SS with the constraints
``grade/wadena_bpu_1250_func.sdc`` and ``grade/wadena_bpu_1250_shift.sdc``, and at 1.175 GHz at 851 ps with the
released constraints in ``constraints/``. The delays outside the block are those of section Clocks, so each port
path keeps 51 ps less inside the block at 1.25 GHz than at 1.175 GHz. ``make grade-timing-model`` holds both
models to the 1.25 GHz budgets, and the tightest group is again the update inputs:

=================  ==============  ======================  ======================
Port group         Budget inside   Margin, revision A      Margin, revision B
=================  ==============  ======================  ======================
Request inputs     435 ps          117.2 ps                102.2 ps
Update inputs      305 ps          53.3 ps                 48.9 ps
Redirect inputs    395 ps          137.8 ps                156.0 ps
Response outputs   350 ps          138.9 ps                112.1 ps
=================  ==============  ======================  ======================

The clock trees are built anew, and a stage of the grade's own brings the ``clk`` registers into a skew window, so
their insertion differs from release 1.0's (``build/grade/REV/reports/clock_CORNER.txt``):

================  ==========================  ==========================  ==========================
Revision, clock   SS (min, mean, max)         TT (min, mean, max)         FF (min, mean, max)
================  ==========================  ==========================  ==========================
A, ``clk``        179.5, 187.2, 199.2 ps      133.8, 141.0, 151.6 ps      109.9, 117.0, 126.8 ps
B, ``clk``        184.1, 195.8, 207.6 ps      138.1, 147.9, 157.4 ps      114.1, 123.0, 133.3 ps
A, ``reg_clk``    71.9, 72.8, 74.8 ps         53.6, 54.5, 56.6 ps         44.2, 45.0, 47.2 ps
B, ``reg_clk``    87.0, 88.1, 88.9 ps         65.5, 66.7, 68.0 ps         54.3, 55.6, 57.3 ps
================  ==========================  ==========================  ==========================

The static drop is estimated with 2.66 mW for each macro at 1.25 GHz, the specification's 2.5 mW scaled, and with
2.5 mW at 1.175 GHz. The figures of this section come from the layouts of commit 9112467.

What rests on estimates
-----------------------

The SRAM macros have typical timing views only, so these figures are estimates:

- every timing arc through a macro inside the block, and so the block's setup and hold slack on the paths into and
  out of the macros, which carry a 10% derate in the block's constraints and in the models to cover this,
- the static drop, which rests on the macros' Liberty power and the specification's 2.5 mW for each macro.

Every functional input goes into a register near its pin and every functional output comes from a register, so the
port arcs of the timing models, and the margins of ``make timing-model``, pass through no macro.
