.. ============================================================================
.. protocol_check.rst  Murphi models of the link table protocol
.. ============================================================================

=================================
Cringle-FCU link protocol check
=================================

1 Models
========

Every unit keeps, for each link, a copy of the neighbour's broadcast table in
its reach banks. Block updates, re-send requests and the re-send marks set by
link events keep that copy equal to the neighbour's result (Cringle-FCU
interface, sections 3.3 to 3.5 and 4.4 to 4.6). Two Murphi models in
`model/murphi` check these rules at the smallest size at which requests
collide. `make model` runs both with rumur, compiles each verifier with
`gcc -O2 -mcx16` for two threads, and fails when a run ends in any other way
than expected. A run is limited to 300 s. The output is placed in
`build/model`, with one line per run in `summary.txt`.

The two models are listed below.

============  ================  ===============================================
Model         File              Contents
============  ================  ===============================================
message       `link_table.m`    two units, one link in each direction,
                                messages, link events, event queues, sent
                                copies, re-send marks and the broadcast holder
pipeline      `sweep_bank.m`    one reach bank of one unit, cycle by cycle:
                                bank port, zero pass, sweep, merge, re-send
                                register and broadcast holder
============  ================  ===============================================

1.1 Message model
-----------------

Units A and B are joined by one link in each direction. Each direction is a
one-slot channel in which a message can be corrupted. There are two blocks of
one group each. B has a downstream route of its own for each block, and A
reaches the blocks only through B, so the link from B is downstream at A and
the link from A is not downstream at B. A group is unreachable, reachable, or
reachable and congested.

Each rule is one atomic step of one unit: a receive side going down or up, a
message received, an event taken by the top, an update written to the bank, a
block taken by the sweep, the holder handed to the transmitter, or a message
sent. The interleaving of these steps is free, which covers every timing of
the queues, the token interval and the top's round robin. A receive side
takes the message at the head of its channel. It drops every message while
the link is down and acts as the interface's receive table says while it is
up.

Faults come from one budget of 2. A fault is a link-down on either receive
side, the corruption of the message in a channel, a core reset of either unit
or a stall of B's transmit side. B's route can change once, from a separate
budget. The link-up that follows a link-down is not a fault and is
always possible, so every fault is followed by recovery.

The model is quiescent when both receive sides are up and every update
queue, event queue, channel, holder and pending request is empty, no
transmitter is stalled and no block is offered. The checks are listed below.

=======================================  =====================================
Check                                    Holds
=======================================  =====================================
table copy equals neighbour result       in a quiescent state, every block
                                         of A's copy equals B's result
result follows the route                 in a quiescent state, the result of
                                         every block at A and at B equals
                                         B's route
traffic drains (liveness)                a quiescent state can be reached
                                         from every state
deadlock (rumur, mode `stuck`)           every state that is not quiescent
                                         has a rule to fire
re-send event to a full queue            asserted never to happen unless the
(assertion)                              queue holds two link-down events
=======================================  =====================================

Every message is legal in every link state, so the only message that a state
does not expect is a re-send event that meets a full event queue. The
interface does not say what happens then, and the assertion holds it to the
one case that is safe (section 3, point D2).

1.2 Pipeline model
------------------

The pipeline model holds one reach bank with two blocks and two links, and
one rule is one `core_clk` cycle. The inputs of a cycle are an update offered
on each link, an event of link 1 taken from its queue, the crossbar grant and
`bc_ready`. The inputs are limited to 3 updates and 3 events, and an update
carries an unreachable or reachable state only.

In each cycle the bank port serves the zero pass first, then the crossbar,
and the sweep reads only when the port is free. The sweep reads word
`{k, L}` with L counting fastest and accumulates the block. In the next cycle
the block is evaluated against its sent copy and re-send mark, and it is
taken into the holder when it is offered and the holder is empty. The holder
is handed to the links in a cycle with `bc_ready` high. A link-down clears
the mask bit and empties the link's crossbar register. A link-up writes the
link's two words with zero in two cycles and then sets the mask bit and every
re-send mark.

The checks are listed below.

=======================================  =====================================
Check                                    Holds
=======================================  =====================================
update kept across zero pass             while the mask bit of link L is set,
                                         the link is not in its zero pass
                                         and has no update in the crossbar,
                                         each of its bank words
                                         holds the last update taken since
                                         its link-up, or zero
changed block broadcast                  after 10 cycles with no input and
                                         `bc_ready` high (two sweeps, the
                                         evaluation stage and the holder),
                                         the last state broadcast for every
                                         block equals its merge over the bank
                                         and the mask
