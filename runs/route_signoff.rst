Clock tree, routing and the first sign-off run
==============================================

This record covers the stages after placement: the clock tree in the main flow, global and detailed routing,
the ECO stage, the final database with its GDS, and the first whole sign-off run of revision A. You repeat
the flow with ``make final`` and the sign-off with ``make signoff``.

Clock tree
----------

The tree stage (``flow/clock_tree.tcl``) builds the ``clk`` tree from its south pin and the ``reg_clk`` tree
from its east pin, with the skew held to 25 ps. Every macro clock pin keeps a leaf buffer of its own. Each pin
then takes the option whose lead at the fast corner is nearest 15 ps: its own leaf (BUFx12f or BUFx6f), or the
leaf hung one or two levels up the tree through none, one or two small buffers. The choice is made twice over
all 50 pins, because each choice moves the registers near it.

The first version measured the lead against the mean latency of all registers and left revision B at a median
of 9.3 ps. Measured against the registers that feed each pin at the fast corner, both revisions reached the
target, but hold at the macro inputs still missed wherever one feeding register came early (a write register
behind its own clock gate, 16 ps before the macro). The stage now measures the lead against the earliest
register that feeds the pin.

=================================================  ===============  ===============  ===============
Tree stage figure                                  A, mean feeder   A, mean feeder   B, earliest
                                                   (first outline)  (wider row gap)  feeder
=================================================  ===============  ===============  ===============
Macro lead at FF, least, median, most (ps)         7.9, 14.5, 16.6  9.7, 13.3, 17.2  5.3, 15.0, 20.8
Macro lead at SS, median (ps)                      23.5             18.9             26.3
Macro inputs that miss hold before repair          32               67               14
Hold cells                                         1,483            1,714            1,743
Of those at macro inputs                           1                43               0
Of those in the tile channels                      230              194              322
=================================================  ===============  ===============  ===============

Hold repair pads only the ends that miss (``-hold_missed_only``). Padding every near miss had put 165 cells on
macro inputs whose nets met hold by a fraction of a picosecond. The channel count takes every new cell within
10.15 um east of a tile's west macro, so it holds the hold cells of the way match too.

The clock report of the routed revision A (``scripts/clock_report.tcl``, extracted wires):

===================================  ========  ========  ========
Figure                               SS        TT        FF
===================================  ========  ========  ========
``clk`` insertion, mean (ps)         317.3     224.1     171.7
``clk`` skew (ps)                    35.1      24.8      19.9
``reg_clk`` insertion (ps)           97.4      69.4      54.0
Port registers, worst offset (ps)    14.6      8.3       7.3
Macro lead over the earliest         -1.2,     -1.3,     -1.4,
feeder, least, median, most (ps)     11.2,     8.6,      7.4,
                                     31.2      20.0      14.8
Macro clock pin slew, worst (ps)     34.0      24.1      19.1
Register clock pin slew, worst (ps)  37.0      26.3      22.3
===================================  ========  ========  ========

Routing
-------

The routing stage (``flow/route.tcl``) routes globally on M2 to M7, repairs setup and hold on the global
routes at both corners, routes in detail, checks the antennas and fills every row. The ECO stage
(``flow/eco.tcl``) reads the extracted wires of the routed design at both corners, repairs what misses, pads
the hold misses that repair leaves with a delay cell, and routes the changed nets again.

Global routing overflowed at 519 places with heavier adjustments on M2 to M4 and at 310 with 0.2 on every
layer. The markers lay over the west tile column, on M6, the only horizontal layer over a macro. The nets
through them came from cells that global placement had packed into revision A's strip. Revision A now keeps
the strip at 20% density during global placement, which left 90 markers, now between the tile rows above the
second tile column. There the update writes for every tile run along the row gap, and the write registers of
one table stood 35 um east of its tile. A row gap of 12.96 um in place of 8.64 um, with M4 and M6 held back by
0.1, left 13 markers in revision A and 1 in revision B.

==========================================  =========  =========  =========  =========
Change                                      Overflow   Router     Setup SS   Hold FF
                                            (A)        faults     (ps)       (ps)
