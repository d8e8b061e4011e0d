Clock tree of the 1.25 GHz grade
================================

The grade keeps the released tree method: the tree builder makes the register tree, and the tree stage then hangs
each of the 50 macro clock pins up the tree with its lead at the fast corner. Three settings of the register tree
were built through to the final layout, all from the same placements, in ``build/grade`` and in scratch folders
beside it. The figures come from ``scripts/clock_report.tcl`` on the extracted final layouts (``reports/clock_*.txt``),
and from the tree builder's own report at the tree stage, which rests on placement estimates.

Runs
----

====================================  ===================  ===================  ===================
Tree settings                         Released: 25 ps      10 ps bound, every   10 ps bound, BUFx8,
                                      bound, BUFx4 to      size (revision A)    BUFx12f, BUFx16f
                                      BUFx16f (kept)
====================================  ===================  ===================  ===================
Builder's skew, latency (A)           19.3 ps, 179 - 198   9.9 ps, 202 - 212    12.8 ps, 182 - 195
Builder's skew, latency (B)           --                   --                   10.3 ps, 195 - 205
Final skew at SS (A / B)              30.6 / 27.2 ps       24.9 ps              26.9 / 23.3 ps
Final skew at TT, FF (A)              25.1, 24.1 ps        20.8, 19.3 ps        22.2, 21.0 ps
Final skew at TT, FF (B)              --                   --                   19.9, 18.8 ps
Mean insertion, SS / TT / FF (A)      190.4 / 144.0 /      204.3 / 154.0 /      190.0 / 143.5 /
                                      119.8 ps             127.6 ps             119.5 ps
Mean insertion, SS / TT / FF (B)      187.5 / -- / -- ps   --                   196.7 / 149.5 /
                                                                                125.1 ps
Setup at SS, flow's timing (A / B)    +28.2 / +30.0 ps     +37.7 ps             +15.5 / +31.0 ps
Hold at FF, flow's timing (A / B)     +5.1 / +5.4 ps       +4.0 ps              +5.3 / +5.2 ps
Hold cells, on macro inputs (A)       731, 0               632, 0               695, 0
Utilization, final (A / B)            60.31 / 65.33%       --                   60.01 / 65.55%
====================================  ===================  ===================  ===================

The targets are 25 ps of skew at every corner and a mean insertion under 200 ps at SS, 150 ps at TT and 125 ps at
FF (specification, section Clock tree). A dash marks a figure that was not read before the layout was rebuilt.

What the trees show
-------------------

With the released settings the builder stops at 19.3 ps under its 25 ps bound, and the macro leaves and the repairs
after it add about 11 ps by the final layout. The latest registers stand behind the update input's gate and the
history word gates, two buffer levels below the gate, and the earliest on top-level leaves of ungated registers.

Bounded at 10 ps, the builder meets the bound by padding the early branches with small buffers. The skew then meets
its target at every corner, but every register arrives about 14 ps later, and the mean insertion misses its target
at all three corners.

Without ``BUFx4`` and ``BUFx6f`` the builder cannot pad, and it reaches 12.8 ps (A) and 10.3 ps (B) with the
released insertion. The final skew of revision A is 26.9 ps at SS. Its latest leaf, a ``BUFx8`` behind table 4's
match gate that clocks ``match_tag``, takes 47 ps, and the earliest registers are the reset synchronizer's and the
request valid flags on a top-level leaf at 175.9 ps. At the tree stage the spread was 23.0 ps, and the extracted
wires brought the earliest registers 4.4 ps earlier. Revision B meets the skew at every corner, but its mean
insertion at FF is 125.1 ps, 0.1 ps over its target, and its larger clock buffers put its final layout at 65.55%
utilization, over the band's 65.5%.

The grade therefore keeps the released tree settings. They meet the insertion and utilization targets in both
revisions and keep the most setup margin, and the skew misses of both revisions stand in ``signoff/pending`` with
their figures.

A fourth run with a 5 ps bound and the same buffers gave the same tree as the 10 ps bound at the tree builder's
report, and was stopped. The tree builder's own tree repair was tried once on revision A's tree stage: it judged
the tree 65.3 ps skewed over every clock pin, the macro pins with their designed lead among them, and changed no
cell, so it was not used.

