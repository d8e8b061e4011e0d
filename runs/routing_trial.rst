Routing trial on revision B
===========================

The routing stage does not exist yet. To learn early what the floorplan does to routing, revision B of the trial
netlist (see the trial netlist record) was routed once from its tree stage with plain ``global_route`` and
``detailed_route`` on M2 to M7, eight threads, outside the flow.

First run
---------

Pin access stopped the router at once:

::

    [ERROR DRT-0073] No access point for u_base_table.u_regfile_low.u_macro/rdata_out[0] (fakeregfile_128x64).
    5888 pins have none ... 5888 pins of blocks lie on no track of their layer ...

The floorplan had put the macros on the row grid. Every macro pin lies 12 nm above a multiple of 48 nm in the
macro, and the M4 tracks run 12 nm above multiples of 48 nm in the die, so a macro's place must be a multiple of
48 nm in y. The floorplan now lowers each macro to that grid (``snap_to_pin_tracks``), and the floorplan check
holds every macro pin to its layer's tracks.

Second run
----------

The router finished, but left 3,001 violations. Of the rest, 2,500 were M4 spacing, end-of-line and corner
spacing faults at the pin edges of four tiles, between the router's vias onto the signal pins and the ends of
the macros' M4 supply pins. Those four tiles were the ones whose pins an M5 track crossed, which happens for one
x place of the macro in eight. The floorplan now moves each macro east by whole sites until no M5 track crosses
its pins (``clear_pin_tracks``), and the check holds that too.

Third run
---------

============================================  ==========  ==========
Violations                                    Second run  Third run
============================================  ==========  ==========
All                                           3,001       726
Response pins on the notch edges              384         576
Supply M8 spacing                             --          24
Other signal faults (M2 to M5 and vias)       2,617       126
============================================  ==========  ==========

The router stopped after four rounds in the third run. Its own note says the notch counts as an obstruction:

::

    [WARNING DRT-9950] 384 violations lie between ports or fixed metal and a notch of the die, which counts
    as an obstruction (first: rsp_token[100]). No wire mends them.

Each response pin on a notch edge touches the notch with its end, which the router reads as an end-of-line and
spacing fault to the obstruction, and no wire can mend it. The 24 M8 faults lie at the west ends of hand-drawn
M8 straps beside the table macros.

What is open
------------

Whether sign-off's router check reads the notch as this router does has not been run. If it does, the notch pins
have to stand off the notch edge by the end-of-line spacing, which the pin comparison and the neighbour's
abstract would then have to allow. The M8 strap ends and the remaining signal faults need the routing stage
itself, with more rounds than this trial gave.
