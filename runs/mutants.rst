Mutants after the sign-off runs
===============================

The whole sign-off runs of commit 35d0fc0 passed the mutants check at 28 of 30 mutants in the whole design and 19 of
20 in control logic, with mutants 19, 26 and 95 alive. The runs of commit fe69e0a, with a better race case in the
testbench and a rank ladder case that draws only fresh blocks, also caught 28 and 19, with mutants 19, 29 and 95
alive. After the count case described below, a run of ``signoff run --only bench,coverage,mutants`` caught 29 of 30 and
19 of 20, with mutants 19 and 95 alive, and so did the whole runs of both revisions at commit 120c7b6. Mutants 19 and 95
have since been taken to the equivalence checker and to unbounded proofs with the open tools, as the last two
sections describe. No testbench case was added for them.

===  =======  =============================================================================================
#    Draw     Change
===  =======  =============================================================================================
19   all      ``rtl/bpu_update.sv:573``, bit 2 of the clear's write row inverted in table 1's write logic
26   all      ``rtl/bpu_update.sv:490``, bit 2 of record 14's table number stuck at 0 in the recent-allocation
              check
29   all      ``rtl/bpu_update.sv:479``, the provider compare stuck at 0 in table 3, way 2's count write
95   control  ``rtl/bpu_history.sv:119``, ``append`` stuck at 1 in the checkpoint write flag ``dirty``
===  =======  =============================================================================================

Mutant 26
---------

The broken compare takes a record of an allocation in table 7, way 2 for one in table 3, way 2. An older token's
count write to table 3, way 2 is then dropped although no allocation has taken that way. The race cases of the
directed run only returned stale tokens, whose writes must be dropped, so none could see a write dropped wrongly.
The directed run now has a case that climbs one slot of a block through all eleven tables in each of 16 rounds
and then returns the kept tokens from the lowest table up. Each count write must stand, and must make its table
the provider, and DROPS must read 0 at the end. Eleven allocations a round and 16 records share no factor, so
every table's allocation lands on every record. A run of ``signoff run --only mutants`` catches mutant 26 in round
8 (29 of 30 and 19 of 20). The case also fails on a scratch copy of the model that drops the same write.

Mutant 29
---------

The mutant drops the count write of table 3, way 2 when slot 7 names it as provider. The rank ladder case had
reached that way by chance through slot 7, and lost it once it drew only blocks that hit no table. The directed run
now has a case that climbs each slot through all eleven tables in six blocks a row, so that every slot names every
table and way as provider once, and brings each new entry and the one below it back to rank 0, so that each count
write decides the next prediction. It requires a write that stood for each of the 528 slot, table and way triples.
With the mutant applied to a scratch copy of the RTL the directed run fails on seeds 1 to 40, and a scratch
testbench that skips way 5 fails the completeness check.

Mutant 19
---------

The mutant writes table 1's rows in another order during the reset and the clear: row 4 while the reset is applied,
then rows 5, 6, 7, 0, 1 and so on, so that row 127 comes before row 123. Every row still gets the cleared contents
before ``req_ready`` and ``upd_ready`` rise, and a request reads table 1 two edges after the last clear write at the
earliest. No sequence that the specification allows tells the designs apart, so no testbench case was written.

**Reproduction.** ``scripts/mutant_proof/apply_mutant.py --mutant 19 --out DIR`` writes a scratch copy of the RTL with
the change that the draw made in table 1's write row register (``rtl/bpu_update.sv``, the row loaded while
``clearing`` is high gets ``clear_write_row ^ 4``). This is the same change as sign-off's mutated netlist, where bit 2
of ``clear_write_row`` passes through an exclusive or with the mutant's select bit on the way into the row register of
``g_table_write[0]``.

**Equivalence checker.** ``tools/mutant_proof/prove_mutant.sh 19 build/mutants/eq19 1800`` writes both designs as
references with the macro models as logic, maps the mutant to gate cells (the checker takes word cells only in the
golden design) and runs the check in mode ``reset`` with ``unset_registers: chosen_after_reset`` on one thread. With
the macros as black boxes the check cannot succeed, because the macros are compared at their pins and the write row
pin differs during the clear.

**Proof.** ``scripts/mutant_proof/clear_order.sby`` holds the original block, a second copy of table 1's row register
with the mutated next value, and a second pair of table 1 macro models that it writes. The watched row is any row, held
for the run. Both designs start from one power-up state, in which the mutant's row register and watched row equal the
original's and every other register holds any value. The assertions say that every read of table 1 after the first
clear that follows a core reset finds the watched row equal in both designs. Auxiliary assertions say where the two
rows may differ during a clear: only where one design has already cleared the row and the other still has to. The
token fields, the allocation throttle, the recent-allocation check and ``alloc_enable`` are cut to free values that
both designs share, which only adds behaviour. Every input is free, ``scan_en`` and ``reg_clk`` included. The clock
gates use a latch model of the ASAP7 cell, and ``clk`` toggles at every solver step.

