.. ============================================================================
.. fcu_top_turn_hold.rst  top with mid-column turn buffers and hold margin
.. ============================================================================

=================================================================
fcu_top with the bus turn buffers mid-column and a partition hold margin
=================================================================

1 Runs
======

This run builds the top again from its global placement on the partition
of the working build (the same partition inputs as run
`fcu_port_input_hold`), with the fixes below, up to its GDS:

   make top-gds

and then judges both levels and runs the project's own checks:

   make signoff

A `make signoff` from a clean checkout, with `build/` linked to an empty
folder, was started beside it at commit b420e88 (section 8). It rebuilt
and signed off the partition, and was stopped in the top's global route,
since it could not have ended within the session.

2 Causes and fixes
==================

The route database of run `fcu_top_scan_tree_eco` missed slew at 282
pins (105 of them the inputs of the bus turn buffers, up to 517 ps), hold
by 11.0 ps at FF on 91 endpoints, and its static drop was 6.08% at the
turn buffers (run record `fcu_top_scan_tree_eco`, section 7).

Bus turn buffers. Global placement put each of the 320 turn buffers
beside one of the two partitions, so that the partition's output drove
almost the whole upright run of about 150 um down the east column. The
command's extraction of `cell_bus[1502]` gives 5.3 kOhm and 36.2 fF: the
router laid the run on M3 (36 ohm/um), where the global route's estimate
had counted it on the layers of its guide. The buffers in the north band
also drew their supply along the column's M5 straps from 40 um away,
since the supply stage takes the M6 straps off across the bus band and
the M7 straps off the column. The new `flow/fcu_top/turn.tcl` places the
buffers after global placement, six abreast across the column and spread
over 30 um about the middle of the spine's height (122 um, the middle of
every turn net, since the rows are mirrored), where the spine's M6
straps cross the column. The longest half of a run is then about 100 um.
A first version put every buffer at 122 um, and the legalizer packed the
320 cells within 8 um.

Hold. All 91 hold misses of the route database were launched by a
partition: its outputs into the ingress skid registers and `u_reg_file`,
one gate after the partition pin. On the global route's estimate of that
run, a 25 ps margin on every endpoint would have reached 4,299 endpoints
at FF (2,938 at 20 ps, 1,084 at 15 ps). The new
`flow/fcu_top/hold_derate.tcl` gives the partitions' arcs an early derate
of 0.80 in place of the constraints' 0.95 while the global route stage and
its three hold sessions repair hold, about 20 ps of their 131 ps
clock-to-output at FF; no report or view sees it. On that estimate the
derate left 238 endpoints under the 10 ps margin (140 in the ingress
stages, 96 in `u_reg_file`), worst -9.9 ps.

Slew. Apart from the turn nets, spine nets read up to 1.75 times the
estimate on the command's extraction (`_01903_`: 33.4 fF and 3.7 kOhm).
The global route's electrical repair keeps 30% of the slew limit in hand
(was 15%) and 20% of the capacitance limit (was 15%).

ECO. It adds buffers only for 40 slew or capacitance misses or fewer, and
for 40 hold endpoints or fewer; beyond that only threshold voltage, size
and pin order change, and the misses are listed. Its first session on this
run stopped with signal 11 in OpenSTA's count of hold endpoints, called
after the incremental global route had started; the count now comes
first, on the extracted wires.

`make signoff`. The command judges the partition while the top is built
and the top beside it, and a level whose build failed is not judged, so
that no older database of it is.

3 Global route
==============

Placement put the turn buffers at 107.3 to 136.8 um in the column
(`bus turn: 320 buffers at heights 107.3 to 136.8 um, column from
369.1 um`). The global route's figures (`reports/5_1_grt.rpt`, estimate of
the global route, hold without the derate)::

   core_clk         setup  slow         40.4        0.0        0
   core_clk         hold   slow         26.3        0.0        0
   core_clk         hold   fast         10.0        0.0        0
   cell area            5401.9 um2  (taps included)
   cells                 40479
   hold buffers           8817

   M4 1 / 0 / 6,  M6 1 / 0 / 28,  Total 2 / 0 / 34 overflowed edges

   core_clk  top registers        4443  mean 501.3 ps
   core_clk  partition pins          8  358.3 to 371.3 ps
   core_clk  partition registers     8  493.1 to 506.1 ps (mean 499.4)
   cfg_clk   top registers          97  345.6 to 348.5 ps

