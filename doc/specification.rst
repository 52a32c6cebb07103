.. ============================================================================
.. specification.rst  Cringle-FCU design specification
.. ============================================================================

===============================
Cringle-FCU specification
===============================

1 Design
========

Cringle-FCU is the flow-control and congestion broadcast unit of the fabric
element. It takes flow-control updates from 16 fabric links, keeps a reachable
bit and a congested bit for each of 2,048 destination groups on each link,
merges them with the state of the local queues, and sends every changed block
of the result upstream on all 16 links. Each link is bonded from two lanes, and
each of the 32 lanes runs on its own recovered clock. The fabric element holds
twelve of these units.

The unit is built in ASAP7 at a 1.0 GHz core clock and is implemented at two
levels, listed below.

=========  ==========  ========================  ===========================================
Level      Module      Instances                 Contents
=========  ==========  ========================  ===========================================
partition  `fcu_port`  `u_port_0` to `u_port_7`  links 2k and 2k+1, lanes 4k to 4k+3, two
                                                 stages of the 320-bit cell bus
top        `fcu_top`   one                       the eight partitions, the crossbar, ten
                                                 SRAMs, sweep, merge, broadcast, depth
                                                 reports and the register port
=========  ==========  ========================  ===========================================

Ports, message format, registers and the outcome of every meeting of requests
are specified in the Cringle-FCU interface document. This document gives the
structure, clocking, floorplan, and the derivation of sizes and margins.

The receive queues follow the split between regular and high-priority data of
the HIBI wrapper (interface revision r1, entity generics), and the elastic
buffer is the Gray-pointer FIFO of the same wrapper's FIFO choices (generic
`fifo_sel_g`, value 2, depth a power of two).

2 Clocks and modes
==================

Every flop is on one of the clocks below in mode `func`. In mode `shift` every
flop is on `test_clk`, with `scan_mode` and `scan_en` held at 1. The clock
multiplexers, behind a wrapper, are all at the top. One at the root of the
`core_clk` tree drives every `core_clk` sink, the partitions' `core_clk` pins
included, and one beside each partition lane clock pin selects that lane's
clock. Each partition clock pin therefore carries the clock of the mode, and
the partition has no `test_clk` pin. The partition's timing view is written
from mode `func`, so its scan inputs carry setup arcs only, and hold into
them in mode `shift` is judged by flat timing of the hierarchy.

=================  ========================================  ==========  ==========================
Clock              Source                                    Period      Contents
=================  ========================================  ==========  ==========================
`core_clk`         port, chip PLL                            1.000 ns    all logic but the lane
                                                                         input side and the
                                                                         register port
`cfg_clk`          divide by 2 of `core_clk` in the top,     2.000 ns    AXI4-Lite slave
                   after the scan multiplexer
`rx_lane_clk_N`    port, recovered by the SerDes,            1.204 ns    lane input register,
                   830.08 MHz plus or minus 200 ppm                      write side of the
                                                                         elastic buffer
`test_clk`         port, pad                                 10.0 ns     every flop, `shift` only
=================  ========================================  ==========  ==========================

The lane period of 1.204 ns is the shortest that the tolerance allows. The lane
clocks are asynchronous to `core_clk` and to each other. `cfg_clk` is
synchronous to `core_clk` and is forwarded on `cfg_clk_out` from a leaf of its
tree, so that the register master runs on the same edge. Transfers between
`cfg_clk` and `core_clk` are ordinary timed paths, and the hold delay that the
early `cfg_clk` leaves need is budgeted in the flow (section 7.9).

3 Partition `fcu_port`
======================

The partition's units are listed below in data-flow order.

==================  =====  =====================================================
Unit                Count  Function
==================  =====  =====================================================
`lane_rx`           4      lane input register on the lane clock: valid, data
                           and the alignment-word flag (34 bits)
`elastic_buffer`    4      Gray-pointer FIFO of `EB_DEPTH` words of 33 bits,
                           written on the lane clock and read on `core_clk`
`link_deskew`       2      a 5-word `core_clk` store per lane, alignment search,
                           pairing of the lanes into 64-bit messages
`crc16_check`       2      CRC-16 and type check
`link_state`        2      up and down state, error counters, link events,
                           re-send requests, transmit stall
