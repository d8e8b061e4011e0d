Wadena-BPU release notes
========================

Wadena-BPU is the conditional branch direction predictor of the server core, one flat ASAP7 hard macro at 1.175 GHz
in two revisions built from one frozen netlist, and a 1.25 GHz speed grade of both. These notes describe versions
1.3, 1.2, 1.1 and 1.0 of the hand-off. Version 1.3 is the one to integrate.

Version 1.3
-----------

Version 1.3 fixes two faults of the frozen RTL. Both are reached with legal input, and every earlier version
carries them: both revisions of versions 1.0, 1.1 and 1.2.

- An allocation record of the update unit never aged out. Once ``next_seq`` stood half the sequence-number space
  past the record (16,384 numbers at 11 tables), every later count write to the recorded way was dropped, and
  counted in DROPS, until 16 newer allocations pushed the record out. This follows any 16,384 requests without an
  allocation, for example with allocation switched off in CTRL. Version 1.3 retires each record at the edge after
  ``next_seq`` stands 2\ :sup:`SEQ_BITS-1` or more past it.
- A core reset after the core executed a register read, and before ``reg_ack``, let the core execute the read a
  second time and reload the read-data holding register a few hundred picoseconds or less before the port
  captured it, so ``reg_rdata`` could carry the counter's reset value, and in silicon a torn or metastable word.
  In version 1.3 the core reset leaves the acknowledge flag alone, so an acknowledged command is never executed
  again, ``reg_ack`` carries the word read before the reset, and the crossing's holding register is loaded only
  under the handshake.

Version 1.3 has the function of version 1.1 otherwise. Both revisions are synthesized at 800 ps from the copy of
the released sources with version 1.1's patches, the grade's and the fixes' (``eco/fixes/``), and placed, clocked and
routed anew in the grade's flow, in version 1.0's outline and with its pins. Each layout is signed off twice, at
1.25 GHz against the grade's limits and at 1.175 GHz against the base limits, so one layout of each revision serves
both clock rates. The fixes add 33.3 um2 of standard cells to version 1.2's netlist. Revision B's south band is one
placement row taller than revision A's, and B's router keeps less of M3 and M5 in reserve, so that B routes without
overflow (run record Layouts of release 1.3).

The testbench gains a directed case of a count write 2\ :sup:`SEQ_BITS-1` + 100 numbers after an allocation, and
a twelfth run, ``register_read_reset``, which sweeps a core reset across every ``clk`` offset of a read and over
lengths from 4 ``clk`` cycles to three ``reg_clk`` periods, every length up to 16 cycles and every second one
above, to keep the run short. Both fail on the earlier RTL and pass on version 1.3, at 6, 11 and 12 tables. A check
beside the bench (``make read-hold-check``) finds no load of the read-data holding register within 800 ps before
a capture by the port in that run, where the earlier RTL has one 0.171 ns before.

State
~~~~~

Version 1.3 is released at commit 6198c78. A fresh clone of that commit ran ``make signoff SIGNOFF_FLAGS=--release``:
it built both layouts byte for byte equal to those of commit 9112467, and ``signoff run --release`` gave SIGNOFF
PASS on both revisions at 1.25 GHz and at 1.175 GHz. Every own check passed, with three runs of the bench at other
table counts standing open (below, and run record Release 1.3).

===============================  ======================  ======================  ======================
Figure (revision A / B)          Version 1.2             Version 1.3, 1.25 GHz   Version 1.3, 1.175 GHz
===============================  ======================  ======================  ======================
``clk`` period at SS             800 ps                  800 ps                  851 ps
Setup, worst corner and mode     +19.5 / +33.9 ps        +43.3 / +25.8 ps        +94.3 / +76.8 ps
Hold, worst corner and mode      +3.9 / +4.6 ps          +3.9 / +4.5 ps          +3.9 / +4.5 ps
``clk`` skew at SS (own check)   22.9 / 19.5 ps          19.7 / 23.5 ps          the same layouts
Utilization (own check)          60.28% / 65.43%         60.49% / 65.34%         the same layouts
Static drop, worse rail          1.26% / 1.26%           1.26% / 1.34%           1.19% / 1.26%
Power on the workload            259.3 / 259.4 mW        260.1 / 259.5 mW        244.9 / 244.3 mW
Mutants caught, all / control    29 of 30, 19 of 20      29 of 30, 19 of 20      29 of 30, 19 of 20
===============================  ======================  ======================  ======================

Contents
~~~~~~~~

The abstracts and pin lists of version 1.0 stand for version 1.3 unchanged, and ``make grade-views-check`` compares
them. The timing models and scan chain descriptions are new, and replace version 1.2's under the same names in
``views/``. The large files are built by ``make signoff`` and listed with their size and SHA-256 digest by ``make
grade-release`` in ``build/grade/release/MANIFEST.txt``.

