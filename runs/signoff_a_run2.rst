Second sign-off run of revision A
=================================

The second whole sign-off run of revision A read the final layout of the flow at commit f38370e (``make final-a``,
then ``signoff run signoff/wadena_bpu_a.toml``). It took 36 minutes on 8 threads. Its verdict was SIGNOFF FAIL.

The layout faults of the first run are gone. Equivalence and the RTL comparison pass, the testbench passes on the
final netlist from three random starts and from all ones, power runs, and setup and hold are met at every corner in
both modes. The checks that failed did so only because their pending rows no longer matched a failure, and those rows
are removed. The misses that remain are these.

::

    OPEN  structure  drivers: 16 nets with drivers that can fight ... scan_out[0], scan_out[10] ...
    OPEN  ir         drop/VDD: 2.0713 % (at most 2), 14.5 mV at g_table[0].u_table.u_regfile_high.u_macro
                     drop/VSS: 2.0059 % (at most 2), 14 mV at g_table[0].u_table.u_regfile_low.u_macro
    OPEN  record     runs/signoff.csv has no row for wadena_bpu_a

============================  ===============  ===============
Figure                        First run        Second run
============================  ===============  ===============
Setup slack, worst corner     fail (equiv)     +41.1 ps
Hold slack, worst corner      -0.0003 ps       +0.9 ps
Power, workload               not run          243.9 mW
Static drop, VDD and VSS      not run          2.07%, 2.01%
Failed or open checks         11               3 open
============================  ===============  ===============

The drop peaks at the south-west tile, the far end of the mesh from the feed points, with 2.5 mW added for each macro.
The next run needs a denser M8 strap pitch or more M9 feed over the tile rows. The scan output drivers were not
looked at again. Revision B has not yet had a whole run.