`update_queue`      2      8 entries of 39 bits toward the top
`event_queue`       2      2 entries: link down, link up, re-send
`token_bucket`      2      one message per token interval, one token deep
`msg_builder`       2      block holder, pending re-send request, type, spare
                           bit and CRC-16, drives `tx_*`
`cell_stage`        2      320-bit pipeline register with the valid flop
                           clocked every cycle and the payload clock-gated
==================  =====  =====================================================

The read side of each elastic buffer takes a word whenever one is visible, at
most one in each `core_clk` cycle, which is faster than any lane writes. The
skew between the two lanes of a link is absorbed in the deskew store after the
buffer, so the buffer itself only covers the pointer round trip. A lane has no
back-pressure, so an overflow drops a word, takes the link down and is counted.

4 Top `fcu_top`
===============

The top's units are listed below.

==================  =====  =====================================================
Unit                Count  Function
==================  =====  =====================================================
crossbar stage 1    16     per-link 2-entry skid buffer at the spine beside its
                           partition, registered `upd_ready_L`
crossbar stage 2    8      16-to-1 round-robin arbiter and multiplexer beside
                           each bank
reach bank          8      `fakeram7_256x32`, one word per link and block
local state         1      `fakeram7_128x64`, profile and flag per group, with
                           the depth-report frame and the threshold compares
merge state         1      `fakeram7_128x64`, result and sent copy per group
link events         1      event arbiter, up-link mask, zero pass
sweep and merge     1      bank read address, accumulation of 128 groups,
                           merge, write-back, 128-bit re-send register
broadcast           1      block holder, `bc_*` to all partitions
register port       1      AXI4-Lite slave on `cfg_clk`, register file and
                           indirect memory access on `core_clk`
clocking            1      scan multiplexers, `cfg_clk` divider
==================  =====  =====================================================

Every SRAM is single-port (one read or one write a cycle, no write mask) and
sits behind a wrapper. The ASAP7 platform supplies `fakeram7_128x64` only as an
empty stub, so the project keeps its own behavioural model of both macros.

5 Resets
========

Each domain has its own active-low reset (`core_rst_n`, `cfg_rst_n` and
`rx_lane_rst_n_N`), asserted asynchronously and released through a reset
synchronizer behind a wrapper. The wrapper holds two flops with asynchronous
clear followed by two plain flops on the same clock. Every other flop has a
synchronous reset, driven only from the last plain flop, or none. The plain
flops are needed because the output of an asynchronously cleared synchronizer
falls at any point of the cycle, and would otherwise reach the D input of
running logic with no setup or hold margin. With them both edges of the reset
are synchronous to the receiving clock, and a short pulse is still caught.

An elastic buffer is reset on both sides when either its lane reset or the core
reset is asserted. Each side starts only when it has seen, through a
synchronizer, that the other side is out of reset too, so that neither pointer
runs against a stale partner.

The result of each reset alone is given in the Cringle-FCU interface, section
5. In mode `shift` the synchronizers are held released.

6 Floorplan
===========

6.1 Top
-------

The partitions sit in two rows of four. The north row (`u_port_0` to
`u_port_3`, west to east) is placed R0 and the south row (`u_port_4` to
`u_port_7`, east to west) R180, so that every outer edge faces the die edge and
every spine edge faces the spine. Channels between partitions are at most
12 um wide. Every partition pin on M4, M5 and M6 lies on a routing track of
the top in both rows (section 7.7.1).

The cell bus enters on the west edge, runs east through the north row, turns
south in a 12 um column on the east edge, runs west through the south row and
leaves on the west edge. It has no flop outside the partitions and takes exactly
16 cycles through the top. Each of the 320 nets of the turn carries one buffer
in the column (section 7.7).

The spine runs the full width between the rows. The ten SRAMs sit in one row at
its middle with their pin edges toward their arbiters, and the sweep, merge and
depth-report logic lies between them. The five pairs stand 18.144 um apart
back to back, so that the row spans x 65.5 to 299.0 um: with 6.048 um the
row spanned x 89.7 to 274.8 um, and the bank and ingress logic crowded the
bands above and below the middle banks, where the global route overflowed
by 37 edges and the detailed route left its markers (run records
fcu_clean_signoff and fcu_top_spread_probe). The pin channel of the middle pair
(banks 2 and 3) lies on the die's centre line, which the most spine wires
cross, because a bank there would leave them only M6 over its 42 um height.
The register port, depth reports, `core_clk`, `test_clk` and the resets enter
at the west end of the spine.