The macro leads stay as designed (finding 32 of the design review): 13.3 to 36.7 ps at FF in revision A and 11.2 to
38.2 ps in revision B, median 23.8 and 26.1 ps, and no hold cell stands on a macro input in any run.

A skew stage at the cause
-------------------------

The three trees above changed only the tree builder's settings. This attempt leaves the released tree as it is and
works on the registers that set the skew, in a stage of its own between the tree and routing
(``grade/clock_skew.tcl``, ``6_tree.odb`` to ``6_skew.odb``). Only a grade build runs it, and there the routing stage
reads ``6_skew.odb``. Its settings are ``GRADE_SKEW_*`` in ``grade/settings.mk`` with a settings stamp of their own,
so the stages and layouts of releases 1.0 and 1.1 do not change. The runs were made in ``build/skew/grade`` (runs 1
and 2) and ``build/skew/grade3`` (run 3), from copies of the grade's stages up to the tree.

Cause
~~~~~

On revision A's released final layout at SS, the earliest registers stand on top-level leaves without a clock gate
(``clkbuf_leaf_84_clk``, ``_98_`` and ``_71_``, which clock the clear sequencer's row counter, the history's dirty
flag and the update's record pointer) at 174.0 to 176.0 ps, and behind the tables' tag gates at 178 to 183 ps. The
latest are the 21 update input registers on ``clkbuf_leaf_4__08107_``, a ``BUFx4`` three levels below the update
input gate, at 203.2 to 204.5 ps, and the selection's registers behind the provider gate (481 registers below an
``ICGx4`` and three buffer levels) up to 202.5 ps.

The stage must judge the routed arrivals from the placement. On revision A's released tree, each register's arrival
at the final layout differed from the tree stage's estimate by -1.9 ps on average, with a standard deviation of
2.6 ps and a range of -10.3 to +5.0 ps. Most of it lies in the upper tree: the registers below ``clkbuf_2_1_0_clk``
(580) and ``clkbuf_2_0_0_clk`` (334) came out 6.6 and 5.6 ps earlier. With the kit's extraction rules read into the
estimate (``set_extraction_rules_file``), the difference was +1.1 ps on average, with a deviation of 1.7 ps and a
range of -4.0 to +6.8 ps. An estimate on global routes was worse (-15.6 ps, deviation 3.9 ps). The stage therefore
uses the extraction rules, and aims at a window of 15 ps rather than 25.

Stage
~~~~~

The stage measures every ``clk`` register at SS (clock gates and macros left out, as in the clock report) and sets the
window 8 ps below and 7 ps above the median. A leaf with registers after the window gets the sizes of its buffer and
of the buffer above it with the least area that bring its registers into the window. No register below the upper
buffer may then leave the window or its own range, and no buffer that drives a macro leaf's chain is resized, so the
macro leads stay as the tree stage set them. The registers of a leaf that arrive before the window move behind a
buffer of their own (``insert_buffer -load_pins``), placed among them, of the first size that brings them into the
window with their clock slew under 45 ps. Two passes are made, because moving registers off a net speeds up the ones
left on it. Hold is left to the routing stage's repair and the ECO, as before.

The stage's report at run 3 (``reports/6_skew.txt``, estimate with the extraction rules)::

    revision A
    window_ps 182.0 197.0
    before_ss min 171.3 mean 189.4 max 199.4 skew 28.2
    after_ss min 180.6 mean 189.7 max 199.4 skew 18.8
    delay_cells 21
    delay_cell_area_um2 2.493
    resized_cells 5
    resized_area_um2 0.510

    revision B
    window_ps 181.1 196.1
    before_ss min 177.7 mean 189.6 max 203.0 skew 25.4
    after_ss min 180.8 mean 189.5 max 198.9 skew 18.1
    delay_cells 3
    delay_cell_area_um2 0.496
    resized_cells 22
    resized_area_um2 2.027

