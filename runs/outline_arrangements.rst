Outline at the utilization targets
==================================

The layouts of commit fe69e0a filled only 54.73% (A) and 59.38% (B) of their cores, because a strip on an 8.64 um
grid fixed the width at 235.656 um. Commit 5cd40b6 puts the strip on a 0.576 um grid, 28 units or 16.128 um, and
sizes the height from the placed area of the last final layout (16,594.9 um2 of cells, taps and macros in revision
A). The floorplan script then gives 219.906 x 145.260 um, an aspect of 1.514, and plans 59.84% (A) and 65.15% (B).
The bounding boxes are 31,943.5 and 29,600.8 um2, under the limits of 32,100 and 29,850 um2.

The macro stack (two tile rows and the checkpoint pair above them) needed 146.55 um with the old bands, more than
the 145.26 um that the targets allow, so the bands had to give. The runs below tried six arrangements of the same
outline, each for both revisions from the synthesized netlist at three threads, through placement and the clock tree
stage, and two of them through routing. The clock tree stage is the one of commit 5cd40b6.

Arrangements
------------

====  ======================================================================================
Run   Arrangement
====  ======================================================================================
f1    Tiles evenly spaced (7.645 um apart), south band 3.24 um, row gap 12.96 um, north band
      5.4 um
f2    As f1 with a south band of 5.4 um and a row gap of 10.8 um
f3    As f1 with the tiles in pairs whose halos touch, and 15.9 um between the pairs
f4    As f1 with routability-driven global placement
f5    As f1 with a north band of 2.16 um, so that the checkpoint pair moves up 3.24 um
f6    As f1 with a row gap of 10.8 um and a north band of 2.16 um
====  ======================================================================================

Results
-------

Overflow is the count of global routing overflow markers with the routing stage's layer reserves, on the placed
layout, on the tree stage's layout (``make congestion-tree``) and in the routing stage itself. Setup is the worst
slack at SS in the functional mode, on placement wires with ideal clocks after placement and with the tree after
the tree stage's repair. Hold cells are those that the tree stage's hold repair added.

====  ===  ========  =======  ========  =======  =========  ========  =========
Run   Rev  Placed    Placed   Tree      Tree     Hold       Routing   Router
           overflow  setup    overflow  setup    cells      overflow  violations
                     (ps)               (ps)                          after route
====  ===  ========  =======  ========  =======  =========  ========  =========
f1    A    2         +3.0     11        +21.2    899        15        0
f1    B    7         -3.8     21        +9.5     814        33        0
f2    A    3         -14.3    11        +15.2    1,384      --        --
f2    B    1         -9.5     7         +21.0    1,984 (4)  --        --
f3    A    6         -17.1    13        +23.0    1,028 (1)  --        --
f3    B    2         -18.3    1         +19.3    1,336      --        --
f4    A    2         +8.8     5         +11.6    1,745      --        --
f4    B    5         +1.5     16        +0.7     887        --        --
f5    A    13        +7.8     21        +21.1    977        --        --
f5    B    1         +8.0     2         +21.8    1,105      --        --
f6    A    2         -11.6    4         +26.4    721        5         0
f6    B    5         -1.3     10        +26.8    569        19        123
====  ===  ========  =======  ========  =======  =========  ========  =========

A figure in brackets is the count of hold cells on macro inputs. Run f1 went on through the ECO: revision A ended
at +22.9 ps of setup and +5.1 ps of hold, revision B at +21.0 and +5.3 ps, with no router violation, and the final
layouts fill 60.16% (A) and 65.31% (B) of their cores, both within half a point of the targets.

Placed overflow does not tell the arrangements apart: every one stays under 15 markers, against 1,110 (A) and
1,137 (B) for the old outline at the same flow and reserves. Setup after placement moves by 20 ps between runs of
one arrangement at other thread counts, so it decides nothing either. The tree stage does: f2 and f3 need 14 to 144%
more hold cells than f1, and both leave hold cells on macro inputs. Why they need more was not traced. Routability-driven placement (f4)
doubled the hold cells of revision A. f6 had the fewest hold cells and the best setup after the tree, but its
revision B left 123 router violations after detailed routing, in the column above table 10 at x = 128 to 131 um,
and the chain stopped at extraction.

Arrangement f1 is kept. It is the only one that routed both revisions without a violation, and it keeps the data
flow of the specification: the update input registers in a south band next to their pins, the tile rows evenly
spaced so that each tile's channel logic has a gap on both sides, and the request registers in the north band
above the checkpoint pair.

Overflow that is left
---------------------

No arrangement reached zero overflow before detailed routing. Every marker of f1 and f6 is a horizontal overflow
of one or two tracks, 17 of the 19 of f6's revision B on M6. They gather in two places:

- gcells at the pin edges of the table macros in the middle columns (tables 4 and 10), where M6 is the only
  horizontal layer left and the macros' own grid puts an M6 pad at every crossing of its M5 and M8 straps, every
  2.16 um;
- the two gcell columns of an M9 strap pair above table 10 (x = 128.4 to 131.3 um), where the rail stacks put a
  0.8 um M6 pad at every rail of the strap's supply.

A scratch run on the tree stage's layout of f6 showed that the routing stage's reserve on M6 makes no difference
(19 markers at 0.1, 0.05 and 0) and neither do fifty more routing rounds, so the overflow is set by these pads and
by the demand across the middle of the die. The next attempt would thin the rail stacks at the strap columns in the
busiest band, for example by feeding the rails from M5 straps instead of from every M9 crossing, and measure the
static drop again.