=======================================  =====================================

2 Scope
=======

The items below are left out of both models, each for the reason given.

=====================================  ========================================
Item                                   Reason
=====================================  ========================================
local flag and depth reports           they add one more input to the merge,
                                       which is a function of the tables and
                                       has no order of its own
register accesses                      the interface gives the outcome of
                                       each collision (section 4.9)
link enable and `CTRL.sweep_enable`    static, or a pause of the sweep
elastic buffers, deskew, CRC value     below the message level, a bad message
                                       is seen only as a CRC error
A's own table in the message model     B does not count the link from A, and
                                       that copy runs the mirror of the
                                       protocol checked for B's table. A
                                       sends it only in the run without the
                                       downstream rule
stall of A's transmit side             A sends only requests, which a stall
                                       delays no more than a full channel
16 links, 8 banks, 128 blocks          2 links or units and 2 blocks are the
                                       least at which the requests collide
8-entry update queue                   cut to 1, which still overflows while
                                       the link is masked
merge-state port                       a block is evaluated again only a
                                       sweep later, so its read and
                                       write-back are one step
=====================================  ========================================

The message model was cut down to stay under five minutes. A two-slot channel
was run once outside `make model`, with the settings of run 1 in section 4.
It passed with 24,389,398 states in 235 s, which is too close to the limit
for a routine run, so the channel keeps one slot. Three faults are checked
only in a run with no route change. A second update queue entry and more
route changes were not run.

3 Decisions for the specification
=================================

The interface leaves the points below open, or states a rule that the models
show to be too weak. The models hold the choice given here, and the
specification must state it.

====  =========================================================================
No.   Decision
====  =========================================================================
D1    Updates of link L are kept away from the bank while a link-down or
      link-up event of link L waits. The mask bit alone does not keep an
      update away from the zero pass, because the bit stays set until the
      top takes the link-down event (counterexamples C3 and C4). The models
      hold the updates in the partition (`upd_valid_L` low). The design
      holds them at the top instead: `upd_ready_L` is low from the cycle after
      the top sees the link's `hpq_valid_L` until the zero pass ends, and the
      link-up flushes the link's crossbar entries before its zero pass
      (Cringle-FCU interface, sections 4.3 and 4.4). The top's variant was
      not model-checked. It is covered by the top testbench runs `linkup` and
      `lane_reset`, which send update bursts from all links around link
      events.
D2    A re-send event that finds the event queue full is dropped. This
      happens only when the queue holds two link-down events, and the
      link-up that must follow them marks every block.
D3    The zero pass takes the bank port ahead of crossbar writes, so it
      keeps its 16 cycles and updates of other links wait.
D4    When an event sets every re-send mark in the cycle in which the sweep
      takes a block and clears its mark, the order is free. Both orders pass
      (runs 6 and 7), and in the message model the two steps are separate,
      so both orders are covered there too.
D5    Every lost message must be seen as a CRC error or as a link-down.
      Messages carry no sequence number, so a message lost with the link up
      and no CRC error is never repaired. The channel in the model cannot
      lose a message in any other way.
D6    A link holds one pending re-send request. A request that arises while
      one is pending or offered is merged with it. This is safe because the
      neighbour marks every block when the request arrives, after the cause
      of the second request.
D7    An update dropped for a full update queue sends a re-send request and
      posts no event. The models confirm that this is enough.
D8    A link counts in the merge only with its `LINK_DOWNSTREAM` bit set,
      and two units must never count each other's links. The bit is set per
      link and not per group, so the downstream links must form no loop for
      any group (counterexample C2).
====  =========================================================================

4 Runs
======

The runs of `make model` are listed below, with the figures of one full run
of 217 s on two threads. A run that is expected to fail stops at its first
counterexample, so its state count depends on the order in which the threads
reach it.

===  ==================  ============================  ==============================  ==========  =====
Run  Name                Settings                      Expected and found              States      s
===  ==================  ============================  ==============================  ==========  =====
1    link_table          2 faults, 1 route change      pass                            5,925,375   51
2    link_table_faults   3 faults, no route change,    pass                            1,222,362   35
                         traffic drains checked
3    link_table_crc      no re-send event on a CRC     table copy equals neighbour     1,880,533   12
                         error                         result fails (C1)
4    link_table_loop     both links counted, no        result follows the route        5,065,783   34
                         faults                        fails (C2)
5    link_table_hold     updates not held (D1)         table copy equals neighbour     839,181     5
                                                       result fails (C3)
