.. ============================================================================
.. interface.rst  ports, registers and transfer rules of Cringle-FCU
.. ============================================================================

=============================
Cringle-FCU interface
=============================

1 Conventions
=============

Every port is sampled or driven on the rising edge of the clock named in its
table. A handshake (valid and ready both high at a rising edge) moves exactly
one item. A valid signal, once high, stays high with its data unchanged until
its handshake, except where a section states otherwise. Reset is active low
and is applied for at least 4 cycles of every clock of its domain. Bit 0 is the
least significant bit. Cycle counts are `core_clk` cycles unless another clock
is named.

The two levels use the same port names. A per-lane port carries the lane index
(0 to 3 at the partition, 0 to 31 at the top) and a per-link port the link
index (0 or 1 at the partition, 0 to 15 at the top). Partition `u_port_k` serves
top links 2k and 2k+1 and top lanes 4k to 4k+3. Link L is bonded from lanes 2L
(lane 0 of the link) and 2L+1 (lane 1 of the link).

2 Link message and lane words
=============================

2.1 Message format
------------------

A link message is 64 bits. Lane 0 of the link carries bits 63:32 and lane 1
bits 31:0, in the same word slot. The fields are listed below.

=========  ==============  ===================================================
Bits       Field           Meaning
=========  ==============  ===================================================
63:56      type            0x01 block update, 0x02 re-send request
55:49      block           block number, groups 16*block to 16*block+15
48         spare           set by the sender only to avoid a false alignment
                           word on lane 1 (section 2.3), ignored on receive
47:16      state           group i of the block at bits 17+2i (reachable) and
                           16+2i (congested); zero in a re-send request
15:0       crc             CRC-16, polynomial 0x1021, initial value 0xFFFF,
                           no reflection, no final XOR, over bits 63:16 taken
                           from bit 63 down
=========  ==============  ===================================================

A message whose CRC does not match, or whose type is neither 0x01 nor 0x02, is
a CRC error.

2.2 Lane words
--------------

A lane word is taken on each rising edge of `rx_lane_clk_N` at which
`rx_lane_valid_N` is high. A slot in which valid is low is idle and carries
nothing. The far end drives both lanes of a link from one transmitter, so idle
slots, alignment words and message halves occupy the same slots on both lanes.

The alignment word is 0xB5A5_4A5B on both lanes of a link in the same slot. Its
top byte is not a message type, so lane 0 of a message never equals it.

2.3 Spare bit
-------------

The sender sets bit 48 only when lane 1 of the message would otherwise equal
the alignment word, and then computes the CRC with bit 48 set. A single changed
bit always changes a CRC-16, so lane 1 of the sent message never equals the
alignment word. The receiver checks the CRC over the message as received and
then ignores bit 48.

3 Partition `fcu_port`
======================

3.1 Ports
---------

The partition's ports are listed below. Directions are seen from the
partition.

=============================  =====  ==========  ===========================================
Port                           Dir    Clock       Function
=============================  =====  ==========  ===========================================
`rx_lane_clk_N` (N 0 to 3)     in     n/a         recovered lane clock (`test_clk` in `shift`)
`rx_lane_rst_n_N`              in     async       lane reset
`rx_lane_valid_N`              in     lane N      lane word valid
`rx_lane_data_N[31:0]`         in     lane N      lane word
`tx_valid_L` (L 0 or 1)        out    core        message offered to the link transmit layer
`tx_ready_L`                   in     core        transmit layer takes the message
`tx_data_L[63:0]`              out    core        message (section 2.1)
`cell_in[319:0]`               in     core        cell bus in, bit 319 is the valid bit
`cell_out[319:0]`              out    core        cell bus out, two cycles after `cell_in`
`upd_valid_L`                  out    core        block update offered to the top
`upd_ready_L`                  in     core        top takes the update
`upd_data_L[38:0]`             out    core        {block[6:0], state[31:0]}
`hpq_valid_L`                  out    core        link event offered to the top
`hpq_ready_L`                  in     core        top takes the event
`hpq_data_L[1:0]`              out    core        1 link down, 2 link up, 3 re-send
`bc_valid_L`                   in     core        broadcast block for link L
`bc_ready_L`                   out    core        link L can take a broadcast block
`bc_data[38:0]`                in     core        {block[6:0], state[31:0]}, shared by both links
`cfg_link_enable[1:0]`         in     core        link enabled, static
`cfg_token_interval[7:0]`      in     core        least spacing of transmitted messages, 39 or more
`cfg_clear_counters`           in     core        one-cycle pulse, clears the error counters
`sts_link_up[1:0]`             out    core        receive direction of the link is up
`sts_stalled[1:0]`             out    core        transmit direction is stalled
`sts_crc_errors_L[7:0]`        out    core        CRC errors, saturating
`sts_link_downs_L[7:0]`        out    core        up-to-down changes, saturating
`sts_overflows_L[7:0]`         out    core        words lost to a full elastic buffer and
                                                  updates lost to a full update queue,
                                                  saturating
