Wadena-BPU release notes
========================

Wadena-BPU is the conditional branch direction predictor of the server core, one flat ASAP7 hard macro at 1.175 GHz
in two revisions built from one frozen netlist. These notes describe version 1.0 of the hand-off.

State
-----

Version 1.0 is not released yet. Both revisions pass a whole sign-off run at the specified outline (run record
Sign-off at the specified outline), but ``signoff/pending`` still lists the global routing overflow before detailed
routing, and a listed item blocks the release. The README lists that item and the other open ones: revision A's
clock skew at SS, mutants 19 and 95, and the small share of the drop limit that revision A leaves to the chip grid.
Once they are closed, ``signoff run --release`` on both configurations makes the release.

Contents
--------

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

The manifest of the layouts of commit e0650bc, written at commit 4b1f836, gives these digests for the main files:

==================================  ===========  ====================================================================
File                                Bytes        SHA-256
==================================  ===========  ====================================================================
``build/synth/wadena_bpu.v``        5,518,179    ee8c3a84392f78fc5590f450d278f203f9c64f748ea4d33345650d2d8302c808
``build/a/final.def``               101,270,522  7cc01ff5a13434f5e4b10d60a90932d4f2efc54a688bf6ff26da48ec0a5e4698
``build/a/views/wadena_bpu_a.gds``  112,121,282  d1c5b002408787f21d5f388eaaadea012873bc0b5f7efc4e3dcacb408dbceb60
``build/b/final.def``               95,032,739   288668e3089fda85e759d836c8420ed3ff4a02de947cdf198e64b4963578925c
``build/b/views/wadena_bpu_b.gds``  107,106,440  7b77bf3def955b26deff3eb1985a024f1ce876d067cbc1a864e1f5cebffc0425
==================================  ===========  ====================================================================

Known limits
------------

- Every timing figure through a macro rests on the macros' typical-only views, with a 10% derate, and the static
  drop on their Liberty power with 2.5 mW added for each macro. These figures are estimates.
- Revision A's static drop of 1.77% leaves 0.23% of the 2% limit to the chip grid up to the block's M9 straps.
- The design places about 45,000 cells, against the requirements' estimate of about 78,000. That is the full
  design at 11 tagged tables. It was neither padded nor cut.
- The timing models leave out the bounds of the clock crossings inside the block.

Rebuilding
----------

From a clean checkout, ``make signoff`` synthesizes the RTL, builds both revisions to GDS, writes the views and runs
``signoff`` on both revisions and the project's own checks. The flow runs at the pinned thread count of 8 in
``flow/config.mk``, and at that count it repeats exactly. ``make repeat-check`` rebuilds revision A in
``build/repeat`` and compares the SHA-256 digests of its final DEF and GDS with the first build's. At commit e0650bc
the flow was rebuilt three times in ``build/`` (once from the clock tree stage, twice from the floorplan), and each
time the final DEF, database and GDS of both revisions kept their digests. A fresh clone of commit cb4f5d3, built by
``make signoff`` in its own empty build folder, gave final DEF and GDS files of both revisions with the same digests
(compared by ``scripts/compare_builds.py``, the comparison step of ``make repeat-check``).
