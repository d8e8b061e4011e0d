Closure of the 1.25 GHz grade
=============================

The grade's final layouts are those of commit 1bd23f4, built by ``make grade-final`` from the grade's netlist with
the released flow scripts, at 7 threads a revision, both revisions side by side (7 minutes for both from the tree
on). This record gives their timing by class, their ten worst setup ends at SS and five worst hold ends at FF in the
functional mode (``make grade-worst-paths``), and their sign-off figures. Every figure through a macro rests on the
macros' typical-only views and is an estimate.

Timing by class
---------------

The classes that failed on release 1.1's layouts at 800 ps (run record Trial of the 1.25 GHz grade) all close. The
least setup slack of each class in the flow's extracted timing at SS:

==============================================  ==============  ==============
Class                                           Revision A      Revision B
==============================================  ==============  ==============
Table reads through the way match               +28.2 ps        over +46.9
History tap pointers from the redirect ID       +32.6 ps        +46.5 ps
Statistics counters' carry chains               +35.8 ps        +30.0 ps
Update input into its clock gate (port path)    over +35.8      +31.2 ps
Selection (``u_select.chosen_*``)               over +35.8      over +46.9
==============================================  ==============  ==============

"Over" gives the tenth end's slack where no end of the class is among the ten worst.

Worst setup ends at SS, revision A::

    slack_ps  startpoint                                              endpoint                                   cells
    28.2  g_table[0].u_table.u_regfile_low.u_macro/rdata_out[3]    g_table[0].u_table.victim_way[2]$_DFF_P_/D    13
    31.7  g_table[0].u_table.u_regfile_low.u_macro/rdata_out[3]    g_table[0].u_table.victim_way[0]$_DFF_P_/D    13
    32.6  redirect_id[1]$_DFF_P_/QN                                u_history.g_table[3].tap_pointer[9]/D         20
    33.4  redirect_id[1]$_DFF_P_/QN                                u_history.g_table[8].tap_pointer[9]/D         17
    33.6  g_table[10].u_table.u_regfile_high.u_macro/rdata_out[0]  g_table[10].u_table.victim_way[0]$_DFF_P_/D   13
    34.7  g_table[6].u_table.u_regfile_low.u_macro/rdata_out[0]    g_table[6].u_table.victim_way[2]$_DFF_P_/D    10
    34.7  redirect_id[1]$_DFF_P_/QN                                u_history.g_table[8].tap_pointer[8]/D         17
    35.4  g_table[2].u_table.u_regfile_low.u_macro/rdata_out[21]   g_table[2].u_table.victim_way[0]$_DFF_P_/D    12
    35.4  g_table[9].u_table.u_regfile_high.u_macro/rdata_out[21]  g_table[9].u_table.victim_way[0]$_DFF_P_/D    12
    35.8  u_regs.g_counter[2].count[0]$_SDFF_PP0_/QN               u_regs.g_counter[2].count[31]$_SDFF_PP0_/D    20

Worst setup ends at SS, revision B::

    30.0  u_regs.g_counter[5].count[0]$_SDFF_PP0_/QN               u_regs.g_counter[5].count[30]$_SDFF_PP0_/D    19
    31.2  upd_valid                                                u_update.u_gate_input.u_icg/ENA                3
    32.7  u_regs.g_counter[4].count[0]$_SDFF_PP0_/QN               u_regs.g_counter[4].count[31]$_SDFF_PP0_/D    21
    38.0  u_regs.g_counter[5].count[0]$_SDFF_PP0_/QN               u_regs.g_counter[5].count[31]$_SDFF_PP0_/D    19
    40.7  u_regs.g_counter[0].count[0]$_SDFF_PP0_/QN               u_regs.g_counter[0].count[31]$_SDFF_PP0_/D    20
    41.6  u_regs.g_counter[1].count[1]$_SDFF_PP0_/QN               u_regs.g_counter[1].count[31]$_SDFF_PP0_/D    22
    44.8  u_regs.g_counter[5].count[0]$_SDFF_PP0_/QN               u_regs.g_counter[5].count[29]$_SDFF_PP0_/D    19
    46.5  redirect_id[5]$_DFF_P_/QN                                u_history.g_table[1].tap_pointer[9]/D         16
    46.6  u_regs.g_counter[4].count[0]$_SDFF_PP0_/QN               u_regs.g_counter[4].count[29]$_SDFF_PP0_/D    20
    46.9  redirect_id[5]$_DFF_P_/QN                                u_history.g_table[8].tap_pointer[9]/D         17

