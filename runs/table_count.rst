Tagged table count
==================

The tagged table count was set after the first synthesis of the full RTL, at 851 ps at SS, with scan flops swapped
in at placement.

=============================  ===================  ===================
Figure                         11 tables            Source
=============================  ===================  ===================
Synthesized cells              39,279               ``make synth``, commit 25cb7fb
Without buffers and ties       39,250               ``make synth``
Registers                      6,015                ``make synth``
Placed cells, revision A       43,111               ``make place``, commit 341c006
Placed cells, revision B       43,088               ``make place``, commit 341c006
Macros                         26                   both
=============================  ===================  ===================

Placed cells exclude the 8,296 tap cells of revision A (7,338 of B) and the macros. Twelve tables would add one table's
way match and selection share and two macros, about 3,500 cells, so neither 11 nor 12 tables comes near the estimate
of 78,000 placed cells. The design is not padded to reach that figure.

The count stays at 11, the planned value, and not at 12, which would come nearer the estimate. At 12 tables the
indices take 84 bits of the token, which leaves 8 bits for the sequence number instead of 15. The recent-allocation
check compares sequence numbers modulo 2\ :sup:`SEQ_BITS` over a window of half that range, so at 8 bits a record
that has aged by 128 to 255 sequence numbers would take every new token for an older one and drop its count writes.
Records live for 16 allocations, which normally spans more than 128 requests, so at 12 tables recently allocated ways
would lose about half of their training. At 11 tables the window is 16,384 sequence numbers.
