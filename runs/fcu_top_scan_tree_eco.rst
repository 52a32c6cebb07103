.. ============================================================================
.. fcu_top_scan_tree_eco.rst  top with a scan_mode tree and a sizing ECO
.. ============================================================================

=============================================
fcu_top with a scan_mode tree and sizing ECO
=============================================

1 Runs
======

This run takes the release build of run `fcu_top_clock_mux` on from its
tree and hold stages (`4_5_hold_shift`), which are unchanged, and builds
the global route, the detailed route, the ECO, the final stage and the GDS
again with the fixes below:

   make top-gds

An ECO probe ran the new ECO script on that run's route database, in a
folder of its own, while the release build routed. Its figures decided
the ECO's changes, and it is not a candidate for sign-off.

2 Causes and fixes
==================

The route database of run `fcu_top_clock_mux` missed setup by 59.2 ps on
761 endpoints, slew at 580 pins and hold by 11.9 ps, and its ECO stopped
twice (run record `fcu_top_clock_mux`, section 6).

`scan_mode` net. A probe on the database of the hold stages
(`4_5_hold_shift`, placement estimate) found two causes, not one:

* `repair_design` repairs no net that a port drives. With the case
  analysis lifted and nothing else changed, it repaired 65 other nets and
  left the port's net with its 79 loads (the 34 clock multiplexers'
  selects, the eight partitions' `scan_mode` pins and the reset bypasses).
* With a port buffer and the case analysis kept, `repair_design` again
  left the buffer's net alone: it skips a held net.
* With the port buffer and the case analysis lifted for the repair alone,
  it built a tree of the port buffer and seven more (9, 5, 5, 13, 16, 5,
  17 and 16 loads)
  and left no slew violation on the probe's estimate.

OpenSTA reports the held net's slew all the same (3.9 ns at the selects on
that estimate), as sign-off does. The new `flow/fcu_top/scan_mode.tcl`
puts the port buffer in beside the port, inside the core, before the
global route, and the global route's `repair_design` and the ECO's run
with the case analysis of `scan_mode` lifted. A first try put the buffer
at the port itself, on the die edge: the route session stopped in
`insert_buffer`'s legalization with a floating-point exception.

Setup. The global route's estimate read +19.2 ps and the extraction
-59.2 ps, a loss of 78 ps. The repair on the global route now keeps a
setup margin of 40 ps (was 20), and the ECO sizes (threshold voltage,
size, pin order) for misses of up to 80 ps on up to 1,500 endpoints (was
30 ps and 300). On the old route database the ECO probe's sizing took
setup from -59.2 ps to +5.4 ps on its estimate, with 84 cells resized (56
by threshold voltage alone, 28 up) and 17 pin swaps.

Router markers. The ECO routes the nets named in the input's router
report again, with the nets that its edits touch: 38 nets for the 62
markers of the old route database, among them the clock net shorted to
VSS at the spine edge of `u_port_2`.

Pins without access point. The router stopped again on
`g_bank[1].u_bank.read_data[25]/SI` (DRT-1231), whose net the ECO had
touched; no new cell stands beside it. The ECO now removes the wires of
every net on such a pin's cell and routes again, up to four times, as the
partition's ECO does. In the probe the second attempt passed that point.

`cfg_clk_out` hold in mode shift. The hold stage levels the `cfg_clk`
registers with the `core_clk` registers in whole delay buffers (about 40
ps at SS and 13 ps at FF), which left `cfg_clk_out` 11.9 ps early at FF,
and no repair buffers a clock path. The ECO's session of mode shift adds a
delay buffer ahead of the `cfg_clk` multiplexer's test input while
`cfg_clk_out` misses hold, four at most.

3 Global route
==============