6    sweep_bank          mark set wins                 pass                            328,056     23
7    sweep_bank_clear    mark clear wins               pass                            328,056     23
8    sweep_bank_hold     updates not held (D1)         update kept across zero pass    27,833      0
                                                       fails (C4)
===  ==================  ============================  ==============================  ==========  =====

The traffic drains check takes most of the time of a run, so run 1 leaves it
out and run 2 carries it. Run 2 also reaches the full event queue of D2,
with two link-down events and the end of a stall. The target was also seen
to fail on a run that expected a pass without the CRC fix, and on a constant
name that matches no line of the model.

5 Counterexamples
=================

Each counterexample is given as the model found it and as a testbench case.
The unit under test takes the place of B in C1 and C2 and of A in C3 and C4.
Groups are named by number, so group 80 is group 0 of block 5 and its
reachable bit is bit 17 of the message and bit 1 of the bank word.

5.1 C1, a re-send request lost to a CRC error
---------------------------------------------

B's blocks reach A while A's receive side is still down and are dropped. A's
link comes up and A sends a re-send request, which is corrupted. B counts a
CRC error and sends a request of its own, but without the fix it marks no
block. No more messages are sent, and A's copy keeps block 0 at zero while B
reports it congested.

Top testbench case:

1. Bring link 3 up and let the testbench neighbour receive all 128 blocks.
2. From the neighbour, send a re-send request on link 3 with bit 0 of its
   CRC inverted.
3. Expect the CRC error count of link 3 (`LINK_COUNTERS_3` bits 7:0) to
   rise by one, one re-send request on `tx_data_3`, and every block 0 to
   127 to be broadcast once more on every enabled link.

A unit without the fix sends the request and no block. In the partition
testbench the same message must give one re-send request on `tx_data_L` and
one re-send event (`hpq_data_L` = 3).

5.2 C2, two units that confirm a route through each other
---------------------------------------------------------

Both units count the link to the other. B's route makes block 0 reachable, B
broadcasts it, A counts it and broadcasts it back, and B stores it in its copy
of A. B's route then becomes unreachable, but B's result stays reachable
through its copy of A, and A's through its copy of B. The traffic stops with
both units reporting a route that no longer exists.

Testbench case:

1. Set `LINK_DOWNSTREAM` to 0x0001 and bring links 0 and 1 up.
2. From the neighbour on link 0, send block 5 with group 80 reachable.
3. When the unit broadcasts block 5 with group 80 reachable, send that same
   block back from the neighbour on link 1.
4. From the neighbour on link 0, send block 5 with group 80 unreachable.
5. Expect block 5 to be broadcast with group 80 unreachable and not
   congested within two sweeps of step 4.

5.3 C3, an update written before the top takes the link-down
------------------------------------------------------------

A's receive side goes down and comes up again before A's top takes the
link-down event, so both events wait in the queue and the mask bit is still
set. A's link-up sends a re-send request, and B marks every block and sends
them again. The partition offers the re-sent block 0, and the top writes it
because the mask bit is set. The top then takes the link-down and the link-up,
and the zero pass clears block 0. B has nothing more to send, so A's copy
keeps block 0 at zero. Depending on the order of the threads, the printed
trace can also hold a core reset or a route change that does not change the
outcome.

Top testbench case:

1. Hold links 3 to 15 in lane reset, bring link 2 up and write block 5 on
   it.
2. Release the lane resets of links 3 to 15 together, so that their link-up
   events and zero passes keep the top busy, and in the same cycle assert
   `rx_lane_rst_n_4` for 8 cycles.
3. Let the neighbour on link 2 answer the unit's re-send request at once with
   block 5, group 80 reachable, and send nothing after that.
4. When `LINK_MASK` bit 2 is set again, expect reach bank 0 address 0x52
   (memory 0 through `MEM_CTRL`) to read 0x0000_0002, and block 5 to be
   broadcast with group 80 reachable.

5.4 C4, an update taken in the cycle of the link-down
-----------------------------------------------------

An update of link 1 is taken into the crossbar in the cycle in which the top
takes link 1's down event, so the discard misses it. An update of link 0 wins
the bank port in the next cycle, the link-up is taken, and the zero pass has
the port ahead of the crossbar. The old update of link 1 is written after the
zero pass, so a state from before the link-down is counted in the merge after
the link-up. It stays there until the neighbour's re-sent block replaces it,
and it can be broadcast in that time.

The design takes the top's variant of D1, so the case is covered at the top:
the link-up flushes the crossbar entries of the link before its zero pass,
and the top testbench runs `linkup` and `lane_reset` send update bursts from
every link around the link events.