`core_clk`                     in     n/a         core clock, 1.0 GHz (`test_clk` in `shift`)
`core_rst_n`                   in     async       core reset
`scan_mode`                    in     static      1 in mode `shift`
`scan_en`                      in     test        scan enable
`scan_in[3:0]`                 in     test        scan chain inputs
`scan_out[3:0]`                out    test        scan chain outputs
=============================  =====  ==========  ===========================================

The requirements give the update 40 bits. The message's bit 48 carries nothing
once it has been checked (section 2.3), so it is not forwarded and the update
is 39 bits.

3.2 Cell bus
------------

`cell_out` equals `cell_in` delayed by exactly two cycles whenever
`cell_out[319]` is high. While `cell_out[319]` is low the other 319 bits hold
the last valid cell and carry no meaning. Outside a core reset, a cell is never
repeated, lost or reordered. A core reset empties both stages at the third
rising edge after `core_rst_n` falls, and the cells in them are lost. From that
edge `cell_out[319]` is low until the first cell carried after the reset
(section 5) comes out.

3.3 Receive path
----------------

A lane word is written into the lane's elastic buffer and read on `core_clk`.
The link's deskew searches both lanes for the alignment word. When both lanes
have shown it, the link is aligned and every following slot pairs one word of
each lane into a message. A slot in which both lanes carry the alignment word is
skipped. The link is up while it is aligned, enabled and neither of its lanes
nor the core is in reset.

After the link goes down, both deskew stores are emptied, and the search
starts again 4 cycles after both lanes' buffers accept words on both sides, so
an alignment word seen on one lane during a lane reset of the other is never
paired. While searching, an alignment word that waits 8 cycles without its
partner on the other lane is dropped. The far end must send alignment words at
least 16 slots apart. One case remains in which a link can go down twice after
a lane reset: the reset lane leads by 3 words and an alignment word falls in
its last dropped slots, so the other lane's late copy of it looks live. The
link then comes up correctly at the next alignment word. The link goes down on any of the causes below.

=========================  ======================================================
Cause                      Seen as
=========================  ======================================================
lane reset                 `rx_lane_rst_n` of either lane asserted
buffer overflow            an elastic buffer full when a word arrives
moved alignment word       the alignment word on one lane of a slot only
skew                       one lane 5 words ahead of the other with a sixth
                           arriving
disabled                   `cfg_link_enable[L]` low
=========================  ======================================================

A skew of up to 3 words between the lanes of a link never takes the link down,
at any lane phase and lane rate within 830.08 MHz plus or minus 200 ppm. The
deskew store is 5 words deep so that the two pointer crossings may differ by up
to 2 words.

When the link goes down, the partition empties the link's update queue, posts a
link-down event, counts the change in `sts_link_downs_L` and searches for
alignment again. When the link is up again it posts a link-up event and sends a
re-send request on `tx_data_L`.

Messages are handled from the slot after the alignment word that brings the
link up, even while its up event still waits for room in the event queue. The
update queue holds 8 entries. While the link is up, each message is handled as
below.

=====================  =======================================================
Message                Action
=====================  =======================================================
block update           queued as `{block, state}` on `upd_*`, in arrival order
re-send request        re-send event posted on `hpq_*`
CRC error              dropped, counted in `sts_crc_errors_L`, a re-send
                       request sent and a re-send event posted
update, queue full     dropped, counted in `sts_overflows_L`, a re-send
                       request sent
=====================  =======================================================