The electrical repair, at a 30% slew margin, found 356 slew and 8
capacitance violations and inserted 710 buffers in 316 nets. The hold
repair of the stage added 1,022 buffers with the derate, and the session
of mode shift 18; mode shift keeps `cfg_clk_out` at -22.1 ps on this
estimate, which no repair buffers (the ECO's business). The overflow is
again 34 edges, most of them on M6.

4 Detailed route
================

The detailed route (10 threads, 12 iterations) took 94 minutes, the first
hour beside the clean-checkout build of section 8. Its markers after each
iteration::

   20,742  5,172  5,260  784  390  188  145  122  91  84  84  52  51

   Viol/Layer          M3     M4     M6
   Metal Spacing        4      2     32
   Short                0      1     12

51 markers, against 72 in run `fcu_top_scan_tree_eco`. None lies at the
bus turn. Most are M6 shorts and spacing misses in the spine at the upper
corners of banks 3 and 4 (x about 196.5 and 219.4 um, y 140 to 142 um), and
one is the net on the zero-capacity gcell row at the spine edge of
`u_port_2` (y 163.9 um, x 211.1 to 217.8 um), as in both runs before.

5 ECO
=====

On the flow's extraction of the route database the ECO's first session
(mode func, both corners) read::

   setup -26.1 ps on 127 endpoints, hold -5.3 ps on 3 endpoints, 51 slew and 0 capacitance violations

against -49.9 ps on 132 endpoints, -8.2 ps and 282 slew violations in run
`fcu_top_scan_tree_eco`. With 40 buffers allowed for each, the session
skipped the electrical repair (51 misses), swapped 65 cells' threshold
voltage (setup +2.4 ps on its estimate), added 40 hold buffers for the 3
hold endpoints, and routed their 78 nets and the 43 nets of the route's
markers again. The route stopped on a pin without access point
(`g_bank[4].u_bank.write_link_q[10]$_DFFE_PP_/SE`, DRT-1231); its second
attempt, with that pin's net removed as well, went::

   3,769  1,705  1,605  1,399  1,348  1,330

markers in six iterations, and was stopped. The ECO now makes no wire
edit: a session changes threshold voltage alone and routes nothing.

The session without wire edits then showed a second cause: its log listed
167 untouched nets whose wires were gone after the session, all on the 65
swapped cells. A probe on the route database swapped one cell
(`_31653_`, AO21x1 from L to R): its four nets kept their wires through
`global_route -start_incremental` and the swap, and lost them at
`global_route -end_incremental`. In the sessions before, the detailed
route that followed laid such nets again unseen. A session that touches
no net now does not end the incremental global route, and the stage fails
when an untouched net has lost its wire. That gate failed the next
session: the 167 nets had lost their wires all the same. A second probe
counted the nets without wire after each step of the session: 14 at the
start and after `global_route -start_incremental`, 181 after `repair_timing
-sequence vt_swap`, so the repair itself removes them, with the
incremental global route that it needs in this session (without it, a swap
stopped with a segmentation fault in the global router's callback in run
`fcu_top_scan_tree_eco`). The ECO session now lists its swaps, and
`flow/fcu_top/apply_swaps.tcl` applies them to the session's input
database in a session that loads no global route, and fails on a swap that
changes a cell's layout, on an unparsed line and on any net that loses its
wire (tried on a swap from AO21x1 to AO21x2). On this run::

   0 new, 0 resized and 0 removed cells touch 0 nets, 65 cells changed threshold voltage only
   threshold voltage swaps applied: 65; nets without wire 14 before, 14 after

The four sessions on the flow's extraction (each session's first line)::

   func, slow fast: setup -26.1 ps on 127 endpoints, hold -5.3 ps on 3 endpoints, 51 slew and 0 capacitance violations
   func, fast:      setup 203.0 ps on 0 endpoints, hold -2.0 ps on 1 endpoints, 0 slew and 0 capacitance violations
   func, slow:      setup 2.4 ps on 0 endpoints, hold 17.3 ps on 0 endpoints, 51 slew and 0 capacitance violations
   shift, slow fast: setup 200.2 ps on 0 endpoints, hold -29.7 ps on 4 endpoints, 51 slew and 0 capacitance violations
   cfg_clk_out hold -29.7 ps, left: no wire edits