==============================================  ===================================================================
Item                                            Where
==============================================  ===================================================================
Fixes of the RTL, model, bench and design       ``eco/fixes/``, applied to ``build/grade/src`` after
description                                     ``eco/freeze/`` and ``eco/grade/``
Constraints of both modes                       ``grade/wadena_bpu_1250_func.sdc``, ``_shift.sdc`` (1.25 GHz),
                                                ``constraints/`` (1.175 GHz)
Settings and make rules                         ``grade/settings.mk``, ``grade/grade.mk``, ``tools/grade.mk``
Synthesized netlist                             ``build/grade/synth/wadena_bpu.v`` (``make grade-synth``)
Routed databases, final DEF and GDS             ``build/grade/REV/final.odb``, ``final.def``,
                                                ``build/grade/REV/views/wadena_bpu_REV_1250.gds``
Netlists with and without supplies, SPEF, SDC   ``build/grade/REV/views/``
Timing models at SS, TT and FF                  ``views/wadena_bpu_REV_1250_CORNER.lib``
Scan chain descriptions                         ``views/wadena_bpu_REV_1250_scan_chains.txt``
Abstracts and pin lists                         ``views/wadena_bpu_REV.lef``, ``views/wadena_bpu_REV_pins.csv``
Sign-off configurations and reports             ``signoff/wadena_bpu_REV_1250.toml``, ``_1175.toml``,
                                                ``build/flow/signoff/REV_1250/report.json``, ``REV_1175/``
==============================================  ===================================================================

Known limits
~~~~~~~~~~~~

The known limits of version 1.0 hold for version 1.3 too, but for the skew, which version 1.3 meets. Every timing
figure through a macro and the static drop rest on the macros' typical-only views and Liberty power, and are
estimates. Revision A stands 0.01 points under its utilization band's top, at 60.49%. At 6 and 12 tables the
bench's ``directed`` run fails at both counts and its ``count_freeze`` run at 12, for reasons of the bench, not of
the design, and the new tests pass at every count (README, Open items). Releases 1.0 to 1.2 keep both faults, and
their layouts and sign-offs are built at commit 95987db.

Version 1.2
-----------

Version 1.2 is the 1.25 GHz speed grade of both revisions, for the core's faster bin: ``clk`` at 800 ps at SS,
0.63 V and 100 C, with the function of version 1.1. ``reg_clk`` and scan shift stay at 100 MHz, and the port
budgets keep their external delays, so each port path has 51 ps less inside the block. Each grade revision keeps
version 1.0's outline, notch and pins, so it drops into version 1.0's place on the chip.

The grade's netlist is synthesized from version 1.1's patched copy at 800 ps, and adds 14.4 um2 of standard cells to
version 1.0's. Both revisions are placed, clocked and routed anew with the released flow scripts and the grade's own
constraints, in ``build/grade``. A stage of the grade's own between the clock tree and routing delays the earliest
registers and strengthens the latest leaves, so that the ``clk`` skew meets 25 ps, and the routing stage spreads
the cells twice as far around an overflow as before. The grade's testbench is version 1.1's with one more patch,
``eco/grade/tb.patch``, which sets the freeze bit in a fixed window of each random run, so that the freeze meets
traffic at any clock ratio.

State
~~~~~

Version 1.2 is released at commit ec332e6. A fresh clone of that commit ran ``make signoff SIGNOFF_FLAGS=--release``:
it built versions 1.0 and 1.1 again with layouts equal to their release digests, built both grade layouts, and
``signoff run --release`` gave SIGNOFF PASS on all six configurations. Every own check passed, apart from the clock
checks of versions 1.0 and 1.1, whose skew misses stand open in ``signoff/pending`` as they have since version 1.0
(run record Release 1.2).

The three versions side by side, at sign-off unless the row says otherwise:

===============================  ======================  ======================  ======================
Figure (revision A / B)          Version 1.0             Version 1.1             Version 1.2
===============================  ======================  ======================  ======================
``clk`` period at SS             851 ps                  851 ps                  800 ps
Setup, worst corner and mode     +36.1 / +34.6 ps        +36.1 / +34.6 ps        +19.5 / +33.9 ps
Hold, worst corner and mode      +3.1 / +4.9 ps          +3.0 / +4.9 ps          +3.9 / +4.6 ps
``clk`` skew at SS (own check)   34.9 / 29.0 ps, open    35.0 / 29.0 ps, open    22.9 / 19.5 ps
Utilization (own check)          59.90% / 65.20%         59.91% / 65.20%         60.28% / 65.43%
Static drop, worse rail          1.23% / 1.19%           1.23% / 1.19%           1.26% / 1.26%
Power on the workload            244.4 / 244.1 mW        244.4 / 244.1 mW        259.3 / 259.4 mW
Mutants caught, all / control    29 of 30, 19 of 20      29 of 30, 19 of 20      29 of 30, 19 of 20
Released at commit               5295f41                 32e98c9                 ec332e6
===============================  ======================  ======================  ======================

