Power grid: M8 straps over the rail stacks
==========================================

The grid has rails on M1 and M2 and a mesh on M8 and M9, joined by via stacks from M9 down to the rails and
onto the M4 supply pins of every macro. The first grid script defined the whole mesh for pdngen in one grid. It
never built, and the grid now has two steps.

What failed
-----------

With M8 straps in the core grid, pdngen stopped with PDN-0179 on every floorplan tried (the 11-table stub at
235.656 x 159.840 um):

::

    [WARNING PDN-0178] Remaining channel (84.6720, 67.4910) - (93.3120, 68.5890) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Each remaining channel was a band about four rails tall around an M8 strap, in the gaps between table tiles. In
the open core, with single-cut stacks, the same bands showed up across the full width. pdngen drops every rail
stack that would pass near an M8 strap, for either supply, so the rails in that band had no way up. These trials
all failed the same way:

=============================================  ========================
M8 straps                                      Result
=============================================  ========================
1.6 um at 8.64 um, any offset                  PDN-0179
0.32, 0.144 and 0.08 um on a rail of own net   PDN-0179
0.144 um, with an M2 to M8 connection added    PDN-0179
0.144 um, pdngen run a second time for M8      built, but each strap cut
                                               into 4 um pieces at every
                                               stack of the other net
=============================================  ========================

Without M8, pdngen built the rails, the M9 straps and the stacks, and ``check_power_grid`` found both nets
connected.

Fix
---

``flow/power_grid.tcl`` now lets pdngen build the rails, the M9 straps, the single-cut stacks from M9 to the rails
and the macro connections (below). It then draws the M8 straps itself as plain shapes, each centred on a
rail of its own supply. That rail's stacks already have a cut from M8 to M9 under every M9 strap of the same
supply, so the strap is joined to M9 at each crossing without a via of its own. The stack pads of the other supply
sit on rails 0.27 um away, which leaves 0.09 um to a 0.32 um strap. The straps stop 0.5 um short of each macro,
whose pin stacks stand at heights that do not follow the rails.

On the 11-table stub the grid then built with 245 M8 strap pieces, and ``check_power_grid`` reported every shape
of VDD and VSS connected. The drop estimate on the placed stub, fed over the M9 straps with the Liberty power of
the macros (162 mW, far above the 2.5 mW a macro of the sign-off limits), was 6.8 mV on VDD and 7.0 mV on VSS,
1.1% of 0.63 V.

Macro supply pins
-----------------

The first working grid stacked vias straight from each M9 strap onto every M4 supply pin row that it crossed, 88
rows on a table macro. On a trial netlist of the RTL (41,049 cells, revision A placed at 53.8%), global routing
then overflowed at 971 places, all horizontal and all over the tile rows. The stacks cut M6, the only free
horizontal layer over a macro, at about every third track. The same placement with other grids gave:

=========================================================  =================
Grid on the trial placement of revision A                  Overflow markers
=========================================================  =================
Rails only                                                 39
Rails, M9 at 4.32 um, rail stacks, no macro connection     62
Rails, M9 at 4.32 um, rail stacks, M9 stacked onto M4      971
Rails, M9 at 8.64 um, rail stacks, M9 stacked onto M4      691
Rails, M9 at 17.28 um, rail stacks, M9 stacked onto M4     667
Rails, M9 at 4.32 um, rail stacks, macro M5 and M8 straps  95
=========================================================  =================

Each macro now has a grid of its own: M5 straps of 0.12 um every 2.16 um take the M4 pin rows, M8 straps of
0.4 um every 4.32 um cross them, and single-cut stacks join the two. The M8 straps meet the core's M9 straps
with via arrays at a cut pitch of 0.114 um, as the closing notes ask above M6. ``check_power_grid`` finds both
nets connected.

The first drop estimate on that placement, with the macros' Liberty power (about 160 mW in all), read 4.3% on
VSS, worst in the row just below the checkpoint pair. That row had no rail stacks along the 33 um under each
checkpoint macro: the macro grid takes the macro's own halo (2.16 um) when it is given a halo of 0, and pdngen
clears the core grid's stacks from it. With a halo of one site for the macro grid the estimate fell to 1.92% on
VDD and 1.95% on VSS, and the overflow was 138 in revision A and 40 in revision B. The sign-off limit is 2% per
rail with 2.5 mW a macro, less than half the Liberty figure, so this is an estimate only and the sign-off run
decides.

What is not checked yet
-----------------------

The router's DRC has not seen the hand-drawn straps, and the drop with the real bump sources is for sign-off.