The first try of the new global route (`5_1_grt`) failed its figures:
setup -49.2 ps on 35 endpoints and hold -46.1 ps at FF on 67 on its own
estimate, with an overflow of 39 after the 12 congestion iterations. The
top's registers read 571.7 ps against 509.1 ps for the partitions, and
still 574.2 ps after the balance buffer came off. The trunk's last buffer
`clktrunk_0` drove 26.6 fF where the run before had 1.4 fF: the
incremental route after `remove_buffers` had kept the removed buffer's
branch, 50 um to the buffer's old place beside `clkroot_ports`, as a
dangling guide on the merged trunk net. That clock lateness gave the hold
misses from the partitions' status pins into `u_reg_file`. The stage now
routes the whole design again after a balance buffer comes off (7 minutes
a route). The second try, with the same placement, read::

   top registers 571.7 ps, partition registers 509.1 ps, 1 balance buffers
   top registers 508.9 ps, partition registers 506.9 ps, 0 balance buffers

   clock            check  corner     wns_ps     tns_ps  failing
   core_clk         setup  slow         41.0        0.0        0
   core_clk         hold   fast         10.0        0.0        0

Its full route overflowed by 34 edges (M4 6, M6 28), where that of run
`fcu_top_clock_mux` had 0 from a placement that differs by the
`scan_mode` buffer alone. Twelve of them are one net along the gcell row
at the spine edge of `u_port_2` (y 162.45 um, x 210.9 to 217.7 um),
whose edges the partition's obstruction leaves without capacity; the
first route had put a clock net across the same edges. The rest are
single edges, one over, in the middle of the spine. The route's entry
gate now admits 40 such edges, since the route before showed that the
router's markers, not these edges, decide the route. The repairs'
incremental routes added none. On this estimate the partition pins of
`core_clk` stand at 358.2 to 371.2 ps and the top's registers at a mean
of 501.9 ps against 499.9 ps for the partitions' registers. The stage
added 8,626 hold buffers in all (cell area 5,350.3 um2, 39,956 cells).

4 ECO probe on the old route database
=====================================

The new ECO script ran in a folder of its own on the route database of run
`fcu_top_clock_mux` (mode func, both corners, 5 threads). On the extracted
wires it read setup -59.2 ps on 761 endpoints, hold -8.5 ps, 580 slew and
2 capacitance violations. Its edits, on estimates for the touched nets:

==============================  ============================================
Edit                            Result
==============================  ============================================
`scan_mode` port buffer and     276 slew violations found, 195 buffers in
electrical repair               262 nets, 35 cells resized
setup by threshold voltage,     -59.2 ps to +5.4 ps; 84 cells resized (56 by
size and pin order              threshold voltage alone, 28 up), 17 pin swaps
hold                            182 endpoints from -50.6 ps, 193 buffers
placement                       389 new and 58 resized cells touch 900 nets;
                                38 more nets from the 62 markers
==============================  ============================================

The detailed route of the touched nets then stopped on DRT-1231 twice, on
`g_bank[1].u_bank.read_data[25]/SI` and on `u_sweep.flag_q[1][10]/SE`.
Both nets were routed and untouched. The SI pin's shape runs from x
159.491 to 159.620 um, across the edge of the router's first-iteration
window at 159.600 um (7 gcells of 0.570 um), and its access point lies at
159.525 um, outside the window that holds the rest of the pin; the
router's source gives DRT-1231 for a pin whose access points all lie
outside the window. The database's access points (`getPrefAccessPoints`)
give one point a pin, and the full set is not reachable from Tcl or
Python, so the pins at risk could not be listed ahead of the route:
8,257 pins of routed nets straddle a window edge. Removing the wire of
the failing pin's net and routing again passed each pin, at about 15
minutes an attempt (4.5 minutes of pin access each time).

The route after the third attempt did not converge: 20,692 markers after
the first iteration, then 12,671, 12,103, 11,448 and 11,089, mostly shorts
(M2 1,851, M3 1,045, M4 1,113, M6 729) and end-of-line keep-out on M2 to
M4, at 5 to 16 minutes an iteration. The probe was stopped there. About
400 new cells, legalized into the rows under the existing wires, cost a
route of the whole die. A routed ECO of this size is no way to close the
top: the sessions that follow keep to edits without new wires
(threshold voltage swaps) and take setup, hold and slew margins at the
global route instead.

5 Release route
===============

