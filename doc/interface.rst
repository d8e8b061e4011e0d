Wadena-BPU interface
====================

Wadena-BPU predicts the conditional branches of one 32-byte fetch block per ``clk`` cycle. The fetch unit sends a
block address on the request port and receives eight directions, eight confidences and a token four cycles later.
The branch unit returns the token with the resolved outcome on the update port. Decode restores the path history on
the redirect port. A host reads and writes the control and statistics registers on the register port, which runs on
its own clock. The function behind these ports is given in the Wadena-BPU specification, whose conventions (edges,
cycles, acceptance) hold here too.

Ports
-----

==================  =========  =====  ============  =============================================================
Port                Direction  Width  Clock         Description
==================  =========  =====  ============  =============================================================
``clk``             in         1                    Core clock, 1.175 GHz
``rst_n``           in         1      async         Core reset, active low
``req_valid``       in         1      ``clk``       Request valid
``req_ready``       out        1      ``clk``       Request ready
``req_addr``        in         48     ``clk``       Fetch block address, bits 4:0 ignored
``rsp_valid``       out        1      ``clk``       Response valid, four cycles after the request
``rsp_taken``       out        8      ``clk``       Direction of each slot, 1 for taken
``rsp_conf``        out        16     ``clk``       Confidence of slot *s* at bits 2\ *s* + 1 to 2\ *s*, 3 highest
``rsp_token``       out        288    ``clk``       Update token
``upd_valid``       in         1      ``clk``       Update valid
``upd_ready``       out        1      ``clk``       Update ready
``upd_addr``        in         48     ``clk``       Fetch block address of the predicted request
``upd_branch``      in         8      ``clk``       Slots that hold a resolved conditional branch
``upd_taken``       in         8      ``clk``       Outcome of each branch slot, 1 for taken
``upd_mispredict``  in         8      ``clk``       Branch slots whose prediction was wrong
``upd_token``       in         288    ``clk``       Token of the predicted request, unchanged
``rdr_valid``       in         1      ``clk``       Redirect, always taken
``rdr_id``          in         6      ``clk``       Checkpoint ID to restore
``reg_clk``         in         1                    Register port clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n``       in         1      async         Register port reset, active low
``reg_req``         in         1      ``reg_clk``   Request, held until ``reg_ack``
``reg_write``       in         1      ``reg_clk``   1 for a write
``reg_addr``        in         8      ``reg_clk``   Byte address
``reg_wdata``       in         32     ``reg_clk``   Write data
``reg_ack``         out        1      ``reg_clk``   One-cycle acknowledge
``reg_rdata``       out        32     ``reg_clk``   Read data, valid while ``reg_ack`` is high
``scan_en``         in         1      both          Scan shift enable, 0 in functional mode
``scan_in``         in         16     both          Scan chain inputs
``scan_out``        out        16     both          Scan chain outputs
==================  =========  =====  ============  =============================================================

Every output comes straight from a register. Every input except the clocks, resets and scan ports goes into a
register near its pin, after at most one gate for the valid and ready handshakes.

Request and response
--------------------

A request is accepted at an edge at which ``req_valid`` and ``req_ready`` are both high. Its response is in the
fourth cycle after that edge: ``rsp_valid`` is high for one cycle with ``rsp_taken``, ``rsp_conf`` and
``rsp_token``. Responses come in request order, one per accepted request, and the response port has no ready. While
``rsp_valid`` is low the other response outputs keep the last response. After a core reset they are undefined until
the first response.

``req_ready`` is low while the core is in reset or clearing its tables, and in the cycle after an edge that samples
a redirect. It is high in every other cycle, so the block accepts one request per cycle.

Update
------

An update is accepted at an edge at which ``upd_valid`` and ``upd_ready`` are both high. ``upd_ready`` is low only
while the core is in reset or clearing its tables, so the block accepts one update per cycle. An update accepted at
edge *u* is seen by every request accepted at edge *u*\ +2 or later, and by none accepted earlier.

The token must be returned unchanged, with the address of the request that produced it. ``upd_mispredict`` is
counted only in slots where ``upd_branch`` is set. A token of a request from before the last core reset must not be
returned.

Redirect
--------

A redirect is sampled at every edge at which ``rdr_valid`` is high. It names the checkpoint ID of the last request
on the correct path. That ID is the low six bits of the request's sequence number, at bits 196+7T + 5 to 196+7T of
its token (bits 278 to 273 at 11 tables). The next request gets the following ID, and is predicted with the history
that followed the named request. A redirect may name any of the last 64 accepted requests that no later redirect
has cut off from the path, including the one accepted at the edge before the redirect.

Token
-----

The token layout is given in the specification, section Token. The sequence number is ``SEQ_BITS`` wide, 15 bits at
11 tables. It rises by one for each accepted request and by 1 to 127 at each redirect, counted from the number
before the redirect's edge, modulo 2\ :sup:`SEQ_BITS`. An update protects a newly allocated way from count writes
of older tokens when it arrives within 2\ :sup:`SEQ_BITS-1` (16,384 at 11 tables) sequence numbers of ``next_seq``,
the number that the next request will take, as it stands after the edge that accepts the update, and when fewer than 16 allocations fall between its request and its update. The block forgets an allocation
once ``next_seq`` is 2\ :sup:`SEQ_BITS-1` past it, so an allocation never drops the count write of a token whose
request saw it.