**One-row models.** The bit-level engines turn each macro model into flip-flops, which gives this miter 33,428 state
bits. The tasks ``pdr_watched``, ``prove_watched`` and ``fault_watched`` therefore read
``scripts/mutant_proof/watched_regfile_128x64.sv`` and ``watched_ram_64x256.sv`` in place of the macro models. Each
keeps one held row, written as the macro writes it, and returns a value that is cut free at every step for a read of
any other row. The miter ties table 1's four models to the watched row. The one-row models allow every behaviour of
the full models and more, so an assertion that holds with them holds with the full models too. The miter then has
957 state bits.

**What is proved.** ``clear_order.sby prove_watched`` passed with z3 in 154 s. Its base case and its induction step
both hold at 16 steps, and together they prove the assertions for runs of any length. The proof covers every power-up
state, every input sequence at the ports and every row of table 1, at every read of table 1 after the first clear
that follows a core reset. It compares table 1's contents and not the outputs. Table 1's macros are read only by
table 1's way match, so equal read data gives equal outputs, but that step was read from the RTL and not run.

**Fault runs.** With ``FAULT`` set, the mutant's row register flips bit 2 in update writes too. The ``fault`` task
cannot fail at 16 steps. That is 8 ``clk`` cycles, while the clear alone takes 128 cycles after the reset, so its
base case never reaches a state in which the designs are compared. Its base case passes, its induction step fails, and
sby reports UNKNOWN. The earlier record gave this result as a failure, which it is not. ``fault_watched`` runs ABC's
``bmc3`` to 320 steps on the one-row models instead. It failed at step 263, after the clear and one update write, and
z3 confirmed the trace. The assertions that failed are the two that hold the rows equal outside a clear and the two
that allow a difference only while a row is still to be cleared.

**What is not covered.** The first base case that the solver returned starts inside a clear at power-up (row 126),
with ``rst_n`` low from the first cycle. The last clear writes differ (row 127 against row 123), a request is
accepted before the synchronized reset arrives, and its read finds different rows. The reset then kills the request,
but the response registers load during a core reset, so ``rsp_taken``, ``rsp_conf`` and ``rsp_token`` can differ
while ``rsp_valid`` is low until the first response. The interface leaves those outputs undefined after a core reset.
Mutant 19 is therefore equal at the ports from the all-zero start that sign-off uses and from every state after the
first clear, but not from every power-up state. This last step, from the differing read to the response outputs, was
read from the RTL and not run.

Mutant 95
---------

The mutant holds the checkpoint write flag high, so that the history state is written into the entry of the current
ID in every cycle without a redirect. Once the first clear has ended and the flag is low, that entry already equals
the history registers, so each extra write stores the word that is already there.

**Reproduction.** ``scripts/mutant_proof/apply_mutant.py --mutant 95 --out DIR`` writes the scratch copy, with the next
value of ``dirty`` made ``1'b1 || (dirty && redirect_valid)``, as the draw's stuck ``append`` does.

**Equivalence checker.** ``tools/mutant_proof/prove_mutant.sh 95 build/mutants/eq95 1800``, as for mutant 19. A first run
with the default ``unset_registers: fixed``, two threads and 900 s also ended without an answer, and the checker
suggested ``chosen_after_reset``.

**Proof.** ``scripts/mutant_proof/checkpoint_flag.sby`` holds the original block, a second copy of the flag with the
mutated next value, and a second checkpoint store written with the mutant's enables. The watched entry is any entry,
held for the run. Both designs start from one power-up state, in which the mutant's flag, watched entry and read data
equal the original's. The assertions say that every restore after the first clear that follows a core reset loads
the same word in both designs. Auxiliary assertions hold the entry equal in both designs after that clear, hold the
entry of the current ID at the history state while no write is owed, and keep the clear's entries and the history
registers at zero while a clear runs. Both stores are read in the same cycles, so equal words at every restore give
equal history registers. The next values of the folds are cut to free values, which only adds behaviour. The
one-row tasks read the one-entry store model described for mutant 19, tied to the watched entry, which brings the
miter from 68,763 to 4,975 state bits.

``scan_en`` is held at 0. In the first run it was free, and an auxiliary assertion failed with ``scan_en`` high: the clock
gates then pass every edge, so the history registers advance without an append and without setting ``dirty``, and
the mutant stores that state where the original does not. Sign-off's ``[[inserted]]`` table holds ``scan_en`` at 0,
and the interface gives it as 0 in functional mode, so no testbench case drives it high. Whether that difference
reaches the ports was not run.

**What is proved.** ``checkpoint_flag.sby prove_watched`` passed with z3 in 568 s, base case and induction step at 16
steps. The proof covers every power-up state, every input sequence with ``scan_en`` at 0 and every checkpoint entry,
at every restore after the first clear that follows a core reset. It compares the restored words and not the
outputs. Equal words give equal history registers and so equal outputs, but that step was read from the RTL and not
run.

**Fault runs.** With ``FAULT`` set, the mutant's flag is held low, so that it never writes a checkpoint. As for
mutant 19, the ``fault`` task cannot fail at 16 steps and ended UNKNOWN. ``fault_watched`` runs ABC's ``bmc3`` to 320
steps. It failed at step 263, after the clear and the first append, on the assertion that holds the watched entry
equal in both designs, and the simulator's replay of the trace failed on the same assertion. z3 had not replayed the
same trace after 26 minutes in a first run, which was then stopped, so the task now replays it in the simulator.

