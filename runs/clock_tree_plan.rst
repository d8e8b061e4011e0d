Clock tree plan
===============

The ``clk`` tree of the current outline (about 220 by 145 um) drives 5,936 registers and 50 macro clock pins
from the pin in the middle of the south edge. 5,879 of those registers sit behind one of the 120 clock gates, so
almost every path runs through a gate. The tree stage (``flow/clock_tree.tcl``) builds the register tree with the
tree builder and then hangs each macro clock pin's own leaf some levels up the tree, so that the macro clocks
lead the registers that feed them by about 25 ps at the fast corner. You judge a tree with the clock report
(``scripts/clock_report.tcl``), which now also reads a placed stage on estimated wires and traces the latest
register's clock path cell by cell.

Target
------

The tree should reach the registers in under 200 ps at the slow corner, 150 ps at the typical one and 125 ps at
the fast one, with a skew (latest less earliest register) of 25 ps at every corner, as the specification asks.
These figures come from the tree builder's own SLVT tree on the placed revision A, which has 5 to 7 cells on each
path and about 20 ps of wire from the pin to the root.

Where the insertion went
------------------------

On the placed revision A the committed tree took 310 ps at SS, 218 ps at TT and 166 ps at FF. The path below is
typical, and most paths have its shape: pin wire, root, two trunk levels, a clock gate and two levels behind
it. Times are at SS on placement wires, for the RVT tree that was committed and for the SLVT tree that replaces
it.

==========================  ====================  ===============  ====================  ===============
Stage                       RVT cell              Cell, wire (ps)  SLVT cell             Cell, wire (ps)
==========================  ====================  ===============  ====================  ===============
Pin to root                 port driver, 76 um    30.0             port driver, 47 um    19.5
Root                        BUFx12f               48.4, 4.5        BUFx16f               27.0, 2.9
Trunk                       BUFx12f               49.3, 7.6        BUFx16f               25.4, 4.5
Trunk                       BUFx12f               44.2, 7.4        BUFx16f               22.8, 1.9
Clock gate                  ICGx8DC (SLVT)        24.0, 7.1        ICGx4 (SLVT)          20.5, 0.9
Branch                      BUFx12f               40.9, 3.8        BUFx16f               22.4, 4.2
Leaf                        BUFx12f               38.2, 0.2        BUFx6f                29.8, 0.7
Total                                             305.7                                  182.5
==========================  ====================  ===============  ====================  ===============

Four fifths of the insertion is cell delay. The RVT buffers take 38 to 49 ps a level at SS, which is where the
excess came from. The levels are not many for 5,936 sinks behind 120 gates, the wire to the root is short, and
the clock gates were already sized and set to SLVT or LVT by the tree builder. The macro leaves do not lengthen
the register paths, but hanging them up the tree unbalances it (see below).

What was tried
--------------

Each option of the tree builder was tried on the placed revision A with the macro step left out, and judged by
the register arrivals on placement wires. Only the cells made a large difference.

======================================================  ==============  ==============  ==============  ====
Tree builder options                                    SS mean, skew   TT mean, skew   FF mean, skew   Kept
                                                        (ps)            (ps)            (ps)
======================================================  ==============  ==============  ==============  ====
RVT BUFx4 to BUFx12f, BUFx12f root (committed)          310.4, 17.5     217.5, 16.0     165.9, 18.6     no
LVT BUFx4 to BUFx16f, BUFx16f root                      226.4, 13.5     166.4, 12.4     133.4, 12.6     no
SLVT BUFx4 to BUFx16f, BUFx16f root                     184.5, 17.9     139.0, 15.1     115.0, 15.7     yes
SLVT BUFx6f to BUFx24, BUFx24 root                      187.4, 17.9     141.6, 17.8     117.7, 21.3     no
SLVT, clusters of 16 sinks                              198.6, 19.1     149.5, 18.9     123.4, 20.5     no
SLVT, clusters of 40 sinks                              192.4, 18.8     144.1, 16.9     118.4, 16.2     no
SLVT, clusters at most 20 um across                     196.2, 17.4     147.7, 15.7     122.0, 16.4     no
SLVT, clusters at most 50 um across                     184.3, 21.0     138.1, 15.7     113.8, 15.1     no
SLVT, skew limit 15 ps                                  195.5, 12.9     147.2, 14.5     121.9, 18.0     no
SLVT, BUFx16f at the pin before the tree                193.5, 22.8     148.2, 20.5     124.6, 20.5     no
======================================================  ==============  ==============  ==============  ====

