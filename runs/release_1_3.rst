Release 1.3
===========

Release 1.3 fixes two faults of the frozen RTL in both revisions, laid out anew in the 1.25 GHz grade's flow and
signed off at 1.25 GHz and at 1.175 GHz. This record gives the release run, which rebuilt both layouts from an
empty folder at commit 6198c78 and ran the sign-off of all four configurations with the release bars and the own
checks. The run record Layouts of release 1.3 gives the synthesis and routing trials that led to these layouts.

The release run
---------------

The run started from a fresh clone of commit 6198c78, with an empty build folder, at 20:39 and ran ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make grade-release`` (UTC, 27 December 2026). It ended at 21:55, after 75 minutes, and ``make signoff`` ended with exit status 0. It did not have the
machine to itself: a CI test clone ran beside its first 30 minutes. The memory in use, sampled every 10 s, peaked
at 43.2 GB of 48 while both 1.25 GHz sign-offs and CI's mutant runs went side by side, so that figure is an upper
bound for the run alone.

- Synthesis wrote release 1.3's netlist byte for byte equal to that of the working build, and both final layouts
  (DEF and GDS) came out equal to those of commit 9112467, from which the committed views, the pictures and the
  figures of ``runs/signoff.csv`` were taken. Sign-off's record check found 20 of 20 figures within 2% of
  ``runs/signoff.csv`` on every configuration.
- ``signoff run --release`` on the four configurations:

  ==========================  =======  ============  =========  ========  ==================
  Configuration               Verdict  Checks        Setup      Hold      Static drop, worse
  ==========================  =======  ============  =========  ========  ==================
  ``wadena_bpu_a_1250``       PASS     31 passed     +43.3 ps   +3.9 ps   1.26%
  ``wadena_bpu_b_1250``       PASS     31 passed     +25.8 ps   +4.5 ps   1.34%
  ``wadena_bpu_a_1175``       PASS     29 passed     +94.3 ps   +3.9 ps   1.19%
  ``wadena_bpu_b_1175``       PASS     29 passed     +76.8 ps   +4.5 ps   1.26%
  ==========================  =======  ============  =========  ========  ==================

  Setup is at 800 ps for the 1.25 GHz configurations and at 851 ps for the 1.175 GHz ones, each at the worst corner
  and mode. The 1.175 GHz configurations hold no fault or committed view of their own, so those two checks are not
  applicable there, and no configuration lists a sign-off item in ``signoff/pending``. Every bench, gate-level,
  coverage and mutant check passed on all four, with 100% of lines and branches and 29 of 30 mutants, 19 of 20 in
  control logic, caught. The survivors are mutants 19 and 95, as in every release.
- Every own check passed: the area budget (47.7 um2 of 75), no overflow before detailed routing, the floorplan and
  pin checks (54 items), the SLVT share (24.81% and 11.12%), no hold cell on a macro input, the routed and result
  checks, the clock checks of both layouts, equivalence of both final netlists with the patched RTL, the four-state
  runs (12), the scan shift of both, the bench's short runs with the freeze and read reset runs on both final
  netlists from a random start and from all ones (28), the timing models against the port budgets, the views check,
  the bench at 6 and 12 tables and the read-data holding check (1,722 captures, none within 800 ps of a load, the
  closest 20.2 ns). Three runs of the bench at other table counts stood open under their rows. The end of the run's
  log::

      signoff: rows of signoff/pending that stood open in the own checks:
      table-bench: OPEN table_bench_6_directed  6 tables test=directed,seed=9 fails and stands open in
          signoff/pending
      table-bench: OPEN table_bench_12_directed 12 tables test=directed,seed=9 fails and stands open in
          signoff/pending
      table-bench: OPEN table_bench_12_count_freeze 12 tables test=count_freeze,seed=10 fails and stands open in
          signoff/pending
      SIGNOFF PASS wadena_bpu_a_1250: 31 passed; not applicable: frozen, antenna, levels
      SIGNOFF PASS wadena_bpu_b_1250: 31 passed; not applicable: frozen, antenna, levels
      SIGNOFF PASS wadena_bpu_a_1175: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS wadena_bpu_b_1175: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      signoff: PASS, every check passed or stands open under its row

- The release 1.0 layouts were not built, and releases 1.1 and 1.2 were not rebuilt. Their release records give
  their last release runs, at commits 32e98c9 and ec332e6.

Sign-off's figures
------------------

=============================  ======================  ======================
Figure (sign-off)              Revision A              Revision B
=============================  ======================  ======================
Setup at SS, 800 ps            +43.3 ps                +25.8 ps
Setup at SS, 851 ps            +94.3 ps                +76.8 ps
Hold at FF                     +3.9 ps                 +4.5 ps
Scan shift setup, 800 ps SDC   +168.5 ps               +196.5 ps
Static drop VDD / VSS, 800 ps  1.26% / 1.19%           1.34% / 1.16%
Static drop VDD / VSS, 851 ps  1.19% / 1.12%           1.26% / 1.09%
Power on the workload          260.1 / 244.9 mW        259.5 / 244.3 mW
Placed cells                   45,736                  45,042
``clk`` skew (sign-off)        19.9 ps                 24.8 ps
Synthesized cells              39,590                  39,590
=============================  ======================  ======================

Power is given at 800 and at 851 ps. Every figure through a macro rests on the macros' typical-only views, and the
static drop on their Liberty power with 2.66 mW (800 ps) or 2.5 mW (851 ps) added for each macro, so those are
estimates.

Release manifest
----------------

``make grade-release`` wrote ``build/grade/release/MANIFEST.txt`` with 17 files and 975,727,116 bytes, from
commit 6198c78 with the working tree equal to it. The main files:

========================================================  ==================================================================
File                                                      SHA-256
========================================================  ==================================================================
``build/grade/synth/wadena_bpu.v``                        7c9bf152bc5238761eeb68c41ca5e399275a60b160cd7605af76c6f425ea285f
``build/grade/a/views/wadena_bpu_a_1250.gds``             3de2d3d8e4109be36f969b0d7ffd19e723e4a0cb0c39b1a5088bf7d0f8becf21
``build/grade/a/final.def``                               b880f8cce92a1eb24c08e43cd5b7141ff74fd92513ff0074631a3091a09e48e2
``build/grade/a/views/wadena_bpu_a_1250.spef``            cb4199c3dbd77887e90422a4b5dd285d14d69321fa96b65da0636d6bc3dd13d0
``build/grade/b/views/wadena_bpu_b_1250.gds``             74c6ba2a0ae19baeaaed95d4d35b04705e31309827b9ec7330a405ce4ebb284a
``build/grade/b/final.def``                               a96cc68e8170d04f08086235cf1876056b7b6eb6d6d3e2d6a533dfd0c4f9a36d
``build/grade/b/views/wadena_bpu_b_1250.spef``            d0c677f4d8a6434f1ac588ad56bc9b9d9307e0fde18b261c1ca4388fa7de21b2
========================================================  ==================================================================