The re-send event after a CRC error makes the top mark every block for
re-send, because the lost message may itself have been a re-send request.

3.4 Events
----------

Each link has a 2-entry event queue. Events leave in the order posted. Link-up
is posted only when the queue has room, and the link is not reported up
(`sts_link_up`) before its up event is queued. The re-send request that
follows a link-up is sent when the up event is queued. A link that goes down
before its up event was queued posts no down event and counts no change. A link-down posted to a full
queue replaces the newest entry. A re-send event is not posted while a
re-send or link-up event of the same link is queued, because either one already
marks every block.

3.5 Transmit path
-----------------

Each link holds one broadcast block and one pending re-send request. A pending
request is sent first. A re-send request carries block 0 and a zero state
field. `bc_ready_L` is high while the link's block holder is empty and the core
is out of reset. It is also high while the link is disabled or stalled, and
blocks taken then are discarded, so that such a link never holds the broadcast
back. A block already in the holder when a stall or a disable begins is
dropped. Once high, `bc_ready_L` stays high until a handshake on
`bc_valid_L`.

Transmitted messages are spaced by the token interval: the handshake of a
message on `tx_*` comes at least `cfg_token_interval` cycles after the previous
handshake on the same link, and exactly that many when messages are waiting.
After a longer gap a block is offered on `tx_valid_L` 4 cycles after its
handshake on `bc_valid_L`. A changed `cfg_token_interval` applies at once,
counted from the last handshake. The top never drives a `cfg_token_interval`
below 39.

A link whose offered message has waited with `tx_ready_L` low for more than 4
token intervals is stalled. `sts_stalled[L]` is then high. When that message is
taken, the stall ends and the link posts a re-send event, so that the whole
table is sent again. A message taken after `tx_ready_L` was low at exactly
4 x interval edges causes no stall. One taken later stalls the link at least
for the cycle after its handshake and posts the re-send event.

A disabled link offers no new message and discards broadcast blocks. A message
already offered stays offered until taken.

3.6 Counters
------------

Each counter counts up by one for each event and holds at 255. A
`cfg_clear_counters` pulse sets every counter of both links to 0, and a core
reset does the same. A clear in the cycle of an increment leaves the counter
at 0.

4 Top `fcu_top`
===============

4.1 Ports
---------

The top carries the partitions' lane, transmit and cell bus ports unchanged,
with lane indices 0 to 31 and link indices 0 to 15, and the ports below.

=============================  =====  ==========  ===========================================
Port                           Dir    Clock       Function
=============================  =====  ==========  ===========================================
`bm_depth_valid`               in     core        depth report offered
`bm_depth_ready`               out    core        report taken
`bm_depth_group[10:0]`         in     core        destination group
`bm_depth_value[15:0]`         in     core        queue depth of the group
`s_axil_awvalid`               in     cfg         write address valid
`s_axil_awready`               out    cfg
`s_axil_awaddr[11:0]`          in     cfg         byte address, bits 1:0 ignored
`s_axil_wvalid`                in     cfg
`s_axil_wready`                out    cfg
`s_axil_wdata[31:0]`           in     cfg
`s_axil_wstrb[3:0]`            in     cfg         ignored, every write is a whole word
`s_axil_bvalid`                out    cfg
`s_axil_bready`                in     cfg
`s_axil_bresp[1:0]`            out    cfg         0 OKAY, 2 SLVERR
`s_axil_arvalid`               in     cfg
`s_axil_arready`               out    cfg
`s_axil_araddr[11:0]`          in     cfg
`s_axil_rvalid`                out    cfg
`s_axil_rready`                in     cfg
`s_axil_rdata[31:0]`           out    cfg
`s_axil_rresp[1:0]`            out    cfg
`cfg_clk_out`                  out    n/a         `cfg_clk`, `core_clk` divided by 2
`cfg_rst_n`                    in     async       register port reset
`cfg_irq`                      out    cfg         interrupt, level
`core_clk`, `core_rst_n`       in                 as at the partition
`test_clk`                     in     n/a         scan shift clock, 100 MHz
`scan_mode`                    in     static      1 in mode `shift`
`scan_en`                      in     test
`scan_in[7:0]`                 in     test        scan chain inputs
`scan_out[7:0]`                out    test        scan chain outputs
=============================  =====  ==========  ===========================================

