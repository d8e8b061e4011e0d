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

A fresh clone of commit 5295f41, the commit that added this record, ran ``make signoff SIGNOFF_FLAGS=--release``
with an empty build folder, beside the CI run below. It synthesized the RTL and built both revisions to GDS and
their views in 18 minutes. ``signoff run --release`` then gave SIGNOFF PASS on revision A in 28 minutes and on
revision B in 27 minutes, 31 checks passed on each and the record check among them (20 of 20 figures within 2% of
``runs/signoff.csv``); frozen, antenna and levels had nothing to judge, and report.json gives ``release: true`` for
both. The lock check compared both limits files with their locked copies. The final DEF and GDS files of both
revisions equal those of ``build/`` byte for byte (SHA-256 digests compared).

The own checks of ``make signoff`` then passed in the same clone: the overflow check (no overflow before
detailed routing in either revision), the floorplan, pin and scan check (34 passed), the SLVT share (15.14% and
13.07%), no hold cell on a macro input, the routed checks and the results against the pending list, equivalence
of the synthesized and both final netlists with the RTL (exit 0 each), the four-state runs, the scan shift of
every chain in both revisions, the testbench's ten short runs on both routed netlists, the timing models against
the port budgets (831 arcs in each), and the committed views (13 of 13 current). The whole ``make signoff`` took
97 minutes.

A second fresh clone of commit 5295f41 ran ``.ci/run`` with an empty HOME and CI=true: 23 passed, 0 failed, in
49 minutes.

Manifest
--------

``make release`` in the clone wrote ``build/release/MANIFEST.txt`` for commit 5295f41, 17 files and 973,427,597 bytes:

===========  ================================================================  ======================================
Bytes        SHA-256                                                           File
===========  ================================================================  ======================================
5,518,179    ee8c3a84392f78fc5590f450d278f203f9c64f748ea4d33345650d2d8302c808  ``build/synth/wadena_bpu.v``
104,698,786  42e81019e909f3ff546c845bb6505fd9703ef82c8fe634d5264e895fad44ec07  ``build/a/views/wadena_bpu_a.gds``
93,843,878   5e71d93771b0f47861cf1f1b3182c8ba1b63fcc750a39e6d5f3436df5a7b01a7  ``build/a/final.def``
174,754,254  aee699f24d8b76caaee1aa3029efbdc56cf92156b6138b3da148f7b8b5a21393  ``build/a/final.odb``
83,866,940   a3bb0b968754399e5230e4133ebe673e5b0aaab9105c0581ceaa5782069930b1  ``build/a/views/wadena_bpu_a.spef``
17,342,548   b463f6dd075c243294ae569c5377636048ae4657f37eae7ced77fb094b779282  ``build/a/views/wadena_bpu_a.v``
25,546,630   4270c26333229cf0d17e322ac7e402ae3c7d7e5cc2bd7d09b8275cfaecdcdb81  ``build/a/views/wadena_bpu_a_power.v``
309,979      711a66f7191dc52d14e30f2f31f2fb6b77c886d85bf164db4980765f312af66a  ``build/a/views/wadena_bpu_a_func.sdc``
310,746      5284100233572c32a4af9ffdb8d25677279ee3a7b47d7076ddde30c0efe6d64a  ``build/a/views/wadena_bpu_a_shift.sdc``
100,480,482  2ea2e5b0c8a3c305c3ad8f723c914266811fd8ff77d6e8daa85b6b8a011833b0  ``build/b/views/wadena_bpu_b.gds``
88,149,293   ccee3ed3e0f006ccf29f514598868fe5c0124e0768e4ef944a3096c37373a498  ``build/b/final.def``
157,888,943  e8dc410c94ab6aa017545d5ccface6bcc3fa0897ab5529fad36898c22331b5f1  ``build/b/final.odb``
84,589,224   4e7e07310ab4fcd9bfcc27ec472ddbe4ecd4a85f35b80d40f689ea996f9db2bd  ``build/b/views/wadena_bpu_b.spef``
14,515,120   54853d37d84b4f3c11941451d1fab2610348a708cafdc02bff0b4a292f56ba50  ``build/b/views/wadena_bpu_b.v``
20,985,766   020de0cb67930af34d58403cdef9bebfb2b20f49cc0ddd9ac9a86dcca4339e80  ``build/b/views/wadena_bpu_b_power.v``
313,031      72aa1ed29468ce5d08237da929015ff7dcc642241bf5eb6d81402db24a74faba  ``build/b/views/wadena_bpu_b_func.sdc``
313,798      e5c27e37e0f21f11d1d92f6c6e3b0d2af4810d5d3a9e6a72153a6b591536124b  ``build/b/views/wadena_bpu_b_shift.sdc``
===========  ================================================================  ======================================