**What is not covered.** Before the first reset the history registers and the store start from any values, and the
mutant's extra writes can change an entry that a restore loads before the reset is applied. The interface requires
``rst_n`` low at power-up, so the designs are equal from the all-zero start and from every state after the first
clear. Like the power-up case of mutant 19, this was read from the RTL and not run.

Results
-------

Each run below is one task of a miter, started with
``PROOF_JOBS=1 scripts/mutant_proof/run_proofs.sh OUT TASK MITER``. It ran one solver process at a time, with at most
three processes side by side, under sby's limit of 3600 s. The two ``prove`` runs came last and had shorter limits,
which the table gives. ``clear_order prove`` ran its base case and induction step side by side (``PROOF_JOBS=2``). A
depth of 16 solver steps is 8 ``clk`` cycles, because the clock toggles at every step. A run that ended without PASS
decides nothing.

=================================  ======  ====================================  ====================================
Run                                Mutant  Engine and depth                      Result
=================================  ======  ====================================  ====================================
Equivalence tool                   95      reset, ``unset_registers`` fixed      exit 2, no relation, 875 s of 900
Equivalence tool                   95      reset, ``chosen_after_reset``         exit 2, no relation, 1429 s of 1800
Equivalence tool                   19      reset, ``chosen_after_reset``         exit 2, no relation, 1510 s of 1800
``clear_order quick``              19      smtbmc, Yices, k-induction, 16 steps  PASS, 149 s
``clear_order prove_watched``      19      smtbmc, z3, k-induction, 16 steps     PASS, 154 s
``clear_order pdr``                19      ABC ``pdr``, full models              TIMEOUT at 3600 s, 1 of 9 proved
``clear_order pdr_watched``        19      ABC ``pdr``, one-row models           TIMEOUT at 3600 s, 3 of 9 proved
``clear_order prove``              19      smtbmc, z3, k-induction, 16 steps     stopped at 1500 s, base case step 12
``clear_order bmc``                19      smtbmc, z3, 16 steps                  not run
``clear_order fault``              19      smtbmc, Yices, k-induction, 16 steps  UNKNOWN, induction failed, 216 s
``clear_order fault_watched``      19      ABC ``bmc3``, 320 steps, z3 replay    FAIL at step 263, 1169 s
``checkpoint_flag quick``          95      smtbmc, Yices, k-induction, 16 steps  PASS, 417 s
``checkpoint_flag prove_watched``  95      smtbmc, z3, k-induction, 16 steps     PASS, 568 s
``checkpoint_flag pdr``            95      ABC ``pdr``, full models              TIMEOUT at 3600 s, 4 of 13 proved
``checkpoint_flag pdr_watched``    95      ABC ``pdr``, one-row models           TIMEOUT at 3600 s, 4 of 13 proved
``checkpoint_flag prove``          95      smtbmc, z3, k-induction, 16 steps     stopped at 2400 s, base case step 10
``checkpoint_flag bmc``            95      smtbmc, z3, 16 steps                  not run
``checkpoint_flag fault``          95      smtbmc, Yices, k-induction, 16 steps  UNKNOWN, induction failed, 277 s
``checkpoint_flag fault_watched``  95      ABC ``bmc3``, 320 steps, z3 replay    stopped at 1912 s in the replay
``checkpoint_flag fault_watched``  95      ABC ``bmc3``, 320 steps, simulation   FAIL at step 263, 358 s
=================================  ======  ====================================  ====================================

The two ``prove_watched`` runs are the unbounded proofs. Both base cases and both induction steps passed with z3, on
models that allow every behaviour of the full macro models. The ``quick`` runs pass the same assertions on the full
models with Yices, which the project does not take as a proof on its own. ABC's PDR left most assertions open on
both kinds of model within the hour. The ``fault`` tasks cannot fail, as the mutant sections explain, and
``fault_watched`` shows on each miter that a planted difference fails the assertions.

The two full-model ``prove`` runs ended undecided. In ``clear_order prove`` the induction step passed in 76 s, and
the base case was checking step 12 when the limit stopped it. In ``checkpoint_flag prove`` the base case was checking
step 10 at its limit, and the induction step, queued behind it, never started. In an earlier run the z3 base case of
``clear_order prove`` had checked 13 of its 16 steps after 47 minutes. The ``bmc`` task checks the same 16 steps as
that base case, so it was not run. Each run of the equivalence tool reported 14,018 registers without a partner,
most of them the flattened macro models, and ended at its budget, so the checker gives no sequential proof of these
two designs.

Both mutants stay listed as open survivors of sign-off's check, because neither proof reaches the ports from every
power-up state. What is proved, with z3, is that table 1's rows (mutant 19) and the restored checkpoint words
(mutant 95, with ``scan_en`` at 0) are equal in both designs at every read after the first clear that follows a core
reset. What stays open is the power-up window before that clear, mutant 95 with ``scan_en`` high, and the step from
equal reads to equal outputs, which was read from the RTL and not run.