The register port runs on `cfg_clk`, which the top forwards on `cfg_clk_out`.
The register master samples and drives `s_axil_*` on the rising edge of
`cfg_clk_out`.

4.2 State tables
----------------

The state lives in ten single-port SRAMs. Each holds the words below.

==================  =====  =================  ========================================
Memory              Count  Address            Word
==================  =====  =================  ========================================
reach bank b        8      {k[3:0], L[3:0]}   link L's state of block 16b+k, as the
                                              message's state field
local state         1      block              group i at bits 4i+3 (flag) and
                                              4i+2:4i (profile)
merge state         1      block              group i at bits 4i+3 (reachable),
                                              4i+2 (congested), 4i+1 (sent
                                              reachable) and 4i (sent congested)
==================  =====  =================  ========================================

4.3 Updates and the crossbar
----------------------------

An update from link L is written as a whole word to bank `block[6:4]` at
address `{block[3:0], L}`. Updates of one link are written in arrival order.
Updates of different links to one bank are served round robin, so their order
is free. `upd_ready_L` is low while link L is masked or has an event waiting
at the top (section 4.4), so no update of a link can be written before its
zero pass ends.

4.4 Link events
---------------

The top takes one event at a time from the 16 links, round robin. The up-link
mask has one bit per link and is 0 after core reset.

==========  =================================================================
Event       Action
==========  =================================================================
link down   mask bit cleared at once, the link's updates still in the
            crossbar are discarded
link up     mask bit cleared and the link's updates in the crossbar
            discarded, then the zero pass writes the link's 128 words in the
            banks with 0 in 16 cycles, ahead of every other bank access; then
            the mask bit is set and every block is marked for re-send
re-send     every block is marked for re-send
==========  =================================================================

An update and the zero pass never meet on a word, because the link's
`upd_ready_L` is low from the moment an event of the link is seen at the top
until the zero pass ends. The mask bit alone is not enough. A receive side can
go down and up again before the top has taken the down event, and the
neighbour's re-sent updates would then be written while the mask bit is still
set and erased by the zero pass that follows. The first message after the
alignment word that brings the link up is queued in the partition and written
after the zero pass.

The table protocol carries no sequence number, so every lost message shows up
either as a CRC error or as a link going down, and each of these leads to a
full re-send. Only links that lead downstream for every group may have their
`LINK_DOWNSTREAM` bit set. A loop of downstream links keeps a withdrawn route
alive.

4.5 Sweep and merge
-------------------

The sweep reads all eight banks in step, one address a cycle, address
`{k, L}` with L counting fastest. After the 16 reads of `k` it has accumulated
blocks 16b+k for b 0 to 7. A full sweep is 256 reads. A cycle in which any bank
is busy (update write, zero pass or a register access to that bank) holds the
sweep, so with no such traffic a sweep takes exactly 256 cycles and each block
is evaluated once in every 256 cycles, at the same point of the sweep.
`CTRL.sweep_enable` low stops the sweep after the 16 reads of one `k`.

A link counts in the merge only while its mask bit and its `LINK_DOWNSTREAM`
bit are both set. For each group:

- reachable is set when some counted link has its reachable bit set;
- congested is set when the local flag is set, or when some counted link is
  reachable and every counted link that is reachable has its congested bit
  set.

A block is offered to the broadcast when its result differs from its sent copy
in any group, or its re-send mark is set. The broadcast holds one block. An
offered block is taken only when the holder is empty, and then its sent copy is
set to the result and its re-send mark is cleared. Of the eight blocks merged
together, the lowest-numbered one offered is taken. A block not taken is
offered again on a later sweep.

The result and sent copy are written back to the merge state only when they
change. The re-send marks are 0 after core reset. Every link that comes up
afterwards marks every block.

4.6 Broadcast
-------------

The holder drives `bc_data` to all eight partitions. `bc_valid_L` is high for
one cycle on all 16 links at once, and only in a cycle in which all 16
`bc_ready_L` are high. The block is then taken by every link. A disabled or
stalled link keeps `bc_ready_L` high, so it never holds the broadcast back.

4.7 Depth reports
-----------------

The local-state port runs a fixed 4-cycle frame:

==========  ==================================================================
Slot        Use
==========  ==================================================================
0           read for one report or register access
1           write-back for that report or register write
2           sweep read
3           sweep read; `bm_depth_ready` high
==========  ==================================================================

`bm_depth_ready` is high in slot 3 of every frame whose slots 0 and 1 are
free, and in no other cycle, so a report is taken at most once in 4 cycles. A taken report reads the word of block `group[10:4]` in the next
slot 0, and in slot 1 writes it back with the flag of group `group[3:0]` set to
1 if `bm_depth_value` is greater than the threshold of the group's profile, else
to 0. The flag is written 2 cycles after the handshake and a read in the next
frame returns it. A report to the same word in the next frame therefore keeps
the flag that the previous one wrote.

`bm_depth_ready` is low during core reset, during the local-state
initialisation (section 4.10), and in a frame whose slots 0 and 1 serve a
register access. A pending register access takes the next frame ahead of
reports.

4.8 Registers
-------------

The register map is below. Addresses are byte addresses. A register that is
not listed reads 0 and answers SLVERR to reads and writes. A write to a
read-only register is ignored and answered OKAY. Bits outside the listed
fields read 0, and writes to them are ignored.

=========  =================  ======  ===========  ========================================
Address    Name               Access  Reset        Fields
=========  =================  ======  ===========  ========================================
0x000      CTRL               RW      0x0000_0001  [0] sweep_enable, [1] resend_all (write 1,
                                                   reads 0), [2] clear_counters (write 1,
                                                   reads 0)
0x004      LINK_ENABLE        RW      0x0000_0000  [15:0] link enable
0x008      LINK_DOWNSTREAM    RW      0x0000_0000  [15:0] link leads downstream
0x00C      TOKEN_INTERVAL     RW      0x0000_0027  [7:0] interval, a value below 39 is
                                                   stored as 39
0x010      THRESHOLD_01       RW      0xFFFF_FFFF  [15:0] profile 0, [31:16] profile 1
0x014      THRESHOLD_23       RW      0xFFFF_FFFF  profiles 2 and 3
0x018      THRESHOLD_45       RW      0xFFFF_FFFF  profiles 4 and 5
0x01C      THRESHOLD_67       RW      0xFFFF_FFFF  profiles 6 and 7
0x020      LINK_UP            RO      0            [15:0] receive direction up
0x024      LINK_STALLED       RO      0            [15:0] transmit stalled
0x028      IRQ_STATUS         W1C     0            [15:0] set when link L becomes stalled
0x02C      IRQ_ENABLE         RW      0            [15:0]
0x030      LINK_MASK          RO      0            [15:0] up-link mask of the merge
0x040+4L   LINK_COUNTERS_L    RO      0            [7:0] CRC errors, [15:8] link downs,
                                                   [23:16] overflows
0x100      MEM_CTRL           RW      0            [7:0] address, [11:8] memory, [16] write
0x104      MEM_WDATA_LO       RW      0            word bits 31:0
0x108      MEM_WDATA_HI       RW      0            word bits 63:32
0x10C      MEM_RDATA_LO       RO      0            bits 31:0 of the last word read
0x110      MEM_RDATA_HI       RO      0            bits 63:32 of the last word read
=========  =================  ======  ===========  ========================================

`cfg_irq` is high while `IRQ_STATUS & IRQ_ENABLE` is not zero. An IRQ_STATUS
bit that is set by hardware in the cycle of a write that clears it stays set.

4.9 Indirect memory access
--------------------------

A write to MEM_CTRL starts one access. Memory 0 to 7 is reach bank 0 to 7
(8-bit address, bits 31:0 of the word), 8 the local state and 9 the merge state
(7-bit address in bits 6:0, bit 7 ignored, 64-bit word). The write response is
sent when the access is done. A memory number above 9 accesses nothing and is
answered SLVERR, and MEM_CTRL still keeps the written fields. A read leaves the
word in MEM_RDATA, with MEM_RDATA_HI 0 after a reach bank read. The reach banks
are not initialised, so a word of a link that has never been up reads whatever
the SRAM holds. Each access waits for a free cycle of its memory's port, as
below.

