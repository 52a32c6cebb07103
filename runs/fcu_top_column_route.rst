.. ============================================================================
.. fcu_top_column_route.rst  fcu_top bus column, global and detailed route
.. ============================================================================

=============================================
fcu_top bus column, global and detailed route
=============================================

1 Run
=====

The top was taken from its floorplan through its hold stages with the
stages and SDC of commit 8fd9967, through global route with the stage of
commit 30180ab, each with 6 threads, and routed in detail with the stage of
commit 3602b0c and 10 threads, then filled and streamed to GDS with the
partition's GDS of run `fcu_port_chain_end`. The partition views were those
of run `fcu_port_route_eb16` (`build/fcu_top/port_routed`), whose pins are
those of the final partition. The run is repeated by

   make top-gds PORT_VIEWS=build/fcu_top/port_routed -o build/fcu_top/1_synth.v

The probes in section 2 each loaded `4_5_hold_shift.odb` of the stage run
before them, ran the global route alone with 4 threads and dumped the
routing heat map per layer at the size of one routing cell (0.57 um). Their
scripts were not kept in the repository. The stage figures come from the
stage logs and reports in `build/fcu_top`.

2 Overflow at the bus turn
==========================

Run `fcu_top_route` left 4,312 overflow, 3,612 of it on M7 in the east
column. With its settings and two extra iterations (7,955 overflow, M7
3,618), the heat map of one row of routing cells across the column
(y = 120 um) shows why:

=============  ==============  ==============  ==============
x (um)         368.8 to 377.3  377.9 to 383.6  384.2 to 393.1
=============  ==============  ==============  ==============
M7 usage       100 to 133%     56 to 111%      11% (reserve)
M5 usage       50 to 100%      58 to 100%      25% (reserve)
=============  ==============  ==============  ==============

The two-dimensional route is within its capacity (the congestion report
names only a few cells, all in the spine), but the layer assignment stacks
the nets that come from the partitions' M6 pins onto M7 next to the pins,
while M5 in the same cells has room and the last 9 um of the column stay
empty. The probes below changed one thing each.

=======================================================  =======  ======  ======
Probe (2 extra iterations unless named)                  M7       M6      Total
=======================================================  =======  ======  ======
settings of run `fcu_top_route`                          3,618    1,228   7,955
M7 region adjustment 0.5, 16 um beside the partitions    7,901    1,663   n/a
M7 region adjustment 0.6 over the column                 14,695   1,700   n/a
M7 obstruction strips on half the cells, 13 um wide      4,641    666     n/a
M5 and M7 obstruction strips                             4,342    789     n/a
no M7 straps over the column, M6 and M7 adjustment 0     1,327    586     2,438
the same, M3 free in the column's last 10 um             1,528    586     n/a
the same, M2 0.20, M4 0.10, M5 0.10                      2,606    585     n/a
no straps, M6 and M7 0, 5 extra iterations               503      485     1,106
no straps, M6 and M7 0, 10 extra iterations              505      441     1,013
no straps, M6 and M7 0, CUGR router                      n/a      n/a     19,366
=======================================================  =======  ======  ======

Taking capacity from M7 beside the partitions only made the assignment
overflow more. Leaving the supply straps off M7 over the column (the
column holds tap cells alone, fed by the M1, M2, M5 and M6 grid that runs on
from the core) and giving M6 and M7 all their tracks worked. The supply
stage now removes those straps, their vias and their pin shapes at the die
edge (`pdn.tcl`), and the grid check still finds every shape connected.

The same probe also answers the clock question of run `fcu_top_route`: on
the less congested route the partitions' `core_clk` pins arrive at 294.7 to
322.6 ps, `u_port_2` at 313.7 ps instead of 888 ps, and the hold miss at
`u_port_2/tx_ready_0` is -1.6 ps at FF instead of -541.7 ps. The 569 ps
branch was a detour of the congested route.

3 Iterations and detours
========================

A stage run with 25 extra iterations brought the overflow to 944 (M6 434,
M7 504), but its repair then met a setup miss of -1,518.4 ps on 2,115
endpoints. The worst path went through two cells of 834 ps and 895 ps on
loads of 7.3 fF and 1.3 fF: nets sent round the spine on long detours. The
same path had +16.5 ps on the route with two iterations. The stage now runs
5 extra iterations (probe: worst register path -160.8 ps before repair).

4 Scan paths in mode func
=========================

The repair stage met 32 setup misses of up to -937.9 ps in groups
`rx_lane_clk_*`: from `scan_in[0]` into `u_port_0`, and from one
partition's `scan_out` into the next one's `scan_in`, whose first register
is a lane register. The lane clocks have no fixed phase to `core_clk`, and
with `scan_en` held low by case analysis no lane register samples its scan
input in mode func. The func SDC now declares these paths false through the
partitions' `scan_in` pins into the lane clocks. A first try bounded the
scan ports with `set_max_delay 600 -ignore_clock_latency` as the partition
does, but at the top the input delay counts from a reference pin at 563.5
ps, so it failed by -385.5 ps and was replaced.

