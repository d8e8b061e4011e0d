Wadena-BPU specification
========================

Wadena-BPU is the conditional branch direction predictor of the server core. Every cycle it takes one 32-byte
fetch block address and predicts the direction of each of the eight 4-byte slots of the block, with a 2-bit
confidence for each. It is a dual-count tagged-geometric predictor: a base table of 2-bit counters backed by
``TAGGED_TABLES`` tagged tables indexed and tagged with hashes of the block address and of geometric lengths of
path history. Each tagged entry holds a taken count and a not-taken count, and the hitting entry whose count pair
has the highest rank \|\ *t* - *n*\ \| provides the prediction, the longest history winning ties.

The block is one flat hard macro in ASAP7 at 1.175 GHz (851 ps at SS, 0.63 V, 100 C) with 26 SRAM macros. The
requirements estimate about 78,000 placed cells. The full design at 11 tagged tables places about 45,000, and that is
the planned size: sign-off counted 44,910 placed cells in revision A and 44,792 in revision B on the final layouts of
the flow at commit 6b7bcee (run record Release 1.0). Two revisions, A and B, are built from one frozen netlist. What you see at the ports and
registers is specified in the interface document (Wadena-BPU interface), which takes precedence for port behaviour.
This document gives the function exactly enough to build the reference model from, then the implementation,
floorplan and clocking.

Conventions
-----------

Edge *n* is the *n*-th rising edge of ``clk``, and cycle *n* is the clock period that follows it. A value sampled
at edge *n* is the one driven during cycle *n*-1. A transfer on a valid and ready pair is accepted at edge *n* when
both are high at that edge. Bit 0 is the least significant bit. ``^`` is exclusive or, ``{a, b}`` concatenates
with ``a`` in the upper bits, and every index into the history buffer is taken modulo 1,024.

Parameters
----------

``TAGGED_TABLES`` (T) sets the number of tagged tables. It is 11 in this design and may be 6 to 12. The tagged
tables are numbered 1 to T, and table 0 in a token means the base table. Table *k* uses a history of length
*L*\ :sub:`k`, rounded from 4 x 240\ :sup:`(k-1)/(T-1)`.

===  ==========================================================
 T   History lengths *L*\ :sub:`1` to *L*\ :sub:`T`
===  ==========================================================
 6   4, 12, 36, 107, 321, 960
 7   4, 10, 25, 62, 154, 385, 960
 8   4, 9, 19, 42, 92, 201, 439, 960
 9   4, 8, 16, 31, 62, 123, 244, 484, 960
10   4, 7, 14, 25, 46, 84, 154, 284, 522, 960
11   4, 7, 12, 21, 36, 62, 107, 185, 321, 555, 960
12   4, 7, 11, 18, 29, 48, 79, 131, 215, 354, 583, 960
===  ==========================================================

The sequence number of a request is ``SEQ_BITS`` = min(16, 92 - 7T) bits wide, which is 15 bits at 11 tables.
Its low six bits are the checkpoint ID.

Pipeline
--------

A request accepted at edge *n* is registered at that edge and its response is registered at edge *n*\ +4, so
``rsp_valid`` is high in cycle *n*\ +4.

=====  ==============  ============================================================================
Stage  Cycle           Work
=====  ==============  ============================================================================
P1     *n*             Hash the registered address with the folded histories into each table's index
                       and tag and the base index. Drive the read address of every table macro.
                       Form the history bit and the next folds, which are registered at edge *n*\ +1.
P2     *n*\ +1         Table read (218 ps, 240 ps with the derate). Compare the six tags of each row,
                       test each way for the empty code, select the base block.
P3     *n*\ +2         Per table and slot, select the hitting way and its count pair, and rank it.
                       Per table, choose the victim way.
P4     *n*\ +3         Per slot, choose the provider across the tagged tables and the base. Form
                       direction, confidence, the allocation candidates and the token. Register the
                       response at edge *n*\ +4.
=====  ==============  ============================================================================

The request, update and redirect inputs are registered at their pins before any logic, except that the valid and
ready handshakes pass one gate. Every output is driven from a register.

Address and history
-------------------

Block address
~~~~~~~~~~~~~

Bits 4 to 0 of an address are ignored. The block address *a* is the 43-bit value ``addr[47:5]``, so ``a[j]`` is
``addr[j+5]``.

History bit
~~~~~~~~~~~

Every accepted request appends one history bit, the parity of ``a[7:0]``::

    h = a[0] ^ a[1] ^ a[2] ^ a[3] ^ a[4] ^ a[5] ^ a[6] ^ a[7]

Path history buffer
~~~~~~~~~~~~~~~~~~~

The path history is a 1,024-bit circular buffer *B* with a 10-bit head pointer *H*, the position that the next
bit is written to. An append of bit *h* writes ``B[H] = h`` and then increments *H* modulo 1,024. The history bit
appended *j* appends ago is ``B[H-j]``, so a history of length *L* is ``B[H-1]`` down to ``B[H-L]``.

Folded histories
~~~~~~~~~~~~~~~~

Each table *k* keeps three folds of its history of length *L*\ :sub:`k`: the index fold FI\ :sub:`k` (7 bits), and
the tag folds FA\ :sub:`k` (12 bits) and FB\ :sub:`k` (11 bits). A fold of width *W* is the exclusive or of the
history bits ``B[H-j]``, for *j* from 1 to *L*, each placed at bit (*j*-1) mod *W*. On an append of bit *h*, with
*H* and *B* still as before the append, each fold of width *W* of table *k* becomes::

    rotl1(F) ^ h ^ (B[H-L_k] << (L_k mod W))

where ``rotl1`` rotates the *W*-bit fold left by one, *h* enters at bit 0, and the bit leaving the history,
``B[H-L_k]``, is removed at bit *L*\ :sub:`k` mod *W*. The read of ``B[H-L_k]`` is the table's tap. The append and
fold update complete in one cycle, so the next request always hashes with all earlier requests' bits.

History state
~~~~~~~~~~~~~

The history state is the head pointer and every fold, 30T + 10 bits, which is 340 bits at 11 tables. The buffer is
not part of it. In a 512-bit checkpoint word it is laid out as follows, and all other bits are 0.

====================  ====================
Bits                  Field
====================  ====================
9:0                   *H*
10+30(k-1) + 6:0      FI\ :sub:`k`
10+30(k-1) + 18:7     FA\ :sub:`k`
10+30(k-1) + 29:19    FB\ :sub:`k`
====================  ====================

After a core reset the buffer, the head pointer and every fold are 0. This is the reset history state.

Hashes
------

