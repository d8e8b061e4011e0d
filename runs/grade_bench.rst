Testbench of the 1.25 GHz grade
===============================

The grade runs release 1.1's testbench at 800 ps. Its random runs end by asserting nine goals, each a count
that the reference model keeps of an event that the run must have reached. The last goal, edges with events
dropped by the freeze, was reached only by chance. This record gives the cause, the patch ``eco/grade/tb.patch``
that aims the freeze, and the runs that judged it.

Cause
-----

The random test runs twelve phases of 1,500 core cycles. Phases 1, 2, 5, 6, 9 and 10 are crowded: they run quiet
blocks alone, and each starts with a CTRL write of 0x1F01, which clears the freeze bit. Phases 1, 5 and 9 also
start with a core reset, which clears it too. In the open phases, release 1.1's patch sets the freeze bit in one
random CTRL write in eight. Whether the counters are frozen while traffic runs depends on where those writes
land, which moves with every draw of ``$urandom``, with the ratio of ``clk`` to ``reg_clk``, and with any reseed.

Note that ``REG_CTRL`` is address 0, which the word-aligned address draw picks one time in eight whatever
``reg_ctrl_percent`` is. About 4% of random commands are therefore CTRL writes even in the crowded phases, and
seven in eight of them clear the freeze bit.

At 800 ps the random run of seed 2 sees no edge at which the freeze drops an event. Every compare of the run
passes. From the release run at commit 178ca73, ``build/flow/signoff/a_1250``::

    reads of a row written at the same edge  1902
    BENCH FAIL test random seed 2: the run never reached edges with events dropped by the freeze

The same run at 851 ps reaches 1,226 such edges. At gate level, where sign-off reseeds the simulator for each
start, the run of seed 2 reached one such edge from starts ``seed1`` and all ones and none from ``seed2`` and
``seed3``, on the synthesized and on the final netlists of both revisions.

Patch
-----

``eco/grade/tb.patch`` changes ``tb/wadena_bpu_tb.sv`` of the grade's copy alone, after release 1.1's
``eco/freeze/tb.patch``. ``GRADE_PATCHES`` in ``grade/settings.mk`` applies it after ``eco/grade/design.patch``.
It touches no RTL and no ``design.json``, so the grade's synthesis inputs do not change: after ``make
grade-sources`` the copy's RTL files and ``design.json`` have the MD5 sums that they had before.

- Phase 3 of every random run, an open phase, holds a freeze window. The window opens 300 cycles into the phase,
  1,800 cycles after the CTRL write that starts the crowded phase 2, and phase 4 lies between its end and the core
  reset that starts phase 5. It sets the freeze bit, runs the phase's random traffic for 600 cycles, and clears
  the bit. The phase keeps its length of 1,500 cycles.
- Each of the window's two CTRL writes waits until no register command is in flight or queued, and then
  writes the model's current throttle level, base-only bit and allocation enable with the freeze bit set or clear.
  The throttle level therefore stays as it was, so the goal on allocations skipped under throttle is not moved
  by a fixed word.
- While the window is open, every random CTRL write keeps the freeze bit set. The random command still draws
  its one-in-eight freeze bit, so the window adds no draw to the stream. Outside the window the one-in-eight rule
  stands as it was.
- The window fails the run (``check``, which prints ``BENCH FAIL`` and raises ``$error``) if its first write left
  the bit clear, if the bit is clear at the end of the 600 cycles, if the model's frozen-edge count did not rise
  in that time, or if its last write left the bit set. It prints the edges that it froze.

No compare, assertion, goal, run, seed or plusarg is removed or changed. The two added register writes, and the
wait before each, move every later draw of the register host and the traffic, so every goal can move. All
nine are judged below.

Runs
----

Every run below ran on commit ad7cfb6 with two uncommitted changes: ``eco/grade/tb.patch`` and the added
``GRADE_PATCHES`` entry. ``make grade-sources`` wrote the grade's copy with the patch before the runs. Other
uncommitted changes in the working tree at the time, to the Makefile and to the grade's clock tree settings, feed
neither the bench, its copy, nor the netlists and layouts that these runs read.

The sign-off runs were::

    signoff run signoff/wadena_bpu_a_1250.toml --only bench,gatesim,coverage,mutants -j 4 --out build/bench_trial/a_1250
    signoff run signoff/wadena_bpu_b_1250.toml --only bench,gatesim,coverage,mutants -j 4 --out build/bench_trial/b_1250