The SLVT tree is about 500 clock cells, about 1% of all cells. On the routed stages 12.8% (revision B, tree of
the flow) and 11.3% (revision A, macros off the tree) of the cells were SLVT, against a limit of 28%.
A buffer at the pin did not pay, because the tree builder then added a root of its own below it, one level
deeper. Built from the pin buffer's net with ``-clk_nets``, it left the branches behind the gates unbalanced
(731 ps of skew). A tighter skew limit bought 5 ps of skew at SS with 11 ps of insertion and gave nothing at FF.
The tool's own repair of a finished tree, run without timing, found no round that lowered the skew.

Macro leaves
------------

With the macros among the tree builder's sinks, the macro step moved 33 of the 50 leaves three levels up the tree
and wired them straight onto the upper nets. The upper nets then carried about 90 to 240 um more wire each, the
registers under them came late, and the registers that had shared a net with a moved leaf came early. The first
SLVT tree was 43 ps skewed at SS once routed. The stage now puts the first buffer of a leaf's chain beside the
upper net's driver, so that the wire down to the macro hangs on the chain, and lets a leaf go up to four levels.
That brought the leads at FF together (16 to 37 ps on placement wires, against 10 to 40), but the routed skew was
51 ps at SS, because the leaves still leave their first nets lighter. On placement wires the tree stage read 36 ps
of skew against the tree builder's 17.

A trial (commit 733f5fc) took the macro clock pins off the clock net before the tree was built, so that the
register tree stays exactly as the tree builder balanced it, and gave each macro pin a leaf of its own beside the
nearest ungated tree buffer before the same option search. On placement wires its skew at SS was 24.3 ps. Its
routed layout of revision A first could not be extracted, because the router stopped after four optimization
passes with 113 violations, none of them on a clock net. A second ``detailed_route`` call on that database
cleared them in 18 s, and the figures below for that trial come from that database. The trial is not in the flow
now, since the routing stage would need that second call.

Results
-------

The routed figures are the clock report of the routed stage (``7_route``) on extracted wires, before the ECO.
The tree stage's figures are its own log, on placement wires at SS and FF.

Revision A:

=========================================  ================  ================  ================
Figure                                     Committed tree    SLVT tree, in     Macros off the
                                           (RVT)             the flow now      tree (trial)
=========================================  ================  ================  ================
Insertion mean at SS, TT, FF (ps)          302.1, 211.3,     193.9, 146.1,     187.7, 141.3,
                                           160.7             121.2             117.4
Skew at SS, TT, FF (ps)                    30.4, 21.1, 21.5  51.4, 40.3, 34.1  30.6, 26.3, 24.1
Skew on placement wires at SS (ps)         29.6              36.2              24.3
Register clock slew, worst, SS, TT (ps)    45.0, 30.6        44.9, 34.1        44.6, 32.7
Macro clock slew, worst, SS, TT (ps)       32.3, 22.3        28.3, 21.0        38.1, 26.7
Macro lead at FF, least, median (ps)       17.7, 23.7        15.9, 26.7        17.2, 27.8
Macro lead at FF, most (ps)                31.0              47.7              51.3
Port registers, worst offset at SS (ps)    12.3              12.4              13.1
Setup WNS after the tree's repair (ps)     21.2              19.3              18.6
Hold WNS after the tree's repair (ps)      0.2               0.2               0.5
Hold cells added by the tree stage         899               701               502
Of those on macro inputs, in channels      0, 182            0, 108            0, 72
``reg_clk`` insertion mean at SS (ps)      162.1             72.7              82.0
=========================================  ================  ================  ================

