.. ============================================================================
.. fcu_spread_signoff.rst  the top built again with the SRAM row spread
.. ============================================================================

==================================================================
The top built again: SRAM row spread, early fast view, cfg_clk_out
==================================================================

1 Runs
======

Two `make signoff` runs on 2026-12-23, each in a build folder under
`/var/cache` linked as `build/`, 6 threads for the stages and 14 for
the detailed route, as the flow pins them.

- First run, commit 0a86f4d (flow inputs as at 4d866ef), started at
  06:36 UTC. Its build folder began with the partition of run
  `fcu_clean_signoff`, built there from a clean checkout; the partition's
  sources are unchanged since, so `scripts/stamp_sync.py` gave them their
  recorded dates and make kept every partition stage. The partition's
  views were written again (their script changed), and the top was built
  from its synthesis to its GDS, then judged by the command with the
  project's own checks.
- Second run, commit e612edf, started at 09:17 UTC in a copy of the
  first run's folder: it adds the stage `5_6_unbuffer` after `5_5_repair`,
  so make built that stage, the top's final database, GDS and views
  again, and judged everything again.

2 Changes and their causes
==========================

- SRAM row spread (`back_gap` 6.048 to 18.144 um in
  `flow/fcu_top/settings.tcl`), as in probe `fcu_top_spread_probe`: the
  row spans x 65.5 to 299.0 um. The feed points over the row were
  generated again from the new grid (271 points, 15 more).
- Fast view with early clock-to-output arcs (`flow/fcu_port/views.tcl`).
  `write_timing_model` gives every clock-to-output arc the late arrival
  (probe `fcu_top_views_probe`). The early arrival of the same path is
  shorter because the kit's pins have a smaller early capacitance: on
  `upd_data_1[21]` at FF the partition's own session reads 166.8 ps early
  and 173.4 ps late, both without derate, from the same register, with
  7.9 against 8.4 fF on the clock port's first net. Each of the fast
  view's 1,164 clock-to-output tables now moves down by its output's late
  minus early arrival, edge by edge: 6.1 to 12.9 ps, mean 7.3 ps. The
  four scan outputs have no early path in mode func (a false hold path),
  so their eight tables take the largest move of their clock and edge
  (12.4 and 12.9 ps). The slow view keeps the late arcs for setup.
- cfg_clk in mode shift (`flow/fcu_top/hold.tcl`): the hold stage's delay
  buffers bring the cfg_clk registers level with the later of the top's
  register mean and the partitions' (pin arrival plus the view's own tree,
  each pin weighted by the registers behind it: 3,019 on core_clk, 590 on
  each lane clock), with the step count rounded up. In this build the
  partitions' mean in mode shift stood 56.7 ps after the top's (663.8
  against 607.1 ps at SS on the placement estimate), and the cfg_clk
  registers ended at 672.4 ps after four rounds.
- Flat timing (`scripts/flat_timing.tcl`): in mode func the CLK-to-SI
  checks of scan flops whose SE the timer holds at 0 are left out, after
  each master's Liberty next state is evaluated with SE at 0. On run
  `fcu_clean_signoff`'s extraction the func FF core_clk misses went from
  25 to 24 (-2.9 ps); mode shift is unchanged. The bad case
  `scan_next_state_bad.tcl` stops the session in mode func too.
- Stage `5_6_unbuffer` (second run, section 5).

3 Partition
===========

The command on the partition: SIGNOFF PASS, 28 checks, in both runs.
Setup +1.2 ps and hold +8.7 ps, power 14.67 mW, 24,493 cells after
synthesis, as in run `fcu_clean_signoff` (same layout). Scan shift of its
5,357 registers and its four-state reset simulation pass.

4 Top build, first run
======================

From the floorplan to the global route the top took 53 minutes (6
threads). The global route ends with no overflow (37 edges in run
`fcu_clean_signoff`, 0 in the probe), setup +26.6 ps at SS and hold
+9.6 ps at FF on its estimate, with 8,595 hold buffers (897 in the fast
session, 5,487 in the shift session, 721 at the global route). The
detailed route (14 threads, 40 minutes) ended with 0 markers after 11
iterations: 15,501, 3,294, 2,606, 215, 67, 25, 21, 9, 6, 6, 6, 0.

The ECO read the route's extraction: setup -21.9 ps on 13 endpoints and
hold -4.4 ps on 9 at SS and FF in mode func, and -10.2 ps of hold on 17
in mode shift. Its threshold voltage swaps (28, 2, 0 and 17 in its four
sessions) left hold at 0.0 ps and setup at -14.5 ps on 4 endpoints; the
stage `5_4_skew` made 3 more swaps at the partitions' outputs, and
`5_5_repair` had no marker to repair.