Where requests meet
-------------------

==============================================================  ================================================
Case                                                            Outcome
==============================================================  ================================================
Prediction read and update write of one table row at one edge   The read returns the row as it was before the
(request accepted at *u*\ +1, update at *u*)                    write. The update is seen from request *u*\ +2.
Two updates of one entry                                        Both start from the counts in their tokens, so
                                                                the later update's counts stand.
Count write to a way allocated to another block since the       Dropped by the recent-allocation check, within
token's request was predicted                                   the distance stated under Token.
Count write and allocation of one way in one update             The allocation is written and the count write
                                                                dropped.
Two slots of one token naming one table and way                 The lower slot's count write is made.
Redirect at the same edge as an accepted request                The request is on the old path. It is predicted
                                                                and answered as usual, takes the next sequence
                                                                number, and is neither appended to the history
                                                                nor checkpointed. The redirect then restores.
Request offered in the cycle after a redirect                   Not accepted: ``req_ready`` is low. A request
                                                                accepted two edges after the redirect is
                                                                predicted with the restored history and gets
                                                                the named ID plus one.
Redirect during a restore (at the next edge)                    The later redirect replaces the earlier one.
                                                                ``req_ready`` stays low one more cycle.
Redirect to an ID not written since the last core reset         Restores the reset history state.
Redirect while the tables are cleared after a core reset        Ignored.
Register access while the core is in reset                      Waits. It is executed once the core has left
                                                                reset, also while the tables are cleared.
Register write and statistics increment at one edge             The write stands.
CTRL write that sets ``count_freeze`` and an event at one edge  The event counts (release 1.1).
CTRL write that clears ``count_freeze`` and an event at one     The event does not count. Events count again
edge                                                            from the next edge (release 1.1).
Counter write while ``count_freeze`` is 1                       The counter takes the written value and holds
                                                                it (release 1.1).
==============================================================  ================================================

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and holds all of them
until the cycle in which ``reg_ack`` is high. ``reg_ack`` is high for exactly one ``reg_clk`` cycle per request, and
``reg_rdata`` holds the read data in that cycle (0 for a write). The host may raise ``reg_req`` for the next command
in the cycle after ``reg_ack``. The port takes it once the previous handshake has returned to idle.

The port's edge that takes a request is followed by ``reg_ack`` no earlier than the third ``reg_clk`` edge after it,
when the core is out of reset. The next request is taken no earlier than the third edge after ``reg_ack``. Both
figures depend on the phase between the clocks. The register map is in the specification, section Registers.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Hold ``rst_n`` low for at least 4 ``clk`` cycles and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles. At power-up, assert both and keep ``rst_n`` low until ``reg_rst_n``
has been low for 4 ``reg_clk`` cycles, because the register port's two flags and its holding registers power up
unknown. After ``rst_n`` rises the core clears its tables for about 130 cycles, and ``req_ready`` and ``upd_ready``
then rise together (the specification, section Resets and clear, gives the exact edge). No port accepts a transfer
while the logic behind it is in reset.

A reset affects a register transfer in flight as follows, with the edges *j*, *k* and *p* of the specification,
section Resets and clear. A port reset takes effect at edge *p*\ +2. A transfer whose ``reg_ack`` the port pulses at
edge *p* or *p*\ +1 is complete, and the table covers only those still in flight.

===========================================  =======================================================================
Case                                         Outcome
===========================================  =======================================================================
Core reset before the core executes the      The transfer waits and is executed after the reset. ``reg_ack`` follows
command                                      once.
Core reset after the core executed the       ``reg_ack`` comes exactly once and carries the word read before the
command, before ``reg_ack``                  reset. The command is not executed again, so a write that the core
                                             executed before the reset is then cleared by the reset like every other
                                             register.
Port reset before the core sees the request  The command is dropped and never executed, and no ``reg_ack`` returns
                                             for it. A request that the host still holds when the port leaves reset
                                             is taken as a new command.
Port reset after the core saw the request    The command is executed once, and no ``reg_ack`` returns for it. The
                                             port takes its next request only after the core has lowered its
                                             acknowledge. A request that the host still holds when the port leaves
                                             reset is taken as a new command and executed again.
Both resets together                         A command that the port had taken is executed at most once, and no
                                             ``reg_ack`` returns for it. If the core executed it at edge *j*\ +2 or
                                             earlier, it is not executed again. Otherwise it is executed once, at
                                             edge *k*\ +3, if the core still samples the port's request flag high at
                                             edge *k*\ +1, and is dropped if the port's reset has lowered the flag
                                             (at edge *p*\ +2) before then. A request that the host still holds when
                                             the port leaves reset is taken as a new command.
===========================================  =======================================================================

A core reset alone drops every request and update still in flight when the reset is applied, three edges after
``rst_n`` is first sampled low (the specification gives the edges). Responses due from then on are not returned,
and an update accepted in the three edges before may or may not have been written. Requests, updates and
redirects are not accepted until ``req_ready`` and ``upd_ready`` rise again. A port reset alone never affects the core's prediction,
update or redirect traffic.