The 65 swaps of the first session took setup from -26.1 ps to +2.4 ps at
SS. The 51 slew misses, the hold misses and the 51 router markers stay.

6 The command's whole run
=========================

`make signoff` (commit 15f99b1, working build) ran the command on the
partition while the top was built, and on the top once its GDS stood.
Partition::

   SIGNOFF PASS fcu_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.026058 hold_slack_ns=0.011197 ... cell_area_um2=4262.3 ...

and `signoff run signoff/fcu_port.toml --release` on the same build, in a
folder of its own: SIGNOFF PASS. The top (lines shortened)::

   OPEN  electrical   9 of 13 items passed
        fail slew/func/SS: 51 pins over; worst place5671/A 0.4835 ns (at most 0.32), _39818_/C1 0.4583 ns
        fail slew/func/TT: 1 pins over; worst place5671/A 0.344 ns (at most 0.32)
   OPEN  slack        36 of 39 items passed
        fail hold/func/FF: -0.001971 ns (at least 0), u_reg_file.mem_wdata_lo_q[25]$_SDFFE_PN0P_/QN
             to g_bank[2].u_bank.u_bank.u_macro/wd_in[25]; 1 of 13636 endpoints miss
        fail output_hold/shift/FF: -0.005749 ns (at least 0), test_clk to cfg_clk_out
   OPEN  lvs          6 of 7 items passed
        fail shorts: 10 shorts: VDD to _14507_, VSS to net5315 to net5382, ...
   OPEN  routing      4 of 10 items passed
        fail rules/Metal_Spacing/M6: 32, Short/M6: 12, Metal_Spacing/M3: 4, M4: 3; fail shorts: 11
   OPEN  ir           0 of 2 items passed
        fail drop/VDD: 3.1011 % (at most 2), 21.7 mV at u_local_state.u_local_state.u_macro (98.053, 122.016)
        fail drop/VSS: 2.3927 % (at most 2), 16.7 mV at u_merge.u_merge_state.u_macro (126.889, 121.632)
   OPEN  clocks       11 of 13 items passed
        fail slew/func/TT: 65.765 ps (at most 60), g_bank[2].u_bank.write_data_q[27]$_DFFE_PP_/CLK; 4 of 4540 pins over
   OPEN  drc          3 of 4 items passed, 4703 s
        fail rule/M6.AUX.3: 1 of 'M6 may not bend' at (211.12, 163.91) in fcu_top
   FAIL  record       15 of 21 items passed
        fail setup_slack_ns: 0.002366, recorded as -0.23847 (and five more figures of run fcu_top_column_route)
   figures: ... die_area_um2=93027 core_area_um2=91681 cell_area_um2=5074.1 wire_length_um=5.3803e+05
            power_mw=225.82 setup_slack_ns=0.002366 hold_slack_ns=-0.005749 ...
   SIGNOFF FAIL fcu_top (not signed off): 22 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks, electrical

The other groups pass, among them rtl, equiv, gatesim, bench, coverage,
crossings, structure, corners, parasitics, power, macros, grid, placement
and levels. The record item failed because `runs/signoff.csv` still held
the figures of run `fcu_top_column_route`; it now holds this run's. The
DRC deck (195 of 975 windows, 78 minutes) finds one bend of M6, on the
zero-capacity gcell row at the spine edge of `u_port_2`, where the router
also leaves its short to VSS; the two bends at the bus turn of the run
before are gone. The clock slew miss is still at 4 register clock pins of
bank 2 at TT.

Setup is met on the command's extraction in both modes at every corner,
the first time for the top. Hold misses by 2.0 ps at FF on one endpoint,
a write data register of `u_reg_file` into the bank 2 SRAM, and
`cfg_clk_out` by 5.7 ps in mode shift. The slew misses are 51 pins at SS,
none of them at the bus turn. The static drop fell from 6.08% to 3.10%;
its worst now lies at the two state SRAMs in the spine. The routing and
LVS misses are the router's markers.

7 The project's own checks
==========================

The own checks of `make signoff` come after both runs of the command, one
at a time, and the scan shift of the top alone takes 23 minutes. To end
within the session they were run on the same build and commit by their
own make targets while the command judged the top, and the `make signoff`
run was stopped once the command's run on the top had ended; the
hand-off and the summed IR drop, which need the command's report of the
top, were run after it.