The top routes signals up to M7. M8 and M9 carry the supply mesh.

6.2 Partition
-------------

A partition has three bands. The lane band along the outer edge holds the lane
registers, the elastic buffers with both pointer sides, deskew, CRC and link
state, so that every Gray pointer bus stays inside the band and never crosses
the cell bus. The bus band in the middle holds the two 320-bit stages, stage 1
at the west edge and stage 2 at the east edge, with the cell pins on M4 and M6
at mid height. The spine band holds the queues, the token buckets, the message
builders with their broadcast holders, and the configuration registers. The
message builders sit there because `bc_valid_L` loads the block holder with no
register in between.

Only `core_clk` signals cross the bus band, on vertical layers. They are
registered, the `tx_*` outputs included, except `tx_ready_L`, which runs
unregistered from its pin on the outer edge to the message builder.

Partitions route M1 to M6 and bring their supply out as M6 straps. A cell
pin keeps at least 72 nm from the nearest strap on its layer, the spacing
that the 288 nm strap asks for. Pins one track pitch from a strap (51 and
69 nm) passed in the partition but left 29 router markers at the top, since
the top's wire into a pin lies on the pin.

7 Sizes and margins
===================

7.1 Elastic buffer depth
------------------------

The writer frees a slot only when it sees the read pointer move. Seen from the
writer, the round trip is the write pointer's Gray bus (at most 600 ps), its
synchronizer and the read (up to 3 `core_clk` cycles), and the read pointer's
Gray bus and synchronizer (600 ps and up to 3 lane cycles):

   3 x 1.000 ns + 3 x 1.204 ns + 2 x 0.600 ns = 7.81 ns = 6.5 lane words

A Gray FIFO has a power-of-two depth, so 8 is the least depth that never
overflows. 16 is the only other depth allowed. Depth 4 overflows even at zero
skew. The first synthesis sets `EB_DEPTH` (section 7.5).

7.2 Deskew store
----------------

A word becomes visible in the core domain between 1.0 and 2.6 ns after it is
written: up to 600 ps of Gray bus and one to two `core_clk` cycles of
synchronizer. The two lanes of a link cross separately, so their words can
appear up to 1.6 ns (1.33 words) apart beyond their real skew. With 3 words of
skew the early lane's store can therefore hold the alignment word and up to 4
more words before the late lane shows its alignment word. The store is 5 words
deep, and the skew error is raised only when a sixth word arrives, so 3 words
of skew never takes a link down at any lane phase.

7.3 Queues
----------

A neighbour sends at most one message per 32 lane words on a link, which is
38.54 ns at the fastest lane (section 7.4), so the partition's 8-entry update
queue covers 308 cycles with `upd_ready_L` low. The longest such wait is after
a core reset, when all 16 links come up together and the top serves their zero
passes one after the other: 16 x (16 + 1) = 272 cycles.

The event queue holds 2 entries. A link-up waits for room, a link-down replaces
the newest entry of a full queue, and a re-send event is not queued behind a
re-send or link-up of the same link (Cringle-FCU interface, section 3.4). No
sequence of events can then be lost, since the top acts on the last state of a
link and every link-up marks every block.

7.4 Token interval and stall
----------------------------

At the fastest lane rate 32 words take 32 x 1.204462 ns = 38.54 ns, so a
message may go out at most once in 39 `core_clk` cycles. The interval register
is clamped at 39. A transmit is stalled after 4 intervals (156 cycles at the
least interval) without `tx_ready_L`.

7.5 Partition size and outline
------------------------------

The first synthesis was run at both allowed buffer depths (run record
`fcu_port_place_eb16`). The planned 24,000 cells per partition is met at depth
16, so `EB_DEPTH` is 16.

=========  =================  ===================  ===============
EB_DEPTH   Cells, synthesis   Area, synthesis      Cells, placed
=========  =================  ===================  ===============
8          20,282             2,716.4 um2          18,484
16         25,184             3,399.1 um2          24,766
=========  =================  ===================  ===============

At the starting utilization of 54% the depth-16 area gives the core

   3,399.1 um2 / 0.54 = 6,294.6 um2, about 79.3 um square

