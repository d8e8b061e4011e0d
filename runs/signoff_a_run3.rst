Third sign-off run of revision A
================================

The third whole sign-off run of revision A read the final layout of the flow at commit 35d0fc0 (``make final-a``,
then ``signoff run signoff/wadena_bpu_a.toml --record``). It took 24 minutes on 8 threads. Its verdict was SIGNOFF
PASS, and it wrote revision A's figures to ``runs/signoff.csv``.

::

    PASS  structure    7 of 7 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD: 1.1914 % (at most 2), 8.34 mV at g_table[0].u_table.u_regfile_high.u_macro (23.944, 24.48)
          drop/VSS: 1.0954 % (at most 2), 7.67 mV at g_table[0].u_table.u_regfile_low.u_macro (42.456, 24.096)
    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.025361 ns, u_regs.g_counter[2].count[0] to u_regs.g_counter[2].count[31]
          hold/func/SS: 0.001981 ns, u_history.g_table[10].tap_pointer[4] to u_history.g_word[4].word_bits[8]/SI
    SIGNOFF PASS wadena_bpu_a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Causes and fixes
----------------

Scan outputs. The RTL ties ``scan_out`` low and synthesis buffers the tie. When the chains were stitched, the port
was taken off that net, but the buffer stayed and drove a net that kept the port's name. A netlist read back from
the DEF then gave each scan output two drivers. The stitch now removes a driver cone that is left without a load,
and the structure check passes.

Static drop. In the second run the worst node sat at a table macro, and every table macro read within 0.6 mV of it,
while the cells next to them read about 4 mV. The drop was inside the macro grid. A table macro draws about
12 mA, and its current climbs from the M5 straps to M8 through single-cut stacks, 32 a supply at an M8 pitch of
4.32 um, about 0.9 ohm together. With the macro M8 straps at 2.16 um the stacks double, and the drop fell from 14.5
to 8.3 mV. Global routing now leaves 16 overflow markers rather than 5, and detailed routing still ends with no
violation.

Hold cells at the macro inputs. The macro clocks now lead their feeding registers by a target of 25 ps at FF, not 15
ps. The hold cells on macro inputs fell from 177 to 7, all on two write-address bits of the two macros of one table
(``g_table[3]``). The tightest macro input setup slack at SS fell from 111.6 to 100.2 ps (``raddr_in``), and the
block's worst setup path is the 32-bit statistics counter at +20.6 ps on the flow's own extraction.

============================  ===============  ===============
Figure                        Second run       Third run
============================  ===============  ===============
Setup slack, worst corner     +41.1 ps         +25.4 ps
Hold slack, worst corner      +0.9 ps          +2.0 ps
Power, workload               243.9 mW         244.3 mW
Static drop, VDD and VSS      2.07%, 2.01%     1.19%, 1.10%
Hold cells on macro inputs    177              7
``clk`` skew at SS            81.8 ps          49.6 ps
Failed or open checks         3 open           none
============================  ===============  ===============

Not judged by this run: the hold cells on macro inputs (the project's own check, which still fails with 7), the scan
shift and four-state runs (``make checks``), and revision B. The mutants check passed at 28 of 30 and 19 of 20, and
the three survivors are listed in the README.