In revision A the stage puts 147 registers behind 21 delay cells (``BUFx2`` to ``BUFx12f``), and resizes the update
input leaf to ``BUFx6f`` and the four leaves of table 10's write gate to ``BUFx12f``. In revision B it resizes 22 late
leaves and puts 37 registers behind 3 delay cells, 32 of them the statistics counter 5's. The provider gate's leaves
in revision A found no size that pulls them in without taking their siblings later, so they stay the latest.

Three runs were made, each through to the extracted final layout, both revisions one after the other. Run 1 took the
largest sizes for a late leaf, and in revision B that pulled single leaves up to 12 ps further than the window
needed, with 290 more hold cells than the released layout and 65.45% utilization. Run 2 took the smallest sizes that
fit and held the delayed registers' clock slew to 45 ps, since with 50 ps in the stage revision A's routed layout
reached 53.2 ps. In run 2, 20 early registers of revision B's counter 5 found no cell that kept them inside the window.
Run 3 adds ``BUFx12f`` and ``BUFx16f``, the cells with the least delay, to the delay cells and is the one kept. The
stage script was then changed twice in its comments and line breaks only, and both revisions were built again from
the tree stage at 7 threads each time. The final DEFs and every clock and timing report came out byte for byte equal
to run 3's, so the stage rebuilds exactly.

At the tree stage
~~~~~~~~~~~~~~~~~

``scripts/clock_report.tcl`` on the placed estimate, as for the tree stage (skew and mean insertion):

============  ========================  ========================  ========================  ========================
Corner        A, ``6_tree``             A, ``6_skew`` (run 3)     B, ``6_tree``             B, ``6_skew`` (run 3)
============  ========================  ========================  ========================  ========================
SS            28.3 ps, 192.4 ps         23.3 ps, 192.7 ps         24.8 ps, 193.2 ps         21.6 ps, 193.0 ps
TT            23.7 ps, 145.4 ps         19.2 ps, 145.7 ps         19.4 ps, 145.1 ps         19.4 ps, 145.0 ps
FF            22.2 ps, 121.1 ps         19.2 ps, 121.3 ps         20.7 ps, 119.8 ps         20.7 ps, 119.7 ps
============  ========================  ========================  ========================  ========================

This estimate puts the delayed registers behind a ``BUFx2`` latest in revision A (206.1 ps). The routed layout sides
with the extraction rules, and its latest registers are the provider gate's.

Final layouts
~~~~~~~~~~~~~

Registers by arrival at SS on the extracted final layouts (``clk``, 5,937 registers):

==================  ========  ==========  ==========  ==========  ==========  ==========  ========  ==============
Layout              < 175     175 to 180  180 to 185  185 to 190  190 to 195  195 to 200  >= 200    Range (ps)
==================  ========  ==========  ==========  ==========  ==========  ==========  ========  ==============
A, released tree    16        46          745         2,088       1,946       991         105       174.0 to 204.5
A, run 3            0         0           865         1,934       2,181       828         129       180.3 to 203.2
B, released tree    2         129         1,393       2,937       1,251       217         8         174.4 to 201.7
B, run 3            0         86          1,308       2,917       1,463       163         0         178.4 to 197.9
==================  ========  ==========  ==========  ==========  ==========  ==========  ========  ==============