which is rounded to 294 rows of 0.27 um and 1,469 sites of 0.054 um
(79.326 by 79.380 um). A 1.08 um ring around the core makes the partition
81.486 by 81.540 um.

7.6 Spine height
----------------

The spine's height is set by the horizontal wires through its middle. There
the SRAMs block M1 to M4 over their 42 um height, M2 serves the cells and M8
carries power, so the crossing wires use M6 (64 nm pitch) over the full height
and M4 (48 nm pitch) only outside the SRAM row. About 740 wires cross the
centre: the 16 links' update paths toward the banks, the broadcast bus and the
indirect access. With 60% of tracks usable, a height H in um gives

   0.6 x (H / 0.064) + 0.6 x ((H - 42) / 0.048)  tracks

which reaches 740 at H = 58 um. The spine is about 70 um high, which leaves a
quarter of the tracks for the spine logic and the SRAM pins.

7.7 Die outline
---------------

With four partitions of width W = 81.486 um in a row, three 10.8 um channels,
a 10.8 um west margin for the cell bus port buffers and an 11.988 um east
column for the cell bus turn, and two partition rows of height 81.54 um
around the 70.2 um spine with 5.4 um edge margins, the die is

   width  = 10.800 + 3 x (81.486 + 10.800) + 81.486 + 11.988 = 381.132 um
   height = 2 x 5.400 + 2 x 81.540 + 70.200 = 244.080 um

which is 93,026.7 um2 against the limit of 93,100 um2. Each value is a whole
number of sites or rows. The channels, the west margin and the column are
top channels, each at most 12 um wide once the partitions have moved onto
the track grid (section 7.7.1).

The west margin holds 320 port buffers at each end of the cell bus, each on
the track of the partition pin that it serves. With a 4.32 um margin the
global route overflowed by 42,241 there (run record `fcu_top_cts_grt`).

The column carries the 320 nets of the bus turn upright for about 155 um,
from the east pins of `u_port_3` to those of `u_port_4`. The global router
keeps a net on or above its lowest pin layer, and the turn's partition pins
are on M4 and M6, so the 160 nets on M6 pins could run upright only on M7:
160 nets on the 187 M7 tracks of the column. Each turn net therefore
carries one buffer in the column. Both parts of the net then have a pin on
M1 and can use M3, M5 and M7, with about 333, 250 and 187 tracks across the
column. Global placement put each buffer beside one of the two partitions,
so that one partition output drove almost the whole run: the router laid
such runs on M3, and in run `fcu_top_scan_tree_eco` 105 turn buffer inputs
read up to 517 ps of slew against 320 ps, and the cluster of buffers in the
north band drew its supply 40 um along the column's M5 straps (6.08% static
drop). The buffers are therefore placed after global placement about the
middle of the spine's height (122 um, the middle of every turn net, since
the rows are mirrored), six abreast and spread over 30 um, where the
spine's M6 straps cross the column. Each half of a run is then at most
about 100 um long. The column holds no other cells than these buffers and
the tap cells. The top's M7 straps are
left out over the column, and its M6 straps are left out across the bus band
in the west margin, the channels and the column, where they crossed the
tracks of the straight bus.

7.7.1 Partition row positions
-----------------------------

Both levels place their M4, M5 and M6 tracks at an offset of 12 nm, M4 and M5
on a 48 nm pitch and M6 on 64 nm. M4 and M6 run horizontally and M5
vertically. A partition pin therefore lies at 12 nm modulo its layer's pitch
p in the partition's own coordinates, and it must land at 12 nm modulo p in
the top. In the north row (R0) a pin at offset a lands at the partition's
origin plus a, which is on a top track when the origin is at 0 modulo p. The
south row (R180) is turned about the partition's centre, so the pin lands at
the far edge minus a, which is on a top track when that edge is at 2a = 24 nm
modulo p. Taken over the three layers, with 192 nm the least common multiple
of 48 and 64, the rules of the two rows are the following.

=========  ============  ================================  ==============================
Row        Orientation   y (M4 and M6 pins)                x (M5 pins)
=========  ============  ================================  ==============================
north      R0            south edge at 0 modulo 192 nm     west edge at 0 modulo 48 nm
south      R180          north edge at 24 modulo 192 nm    east edge at 24 modulo 48 nm
=========  ============  ================================  ==============================

