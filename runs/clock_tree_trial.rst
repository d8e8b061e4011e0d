Clock tree trials
=================

The plan clocks every macro about 25 ps ahead of the registers at the slow corner, each by a clock buffer of its
own, so that the 2,500 or so macro input nets need no hold buffers. The tree stage (``flow/clock_tree.tcl``,
``make tree``) is not part of ``make place`` yet. It was tried on the 11-table stub, on the trial netlist of the
RTL (see the trial netlist record) and on the synthesized netlist, both revisions.

First trial: macros off the tree
--------------------------------

The first script took the macro clock pins off the clock net, built the register tree, and hung a BUFx6f for each
macro on the input net of the tree buffer that drives the registers nearest its clock pin. On the stub the
macros then came 22 to 50 ps behind the registers (mean register latency 254 ps at SS). Moving each late macro
buffer one level up the tree per round made it worse, 130 to 230 ps behind, because the upper tree nets run far
from the macros. A macro hung beside a leaf is later than that leaf's registers, since its buffer drives 25 fF
of pin and the leaf buffers drive small clusters.

Second trial: macros in the tree
--------------------------------

With the macro clock pins left on the clock net, the tree builder gave every macro clock pin (two on a table
macro, one on a checkpoint macro) a BUFx12f leaf of its own, and on the trial netlist it clocked them 3 to 16 ps
ahead of the registers at SS. Hanging such a leaf one level up the tree made it 38 to 74 ps ahead. The stage now
tries, for each pin, its own place and one level up through none, one or two extra BUFx6f, and keeps the option
whose lead at SS is nearest 25 ps. On the synthesized netlist (``make tree``) it gave:

=============================================  ==============  ==============
Figure, synthesized netlist                    Revision A      Revision B
=============================================  ==============  ==============
Register latency at SS, tree builder's range   281 to 301 ps   249 to 273 ps
Mean register latency, SS, after the macros    313.5 ps        268.8 ps
Macro clock pins with a leaf of their own      50 of 50        50 of 50
Macro lead at SS, least, median, most          9.8, 25.5,      -13.3, 9.3,
                                               32.6 ps         20.8 ps
Pins within 15 to 35 ps                        44 of 50        7 of 50
Worst hold at a macro input, FF, no repair     -10.8 ps        -17.0 ps
Cells added by hold repair                     1,907           2,720
Of those in the tile channels                  464             815
=============================================  ==============  ==============

The channel count takes every new cell within 10.15 um east of a tile's west macro, so it also holds hold cells
of the way match that are not on a macro input.

What is open
------------

In revision A most macro pins lead by about the plan's 25 ps, but in revision B, whose tree came out 35 ps
shorter, the same options leave most pins behind or barely ahead: the choice is made one pin at a time while
each later choice moves the mean register latency. Hold at the macro inputs misses by 11 to 17 ps before
repair, and hold repair then puts 460 to 820 cells in the tile channels, which the plan meant to avoid. The
clock slew at the macro pins has not been read. On the stub, whose every macro pin has a register right beside
it, the same stage needed over 4,500 hold buffers, which says little about the design. The stage's
placement-wire timing after the tree is not a sign-off figure either.