A weakness of the shift-mode stand-in, found by reasoning and not
measured: the lane clock ports reach the partitions' rx_lane_clk pins over a
short wire, while in mode shift the partitions' lane registers take
test_clk through the partitions' test_clk pins, which the top's tree
reached 285.6 ps after the port on average at its tree stage (run record
`fcu_top_route`). Shift-mode hold at the partitions' scan inputs is therefore
judged against an earlier capture clock than the real one, which is
optimistic by up to that difference.

The repair stage's setup repair also stopped once with signal 11 in
`Resizer::estimateSlewsAfterBufferRemoval`. Buffer removal is now left out
of the top's setup repairs.

5 Global route of the stage run
===============================

With 5 extra iterations the stage's route overflows by 1,111 (M6 470, M7
503, M4 91, M2 42). Its congestion map (layers together) is
`runs/fcu_top_grt_congestion.png`; the column is still red beside the
partitions, the channels are not. On this estimate, before any repair:

=============  ======  =========  ==========  =========
Clock          Check   Corner     WNS (ps)    Failing
=============  ======  =========  ==========  =========
core_clk       setup   SS         -159.2      1,145
core_clk       hold    FF         -29.3       134
core_clk       hold    SS         -6.3        2
lane clocks    setup   SS         +216.9      0
=============  ======  =========  ==========  =========

The cfg_clk hold figures of the both-corner session (-113.6 ps SS) are the
mixed latencies of the divided clock, which the one-corner hold stages
repaired. The setup repair on the routed estimate did not finish its first
iteration over 1,283 endpoints in 10 minutes (each move routes its nets
again), so the stage now only reports, and the route stage's entry bound is
-200 ps for this first pass.

6 Detailed route
================

The router ran 6 iterations with 10 threads:

=========  =======  =======  =======  =======  =======  =======  =======
Iteration  0        1        2        3        4        5        6
=========  =======  =======  =======  =======  =======  =======  =======
Markers    25,540   11,356   10,352   6,722    5,979    5,713    5,570
=========  =======  =======  =======  =======  =======  =======  =======

Wire length 528,876 um, no antenna violation. The 5,570 markers left:

=================  =====  =====  =====  =====  =====
Rule               M2     M4     M6     V6     M7
=================  =====  =====  =====  =====  =====
Short              82     24     2,547  332    307
eolKeepOut         71     50     834    n/a    333
Rect Only          0      0      228    n/a    0
Cut spacing        n/a    n/a    n/a    584    n/a
=================  =====  =====  =====  =====  =====

Nearly all of them lie in the south row, between y = 20 and 60 um, along
the partitions' sides and the west and east ends (M6 by 10 um bins: 409 at
x = 180, 406 at 360, 373 at 90, 365 at 10 ...), where the cell bus meets
`u_port_4` to `u_port_7` on M6; the north row has almost none. The cause
is the track grid. The top's M6 tracks lie at 16 + 64k nm. The partition's
M6 pins lie on its own tracks, so in the north row (R0) they land on the
top's (`u_port_1` at 193,296 nm, track 3,020), but the south row is turned
by 180 degrees and its pins land 8 nm off (`u_port_5` at 50,712 nm, track
792.125). The macro stage aligns the south row to M4 (pitch 48 nm), and no
row position can align both: a turned row needs its top edge at 24 mod 48
nm for M4 and at 32 mod 64 nm for M6, which differ mod 16. The router then
reaches each pin with a jog, and at the pins' 128 nm pitch the jogs short.
`runs/fcu_top_south_channel.png` shows the channel between `u_port_5` and
`u_port_4` (x 270 to 286 um, y 46 to 58 um, M6, V6 and M7) with the
markers at the partition's edge; `runs/fcu_top_routed.png` the whole die
(`make top-route-image`, compressed with ImageMagick).

A turned row aligns on both layers only if the partition's M4 and M6 track
offsets are equal mod 8 nm (they are 12 and 16): for instance M6 at 4 + 64k
nm in the partition and at the top, with M4 left at 12 + 48k. That needs
the partition and the top to be built again.

7 Sign-off
==========

The whole command ran on the routed top with the partition views and GDS of
run `fcu_port_chain_end`:

   signoff run signoff/fcu_top.toml -j 12 --record --out build/signoff/fcu_top

It read the sign-off configuration and the SDC files of commit a17e413.
The implementation stages up to global route had read the func SDC of
commit 8fd9967, which declared the scan paths into the lane registers false
instead of bounding them at 600 ps; the two differ only on those paths, and
in mode shift by the lane clock ports, which now carry test_clk. The stages
are therefore stale by content, and the next build runs them again.