With the earlier M6 offset of 16 nm the south row needed its north edge at 24
modulo 48 nm and at 32 modulo 64 nm at once. The two differ by 8 nm modulo
16 nm, so no position met both, and the south row's M6 pins lay 8 nm off the
top's tracks.

The macro stage places each partition at its slot, a whole number of sites
and rows from the die's edge, and then moves it by less than one period (192
nm in y, 48 nm in x) to the nearest position that meets the rule. The
partitions then lie off the 54 nm site and 270 nm row grid, which the flow
does not need, since the tap stage cuts the rows under each partition and its
halo and the standard cells keep their own rows. The positions are listed
below (lower left corner of the placed outline).

==========  ============  ==========  ==========  ==========================
Partition   Orientation   x (um)      y (um)      Moved from the slot (nm)
==========  ============  ==========  ==========  ==========================
u_port_0    R0            10.800      157.056     y -84
u_port_1    R0            103.104     157.056     x +18, y -84
u_port_2    R0            195.360     157.056     x -12, y -84
u_port_3    R0            287.664     157.056     x +6, y -84
u_port_4    R180          287.658     5.460       y +60
u_port_5    R180          195.354     5.460       x -18, y +60
u_port_6    R180          103.098     5.460       x +12, y +60
u_port_7    R180          10.794      5.460       x -6, y +60
==========  ============  ==========  ==========  ==========================

The south row's north edge is then at 87.000 um (453 x 192 nm + 24 nm). The
channels are 10.770 to 10.818 um wide, the west margin 10.794 and 10.800 um
and the column 11.982 and 11.988 um. The floorplan check holds every
partition pin of both rows to a top track of its layer.

7.7.2 Planned size against measured
-----------------------------------

The top's own logic was planned at 17,000 cells and placed at 29,659 in the
first run. The partition was planned at 24,000 and placed at 24,766. The unit
as placed is therefore about 227,800 cells against the planned 209,000.

The sign-off limits cap the cell count at 48,000 for the partition and 34,000
for the top. These are ceilings, set at twice each level's estimate, and not
the planned size. Synthesis settings alone (mapping, buffering, adder
structure) move a level's count by up to half, and the cap is only meant to
catch a netlist that has lost its structure. The planned sizes are the
estimates above.

7.8 Static IR drop
------------------

The limit of 2.5% is shared between the levels, because their drops add at a
partition's cells. The partition's own grid carries only its own current and
gets 0.5%. The top's grid carries every partition's current and the 64 mW of
the SRAMs (8 x 6 mW and 2 x 8 mW) in about 234 by 45 um, and gets 2.0%. The
top is fed on a 30 um grid of points on its M9 straps, the bump pitch assumed
here, and a 15 um grid over the SRAM row.

The SRAMs draw 36 to 43 uA/um2, about twelve times a partition's density,
so the grid above them is denser than the core's. Each SRAM carries M5
straps every 1.08 um over its M4 rails and M7 straps of 0.288 um every
2.16 um inside its outline, and M8 runs at 7.5 um, half the M9 pitch,
across the whole die. With M8 at 15 um and the core's M7 straps alone,
the SRAM current ran up to 7.5 um along M7 to the next M8 strap, and the
drop reached 3.10% at the state SRAMs (run fcu_top_turn_hold). The
command's IR scripts on that routed design with the new grid gave 1.55%
on VDD and 1.67% on VSS, worst in the west margin. The clean run routed on
the new grid (run fcu_clean_signoff) reads 1.693% at the top in the
command's ir check, and 2.062% summed with the partition's 0.369%.

7.9 Clock trees
---------------

The tree budgets below keep the flat figures inside the limits after the 5%
derate.

==================  ===============================  =========================  ===========================
Clock               Top part                         Partition part             Flat
==================  ===============================  =========================  ===========================
`core_clk`          300 ps to the partition pins,    250 ps from the pin        (300 + 250) x 1.05 =
                    multiplexer included, top                                   578 ps, limit 600 ps,
                    leaves at the partitions' mean                              skew 100 ps
lane clock          under 50 ps to the partition     280 ps from the pin        (50 + 280) x 1.05 =
                    pin, multiplexer included                                   347 ps, limit 350 ps,
                                                                                skew 80 ps
`cfg_clk`           about 380 ps from `core_clk`     none                       380 x 1.05 = 399 ps,
                                                                                limit 420 ps