==========================================  =========  =========  =========  =========
Adjustments 0.5, 0.3, 0.3, 0.2 on M2 to M7  519        600        --         --
Flat 0.2, notch pins stood off              310        24         +34.3      +0.6
Sparse strip, M8 strap clearance 1.5 um     90         18         +21.4      -9.7 (SS)
Row gap 12.96 um, M4 and M6 at 0.1          13         0          +35.0      -1.7
Placement fixes below, earliest feeder      5          0          +37.2      +5.4
==========================================  =========  =========  =========  =========

The last row is revision A after the fixes that the first sign-off run asked for (below). Its clock report
shows what those fixes cost the tree: the skew at SS rose from 35.1 to 81.8 ps (insertion 294 to 376 ps, where
the tree builder had reported 317.7 to 336.9 ps), the worst port register stands 28.4 ps from the mean, against
30 ps allowed, and 177 hold cells sit on macro inputs, most of them from the ECO's hold margin. The ECO now pads
only the ends under its margin. The cause of the skew is not yet found.

The router reads the notch of the die as an obstruction. Each response pin that touched a notch edge gave a
short, a spacing and an end-of-line fault against it, 576 in all, and no wire can mend them. The notch pins
now stand 0.072 um off their edges, inside the die, at the same coordinates in both revisions. The router then
reported none, and sign-off's routing check found no pin outside the die. The floorplan check accepts a notch
pin within that standoff.

The 24 M8 faults lay at strap ends 14 nm from the M8 pad of a stack beside a table macro. A wider clearance
moved the fault to other pads (18 minimum-step faults), so the strap ends are now carried over any pad of
their own supply that they stop in or near.

First sign-off run
------------------

The whole sign-off run of revision A (``build/flow/signoff/a_run1``) ran on the layout of the third row of the
routing table. Its routing check passed, so sign-off reads the notch pins as inside the die, and it left the 18
minimum-step markers between supply shapes to the DRC deck. Placement, macros, grid, LVS, parasitics and
corners passed. It failed these items:

::

    FAIL  structure  unread_input: 10 unread inputs ... req_addr[0] ... upd_addr[4]
                     drivers: 16 nets with drivers that can fight ... scan_out[0] ...
    FAIL  crossings  other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  equiv      registers: 183 of 6015 registers' next states differ from the synthesised netlist
    FAIL  rtl        registers: 182 of 6015 registers' next states differ from the RTL
    FAIL  electrical slew/func/SS: 68 pins over; worst g_table[6].u_table.slot_way[4]$_DFF_P_/SE 0.339 ns
                     port_buffers: 11 ports meet logic with no buffer or pad between: reg_req, reg_rst_n ...
    FAIL  slack      hold/func/FF: -0.000292 ns, u_update.g_record[5].seq[6] to u_update.token[280]/SI

It also failed gatesim (the bench on the final netlist, 3 mismatches in the workload), power and ir (which
need that workload), mutants (83.3%, a bench figure) and record (no row in ``runs/signoff.csv`` yet). DRC,
routing, clocks, sdc, constrained and exceptions passed.

The equivalence failure was traced stage by stage with sign-off's equivalence check on each stage's DEF: the
layout after the scan swap passes, and the layout after global placement already fails. Timing-driven global
placement kept its own repair passes in the netlist. Global placement now leaves the netlist alone
(``-keep_resize_below_overflow 0``), and all repair runs in the later stages.

The slew faults are on the scan enable, which the functional constraints hold at 0, so repair left its net
unbuffered. Detailed placement now frees the scan enable and puts a buffer on every port. The scan outputs
still read as driven twice after the ports were buffered, and naming the chain's last net after the port did
not cure it either, so that change was taken back.
The unread address bits (bits 4 to 0 of both addresses, which the specification ignores) and the crossing
entry for the shift mode need changes in the sign-off configuration, which is not part of the flow.

Second check
------------

On revision A after those fixes (the last row of the routing table), ``signoff run --only
equiv,structure,electrical,slack,clocks`` gave equiv, electrical and slack passing (36 of 36 slack items), and
structure failing on the same two items as before.

What is open
------------

The flow changes of the last paragraph were made after the first run and are not yet confirmed by a whole
sign-off run. Revision B has not yet had a whole sign-off run. Global routing still overflows at 13 places in
revision A. The macro timing rests on typical-only views, so every macro figure is an estimate.
