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
M8 straps cross them. The variants below ran through the whole flow for both revisions, with no M6 tracks held
back, v1 to v4 at three threads and the others at eight. Overflow is that of the first global route and of the
route from which detailed routing starts. The drop estimate is the flow's own, on the final layout of revision A
with vectorless power; it only ranks the variants, since it read 2.66% where sign-off's drop check read 5.41% for
the same layout. The same estimate read 1.77% (VDD) and 1.61% (VSS) on the final layout of commit e0650bc.

=======  ==========  ==========  =======  ===========  ==============  ==========  ==================
Variant  M5 strap    M8 straps   Cuts a   Overflow A   Overflow B      Router      Drop estimate A,
         (um)        (um)        level                                 violations  VDD, VSS
=======  ==========  ==========  =======  ===========  ==============  ==========  ==================
first    0.216       0.08, 2.16  3        0, 0         1, 1 (M7)       0, 95       not run
v1       0.12        0.16, 2.16  2        0, 1         0, 0            0, 0        2.66%, 2.36%
v2       0.216       0.16, 2.16  6        0, 0         3, stopped      0, --       not run
v3       0.216       0.16, 4.32  6        0, 0         0, 0            0, 0        1.83%, 1.53%
v4       0.12        0.16, 4.32  2        0, 0         0, 0            0, 0        2.55%, 2.19%
v3b      0.216       0.16, 4.32  6        1, 0         0, 3 (M5, M7)   0, 0        not run
w1       0.12        0.32, 4.32  4        0, 0         0, 0            0, 0        not run
w2       0.12        0.32, 4.32  4        0, 0         0, 0            0, 0        not run
w3       0.12        0.32, 4.32  4        0, 0         0, 0            0, 0        not run
=======  ==========  ==========  =======  ===========  ==============  ==========  ==================

Variants w2 and w3 give each rail's stack three cuts on V2 and two on V3 and V4 instead of one, and w3 also places
the macro chains' first buffers as described below.

The first variant ran in the main build. Its M5 straps stood at the east edge of their M9 straps, and revision B's
router stopped after one call with 95 violations; a second call on the same database cleared them in 28 s.
Variant v2 stopped its routing stage, because the stage read the stale markers that a route without overflow
writes into its report (GRT-1279); the stage now removes that report. Sign-off's drop check on v1's revision A read
5.41% on VDD and 2.80% on VSS, at the macro chains' clock buffers in the gap between two tiles (x = 115.9 um,
y = 65.6 um). There the rows start at a macro's halo, the nearest M5 strap of each supply is 3.4 um away, and the
four rails around the buffers shared one two-cut array.

Variant v3 looked best at three threads. At eight threads in the main build, sign-off's drop check on its revision A
still read 2.70% on VDD at the same gap (x = 115.9 um, y = 65.1 um). The tree stage had put the first buffer of each
macro chain hung from the root net beside the root buffer, and legalization lined eight of them and the root buffer
up in one row, 120 uW on one pair of rails. The tree stage now spreads the first buffers of the chains on one net
over nine rows around the net's driver, and with that the check read 1.19% and 1.13% (A), 1.24% and 1.09% (B).
Sign-off's DRC check on that revision A then failed rule M7.W.3 at 1,015 places in 66 of 330 windows: each array's
three V7 cuts at an 80 nm pitch spanned 192 nm, and M7 shapes whose width is an even multiple of M7's least width
(32 nm) are forbidden. With a 78 nm pitch (v3b, also with the spread chain buffers), revision B overflowed by 3
tracks on M5 and M7 after three spreading rounds, east of the checkpoint pair below the north pins (x = 121.6 to
122.7 um, y = 123 to 129 um), where a 0.216 um M5 strap takes about half of a gcell's M5 tracks.

Variant w1 has 0.12 um M5 straps, which take fewer vertical tracks, and 0.32 um M8 straps that hold four rows of
cuts, 288 nm from first to last pad edge on M6, so that neither M6's nor M7's width rule is touched. Each array
joins eight rails to M9 through four cuts on each level, and each strap column meets M6 and M7 once every 4.32 um.
It routed both revisions without overflow, and sign-off's DRC check passed on revision B, but the drop check read
2.20% on VDD in revision B, under two clock leaf buffers at a row that starts at a macro's halo (x = 63.1 um,
y = 84.0 um), 3.3 um from the nearest M5 strap of VDD. A rebuild of w1 in the main build folder gave final DEF and
GDS files equal to the trial's, byte for byte.

Variant w2 puts three cuts on V2 and two on V3 and V4 in each rail's stack. Revision B then passed the drop check,
but revision A read 2.01% on VDD beside the root buffer, where the chain buffers spread over nine rows still stood
(x = 116.1 um, y = 69.9 um). Variant w3 places the first buffer of each chain 4 um from the upper net's driver
toward its leaf, and one row up or down by the leaf's index, so that the chain heads leave the root buffer's rows.
Variant w3 is kept. Sign-off's drop and DRC checks passed on both of its revisions.

A trial held the 120 clock gates against resizing from the tree stage on (variant v3b, three threads). The skew at
SS on the routed layouts went from 34.3 to 29.3 ps in revision A and from 30.4 to 33.6 ps in revision B, so it is
not in the flow.

Changes in the flow
-------------------

- ``flow/power_grid.tcl``: M5 straps under the M9 straps, stacks from the rails to M5 with three cuts on V2 and two
  on V3 and V4, core M8 straps every 4.32 um for each supply, four-cut arrays from M5 to M9 at their crossings. The M8 straps that the script
  drew after pdngen are gone, since no rail stack reaches M8 any more.
- ``flow/config.mk``: no M6 tracks held back in global routing. M6 carries no pin, and the router sees every
  blockage on it.
- ``flow/route.tcl``: the overflow is the total of the router's final congestion table. After the timing repair the
  stage routes the whole design globally again, and that route, from which detailed routing starts, is the one
  that ``make check-overflow`` holds to zero. Cells around any overflow left are padded for one legalization and
  the design is routed again, up to three rounds, and a round that makes the overflow worse is undone. The router
  is called again, up to three times, while violations remain.
- ``flow/clock_tree.tcl``: the first buffer of a macro chain stands 4 um from the upper net's driver toward its
  leaf.

Final layouts
-------------

The main build at eight threads with variant w3 (flow of commit 6b7bcee) gave these figures: the routing stage's log
and reports, the flow's timing and clock reports on extracted wires, and sign-off's drop and DRC checks run alone
with ``signoff run --only ir,drc``. The whole sign-off runs of these layouts are in the run record Release 1.0.

==========================================  ==================  ==================
Figure                                      Revision A          Revision B
==========================================  ==================  ==================
Overflow, first global route                0                   0
Overflow before detailed routing            0                   0
Spreading rounds                            none                none
Router violations, first call               0                   0
Setup, hold at SS (ps)                      +31.6, +24.7        +26.5, +24.3
Hold at FF (ps)                             +5.3                +5.0
Static drop, VDD and VSS                    1.23%, 1.12%        1.19%, 1.09%
``clk`` insertion mean, skew at SS (ps)     197.0, 34.9         191.3, 29.0
DRC                                         pass                pass
==========================================  ==================  ==================

The drop was 1.60% and 1.77% in revision A and 1.19% and 1.16% in revision B on the layouts of commit e0650bc.
The skew at SS was 35.2 ps (A) and 24.3 ps (B) there; revision B's rise to 29.0 ps was not traced to a cause.
