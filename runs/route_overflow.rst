Overflow before detailed routing
================================

The final layouts of commit e0650bc left 11 (A) and 9 (B) overflow markers in the routing stage's first global
route, and 47 (A) and 32 (B) in the incremental update after the stage's timing repair, from which detailed routing
started. Every marker was one or two tracks, nearly all horizontal and on M6. The router then cleared them, but the
specification asks for a global route without overflow before detailed routing (design review, finding 13). This
record describes how the cause was found and what the flow now does.

Where the overflow stood
------------------------

The markers of revision A stood in two kinds of place:

- over the table macros, within about 1 um of a macro's edge, where M6 is the only horizontal layer that the
  macro leaves free and the global router gave each gcell edge 4 or 5 tracks;
- above the upper tile row east of the checkpoint pair (x = 129.4 to 130.0 um, y = 89 to 97 um), in the densest
  history logic, on the gcells of one M9 strap column.

The nets in the markers over the macros were mostly read data of the east tables. Table 5's macros stand at
x = 191 to 217 um, but its registers stood at a mean x of 100.4 um, and table 0's write registers at a mean x of
102.4 um against macros at x = 18 to 46 um. The placer drew each table's match logic west toward the selection and
its write registers east toward the update records, so read and write bits crossed the tile rows on M6.

Grid against overflow
~~~~~~~~~~~~~~~~~~~~~

Scratch global routes of the tree stage's database of revision A (commit e0650bc), with the routing stage's
settings at four threads, after removing parts of the power grid from a copy:

=====================================================================  ==================
Grid above the rails                                                   Overflow markers
=====================================================================  ==================
Whole grid, as routed                                                  11
Without the rail stacks above M2                                       4
Without the macro grids above M4                                       8
Without any grid shape above M2                                        1
Rail stacks kept above M5 at one rail in two                           5
Rail stacks kept above M5 at one rail in four                          4
Whole grid, no tracks of M6 held back                                  1
Rail stacks kept above M5 at one rail in four, no M6 tracks held back  0
=====================================================================  ==================

Revision B went from 9 to 4 markers with the rail stacks kept at one rail in four. The stacks from every rail up to
M9 put an M6 pad every 0.54 um in each strap column, and they caused most of the markers. The rest stood at the
macros' edges. There the router reported that every marker exceeded only the capacity left after the reserve
("all have free tracks"), so the 10% of M6 that the routing stage held back for the detailed router decided them.

Placement regions
~~~~~~~~~~~~~~~~~

A trial gave each tile an inclusive region over its two macros and held the table's cells and its write registers
in it, so that the table logic stood in its channel. It made things worse:

=======================================  ====================  ===========================
Cells held in their tile                 Half-perimeter wire   Overflow after the tree (A,
                                         after placement (um)  B)
=======================================  ====================  ===========================
None (flow at commit e0650bc)            433,710               11, 9
Table cells and write registers          574,992               967, 606
Table cells                              582,714               not run
Write registers                          499,004               not run
=======================================  ====================  ===========================

The table logic talks to the selection and the update logic as much as to its macros, so pinning it to the tiles
only moved the crossing wires elsewhere. The trial is not in the flow.

Grid variants through the flow
------------------------------

The core grid now collects the rails on M5 straps under the M9 straps, and climbs from M5 to M9 only where thin core
M8 straps cross them. Five variants ran through the whole flow for both revisions at three threads, with no M6
tracks held back. Overflow is that of the first global route and of the route after the timing repair, from
which detailed routing starts. The drop estimate is the flow's own, on the final layout of revision A with
vectorless power; it only ranks the variants, since it read 2.66% where sign-off's drop check read 5.41% for the
same layout. The same estimate read 1.77% (VDD) and 1.61% (VSS) on the final layout of commit e0650bc.

=======  ==========  ==========  ===========  ===========  ==============  ==========  ==================
Variant  M5 strap    M8 straps   Cuts a       Overflow A   Overflow B      Router      Drop estimate A,
         (um)        (um)        level                                     violations  VDD, VSS
