Sign-off at the specified outline
=================================

Both revisions were built at commit e0650bc, on the outline of 219.906 x 144.180 um (revision B from x = 16.128 um),
with the SLVT clock tree, and each passed a whole ``signoff run`` with ``--record``: revision A at commit f2fa597
(``build/flow/signoff/a_run6``) and revision B at commit 7cacb79 (``build/flow/signoff/b_run4``). The commits in
between change documents, run records and the view rules' list only. Both verdicts are SIGNOFF PASS with the
die-area goals, and ``runs/signoff.csv`` holds their figures.

A fresh clone of commit cb4f5d3 then ran ``make signoff`` end to end in its own empty build folder, in about 85
minutes beside a CI run: both sign-off runs gave SIGNOFF PASS again, with the record check against
``runs/signoff.csv`` passing, and every own check passed (pin comparison 34 of 34, SLVT, macro hold, routed checks,
equivalence of both final netlists, four-state, scan shift, the testbench's short runs on both routed netlists in 232
and 242 s, the timing models and the committed views). Its final DEF and GDS equal those of ``build/``.

The layouts repeat exactly. ``make final`` was run three times at the pinned thread count of 8: once from the clock
tree stage and twice from the floorplan. Each time the final DEF, database and GDS of both revisions had the same
SHA-256 digest as the first.

Figures
-------

========================================  ========================  ========================
Figure                                    Revision A                Revision B
========================================  ========================  ========================
Verdict                                   SIGNOFF PASS, 30 checks   SIGNOFF PASS, 30 checks
Setup, func, SS / TT / FF (ps)            +42.2 / +151.9 / +190.3   +31.3 / +153.9 / +194.5
Hold, func, FF / TT / SS (ps)             +3.6 / +11.5 / +17.4      +4.5 / +14.5 / +24.1
Setup, shift, SS (ps)                     +215.0                    +185.0
Static drop, VDD / VSS                    1.60% / 1.77%             1.19% / 1.16%
Power, workload at TT                     244.2 mW                  244.2 mW
Clock skew, clock latency (sign-off)      33.6 ps, 200.7 ps         23.7 ps, 189.9 ps
Port register skew, worst                 12.5 ps (limit 42.6)      12.0 ps (limit 42.6)
Clock slew at register pins, TT           40.9 ps (limit 60)        32.0 ps (limit 60)
Bounding box                              31,706.0 um2              29,380.7 um2
Placed cells, router violations           44,728, 0                 45,719, 0
Mutants, in control logic                 29 of 30, 19 of 20        29 of 30, 19 of 20
Coverage, lines and branches              100%, 100%                100%, 100%
========================================  ========================  ========================

Revision A's drop is higher than at the old outline (1.19%), at the same power, on the denser core. Its worst points
are clock buffers of the macro chains: ``clkbuf_macro_49_0`` at (138.6, 56.4) um on VDD and ``clkbuf_macro_11_0``
at (97.3, 37.8) um on VSS. Both stand in the row gap, where the SLVT chain buffers sit beside the tree's upper
buffers. Revision B's worst points are a table macro of table 1 on VDD and a leaf clock buffer on VSS.

The project's own checks of the same layouts: utilization 59.85% (A) and 65.37% (B) on the notched core, SLVT share
13.64% and 12.65%, no hold cell on a macro input, 34 of 34 items of the floorplan and pin comparison, the timing
models within their port budgets (the update inputs tightest, 80.4 and 82.6 ps to spare), and the committed views
equal to the built ones. The routing stage's global route left 11 (A) and 9 (B) overflow markers, which stand open.

Closure by class
----------------

Each class below was held on both revisions. The figures before are those of the sign-off runs of commit 120c7b6 on
the old outline (run record Sign-off runs of commit fe69e0a), the figures after are those above and of the
project's own checks, given as revision A / revision B.

==========================  ==========================  ==========================  ==================================
Class                       Before (old outline)        After                       What moved it
==========================  ==========================  ==========================  ==================================
Setup at SS, func (ps)      +31.3 / +34.3               +42.2 / +31.3               The new outline and the SLVT
                                                                                    tree, not traced further
Hold at FF (ps)             +4.8 / +4.0                 +3.6 / +4.5                 The ECO's 5 ps margin on the
                                                                                    flow's extraction
Scan shift setup at SS      +254.0 / +212.2             +215.0 / +185.0             Nothing binding
(ps)
Overflow before detailed    20 / 26                     11 / 9                      The outline and arrangement
routing                                                                             (open, see above)
Router violations           0 / 0                       0 / 0                       --
Slew, capacitance, fanout   0 / 0 over                  0 / 0 over                  --
Clock slew at register      under 60, passed            40.9 / 32.0 at TT           --
pins (ps)
Static drop, worst rail     1.19% / 1.31%               1.77% / 1.19%               Denser core, SLVT chain
                                                                                    buffers in the row gap
SLVT share                  14.64% / 8.81%              13.64% / 12.65%             SLVT tree buffers
Hold cells on macro inputs  0 / 0                       0 / 0                       --
Pin comparison              pass                        pass, 34 of 34 items        --
==========================  ==========================  ==========================  ==================================

Worst paths
-----------

``make worst-paths`` lists the ten worst setup ends at SS and the five worst hold ends at FF in the functional mode,
on the flow's own extraction of the final layouts, which read 3.8 ps (A) and 4.5 ps (B) worse than sign-off's. These lines are from
revision A (slack in ps, start, end, cells on the path):

.. code-block:: text

    38.4  u_regs.g_counter[2].count[0]      u_regs.g_counter[2].count[31]          22
    38.9  u_regs.g_counter[5].count[1]      u_regs.g_counter[5].count[31]          24
    39.7  u_regs.g_counter[4].count[1]      u_regs.g_counter[4].count[31]          21
    39.8  u_regs.g_counter[5].count[1]      u_regs.g_counter[5].count[30]          25
    41.3  u_regs.g_counter[0].count[0]      u_regs.g_counter[0].count[31]          24
    42.5  u_update.g_record[4].table_number u_update.g_table_write[5].write_enable 17
    43.8  u_update.g_record[4].table_number u_regs.g_counter[4].u_gate_count      17
    44.0  u_update.g_record[13].table_number u_update.g_table_write[8].write_enable 17
    45.7  u_update.token[270]               u_update.g_table_write[4].write_enable 17
    45.9  g_table[8].u_table.slot_hit[1]    u_select.chosen_available[15]          16

Revision B's worst ten are the same counters and the way match of tables 1, 2 and 9 from the macro read data to
the victim way registers (+31.9 to +42.8 ps, 10 to 12 cells).

The statistics counters bind first. Each is a 32-bit increment whose carry crosses 21 to 25 cells. The next are the recent-allocation compares of
the update unit, which fan each record's table number out to the write enables of all eleven tables across the
tile rows, and the way match behind the table macros, which starts from the macro's typical-only read arc. The next
attempt would give the counters a faster carry in synthesis, which the RTL freeze allows only with a reason from a
report, and would place the write enable logic of each table in its tile's channel.

The five worst hold ends of revision A are update token inputs (+3.7 to +5.6 ps) and a scan input fed straight from
another register's output (+5.5 ps). In revision B all five are scan inputs fed straight from a register (+5.1 to
+6.3 ps). Each already carries the ECO's padding to its 5 ps margin on the flow's extraction.

What was not run
----------------

``signoff run --release`` was not run, because ``signoff/pending`` still lists the overflow before detailed routing,
and an open row blocks the release.
