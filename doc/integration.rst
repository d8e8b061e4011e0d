Wadena-BPU integration notes
============================

Wadena-BPU is a flat ASAP7 hard macro that predicts the conditional branches of one fetch block per ``clk`` cycle.
It comes in two revisions built from one netlist. Revision A has the base outline, and revision B has its west edge
moved 17.280 um east. Both are notched rectangles whose north-east notch holds the fetch unit's micro-BTB. The port
behaviour is in the Wadena-BPU interface document, and the floorplan, power grid and clock tree are in the Wadena-BPU
specification.

Views
-----

``make views`` writes the hand-off views of each final layout into ``build/REV/views/``, REV being ``a`` or ``b``.

==============================  ======================================================================================
File                            Content
==============================  ======================================================================================
``wadena_bpu_REV.gds``          Layout
``wadena_bpu_REV.lef``          Abstract with the bounding box, pins and obstructions, the notch left open
``wadena_bpu_REV_CORNER.lib``   Timing model in functional mode, CORNER being ``ss``, ``tt`` or ``ff``
``wadena_bpu_REV.v``            Final netlist
``wadena_bpu_REV_power.v``      Final netlist with the supply connections
``wadena_bpu_REV.spef``         Parasitics of the final layout
``wadena_bpu_REV_func.sdc``     The block's constraints in functional mode, written out by the timer
``wadena_bpu_REV_shift.sdc``    The block's constraints in scan shift, written out by the timer
``wadena_bpu_REV_pins.csv``     Every pin with its direction, edge, layer and centre (``x_um``, ``y_um``), sorted by
                                edge and position
==============================  ======================================================================================

Note these limits of the timing models:

- The SRAM macros have only typical timing views, so every arc through a macro is an estimate (derated by 10%).
- Each corner's model is written in a session of its own, because several corners in one session give every model
  the slow clock-to-output.
- The models and the written constraints have no input driving cell. Your own constraints give the drivers at the
  top, so they are counted once.
- The models carry the block's on-chip variation derates (5%, and 10% on the macros). Do not derate the block's arcs
  again at the top.
- The timer leaves the ``-to`` bounds of the clock crossings out of the models. The crossings lie inside the block.

The block's own constraint files take the port budgets from the mean clock arrival through a procedure of the
sign-off installation. The written constraints name the reference register of each budget instead, so you can
read them without it. Each revision's abstract counts from its own die's south-west corner, so revision B's is
218.376 um wide and its coordinates are 17.280 um less than in the pin list, which counts in the frame that both
revisions share. The LEF's size is the bounding box. Its obstructions cover the notched outline only, so
that the micro-BTB can be placed in the notch with the overlap of the two bounding boxes allowed.

Both revisions passed sign-off on the final layouts of commit fe69e0a. The project's README lists what its own
checks leave open, in its section Status.

Supply
------

The block's supply pins are its M9 straps, 0.8 um wide and running north to south. VDD and VSS straps alternate
2.16 um apart, so each supply has a strap every 4.32 um. That is the pitch of the feed points, where your grid
connects onto the straps. The straps have the same x coordinates in both revisions.

The specification's limit of 2% static drop on each rail covers the whole path from the chip's supply to the cells,
so the drop of your grid up to the M9 straps and the block's own drop from them add up. The sign-off runs of commit
fe69e0a measured 1.19% on VDD in both revisions and 1.17% (A) and 1.31% (B) on VSS, fed over the M9 straps, with
2.5 mW added for each macro. Your grid's share is therefore 0.69% of the supply at the block's straps. The figures
rest on the macros' Liberty power, so they are estimates.

Clocks and resets
-----------------

``clk`` runs at 851 ps at SS in functional mode, and ``reg_clk`` at 10 ns, asynchronous to ``clk``. Both run at
10 ns in scan shift, with ``scan_en`` at 1. ``clk`` enters at the middle of revision B's south edge and ``reg_clk``
on the east edge. The block's constraints give each interface the delay below outside the block, counted from
the mean clock arrival at the block's registers. Minimum delays are 0, and outputs drive 4 fF.

===========================================  ==========================
Interface                                    Delay outside the block
===========================================  ==========================
Request inputs                               340 ps
Update inputs, ``upd_ready``                 470 ps
Redirect inputs                              380 ps
Response outputs, ``req_ready``              425 ps
Register port, both ways                     4 ns
===========================================  ==========================

On extracted wires, the mean insertion delays in the final layouts of commit fe69e0a are as follows. Each
revision's tree is built afresh, so their figures differ.

================  ==================  ==================  ==================
Revision, clock   SS                  TT                  FF
================  ==================  ==================  ==================
A, ``clk``        312.1 ps            219.4 ps            167.4 ps
B, ``clk``        294.9 ps            205.7 ps            156.4 ps
A, ``reg_clk``    95.4 ps             68.0 ps             52.8 ps
B, ``reg_clk``    100.2 ps            71.4 ps             55.5 ps
================  ==================  ==================  ==================

``rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each enters a two-flop synchronizer in its own
domain. At power-up assert both, and keep ``rst_n`` low until ``reg_rst_n`` has been low for 4 ``reg_clk`` cycles
(40 ns). Every later reset must last at least 4 ``clk`` cycles on ``rst_n`` and 4 ``reg_clk`` cycles on
``reg_rst_n``. Once ``rst_n`` rises the block clears its tables, and ``req_ready`` and ``upd_ready`` rise about 130
``clk`` cycles later. A register access made while the core is in reset waits until the core leaves it. The
specification, section Resets and clear, gives the exact edges.

Pins and keep-out
-----------------

=========================  =====================================================================================
Edge                       Pins
=========================  =====================================================================================
North                      Request in the west part, response in the east part
Notch, both edges          Response
South                      Update, ``clk`` and ``rst_n``
West                       Redirect
East, below the notch      Scan in the lower third, then the register port with ``reg_clk``
=========================  =====================================================================================

No north or south pin lies west of x = 39.118 um, measured from revision A's west edge, in either revision. That is
revision B's west edge plus a tenth of its width. The notch is free of the block's cells, pins and wires on every
layer, and the notch pins stand 0.072 um inside their edges. Pins on the north, south and notch south edges are on
M5, and those on the east, west and notch west edges on M4. Signals and clocks inside the block route on M2 to
M7, and M8 and M9 carry its grid.

Scan
----

``scan_en`` selects shift when high and opens every clock gate. Hold it low in functional mode. The block has 16
chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 14 shift on ``clk`` and hold 395 or 396 flip-flops
each. Chain 15 shifts on ``reg_clk`` and holds 79. ASAP7's scan flip-flop has only an inverted output, so every
chain inverts at each flip-flop. The chains are stitched by location in each revision, so their order differs
between the revisions.

Revisions
---------

==================================  ==================================  ==================================
Item                                Revision A                          Revision B
==================================  ==================================  ==================================
Die                                 235.656 x 147.960 um from x = 0     218.376 x 147.960 um from
                                                                        x = 17.280 um
West pins                           on x = 0                            on x = 17.280 um, same order and
                                                                        heights
North, south, east and notch pins   same coordinates                    same coordinates
==================================  ==================================  ==================================

Both revisions have the same netlist, but each has its own placement, clock tree and routing. Their views
therefore differ in timing, parasitics and scan order. Use the views of the revision that you build.