Revision B:

=========================================  ================  ================  ================
Figure                                     Committed tree    SLVT tree, in     Macros off the
                                           (RVT)             the flow now      tree (trial)
=========================================  ================  ================  ================
Insertion mean at SS, TT, FF (ps)          293.7, 205.9,     187.1, 140.8,     202.5, 152.2,
                                           157.4             116.9             125.8
Skew at SS, TT, FF (ps)                    39.9, 25.1, 22.3  34.2, 27.0, 24.6  28.7, 25.8, 24.5
Register clock slew, worst, SS, TT (ps)    35.6, 25.6        46.1, 33.5        46.3, 33.6
Macro clock slew, worst, SS, TT (ps)       32.3, 22.3        25.7, 19.4        39.3, 28.0
Macro lead at FF, least, median (ps)       14.8, 25.5        14.6, 23.2        19.1, 26.9
Macro lead at FF, most (ps)                30.7              28.4              64.7
Port registers, worst offset at SS (ps)    14.7              20.8              8.1
Setup WNS after the tree's repair (ps)     9.5               19.4              22.2
Hold WNS after the tree's repair (ps)      0.2               0.1               0.1
Hold cells added by the tree stage         814               560               648
Of those on macro inputs, in channels      0, 135            0, 69             0, 78
``reg_clk`` insertion mean at SS (ps)      94.0              70.5              70.4
=========================================  ================  ================  ================

In both revisions the SLVT tree cut the insertion by about 107 ps at SS, 65 at TT and 40 at FF, and the tree
stage's hold cells by 200 to 250. No hold cell stands on a macro input in any of these runs. The clock report of
the SLVT tree in revision A at SS starts::

    clk_insertion_min_ps 166.3
    clk_insertion_mean_ps 193.9
    clk_insertion_max_ps 217.7
    clk_skew_ps 51.4
    clk_levels 5 to 7
    latest_path clkbuf_leaf_8_clk BUFx12f_ASAP7_75t_SL 124.4 +37.7
    latest_path u_update.g_table_write\[2\].u_gate_table.u_icg ICGx2_ASAP7_75t_SL 149.6 +25.2
    latest_path clkbuf_leaf_6__08103_ BUFx4_ASAP7_75t_SL 216.6 +44.4

Causes of the remaining excess
------------------------------

The insertion meets its target in both revisions. The skew does not. With the tree of the flow it misses 25 ps at
every corner in revision A and at SS and TT in revision B. There the skew comes from the macro step, which takes
each moved leaf's load off its first net, and from routing, which added 6 to 15 ps to the placement estimate of
the SLVT trees. Small cells at the ends of the latest paths (an ICGx2 gate and a BUFx4 leaf driving a cluster)
take 25 to 45 ps at SS and move most with the routed wire. With the macros off the tree, the skew is that of the
tree builder's tree plus routing: 30.6 ps at SS and 24.1 ps at FF in revision A, 28.7 and 24.5 ps in revision B.
Revision B routed in one call there, with 202.5 ps of insertion at SS, and its most leading macro pin came 64.7 ps
early at FF, which the address path in P1 has to absorb.

What was not checked
--------------------

Only the routed stage was measured, not the ECO stage and the final layout, where the specification's figures
are taken, so sign-off's clock checks were not run on these trees. The SLVT share was counted from the routed
DEF, not by the SLVT check on a final layout. The leads were judged at the stage and on the routed stage's
report, without hold at the macro inputs after the ECO. The tree options were judged on placement wires only,
and revision B was not tried with any of them.
