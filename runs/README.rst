Runs
====

This table lists the layout runs of Wadena-BPU. Each row is one revision of one run, with the figures of the
last stage that it reached. Timing is at the slow corner (SS, 0.63 V, 100 C) in the functional mode, on placement
wires with ideal clocks, until the clock tree exists. Hold before the tree is shown only for completeness, because
the tree and its repair are still to come. Overflow is the count of global routing's overflow markers
on the placed design, and the DRC count is the router's. Area is the placed cell and macro area. The tree rows
give hold after hold repair; their setup after it was not reported. Routed rows give setup at SS and the worse
hold of SS and FF, both on extracted wires in the functional mode, the overflow of the routing stage's own global
route, and the area without fill.

Runs marked *stub* used a stub netlist with an assumed standard-cell area, so their timing says nothing about
the design. The *trial RTL netlist* was a scratch synthesis of the RTL before the project's synthesis ran, and the
*synthesized netlist* is that of ``make synth``. The records beside this file describe the runs that decided
something, the tree and routing trials among them.

======================  ===  ===============  ========  ========  ========  ========  =====  ========  ========================
Run                     Rev  Stage            WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area      Record
                                                                  (ps)                       (um2)
======================  ===  ===============  ========  ========  ========  ========  =====  ========  ========================
stub, 6 tables          A    placed           173.1     0.0       -6.5      --        --     9,474     stub_table_counts.rst
stub, 6 tables          B    placed           195.2     0.0       -7.4      --        --     9,451     stub_table_counts.rst
stub, 11 tables         A    placed           149.5     0.0       -7.2      --        --     13,371    stub_table_counts.rst
stub, 11 tables         B    placed           162.5     0.0       -8.0      --        --     13,343    stub_table_counts.rst
stub, 12 tables         A    placed           160.2     0.0       -7.8      --        --     14,152    stub_table_counts.rst
stub, 12 tables         B    placed           181.1     0.0       -7.4      --        --     14,121    stub_table_counts.rst
trial RTL netlist       A    placed           39.4      0.0       -10.3     138       --     16,329    trial_netlist.rst
trial RTL netlist       B    placed           38.9      0.0       -9.6      40        --     16,293    trial_netlist.rst
synthesized netlist     A    placed           50.0      0.0       -9.7      144       --     16,199    netlist_placement.rst
synthesized netlist     B    placed           42.9      0.0       -10.0     62        --     16,198    netlist_placement.rst
synthesized netlist     A    tree (trial)     --        --        0.2       --        --     --        clock_tree_trial.rst
synthesized netlist     B    tree (trial)     --        --        0.1       --        --     --        clock_tree_trial.rst
trial RTL netlist       B    routed (trial)   --        --        --        --        726    --        routing_trial.rst
synthesized netlist     A    routed           +34.3     0.0       +0.6      310       24     --        route_signoff.rst
synthesized netlist     A    signed off (1)   +21.4     0.0       -9.7      90        18     --        route_signoff.rst
synthesized netlist     A    final            +35.0     0.0       -1.7      13        0      16,652    route_signoff.rst
synthesized netlist     A    final (fixes)    +37.2     0.0       +5.4      5         0      16,596    route_signoff.rst
CI run, 2a70874         A    routed           +37.2     0.0       -9.0      5         0      --        route_signoff.rst
CI run, 2a70874         B    routed           +21.6     0.0       -4.9      15        0      --        route_signoff.rst
commit 35d0fc0          A    final            +20.6     0.0       +3.1      16        0      16,314    signoff_a_run3.rst
commit 35d0fc0          B    final            +20.1     0.0       +3.1      27        0      16,209    signoff_b_run1.rst
commit 35d0fc0          A    signed off (3)   +25.4     0.0       +2.0      16        0      16,314    signoff_a_run3.rst
commit 35d0fc0          B    signed off (1)   +28.2     0.0       +0.1      27        0      16,209    signoff_b_run1.rst
commit fe69e0a          A    final            +20.6     0.0       +5.1      20        0      16,353    signoff_fe69e0a.rst
commit fe69e0a          B    final            +25.8     0.0       +5.4      26        0      16,316    signoff_fe69e0a.rst
commit fe69e0a          A    signed off (4)   +31.3     0.0       +4.8      20        0      16,353    signoff_fe69e0a.rst
commit fe69e0a          B    signed off (2)   +34.3     0.0       +4.0      26        0      16,316    signoff_fe69e0a.rst
commit 120c7b6          A    signed off (5)   +31.3     0.0       +4.8      20        0      16,353    signoff_fe69e0a.rst
commit 120c7b6          B    signed off (3)   +34.3     0.0       +4.0      26        0      16,316    signoff_fe69e0a.rst
outline f1, 3 threads   A    final            +22.9     0.0       +5.1      15        0      16,674    outline_arrangements.rst
outline f1, 3 threads   B    final            +21.0     0.0       +5.3      33        0      16,617    outline_arrangements.rst
outline f6, 3 threads   A    routed           --        --        --        5         0      --        outline_arrangements.rst
outline f6, 3 threads   B    routed           --        --        --        19        123    --        outline_arrangements.rst
commit e0650bc          A    final            +38.4     0.0       +3.7      11        0      16,459    signoff_e0650bc.rst
commit e0650bc          B    final            +26.8     0.0       +5.1      9         0      16,503    signoff_e0650bc.rst
commit e0650bc          A    signed off (6)   +42.2     0.0       +3.6      11        0      16,459    signoff_e0650bc.rst
commit e0650bc          B    signed off (4)   +31.3     0.0       +4.5      9         0      16,503    signoff_e0650bc.rst
grid variant v1, 3 thr  A    final            +11.9     0.0       +6.1      1         0      --        route_overflow.rst
grid variant v1, 3 thr  B    final            +26.4     0.0       +5.3      0         0      --        route_overflow.rst
grid variant v3, 3 thr  A    final            +40.7     0.0       +4.2      0         0      --        route_overflow.rst
grid variant v3, 3 thr  B    final            +25.2     0.0       +5.3      0         0      --        route_overflow.rst
grid variant v4, 3 thr  A    final            +35.7     0.0       +5.0      0         0      --        route_overflow.rst
grid variant v4, 3 thr  B    final            +33.1     0.0       +5.2      0         0      --        route_overflow.rst
grid variant w1         A    final            +28.9     0.0       +5.0      0         0      --        route_overflow.rst
grid variant w1         B    final            +19.9     0.0       +6.3      0         0      --        route_overflow.rst
grid variant w2         A    final            +27.4     0.0       +5.4      0         0      --        route_overflow.rst
grid variant w2         B    final            +31.1     0.0       +5.1      0         0      --        route_overflow.rst
commit 6b7bcee          A    final            +31.6     0.0       +5.3      0         0      16,475    route_overflow.rst
commit 6b7bcee          B    final            +26.5     0.0       +5.0      0         0      16,461    route_overflow.rst
commit e955b01          A    signed off (7)   +36.1     0.0       +3.1      0         0      16,475    release_1_0.rst
commit e955b01          B    signed off (5)   +34.6     0.0       +4.9      0         0      16,461    release_1_0.rst
ECO 1.1, whole cones    A    final (trial)    -99.4     -99.4     +5.3      --        0      --        release_1_1.rst
ECO 1.1, whole cones    B    final (trial)    -65.4     -65.4     +5.0      --        0      --        release_1_1.rst
ECO 1.1, LVT gates      A    final (trial)    +26.3     0.0       +5.3      --        0      --        release_1_1.rst
ECO 1.1, LVT gates      B    final (trial)    +26.5     0.0       +5.0      --        0      --        release_1_1.rst
commit 55fcc23, ECO     A    final            +31.6     0.0       +5.3      --        0      16,476    release_1_1.rst
commit 55fcc23, ECO     B    final            +26.5     0.0       +5.0      --        0      16,462    release_1_1.rst
commit 2cf9ddd, ECO     A    signed off (1)   +36.1     0.0       +3.0      --        0      16,476    release_1_1.rst
commit 2cf9ddd, ECO     B    failed a goal    +34.6     0.0       +4.9      --        0      16,462    release_1_1.rst
release clone, ECO      A    signed off (2)   +36.1     0.0       +3.0      --        0      16,476    release_1_1.rst
release clone, ECO      B    signed off (2)   +34.6     0.0       +4.9      --        0      16,462    release_1_1.rst
1.1 layouts at 800 ps   A    final (timed)    -19.4     -290.1    --        --        0      --        grade_trial.rst
1.1 layouts at 800 ps   B    final (timed)    -24.5     -229.4    --        --        0      --        grade_trial.rst
grade trial, 800 ps     A    placed           -30.6     -164.3    +16.2     --        --     16,262    grade_trial.rst
grade trial, 800 ps     B    placed           -0.6      -0.6      +16.4     --        --     16,303    grade_trial.rst
grade trial, 800 ps     A    routed           +28.2     0.0       +0.2      0         0      --        grade_trial.rst
grade trial, 800 ps     B    routed           +29.7     0.0       -3.7      1         0      --        grade_trial.rst
grade, M3 at 15%        A    final            +21.0     0.0       +5.3      0         0      --        grade_trial.rst
grade, M3 at 15%        B    final            +33.8     0.0       +5.2      1         0      --        grade_trial.rst
grade, tree 10 ps       A    final            +37.7     0.0       +4.0      0         0      --        grade_clock_tree.rst
grade, tree 10 ps x8+   A    final            +15.5     0.0       +5.3      0         0      16,505    grade_clock_tree.rst
grade, tree 10 ps x8+   B    final            +31.0     0.0       +5.2      0         0      16,549    grade_clock_tree.rst
commit 1bd23f4, grade   A    final            +28.2     0.0       +5.1      0         0      16,587    grade_closure.rst
commit 1bd23f4, grade   B    final            +30.0     0.0       +5.4      0         0      16,495    grade_closure.rst
commit 1bd23f4, grade   A    signed off       +35.9     0.0       +5.1      0         0      16,587    grade_closure.rst
commit 1bd23f4, grade   B    signed off       +34.3     0.0       +5.2      0         0      16,495    grade_closure.rst
release run, grade      A    release, open    +35.9     0.0       +5.1      0         0      16,587    release_1_2.rst
release run, grade      B    release, open    +34.3     0.0       +5.2      0         0      16,495    release_1_2.rst
grade, skew stage       A    final            +10.4     0.0       +5.1      0         0      16,578    grade_clock_tree.rst
grade, skew stage       B    final            +34.6     0.0       +5.2      0         0      16,520    grade_clock_tree.rst
commit c4e6227, grade   A    signed off       +19.5     0.0       +3.9      0         0      16,578    grade_clock_tree.rst
commit c4e6227, grade   B    signed off       +33.9     0.0       +4.6      0         0      16,520    grade_clock_tree.rst
release run, grade      A    released         +19.5     0.0       +3.9      0         0      16,578    release_1_2.rst
release run, grade      B    released         +33.9     0.0       +4.6      0         0      16,520    release_1_2.rst
1.3, first build        A    final            +39.7     0.0       +5.1      0         0      16,637    release_1_3_layouts.rst
1.3, first build        B    final            +9.4      0.0       +5.8      6         0      16,482    release_1_3_layouts.rst
1.3, band 3.78 um       A    final            +21.2     0.0       +5.5      0         0      16,574    release_1_3_layouts.rst
1.3, band 3.78 um       B    final            +28.3     0.0       +5.3      0         0      16,543    release_1_3_layouts.rst
commit 9112467, 1.3     A    final            +39.7     0.0       +5.1      0         0      16,637    release_1_3_layouts.rst
commit 9112467, 1.3     B    final            +14.0     0.0       +5.1      0         0      16,496    release_1_3_layouts.rst
commit 9112467, 1.3     A    signed off       +43.3     0.0       +3.9      0         0      16,637    release_1_3_layouts.rst
commit 9112467, 1.3     B    signed off       +25.8     0.0       +4.5      0         0      16,496    release_1_3_layouts.rst
9112467, 1.3 at 851 ps  A    signed off       +94.3     0.0       +3.9      0         0      16,637    release_1_3_layouts.rst
9112467, 1.3 at 851 ps  B    signed off       +76.8     0.0       +4.5      0         0      16,496    release_1_3_layouts.rst
release run, 1.3        A    released         +43.3     0.0       +3.9      0         0      16,637    release_1_3.rst
release run, 1.3        B    released         +25.8     0.0       +4.5      0         0      16,496    release_1_3.rst
======================  ===  ===============  ========  ========  ========  ========  =====  ========  ========================