The first run ended `SIGNOFF FAIL`: besides the misses below, 13 checks
failed only on pending rows that no longer covered anything (the top had
not been routed before), and structure and crossings lacked entries for the
register port's unused bits, the partitions' reset pins and the scan paths
into lane registers. Those rows were removed and the entries added to the
sign-off configuration (structure and crossings then passed alone); the
second whole run is given at the end of this section.

=============  ========  =====================================================
Check          Verdict   Figures (first run)
=============  ========  =====================================================
bench          PASS      47 of 47
coverage       PASS
mutants        PASS      3 survivors, each listed by the command
design, size   PASS      26,744 cells synthesized
placement      PASS
macros, grid   PASS
power          PASS      223.7 mW with each partition at 14.72 mW
ir             PASS      1.80% (VSS), 1.69% (VDD), share 2.0%
parasitics     PASS
corners        PASS
clocks         PASS
sdc            PASS
constrained    PASS
exceptions     PASS
routing        open      33 of 37 items fail on the router's 5,570 markers
drc            open      11 rules beyond a stock block's: M6 may not bend
                         247, V6 spacing 55, 2 to 10 each of M4, M5, M6 and
                         M7 spacing, M4 bends, V4 and V5 spacing; at the
                         south row's M6 pins and in the spine near x 196 um,
                         y 125 to 153 um (200 of 1,000 windows)
lvs            open      142 shorts traced from the GDS
slack          open      setup func SS -238.5 ps (1,570 endpoints); hold
                         -12.5 ps SS and -22.6 ps FF in both modes; test_clk
                         to cfg_clk_out -24.4 ps FF in mode shift
electrical     open      slew at SS over 320 ps at 817 pins, worst 1,367 ps
                         at _37797_/A; capacitance over at 2 pins, 50.6 fF
gatesim        open      every test fails on the synthesized and final
                         netlists from random and all-ones starts: the
                         bench's register-port monitor flags
                         s_axil_rvalid at cycles 2 and 4, before the
                         slave's reset has taken effect
rtl            open      2,103 of 4,466 registers' next states and 360
                         partition inputs differ from the RTL
equiv          open      24 partition scan inputs differ from the
                         synthesized netlist (the top joins the partitions'
                         chains after synthesis)
levels         open      the partition's run is OPEN, not PASS
=============  ========  =====================================================

The second whole run, on the same database with the rows and entries above,
gives

   SIGNOFF OPEN fcu_top (not signed off): 20 passed; open: gatesim, equiv,
   rtl, routing, drc, lvs, slack, electrical, levels

with the same figures; `runs/signoff.csv` holds them (setup -238.5 ps, hold
-24.4 ps, cell area 4,705.8 um2, wire length 528,876 um, power 223.7 mW).

8 Project's checks
==================

All on both levels' final netlists and on the command's extraction (SS and
FF SPEF of each level).

=====================  =======  ==============================================
Check                  Verdict  Figures
=====================  =======  ==============================================
flat timing, func SS   FAIL     core_clk setup -238.5 ps, 1,590 endpoints
flat timing, func FF   FAIL     core_clk hold -22.6 ps, 82 endpoints
flat timing, shift SS  PASS
flat timing, shift FF  FAIL     test_clk hold -76.1 ps, 195 endpoints; the
                                spine inputs of u_port_1 to u_port_3, u_port_6
                                and u_port_7 down to -55.3 ps
Gray buses (func SS)   PASS     64 of 64, worst bit 197.2 ps, spread 29.7 ps
clock report           FAIL     core_clk mean 540.2 ps, latest 587.6 ps,
                                skew 511.2 ps (earliest sink 76.4 ps);
                                cfg_clk at most 368.3 ps; lanes at most
                                165.9 ps, skew at most 7.0 ps
scan shift             PASS     8 chains of 5,924 registers, the partitions'
                                chains included
four-state reset       FAIL     scan_out unknown after reset: chain 0 ends on
                                u_reg_file.link_downs_q[0][4], which has no
                                reset
SLVT share             PASS     0 of 35,776 cells
summed IR drop         PASS     0.358% + 1.800% = 2.157% against 2.5%
=====================  =======  ==============================================

9 Open
======

- The south row's M6 pins are off the top's M6 tracks (section 6): the
  partition's and the top's M6 tracks move to an offset that a turned row
  can meet, and both levels are built again.
- Setup is not repaired after the global route, whose repair stalled; the
  route then takes the misses as they are.
- The top's chains end on registers without reset, as the partition's did.
- Gate simulation of the top fails from random starts, because the bench's
  register-port monitor checks `s_axil_rvalid` from the first cycle, before
  the slave's reset has taken effect; the monitor's ready check already
  waits for three cfg_clk edges in reset.
- The flat clock skew counts one early sink at 76.4 ps.
- Shift-mode hold at the partitions' scan inputs is judged with the lane
  clock ports standing in for test_clk, which is optimistic (section 4).
