Worst ends of releases 1.0 and 1.1
==================================

``make worst-paths`` and ``make freeze-worst-paths`` list the ten worst setup ends at SS and the five worst hold
ends at FF in the functional mode, on the final layouts and their extracted wires. The release 1.0 lists are those
of the released layouts (flow of commit 6b7bcee), and the release 1.1 lists those of the ECO layouts of commit
55fcc23, which the release run rebuilt byte for byte. The figures are the flow's own timing, which reads 4 to 8 ps
below sign-off's, and every path through a macro rests on its typical-only view, so those are estimates.

Setup at SS
-----------

The 32-bit statistics counters bind in revision A. Each increment is a carry chain of 21 to 25 cells from the
counter's lowest bits to its top bit, and the ECO leaves those chains as they were. The freeze gate adds one SLVT
OA21 to the DROPS counter's clock-gate enable, whose path from the recent-allocation records through the drop
check is 18 cells long, so that enable moves into the list at +31.9 ps (A) and +33.6 ps (B). In revision B the
table reads bind: a macro's read data at its typical-only view goes through the way match into the victim way
register.

====  =================================================  ============  ============  =============  =============
Rank  End (revision A unless named)                      1.0 A (ps)    1.1 A (ps)    1.0 B (ps)     1.1 B (ps)
====  =================================================  ============  ============  =============  =============
1     ``u_regs.g_counter[2].count[31]``,                 +31.6         +31.6         --             --
      MISPREDICTS carry chain
2     ``u_regs.g_counter[4].u_gate_count`` enable,       --            +31.9         --             +33.6
      DROPS check and freeze gate
3     ``u_regs.g_counter[1].count[31]``, UPDATES carry   +33.8         +33.8         --             --
4     ``u_select.chosen_available[42]``, table 7 slot    +35.3         +35.3         --             --
      hit into the selection
5     ``u_regs.g_counter[4].count[31]``, DROPS carry     +36.3         +35.7         --             --
6     ``u_regs.g_counter[5].count[30]`` and ``[31]``,    +39.2, +40.8  +39.2, +40.7  --             --
      REDIRECTS carry
7     ``g_table[9].u_table.victim_way[0]``, macro read   +39.5         +39.5         --             --
      and way match
8     ``u_regs.g_counter[3].count[31]``, ALLOCATIONS     +41.3         +41.0         +32.8          +32.6
      carry
9     ``u_history.g_table[7].index_fold[3]``, tap        +41.7         +41.7         --             --
      pointer into the fold
10    ``u_regs.g_counter[0].count[31]``, REQUESTS carry  +41.8         --            +33.0          +32.9
B1    ``g_table[8].u_table.victim_way[2]``, ``[0]``,     --            --            +26.5, +33.3,  +26.5, +33.3,
      ``[1]``, macro read and way match                                              +35.4          +35.4
B2    ``g_table[2].u_table.victim_way[1]``, ``[0]``,     --            --            +37.9, +41.7   +37.9, +41.7
      macro read and way match
B3    ``u_update.g_table_write[10].counts[0]``, token    --            --            +40.3          +40.3
      count into the table write
B4    ``u_history.g_table[3].tap_pointer[9]``,           --            --            +41.3          +41.3
      redirect ID into the restore
B5    ``u_regs.g_counter[0].count[30]``, REQUESTS carry  --            --            +43.0          --
====  =================================================  ============  ============  =============  =============

A dash means that the end is not among that layout's ten worst. Rows B1 to B5 are revision B's own ends.

Hold at FF
----------

The five worst hold ends are scan inputs, fed straight from the previous flop's output with no cell between them,
but for one register port input in revision B. A scan input's margin is the flop's clock-to-output against its
hold time and the skew between two neighbouring leaves. The ECO moved none of these flops, so the lists agree to
0.1 ps.

====  =====================================================  ========  ========
Rank  End                                                    1.0 (ps)  1.1 (ps)
====  =====================================================  ========  ========
A1    ``u_update.g_table_write[6].counts[23]`` SI            +5.3      +5.3
A2    ``g_table[4].u_table.match_tag[7]`` SI                 +5.5      +5.5
A3    ``u_update.g_table_write[7].count_mask[0]`` SI         +5.6      +5.6
A4    ``g_table[1].u_table.slot_way[1]`` SI                  +5.6      +5.6
A5    ``u_update.g_table_write[7].counts[28]`` SI            +5.7      +5.6
B1    ``u_select.chosen_available[6]`` SI                    +5.0      +5.0
B2    ``u_update.g_table_write[6].row[2]`` SI                +5.8      +5.8
B3    ``u_update.g_table_write[6].row[0]`` SI                +6.5      +6.5
B4    ``u_regport.command_addr[1]`` D, from ``reg_addr[1]``  +7.1      +7.1
      through its input buffer
B5    ``u_update.g_table_write[6].row[3]`` SI                +7.3      +7.4
====  =====================================================  ========  ========

Sign-off's hold figure is lower than these (+3.1 ps in revision A at release 1.0), because its own extraction and
derates differ from the flow's. Its worst ends are in each run's report (``build/flow/signoff/REV/timing/``).
