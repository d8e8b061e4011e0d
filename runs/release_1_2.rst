Release 1.2
===========

Release 1.2 is the 1.25 GHz speed grade of both revisions, with release 1.1's function. It is released at commit
ec332e6. This record gives the clean release runs, which rebuilt every layout of releases 1.0, 1.1 and 1.2 from an
empty folder and ran the sign-off of all six configurations and the own checks. Runs 1 to 3 were made before the
grade's bench patch and skew stage, and run 4 is the release.

Release runs
------------

Each run started from a fresh clone, with an empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--release``
from start to end at one commit. Runs 1 to 3 had the machine to itself. The first two found a defect each in the
project's own rules; each defect was corrected and the run made again at the corrected commit.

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
3        178ca73     110 min     Every check passed but the grade's bench, coverage, mutant and gate-level
                                 checks, on the released bench's random run of seed 2, and the grade's clock
                                 checks, on the skew. Section Run 3 gives it.
4        ec332e6     97 min      The release. Section The release run gives it.
=======  ==========  ==========  ==============================================================================

Runs 1 and 2 gave the same sign-off verdicts as run 3, and the same own-check results apart from the two defects.

The release run
---------------

Run 4 started at 08:50 and ended at 10:27 (UTC, 27 December 2026), at commit ec332e6, and ``make signoff`` ended
with exit status 0. It did not have the machine to itself: the own checks of the working build, at most 4 threads,
ran beside its first hour, and CI's test clone beside its own checks. The machine's memory in use, sampled every
10 s, peaked at 39.2 GB of 48 at 09:21, while the grade's two sign-off runs went side by side with those own checks.
Both figures are therefore upper bounds for the run alone.

- ``make release-digests`` and ``make freeze-release-digests`` found the final DEF and GDS of both revisions of
  releases 1.0 and 1.1 equal to the digests of their run records (4 of 4 each).
- Both grade layouts came out byte for byte equal to those of the working build at commit c4e6227, from which the
  grade's committed views and the sign-off figures of ``runs/signoff.csv`` were taken. The grade's views check found
  the abstracts and pin lists equal to release 1.0's and the committed timing models and scan chains current, and
  sign-off's record check found 20 of 20 figures within 2% of ``runs/signoff.csv`` on every configuration.
- ``signoff run --release`` on the six configurations:

  ==========================  =======  ============  =========  ========
  Configuration               Verdict  Checks        Setup      Hold
  ==========================  =======  ============  =========  ========
  ``wadena_bpu_a``            PASS     31 passed     +36.1 ps   +3.1 ps
  ``wadena_bpu_b``            PASS     31 passed     +34.6 ps   +4.9 ps
  ``wadena_bpu_a_freeze``     PASS     32 passed     +36.1 ps   +3.0 ps
  ``wadena_bpu_b_freeze``     PASS     32 passed     +34.6 ps   +4.9 ps
  ``wadena_bpu_a_1250``       PASS     31 passed     +19.5 ps   +3.9 ps
  ``wadena_bpu_b_1250``       PASS     31 passed     +33.9 ps   +4.6 ps
  ==========================  =======  ============  =========  ========

  Setup is at 851 ps for releases 1.0 and 1.1 and at 800 ps for the grade, each at the worst corner and mode. No
  configuration lists a sign-off item in ``signoff/pending``.
- Every own check passed. The clock check of the four layouts of releases 1.0 and 1.1 passed with their skew open
  under its rows, and that of both grade layouts passed outright. The end of the run's log::

      signoff: rows of signoff/pending that stood open in the own checks:
      clock-check: OPEN clock_skew_a wadena_bpu_a clk skew 34.9 ps at SS, 26.6 ps at TT is over 25.0 ps and stands
          open in signoff/pending
      clock-check: OPEN clock_skew_b wadena_bpu_b clk skew 29.0 ps at SS is over 25.0 ps and stands open in
          signoff/pending
      clock-check: OPEN clock_skew_a_freeze wadena_bpu_a_freeze clk skew 35.0 ps at SS, 26.6 ps at TT is over 25.0 ps
          and stands open in signoff/pending
      clock-check: OPEN clock_skew_b_freeze wadena_bpu_b_freeze clk skew 29.0 ps at SS is over 25.0 ps and stands
          open in signoff/pending
      signoff: PASS, every check passed or stands open under its row

- The own checks of the grade: area budget, no overflow before detailed routing, floorplan and pins, SLVT share
  (9.50% and 19.83%), no hold cell on a macro input, routed checks of both modes, results against the pending list,
  skew 22.9 ps (A) and 19.5 ps (B) at SS with every insertion and slew target met, equivalence of both final
  netlists with the patched RTL, the four-state runs in the specified power-up order on the RTL and on the
  synthesized and final netlists (36 runs over the three releases, all passing), the scan shift through all 16
  chains, the bench's short runs on both final netlists (12 of 12 each), the timing models against the port budgets
  (831 arcs each, no failure), and the views check. Release 1.0's views check found 29 of 29 files current.

