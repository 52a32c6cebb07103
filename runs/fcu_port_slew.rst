.. ============================================================================
.. fcu_port_slew.rst  flat hold from the hierarchy's mean, partition input slew
.. ============================================================================

======================================================================
Flat hold counted from the hierarchy's mean, slew at partition inputs
======================================================================

1 Runs
======

All runs used the clone and build folder of run `fcu_access_reset`. The
partition was not built again: its sources and views are unchanged, and
`make signoff` judged it again in each run.

==========  =========  ==========================================================
Commit      Started    Command and what it ran
==========  =========  ==========================================================
530b656     22:03      `make signoff`, attempt 1: stages `5_7_slew` (whole
                       design repaired), `5_8_hold`, `5_9_flat_hold`;
                       stopped by hand after flat timing on the command's
                       extraction (section 3); `5_9_flat_hold` ran with the
                       fix of 7afdfd9
69d1dee     23:19      `make signoff`, attempt 2: `5_7_slew` on the nets into
                       the partitions alone; its marker repair kept one
                       marker (section 4), stopped by hand
48f98d0     23:46      the same from `5_7_slew_repair`: the edge track was
                       shared, the marker stayed, stopped by hand
cb7a916     23:56      the same: no marker; stopped by hand in `5_8_hold`
                       once the flow's extraction of `5_7_slew_repair` had
                       shown the misses of section 3
83e695c     00:15      `make signoff` with `5_7_slew` out of the chain: the
                       result below
==========  =========  ==========================================================

Times are UTC, from 2026-12-24 22:03 to 2026-12-25. The partition's fast
tree file (`fcu_port_fast.tree`) was written by the make rule of ccef3ce.
`flow/fcu_port/tree_mean.tcl` gained its corner setting there, and its
slow file, written again by hand from the new script, equals the one that
the top's tree stages had read, so its date was kept. The same was done
for `flow/fcu_top/marker_repair.tcl` at 48f98d0 and cb7a916: on
`5_4_skew.odb` the edge marker of stage `5_5_repair` gets the same track
from the new code as from the old.

2 Flat hold from the core-clock inputs
======================================

The command counts the top's port budgets from the top register nearest
the mean of the top's registers. Flat timing counts them from the
register nearest the mean of all 28,605 `core_clk` registers, 24,152 of
them in the partitions, whose registers stand earlier. In run
`fcu_access_reset` flat timing took a `u_port_7` register at 296.1 ps at
FF, the command `u_sweep.result[142]` at 313.5 ps, and hold from
`bm_depth_group[0]` into `u_local_state` missed by 8.3 ps flat where the
command read +9.1 ps.

Stage `5_9_flat_hold` (`corner_hold.tcl` with `CORNER_HOLD_TREE`) works at
FF in mode func. It takes the hierarchy's mean from the top's registers
and each partition pin's arrival plus the partition registers' mean at FF
(117.4 ps, derated late), moves each core-clock input's minimum delay
down to the early arrival of the nearest partition pin plus that mean,
and puts up to three delay buffers ahead of each pin under 10 ps. A
second reference pin cannot be used: OpenSTA keeps one minimum delay a
clock edge, the least, with the last reference pin, so a first version
launched the inputs at the partition pin itself (-111.2 ps at
`report_group_q[13]`). The stage now gives a negative delay from the
constraints' own reference.

::

   top registers 337.2 ps (4444), hierarchy 321.7 ps; inputs launched at
   299.4 ps (u_port_7/core_clk plus 106.2 ps) against 313.5 ps
   func fast: 15 endpoints under 10.0 ps of hold
   0 clock pins moved, 17 buffers added; router markers: 0

The session read `report_group_q[13]` at -5.0 ps, flat timing had read
-8.3 ps: the flat reference is one register, not the mean.

3 Slew at the partition inputs
==============================

The flat setup miss of run `fcu_access_reset` lies on the broadcast valid
into `u_port_3`. The view's setup arc at `bc_valid_1` is a scalar, taken
with a sharp edge at the pin, and the net arrives there at 386 ps: the
top read the path at +62.9 ps, flat timing at -7.0 ps. The views give no
input a slew limit, so the command's electrical check at the top does
not see such pins. A probe on the command's SS extraction found 218
partition inputs over the kit's 320 ps, up to 895.6 ps on
`u_port_3/bc_data[20]`, and flat timing now counts every pin over its
limit at SS (530b656). On run `fcu_access_reset`'s layouts that count
failed with 218 pins.

Stage `5_7_slew` (`port_slew.tcl`) reads a copy of the slow view with the
kit's limit on every data input and runs `repair_design` with the 30%
slew margin of the global route's repair. Two attempts:

===============================  ==========================================
Attempt                          Result
===============================  ==========================================
whole design repaired (530b656)  359 buffers in 239 nets, 37 cells resized;
                                 1 partition input over 320 ps on the
                                 global route; 2 markers at bank 2, repaired
                                 by `5_7_slew_repair`. Flat timing on the
                                 command's extraction: setup -160.4 ps at SS
                                 on 161 endpoints (a wire buffer left a
                                 NAND2x1 in bank 5's write path driving
                                 33 fF at 438 ps), 41 pins over their limit,
                                 hold in mode shift -1.9 ps at SS
nets into the partitions alone,  209 buffers in 96 nets, 29 cells resized;
every other net held (69d1dee)   one marker at bank 2's east edge, which the
                                 marker repair missed (section 4). On the
                                 flow's extraction: `u_port_3/scan_in[0]`
                                 67.3 ps over its 600 ps bound, 5 of the new
                                 repeaters over 320 ps (up to 403.1 ps),
                                 and `scan_mode`, held by case analysis,
                                 still at 332 to 679 ps on 6 partitions
===============================  ==========================================

Neither layout could be signed off, so commit 83e695c takes the stage out
of the chain. A third attempt was a probe in flat timing alone, on this
run's extraction with no layout change (`make flat-drive-probe`): the two
top cells ahead of `u_port_3/bc_valid_1` took the strongest cell of their
kind.

::

   drive probe: place4828 BUFx3_ASAP7_75t_R -> BUFx16f_ASAP7_75t_R
   drive probe: _26402_ INVx4_ASAP7_75t_R -> INVx11_ASAP7_75t_R
   core_clk                    5.1          0.0         0
   spine into u_port_3                   113.8  u_broadcast.bc_valid$_SDFF_PN0_/QN -> ...
   pins over their slew limit              215

The wider cells were neither legalized nor routed, so the figure is an
estimate; the sizing is the next stage to build. Its script and make rule stay in the tree, and
`make build/fcu_top/5_7_slew.odb` runs it at 83e695c.

4 A via at the edge of bank 2
=============================

The second attempt left one marker, a short between the macro of bank 2
and the M4 enclosure of a via on the first M5 track along its east edge
(net `_07859_`, 12 nm into the macro). The marker repair's edge step took
only markers outside an edge, and it blocked a track along the whole edge
or not at all, while other nets used this track further along. Commits
48f98d0 and cb7a916 count a marker within a track pitch of an edge,
inside or out, and block only the net's own span of a shared track, 0.2 um
longer at each end. The net was routed anew with no marker (790 s).

5 Results
=========

The levels' figures are the `signoff` command's and the flat figures the
project's scripts', all from `make signoff` at 83e695c (14 steps: 12
passed, flat timing and the clock report failed).

==================================  ==================  ==================
Figure                              fcu_access_reset    This run
==================================  ==================  ==================
fcu_port verdict                    PASS (28)           PASS (28)
fcu_port setup, func SS             +1.2 ps             +1.2 ps
fcu_port hold, FF                   +8.7 ps             +8.7 ps
fcu_top verdict                     PASS (30)           PASS (30)
fcu_top setup, func SS              +3.6 ps             +3.6 ps
fcu_top hold, FF                    +5.7 ps             +5.7 ps
fcu_top hold, shift SS              +9.9 ps             +9.9 ps
fcu_top IR drop                     1.819%              1.819%
flat func SS setup                  -7.0 ps, 11 ends    -7.0 ps, 11 ends
flat func SS hold                   +1.1 ps             +30.8 ps
flat func FF hold                   -8.3 ps, 3 ends     +6.5 ps
flat shift SS hold                  +3.4 ps             +3.4 ps
flat shift FF hold                  +5.7 ps             +5.7 ps
flat pins over their slew limit     218 (counted by a   218
                                    probe at 530b656)
flat core_clk latency, skew         620.2, 105.4 ps     620.2, 105.4 ps
summed IR drop                      2.188%              2.188%
==================================  ==================  ==================

Flat hold at FF now passes, its worst path `tx_ready_0` into `u_port_0`
(+6.5 ps). The worst core-clock input into `u_local_state` is no longer
among the worst paths. Flat setup misses on the same 11 endpoints as
before, with the cause of section 3 still in place, and the slew count
fails on the 218 pins that section 3 lists. Both stand in
`signoff/pending` (rows `flat_setup` and `flat_slew`), and so do the
clock report and the partition's thin setup margin.

The Gray report is committed beside this record
(`fcu_port_slew_gray_report.rst`); its 64 rows equal those of run
`fcu_access_reset`.

6 What was not run
==================

- `signoff run --release` was not run on this build.
- `make flat-checks-bad` was not run whole.
- No layout picture was taken: the route (`5_2_route.odb`) is that of run
  `fcu_access_reset`, and this run added 26 delay buffers after it.