Worst hold ends at FF. Every one is a scan input fed straight from the previous flop of its chain, as at release
1.0, and no hold cell stands on a macro input (``make grade-check-macro-hold``)::

    revision A                                                     revision B
    5.1  ...g_table_write[9].entry_mask[1] -> u_select.held_tag[123]/SI   5.4  ...g_table_write[4].counts[12] -> ...[5].counts[10]/SI
    5.1  ...g_table_write[8].tag[11] -> u_select.held_victim[27]/SI       5.6  ...g_table_write[4].counts[2] -> ...[5].counts[26]/SI
    5.2  u_history.g_table[6].tag_b_fold[9] -> u_select.held_index[43]/SI 5.8  ...g_table_write[10].counts[28] -> ...[6].row[2]/SI
    5.5  ...g_table_write[8].slot[1] -> u_select.held_tag[98]/SI          6.3  ...g_table_write[8].counts[4] -> ...[9].tag[2]/SI
    5.9  ...g_table_write[9].entry_mask[2] -> u_select.held_tag[55]/SI    6.5  ...g_table_write[10].counts[26] -> ...[6].row[3]/SI

Final figures
-------------

===========================================  ========================  ========================
Figure                                       Revision A                Revision B
===========================================  ========================  ========================
Setup, functional, SS (flow / sign-off)      +28.2 / +35.9 ps          +30.0 / +34.3 ps
Hold, functional, FF (flow / sign-off)       +5.1 / +5.1 ps            +5.4 / +5.2 ps
Setup, shift, SS (flow / sign-off)           +117.8 / +132.8 ps        +190.0 / +197.6 ps
Overflow before detailed routing             0                         0
Router violations                            0                         0
Utilization on the notched outline           60.31%                    65.33%
SLVT share                                   13.73%                    21.29%
Placed cells, fill left out                  46,326                    45,575
Static drop, worse rail                      1.26%                     1.26%
Power on the workload at 1.25 GHz            259.3 mW                  259.3 mW
``clk`` skew at SS, TT, FF                   30.6, 25.1, 24.1 ps       27.2, 17.4, 16.9 ps
``clk`` mean insertion at SS, TT, FF         190.4, 144.0, 119.8 ps    187.5, 140.5, 115.8 ps
Tightest port group, margin                  update inputs, 59.5 ps    update inputs, 40.0 ps
===========================================  ========================  ========================

Sign-off
--------

``signoff run --record`` ran on both grade configurations at commit 1bd23f4 with the layouts above, side by side at
7 workers each. They took 27.5 (A) and 26.3 (B) minutes, and the machine's memory in use peaked at 33.3 GB of 48,
sampled every 20 s. Both ended OPEN: every check passed but the four that stand in ``signoff/pending`` because the
released bench's random run of seed 2 fails its own stimulus goal at 800 ps::

    OPEN  bench        14 of 15 items passed
    OPEN  gatesim      20 of 22 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF OPEN wadena_bpu_a_1250 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
        not applicable: frozen, antenna, levels, record

Sign-off's static drop is 1.26% on VDD and 1.19% on VSS in revision A, and 1.26% and 1.16% in revision B, with
2.66 mW for each macro and ideal supplies on the M9 straps. The power on the workload at 1.25 GHz is 259.3 mW in both
revisions, 240.7 mW of it in the macros, against 244.4 and 244.1 mW at 1.175 GHz.

What failed or was not checked
------------------------------

- The bench, coverage, mutant and gate-level checks of both grade configurations fail on the random run of seed 2,
  which reaches no edge at which the freeze drops an event at 800 ps. The sign-off's own build of the bench, run by
  hand on the grade's RTL with ``+period_ns=0.851`` in place of 0.8, reaches 1,226 such edges and ends with BENCH
  PASS, so the clock period alone moves the run off its goal. Every other bench run passes at 800 ps. On the
  synthesized and the final netlists the run fails from two of the four starts (random starts 2 and 3) and passes
  from the others, so its goal also depends on the power-up state. Coverage and the mutants did not run, since
  both need every bench run to pass.
- The ``clk`` skew misses its target (run record Clock tree of the 1.25 GHz grade).
- The equivalence check compares the outputs with ``scan_en`` at 0 and leaves the scan outputs out, as for releases
  1.0 and 1.1.
