Floorplan at 6, 11 and 12 tables
=================================

The floorplan has to hold ``TAGGED_TABLES`` + 1 table tiles for any table count from 6 to 12. Before the
real netlist existed, the flow ran on stub netlists with the ports of the block, the macros of each table count
and a register at every port and macro pin (``tests/cases/stub_netlist.py``). Each stub was sized with an
assumed standard-cell area of 9,000 um2, since the stub itself holds only 2,100 to 3,300 um2 of cells.
The figures below are from the flow as it now stands.

Each run went through the floorplan, the power grid, the scan swap, global placement with chain stitching and
detailed placement for both revisions. You can repeat one with ``make place check-floorplan STUB_TABLES=12``.

Results
-------

======  =====  ==================  ===========  ===============  ===========  ===============
Tables  Tiles  Outline (um)        Aspect       Gaps (um)        Planned B    Floorplan check
======  =====  ==================  ===========  ===============  ===========  ===============
6       4 + 3  235.656 x 147.960   1.593        35.5, 66.7       60.0%        32 passed
11      6 + 6  235.656 x 159.840   1.474        10.6, 10.6       64.8%        32 passed
12      7 + 6  235.656 x 164.160   1.436        4.3, 10.6        64.9%        32 passed
======  =====  ==================  ===========  ===============  ===========  ===============

The gaps are between the tiles of the upper and the lower row. The strip is 17.28 um and the notch 78.624 um
wide at every count, because the width follows from the strip alone. The height follows from the area, but it
never drops below the height of the two tile rows and the checkpoint pair, nor below the width over 1.6.

What failed first
-----------------

The first run at 6 tables stopped in the floorplan: the outline sized from the area was lower than the two tile
rows and the checkpoint pair, and the script refused the overlap. The height now starts from that stack. The
next run came out at 1.653 to 1, outside the check's band of 1.35 to 1.65, which led to the aspect bound that the
trial netlist then needed too (see the trial netlist record).

At 12 tables the upper row holds seven tiles with 4.3 um between them. That is more than the two halos the
floorplan script requires, and the rows in those gaps get a tap at each end, but it leaves little room for the
update bus to pass between the tiles.