The grade's rows, and release 1.3's, come from the 1.25 GHz grade at 800 ps unless they say 851 ps. The trials
of revision B's routing in release 1.3 are tabled in their record. Its area column gives the cells, taps and macros over which
utilization is counted. The rows timed at 800 ps on release 1.1's layouts were not built again.

The ECO rows of release 1.1 route only the nets that the ECO touches, so they have no overflow figure of their
own. The signed-off rows give sign-off's own figures: setup and hold at the worst corner and mode, on its own
extraction. The final rows give the flow's figures from its own extraction at SS and FF.

CI's duration from a clean clone, with an empty HOME and CI=true:

==================  ============  ==================================================================
Landing             Duration      Steps
==================  ============  ==================================================================
Release 1.0         49 minutes    23 passed, 0 failed
Release 1.1         71 minutes    37 passed, 0 failed
Commit 8434437      28 minutes    26 passed, 0 failed, 2 open (the grade's clock checks), beside a
                                  release run on the same machine
Commit 178ca73      18 minutes    26 passed, 0 failed, 2 open (the grade's clock checks), beside the
                                  own checks of a release run on the same machine
Release 1.2         18 minutes    29 passed, 0 failed, 0 open, at commit ec332e6, beside the own checks of
                                  its release run on the same machine
Commit 785cb05      22 minutes    32 passed, 0 failed, 1 open (the bench at other table counts), beside
                                  two sign-off runs on the same machine
Release 1.3         23 minutes    32 passed, 0 failed, 1 open, at commit 2ac57cc, beside its release run
                                  on the same machine
==================  ============  ==================================================================
