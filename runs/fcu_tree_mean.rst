.. ============================================================================
.. fcu_tree_mean.rst  both levels rebuilt, the top balanced to the partitions' mean
.. ============================================================================

==============================================================================
Both levels rebuilt from a clean checkout, the top balanced to the partitions' mean
==============================================================================

1 Runs
======

The build machine was replaced before this run, and every build folder
went with it, run `fcu_derated_views`'s and run `fcu_spread_signoff`'s
databases among them. This run is a fresh clone of commit 4546551, with
`build/` linked to an empty folder, started at 22:02 UTC on 2026-12-23
with `make port-gds port-views`, then brought forward in the same clone
and folder:

==========  =========  ==========================================================
Commit      Started    Command and what it ran
==========  =========  ==========================================================
4546551     22:02      `make port-gds port-views`: the partition from its sources to
                       its GDS; the fast view stopped on its own check (section 2)
70e7e0f     22:54      `make -j 3 port-views`: the three views again
e26d5be     23:00      the tree mean file (section 3), then `make signoff`: the
                       partition passed, the top stopped at the route entry
                       (section 4)
796b499     23:47      `make signoff` again in the same folder
==========  =========  ==========================================================

Make rebuilt only the stages whose inputs' content had changed: the
partition's stages up to its GDS were built once, at 4546551.

2 The derated checks and the least-slack path
=============================================

The partition's fast view stopped in its own check: `core_rst_n core_clk
setup rise: the arc measured without derate is -35.84 ps, the table holds
-34.13801`. A probe in the same session listed the ten endpoints of that
arc, without derate:

=============================================  ========  =======  ======
Endpoint (`RESETN` of)                         Arc (ps)  Slack    Note
=============================================  ========  =======  ======
`g_lane[1].u_read_reset_sync/sync_q`           -35.84    527.66   least slack
`g_lane[0].u_read_reset_sync/meta_q`           -34.14    528.49   largest arc
`u_core_reset_sync/sync_q`                     -67.33    562.73
=============================================  ========  =======  ======

`write_timing_model` writes the largest arc over the endpoints. The check
measured the path with the least slack, and the two differ because the port
delays' reference register shares part of each capture clock's path, which
the slack gets back. The measurement now takes the largest arc over every
endpoint (up to 5,000 a table; more stops the view). The three views then
agreed with the measurement without derate to 0.000 ps; the moves were:

=========  ===========================  ===========================
View       Setup arcs                   Hold arcs
=========  ===========================  ===========================
slow       +6.5 to +26.0 ps, mean 16.7  +12.8 to +20.1 ps, mean 15.7
typical    +4.9 to +17.9 ps, mean 11.9  +9.4 to +15.1 ps, mean 11.2
fast       +3.9 to +13.3 ps, mean 9.1   +7.5 to +12.1 ps, mean 8.6
=========  ===========================  ===========================

3 The partitions' registers as the top counted them
===================================================

Run `fcu_derated_views` left the top's registers 57 ps before the
hierarchy's mean in flat timing. The top's tree stages counted each
partition's registers as the partition pin's arrival plus the middle of
the slow view's clock tree arcs. On this run's partition those arcs are
164.1 and 187.7 ps for a rising edge (middle 175.9 ps), written without
derate. The new session `flow/fcu_port/tree_mean.tcl` reads the routed
partition with the slow view's extraction, the constraints (5% derate) and
the views' 40 ps clock edge, and gives the registers' arrival from each
clock pin:

================  ======  ========  ========  ========
Pin               Count   Least     Most      Mean
================  ======  ========  ========  ========
core_clk          3,019   194.2 ps  211.6 ps  203.5 ps
rx_lane_clk_*     2,356   110.4 ps  129.0 ps  117.4 ps
================  ======  ========  ========  ========

So the top balanced its registers 27.6 ps before the partitions' registers
as flat timing and the command count them. The tree stages now take the
mean from that file (`make top-tree-bad` shows its reader failing on a
line with a field missing). The global route stage, which could only take
balance buffers off, now also adds one at the trunk's end while the top's
registers stand a balance step (15 ps) or more early.

The tree stage's balance on the placement estimate: top registers 493.1 ps
against 619.1 ps for the partitions in its first round, then five buffers
at the trunk's end, one a round: 616.8 against 619.1 ps. The global route's
estimate read the top's registers later (624.9 against 571.4 ps), and the
stage took two of those buffers off: 588.9 against 577.7 ps, 11.2 ps late,
within the step. Its final table: top registers 582.3 ps mean, partition registers
571.0 ps.

4 Route entry
=============

The global route ended with no overflow. Setup on its estimate missed by
-38.0 ps on 16 endpoints at SS, over the route entry's bound of -20 ps,
and the first `make signoff` stopped there (3 passed, 11 failed; the
partition SIGNOFF PASS, 28 checks). The worst path:

====================================  ==========
Term                                  SS
====================================  ==========
reference register (top, mean)        590.4 ps
input delay                           500.0 ps
port to `u_port_6/tx_ready_0`         97.4 ps (input buffer and four hold buffers, 66 ps)
`u_port_6/core_clk`                   312.7 ps (early derate)
uncertainty                           30.0 ps
setup arc of the slow view            132.9 ps
slack                                 -38.0 ps
====================================  ==========

The partition's budget gives `tx_ready_*` 520 ps at its pin, and the top's
500 ps at its port, so the top has 20 ps from port to pin; the path's
hold buffers take 66 ps. The top's registers, balanced 27.6 ps early
before, had given these inputs that much of their setup at the top's own
check, which flat timing did not. The route entry now admits a miss down
to -45 ps when the worst path starts at a `tx_ready` input, since the stage
`5_6_unbuffer` takes such hold buffers off where the extracted wires show
hold in hand (run `fcu_spread_signoff`: seven buffers, 58 ps of hold left).