==============  ==============================================================
Memory          Slot
==============  ==============================================================
reach bank      a cycle with no update or zero-pass write to that bank; the
                sweep is held for that cycle
local state     the next frame's slots 0 and 1, ahead of reports; a write
                replaces only the profile fields and keeps every flag
merge state     a cycle with no sweep read or write-back
==============  ==============================================================

The outcome where requests meet on one word is as follows.

- A report and a local-state register write to one word: both take effect in
  frame order, and the flag from the report is never lost. A flag that a
  report sets between a register read and a register write of the word stays
  set.
- A report and the sweep: the sweep reads the word in slot 2 or 3 and sees
  every report written in slot 1 of that frame or earlier.
- An update and the sweep on one bank word: the sweep sees the update if it
  was written before the sweep's read of that word, otherwise on the next
  sweep. Either is correct.
- A register write to a reach bank and an update to the same word: whichever
  is written last stays. The order is free.
- A register write to a reach bank word and the zero pass of that word's link:
  whichever is written last stays. The order is free.
- A register write to the merge state and the sweep: whichever writes last
  stays. The order is free, and the next sweep corrects the word.

4.10 Local-state initialisation
-------------------------------

After core reset the top writes every local-state word with profile 0 and a
cleared flag, and every merge-state word with 0, one word a cycle for 128
cycles. During that time `bm_depth_ready` is low, the sweep does not run and
register accesses to either memory wait.

4.11 Register access timing
---------------------------

AW and W are taken together, in the cycle in which both are valid. One
transaction is handled at a time. When a write and a read arrive together, the
write is served first. Configuration registers take effect in the core domain
within 4 `cfg_clk` cycles of the write handshake.

5 Resets
========

Each domain has its own reset. The result of asserting one alone is given
below. While a reset is asserted and until its release has reached every
register behind a port, that port accepts nothing.

==================  ===========================================================
Reset               Result
==================  ===========================================================
`rx_lane_rst_n_N`   both sides of the lane's elastic buffer are emptied, the
                    lane's words are dropped, and its link goes down and later
                    up again (link-down event, link-up event, re-send request)
`core_rst_n`        every core register, every partition and the register file
                    return to reset, every link goes down, the mask is
                    cleared, the local and merge state are initialised again;
                    `upd_ready`, `hpq_ready`, `bc_ready`, `bm_depth_ready` and
                    the AXI ready signals are low, and `cell_out[319]` is low;
                    an AXI transaction that waits for its response when the
                    core logic enters reset is answered SLVERR, with read
                    data 0
`cfg_rst_n`         the AXI slave returns to idle and drops an unfinished
                    transaction; the registers keep their values; AXI ready
                    signals and `cfg_irq` are low, and `s_axil_bvalid` and
                    `s_axil_rvalid` are low from the moment `cfg_rst_n` falls;
                    an indirect access that waits for its memory is still
                    carried out (a read still loads MEM_RDATA_LO and
                    MEM_RDATA_HI) but is never answered, and a MEM_CTRL write
                    taken after the reset waits until that access has ended,
                    then runs and is answered when its own access is done
==================  ===========================================================

A reset input reaches the logic only through its synchronizer, on both edges.
The one exception is the register port's write and read response valid
signals. AMBA AXI requires a slave to drive BVALID and RVALID low during
reset, so `cfg_rst_n` also gates both outputs directly, from its falling
edge and without a clock. At its release both stay low, because the
slave's registers are still held in reset.
The logic behind a port enters reset at the third rising edge of the port's
clock after the reset input falls. A transfer taken at or before that edge is
lost with the rest of the state, and after that edge ready outputs are low. The
logic leaves reset on the fourth rising edge of the port's clock after the
reset input rises. Until then ready outputs are low, `cell_out[319]` is low,
cells on `cell_in` and lane words are dropped, and nothing is sent. The first
cell carried after a core reset is the one on `cell_in` at the fifth rising
edge of `core_clk` after `core_rst_n` rises. A lane needs up to 8 lane cycles
after the later of its lane reset and the core reset, because each side of the
elastic buffer also waits for the other, and its link then comes up at the next
alignment word on both lanes. A transfer offered in the first cycle after a
port's ready has risen again is taken normally. None is lost or duplicated.

In mode `shift` every reset synchronizer is held released.