==================  ===============================  =========================  ===========================

The `core_clk` multiplexer sits beside the `core_clk` port on the west
edge. A trunk of five buffers runs from it along the spine to the middle
of the die. The top's own tree hangs on the trunk's end. The partition
pins hang on a tree of their own from the same point, built by hand so
that every pin sees the same path: a root at the middle, a hub in the
middle of each half, and one buffer for each pair of pins of one row,
beside the partitions' spine edge. Each pin then lies about 370 um of
wire and five buffers from the multiplexer. The tree stage brings the
top's registers to the mean of the partitions' registers: the pin's
arrival plus the mean arrival of the partition's registers from that pin,
at SS with the 5% derate, measured on the routed partition with the slow
view's extraction (203.5 ps for core_clk in run `fcu_tree_mean`, where the
middle of the view's clock-tree arcs, without derate, is 175.9 ps). Flat
timing and the port budgets count from that mean, so the middle of the
arcs had left the top's registers 27.6 ps early. The global route stage
takes balance buffers off while the top's registers are late by 15 ps or
more on the route's own estimate, and adds one at the trunk's end while
they are that early. On the extracted wires of run `fcu_tree_mean` the
top's registers stood 23.7 ps after the partitions' (564.3 against
540.6 ps at SS).

Two stages follow the routed repairs. `5_8_hold` moves a register that
the tree builder hung above the leaves (on a net that also drives tree
buffers) to the nearest leaf net of its tree, and puts a delay buffer
ahead of each pin under 10 ps of hold at TT in mode shift, the one corner
and mode that no earlier stage loads. `5_9_flat_hold` judges hold at FF
from the core-clock inputs, counted from the partition registers' mean at
FF (`fcu_port_fast.tree`) as well as from the command's reference. The
command counts the top's port budgets from the top register nearest the
mean of the top's own registers, while flat timing counts them from the
register nearest the mean of all registers, which the partitions' 24,152
registers hold earlier.

The partition's views give their inputs no slew limit, so neither the
top's repair nor the command's electrical check sees the edge that the
top's wires deliver there: run `fcu_access_reset` left 218 partition
inputs over the kit's 320 ps, up to 896 ps on `bc_data[20]`. The views'
input checks are scalars taken with a sharp edge, so a slow edge also
makes a view optimistic: `u_port_3/bc_valid_1` took 386 ps there, and
flat timing missed setup on its path by 7.0 ps where the top read
+62.9 ps. Flat timing counts these pins, and three stages between
`5_6_unbuffer` and `5_8_hold` hold them to the limit:

- `5_7_slew` (`port_slew.tcl`) reads a copy of the slow view with the
  kit's 320 ps on every data input. Each partition scan input net over the
  limit gets BUFx16f repeaters on the straight line from its driver, as
  many as keep each stretch within 150 um, since those paths are bounded at
  600 ps from the ports. Every other net into the partitions is repaired at
  a 40% slew margin, `scan_mode` and `scan_en` with their case analysis
  lifted, and all other nets are held.
- `5_7_size` (`port_size.tcl`) sizes cells up at SS on the extracted
  wires, within each cell's footprint family and flavour. It works on the
  worst path of each endpoint under its setup target (30 ps into a
  partition input, since a view reads such a path up to 20 ps better than
  flat timing, and 5 ps elsewhere) and on the driver of each net with a
  pin over 300 ps. Where the strongest driver is not enough, a repeater
  goes halfway.
- `5_7_unbuffer` takes surplus hold buffers off the setup misses that
  remain, as `5_6_unbuffer` does.

Each SRAM clock pin (25 fF) has a BUFx12 leaf of its own, on the net that
drives the nearest register leaf. Hung on a register leaf, the pin made up
25 of the 40 fF on a BUFx8, whose registers then read 65.8 ps of clock
slew at TT against the 60 ps limit.

The partition's views are written from its routed database with the
extraction read back and 40 ps of transition at its clock ports. Their
clock-tree arcs and port arcs are therefore those of the routed partition
as placed. The top delivers 51 to 72 ps of core_clk transition at SS and
44 to 64 ps at FF there (run `fcu_top_views_probe`), which moves the arcs
by less than a picosecond. `write_timing_model` gives every
clock-to-output arc the late arrival, which would make the fast view read
hold at the top 10 to 17 ps better than flat timing on paths from a
partition output; the fast view's clock-to-output tables are therefore
moved down by each output's late minus early arrival (6.1 to 12.9 ps).
It also writes every input check arc without the 5% derate, and the top
derates no check arc, so each check table of every view is moved by the
derate of its own path: in the slow view setup by +6.5 to +26.0 ps and
hold by +12.9 to +20.2 ps (run `fcu_derated_views`). Without that move
the top read setup at `tx_ready_0` 21.9 ps better than flat timing.