``make release`` in the run's clone, at the same commit, wrote ``build/release/MANIFEST.txt`` with 51 files. The
release 1.0 and 1.1 files have the digests of their run records. Those of release 1.2:

===========  ================================================================  ==================================================
Bytes        SHA-256                                                           File
===========  ================================================================  ==================================================
5,534,036    18e0dcd6b1ec2d13448e4d322a40a73154c4166a72cb91e25f0a08c1c226aa82  ``build/grade/synth/wadena_bpu.v``
95,405,482   a3ad1fc380ac3690f8395333b9e72194849c3a6d7359d3feb4ea4eec8fcdf692  ``build/grade/a/final.def``
175,650,308  50914b46e49853ebceddd778ce26f462e1cdbc1ca9290cf7d82866025655cff3  ``build/grade/a/final.odb``
106,922,074  b82ad8717fa329939d5dce2bb384c1418ddb7ea4c6294c6e267bd05815bf61c7  ``build/grade/a/views/wadena_bpu_a_1250.gds``
84,083,282   ef5b4d553392de4340bf1cdc094d5557feacb5929da3f7195231b0cdf4ad13c2  ``build/grade/a/views/wadena_bpu_a_1250.spef``
17,277,353   cdc930c761d09f7a07bc0198466e00d7f790438e60dd0c5d13dafc6e1102166b  ``build/grade/a/views/wadena_bpu_a_1250.v``
25,426,415   d7cc4749e3d192c36a94e3fe565d28f675e3c4c942cbfd9e9f6fb9d9e63efe7b  ``build/grade/a/views/wadena_bpu_a_1250_power.v``
311,659      02211c186304b1f6362f5c6b40b8496389e364d3e41c67af21d502503ba3ad5e  ``build/grade/a/views/wadena_bpu_a_1250_func.sdc``
312,426      11c5f74938cb1d60eadd59e46f5d987f55eb5ac7379b582cdb52d4addf9be5f6  ``build/grade/a/views/wadena_bpu_a_1250_shift.sdc``
88,190,151   b25d1b529256d64ec47453937360675904e3e91cefacb4f853e1bdc4478ed303  ``build/grade/b/final.def``
158,178,965  9955a98448415a395acef68a2a3cd89d64c0c4dbc60246b6b2d5db06b11be3a4  ``build/grade/b/final.odb``
100,333,508  a3cea29dde9a442d35bd617bb16a8d56c73f50ecaa6a55dc6b263c439ee5d6e5  ``build/grade/b/views/wadena_bpu_b_1250.gds``
84,998,867   a3fef31e06ba085623dfe7fcb2083d367a1ebef546f8d7816cf508c392113ab6  ``build/grade/b/views/wadena_bpu_b_1250.spef``
14,528,697   188a3d68f7e4eb3b8ca2f0fdeb46e2855c699388fe32c8de788bef7c5e36d2f5  ``build/grade/b/views/wadena_bpu_b_1250.v``
20,981,091   ece593edd4077b6b968b58937cf53a1a6ac2e8b58f4f0206f5d200867644ac53  ``build/grade/b/views/wadena_bpu_b_1250_power.v``
298,247      608b1d51b143702e5aee44eec5226a18694dcb1403179c23665660b0b678b686  ``build/grade/b/views/wadena_bpu_b_1250_func.sdc``
299,014      c3716b08f5f37950a360f2ec7cf80b97ff84c3bfa8c7a254acd6e4748073e8c5  ``build/grade/b/views/wadena_bpu_b_1250_shift.sdc``
===========  ================================================================  ==================================================

A clean clone of commit ec332e6 ran ``.ci/run`` with an empty HOME and CI=true beside the run's own checks, in 1,048
s: 29 passed, 0 failed, and none stood open.

Run 3
-----

Run 3 was made before the grade's bench patch and skew stage. Its grade layouts and files are those of release 1.2
before the skew stage, and none of them is released.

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

Run 3's grade files are not released, and their digests are left out here, so that each file of release 1.2 has
one digest in this record.

What failed or was not checked
------------------------------

- The skew of releases 1.0 and 1.1 misses 25 ps, as it has since release 1.0, and stands open under its rows of
  ``signoff/pending``.
- Release 1.1's bench, which stays locked, reaches its freeze goal in the random runs by chance (run record Testbench
  of the 1.25 GHz grade).
- Run 4 did not have the machine to itself. The own checks of the working build ran beside its first hour, and CI's
  test clone beside its own checks, so its duration and memory figures are upper bounds.
- Not run: a gate-level run of the grade's netlists with delays, and any measurement on silicon. Every timing,
  drop and power figure rests on the macros' typical-only views and Liberty power, so those figures are estimates.