The command on that top (`make signoff`, commit 0a86f4d): SIGNOFF FAIL,
26 passed. Routing and LVS pass, and fail only because `signoff/pending`
still held rows for them; slack is open on setup at SS, -14.5 ps on 4 of
13,708 endpoints (tx_ready_6 to u_port_3/tx_ready_0 the worst); record
fails on the wire length of the run before.

5 Stage 5_6_unbuffer, second run
================================

The four misses are input ports `tx_ready_N` into partition pins
`tx_ready_0`, each through seven hold buffers (about 130 ps at SS),
while the extraction gave those pins 52.7 to 58.8 ps of hold in both
modes (read in a session of each mode on the ECO's database). The hold
stages repair on estimates with an early derate on the partitions' arcs,
and left more delay than the route needs. The new stage
(`flow/fcu_top/unbuffer.tcl`) takes hold buffers off each setup miss's
path until they cover the miss and 10 ps at SS, if the endpoint keeps
10 ps of hold, and routes the merged nets again alone:

::

   u_port_3/tx_ready_0: setup -14.5 ps, hold 58.5 ps: 2 hold buffers off, 37.2 ps at SS, 18.4 ps of hold
   u_port_4/tx_ready_0: setup -14.2 ps, hold 58.8 ps: 1 hold buffers off, 24.5 ps at SS, 11.6 ps of hold
   u_port_5/tx_ready_0: setup -3.0 ps, hold 53.3 ps: 1 hold buffers off, 19.4 ps at SS, 9.4 ps of hold
   u_port_2/tx_ready_0: setup -2.2 ps, hold 52.7 ps: 1 hold buffers off, 19.6 ps at SS, 9.5 ps of hold
   5 hold buffers removed; 4 nets routed again
   router markers: 0; signal nets without wire: 0 (0 before)

The resizer's `remove_buffers` stopped the incremental global route
(GRT-0703) with the nets' wires kept or removed, so the stage removes
each buffer by hand in the database.

6 Sign-off, second run
======================

`make signoff` at commit e612edf: the partition SIGNOFF PASS (27 checks;
`lock` is not applicable in that checkout, which lies outside the
project's usual place). The top: SIGNOFF FAIL, 28 checks passed, failed
only on `record` (setup and wire length still recorded from run
`fcu_clean_signoff`; `runs/signoff.csv` now carries this run's figures).
Figures of the top:

==========================  ============================================
Figure                      Value
==========================  ============================================
setup, worst                +2.1 ps (func, SS); met at every corner and mode
hold, worst                 +0.19 ps (func and shift, FF)
routing, LVS, DRC           pass; 0 router markers
IR drop                     1.691%
power                       225.73 mW
clock slew, port skew       26.5 ps, 106.6 ps (the command's figures)
wire length                 515,322 um
cells placed                39,548; cell area 4,989.9 um2
==========================  ============================================

7 Own checks, second run
========================

Scan shift of both levels (5,357 and 47,392 registers), the four-state
reset simulation of both final netlists, SLVT share (0 of 39,553 cells),
the feed points, the Gray report (64 buses pass, committed as
`fcu_spread_signoff_gray_report.rst`), the clock report (core_clk over
28,604 sinks 507.2 to 588.6 ps, skew 81.5 ps, against 600 and 100 ps;
every lane clock and cfg_clk within its limits), the summed IR drop
(2.060%) and the hand-off pass. Flat timing: func FF hold, shift SS and
shift FF are met (cfg_clk_out among them); func SS misses setup by
-11.0 ps on 12 endpoints, all from input ports `tx_ready_N` into the
partitions' token bucket registers (`u_port_4` `g_link[0]`
`count_q[3]` from `tx_ready_8`), where the top's own sign-off, through
the partition's slow view, reads them met.

8 Open and weaknesses
=====================

- Flat func SS setup at the `tx_ready` inputs (-11.0 ps on 12). The
  difference between the view's setup arc at `tx_ready_0` and the flat
  path was not traced.
- The top's `record` check ran on the old figures; the command was not
  run again on the new record before this landing, so the top is not
  signed off by any run.
- The new stage's guards (buffer not found, router markers, nets without
  wire) were not seen to fail on a bad input.
- The shift session's hold buffers (5,487) were not traced; the partitions'
  registers stand 56.7 ps after the top's in mode shift.
- The fast view's other arcs (the input pins' hold constraints) were not
  examined for the same late-arrival effect.
- Not run: `--release` on either level.
