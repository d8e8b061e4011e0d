Sign-off runs of commit fe69e0a
===============================

These runs read the final layouts of the flow at commit fe69e0a, revision A's fourth whole run and revision B's
second (``make final``, then ``signoff run signoff/wadena_bpu_a.toml --record`` and the same for revision B, one
after the other). They took 25 and 22 minutes on 8 threads, beside a CI run. Both gave SIGNOFF PASS, and
``runs/signoff.csv`` holds their figures.

::

    SIGNOFF PASS wadena_bpu_a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
          setup/func/SS: 0.031293 ns, g_table[8].u_table.u_regfile_high.u_macro/rdata_out[45] to
                         g_table[8].u_table.victim_way[0]
          hold/func/FF: 0.004824 ns, u_update.g_table_write[4].counts[22] to u_update.token[191]/SI
          drop/VDD: 1.1913 %, drop/VSS: 1.1744 %
    SIGNOFF PASS wadena_bpu_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
          setup/func/SS: 0.03434 ns, u_regs.g_counter[1].count[0] to u_regs.g_counter[1].count[31]
          hold/func/FF: 0.004 ns, u_update.g_table_write[10].row[1] to u_update.base_write_slot_mask[3]/SI
          drop/VDD: 1.1907 %, drop/VSS: 1.3124 %

Changes since commit 35d0fc0
----------------------------

The layouts of commit 35d0fc0 passed sign-off with 7 hold cells on macro inputs in revision A and hold met by
0.075 ps in revision B. Two changes followed.

- The tree stage may now hang a macro pin's leaf up to three levels up the tree. Two levels had left a few table
  pins only 9 ps ahead of their feeding registers at FF. At the tree stage the leads at FF now lie between 20.3 and
  29.4 ps (A) and 17.7 and 28.6 ps (B), and no macro input misses hold before hold repair.
- The ECO brings every end to its hold margin of 5 ps, not only those that miss. While repair runs, the nets into
  the macros, their drivers and the drivers' inputs are held, and the ends that repair cannot reach get a delay
  cell at their own pin. Without the held nets the ECO put 1,297 hold cells into revision A, 7 of them in front of
  one table's data inputs. Padding only the misses to 5 ps left a hold miss of 2.5 ps at SS on an update input.

=================================  ===============  ===============  ===============  ===============
Figure                             A, 35d0fc0       A, fe69e0a       B, 35d0fc0       B, fe69e0a
=================================  ===============  ===============  ===============  ===============
Setup slack, worst corner          +25.4 ps         +31.3 ps         +28.2 ps         +34.3 ps
Hold slack, worst corner           +2.0 ps          +4.8 ps          +0.1 ps          +4.0 ps
Static drop, VDD and VSS           1.19%, 1.10%     1.19%, 1.17%     1.19%, 1.10%     1.19%, 1.31%
Power, workload                    244.3 mW         244.5 mW         244.1 mW         244.3 mW
Placed cells (sign-off's count)    45,498           45,934           44,171           45,487
Hold cells on macro inputs         7                0                0                0
Global routing overflow markers    16               20               27               26
=================================  ===============  ===============  ===============  ===============

The mutants check passed at 28 of 30 and 19 of 20 in both runs. Mutant 26 is now caught by the race case of the
directed run, and mutant 29, which the directed run caught before, survived, because the rank ladder case no
longer draws blocks that hit a table. The run record Mutants after the sign-off runs follows it up.

Runs at commit 120c7b6
----------------------

Both revisions were run once more, whole and without ``--record``, at commit 120c7b6, with the same layouts (the
flow's stages are unchanged since commit fe69e0a, and revision B's layout, rebuilt twice meanwhile, came out the
same) and the testbench that has since gained the count case and the mended rank ladder. Each took 26 minutes on
8 threads, beside a CI run. Both gave SIGNOFF PASS, now with the record check passing against ``runs/signoff.csv``
(20 of 20 figures within 2%). The mutants check caught 29 of 30 and 19 of 20 in both, with mutants 19 and 95 alive.

::

    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS wadena_bpu_a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wadena_bpu_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
