Wadena-BPU design review
========================

The plan was reviewed against the requirements before design work started, by reviewers who had no part in it and
worked concrete cases through it. A second review of the plan followed with four more cases, and a third review
read the design as it stood after both revisions first passed sign-off. Later reviews read release 1.0, the plan of
release 1.1 and its ECO, release 1.1 itself, the plan of the 1.25 GHz grade, the grade's implementation and the
fixes of release 1.3. Each
fault below was shown with a failing case, and the plan was corrected for each. No requirement was eased. The last
column names the test or run that covers the fault, and its state in this revision of the project.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 28 26

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 1
     - high
     - A macro clocked later than its launching registers makes hold worse. At 50 ps of lateness each of about
       2,500 macro input nets needs about five hold buffers, and a 25 fF macro clock pin on a shared leaf gives
       about 105 ps of clock slew against the 60 ps limit.
     - The macros are clocked about 25 ps early at FF, and each macro has its own clock buffer. A first target of
       15 ps left the leads between -13 and 22 ps and 177 hold cells on macro inputs.
     - Post-tree hold at every macro input at FF, the hold cells in the tile channels and the clock slew at the
       macro pins, in the clock tree stage, the clock report and the project's macro hold check. In the final
       layouts of commit e0650bc no macro input misses hold after the tree, the macros lead their earliest feeding
       register by at least 16.1 ps (A) and 16.5 ps (B) at FF, the worst macro clock slew is 26.4 ps at SS, and
       neither revision has a hold cell on a macro input.
   * - 2
     - high
     - Revision B's die starting at x = 16.94 um shifts the M3, M5 and M7 tracks by 16, 4 and 20 nm, so about 700
       kept pins move or leave B's tracks.
     - The west strip was a whole multiple of 8.64 um, a multiple of the site and of every vertical pitch. The review
       of the first full pass replaced that grid with 0.576 um, which still keeps the vertical signal tracks.
     - The floorplan check compares every kept pin between the revisions and tests it against B's tracks, on the
       placed and on the routed layouts. Routing of B is part of CI, and its final layout has no router violation in
       sign-off's routing check.
   * - 3
     - high
     - A register behind a closed clock gate sees no edge during a synchronous reset and keeps its power-up value,
       so the folds or a control register stay corrupted after reset.
     - Every clock gate is enabled while its domain's synchronized reset is asserted. The reset's minimum length
       covers the synchronizer, the gate's latch and one edge.
     - The testbench's reset runs from a random start state, the four-state check that no control output is
       unknown after reset, and the testbench on the synthesized netlist from three random starts and from all
       ones, which passes. The same runs pass on the final netlists of both revisions in their sign-off runs.
   * - 4
     - high
     - North and south pins legal in revision A fall inside revision B's westmost tenth, so about 27 update pins
       break the rule in B or move and fail the pin comparison.
     - The keep-out is measured on revision B and applied to both revisions.
     - The floorplan check applies B's bounds to the pins of both revisions, on the placed layouts in CI and on the
       final layouts.
   * - 5
     - medium
     - Sizing revision A at 60% gives revision B 65.2%, above its 65%.
     - Corrected in the review of the first full pass: the outline is sized from the placed area so that revision A
       is at 60% and revision B at 65%, each within half a point.
     - The utilization on the notched outline in the floorplan check, with the band held on the final layouts.
   * - 6
     - medium
     - With a single allocation candidate above every provider in the block, a block whose slot 0 is held by the
       longest table can never allocate for a hard branch in another slot.
     - Up to four candidates, each above the provider of the weaker slot of a pair and in a table where that slot
       has no hit. The update uses the lowest candidate above the mispredicted slot's own provider.
     - Testbench case with one strong long-history slot and one hard slot in a block, against the reference model.
   * - 7
     - medium
     - A slot can hit two ways of one table, after an allocation into a table where the slot already hits or when a
       cleared all-zero row matches a block whose tag is zero. A one-hot select then gives counts that no way holds.
     - Counts of 0 and 0 mean empty and never hit. Candidates exclude tables where the slot hits. Where two ways hit
       anyway, the lower way wins, in the RTL and the model.
     - Testbench cases with a zero tag after the clear and with a forced duplicate, against the reference model.
   * - 8
     - medium
     - With a level acknowledge, a read that follows a write at once sees the write's still-high ``reg_ack``.
     - ``reg_ack`` is a one-cycle pulse with ``reg_rdata`` valid in that cycle, and the crossing behind the pins uses a
       four-phase handshake on level flags.
     - Back-to-back register reads and writes in the testbench at the shortest spacing the interface allows.
   * - 9
     - medium
     - An allocation gives a way to another block after an older prediction read it as its provider. The older
       token's count write then lands on the new entry.
     - The update unit records its last 16 allocations with the sequence number of the first request that can see
       each, and drops an older token's count write to that way. The interface states the distance covered.
     - Testbench case that reproduces the race, against the reference model.
   * - 10
     - medium
     - A core reset alone during a register read clears the read-data holding register while ``reg_clk`` samples it,
       and a port reset can tear a write that the core is capturing.
     - Both holding registers have no reset and load only under the handshake. The interface states the outcome of a
       transfer in flight at each reset.
     - Each reset alone in each cycle of a register transfer between the clocks, in the testbench.
   * - 11
     - medium
     - At 12 tagged tables there are 13 tiles and 28 macros against a floorplan of two rows of six.
     - The tile grid follows ``TAGGED_TABLES`` + 1, and the tap and length lists follow the parameter.
     - The floorplan at the chosen table count, and one floorplan each at 6 and at 12 tables.
   * - 12
     - medium
     - The checkpoint pair cannot face both pin edges east within the north band.
     - Superseded by case 3 of the second review. The pair stands side by side, mirrored, with both pin edges facing
       one vertical channel toward the history logic.
     - The floorplan check of macro orientation, and global routing around the pair (see the review of the first
       full pass).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 28 26

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 1
     - high
     - A redirect registered at its pin lowers ``req_ready`` one cycle too late, so the first request of the
       corrected path is accepted while the folds still hold wrong-path history.
     - ``rdr_valid`` clears the ``req_ready`` register at the redirect's own edge, through the one gate that a
       handshake may pass. A request accepted two edges after the redirect hashes with the restored state, which is
       loaded at that edge. A request at the redirect's own edge belongs to the old path and is not appended.
     - Testbench: a request offered in the cycle after a redirect, and a request at the redirect's edge.
   * - 2
     - high
     - With toggled request and acknowledge flags, a core reset alone after an odd number of accesses either
       acknowledges a write that the core never executes or replays an old command.
     - A four-phase handshake on level flags that are both 0 when idle. The port starts a request only when it sees
       the acknowledge low. Up to release 1.2 a core reset could still make the core execute an acknowledged command
       once more. Release 1.3 leaves the acknowledge flag out of the core reset (finding 53).
     - Testbench: a core reset alone after an odd and after an even number of accesses, in every phase of a
       transfer.
   * - 3
     - high
     - The checkpoint macros were to be turned by 90 degrees, which a FinFET process with one fin direction cannot
       make, and which the kit's abstracts would not show.
     - Every macro is placed in R0, MX, MY or R180 only. The checkpoint pair stands side by side, mirrored, with its
       pin edges facing a vertical channel that opens toward the history logic.
     - The floorplan script refuses other orientations, and the floorplan check tests every macro.
   * - 4
     - medium
     - After a redirect the sequence number moved back to the named ID, so the recent-allocation check took new
       requests for old ones and wrong-path tokens for new ones.
     - The ID stays in the low six bits, and each redirect advances the upper bits, so every sequence number is above
       every earlier one. The stated distance counts these jumps.
     - Testbench: the reallocation race across a redirect, against the reference model.