Version 1.0's figures come from its release record, version 1.1's from its own, and version 1.2's from the sign-off
runs of the grade layouts of commit c4e6227, which the release run at ec332e6 rebuilt byte for byte.

Contents
~~~~~~~~

The abstracts and pin lists of version 1.0 stand for version 1.2 unchanged, and ``make grade-views-check`` compares
them. The timing models and scan chain descriptions are new and committed in ``views/``. The large files are built
by ``make signoff`` and listed with their size and SHA-256 digest by ``make release``.

==============================================  ===================================================================
Item                                            Where
==============================================  ===================================================================
Constraints of both modes                       ``grade/wadena_bpu_1250_func.sdc``, ``_shift.sdc``
Settings and make rules                         ``grade/settings.mk``, ``grade/grade.mk``, ``tools/grade.mk``
Changes to the design description and bench     ``eco/grade/design.patch``, ``eco/grade/tb.patch``, applied to
                                                ``build/grade/src``
Skew stage                                      ``grade/clock_skew.tcl``
Synthesized netlist                             ``build/grade/synth/wadena_bpu.v`` (``make grade-synth``)
Routed databases, final DEF and GDS             ``build/grade/REV/final.odb``, ``final.def``,
                                                ``build/grade/REV/views/wadena_bpu_REV_1250.gds``
Netlists with and without supplies, SPEF, SDC   ``build/grade/REV/views/``
Timing models at SS, TT and FF                  ``views/wadena_bpu_REV_1250_CORNER.lib``
Scan chain descriptions                         ``views/wadena_bpu_REV_1250_scan_chains.txt``
Abstracts and pin lists                         ``views/wadena_bpu_REV.lef``, ``views/wadena_bpu_REV_pins.csv``
Sign-off configurations and reports             ``signoff/wadena_bpu_REV_1250.toml``,
                                                ``build/flow/signoff/REV_1250/report.json``
==============================================  ===================================================================

Known limits
~~~~~~~~~~~~

The known limits of version 1.0 hold for version 1.2 too, but for the skew, which version 1.2 meets. The static drop
is an estimate that rests on the macros' Liberty power with 2.66 mW added for each macro. Revision A's setup margin
at 800 ps, +19.5 ps, is the smallest of the three versions, on the history tap pointers launched by the redirect ID
registers that the skew stage delays. Revision B stands at 65.43% utilization, 0.07 points under its band's top.

Version 1.1
-----------

Version 1.1 adds CTRL bit 2, ``count_freeze``. While it is 1, none of the six statistics counters counts an event,
so software can read all six over one interval, and a counter write still sets its counter. A core reset clears the
bit. The specification, section Registers, gives the edge rule, and the interface document the collisions with
events and writes. Version 1.0 reads the bit as 0.

The change is an ECO on the released layouts of both revisions. It adds 11 cells to each: the bit's flip-flop, the
gate at its input, one gate in each counter's clock-gate enable and two cells on the read path. It moves no released
cell, pin, macro, power-grid shape or clock-tree buffer, and routes only the 33 nets whose pins change. The flip-flop
joins scan chain 8 of both revisions ahead of ``base_only``, which then holds 397 flip-flops and inverts.

State
~~~~~

Version 1.1 is released at commit 32e98c9. A fresh clone ran ``make signoff SIGNOFF_FLAGS=--release``: it built
version 1.0 again with layouts equal to its release digests, built both ECO layouts equal to those of ``build/``,
and ``signoff run --release`` gave SIGNOFF PASS on both revisions of both versions, with every own check passing
(run record Release 1.1). Nothing stands in ``signoff/pending``.

Contents
~~~~~~~~

The abstracts and pin lists of version 1.0 stand for version 1.1 unchanged, and ``make freeze-views-check`` compares
them. The timing models and scan chain descriptions are new and committed in ``views/``. The large files are built
by ``make signoff`` and listed with their size and SHA-256 digest by ``make release``.

==============================================  ===================================================================
Item                                            Where
==============================================  ===================================================================
Changes to the released sources                 ``eco/freeze/`` (patches), applied to ``build/freeze/src``
ECO scripts                                     ``eco/freeze_cone.py``, ``eco/freeze_eco.tcl``, ``eco/freeze.mk``
Synthesized netlist of the patched copy         ``build/freeze/synth/wadena_bpu.v`` (``make freeze-synth``)
Routed databases, final DEF and GDS             ``build/freeze/REV/final.odb``, ``final.def``,
                                                ``build/freeze/REV/views/wadena_bpu_REV_freeze.gds``