From ``reports/clock_*.txt`` and ``reports/final_*.txt`` of the final layouts (flow's extraction and timing):

=====================================  ===================  ===================  ===================  ===================
Figure                                 A, released tree     A, run 3             B, released tree     B, run 3
=====================================  ===================  ===================  ===================  ===================
Skew at SS, TT, FF (ps)                30.6, 25.1, 24.1     22.9, 21.0, 21.4     27.2, 17.4, 16.9     19.5, 15.3, 15.7
Mean insertion, SS, TT, FF (ps)        190.4, 144.0, 119.8  190.5, 144.0, 119.8  187.5, 140.5, 115.8  187.6, 140.6, 116.0
Largest register clock slew at SS      46.6 ps              50.0 ps              45.3 ps              45.2 ps
Port registers, worst offset at SS     14.5 ps              8.2 ps               9.3 ps               8.7 ps
Macro lead at FF, least and median     17.5, 25.0 ps        22.7, 29.6 ps        15.1, 22.7 ps        14.3, 23.0 ps
Macro lead at SS, least and median     21.3, 37.9 ps        32.6, 45.2 ps        11.4, 30.5 ps        9.8, 30.0 ps
Setup, functional, SS                  +28.2 ps             +10.4 ps             +30.0 ps             +34.6 ps
Setup, shift, SS                       +117.8 ps            +107.7 ps            +190.0 ps            +186.2 ps
Hold, both modes, FF                   +5.1 ps              +5.1 ps              +5.4 ps              +5.2 ps
Hold cells                             2,229                1,851                1,359                1,545
Hold cells on macro inputs             0                    0                    0                    0
Utilization on the notched outline     60.31%               60.28%               65.33%               65.43%
=====================================  ===================  ===================  ===================  ===================

The earlier runs, for comparison:

=========  ==========================  ===================  ============  ==========
Run        Skew at SS, TT, FF          Setup, functional,   Utilization   Hold cells
                                       SS
=========  ==========================  ===================  ============  ==========
1, A       23.9, 22.4, 23.1 ps         +44.6 ps             60.25%        1,898
1, B       23.5, 18.7, 18.0 ps         +24.6 ps             65.45%        1,649
2, A       23.8, 22.1, 22.9 ps         +14.3 ps             60.27%        1,965
2, B       24.5, 17.9, 18.0 ps         +29.6 ps             65.46%        1,635
3, A       22.9, 21.0, 21.4 ps         +10.4 ps             60.28%        1,851
3, B       19.5, 15.3, 15.7 ps         +34.6 ps             65.43%        1,545
=========  ==========================  ===================  ============  ==========

``scripts/check_clock.py`` passes on both run 3 layouts without a listed skew row, and ``scripts/check_macro_hold.py``
finds no hold cell on a macro input. The make database of a release build (``make -p`` for ``final`` and
``freeze``) has the same rules with the stage as without it, so releases 1.0 and 1.1 build as before.

Sign-off
~~~~~~~~

The grade build of commit c4e6227 rebuilt both revisions from the tree stage with the stage in place, and gave final
DEFs and clock and timing reports equal byte for byte to run 3's. ``signoff run --record`` on both grade
configurations of that build gave SIGNOFF PASS, 30 checks each:

=====================================  ===================  ===================  ===================  ===================
Sign-off figure                        A, released tree     A, with the stage    B, released tree     B, with the stage
=====================================  ===================  ===================  ===================  ===================
Setup, worst corner and mode           +35.9 ps             +19.5 ps             +34.3 ps             +33.9 ps
Hold, worst corner and mode            +5.1 ps              +3.9 ps              +5.2 ps              +4.6 ps
Clock skew (sign-off's clock check)    --                   22.9 ps              --                   19.2 ps
=====================================  ===================  ===================  ===================  ===================

Sign-off's setup in revision A fell by 16.4 ps, on the history tap pointer paths named below, and its hold by 1.2 ps.

Verdict
~~~~~~~

The stage is kept. Both revisions meet 25 ps of skew and their insertion targets at every corner, with the clock
slew, utilization band, setup and hold at sign-off, port register offsets and macro hold holding.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The stage does not look at setup. Revision A's six redirect ID registers behind the redirect gate were delayed by
  about 24 ps, and the history tap pointers that they launch into stand at +10.4 ps at SS in run 3 (+32.6 ps with the
  released tree). In run 1, with the same delay on those registers, the least of these paths had +51.3 ps, so the
  routing stage's repair also moves this slack by tens of ps from run to run.
- Revision A's latest registers are still the provider gate's (203.2 ps). Resizing the gate or the ``BUFx16f`` below
  it was not tried.
- Revision B stands at 65.43% utilization, 17 um2 under the band's top. It has 186 more hold cells than the released
  layout, most likely because its 22 resized leaves launch earlier, which was not traced path by path. Its least
  macro lead at SS fell from 11.4 to 9.8 ps, and at FF from 15.1 to 14.3 ps, with no hold cell on a macro input.
- The runs above started from copies of the grade's stages up to the tree, and the timing at TT was not reported.