With *a* the registered block address and the folds as they stand in cycle *n* (after every earlier request's
append), P1 computes for each tagged table *k*::

    index_k = a[6:0] ^ a[13:7] ^ a[20:14] ^ a[27:21] ^ a[34:28] ^ a[41:35] ^ {6'b0, a[42]} ^ FI_k
    tag_k   = a[11:0] ^ a[23:12] ^ a[35:24] ^ {5'b0, a[42:36]} ^ FA_k ^ {FB_k, 1'b0}

and the 10-bit base index::

    base_index = a[9:0] ^ a[19:10] ^ a[29:20] ^ a[39:30] ^ {7'b0, a[42:40]}

The base row is ``base_index[9:3]`` and the base block within the row is ``base_index[2:0]``.

Tables
------

Tagged table
~~~~~~~~~~~~

Each tagged table has 128 rows of six ways. A way holds a 12-bit tag, a 3-bit slot, a 3-bit taken count *t* and
a 3-bit not-taken count *n*, 21 bits in all. Ways 0 to 2 lie in the low ``fakeregfile_128x64`` macro and ways 3 to 5
in the high one, and both are read at the same row in the same cycle. Way *w* occupies bits 21(*w* mod 3) + 20 to
21(*w* mod 3) of its macro's word:

=========  ======
Way bits   Field
=========  ======
2:0        *n*
5:3        *t*
8:6        slot
20:9       tag
=========  ======

Bit 63 of each macro is never written with its mask set and never read.

A way whose counts are both 0 is empty and never hits. The clear after a core reset writes every way to 0. No
count write or allocation ever writes counts of 0 and 0, so a cleared row cannot match a block whose tag hashes to 0.

A table is written with per-bit masks, so one write updates any set of fields in one row without reading it. A read
and a write of the same row at the same edge return the row as it was before the write.

Base table
~~~~~~~~~~

The base table has 128 rows of 128 bits in two ``fakeregfile_128x64`` macros. A row holds eight blocks of eight
2-bit counters. Blocks 0 to 3 lie in the low macro and 4 to 7 in the high one. Block *b* occupies bits 16(*b* mod 4)
+ 15 to 16(*b* mod 4) of its macro's word, and the counter of slot *s* is bits 2\ *s* + 1 to 2\ *s* of the block.
The direction of a base counter is its bit 1. The clear writes every base counter to 1 (weakly not taken).

Prediction
----------

Way selection per table
~~~~~~~~~~~~~~~~~~~~~~~

A way of table *k* hits when it is not empty and its tag equals ``tag_k``. For each slot *s*, the table's hit for *s*
is the lowest-numbered way that hits and whose slot field is *s*. Where two ways of one row hit for the same slot,
the lower way wins. The rank of a count pair is the absolute difference of *t* and *n*, from 0 to 7.

The victim way of a table is the lowest-numbered empty way of the row, or, when no way is empty, the
lowest-numbered way of least rank.

When ``CTRL.base_only`` is 1, every tagged hit is taken as absent, for selection and for the allocation candidates.
A request accepted at edge *n* uses the value that ``base_only`` has in cycle *n*\ +1.

Provider per slot
~~~~~~~~~~~~~~~~~

For each slot, the provider is the tagged table with a hit for that slot whose rank is highest, and among equal
ranks the one with the highest number (the longest history). The rank, not the 2-bit confidence, decides. When no
tagged table hits, the provider is the base.

=====================  ==============================  ==========================================
Provider               Direction                       Confidence
=====================  ==============================  ==========================================
Tagged, *t* > *n*      taken                           3 for rank 6 or 7, 2 for rank 3 to 5,
                                                       1 for rank 1 or 2, 0 for rank 0
Tagged, *t* < *n*      not taken                       as above
Tagged, *t* = *n*      the base counter's direction    0 (rank 0)
Base                   the base counter's direction    1 for a counter of 0 or 3, else 0
=====================  ==============================  ==========================================

Allocation candidates
~~~~~~~~~~~~~~~~~~~~~

Each request carries four allocation candidates in its token. Candidate *j*, for *j* from 0 to 3, serves the less
confident of slots 2\ *j* and 2\ *j*\ +1, and slot 2\ *j* on equal confidence. Call it the weak slot *s* of the pair,
with provider table *p* (0 for the base). The candidate is the lowest-numbered tagged table *c* above *p* in which
slot *s* has no hit, with that table's victim way and ``tag_c``. When no such table exists, the candidate's table
field is 0 and its way and tag fields are 0.

Token
~~~~~

The 288-bit token carries what the update needs, since the update never reads a table. Unused bits are 0.

==============================  ============================================================================
Bits                            Field
==============================  ============================================================================
15:0                            Base counters of the block, slot *s* at bits 2\ *s* + 1 to 2\ *s*
16+13s + 12:0, s = 0 to 7       Provider of slot *s*: *n* at 2:0, *t* at 5:3, way at 8:6, table at 12:9.
                                A base provider has all four fields 0.
120+19j + 18:0, j = 0 to 3      Candidate *j*: tag at 11:0, way at 14:12, table at 18:15 (0 for none)
196+7(k-1) + 6:0, k = 1 to T    ``index_k``
196+7T + SEQ_BITS-1 : 196+7T    Sequence number of the request
==============================  ============================================================================

At 11 tables the indices fill bits 272 to 196 and the sequence number bits 287 to 273.

Response
~~~~~~~~

In cycle *n*\ +4, ``rsp_taken[s]`` is the direction of slot *s*, ``rsp_conf[2s+1:2s]`` its confidence and
``rsp_token`` the token. While ``rsp_valid`` is low these outputs keep the last response.

Checkpoints and redirect
------------------------

Sequence numbers and IDs
~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps the sequence number that the next accepted request will take (``next_seq``, 0 after a core reset).
An accepted request takes ``next_seq``, and ``next_seq`` then increments by one modulo 2\ :sup:`SEQ_BITS`. A
request's checkpoint ID is the low six bits of its sequence number.

Checkpoint write
~~~~~~~~~~~~~~~~

The history state after a request's own append is its checkpoint, written to entry ID of the checkpoint store, two
``fakeram7_64x256`` macros that hold 64 words of 512 bits side by side (bits 255 to 0 in the first). The state is in
the history registers from edge *n*\ +1 and normally enters the store at edge *n*\ +2. The store has one port, and
a restore read takes it first, so that write can be deferred. The history registers always hold the newest state,
and the restore bypasses an entry that has not been written yet, so every checkpoint is available from edge
*n*\ +1.

The clear after a core reset writes the reset history state to all 64 entries. After a core reset the history
registers hold the reset history state under ID 63.

Redirect
~~~~~~~~

A redirect is sampled at edge *r* when ``rdr_valid`` is high, with ``rdr_id`` = *c*. It is always taken, and has
the following effects.

1. ``req_ready`` is low in cycle *r*, so no request is accepted at edge *r*\ +1.
2. A request accepted at the same edge *r* belongs to the old path. It is predicted as if there were no redirect,
   with every earlier request's history bit, takes ``next_seq``, and returns its response as usual in cycle
   *r*\ +4. Its own history bit is not appended and its checkpoint is not written.
3. From edge *r*\ +1, ``next_seq`` is {``next_seq[SEQ_BITS-1:6]`` + 1, *c* + 1 mod 64}, where ``next_seq`` is the
   value before edge *r*, including the jump of any redirect at an earlier edge. A later sequence number is
   therefore above an earlier one, compared modulo 2\ :sup:`SEQ_BITS`, while they are less than
   2\ :sup:`SEQ_BITS-1` apart, and the next request gets ID *c*\ +1.
4. The history state becomes the checkpoint last written for ID *c*: the history registers themselves when their
   state has ID *c*, or else the store's entry *c*. A request at a redirect's own edge writes no checkpoint, so a
   later redirect that names its ID restores the older entry. The buffer is not restored. A request
   accepted at edge *r*\ +2 or later hashes with the restored state.

A redirect sampled at edge *r*\ +1, during the restore, replaces the first one: the history state then becomes the
second redirect's checkpoint, ``req_ready`` is low in cycle *r*\ +1 too, and the first request to see the restored
state is accepted at edge *r*\ +3 or later. A redirect that names an ID not written since the last core reset
restores the reset history state, which the clear wrote to every entry. A redirect sampled while the clear runs,
at any edge up to and including the one at which ``req_ready`` first rises after a core reset, is ignored and does
not lower ``req_ready``.

The longest history is 960 bits and 64 IDs are live, so at most 63 wrong-path bits are appended after any
checkpoint on the current path that a redirect can name. They occupy buffer positions that no restored tap reads before they are
written again.

Update
------

An update accepted at edge *u* carries the address, the branch mask, the outcome mask, the mispredict mask and the
token of one earlier request. It is applied in cycle *u* and its writes enter the tables at edge *u*\ +2. A request
accepted at edge *u*\ +2 or later sees the update, and one accepted at edge *u*\ +1 or earlier does not.

Count writes
~~~~~~~~~~~~

For each slot *s* with ``upd_branch[s]`` high whose token provider is a tagged table *p* with way *w*, the update
writes new counts to table *p*, row ``index_p`` of the token, way *w*. Taken increments *t*, or decrements *n* when
*t* is already 7. Not taken increments *n*, or decrements *t* when *n* is already 7. A decrement stops at 0. Both
counts start from the token's values, so when two updates of one entry meet, the later one wins.

A count write is dropped when the same update allocates that way, or when the recent-allocation check finds that
the way was allocated to another block after the token's request was predicted. Where two slots of one token name
the same table and way, the lower slot's write is made.

Base writes
~~~~~~~~~~~

For each slot with ``upd_branch[s]`` high, the base counter of the token is incremented (taken) or decremented (not
taken), saturating at 3 and 0, and written to the base row and block of ``upd_addr``'s base index. Counters of
other slots are not written.

Allocation
~~~~~~~~~~

The mispredicted slots are ``upd_branch & upd_mispredict``. A candidate is usable for slot *s* when its table is
above the token's provider table of *s*. The update is eligible to allocate when ``CTRL.alloc_enable`` is 1 and some
mispredicted slot has a usable candidate. It then allocates for the lowest such slot *s*, in its usable candidate of
the lowest table, and of the lowest candidate number among equal tables. The new way holds the candidate's tag,
slot *s*, and counts *t* = 1, *n* = 0 when slot *s* was taken, or *t* = 0, *n* = 1 when it was not.

Misprediction throttle
~~~~~~~~~~~~~~~~~~~~~~

A 5-bit pressure counter, 0 after a core reset, rises by 4 (saturating at 31) on each update with a mispredicted
slot and falls by 1 (stopping at 0) on each other update. An update sees the pressure left by the updates before
it. The block is throttled while the pressure is at least ``CTRL.throttle_level``. An eligible update allocates
when the block is not throttled, and then clears a 2-bit skip counter. While the block is throttled, an eligible
update allocates only when the skip counter is 0, and the skip counter increments modulo 4 on each eligible update.
So one eligible update in four allocates under throttle.

Recent-allocation check
~~~~~~~~~~~~~~~~~~~~~~~

The update unit records its last 16 allocations, each with its table, row and way and with a sequence number *Y*.
For the allocation of the update accepted at edge *u*, *Y* is ``next_seq`` as it stands after edge *u*\ +1 (a
redirect sampled at edge *u*\ +1 moves ``next_seq`` only at edge *u*\ +2). A count write is dropped when a recorded
allocation names the same table, row and way and the token's sequence number is below *Y*, compared modulo
2\ :sup:`SEQ_BITS` as a difference below 2\ :sup:`SEQ_BITS-1`. The allocation of the update accepted at edge *u* is
checked by every update accepted from edge *u*\ +1 on.

A record is retired at the edge after a cycle in which ``next_seq``, as it stands in that cycle, is
2\ :sup:`SEQ_BITS-1` or more past its *Y*, compared modulo 2\ :sup:`SEQ_BITS`. It is never retired at edge
*u*\ +2, because it does not yet hold *Y* in cycle *u*\ +1. A retired record takes no part in the check. A core
reset clears every record.

The check is exact while fewer than 16 allocations fall between a request and its update, and while the request's
sequence number is within 2\ :sup:`SEQ_BITS-1` (16,384 at 11 tables) of ``next_seq`` as it stands after the edge
that accepts the update. A redirect advances the sequence number by 1 to 127, counted from ``next_seq`` before the
redirect's edge, which is less than half the number space at every table count.
A record is therefore retired before its difference to ``next_seq`` wraps, and a token within 2\ :sup:`SEQ_BITS-1`
of ``next_seq`` cannot be older than a retired record.

Register port
-------------

The register port runs on ``reg_clk``, asynchronous to ``clk``. A transfer crosses to the core and back under a
four-phase handshake on two level flags that are both 0 when idle.

1. At a ``reg_clk`` edge with ``reg_req`` high, the request flag and ``reg_ack`` low, and the core's acknowledge
   seen low, the port loads the command (``reg_write``, ``reg_addr``, ``reg_wdata``) into a holding register and
   raises its request flag.
2. The core sees the request flag through a two-flop synchronizer. At the first core edge with the request seen high,
   its acknowledge flag low and the core out of reset, it executes the command and raises its acknowledge flag. A
   read loads the read-data holding register with the register's value, and a write loads it with 0.
3. The port sees the acknowledge through a two-flop synchronizer. At the first edge with it high, the port pulses
   ``reg_ack`` for one cycle with ``reg_rdata`` from the read-data holding register, and lowers its request flag.
4. The core lowers its acknowledge flag once it sees the request flag low, in or out of reset. The port takes a new
   request only once it sees the acknowledge low.

The acknowledge flag has no reset. It rises only when the core executes a command and falls only once the core sees
the request flag low, so a core reset never makes the core execute a command that it has acknowledged a second
time. Both holding registers have no reset either and are loaded only under the handshake, so a reset of one domain
never changes a word that the other is sampling. The synchronizer stages have no reset.

Registers
~~~~~~~~~

Addresses are byte addresses. An address not listed reads 0 and ignores writes.

=======  ===============  ======  ======================================================================
Address  Name             Access  Contents
=======  ===============  ======  ======================================================================
0x00     CTRL             RW      bit 0 ``alloc_enable`` (reset 1), bit 1 ``base_only`` (reset 0),
                                  bit 2 ``count_freeze`` (reset 0, new in release 1.1),
                                  bits 12:8 ``throttle_level`` (reset 16), other bits read 0
0x04     STATUS           RO      bit 0 ``clear_busy``, bits 11:8 the value of ``TAGGED_TABLES``, other
                                  bits read 0
0x08     REQUESTS         RW      Accepted requests
0x0C     UPDATES          RW      Accepted updates
0x10     MISPREDICTS      RW      Accepted updates with a mispredicted slot
0x14     ALLOCATIONS      RW      Allocations made
0x18     DROPS            RW      Updates in which the recent-allocation check matched at least one count write
0x1C     REDIRECTS        RW      Redirects taken (not those ignored during the clear)
=======  ===============  ======  ======================================================================

The statistics counters are 32 bits, reset to 0 by a core reset, and wrap. A write sets a counter to the written
value, and wins over an increment at the same edge. Every event counts at the edge after the one at which its
request, update or redirect is accepted. A write to CTRL takes effect at the edge at which the core
executes it.

``CTRL.count_freeze`` lets software read all six counters over one interval. While it is 1, no statistics counter
counts an event, and a counter write still sets its counter. An event that would count at edge *E* counts only if
``count_freeze`` is 0 in the cycle before *E*. When the core executes the CTRL write that sets the bit at edge *W*
and the write that clears it at edge *C*, an event at *W* still counts, none at *W*\ +1 to *C* counts, and events
count again from *C*\ +1.
A core reset clears the bit, and a port reset alone leaves it. Release 1.0 has no freeze bit and reads bit 2 of
CTRL as 0.

Resets and clear
----------------

Both resets are asynchronous inputs, active low. Each is synchronized in its own domain by two flip-flops. The
core's synchronized reset is registered once more before it reaches the logic, and the control flip-flops reset
synchronously. The register port's acknowledge flag, both holding registers, the synchronizer stages and the data
registers have no reset (section Register port). Every clock gate is enabled while its domain's synchronized reset is asserted, so that no register behind a gate
misses its reset.

========================  ================================  ==============================================
Reset                     Minimum length                    Clears
========================  ================================  ==============================================
``rst_n`` (core)          4 ``clk`` cycles                  The core's control state, among it the history,
                                                            the update unit's records, CTRL and the
                                                            statistics, but not the acknowledge flag.
                                                            Starts the clear.
``reg_rst_n`` (port)      4 ``reg_clk`` cycles (40 ns)      The port's request flag and ``reg_ack``
========================  ================================  ==============================================

At power-up both resets must be asserted, and ``rst_n`` must stay low until ``reg_rst_n`` has been low for 4
``reg_clk`` cycles. The port's request flag and both holding registers power up unknown, and the core would
otherwise execute whatever command the holding register holds if the flag powers up high. The core's acknowledge
flag also powers up unknown. It falls a few ``clk`` edges after the port's reset lowers the request flag, which
this order allows for.

The core minimum covers the synchronizer, the reset register, the clock gates' latches and one edge with the reset
applied. The port minimum also lets the port's acknowledge synchronizer settle to the core's lowered flag before
the port takes a new request.

Let edge *j* be the first edge at which the core synchronizer's first stage samples ``rst_n`` low. ``req_ready``
and ``upd_ready`` are low from cycle *j*\ +2, the first edge with the reset applied is *j*\ +3, and from cycle
*j*\ +3 nothing is in flight and ``rsp_valid`` is low. The ready registers take their next value from the
synchronizer's output, so that they fall in the same cycle as the registered reset rises.

Let edge *k* be the first edge at which the core synchronizer's first stage samples ``rst_n`` high. The last edge
with the reset applied is *k*\ +2. The clear then writes row *i* of every table at edge *k*\ +3+\ *i*, for *i*
from 0 to 127, and the reset history state to checkpoint entry *i* at the same edges for *i* from 0 to 63.
``req_ready`` and ``upd_ready`` are high from cycle *k*\ +130, so the first request and update can be accepted at
edge *k*\ +131. ``STATUS.clear_busy`` is 1 up to cycle *k*\ +129 and 0 from cycle *k*\ +130, so a read that the
core executes at edge *k*\ +131 or later returns 0.

Let edge *p* be the first ``reg_clk`` edge at which the port synchronizer's first stage samples ``reg_rst_n`` low,
and *q* the first at which it samples it high. The port still takes a request and pulses ``reg_ack`` at edges *p* and *p*\ +1,
holds its request flag and ``reg_ack`` low from edge *p*\ +2 to edge *q*\ +1, and takes a request again from edge
*q*\ +2.

What a reset of one domain, or of both, does to a register transfer in flight is stated in the interface document,
section Resets.

Clocks and modes
----------------

==========  ===========  ===========  ===============
Mode        ``clk``      ``reg_clk``  ``scan_en``
==========  ===========  ===========  ===============
func        851 ps       10 ns        0
shift       10 ns        10 ns        1
==========  ===========  ===========  ===============

``reg_clk`` is asynchronous to ``clk``, and it may stop while no register transfer is in flight. Crossings are the
register port's two flags and two holding registers and the two reset inputs, and each is bounded by
``set_max_delay -ignore_clock_latency`` of 851 ps with hold cut.

Clock gates are ASAP7 integrated clock gates behind a wrapper, with the test enable on ``scan_en``. Every flip-flop
is a scan flip-flop after synthesis. The ``clk`` flip-flops form 15 chains and the ``reg_clk`` flip-flops one, on
``scan_in[15:0]`` and ``scan_out[15:0]``, stitched by location after global placement. ASAP7's scan flip-flop has
only an inverted output, so chains invert.

RTL freeze
----------

The RTL is frozen. Both revisions are built from the netlist that synthesis makes from it, and both passed sign-off
first on the final layouts of commits 35d0fc0 and fe69e0a, on an earlier outline of 235.656 x 147.960 um, and then at
the outline of section Floorplan. From then on an RTL change needs a reason from a report, a review or a failing
test.

Since release 1.0 the released sources stay as they are, so that the released layouts can be rebuilt. A later change
is a set of patches that the build applies to a copy of the sources, and an ECO script that adds the changed logic to
the released databases of both revisions. Release 1.1, the counter freeze of section Registers, is made so. It adds
11 cells to each revision and moves no released cell, pin, macro or clock-tree buffer.

Release 1.2, the speed grade of section 1.25 GHz grade, takes release 1.1's patched copy with a further patch to
its design description, which points at the grade's copy and runs the bench at 800 ps. It is synthesized anew and
placed, clocked and routed anew in both revisions, inside release 1.0's outline and pins, while the released sources
and the layouts of releases 1.0 and 1.1 stay as they are.

Release 1.3 takes the grade's copy with the fixes of the recent-allocation records and of the acknowledge flag
(sections Recent-allocation check and Register port), and is built in the grade's flow. Each of its layouts is
signed off at 1.25 GHz and at 1.175 GHz.

Floorplan
---------

Outline
~~~~~~~

The block is a rectangle of about 1.5 to 1 with a notch in its north-east corner, a third of the width wide and a
quarter of the height deep, which holds the fetch unit's micro-BTB. A full-height strip along the west edge holds no
macro or halo, and revision B is revision A without that strip. Both revisions share one coordinate frame with its
origin at revision A's south-west corner. Revision B's die therefore starts at the strip's east edge, and every
north, south, east and notch pin has the same coordinates in both.

================================  ======================  ======================
Figure                            Revision A              Revision B
================================  ======================  ======================
West edge                         x = 0                   x = 16.128 um
Die width and height              219.906 x 144.180 um    203.778 x 144.180 um
Aspect ratio                      1.525 to 1              1.413 to 1
Notch                             73.224 x 36.180 um      73.224 x 36.180 um
Bounding box, notch included      31,706.0 um2            29,380.7 um2
Die area on the notched outline   29,056.803 um2          26,731.468 um2
Core margin                       2.16 um                 2.16 um
Core on the notched outline       27,502.6 um2            25,247.0 um2
Utilization target                60% +/- 0.5             65% +/- 0.5
Utilization after placement       59.25%                  64.27%
Utilization of the final layout   59.90%                  65.20%
================================  ======================  ======================

The strip is 16.128 um wide and 2,325.335 um2 in area, 8.0027% of revision A's die area. The core is the die inset
by the margin on every edge, the notch's two edges included. Utilization counts cells, taps and macros over that
core. The placed and final figures are those of the layouts of the flow at commit 6b7bcee.

Sizing
~~~~~~

The strip is a whole number of 0.576 um units, the least common multiple of the M3, M5 and M7 pitches, so the
vertical tracks of revision B, which start at its own west edge, coincide with those of revision A and every kept
pin stays on a track. With a notch of width *N* and height *H*/4, the die area is *W* x *H* - *N* x *H*/4, and a
strip of width *s* is 8% of it when *W* - *N*/4 = *s*/0.08, whatever the height. The strip's units therefore set the
width, and the height comes from revision A's utilization.

=================================  ==========================================================  ================
Step                               Rule                                                        Value
=================================  ==========================================================  ================
Strip *s*                          28 units of 0.576 um                                        16.128 um
*W* - *N*/4                        *s*/0.08                                                    201.600 um
Notch width *N*                    4/11 of 201.6 um, rounded to four sites                     73.224 um
Width *W*                          201.6 um + *N*/4                                            219.906 um
Area to place                      5,770.8 um2 of cells at their scan size, times 1.104 for    16,224.6 um2
                                   the cells that repair, the clock tree and the ECO add,
                                   plus 9,853.7 um2 of macros
Height of the macro stack          margin, south band, two tile rows, row gap, the halos       143.31 um
                                   of a tile and a checkpoint macro, the checkpoint pair,
                                   north band, margin
Height *H*                         in steps of two rows (0.54 um), at least the macro stack,   144.180 um
                                   the one that puts both revisions nearest their targets
                                   (planned 59.85% and 65.12%, with 0.86% for the taps)
Notch height                       the whole rows nearest *H*/4                                36.180 um
=================================  ==========================================================  ================

The growth factor and the tap share are measured: the final layout of revision A at commit 4d8193a held 6,370.2
um2 of cells for the same netlist, and its taps and end caps covered 0.86% of its core. At 27 units the outline
would be about 1.4 to 1, and at 29 units about 1.6 to 1. The floorplan refuses an aspect outside 1.5 +/- 0.05 and a strip outside 8% +/- 0.05% of the base area.

Table tiles
~~~~~~~~~~~

The table macros stand in two rows along the south edge as ``TAGGED_TABLES`` + 1 tiles, one for each tagged table
and one for the base table, so the grid follows the parameter. The upper row takes half the tiles, rounded up. It is
nearest the selection and holds the base tile at its east end with the longest histories west of it. At 11 tables
it holds T7 to T11 from west to east, then the base, and the lower row holds T1 to T6.

A tile is one table's two ``fakeregfile_128x64`` macros (8.36 x 33.6 um each). The west macro is mirrored (MY) and
the east one is placed in R0, so both pin edges face a 10.152 um channel between them that holds the table's way
match and write logic. The channel gives each pin of both macros (210 a macro) 0.8 um2 of cells at 60% density. Each
table macro has a 1.08 um halo. The tiles of a row are spread evenly across revision B's core, at the same places in
both revisions, 7.645 um apart at 11 tables. A macro is lowered until its pins lie on their M4 tracks, then moved
east by whole sites until no M5 track crosses its pins, so the router reaches each pin along its own track. The run
record Outline at the utilization targets compares this arrangement with tiles in pairs, other bands and other
placement settings.

Checkpoint pair
~~~~~~~~~~~~~~~

The two ``fakeram7_64x256`` macros (33.25 x 46.8 um each) stand side by side in the north-west, flush with revision
B's west core edge and below the north band. The west one is mirrored (MY) and the east one is placed in R0, so both
pin edges face one 17.928 um channel, which opens south toward the history logic and north toward the request
pins. Each checkpoint macro has a 2.16 um halo, twice a table macro's, because its 521 pins are denser. A blockage
keeps the extra pin room at the channel free of cells. The redirect pins sit on the west edge at the pair's middle
height.

Bands
~~~~~

============  ========  =======================================================================================
Band          Height    Use
============  ========  =======================================================================================
South band    3.24 um   Update input registers, between the core's south edge and the lower tile row, halo
                        included
Row gap       12.96 um  Update logic between the tile rows, and every tile's update writes along the row,
                        halos included
North band    5.4 um    Request registers, between the checkpoint pair and the north edge
============  ========  =======================================================================================

The lower tile row stands at y = 5.400 um, the upper row at y = 52.110 um and the checkpoint pair at y = 89.616 um.
Timing-driven global placement places the rest of the logic. In revision A it holds the strip to 20% density, so
that the strip takes the redirect registers beside their pins and the rest goes east, as in revision B.

The notch holds no cell, pin or wire of the block. A placement blockage covers it with the core margin, and every
routing layer has an obstruction over it that stands 0.06 um off its edges.

Pins
~~~~

Every pin is 0.168 um long and lies on a track of its layer. Pins on the north and south edges and on the notch's
south edge are on M5. Pins on the east and west edges and on the notch's west edge are on M4. The notch pins stand
0.072 um inside their edges, because the router reads the notch as an obstruction. The pins of each group are
spread evenly along the span in the table, from its first end to its second, in the order that the table lists
the ports and with each bus from bit 0. The pin order document gives every pin's place.

=====================  =================================================  =====  ==================================
Edge                   Ports                                              Pins   Span (pin centres)
=====================  =================================================  =====  ==================================
North, west part       ``req_valid``, ``req_ready``, ``req_addr``         50     x = 36.924 to 72.876 um
North, east part       ``rsp_valid``, ``rsp_taken``, ``rsp_conf``,        120    x = 82.188 to 144.300 um
                       ``rsp_token``, the first 120 of their 313 pins
Notch, west edge       The next 61 response pins                          61     x = 146.526 um,
                                                                                 y = 141.756 to 110.412 um
Notch, south edge      The last 132 response pins                         132    y = 107.844 um,
                                                                                 x = 149.100 to 217.500 um
South                  ``upd_valid``, ``upd_ready``, ``upd_addr``,        362    x = 36.780 to 217.500 um, on both
                       ``upd_branch``, ``upd_taken``,                            sides of ``clk`` and ``rst_n``
                       ``upd_mispredict``, ``upd_token``
South                  ``clk``, then ``rst_n`` east of it                 2      x = 117.996 and 122.316 um, the
                                                                                 middle of revision B's south edge
West                   ``rdr_valid``, ``rdr_id``                          7      0.96 um apart from north to south,
                                                                                 y = 115.932 to 110.172 um, centred
                                                                                 on the checkpoint pair
East, lower third      ``scan_en``, ``scan_in``, ``scan_out``             33     y = 4.812 to 36.252 um
East                   ``reg_rst_n``, ``reg_req``, ``reg_write``,         43     y = 41.388 to 70.908 um
                       ``reg_addr``, ``reg_wdata``
East                   ``reg_clk``                                        1      y = 73.452 um
East, below the notch  ``reg_ack``, ``reg_rdata``                         33     y = 76.044 to 105.372 um
=====================  =================================================  =====  ==================================

The westmost tenth of the north and south edges is measured on revision B, whose edges are shorter and start
further east. A tenth of revision B's width is 20.378 um, so no north or south pin lies west of x = 36.506 um in
either revision. The spans above start at the next site east of that line. The west pins keep their order and
heights in revision B, on its west edge at x = 16.128 um.

Layers
~~~~~~

=====  ================================================================================================
Layer  Use
=====  ================================================================================================
M1     Cell pins and supply rails
M2     Signals and supply rails
M3     Signals
M4     Signals and clocks, macro pins, pins on the east, west and notch west edges
M5     Signals and clocks, pins on the north, south and notch south edges, macro supply straps
M6     Signals and clocks, the only horizontal layer over the macros
M7     Signals and clocks
M8     Power grid
M9     Power grid and the block's supply pins
=====  ================================================================================================

Signals route on M2 to M7 and clocks on M4 to M7. No signal wire or pin lies above M7.

Power grid
----------

The grid has supply rails on M1 and M2 along every row, M5 straps that collect them, and a mesh of M8 and M9
straps above, joined by via stacks. Each macro has a grid of its own that takes its M4 supply pins up to M9. The M9 straps are the block's
supply pins, and the chip's grid feeds the block through them.

==================  =====  ===========  ===========  ==============================================================
Shapes              Layer  Width (um)   Pitch (um)   Place
==================  =====  ===========  ===========  ==============================================================
Rails               M1,    0.018        0.54         One on each row boundary, VSS on the core's south edge
                    M2
Core straps         M9     0.8          4.32         Core height up to the notch, the first VDD strap 0.54 um
                                                     east of the core's west edge, each VSS strap 2.16 um east
                                                     of a VDD strap
Core straps         M5     0.12         4.32         Centred under each M9 strap, over the rows
Core straps         M8     0.32         4.32         Across the core outside the macro grids, the first VDD strap
                                                     0.54 um above the core's south edge, each VSS strap 2.16 um
                                                     above a VDD strap
Macro straps        M5     0.12         2.16         Over each macro's M4 supply pins
Macro straps        M8     0.4          2.16         Across each macro
==================  =====  ===========  ===========  ==============================================================

Each pitch is that of one supply, and the straps of the two supplies alternate. Each revision's grid starts at its
own core edge, and the 16.128 um strip is not a whole number of M9 pitches, so the M9 straps of the two revisions
stand at different x coordinates. The integration notes give both.

Each rail climbs to the M5 strap above it through a stack from M2 to M5 (three cuts on V2, two on V3 and V4),
wherever an M5 strap crosses a rail of its own supply. The M5 straps climb to M9 only where a core M8 strap of the
same supply crosses them, through arrays of four cuts on each level from M5 to M8 at a cut pitch of 0.078 um, and
via arrays at a cut pitch of 0.114 um join the M8 straps to the M9 straps above. So M6 and M7, the upper signal layers,
meet the core grid once every 4.32 um along each strap column, where stacks from every rail up to M9 met them every
0.54 um and overflowed global routing over the tile rows (run record Overflow before detailed routing). On a macro,
single-cut stacks join the M5 and M8 straps where they cross, and via arrays at a cut pitch of 0.114 um join the
macro's M8 straps to the M9 straps. The macro grid has a halo of one site, so the rail stacks beside the macro stay
in place.

A table macro's current climbs to M8 only through the stacks at the crossings of its M5 and M8 straps. The macro
M8 straps are therefore 2.16 um apart. At 4.32 um the 32 stacks that each supply had on a table macro caused 10 of
the 14.5 mV of the worst drop in the run record Second sign-off run of revision A.

The feed points are the chip grid's connections onto the M9 straps, so their pitch is the M9 pitch, 4.32 um for
each supply. The static drop must stay within 2% of the supply on each rail, with 2.5 mW added for each macro and
the block fed over its M9 straps. Sign-off's drop check on the final layouts of the flow at commit 6b7bcee measured
1.23% on VDD and 1.12% on VSS in revision A, and 1.19% and 1.09% in revision B.

Clock tree
----------

Core and port trees
~~~~~~~~~~~~~~~~~~~

``clk`` enters at its pin in the middle of revision B's south edge, so its trunk is central to the tile rows in both
revisions. ``reg_clk`` enters at its east pin, and its tree stays near the east edge, where the register port's
flip-flops stand. Clock tree synthesis builds both trees from the SLVT buffers ``BUFx4``, ``BUFx6f``, ``BUFx8``,
``BUFx12f`` and ``BUFx16f`` (``_ASAP7_75t_SL``), with a ``BUFx16f`` at the root and a skew target of 25 ps.

Of the 5,936 ``clk`` flip-flops, 5,879 stand behind one of the 120 clock gates, so a typical path runs from the pin
to the root, through two trunk levels and a clock gate, and through two levels behind it. Most of the insertion is
in the cells. With RVT buffers, at 38 to 49 ps each at SS, the tree took about 310 ps at SS, over a third of the
period, and its unshared part cost setup and hold margin under the 5% derate. LVT buffers gave 226 ps and SLVT
buffers 185 ps on the same placement. The SLVT tree's 476 cells add about 1% to the share of SLVT cells. The
targets are then under 200 ps of insertion at SS, 150 ps at TT and 125 ps at FF, and 25 ps of skew at every corner.

The port budgets count from the mean clock arrival at the registers, and the constraints read that arrival from the
built tree. Every register at a port must therefore stand near the mean arrival.

Macro clocks
~~~~~~~~~~~~

The 50 macro clock pins (``rclk`` and ``wclk`` of every table macro, ``clk`` of each checkpoint macro) each have a
leaf buffer of their own. A macro clock pin takes 25 fF, and a shared leaf would exceed the 60 ps clock slew limit.

Every macro input needs 50 ps of hold, and about 2,500 nets end at macro inputs. The macros are therefore clocked
early, so that these nets need no hold buffers. Each macro clock pin leads the earliest register that feeds the
inputs it captures, with a target of 25 ps at the fast corner, where hold binds. P1's address path absorbs the lead,
and the macro read in P2 gains it. For each pin the tree stage tries its own leaf as a ``BUFx12f`` or a ``BUFx6f``,
and the leaf hung one to four levels up the tree through a ``BUFx6f`` or a ``BUFx2``. The first buffer of such a chain
stands 4 um from the upper net's driver toward the leaf and the rest beside the leaf, so that the long wire down to
the macro loads the chain and not the trunk. Beside the driver itself, eight first buffers and the root buffer drew
up to 2.7% of static drop from one pair of rails (run record Overflow before detailed routing). The stage keeps the option whose lead is nearest the target. Each choice moves the arrival
at the registers near it, so the choice is made twice over all pins. Hold repair then pads only the ends that still
miss.

Measured tree
~~~~~~~~~~~~~

The clock reports of the final layouts of the flow at commit 6b7bcee, on extracted wires:

====================================  ==============  ==============  ==============
Figure                                SS              TT              FF
====================================  ==============  ==============  ==============
``clk`` insertion, mean (ps)          197.0 / 191.3   148.3 / 143.5   122.4 / 118.7
``clk`` skew, most less least (ps)    34.9 / 29.0     26.6 / 20.2     23.3 / 20.0
``reg_clk`` insertion, mean (ps)      73.4 / 71.2     55.2 / 53.4     45.8 / 44.2
Port registers, worst offset from     17.3 / 13.2     12.1 / 9.2      9.3 / 6.5
the mean (ps)
Macro clock pin slew, worst (ps)      25.7 / 26.9     19.0 / 20.0     16.1 / 16.9
Register clock pin slew, worst (ps)   48.8 / 48.0     38.9 / 35.9     34.7 / 30.1
Macro lead, least (ps)                17.0 / 27.8     15.4 / 23.3     14.2 / 19.3
Macro lead, median (ps)               34.8 / 39.6     27.9 / 30.9     24.3 / 26.6
====================================  ==============  ==============  ==============

Each cell gives revision A, then revision B. The insertion meets its targets within 2 ps and is about 110 ps less
at SS than the RVT tree of commit fe69e0a gave (312.1 and 294.9 ps). The skew at SS, 34.9 ps in revision A and 29.0
ps in revision B, misses the 25 ps target, and so does revision A's at TT. The macro leaves, hung up the tree after it is built, take load off the registers' branches and
put it on the upper nets, so the placed tree's skew rises from the tree builder's 17 ps to about 36 ps before
routing. A trial that builds the tree for the registers alone and hangs every macro leaf on it afterwards kept the
routed skew of revision A at 30.6 ps, but its first detailed route left 113 violations, so it is not in the flow
(run record Clock tree plan). No macro input has a hold cell in either final layout.

Scan chains
~~~~~~~~~~~

The chains are stitched by location after global placement. The flip-flops of each clock are sorted from south to
north and cut into bands of equal count, one for each chain. A chain runs west along the lower half of its band and
back east along the upper half, column by column in 4.32 um columns, so both of its ends lie near the scan ports on
the east edge. No chain ends on a synchronizer's flip-flop, so that no scan output samples an asynchronous input. No
chain ends on a flip-flop that drives a port either, so a scan output never shares a net with a functional output.

========  ===========  =====================  ==================
Chains    Clock        Ports                  Flip-flops
========  ===========  =====================  ==================
0 to 14   ``clk``      ``scan_in[14:0]``,     395 or 396 each
                       ``scan_out[14:0]``
15        ``reg_clk``  ``scan_in[15]``,       79
                       ``scan_out[15]``
========  ===========  =====================  ==================

At 11 tables the netlist has 5,936 ``clk`` flip-flops and 79 ``reg_clk`` flip-flops. The ports of chain 15 are timed
on ``reg_clk`` in both modes.
Implementation
--------------

RTL structure
~~~~~~~~~~~~~

==========================  ==================================================================================
Module                      Contents
==========================  ==================================================================================
``wadena_bpu``              Top: ports, input and output registers of the request path, unit instances
``bpu_pkg``                 Parameters, history lengths, token field positions
``bpu_history``             Buffer, head pointer, folds, taps, sequence numbers, checkpoint port and restore
``bpu_hash``                Index, tag and base index
``bpu_table``               One tagged table: two macro wrappers, way match, per-slot way selection, victim
``bpu_base_table``          Base table macros and block selection
``bpu_select``              Provider selection, candidates, token and response registers
``bpu_update``              Update input registers, count writes, allocation, throttle, recent-allocation
                            check, table write registers and the clear's writes
``bpu_regport``             Register port on ``reg_clk``
``bpu_regs``                Core side of the register port, CTRL, STATUS and statistics
``bpu_reset``               Core reset synchronizer, clear sequencer, ready registers
``bpu_regfile_128x64``      Wrapper of ``fakeregfile_128x64``
``bpu_ckpt_ram``            Wrapper of the two ``fakeram7_64x256``
``bpu_clock_gate``          Wrapper of the ASAP7 clock gate
``bpu_sync``                Two-flop synchronizer
==========================  ==================================================================================

Memories
~~~~~~~~

=========================  =====  ===========================================================================
Macro                      Count  Use
=========================  =====  ===========================================================================
``fakeregfile_128x64``     2T+2   Tagged tables (two per table) and the base table (two), 1R1W, both ports on
                                  ``clk``
``fakeram7_64x256``        2      Checkpoint store, single port
=========================  =====  ===========================================================================

The kit ships no usable model of either macro, so the project has its own behavioural models. They read at the
rising edge, return the old row when a write hits the same row at the same edge, write only the bits whose mask is
set, and keep the read data until the next read. The macros have only typical timing views, so every figure that
rests on them is an estimate, and their timing carries a 10% derate.

1.25 GHz grade
--------------

The core's faster bin runs ``clk`` at 1.25 GHz, 800 ps at SS, 0.63 V and 100 C. Releases 1.2 and 1.3 are that
speed grade of both revisions, with the function of release 1.1 and, in release 1.3, the fixes. A layout of release
1.3 meets the base clock of 851 ps with the released constraints too, so it serves both bins. ``reg_clk`` and scan shift stay at 100 MHz. The uncertainty
stays 25 ps for setup and 8 ps for hold, the derate 5%, and 10% on the macros' typical-only views.

Clocking and budgets
~~~~~~~~~~~~~~~~~~~~

==========  ===========  ===========  ===============
Mode        ``clk``      ``reg_clk``  ``scan_en``
==========  ===========  ===========  ===============
func        800 ps       10 ns        0
shift       10 ns        10 ns        1
==========  ===========  ===========  ===============

The external delays of the ports are the neighbours' wires and logic, which do not shrink with the clock, so they
stay as in section Clocks and modes, and each port path loses the whole 51 ps inside the block. The crossings and
the two reset inputs are bounded by 800 ps in both modes, so the grade has its own functional and shift constraint
files. They differ from the released ones only in the ``clk`` period and those bounds.

=================  ==============  ===========================================
Port group         External delay  Time inside the block, from the mean arrival
=================  ==============  ===========================================
Request inputs     340 ps          800 - 340 - 25 = 435 ps
Update inputs      470 ps          305 ps
Redirect inputs    380 ps          395 ps
Response outputs   425 ps          350 ps
Register port      4 ns            10 ns less 4 ns and 25 ps, as before
=================  ==============  ===========================================

The static drop is held to 2% of the supply with 2.66 mW a macro, which is 2.5 mW scaled by 851/800.

Netlist
~~~~~~~

Both revisions are built from one netlist. It is synthesized from the patched copy by the released synthesis
script against the grade's functional constraints, so at 800 ps. Revision B stood at 65.20% utilization at release
1.0, and its band ends at 65.5%, so the netlist may add at most 75 um2 of standard cells to release 1.0's (A could
take 165 um2). Release 1.3's netlist holds 39,616 cells, 26 of them macros, and adds 47.7 um2, of which the
retirement of the records takes 33.3 um2. The layouts grow by more than the netlist, so the budget alone does not
keep B in its band, and the final utilization is checked on each layout.

Floorplan
~~~~~~~~~

Each revision keeps release 1.0's outline, notch and every pin at its place, layer and order, so the grade drops
into release 1.0's place on the chip. The floorplan sizes the outline from release 1.0's netlist area (5,770.8 um2
at scan size) rather than from the grade's, and so gives release 1.0's outline. The power grid is release 1.0's.
Revision A keeps release 1.0's macro places. Revision B's south band, which holds the same update input registers
as A's on 16 um less width, is one placement row taller in release 1.3 (3.51 um), so B's two tile rows stand 0.27
um further north.

Clock tree
~~~~~~~~~~

The tree keeps release 1.0's method and settings: the register tree is built first, with a 25 ps bound, from the
SLVT buffers ``BUFx4`` to ``BUFx16f``, and each macro clock pin is then hung up the tree with its lead at the fast
corner, so no macro input needs a hold cell. With those settings alone the grade's skew at SS was 30.6 ps (A) and
27.2 ps (B). The earliest registers stood on top-level leaves without a clock gate, and the latest on small leaves
three levels below the update input's gate and the provider gate.

A stage of the grade's own between the tree and routing (``grade/clock_skew.tcl``) therefore measures every ``clk``
register at SS on the placed estimate, read with the extraction rules, and sets a window from 8 ps below to 7 ps
above their median arrival. It gives a late leaf and the buffer above it the smallest sizes that bring its
registers into the window, and puts the early registers of a leaf behind a delay buffer of their own. The window
is 15 ps wide, because routing moves single leaves by up to 7 ps against the estimate. Buffers that drive a macro
leaf's chain keep their size, so the macro leads stay as the tree stage set them. Hold is left to the routing
stage's repair and the ECO (run record Clock tree of the 1.25 GHz grade).

Routing
~~~~~~~

Revision B's first route kept one overflow on M3 in the halo below the south-east corner of table 10's high macro,
where 21 nets climb from the row gap into the tile channel against 20 tracks. The routing stage spreads the cells
around an overflow, and the grade takes the cells within 2.28 um of it, twice the released reach, over up to five
rounds. With release 1.3's netlist, revision B's band kept five overflows, one track over across the band's height,
which the taller band removed, and the corner's overflow stayed until B's router held back 10% of M3 and 15% of M5
for the detailed router in place of 20%. Both revisions then start detailed routing with no overflow (run record
Layouts of release 1.3).

Measured
~~~~~~~~

The final layouts of release 1.3 (commit 9112467), in sign-off's timing where the row says so and in the project's
own checks otherwise (run records Layouts of release 1.3 and Release 1.3):

============================================  ======================  ======================
Figure                                        Revision A              Revision B
============================================  ======================  ======================
Setup at 800 ps, worst corner (sign-off)      +43.3 ps                +25.8 ps
Setup at 851 ps, worst corner (sign-off)      +94.3 ps                +76.8 ps
Hold, worst corner (sign-off)                 +3.9 ps                 +4.5 ps
Utilization of the final layout               60.49%                  65.34%
SLVT share                                    24.81%                  11.12%
Static drop at 800 ps, VDD and VSS            1.26%, 1.19%            1.34%, 1.16%
``clk`` skew at SS, TT and FF                 19.7, 17.8, 17.0 ps     23.5, 19.3, 19.2 ps
``clk`` mean insertion at SS                  187.2 ps                195.8 ps
Power on the workload at 800 ps (sign-off)    260.1 mW                259.5 mW
============================================  ======================  ======================

The grade's testbench is release 1.1's with ``eco/grade/tb.patch``, which sets the freeze bit in a window of phase 3
of each random run and checks that the freeze dropped events there. Release 1.1's random runs met that goal only by
chance, and at 800 ps the run of seed 2 did not (run record Testbench of the 1.25 GHz grade). Release 1.3's bench
adds ``eco/fixes/tb.patch``: a directed case of a count write 2\ :sup:`SEQ_BITS-1` + 100 numbers after an
allocation, and the run ``register_read_reset``, a core reset swept over every ``clk`` offset of a read up to three
``reg_clk`` periods and over lengths from 4 ``clk`` cycles to three ``reg_clk`` periods.
