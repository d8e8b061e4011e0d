Release 1.0
===========

Release 1.0 hands over both revisions of Wadena-BPU from the frozen netlist, on the final layouts of the flow at
commit 6b7bcee: the power grid that collects the rails on M5 straps, the routing stage that starts detailed routing
from a global route without overflow, and the macro chains' first buffers away from the root buffer (run record
Overflow before detailed routing). ``signoff/pending`` is empty.

Sign-off runs with the record
-----------------------------

``signoff run signoff/wadena_bpu_REV.toml --record -j 8`` ran on both revisions in ``build/`` at commit e955b01,
one at a time, and gave SIGNOFF PASS on each: 30 checks passed, and frozen, antenna, levels and record had nothing
to judge. Revision A took about 25 minutes and revision B about 30, beside other work on the machine. The runs
wrote the figures in ``runs/signoff.csv``.

==========================================  ==================  ==================
Figure                                      Revision A          Revision B
==========================================  ==================  ==================
Setup slack, worst corner and mode (ps)     +36.1               +34.6
Hold slack, worst corner and mode (ps)      +3.1                +4.9
Scan shift setup at SS (ps)                 +199.4              +240.6
Placed cells                                44,910              44,792
Cell area (um2)                             6,383.4             6,396.8
Die area, bounding box (um2)                31,706.0            29,380.7
Power on the workload (mW)                  244.4               244.1
Static drop, worse rail                     1.23%               1.19%
Wire length (um)                            522,068             528,774
Clock skew in sign-off (ps)                 34.3                28.9
Router violations, DRC violations           0, 0                0, 0
Mutants caught, all and control             96.7%, 95.0%        96.7%, 95.0%
==========================================  ==================  ==================

Sign-off reads the hold slack at FF in the functional mode and the setup slack at SS. The mutants check passed at
29 of 30 mutants and 19 of 20 in control logic, with mutants 19 and 95 alive (run record Mutants after the sign-off
runs). The lock check compared both limits files with their locked copies. The DRC check ran the kit's deck on 66
(A) and 63 (B) of the die's windows. The drop and power figures rest on the macros' Liberty power with 2.5 mW
added for each macro, and every timing figure through a macro on their typical-only views, so they are estimates.

The project's own checks on the same layouts, run in ``build/``: ``make check-overflow`` (no overflow before
detailed routing in either revision), ``check-pins``, ``check-routed``, ``check-results``, ``ROUTED=final
check-slvt`` (15.14% and 13.07% SLVT) and ``check-macro-hold`` (no hold cell on a macro input), ``views-check``
(13 of 13 files current) and ``timing-model`` (831 port arcs in each SS model within their budgets, the update
inputs tightest at 70.5 ps and 65.5 ps to spare) all passed.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` runs in a fresh clone of the commit that adds this record, with an empty
build folder. This section is written when it ends.
