Placement of the synthesized netlist
====================================

This run placed both revisions from the netlist of ``make synth`` (39,279 cells, 26 macros, 6,015 registers and
5,770.8 um2 of standard cells with every flop at its scan twin's size). You repeat it with ``make place
check-floorplan picture early``.

Outline
-------

===================================  ==============================================
Figure                               Value
===================================  ==============================================
Base outline                         235.656 x 147.960 um, 1.593 to 1
Notch                                78.624 x 36.990 um (0.334 of the width, 0.25
                                     of the height)
Base area                            31,959.360 um2
Strip                                17.280 um (two units of 8.64 um),
                                     2,556.749 um2, exactly 8.0000% of the base
Revision B outline                   218.376 x 147.960 um with the same notch
Core on the notched outline          30,320.8 um2 (A), 27,838.7 um2 (B)
Table tiles                          two rows of six at y 7.536 and 49.920 um,
                                     10.15 um channels
Checkpoint pair                      north-west, 17.93 um channel
===================================  ==============================================

The area alone would give revision B 65% at a height of 142 um, which the tile rows and the checkpoint pair do not
fit in. The outline is held at the width over 1.6, so both revisions stay below their limits.

Results
-------

============================  ==============  ==============
Figure                        Revision A      Revision B
============================  ==============  ==============
Cells, taps and macros        16,198.5 um2    16,198.2 um2
Utilization                   53.42%          58.19%
Setup WNS / TNS, func, SS     +50.0 / 0.0 ps  +42.9 / 0.0 ps
Setup WNS / TNS, shift, SS    +165.5 / 0.0    +205.9 / 0.0
Hold WNS, func, SS            -9.7 ps         -10.0 ps
Global route overflow         144             62
Near the checkpoint pair      2               0
Drop estimate, VDD and VSS    1.93%, 1.96%    1.93%, 1.96%
Floorplan check               32 passed       (both revisions)
Early sign-off                PARTIAL, 5 of   PARTIAL, 5 of
                              5 groups pass   5 groups pass
============================  ==============  ==============

Timing is on placement wires with ideal clocks. Hold is shown before any tree and any hold repair, so its
misses of 10 ps (the hold uncertainty and the flops' own hold) are expected. The drop estimate uses the macros'
Liberty power, more than twice the 2.5 mW a macro of the sign-off limits.

Placement density
-----------------

The first run used a target density of 0.68 and left revision A with 359 overflows, most of them horizontal over
the two west tile columns, where the placer packed the strip and the history logic west of the checkpoint pair.
A sweep of the target density on revision A gave:

=======  ========  ===============  ========
Density  Overflow  Setup WNS, func  Near the
                                    pair
=======  ========  ===============  ========
0.55     241       +40.8 ps         6
0.60     148       +41.0 ps         --
0.62     144       +50.0 ps         2
0.64     172       +34.2 ps         --
0.68     359       +39.8 ps         11
=======  ========  ===============  ========

At 0.62 revision B had 62 overflows and +42.9 ps, against 71 and +38.0 ps at 0.68, so the flow now uses 0.62.
Routability-driven placement changed nothing at 0.68. The overflow is an estimate at a layer adjustment of 0.2
before the tree; no routing run has been made on this netlist.

What is not done
----------------

The overflow near the checkpoint pair is not yet zero in revision A, which the design review's twelfth finding
asks for. Its two markers lie 8 um below the west checkpoint macro, at the top of the upper tile row, and come
from the cells packed west of the tiles; none lies in or at the mouths of the pair's channel. The tree, routing
and the sign-off run on a routed layout are later stages.