=======  ==========  ==========  ===========  ===========  ==============  ==========  ==================
first    0.216       0.08, 2.16  3            0, 0         1, 1 (M7)       0, 95       not run
v1       0.12        0.16, 2.16  2            0, 1         0, 0            0, 0        2.66%, 2.36%
v2       0.216       0.16, 2.16  6            0, 0         3, stopped      0, --       not run
v3       0.216       0.16, 4.32  6            0, 0         0, 0            0, 0        1.83%, 1.53%
v4       0.12        0.16, 4.32  2            0, 0         0, 0            0, 0        2.55%, 2.19%
=======  ==========  ==========  ===========  ===========  ==============  ==========  ==================

The first variant ran at eight threads in the main build. Its M5 straps stood at the east edge of their M9 straps,
and revision B's router stopped after one call with 95 violations; a second call on the same database cleared them
in 28 s. Variant v2 stopped its routing stage, because the stage read the stale markers that a route without
overflow writes into its report (GRT-1279); the stage now removes that report. Sign-off's drop check on v1's revision
A read 5.41% on VDD and 2.80% on VSS, at the macro chains' clock buffers in the gap between two tiles (x = 115.9 um,
y = 65.6 um). There the rows start at a macro's halo, the nearest M5 strap of each supply is 3.4 um away, and the
four rails around the buffers shared one two-cut array.

Variant v3 is kept. Each array joins eight rails to M9 through six cuts on each level, and each strap column meets
M6 and M7 once every 4.32 um. Sign-off's drop check on its revision A still read 2.70% on VDD at the same gap
(x = 115.9 um, y = 65.1 um). The tree stage had put the first buffer of each macro chain hung from the root net
beside the root buffer, and legalization lined eight of them and the root buffer up in one row, 120 uW on one pair
of rails. The tree stage now spreads the first buffers of the chains on one net over nine rows around the net's
driver.

Changes in the flow
-------------------

- ``flow/power_grid.tcl``: M5 straps under the M9 straps, single-cut stacks from the rails to M5, core M8 straps
  every 4.32 um for each supply, arrays from M5 to M9 at their crossings. The M8 straps that the script drew after
  pdngen are gone, since no rail stack reaches M8 any more.
- ``flow/config.mk``: no M6 tracks held back in global routing. M6 carries no pin, and the router sees every
  blockage on it.
- ``flow/route.tcl``: the overflow is the total of the router's final congestion table. After the timing repair the
  stage routes the whole design globally again, and that route, from which detailed routing starts, is the one
  that ``make check-overflow`` holds to zero. The router is called again, up to three times, while violations
  remain.

Final layouts
-------------

The main build at eight threads, with variant v3 and the spread chain buffers, gave these figures (``make final``,
the routing stage's log and reports, the flow's timing reports on extracted wires, and sign-off's drop check run
alone with ``signoff run --only ir``):

==========================================  ==================  ==================
Figure                                      Revision A          Revision B
==========================================  ==================  ==================
Overflow, first global route                0                   0
Overflow after the timing repair            1                   0
Spreading rounds, cells padded              2, 22 and 16        none
Overflow before detailed routing            0                   0
Router violations, first call               0                   0
Setup, hold at SS (ps)                      +15.8, +22.5        +27.4, +22.1
Hold at FF (ps)                             +5.0                +6.1
Static drop, VDD and VSS                    1.19%, 1.13%        1.24%, 1.09%
``clk`` skew at SS (ps)                     34.3                30.4
==========================================  ==================  ==================

The drop was 1.60% and 1.77% in revision A and 1.19% and 1.16% in revision B on the layouts of commit e0650bc.
The worst setup end of revision A is the 32-bit event counter of the register block (``u_regs``), as before,
with 22 cells on the path; it had 40.7 ps in the first build with this grid, before the tree stage spread the
chain buffers. The skew of revision B rose from 24.3 ps to 30.4 ps; its cause was not traced.
