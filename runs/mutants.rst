Mutants after the sign-off runs
===============================

The whole sign-off runs of commit 35d0fc0 passed the mutants check at 28 of 30 mutants in the whole design and 19 of
20 in control logic, with mutants 19, 26 and 95 alive. The runs of commit fe69e0a, with a better race case in the
testbench and a rank ladder case that draws only fresh blocks, also caught 28 and 19, with mutants 19, 29 and 95
alive. After the count case described below, a run of ``signoff run --only bench,coverage,mutants`` caught 29 of 30 and
19 of 20, with mutants 19 and 95 alive, and so did the whole runs of both revisions at commit 120c7b6.

===  =======  =============================================================================================
#    Draw     Change
===  =======  =============================================================================================
19   all      ``rtl/bpu_update.sv:573``, bit 2 of the clear's write row inverted in table 1's write logic
26   all      ``rtl/bpu_update.sv:490``, bit 2 of record 14's table number stuck at 0 in the recent-allocation
              check
29   all      ``rtl/bpu_update.sv:479``, the provider compare stuck at 0 in table 3, way 2's count write
95   control  ``rtl/bpu_history.sv:119``, ``append`` stuck at 1 in the checkpoint write flag ``dirty``
===  =======  =============================================================================================

Mutant 26
---------

The broken compare takes a record of an allocation in table 7, way 2 for one in table 3, way 2. An older token's
count write to table 3, way 2 is then dropped although no allocation has taken that way. The race cases of the
directed run only returned stale tokens, whose writes must be dropped, so none could see a write dropped wrongly.
The directed run now has a case that climbs one slot of a block through all eleven tables in each of 16 rounds
and then returns the kept tokens from the lowest table up. Each count write must stand, and must make its table
the provider, and DROPS must read 0 at the end. Eleven allocations a round and 16 records share no factor, so
every table's allocation lands on every record. A run of ``signoff run --only mutants`` catches mutant 26 in round
8 (29 of 30 and 19 of 20). The case also fails on a scratch copy of the model that drops the same write.

Mutant 29
---------

The mutant drops the count write of table 3, way 2 when slot 7 names it as provider. The rank ladder case had
reached that way by chance through slot 7, and lost it once it drew only blocks that hit no table. The directed run
now has a case that climbs each slot through all eleven tables in six blocks a row, so that every slot names every
table and way as provider once, and brings each new entry and the one below it back to rank 0, so that each count
write decides the next prediction. It requires a write that stood for each of the 528 slot, table and way triples.
With the mutant applied to a scratch copy of the RTL the directed run fails on seeds 1 to 40, and a scratch
testbench that skips way 5 fails the completeness check.

Mutant 19
---------

The mutant writes table 1's rows in another order during the reset and the clear: row 4 first, then every row but
4. Every row still gets the cleared contents before ``req_ready`` and ``upd_ready`` rise. A request reads table 1
two edges after the last clear write at the earliest, an update in flight at the reset is dropped or overwritten
by the clear, and a reset during the clear starts it again from the first row. ``STATUS`` reads the clear
sequencer, not the row. No sequence at the ports tells the two designs apart, so no test is added.

Mutant 95
---------

The mutant holds the checkpoint write flag high, so that the history state is written into the entry of the
current ID in every cycle without a redirect. Once the clear has ended and the flag is low, that entry already
equals the history registers: after the clear they hold the reset state under ID 63, which the clear writes to
entry 63, an append sets the flag, and the flag falls only after a cycle that writes the registers into the entry.
Every extra write therefore stores the word that is already there, and the bypass, the restores and the stalls do
not depend on the flag. No sequence at the ports tells the two designs apart. An assertion of this property held
over about 96,000 checked cycles of the ten runs in a scratch copy of the RTL, and failed without the flag
condition. Neither equivalence is proved formally.