The routed picture is `runs/fcu_top_scan_tree_eco_routed.png` and the
global route's congestion map `runs/fcu_top_scan_tree_eco_congestion.png`,
both of this run's release build. They were made by `make
top-route-image` (`flow/fcu_top/route_image.tcl`) and by the global route
stage (`flow/fcu_top/grt.tcl`), which write them under fixed names, and
were copied under this run's name so that the pictures of run
`fcu_top_clock_mux` stay as its record describes them.

The detailed route (10 threads, 12 iterations, the ECO probe beside it
on 5 threads for the first half) took 78 minutes. Its markers after each
iteration::

   20,547  5,357  5,394  1,063  609  331  236  202  182  142  83  73  72

   Viol/Layer          M2     M3     M4     M6     V6
   CutSpcTbl            0      0      0      0      1
   EOL                  1      0      0      0      0
   Metal Spacing        0      3      3     28      0
   Short                4      4      4     20      0
   eolKeepOut           3      0      1      0      0

The 72 markers are 10 more than the route of run `fcu_top_clock_mux`.
Most M6 markers lie where the partitions' pins meet the supply straps: the
cell bus at the bus turn (`u_port_3`, x about 369 um) and at the west
margin (`u_port_4` and `u_port_7`, x about 41 um), and the net of the
zero-capacity gcell row at the spine edge of `u_port_2`, shorted to VSS
there as the clock net was in the run before. The M2 to M4 markers lie at
the pins of banks 2 to 4 in the middle of the spine.

6 ECO on the release route
==========================

The ECO's first session (mode func, both corners) read on the command's
extraction of the route database::

   setup -49.9 ps on 132 endpoints, hold -8.2 ps, 282 slew and 0 capacitance violations

against -59.2 ps on 761 endpoints and 580 slew violations on the route of
run `fcu_top_clock_mux`. Threshold voltage swaps alone took setup to
+5.3 ps on 41 cells, with no wire touched. The electrical repair then
found 239 slew violations and inserted 178 buffers in 226 nets, and the
hold repair 139 buffers for 150 endpoints. That is close to the edit of
the ECO probe, whose route did not converge (section 4), so the session
was stopped before its route. The final stage, GDS and a whole sign-off
did not run on an ECO database.

A probe then repaired setup by threshold voltage alone on the route
database (a side script with the ECO's own commands: the route's
extraction, both corners, `repair_timing -setup -sequence vt_swap` with a
5 ps margin), passed it through the final stage and judged it by the
command's slack and electrical checks (`--only`)::

   threshold voltage swaps: 40, other changes: 0
   figures: period_ns=1 setup_slack_ns=0.006852 hold_slack_ns=-0.013016
   fail hold/func/FF: -0.013016 ns (at least 0), g_ingress[15].u_ingress.head_bank_q[0]$_SDFFCE_PP0P_/QN
        to g_bank[0].u_bank.write_data_q[19]$_DFFE_PP_/D; 103 of 13636 endpoints miss
   fail output_hold/shift/FF: -0.005065 ns (at least 0), test_clk to cfg_clk_out
   fail slew/func/SS: 279 pins over; worst turn_buffer_22298/A 0.5173 ns (at most 0.32)

Setup is met on the command's extraction (+6.9 ps) with 40 cells swapped
and no wire touched. Hold at FF lost 2 ps on the faster cells (103
endpoints), and slew is unchanged.

7 The command's checks on the route database
============================================

The route database was passed through the final stage without an ECO, in
a folder of its own, streamed to GDS as the flow does, and judged by
`signoff run --only` (placement, macros, grid, electrical, slack, clocks,
routing, ir, drc, lvs, antenna) on the command's own extraction::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   fail slew/func/SS: 282 pins over; worst turn_buffer_22298/A 0.5173 ns (at most 0.32)
   fail setup/func/SS: -0.049878 ns (at least 0), g_ingress[8].u_ingress.head_bank_q[0]$_SDFFCE_PP0P_/QN
        to g_bank[0].u_bank.write_data_q[23]$_DFFE_PP_/D; 132 of 13708 endpoints miss, by 1.001 ns in all
   fail hold/func/FF: -0.010964 ns (at least 0), u_port_2/upd_data_0[17] to
        g_ingress[4].u_ingress.skid_q[17]$_DFFE_PP_/D; 91 of 13636 endpoints miss
   fail hold/func/TT: -0.002809 ns (at least 0), u_port_4/scan_out[3] to u_reg_file.overflows_q[8][6]$_DFF_P_/SI
   fail output_hold/shift/FF: -0.005136 ns (at least 0), test_clk to cfg_clk_out

The layout checks of the same run::

   FAIL  routing      4 of 16 items passed
        fail shorts: 18 shorts: net10078 to net5471 on M2 at 211.077 143.217 um, ...
        fail rules/Metal_Spacing/M6: 28, rules/Short/M6: 20, and 20 more on M2 to M4
   FAIL  ir           0 of 2 items passed
        fail drop/VDD: 6.0844 % (at most 2), 42.6 mV at turn_buffer_179141 (371.007, 198.45)
        fail drop/VSS: 5.961 % (at most 2), 41.7 mV at turn_buffer_188132 (371.061, 198.72)
   FAIL  lvs          6 of 7 items passed
        fail shorts: 7 shorts: VDD to VSS to _03561_ to _20279_, net16980 to net4463 to net4767, ...
   FAIL  drc          3 of 4 items passed, 2735 s
        fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (369.15, 201.72) in fcu_top, (369.15, 201.76) in fcu_top

   FAIL  clocks       11 of 13 items passed, 3594 s
        fail slew/func/TT: 65.633 ps (at most 60), g_bank[2].u_bank.write_data_q[24]$_DFFE_PP_/CLK; 5 of 4540 pins over
   figures: die_area_um2=93027 core_area_um2=91681 cell_area_um2=5021.9 wire_length_um=5.36e+05

The DRC deck ran in 195 windows for 46 minutes, and the clocks check for
an hour. The clock slew miss is at 5 register clock pins of bank 2 at TT.

The routing and LVS misses are the router's markers; the kit's deck finds
only two bends of an M6 wire at the bus turn. The static drop is
new: it is the first IR figure of the top at the bump points, and its
worst lies at the bus turn buffers in the east column, where the supply
stage takes the M6 and M7 straps off so that the 320 upright bus nets
have the layers; those cells draw through the M1 and M2 rails and the M5
straps alone.

The `scan_mode` net no longer appears among the slew misses (2.8 ns at
the multiplexers' selects before). The worst slews are now the cell bus
nets that run from the partitions' pins into the bus turn buffers of the
east column.

==========================  ======================  ======================
Figure                      Run `fcu_top_clock_     This run, release
                            mux`, release build     build
==========================  ======================  ======================
global route overflow       0                       34
global route setup, SS      +19.2 ps                +41.0 ps
global route hold, FF       +5.7 ps                 +10.0 ps
router markers              62                      72
setup, func, SS             -59.2 ps (761)          -49.9 ps (132)
hold, FF                    -10.1 ps (48)           -11.0 ps (91)
`cfg_clk_out` hold, shift   -11.9 ps                -5.1 ps
slew over 320 ps, SS        580 pins                282 pins
==========================  ======================  ======================

8 Not checked, and what follows from this run
=============================================

No ECO database of this run exists, so the final stage, the GDS and a
whole sign-off ran only on the route database (section 7). The flat
timing, clock and Gray reports, the scan shift and the four-state reset
simulation were not run on this build; the last ones to pass are those
on the probe's final netlist of run `fcu_top_clock_mux`.

What the figures point to:

* A routed ECO can carry a few dozen new cells, not hundreds (section 4).
  Slew and hold must be met with their margins at the global route. The
  global route's electrical repair ended with no slew over 272 ps (the
  320 ps limit less its 15% margin) on its estimate, and the extraction
  gives 517 ps on the bus nets into the turn buffers; hold went from
  +10.0 ps to -11.0 ps at FF.
* Setup lost 91 ps (+41.0 ps to -49.9 ps), more than the 78 ps of the run
  before. Threshold voltage swaps alone closed it, on the command's
  extraction too (+6.9 ps with 40 cells, section 6), and they touch no
  wire.
* The gcell row along the spine edge of `u_port_2` has no capacity and
  carries a net in both runs; its short to VSS comes back in each route.
* Each attempt of the ECO's route costs 4.5 minutes of pin access before
  it can fail on a pin without access point (DRT-1231).
* The ECO's delay ahead of the `cfg_clk` multiplexer's test input was
  tried on the route database in mode shift at FF, without a route: the
  flow's own extraction read `cfg_clk_out` hold at -19.6 ps (the command's
  -5.1 ps), -6.4 ps after one buffer and +6.9 ps after two.
* The east column needs a supply for its turn buffers: 6.08% of static
  drop there against the top's 2%.