==============================  =======  ===========
Run                             Threads  Time
==============================  =======  ===========
Sign-off, revision A            4        9 min 2 s
Sign-off, revision B            4        8 min 52 s
Probe (section Probe)           8        24 min 50 s
==============================  =======  ===========

The two sign-off runs went side by side, and each took 1.7 GB of memory at most. The probe ran after them, alone,
and spent about 24 of its minutes building its six benches.

Sign-off's streams
------------------

Both runs end in ``SIGNOFF FAIL``, and every item that fails is a pending row under which nothing now fails.
Every bench run passes on the RTL, and every gate-level run from every start on the synthesized and the final
netlist. Report lines of revision B::

    FAIL  bench        15 of 16 items passed, 310 s
            fail pending/run/test=random,seed=2: nothing fails under the pending row
            wadena_bpu_b_1250:bench:run/test=random,seed=2: remove the row
    FAIL  coverage     3 of 4 items passed, 311 s
            fail pending/*: nothing fails under the pending row wadena_bpu_b_1250:coverage: remove the row
    FAIL  gatesim      22 of 23 items passed, 481 s
            fail pending/*/test=random,seed=2: nothing fails under the pending row
            wadena_bpu_b_1250:gatesim:*/test=random,seed=2: remove the row
    FAIL  mutants      2 of 3 items passed, 529 s
            fail pending/*: nothing fails under the pending row wadena_bpu_b_1250:mutants: remove the row

==========  ==============================  ==============================  ==============================
Check       Before (178ca73, release run)   Revision A, patched             Revision B, patched
==========  ==============================  ==============================  ==============================
bench       10 of 11 runs pass              11 of 11                        11 of 11
gatesim     20 of 22 items. Random seed 2   22 of 22 items (11 runs on 2    22 of 22 items, every start
            fails from ``seed2`` and        netlists), every start
            ``seed3`` on both netlists
coverage    error, random seed 2 fails      lines 482 of 482, branches 150  lines 482 of 482, branches 150
                                            of 150                          of 150
mutants     error, random seed 2 fails      29 of 30, 19 of 20              29 of 30, 19 of 20
==========  ==============================  ==============================  ==============================

Goals
~~~~~

The tables name the goals by these headings.

==================  ============================================================
Heading             Goal of the random test
==================  ============================================================
Same edge           redirects with a request at the same edge
Back to back        back-to-back redirects
Registers           restores from the history registers
Unwritten           restores of a checkpoint not yet written
Allocations         allocations
Drops               count writes dropped after a reallocation
Throttled           allocations skipped under throttle
Same row            reads of a row written at the same edge
Frozen              edges with events dropped by the freeze
==================  ============================================================

Counts of every stream of the grade at 800 ps, read from the runs' logs in ``build/bench_trial``. The RTL
streams are the bench run, the coverage run and the mutant check's run without a mutant. The netlist streams are
the synthesized netlist and the final netlists of both revisions, which gave equal counts for each seed and start.

====  ======================================  =========  ====  =========  =========  ===========  =====  =========  ========  ======
Seed  Streams                                 Same edge  Back  Registers  Unwritten  Allocations  Drops  Throttled  Same row  Frozen
                                                         to
                                                         back
====  ======================================  =========  ====  =========  =========  ===========  =====  =========  ========  ======
1     RTL; netlists from seed2, seed3         608        303   176        11         2,406        358    3,637      2,054     1,893
1     netlists from seed1                     608        303   176        11         2,406        358    3,637      2,054     1,894
1     netlists from all ones                  608        303   176        11         2,406        358    3,637      2,055     1,894
2     RTL; netlists from seed2, seed3         454        437   190        12         2,601        353    2,772      1,804     672
2     netlists from seed1                     454        437   190        12         2,601        353    2,772      1,804     673
2     netlists from all ones                  454        437   190        12         2,601        353    2,772      1,805     673
3     RTL; netlists from seed2, seed3         506        618   204        30         3,139        583    3,623      1,804     1,469
3     netlists from seed1                     506        618   204        30         3,139        583    3,623      1,804     1,470
3     netlists from all ones                  506        618   204        30         3,139        583    3,623      1,805     1,470
====  ======================================  =========  ====  =========  =========  ===========  =====  =========  ========  ======

The mutant check's repeat runs without a mutant start from all ones and gave the counts of that row. The window
alone froze 568, 558 and 563 of its 600 edges with events in seeds 1, 2 and 3, on every stream.

Before and after
~~~~~~~~~~~~~~~~

Sign-off's three random runs on the RTL. Release 1.1's bench at 851 ps is from the release 1.1 sign-off run
(``build/flow/signoff/a_freeze``), at 800 ps from the release run at 178ca73 (``build/flow/signoff/a_1250``), the
grade's bench at 800 ps from the runs above, and at 851 ps from the probe.

=============  ======  ====  =========  ====  =========  =========  ===========  =====  =========  ========  ======
Bench          Period  Seed  Same edge  Back  Registers  Unwritten  Allocations  Drops  Throttled  Same row  Frozen
                                        to
                                        back
=============  ======  ====  =========  ====  =========  =========  ===========  =====  =========  ========  ======
Release 1.1    851 ps  1     546        574   208        23         2,197        368    2,872      2,251     858
Release 1.1    851 ps  2     446        439   167        8          1,664        205    3,334      1,524     1,226
Release 1.1    851 ps  3     501        566   190        20         2,893        633    3,804      1,740     951
Release 1.1    800 ps  1     614        284   203        6          3,291        308    3,547      2,219     1,244
Release 1.1    800 ps  2     420        433   154        14         1,915        265    2,067      1,902     0 (fails)
Release 1.1    800 ps  3     546        591   201        25         3,409        568    3,257      2,358     3,327
Grade          800 ps  1     608        303   176        11         2,406        358    3,637      2,054     1,893
Grade          800 ps  2     454        437   190        12         2,601        353    2,772      1,804     672
Grade          800 ps  3     506        618   204        30         3,139        583    3,623      1,804     1,469
Grade          851 ps  1     593        631   201        24         2,412        494    3,341      2,145     2,220
Grade          851 ps  2     393        459   167        10         1,800        254    2,372      1,904     2,496
Grade          851 ps  3     531        406   170        18         2,759        597    3,549      2,073     2,146
=============  ======  ====  =========  ====  =========  =========  ===========  =====  =========  ========  ======

Every goal of the grade's bench is reached in every run at both periods. The other eight goals move with the
shifted draws, as they move between the two periods with release 1.1's bench. The least count of each over the
probe's runs is in section Probe.

Probe
-----

``scripts/bench_probe.py`` builds each bench with its own RTL, model and macro models in Verilator, the simulator
that sign-off runs the bench in, and runs the random test over many seeds and periods. A wrapper module prints the
model's count for each of the nine goals when the run ends, so a run that stops on one goal still gives the others.
The run was::

    python3 scripts/bench_probe.py --bench grade=build/grade/src/design.json \
        release_1_1=build/freeze/src/design.json --periods 0.8 0.851 --seeds 1-50 \
        --starts zero random1 random2 random3 ones --require grade --broken --jobs 8 --out build/bench_probe

That is 50 seeds at each period from five start states of the simulator's variables: zeros, as sign-off's bench
runs start, and the three random starts and the all-ones start of sign-off's gate-level runs, applied to the RTL.
Each bench had 250 runs at each period. The counts are in ``build/bench_probe/goals.csv``, and the log in
``build/bench_probe/probe.log``. For seeds 1 to 3 from zeros, the probe's counts equal those of sign-off's bench
runs above for both benches at both periods, so it runs the same streams.

Least and median count of each goal over the 250 runs:

==============================  ===============  ===============  ===============  ===============
Goal                            Release 1.1,     Grade, 800 ps    Release 1.1,     Grade, 851 ps
                                800 ps                            851 ps
==============================  ===============  ===============  ===============  ===============
Same edge                       297 / 494        314 / 493        362 / 492        329 / 455
Back to back                    213 / 515        204 / 508        313 / 524        220 / 507
Registers                       146 / 201        147 / 195        141 / 202        147 / 187
Unwritten                       5 / 23           5 / 20           8 / 20           9 / 20
Allocations                     1,792 / 2,343    1,850 / 2,523    1,664 / 2,580    1,800 / 2,422
Drops                           203 / 356        214 / 382        178 / 391        171 / 391
Throttled                       1,998 / 3,088    2,159 / 3,038    1,899 / 3,027    1,661 / 2,862
Same row                        1,453 / 2,063    1,594 / 1,980    1,455 / 1,977    1,479 / 2,012
Frozen                          0 / 1,029        547 / 1,335      0 / 735          504 / 1,466
Runs that fail                  48               0                40               0
==============================  ===============  ===============  ===============  ===============

Release 1.1's bench misses the freeze goal at 800 ps on seeds 2, 9, 12, 14, 16, 18, 23, 27, 28, 36, 37 and 42,
and at 851 ps on seeds 4, 15, 17, 18, 19, 20, 22, 28, 40 and 47, from zeros and from every random start. Its
sign-off seeds 1 to 3 pass at 851 ps only because none of them is among these. From the all-ones start the same
seeds pass with exactly one frozen edge. That edge comes from the start state and not from traffic. The model's
reset register, freeze bit and event flags all start at one, so its first edge, before the reset reaches it,
counts a frozen edge. Before the patch, sign-off's gate-level runs of seed 2 reached exactly one such edge from
starts ``seed1`` and all ones, and none from the other two. The grade's window does not rest on
it, because the window checks that the count rose while it was open.

No goal of the grade's bench missed in any run, so no other goal needed aimed stimulus. The least count of the
rarest goal, restores of a checkpoint not yet written, is 5 at 800 ps and 9 at 851 ps, against 5 and 8 with
release 1.1's bench.

Broken windows
~~~~~~~~~~~~~~

With ``--broken`` the probe also builds four copies of the grade's bench, each with the window broken in one
way, and runs seed 1 at 800 ps. Each must fail with the message of the window check that it defeats, and each
did::

    probe: window_sets_nothing fails as it must: BENCH FAIL test random seed 1: the freeze window's write left
        the freeze bit clear
    probe: window_cleared_inside fails as it must: BENCH FAIL test random seed 1: a CTRL write cleared the
        freeze bit inside the freeze window
    probe: window_without_traffic fails as it must: BENCH FAIL test random seed 1: the freeze window dropped no
        event
    probe: window_clears_nothing fails as it must: BENCH FAIL test random seed 1: the freeze window's last write
        left the freeze bit set

The first writes the window's set word without the freeze bit, the second queues a CTRL write of 0x1001 inside the
window, the third stops traffic 50 cycles before the window's count is taken, and the fourth writes the clear
word with the freeze bit set.

The probe's own verdict was seen failing too. Asked to require every run of release 1.1's bench at 800 ps, seeds 1
to 3, it ended with ``probe: FAIL`` and exit status 1 on seed 2 (``build/bench_probe/require_check.log``)::

    python3 scripts/bench_probe.py --bench release_1_1=build/freeze/src/design.json --periods 0.8 --seeds 1-3 \
        --require release_1_1 --jobs 8 --out build/bench_probe/require_check

Mutants
-------

Sign-off drew the same 50 mutants for the grade's bench as for release 1.1's (``build/flow/signoff/a_freeze`` and
``b_freeze``): every mutant has the same number and the same change, apart from the copy's folder in the path. Each
of the 48 mutants that release 1.1's bench caught in either revision is caught by the grade's bench in the same
revision. Mutants 19 (the clear's write row in table 1) and 95 (``append`` stuck at 1 in the checkpoint write
flag) survive both benches, as in every run since release 1.0 (run record Mutants after the sign-off runs). The
run that catches a mutant first changed for 38 mutants in revision A and 15 in revision B, because the runs go
side by side and the first to fail is reported.

=============  ============================  ============================
Draw           Release 1.1's bench (851 ps)  Grade's bench (800 ps)
=============  ============================  ============================
All logic      29 of 30 (bar 85%)            29 of 30
Control logic  19 of 20 (bar 70%)            19 of 20
=============  ============================  ============================

What failed or was not run
--------------------------

- Both sign-off runs end in ``SIGNOFF FAIL`` on the eight rows of ``signoff/pending`` that listed the grade's
  bench, coverage, mutant and gate-level misses, because nothing fails under them now. The commit that adds the
  patch removes them, so these runs did not show the four checks passing with the rows gone.
- Only sign-off's bench, gate-level, coverage and mutant checks ran. No other check and no release run ran with
  the patch.
- The probe runs the RTL alone. Its starts ``random1`` to ``random3`` and ``ones`` give the simulator's variables
  the start states that sign-off's gate-level runs give, but in the RTL, not in a netlist. The netlist streams
  were judged only at seeds 1 to 3, by sign-off.
- Release 1.1's bench is locked and keeps its weakness: at 800 ps its random run of seed 2 misses the freeze goal.
