First sign-off run of revision B
================================

The first whole sign-off run of revision B read the final layout of the flow at commit 35d0fc0 (``make final-b``,
then ``signoff run signoff/wadena_bpu_b.toml --record``), from the same synthesized netlist as revision A. It took
27 minutes on 8 threads, beside a mutants run on 4 threads. Its verdict was SIGNOFF PASS, and it added revision B's
figures to ``runs/signoff.csv``.

::

    PASS  ir           2 of 2 items passed
          drop/VDD: 1.1907 % (at most 2), 8.33 mV at g_table[0].u_table.u_regfile_high.u_macro (23.944, 24.48)
          drop/VSS: 1.0951 % (at most 2), 7.67 mV at u_base_table.u_regfile_low.u_macro (229.512, 70.8)
    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.028181 ns, u_regs.g_counter[4].count[1] to u_regs.g_counter[4].count[31]
          hold/func/FF: 7.5e-05 ns, upd_mispredict[4] to u_update.mispredict[4]
    SIGNOFF PASS wadena_bpu_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is the one that CI routes: revision B's die starts at the strip's east edge, its kept pins have
revision A's coordinates (``make check-pins``, 0 pins differ, 0 off revision B's tracks), and its tiles and
checkpoint pair stand where they stand in revision A. Placement and the clock tree are its own.

=================================  ===============  ===============
Figure                             Revision A       Revision B
=================================  ===============  ===============
Setup slack, worst corner          +25.4 ps         +28.2 ps
Hold slack, worst corner           +2.0 ps          +0.1 ps
Power, workload                    244.3 mW         244.1 mW
Static drop, VDD and VSS           1.19%, 1.10%     1.19%, 1.10%
Placed cells (sign-off's count)    45,498           44,171
Utilization on the notched core    54.60%           58.99%
Hold cells on macro inputs         7                0
Global routing overflow markers    16               27
=================================  ===============  ===============

Hold in revision B is met by 0.075 ps at FF on an update input, whose path is one port buffer and a short wire to
the input register. The flow's own extraction read the worst hold at FF as +3.1 ps, above the ECO's margin of
3 ps, so the ECO left it. The margin is kept, because sign-off passes and a change would rebuild both revisions.

Not judged by this run: the project's own scan shift, four-state and equivalence runs on the final netlist, which CI
runs. The mutants check passed at 28 of 30 and 19 of 20, with the same three survivors as revision A.
