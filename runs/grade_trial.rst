Trial of the 1.25 GHz grade
===========================

The grade was first judged on release 1.1's routed layouts, timed at 800 ps with the grade's functional constraints,
and then on a trial placement of a netlist synthesized at 800 ps. Both trials ran the released flow scripts with
the grade's constraints, at 7 threads, in ``build/grade/trial``. Their figures are the flow's own timing at SS in
the functional mode, with scan flops, clock gates, 5% OCV, 10% on the macros and 25 ps of uncertainty, and they rest
on the macros' typical-only views, so they are estimates.

Release 1.1 at 800 ps
---------------------

Release 1.1's final layouts, with their extracted wires, miss 800 ps by 19.4 ps (A) and 24.5 ps (B). No port path
fails: the least port slack is 17.5 ps, on ``upd_valid`` into the update input's clock gate, and the response and
scan outputs keep 26 ps and more.

=====================================================  =============  =============
Class of the failing ends                              Revision A     Revision B
=====================================================  =============  =============
Selection (``u_select.chosen_*``)                      24             9
Statistics counters' carry chains (``u_regs``)         11             14
History folds and tap pointers (``u_history``)         11             1
Table reads through the way match (``victim_way``)     3              10
Update write enables (``u_update``)                    1              1
All                                                    50             35
Worst slack, total negative slack                      -19.4, -290    -24.5, -229
=====================================================  =============  =============

The misses are those that the plan foretold: every end with less than 51 ps of slack at 851 ps fails at 800 ps.

Netlist at 800 ps
-----------------

The patched copy of release 1.1 was synthesized with the released synthesis script and the grade's functional SDC.
The synthesis reported a setup estimate of +0.3 ps at 800 ps, and the netlist came out smaller than release 1.1's
own synthesis at 851 ps, since synthesis moves the count by a few hundred cells either way.

====================================  ==============  ==============  ====================
Netlist                               Cells           Standard-cell   Over release 1.0
                                      (macros too)    area (um2)      (budget +75 um2)
====================================  ==============  ==============  ====================
Release 1.0, 851 ps                   39,279          5,332.3         --
Release 1.1 patched copy, 851 ps      40,090          5,384.2         +51.9
Grade, patched copy at 800 ps         39,463          5,346.7         +14.4
====================================  ==============  ==============  ====================

The grade takes the netlist at 800 ps (``make grade-synth``, held to its budget by ``make grade-area``).

Trial placement
---------------

The placed trial kept release 1.0's outline and pins: the floorplan sized the outline from release 1.0's netlist
area, and gave 219.906 by 144.180 um with a notch of 73.224 by 36.180 um, equal to release 1.0's. Placement and its
repair took 35 s a revision. The repair resized 36,051 cells, 25,932 of them to another threshold, and left:

=====================  ==============  ==============
Placed, ideal clocks   Revision A      Revision B
=====================  ==============  ==============
Worst slack            -30.6 ps        -0.6 ps
Total negative slack   -164.3 ps       -0.6 ps
Hold                   +16.2 ps        +16.4 ps
=====================  ==============  ==============

Revision A's worst ends at placement are the update unit's table write enables, whose path runs from the token's
sequence number through the recent-allocation compare (a chain of MAJ cells) and the allocation choice to the write
enable register, 19 cells. Next come three history folds of tables 7 and 9 and a counter's carry chain.

::

    u_update.g_table_write[2].write_enable$_DFF_P_/D   736.18  766.76  -30.58 (VIOLATED)
    u_update.g_table_write[3].write_enable$_DFF_P_/D   731.97  758.36  -26.39 (VIOLATED)
    u_history.g_table[9].tag_a_fold[3]$_SDFF_PP0_/D     742.06  747.38   -5.32 (VIOLATED)
    u_regs.g_counter[1].count[31]$_SDFF_PP0_/D          733.60  734.60   -1.00 (VIOLATED)

The placement's repair stopped early. The detailed placement stage frees ``scan_en`` from case analysis, so that the
scan enable gets a buffer tree, and its paths to the scan flops' SE pins at the functional budget (470 ps of input
delay) were the worst ends that the repair saw, 39 to 87 ps short. The repair judged them out of reach and took
fewer steps. Those paths are not timed in sign-off's functional mode, where ``scan_en`` is 0, and the tree and
routing stages, which keep the case analysis, repair the real ends.

Tree and global route
---------------------

The tree stage and the routing stage's repair on global routes closed every end. The extracted routed trial met
800 ps with margin in both revisions:

========================================  ===============  ===============
Routed trial (``7_route``), extracted     Revision A       Revision B
========================================  ===============  ===============
Setup, functional, SS                     +28.2 ps         +29.7 ps
Hold, functional, FF                      +0.2 ps          -3.7 ps
Setup, shift, SS                          +117.8 ps        +189.8 ps
Global routing overflow before routing    0                1
Router violations                         0                0
``clk`` skew at SS                        30.6 ps          30.1 ps
``clk`` mean insertion at SS              190.4 ps         187.6 ps
========================================  ===============  ===============

Hold is left to the ECO stage, as in release 1.0. Revision B's one overflow is on M3 in the halo below the south-east
corner of table 10's high macro (x = 164.3 um, y = 51.3 um): 21 nets against 20 tracks. Sixteen of them are the
macro's read data, which leave the tile channel southward for the way-match logic 40 to 50 um west in the row gap
(release 1.0 places that logic there too), and four of the other five join logic near the gcell. Three rounds of spreading
took only the 12 cells of the halo and left the overflow.

Two fixes were tried. Holding back 15% of M3 in global routing rather than 20% added 7% to M3's tracks over the die
but left that gcell at 20, and the overflow stayed, so it was dropped. Spreading the cells within 2.28 um of the overflow, twice the released reach, takes the 60 cells that
include the ends of those four nets, and cleared the overflow in its third round at 7 threads. The grade
keeps that reach and allows five rounds (``grade/settings.mk``).

The skew at SS comes from the gated registers. The latest registers stand behind the update input's clock gate
and the history word gates, two buffer levels below the gate (204.5 ps), and the earliest on top-level leaves of
ungated registers (173.9 ps). Of 5,937 registers, 16 arrive under 175 ps and 103 at 200 ps or later.

Levers taken
------------

==================================================  ==========================================================
Lever, in the plan's order                          Taken
==================================================  ==========================================================
SLVT cells on the failing cones                     By the flow's repair, which swaps thresholds first
Placement of the selection cone and way match       Not needed; the selection and table reads met at 800 ps
Synthesis at the new clock within the budget        Taken: +14.4 um2 over release 1.0
RTL patch                                           Not needed
==================================================  ==========================================================
