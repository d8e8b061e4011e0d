Trial netlist of the RTL
========================

Before the frozen synthesis existed, the RTL as it stood was synthesized once with the project's synthesis
script into a scratch folder, to run the flow at the design's real shape. The netlist had 41,049 cells, 6,014 of
them registers, 26 macros and 120 clock gates, and 5,922 um2 of standard cells with every flop at its scan
twin's size. That is far below the 9,000 um2 that the first outline estimate assumed.

What it decided
---------------

Outline. Sized from revision B at 65%, the height came out at the least that the tile rows and the checkpoint pair
need, 142.56 um, which gives 1.653 to 1. The width is fixed by the strip (17.28 um is 8% of the base only at a
width of 235.656 um), so a small netlist can only make the outline flatter. The floorplan now also holds the
height to at least the width over 1.6 (``FLOOR_ASPECT_MAX``). With this netlist that gives 235.656 x 147.960 um
at 1.593 to 1, and revision B then stays under its 65%.

Macro supply. The first grid's stacks onto the macro pins overflowed global routing at 971 places over the tile
rows. The power grid record beside this one has the trials and the fix.

Results
-------

============================  ==============  ==============
Figure                        Revision A      Revision B
============================  ==============  ==============
Core on the notched outline   30,320.8 um2    27,838.7 um2
Cells, taps and macros        16,328.9 um2    16,292.9 um2
Utilization                   53.85%          58.53%
Setup WNS, func, SS           +39.4 ps        +38.9 ps
Setup WNS, shift, SS          +229.5 ps       +200.0 ps
Global route overflow         138             40
Drop estimate, VDD and VSS    1.92%, 1.95%    1.92%, 1.95%
Floorplan check               30 passed       (both revisions)
============================  ==============  ==============

The early sign-off run on revision A's placement (with a design description made for the trial) passed its
placement, sdc, constrained and exceptions checks. Timing is with ideal clocks and placement wires, so hold is
not meaningful yet.