Review of the first full pass
-----------------------------

This review read the README, the specification's floorplan, power grid and clock sections, the constraints, the
sign-off configurations, the run records and the final layout picture of revision A, as they stood when both
revisions first passed sign-off. It corrected rows 2, 5 and 12 above and added four findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 2, 5
     - high
     - A strip on an 8.64 um grid is 8% of the base area only at a width of 235.656 um, and the macro stack fixes the
       height, so the cores were 54.73% (A) and 59.38% (B) full against 60% and 65%.
     - The strip is 8% of revision A's notched area to within 0.05%, on a 0.576 um grid, the least common multiple
       of the M3, M5 and M7 pitches. The outline is sized from the placed area, revision A at 60% and revision B at
       65%, each within half a point.
     - The floorplan check holds the strip, the aspect and the utilization band of both final layouts, and
       sign-off's die-area goals bound the bounding boxes (A at most 32,100 um2, B at most 29,850 um2). Run record
       Outline at the utilization targets.
   * - 12
     - high
     - The quarter turn that row 12 first asked for cannot be made in a FinFET process.
     - Only R0, MX, MY and R180. The checkpoint pair stands side by side, mirrored, facing one vertical channel.
     - The floorplan script refuses other orientations, the floorplan check tests every macro, and global routing
       around the pair (overflow markers within 10 um of the pair in ``make congestion``).
   * - 13
     - medium
     - The final layouts still had 20 (A) and 26 (B) global routing overflow markers, so detailed routing started on
       an overflowing route. At the denser outline this grows.
     - Detailed routing starts only from a global route with no overflow, which is fixed at its cause.
     - The routing stage's overflow before detailed routing, which ``make check-overflow`` holds to zero, in the
       run records. The rails now climb to M5 straps, and the grid meets M6 once every 4.32 um along each strap
       column; both revisions start detailed routing with no overflow (run record Overflow before detailed
       routing).
   * - 14
     - medium
     - The ``clk`` tree's mean insertion was about 312 ps at SS on a block about 230 um across, and skew at SS was
       48 to 82 ps against the specification's 25 ps.
     - The tree is planned: buffer choice, root, levels and the macros' early leaves, with insertion and skew
       measured per corner by the project's clock report.
     - The clock reports of both final layouts at SS, TT and FF, the specification's section Clock tree, and the
       run record Clock tree plan. The skew at SS, 34.9 ps (A) and 29.0 ps (B), still misses the target.
   * - 15
     - medium
     - Two mutants (a changed row order of table 1's clear, a checkpoint write flag held high) survive and were only
       argued equivalent.
     - A test that kills each mutant, or a proof of equivalence by the equivalence tool. An equivalence that is
       only argued stays open.
     - The run record Mutants after the sign-off runs. Unbounded proofs with the open tools hold both mutants equal
       from the first clear after a core reset on, for any power-up state (mutant 95 with ``scan_en`` at 0); the
       window before that clear is not proved, so both stay open.
   * - 16
     - low
     - The README's layout picture showed the routing over everything, so the tiles, channels and placement could
       not be seen.
     - Pictures of both revisions with macros, halos, cell density and the congestion map, and no wires.
     - ``make pictures`` (``scripts/picture.tcl``), and the pictures in the README.

Review of release 1.0
---------------------

This review read the released design: the README, the release record, the sign-off configurations, the
constraints, the run table, the list of worst ends and the pictures of both revisions. Rows 14 and 15 above stay
open, and one finding was added.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 17
     - low
     - The list of the ten worst setup and five worst hold ends came from the layouts of commit e0650bc, not from
       the released layouts of commit 6b7bcee, so it did not describe what was handed over.
     - The list is made for the released layouts and for every later release, with what limits each end.
     - ``make worst-paths`` and ``make freeze-worst-paths`` on the released and the ECO layouts, in the run record
       Worst ends of releases 1.0 and 1.1.

Review of the release 1.1 plan
------------------------------

One reviewer read the requirements, the plan of the counter freeze, the register RTL, the register and reset
sections of the specification, the ECO stage and the sign-off notes on frozen layouts, equivalence and ECOs. Three
faults stood and the plan was fixed for each. One was refuted by a run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 18
     - high
     - The planned logic had no reset gate for ``count_freeze``. Its data would be ``command_wdata[2]`` alone,
       and the command holding register has no reset, so after CTRL = 0x1005 and a core reset the bit came back as
       1 and every counter stayed frozen. The scan flop's inverted output also needs an inverter on the read path.
     - The cells to add come from the changed cones of the patched netlist, which hold the reset gate and the
       read path.
     - Equivalence of each ECO netlist with the patched RTL (``make freeze-equiv`` and sign-off's equiv), the
       patched bench on both ECO netlists from random and all-ones starts (sign-off's gatesim), and the bench's
       freeze run, which writes CTRL = 0x1005 and resets the core.
   * - 19
     - medium
     - The register spacing run writes all ones to CTRL and expected 0x1F03, where the patched RTL returns
       0x1F07. The random runs' CTRL writes set the freeze bit half the time, so counting would be tested less
       than in release 1.0.
     - The test patch expects 0x1F07 and sets the bit in one random CTRL write in eight.
     - The patched bench's eleven runs on the RTL and both ECO netlists, and coverage and mutants on the patched
       copy.
   * - 20
     - medium
     - The plan kept the placement but not the clock tree, so the new flop would match nothing under ``except``
       and the tree, which the ECO does change, would go unchecked.
     - The clock tree is kept too, with the new flop under ``except`` and its reason.
     - Sign-off's frozen check on both ECO configurations.
   * - 21
     - refuted
     - The ECO configurations were said to fail the lock check because no locked limits file carries their name.
     - None. A configuration under another name that includes its revision's locked limits passes the lock check.
     - Sign-off's lock check on both ECO configurations.

Review of the release 1.1 ECO
-----------------------------

One reviewer who had no part in the change read the patched RTL, model and testbench, the specification's register
section, the ECO scripts, their reports and the sign-off configurations, and worked the edge rule, the one-gate
patch, the scan stitch, the clock and the goals through them. The reviewer proved both ECO netlists equal to the
patched synthesized netlist at the seven changed pins and the new flop's input, over every input of their cones,
and ran the cone script with 42 other seeds.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 22
     - medium
     - The cone script chose the released nets that stand for the patched netlist's nets by their random words
       alone. In revision A the MISPREDICTS write decode was never true under seed 1, so its word equalled the core
       reset's and twelve nets matched it. The shipped run took the right one because it stood nearest. Seeds 2 to
       31 gave a wrong patch in 21 of 30 runs (revision A) and seeds 1 to 12 in 5 of 12 (revision B), for example a
       DROPS enable that never counts or a REDIRECTS write that is lost while frozen.
     - A released net stands for a net of the patched netlist only where their functions are proved equal, over
       every input of their cones where they have at most 20 inputs, else over random words of three densities.
       The word with the bit at 0 is taken from the released pin's own net, and the gate is used only where the
       word with the bit at 1 implies it.
     - The cone script gives the same patch under seeds 1, 2 and 6 in both revisions (run record Release 1.1),
       and equivalence of each ECO netlist with the patched RTL.
   * - 23
     - low
     - The hold goal allowed 5 ps below release 1.0's hold slack, which is -1.9 ps (A) and -0.1 ps (B), so it
       bounded nothing that the slack check does not.
     - The hold goal is at least 0, which is within 5 ps of release 1.0's figure in both revisions.
     - Sign-off's goals check on both ECO configurations.
   * - 24
     - low
     - The cells-added goal allowed twice a cone count of 117 (A) and 59 (B) cells, which the random matching set,
       where the ECO adds 11. An ECO that copied the whole cone would pass it.
     - The cone count is the patched netlist's cells that make the change: the new flop, the logic that it
       reaches and the gate at its input, 11 in each revision. The goal allows twice that.
     - Sign-off's goals check on both ECO configurations.
   * - 25
     - low
     - The ECO script said that the new flop joins the chain that holds the other CTRL flops, but no one chain
       holds them (``alloc_enable`` is on chain 7 in revision A, and part of ``throttle_level`` on chain 9 in
       revision B).
     - The new flop joins the chain of ``base_only``, chain 8 in both revisions, which grows from 396 to 397
       flops and now inverts. The script and the documents say so.
     - The scan shift of every chain of both ECO layouts (``make freeze-scan-shift``) and the committed scan chain
       descriptions.

Review of release 1.1
---------------------

Release 1.1 was read as released: the README, the release notes, the run records of the ECO and of the worst ends,
the ECO's make rules and scripts, both ECO configurations and this table. No flow was run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 26
     - medium
     - The release run of 1.1 started at one commit, was moved to a later one before its sign-off runs, and failed
       ``views-check``, which was corrected and run again alone. No single run at one commit passed every check.
     - A release run starts and ends at one commit with every own check in it. A failed check means a new run at
       the corrected commit.
     - The clean run of ``make signoff SIGNOFF_FLAGS=--release`` in the run record Release 1.2, with its commit and
       duration.
   * - 27
     - low
     - The ECO's goal on rerouted nets was raised after revision B missed it, so it bounded nothing.
     - A grade's own goals are set before its runs, and a miss is listed with its cause. The grade sets no goal of
       its own beyond the locked limits, and its misses stand in ``signoff/pending``.
     - Both grade configurations and ``signoff/pending``.
   * - 28
     - medium
     - CI took 71 minutes at release 1.1, and each new layout adds to it.
     - CI builds only the layouts under work, the grade's, with both revisions side by side. The released layouts,
       whose sources are locked, are rebuilt and compared with their digests by ``make signoff``, and the README
       says what CI leaves out.
     - CI's duration, in the run table.
   * - 29
     - low
     - After a clean start ``make freeze`` built release 1.0 again from the floorplan, for reasons that make called
       unknown.
     - The bare ``.SECONDARY`` target made every target not yet built an intermediate file, and with it any
       content stamp that make met first below one. Make then judged that stamp by its prerequisite ``FORCE``,
       which never exists, and remade every stage that names it. ``.NOTINTERMEDIATE`` replaces it. The ECO's
       settings stamp also waits for the patched copy, so that a parallel build does not stamp an empty file list.
     - The rules were run with stand-in tools from an empty folder in the order of CI and of ``make signoff``: every
       release 1.0 stage was made once, and a second ``make final`` made nothing. The clean release run's log.

Review of the release 1.2 plan
------------------------------

One reviewer read the requirements, the plan with its section on the 1.25 GHz grade, the proposed grade limits, and
the released design's specification, constraints, worst ends and release records.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 30
     - high
     - Revision B's band top of 65.5% leaves 75.7 um2 of its core, and a fresh synthesis of the 1.1 copy came out
       811 cells (about 52 um2) larger than release 1.0's netlist.
     - The grade's netlist is held to an area budget at synthesis, +75 um2 over release 1.0's, and the area-neutral
       levers come first.
     - ``make grade-area`` (+14.4 um2) and the utilization of both grade layouts (run record Trial of the 1.25 GHz
       grade).
   * - 31
     - high
     - Six configurations signed off one after another take about five hours, past the time that a session can
       land in.
     - ``make signoff`` builds the grade beside release 1.0, runs the sign-offs two at a time, and no longer builds
       release 1.0 twice.
     - The duration and peak memory of the clean release run, in the run record Release 1.2.
   * - 32
     - medium
     - Making the macro clock pins sinks of the tree from the start left leads of -13 to 21 ps and 2,720 hold
       cells at release 1.0.
     - The grade keeps the released method, with the register tree first and the macro leaves hung with their
       lead.
     - The clock reports per corner and the hold-cell check at the macro inputs of both grade layouts (run record
       Clock tree of the 1.25 GHz grade).
   * - 33
     - medium
     - The locked shift SDC bounds the resets and crossings at 851 ps, which the grade's 800 ps bound on every
       mode fails.
     - The grade has its own functional and shift SDCs, with 800 ps in both modes.
     - Sign-off's constraint checks on both grade configurations.
   * - 34
     - declined
     - A locked pending row ``*`` was said to cover no key, or to let a released configuration's regression be
       listed.
     - None. The row admits the grade's keys and the own scripts' keys. The released configurations list nothing,
       and ``make signoff`` holds their layouts to their release digests.
     - Sign-off's lock check, and the digest comparison of the four released layouts.

Review of the 1.25 GHz grade
----------------------------

One reviewer who had no part in the grade read its constraints, settings, make rules, checks, CI steps, sign-off
configurations and run record, and worked the budgets, the outline and pins, utilization, the release stamps, the
clock figures and the faults through them on the built layouts, with Python on the DEFs and reports. The reviewer
ran no flow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 35
     - high
     - The ``clk`` skew at SS was 30.6 ps (A) and 27.2 ps (B) against 25 ps, the clock check failed, and nothing
       listed the miss.
     - Three tree settings were built. The grade keeps the one that misses least, and the misses stand in
       ``signoff/pending`` with their figures: revision A's skew at SS (26.9 ps) and revision B's mean insertion at
       FF (125.1 ps against 125).
     - ``make grade-check-clock-a`` and ``-b`` in CI and ``make signoff``, and the run record Clock tree of the
       1.25 GHz grade.
   * - 36
     - medium
     - The clock check held skew and insertion only at SS, where the specification gives targets at every corner,
       so revision A's 25.1 ps at TT passed.
     - The check holds the skew and the insertion of every corner.
     - The clock check on both grade layouts, and its planted slew fault.
   * - 37
     - medium
     - CI started equivalence and the scan shift together, and both wrote the same final netlists on a clean
       folder.
     - A step of its own writes both netlists and the cell models first, and the synthesis digest takes a
       temporary name of its own shell.
     - CI's run from a clean clone.
   * - 38
     - medium
     - Sign-off's rebuilt check named grade views that were not committed, so the pin fault failed without its
       fault, and that fault damaged the pin list's header rather than a pin.
     - The grade's timing models and scan chains are committed, and the fault moves one pin's x coordinate.
     - Sign-off's rebuilt and faults checks on both grade configurations.
   * - 39
     - low
     - CI compared the grade's revisions with each other but never with release 1.0's pin lists.
     - ``make grade-pins-check`` in CI compares both grade pin lists with release 1.0's.
     - CI.
   * - 40
     - low
     - The trial record said that the grade holds back 15% of M3, which the settings no longer do, and gave no
       figures of the final layouts.
     - The record gives both fixes that were tried and the final figures.
     - The run records Trial of the 1.25 GHz grade and Closure of the 1.25 GHz grade.
   * - 41
     - low
     - The README still gave CI's duration of release 1.1 and did not say what CI leaves out.
     - The README gives CI's steps, what it leaves to ``make signoff`` and its measured duration.
     - The README.
   * - 42
     - low
     - The area check stood in ``tools/`` though it names no tool, and no fault covered the clock check.
     - The area check moved to ``grade/grade.mk``, and a fault plants a clock slew over the limit.
     - Sign-off's faults check on both grade configurations.

Review of release 1.2
---------------------

The grade was read at commit ad7cfb6 without running a flow: the README, the run records of the grade's trial,
closure, clock tree and release runs, ``signoff/pending``, the grade's constraints, configurations and make rules,
the own-checks target, the four-state check, and release 1.1's bench patch with its random test. A second reading
of the plan to complete the release found findings 47 to 51.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 43
     - high
     - Release 1.1's bench reached its freeze goal in the random runs by chance. At 800 ps the random run of seed 2
       saw no edge at which the freeze drops a counted event (1,226 at 851 ps), and at gate level it failed from
       random starts 2 and 3, so the bench, coverage, mutant and gate-level checks failed on both grade
       configurations while every compare passed.
     - The grade's bench adds ``eco/grade/tb.patch``, which aims the freeze with a window in phase 3 of each random
       run and checks that the frozen-edge count rose. Release 1.1 keeps its locked bench, and its notes list the
       weakness.
     - Sign-off's bench, gate-level, coverage and mutant checks on both grade configurations, and a probe of every
       random goal over 50 seeds and five starts at 800 and 851 ps (run record Testbench of the 1.25 GHz grade).
   * - 44
     - medium
     - The four-state check released ``rst_n`` at 3.2 ns while ``reg_rst_n`` was still low, against the
       specification's power-up order, and did not fail on unknown register reads. The netlist runs read
       ``REQUESTS`` as 32 unknown bits and passed.
     - The check releases ``rst_n`` at the first ``clk`` edge after the fourth ``reg_clk`` edge with ``reg_rst_n``
       low, and fails on any unknown bit in a register read or a valid response. The earlier start is its bad
       input.
     - ``four-state``, ``four-state-layouts``, ``freeze-four-state`` and ``grade-four-state`` on the RTL, the
       synthesized netlists and the final netlists of all six layouts, and ``four-state-bad``.
   * - 45
     - medium
     - The three skew attempts were all settings of the tree builder, while the record names the cause: gated
       registers two buffer levels below their gates, and early top-level leaves of ungated registers.
     - A stage of the grade's own between the tree and routing (``grade/clock_skew.tcl``) measures every register
       on the placed estimate with the extraction rules, resizes the late leaves and the buffer above them, and
       puts the early registers of each leaf behind a delay buffer. The skew at SS is 22.9 ps (A) and 19.5 ps (B),
       and every other clock, area and timing target holds, so the stage is kept.
     - The clock check on both grade layouts, sign-off on both grade configurations, and the run record Clock tree
       of the 1.25 GHz grade.
   * - 46
     - medium
     - The release 1.2 plan held the release back on a target missed after three attempts, while release 1.0 was
       made with its skew open. ``make signoff`` ended with exit status 2 on the listed skew rows and never ran the
       clock check on the layouts of releases 1.0 and 1.1.
     - ``make signoff`` fails only on checks that fail outside ``signoff/pending``, and lists the rows that stood
       open. The clock check runs on all six layouts, and the skew misses of releases 1.0 and 1.1 stand as own rows.
     - The release run's exit status and its list of open rows (run record Release 1.2).
   * - 47
     - high
     - CI counted any failure of a grade clock check as open while the skew row stood, though the check also fails
       on insertion and slew, so an insertion over its target would have shown as open.
     - The clock check reads ``signoff/pending`` itself. A skew row lets only the skew stand open, insertion and
       slew fail whatever is listed, and a row under which the skew meets fails. CI counts a passing check that
       prints an open row as open.
     - Sign-off's fault ``clock_insertion_over_target`` on revision A of release 1.0, which plants a mean insertion
       of 204.3 ps at SS while the row ``clock_skew_a`` stands, and the same fault on revision A of the grade.
   * - 48
     - medium
     - A seed sweep cannot reproduce sign-off's gate-level streams, which reseed ``$urandom`` for each start, and CI
       ran coverage and mutants only with release 1.1's bench at 851 ps.
     - The patch was judged with sign-off's own bench, gate-level, coverage and mutant checks on both grade
       configurations, with each goal's count recorded, and CI runs the grade's coverage and mutants.
     - ``signoff run --only bench,gatesim,coverage,mutants`` on both grade configurations, and CI.
   * - 49
     - medium
     - ``REG_CTRL`` is address 0, which the word-aligned draw picks one time in eight whatever the CTRL share, and a
       fixed set word would rewrite the throttle level.
     - While the window is open every random CTRL write keeps the bit set, with its draw unchanged, and the window's
       words carry the model's current fields.
     - The window's own checks, each seen failing on a broken copy of the window, and the throttled-skip goal's
       count in the probe.
   * - 50
     - medium
     - Failing on unknown bits alone would pass the RTL's out-of-order start, which read ``REQUESTS`` as 0x33 for 23
       requests, and a release after a fixed number of core cycles does not follow the drawn port clock phase.
     - The check compares ``REQUESTS`` and ``UPDATES`` with the events accepted, and counts ``reg_clk`` edges.
     - ``four-state-bad``: the out-of-order start fails on the RTL by its ``REQUESTS`` count (0x3a at seed 1) and on
       the synthesized netlist by an unknown ``REQUESTS``.
   * - 51
     - low
     - The plan misstated the figures of the three trees and did not size the attempt from the per-register
       arrivals or the area left under the band.
     - The stage was sized from the per-register arrivals. It added 3.0 um2 (A) and 2.5 um2 (B) of delay cells and
       larger buffers, kept the macro leads and left no hold cell on a macro input. Revision A's sign-off setup
       fell from +35.9 to +19.5 ps and hold from +5.1 to +3.9 ps, and revision B stands at 65.43% utilization.
     - The run record Clock tree of the 1.25 GHz grade, and the clock check.

The grade's bench patch was then read line by line against release 1.1's patched bench by a reviewer who had no
part in it. Every point of the plan holds: the CTRL word matches the register map and the model's decode and
changes bit 2 alone, the window's rule keeps the draw of every random command, the window stays clear of the core
resets and the crowded phases' CTRL writes at every seed, and no compare, assertion, goal, run, seed or plusarg
was removed. Three low findings stand and are not taken into the patch, which is not changed again before it is
locked with the grade's sources. The wait for an idle register host before each window write has no limit of its
own, so a hang there would end only on the bench's watchdog. The window checks the freeze bit at its end, not at
every cycle, though the frozen-edge check would still catch a window that was never frozen. A phase that the
window stretched past 1,500 cycles would run long without a message. The reviewer also found the README and the
release notes stale after the patch, and release 1.1's notes without its bench's weakness, which are corrected.

Fixes of release 1.3
--------------------

Two faults of the released RTL were found with legal input at 11 tables, and at 6 and 12 (findings 52 and 53). One
reviewer who had no part in the fixes then read the patched RTL, the specification's and the interface's new text,
and the sign-off configurations, worked the cases below through them, and ran a register-port bench of the
reviewer's own against both RTL copies at 851 and 800 ps, with random and all-ones starts of the port's flags and
holding registers. Every case of the retirement and of the acknowledge flag held on the fixed RTL. The reviewer ran
no gate-level simulation, synthesis, equivalence or timing, and worked the execution edge of the both-resets row
from the RTL without simulating it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 52
     - high
     - After the clear, write CTRL 0x00001F01, allocate table 1, way 0, slot 4 of block A by a mispredicted update,
       move ``next_seq`` 16,484 numbers on without an allocation, and update A's newest token with slot 4 taken.
       Slot 4 keeps t = 1 and DROPS rises by one: the record never ages out, so every later token compares as older
       than the allocation for half the number space.
     - A record is retired at the edge after a cycle in which ``next_seq`` stands 2\ :sup:`SEQ_BITS-1` or more
       past its *Y*. A redirect moves ``next_seq`` by at most 127, so no record passes the bound unseen, and every
       token checked in the crossing cycle was issued before the crossing jump, so the check stays exact.
     - The directed case of the bench, at 6, 11 and 12 tables (``table-bench``), failing on the released RTL
       (``table-bench-bad``).
   * - 53
     - high
     - A read of REQUESTS under traffic, with ``rst_n`` low for 4 to 11 ``clk`` cycles from about 19 to 23 ns after
       the port takes it: the core reset clears the acknowledge flag while the port's request flag is high, the core
       executes the read again and loads 0 into the holding register 5 to 405 ps before the port captures it, and
       ``reg_rdata`` carries 0. The crossing is bounded only by 851 ps (800 ps).
     - The acknowledge flag has no reset and falls once the request is seen low, so the core never executes an
       acknowledged command again. The interface's reset table states the outcome, and the crossing entry's reason
       is true of the design.
     - The run ``register_read_reset``, at 6, 11 and 12 tables, and ``read-hold-check``, which finds a load 0.171
       ns before a capture on the released RTL and none within 20.2 ns on the fixed one.
   * - 54
     - high
     - The fixed RTL as first read came without its model and bench: on the fixed copy 3 of 11 runs failed against
       the model (``register_core_reset`` expected the second execution's word), and at 12 tables ``workload``
       failed on a count write that the model dropped through a retired record.
     - The model takes both rules, and the bench the two tests.
     - Sign-off's bench, gate-level, coverage and mutants checks on all four configurations.
   * - 55
     - low
     - The specification said that all flip-flops but the acknowledge flag reset, while both holding registers,
       the synchronizer stages and the data registers (a record's table, row, way and *Y*) have no reset.
     - The text names the control state that a core reset clears and lists the flip-flops without a reset.
     - None beyond reading the RTL.
   * - 56
     - low
     - ``next_seq`` at 0x03F, a request accepted at edge *r* takes 0x03F, and a redirect sampled at *r* names ID 63:
       ``next_seq`` is 0x040 after edge *r* and after *r*\ +1, so "1 to 127 at each redirect" fails edge by edge.
     - The advance is counted from ``next_seq`` before the redirect's edge.
     - None beyond reading the RTL. The retirement needs only the bound of 127.
   * - 57
     - low
     - At 12 tables, a redirect moves ``next_seq`` at edge *u* from N to N + j, and a token with sequence number N -
       127 is within 128 of N but not of N + j, so "within 2\ :sup:`SEQ_BITS-1` of ``next_seq`` when its update is
       accepted" did not say which value holds.
     - The bound is taken from ``next_seq`` as it stands after the edge that accepts the update.
     - None beyond reading the RTL.

The tests of the fixes were written from the specification, not from the RTL. Run at 6 and 12 tables, the bench
showed three runs of the earlier bench failing for reasons of the bench, which stand open (README, Open items).