The `cfg_clk` leaves arrive up to about 170 ps before the top's `core_clk`
leaves. Every `cfg_clk` to `core_clk` bit therefore needs that much hold
delay, which is budgeted as delay cells on the few registered request and
response bits between the AXI slave and the register file. The tree stage
moves the `cfg_clk` leaves later by buffers at the `cfg_clk` root while
its latest leaf stays at or under 370 ps at SS on the placement estimate,
50 ps inside the limit.

7.10 Port budgets
-----------------

Every partition port is registered on the partition's side, and every top input
that feeds a partition is registered on the top's side or goes straight to a
partition pin. The partition's budgets split each boundary cycle explicitly and
count from the mean register arrival.

================  ==========  ===================================================
Interface         Budget      Derivation
================  ==========  ===================================================
cell bus          650 ps      320 ps inside each partition (1000 - 650 - 30 ps of
                  in and out  uncertainty), 330 ps left for the hop between two
                              partitions, the skew and the derate; at the top
                              ports 450 ps leaves 230 ps for the top wire
spine ports       600 ps      370 ps inside the partition, the rest for the
                              top's registers beside it
link transmit     520 ps      the top's 500 ps plus 20 ps of top wire
lane data         560 ps      the top's 540 ps, counted from the lane clock at
                              the top's pin, plus under 30 ps of top clock path;
                              counted from the partition's own lane clock pin
================  ==========  ===================================================

A Gray pointer bit must reach its capture flop within 600 ps, with a spread of
200 ps or less across its bus. Each bus is bounded by a maximum delay in the
constraints and reported bit by bit from flat timing.

8 Verification
==============

The reference model (model/) and the two testbenches are written from this
specification and the interface document by engineers other than the RTL's
authors. The partition's testbench prints `FIGURE cell_bus_cycles N`. The top's
testbench runs the RTL of all eight partitions and prints
`FIGURE sweep_cycles N` (one full sweep with no update traffic),
`FIGURE depth_flag_cycles N` (report to readable flag, with reports held back
to back) and `FIGURE cell_bus_cycles N`. The design review table
(doc/design_review.rst) names the run that covers each finding.

The RTL is frozen at commit 0175859. Every later RTL change needs a reason
from a report, a review finding or a failing test, and is listed with it in
the table below. From the freeze on, CI also runs the coverage check of both
levels.

+--------------------------------+---------+----------------------------------------+
| Change                         | Commit  | Reason                                 |
+================================+=========+========================================+
| clock multiplexers moved from  | 80446bd | each partition clock pin then carries  |
| the partition to the top       |         | the clock of its mode, so the          |
|                                |         | partition's one timing view holds in   |
|                                |         | both modes and has no `test_clk` pin   |
+--------------------------------+---------+----------------------------------------+
| `cfg_rst_n` gates              | 80446bd | AMBA AXI requires a slave to drive     |
| `s_axil_bvalid` and            |         | BVALID and RVALID low during reset,    |
| `s_axil_rvalid` directly       |         | and the slave's registers clear only   |
|                                |         | after the reset synchronizer           |
+--------------------------------+---------+----------------------------------------+
| the completion of an indirect  | 77939be | the register port otherwise answered   |
| access whose request was       |         | the next MEM_CTRL write with it        |
| dropped by `cfg_rst_n` alone   |         | before that write's own access was     |
| no longer raises the response  |         | done (Cringle-FCU interface, section   |
|                                |         | 4.9)                                   |
+--------------------------------+---------+----------------------------------------+

The project's own scripts cover what the `signoff` command does not measure:
scan shift through every chain, the four-state reset simulation, flat timing of
the whole hierarchy (setup at SS, hold at SS and FF, in both modes, and every
pin's slew limit at SS, which the partition's views do not carry), clock
insertion and skew per clock, the per-bus Gray report, the SLVT share and the
floorplan rules.