==========================  ======  ==============================================
Check                       Result  Figure
==========================  ======  ==============================================
scan shift, `fcu_port`      pass    every chain (96 s)
scan shift, `fcu_top`       pass    8 chains, 47,392 registers (1,387 s)
four-state reset            pass    both final netlists (196 s)
SLVT share                  pass    0 of 40,497 cells at the top (limit 35%)
Gray report                 pass    64 buses; worst bit 267.9 ps, spread 38.5 ps
supply feed points          pass    `make top-sources`: the committed points
                                    are those of the final grid
flat timing, func, SS       FAIL    core_clk -65.8 ps on 131 endpoints; scan_in
                                    into the first lane scan flops -54.0 ps
                                    (rx_lane_clk_8, 12 to 16)
flat timing, func, FF       FAIL    hold, core_clk -12.3 ps on 6 endpoints
flat timing, shift, SS      FAIL    core_rst_n into the lane read reset
                                    synchronizers, unclocked, -26.5 ps on 8
flat timing, shift, FF      FAIL    hold, test_clk -54.4 ps on 164 endpoints,
                                    the lane Gray pointers into their
                                    synchronizers inside the partitions
clock report                FAIL    stops: no rising edge of core_clk at
                                    `u_port_0/g_lane[0].u_buffer/g_rd_gray_sync[0]
                                    .u_sync/meta_q$_DFF_P_/CLK`, a register on
                                    the net of the partition's core_clk pin
summed IR drop              FAIL    3.461% (partition 0.360%, top 3.101%)
                                    against 2.5%
hand-off                    pass    `make handoff`: every view of both levels
==========================  ======  ==============================================

`make flat-timing` stops at its first failing session, so the other three
sessions were run with the same commands as its recipe.

The Gray report of this run is committed as
`runs/fcu_top_turn_hold_gray_report.rst`.

8 make signoff from a clean checkout
====================================

A fresh clone of commit 1fea6cd, with `build/` linked to an empty folder,
built the partition (`make port-gds port-views PORT_VIEW_DB=6_final.odb`,
about 80 minutes), was brought to commit b420e88, whose partition inputs
are the same, and ran `make signoff`. The partition's command run gave::

   SIGNOFF PASS fcu_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.02287 hold_slack_ns=0.009761 ... cell_area_um2=4263.9 ...

Its layout differs from the working build's (4,263.9 against 4,262.3 um2
of cells, setup +22.9 against +26.1 ps), although its synthesized
netlist equals the working build's once the source paths that Yosys
writes into its attributes are taken out (compared with diff). Where the
two layouts part was not traced. The run was stopped at 01:34 UTC in the top's global
route: its top would have ended after the session, and it slowed the
working build's route beside it. The figures of this record therefore
come from the working build, whose partition stages were made earlier
from the same inputs.

9 Not checked, and what follows from this run
=============================================

The command's `--release` run was made on the partition only; the top's
whole run already fails, and a run of it takes about an hour.

What the figures point to:

* The routed ECO cannot add cells on this router and database: 40 hold
  buffers and 43 marker nets left 1,330 markers after six iterations.
  Hold and slew must be met at the global route, with margins per path
  class as the partition hold derate did (91 hold endpoints to 1).
* The remaining hold miss is an SRAM write data pin, whose hold the SRAM's
  typical-only view sets, and `cfg_clk_out`, whose delay buffer needs a
  routed edit.
* The static drop now peaks at the two state SRAMs in the spine (3.10%),
  which the SRAM grid feeds through M5 straps over M4 rails.
* The router's markers cluster at the upper corners of banks 3 and 4, at
  M6 beside the SRAM pins, and on the zero-capacity gcell row at the spine
  edge of `u_port_2`; the partition pins beside supply straps give the
  rest.
* Flat timing finds what the partition's views hide: setup on core_clk
  (-65.8 ps) and the scan inputs into the lane clocks, and in mode shift
  the lane Gray pointer paths inside the partitions, whose two ends
  mode shift clocks from test_clk through the core and the lane trees;
  these paths were not traced further.
* `make signoff` runs its own checks one after another after both
  command runs (over 40 minutes, 23 of them the top's scan shift); they
  can run beside the command's runs.

Weaknesses found and not mended:

* The ECO's comparison of untouched wires reads each wire's length as an
  object pointer from Tcl, so a wire laid again at the same length counts
  as moved; a lost wire is caught by its own check.
* The partition's layout does not repeat between two checkout paths
  (section 8).