Netlists with and without supplies, SPEF, SDC   ``build/freeze/REV/views/``
Timing models at SS, TT and FF                  ``views/wadena_bpu_REV_freeze_CORNER.lib``
Scan chain descriptions                         ``views/wadena_bpu_REV_freeze_scan_chains.txt``
Abstracts and pin lists                         ``views/wadena_bpu_REV.lef``, ``views/wadena_bpu_REV_pins.csv``
Sign-off configurations and reports             ``signoff/wadena_bpu_REV_freeze.toml``,
                                                ``build/flow/signoff/REV_freeze/report.json``
==============================================  ===================================================================

Known limits
~~~~~~~~~~~~

The known limits of version 1.0 below hold for version 1.1 too. Version 1.1's testbench reaches its goal on the
freeze bit in the random runs by chance: over 50 seeds its random test sees no edge at which the freeze drops an
event on 10 seeds at 851 ps and on 12 at 800 ps, though every compare passes. Sign-off's three random seeds reach
the goal at 851 ps, so version 1.1 passes sign-off, but at another clock ratio or seed the goal can fail. Version
1.2's testbench aims the freeze (run record Testbench of the 1.25 GHz grade). The ECO adds no buffer and no hold cell, and its
sign-off figures are within 0.1 ps of version 1.0's in setup and hold (run record Release 1.1). After a build from
an empty folder, ``make freeze`` built version 1.0 once more, with equal layouts. The make rules of version 1.2 remove
the cause (design review, finding 29).

Version 1.0
-----------

State
~~~~~

Version 1.0 is released from commit 5295f41. A fresh clone of that commit ran ``make signoff
SIGNOFF_FLAGS=--release``, and ``signoff run --release`` gave SIGNOFF PASS on both revisions at the specified
outline, with nothing in ``signoff/pending`` (run record Release 1.0). Later commits change only documents.

Contents
~~~~~~~~

The views that neighbouring blocks build against are committed in ``views/``. The large files are built by ``make
signoff`` and listed with their size and SHA-256 digest by ``make release`` in ``build/release/MANIFEST.txt``.

==============================================  ===================================================================
Item                                            Where
==============================================  ===================================================================
RTL and testbench                               ``rtl/``, ``tb/``, ``model/``
Frozen synthesized netlist                      ``build/synth/wadena_bpu.v`` (``make synth``)
Routed databases, final DEF and GDS             ``build/REV/final.odb``, ``final.def``, ``views/wadena_bpu_REV.gds``
Netlists with and without supplies, SPEF        ``build/REV/views/``
Constraints of both modes, as written out       ``build/REV/views/wadena_bpu_REV_func.sdc``, ``_shift.sdc``
Abstracts, timing models at SS, TT and FF       ``views/wadena_bpu_REV.lef``, ``views/wadena_bpu_REV_CORNER.lib``
Pin lists and the pin order                     ``views/wadena_bpu_REV_pins.csv``, the pin order document
Scan chain descriptions                         ``views/wadena_bpu_REV_scan_chains.txt``
Sign-off reports                                ``build/flow/signoff/REV/report.json``
==============================================  ===================================================================

REV is ``a`` or ``b``. The integration notes describe how to use each view.

``make release`` wrote the manifest from the build of that clone, and the run record Release 1.0 gives the digests
of its main files.

Known limits
~~~~~~~~~~~~

- Every timing figure through a macro rests on the macros' typical-only views, with a 10% derate, and the static
  drop on their Liberty power with 2.5 mW added for each macro. These figures are estimates.
- The block's own static drop of 1.23% (A) and 1.19% (B) leaves 0.77% and 0.81% of the 2% limit to the chip grid
  up to the block's M9 straps.
- The ``clk`` skew at SS, 34.9 ps (A) and 29.0 ps (B), misses the specification's 25 ps target; sign-off's clock
  checks pass.
- Mutants 19 and 95 survive sign-off's mutants check. They are proved equal from the first clear after a core
  reset on, not before it.
- The design places about 45,000 cells, against the requirements' estimate of about 78,000. That is the full
  design at 11 tagged tables. It was neither padded nor cut.
- The timing models leave out the bounds of the clock crossings inside the block.

Rebuilding
~~~~~~~~~~

From a clean checkout, ``make signoff`` synthesizes the RTL, builds both revisions to GDS, writes the views and runs
``signoff`` on both revisions and the project's own checks. The flow runs at the pinned thread count of 8 in
``flow/config.mk``, and at that count it repeats exactly. ``make repeat-check`` rebuilds revision A in
``build/repeat`` and compares the SHA-256 digests of its final DEF and GDS with the first build's. The flow of
commit 6b7bcee built the same final DEF and GDS files of both revisions in a trial folder and in ``build/``, byte for
byte.
