Layouts of release 1.3
======================

Release 1.3 takes two RTL fixes (``eco/fixes/rtl.patch``). Each recent-allocation record is retired once
``next_seq`` stands half the sequence-number space past its *Y*, and the core reset no longer clears the register
port's acknowledge flag. Both revisions are synthesized at 800 ps from the patched copy and laid out anew in the
1.25 GHz grade's flow. This record gives the cost of the fixes in synthesis, the routing trials that the new
netlist needed in revision B, and the figures of the final layouts.

Synthesis
---------

The retirement needs one comparison of ``next_seq`` with each of the 16 records' *Y* at every edge. Four forms of
the same function were synthesized with the released script at 800 ps in a scratch folder. A record that is retired
at the edge after the crossing is exact too, because every token whose update can be checked in the crossing cycle
was issued before the jump of ``next_seq`` that crossed the bound, so its distance to ``next_seq`` is larger than
the crossing's overshoot.

================================================  ===============  ==========================================
Form                                              Added cell area  Note
================================================  ===============  ==========================================
Retire at the next edge, difference of two words  +33.3 um2        kept; 16 comparators built small
Same, sign bit by a compare of the low bits       +88.1 um2
Record also masked in the cycle of the crossing   +71.6 um2        comparators built for speed on the drop path
Same, sign bit by a compare of the low bits       +53.5 um2
================================================  ===============  ==========================================

The areas are against release 1.2's netlist (the grade's, 14,986.0 um2 with the macros). The kept form gives a
netlist of 39,616 cells and 15,019.3 um2, 47.7 um2 of standard cells over release 1.0's against the grade's budget
of 75 um2 (``make grade-area``). Synthesis moves the area of this design by tens of square microns with any change
of the text, so the table ranks forms of this one change only.

Routing of revision B
---------------------

The first build with the new netlist and release 1.2's settings routed revision A without overflow, but revision B
kept 6 overflow markers before detailed routing (5 before the spreading rounds). Five sat in the south band at
x = 128.4 um, one M2 or M4 track over on each gcell row across the band's height, and one at the south-east corner
of table 10's high macro, the spot that release 1.2 met. The nets across the band's column are the read data of the
south tile row on their way west to the selection logic, and the update count logic around the token registers in
the band. Detailed routing left no violation, but the flow starts detailed routing only without overflow.

Each trial below ran revision B's route stage, or its whole flow where the band changed, and was judged at global
route. The markers are counted on the placed design, after the repair at global route and before detailed routing.
The same placement routed again after an undone spreading round gave 2 more or fewer markers than before the
round, so a difference of one or two markers says little.

==========  ==========  ====================  ================  ==============  ==========  ============
Trial       South band  M2 / M3 / M4 / M5     Other             Markers         Router      Utilization
                        held back                                               violations
==========  ==========  ====================  ================  ==============  ==========  ============
first       3.24 um     20 / 20 / 10 / 20%                      8 / 4 / 6       0           65.28%
t1          3.24 um     15 / 20 / 10 / 20%                      5 / 2 / 6       0           --
t2          3.24 um     15 / 15 / 5 / 15%                       3 / 4 / 3       0           --
t3          3.24 um     20 / 20 / 10 / 20%    placement for     8 / 4 / 6       --          --
                                              routability
t4          3.24 um     20 / 20 / 10 / 20%    the same, aimed   4 / 5 / 7       --          --
                                              at 0.9
t5          3.78 um     20 / 20 / 10 / 20%                      0 / 2 / 2       0           --
second      3.78 um     20 / 15 / 10 / 15%                      1 / 1 / 0       0           65.52%
t7          3.78 um     20 / 15 / 10 / 15%    no setup margin   1 / 1 / 1       130, 0      65.48%
t8          3.78 um     20 / 10 / 10 / 15%    no setup margin   0 / 1 / 0       0           65.51%
t9          3.24 um     15 / 10 / 5 / 15%     no setup margin   1 / 3 / 4       0           65.41%
t10         3.78 um     20 / 10 / 10 / 15%                      0 / 0 / 0       0           65.52%
final       3.51 um     20 / 10 / 10 / 15%                      0 / 0 / 0       0           65.34%
==========  ==========  ====================  ================  ==============  ==========  ============

Taking tracks from the detailed router's reserve alone (t1, t2) and placing for routability (t3, t4) left the band's
markers. A taller band removed them, because the band's horizontal tracks grow with its height. The corner of table
10 then kept one or two vertical markers on M3, which 10% of M3 held back, in place of 20%, removed. The router
left no violation with that reserve in any trial. With two more rows of band, revision B needed about 200 more
buffers than with the released band (t8 against t9), mostly in hold repair, and stood just over its utilization
band at 65.51% to 65.52%. One more row (3.51 um) removed the band's markers as well and left B at 65.34%. The
second build also took revision A to a 3.78 um band, where its tree came out longer (204.9 ps of mean insertion
and 27.7 ps of skew at SS, against 200 and 25 ps), so revision A keeps release 1.2's band and reserves. The
settings stand in ``grade/settings.mk`` and apply to revision B alone.

Final layouts
-------------

``make grade-final`` built both revisions in 4.5 minutes at 7 threads each, side by side, from the floorplan. The
flow's figures of the final layouts, in the functional mode:

==================================  ======================  ======================
Figure                              Revision A              Revision B
==================================  ======================  ======================
Overflow before detailed routing    2 placed, 0             0 placed, 0
Router violations                   0                       0
Setup at SS, hold at FF             +39.7 ps, +5.1 ps       +14.0 ps, +5.1 ps
``clk`` skew, SS / TT / FF          19.7 / 17.8 / 17.0 ps   23.5 / 19.3 / 19.2 ps
``clk`` mean insertion, SS          187.2 ps                195.8 ps
Utilization                         60.49%                  65.34%
SLVT share                          24.81%                  11.12%
Hold cells on macro inputs          0                       0
==================================  ======================  ======================

Revision A's utilization stands 0.01 points under its band's top. Its SLVT share rose from 9.50% to 24.81%, still
under the 28% limit, as the repair at global route changed the threshold voltage of 4,563 cells. The worst setup ends
at SS are the statistics counters' carry chains in revision A (+39.7 ps) and the table reads through the way match
in revision B (+14.0 ps, ``g_table[2]``'s low macro into its victim way). No end of the new comparators is among
the ten worst.

Sign-off
--------

Sign-off of these layouts, all checks but the function group, at 1.25 GHz (``signoff run --only`` with ``-j 7``,
both revisions side by side, 11 to 12 minutes and 6.3 to 7.0 GB each): setup +43.3 ps (A) and +25.8 ps (B), hold
+3.9 and +4.5 ps, static drop 1.26% and 1.34% of the worse rail, and 260.1 and 259.5 mW on the workload. Every
check passed. The goals check failed only because the bench's throughput figure comes from the bench, which those
runs left out. The whole sign-off of all four configurations is in the run record Release 1.3.
