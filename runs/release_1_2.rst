Release 1.2
===========

Release 1.2 is the 1.25 GHz speed grade of both revisions, with release 1.1's function. It is not released: the
released bench fails one of its runs at 800 ps, and the ``clk`` skew misses its target (``signoff/pending``). This
record gives the clean release runs, which rebuilt every layout of releases 1.0, 1.1 and 1.2 from an empty folder
and ran the sign-off of all six configurations and the own checks.

Release runs
------------

Each run started from a fresh clone, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` from
start to end at one commit, and had the machine to itself. The first two found a defect each in the project's own
rules; each defect was corrected and the run made again at the corrected commit.

=======  ==========  ==========  ==============================================================================
Run      Commit      Duration    Outcome
=======  ==========  ==========  ==============================================================================
1        e8100db     100 min     Release 1.0's ``views-check`` failed on the eight committed grade views, which
                                 it took for files that no build makes. Commit f992f01 names them as compared by
                                 the grade's own views check.
2        f992f01     96 min      Every check of releases 1.0 and 1.1 passed. Then the grade's netlist checks,
                                 which read the grade's final databases, started a grade build of every release
                                 file. That build also named release 1.1's files, and their rules, run with the
                                 grade's stamps and settings, wrote other release 1.1 layouts over the released
                                 ones (revision B's final DEF 88,157,755 bytes against 88,158,060). Commit 178ca73
                                 keeps a grade build to its own files.
3        178ca73     110 min     The run that the rest of this record gives.
=======  ==========  ==========  ==============================================================================

Runs 1 and 2 gave the same sign-off verdicts as run 3, and the same own-check results apart from the two defects.
Run 2's grade files have the digests of run 3's below.

The run at 178ca73
------------------

It started at 03:48 and ended at 05:38 (UTC, 27 December 2026). Release 1.0 and its ECO were built beside the
grade, and both grade revisions side by side, so that all layouts were done 13 minutes in. The six sign-off
runs went two at a time with 8 workers each for 60 minutes, and the own checks took the remaining 37, beside
CI's test clone. The machine's memory in use, sampled every 10 s, peaked at 36.4 GB of 48, while the grade's two
sign-off runs went side by side.

- ``make release-digests`` found the final DEF and GDS of both release 1.0 revisions equal to the digests of the run
  record Release 1.0, and ``make freeze-release-digests`` those of both release 1.1 revisions equal to the digests
  of the run record Release 1.1 (4 of 4 each).
- Both grade layouts came out with the committed grade views: their timing models at SS, TT and FF and their scan
  chain descriptions, written from the layouts of commit 1bd23f4, equal those of this run byte for byte, sign-off's
  record check found 20 of 20 figures within 2% of the rows of ``runs/signoff.csv``, and the setup and hold
  figures below equal those of the run record Closure of the 1.25 GHz grade.
- ``signoff run --release`` on the six configurations:

  ==========================  =======  ============================================  =========  ========
  Configuration               Verdict  Checks                                        Setup      Hold
  ==========================  =======  ============================================  =========  ========
  ``wadena_bpu_a``            PASS     31 passed                                     +36.1 ps   +3.1 ps
  ``wadena_bpu_b``            PASS     31 passed                                     +34.6 ps   +4.9 ps
  ``wadena_bpu_a_freeze``     PASS     32 passed                                     +36.1 ps   +3.0 ps
  ``wadena_bpu_b_freeze``     PASS     32 passed                                     +34.6 ps   +4.9 ps
  ``wadena_bpu_a_1250``       FAIL     27 passed; bench, coverage, mutants, gatesim  +35.9 ps   +5.1 ps
  ``wadena_bpu_b_1250``       FAIL     27 passed; bench, coverage, mutants, gatesim  +34.3 ps   +5.2 ps
  ==========================  =======  ============================================  =========  ========

  Setup is at 851 ps for releases 1.0 and 1.1 and at 800 ps for the grade, each at the worst corner and mode.
  ``--release`` takes no pending row, so the four checks that ``signoff/pending`` lists for each grade
  configuration fail here, all on the bench's random run of seed 2 (report lines, cut short)::

      FAIL  gatesim      20 of 22 items passed
              fail synth/test=random,seed=2: fails from seed2, seed3: BENCH FAIL test random seed 2: the run
              never reached edges with events dropped by the freeze, after: reads of a row written at the same
              edge  1902
      ERROR mutants      0 of 1 items passed
              error run: with no mutant on, run test=random,seed=2 of wadena_bpu_tb does not pass on the RTL as
              Yosys reads it: BENCH FAIL test random seed 2: the run never reached edges with events dropped by
              the freeze
      SIGNOFF FAIL wadena_bpu_a_1250 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim;
              not applicable: frozen, antenna, levels

- Own checks of the grade: area budget (+14.4 um2 against 75), no overflow before detailed routing, floorplan and
  pins (34 of 34), SLVT share (13.73% and 21.29%), no hold cell on a macro input, routed checks of both modes,
  results against the pending list, equivalence of both final netlists with the patched RTL, the four-state runs,
  the scan shift through all 16 chains, the bench's short runs on both final netlists (12 of 12 each), the timing
  models against the port budgets (831 arcs, no failure), and the views check (abstracts and pin lists equal to
  release 1.0's, timing models and scan chains current). The clock check failed on the skew in both revisions, as
  listed in ``signoff/pending``::

      clock-check: wadena_bpu_a_1250 at SS: clk skew 30.6 ps, mean insertion 190.4 ps, largest clock slew 46.6 ps
      clock-check: FAIL wadena_bpu_a_1250 clk skew at SS 30.6 ps is over 25.0 ps
      clock-check: wadena_bpu_a_1250 at TT: clk skew 25.1 ps, mean insertion 144.0 ps, largest clock slew 34.8 ps
      clock-check: FAIL wadena_bpu_a_1250 clk skew at TT 25.1 ps is over 25.0 ps
      clock-check: wadena_bpu_b_1250 at SS: clk skew 27.2 ps, mean insertion 187.5 ps, largest clock slew 45.3 ps
      clock-check: FAIL wadena_bpu_b_1250 clk skew at SS 27.2 ps is over 25.0 ps

- Every own check of releases 1.0 and 1.1 passed, ``views-check`` with 29 of 29 files.

``make signoff`` therefore ended with exit status 2, on the grade's clock checks and sign-off runs alone.

``make release`` in the run's clone, at the same commit, wrote ``build/release/MANIFEST.txt`` with 51 files. The
release 1.0 and 1.1 files have the digests of their run records. Those of release 1.2:

===========  ================================================================  ==================================================
Bytes        SHA-256                                                           File
===========  ================================================================  ==================================================
5,534,036    18e0dcd6b1ec2d13448e4d322a40a73154c4166a72cb91e25f0a08c1c226aa82  ``build/grade/synth/wadena_bpu.v``
95,479,999   361563f829501abd553c8ae6d0e7be1e91202153c7ba61bd9437c6e736b734e1  ``build/grade/a/final.def``
175,959,650  c6c270dd1ec5e9602fb8138a52bc9b575307b92ae1fb6dfb397aee4324be425e  ``build/grade/a/final.odb``
106,889,162  b93668718dd0ce8bf0117ea122e129175cb8cc55a45ceaf1e3ba237e4f388efb  ``build/grade/a/views/wadena_bpu_a_1250.gds``
83,960,147   039582e87052eb25f7f4f00bc3217feafdde577bd58944181d719bea17fa0f60  ``build/grade/a/views/wadena_bpu_a_1250.spef``
17,306,056   8447b0cf23c6931bccbafc04adfebc328c7273f616c3a0cd23b069b7b4924f00  ``build/grade/a/views/wadena_bpu_a_1250.v``
25,461,730   b993400c0fe1b3edcf47a8bae78e47dccc9edc640ebd9a0a8c368d31f929408a  ``build/grade/a/views/wadena_bpu_a_1250_power.v``
297,925      2444723f8839e11e9c5e51f727b4f6eea9f82cd068219fdc8bfd99bc00448a03  ``build/grade/a/views/wadena_bpu_a_1250_func.sdc``
298,692      bdcfef2c351823ee34df7bf8f3513ac6ce52f70ec8d17f21f710266c856b6090  ``build/grade/a/views/wadena_bpu_a_1250_shift.sdc``
88,186,641   68bf8aa34dc0485d7a0efe699097c3fb971b970e56201afad41c113275d00858  ``build/grade/b/final.def``
158,201,099  c7747667b90480f554129916f25b9bb7e05ca556a13568d58c3fad58454a3d30  ``build/grade/b/final.odb``
100,298,458  e1a70149684838a0647dcad0f8e2c868716f625c91ca45f5db235d7f129f40a5  ``build/grade/b/views/wadena_bpu_b_1250.gds``
85,230,247   70dd1111b5eed1902ae42060d18a9363ce8f8970b3d73ad764df6bfcad80e30a  ``build/grade/b/views/wadena_bpu_b_1250.spef``
14,546,515   437ba5bdd177ec70a6e284e688e0292cfdaa0270c38daff2c3c61aad544a30b2  ``build/grade/b/views/wadena_bpu_b_1250.v``
21,012,331   6f37a309fd5d2c48ddb9c0825a94cb3c42d02a652ceff64605a92853fe8465fa  ``build/grade/b/views/wadena_bpu_b_1250_power.v``
304,351      009d1cf65225a975de6dd7c45c289ef6301d6dafaa7b679d8ccdbc7d48f80b1d  ``build/grade/b/views/wadena_bpu_b_1250_func.sdc``
305,118      c64516597bcf7783780acab36eb2b2a3c21901a7dff4b280c9f2be8c592de3c1  ``build/grade/b/views/wadena_bpu_b_1250_shift.sdc``
===========  ================================================================  ==================================================

What failed or was not checked
------------------------------

- The grade's bench, coverage, mutant and gate-level checks fail on the random run of seed 2 of the released bench
  (run record Closure of the 1.25 GHz grade). The bench stays as it is while the grade is closed, so no grade
  configuration can pass sign-off until it changes.
- The ``clk`` skew of both grade revisions misses 25 ps (run record Clock tree of the 1.25 GHz grade).
- The four-state check's netlist runs read the ``REQUESTS`` counter as unknown, because the check releases the core
  reset before the port reset has been low for 4 ``reg_clk`` cycles, against the specification's power-up order
  (``tools/README.rst``, Four-state check). It does not fail on that, and it does not run the specified order.
- Not run: a gate-level run of the grade's netlists with delays, and any measurement on silicon. Every timing,
  drop and power figure rests on the macros' typical-only views and Liberty power, so those figures are estimates.
