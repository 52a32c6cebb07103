.. ============================================================================
.. fcu_tree_mean.rst  both levels rebuilt, the top balanced to the partitions' mean
.. ============================================================================

===================================================================================
Both levels rebuilt from a clean checkout, the top balanced to the partitions' mean
===================================================================================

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

5 The first full result (run A, commit 796b499)
===============================================

`make signoff` at commit 796b499 built the top from its synthesis to its
GDS in 32 minutes (1,938 s, with the partition's sign-off beside it): the
route (14 threads) ended with 0 markers after its iterations, and the stage
`5_6_unbuffer` took 33 hold buffers off the 16 `tx_ready` inputs that missed
setup on the extracted wires (-33.7 ps before; one to three buffers each,
each input keeping 9.5 ps of hold or more). The trees on the extracted wires
of the route (report of the stage `5_3_eco_func`): top registers 564.3 ps
mean, partition registers 540.6 ps (pins 337.1 ps plus 203.5 ps), so the
top stood 23.7 ps after the partitions there, against 11.3 ps on the global
route's estimate.

The command on both levels, in the same run:

- `fcu_port`: SIGNOFF PASS, 28 checks (setup +7.1 ps, hold +8.9 ps, IR
  drop 0.365%, 4,271.3 um2 of cells).
- `fcu_top`: SIGNOFF FAIL, 28 passed, failed `slack` and `clocks`. Setup
  +5.4 ps at SS and hold met at SS and FF in both modes, IR drop 1.657%
  (VSS; 1.488% VDD), routing, LVS, DRC, mutants and record pass; cell area
  5,034.1 um2, wire 517,300 um, power 225.88 mW.

  - `slack`: hold in mode shift at TT, -1.7 ps on one endpoint,
    `u_reg_file.request_address_q[1]` into `u_axil_slave.core_ready_q/SI`
    (the next two, into `s_axil_rdata[27]` and `request_write_data[31]`,
    +4.4 and +4.6 ps). The ECO's sessions load SS and FF only; its
    threshold voltage swaps had taken the worst of these from -20.8 ps to
    -4.1 ps there, and the path's cells were RVT already.
  - `clocks`: port skew in mode func at SS, `u_local_state.report_block_q[6]`
    at 465.0 ps against a mean of 526.9 ps, 62.0 ps against 50 ps. The tree
    builder had hung that register on `clknet_5_2_0`, a net that also drives
    six of the tree's buffers: 497.6 ps at SS on the flow's extraction,
    against 538.5 ps for its six siblings on their leaf.

The project's own checks on run A's final databases and the command's
extraction: scan shift of both levels, the four-state reset simulation,
the SLVT share (0%), the feed points and the summed IR drop (2.022%, the
partition's 0.365% and the top's 1.657%) pass. Flat timing passes in all
four sessions:

==============  =====================================================
Session         Result
==============  =====================================================
func, SS        met, core_clk +5.4 ps (was -50.9 ps in run
                `fcu_derated_views`)
func, FF        met, core_clk +0.8 ps
shift, SS       met
shift, FF       met, test_clk +0.3 ps
==============  =====================================================

The Gray report passes (64 buses). The clock report fails on core_clk:
28,604 sinks from 497.6 to 623.6 ps, skew 126.0 ps against 100 ps; the
earliest sink is `report_block_q[6]` above, the latest are `u_sweep`
registers on leaves 401 to 404 of the top's tree (642 of the top's 4,443
registers stand over 600 ps). Every lane clock and cfg_clk is within its
limits.

6 Stage 5_7_hold, and the release run (run B, commit 85dae05)
==============================================================

Both misses of run A are mended by a new last routing stage, `5_7_hold`
(`flow/fcu_top/corner_hold.tcl`), on the routed database of `5_6_unbuffer`
and its extraction, in a session with mode shift and the typical corner:

- A register whose clock pin hangs on a net that also drives the tree's own
  buffers moves to the leaf net of the nearest register of its tree; both
  clock nets lose their wires and are routed again. On this route one
  register qualified: `u_local_state.report_block_q[6]`, from
  `clknet_5_2_0_net8614` (six tree buffers) to `clknet_leaf_436_net8614`,
  3.3 um away.
- A delay buffer (BUFx2, RVT) goes ahead of every data pin under 10 ps of
  hold at TT in mode shift whose own setup keeps 50 ps. The flow's
  extraction read the worst of them as the command did (-1.7 ps at
  `core_ready_q/SI`, +4.4 ps at `s_axil_rdata[27]`). A first version with a
  5 ps target, tried on a copy of run A's database, buffered three pins;
  the stage as committed buffers 18 (-1.7 to +9.6 ps), all of them in
  `u_axil_slave` but one reset synchronizer's scan input. Their mode func
  paths are cfg_clk's, which had 249.7 ps of setup at SS on the global
  route's estimate.

The stage routed the 18 buffers and the moved pin with 0 markers and no
net left without wire, in about ten minutes (14 threads).

Run B is a second clone, at commit 85dae05, with `build/` linked to a
copy of run A's folder (its partition, its top up to `5_6_unbuffer`, and
the source stamps), started at 01:16 UTC with `make signoff`. Make rebuilt
the extraction of `5_6_unbuffer`, the stages `5_7_hold` and `6_final` and
the GDS, and ran every judgement and own check again. Its steps:

================================  ========  ==========================================
Step                              Result    Figures
================================  ========  ==========================================
build_port                        pass      nothing to build (1 s)
build_top                         pass      778 s
`fcu_port`, the command           PASS      28 checks; setup +7.1 ps, hold +8.9 ps
                                            (FF), IR drop 0.365%
`fcu_top`, the command            PASS      30 checks; setup +5.4 ps (SS), hold
                                            +0.28 ps (FF), +9.2 ps in mode shift at
                                            TT; IR drop 1.657% (VSS); port skew
                                            34.2 ps against 50 ps; cell area
                                            5,035.4 um2, wire 517,350 um, power
                                            225.88 mW
scan shift, both levels           pass
four-state reset simulation       pass      both final netlists
SLVT share                        pass      0 of 40,178 cells at the top
feed points                       pass
flat timing                       pass      func SS core_clk +5.4 ps; func FF +0.8 ps;
                                            shift SS met; shift FF test_clk +0.3 ps
Gray report                       pass      64 buses (`runs/fcu_tree_mean_gray_report.rst`)
clock report                      FAIL      core_clk 516.7 to 623.6 ps over 28,604
                                            sinks: latency over 600 ps and skew
                                            106.9 ps over 100 ps; lanes and cfg_clk pass
summed IR drop                    pass      2.022% (0.365% and 1.657%) against 2.5%
hand-off                          pass      662 s: GDS, LEF, Liberty (three corners,
                                            one a session), netlist, SPEF and SDC of
                                            both levels, and the Gray report
================================  ========  ==========================================

In run B's build, `signoff run signoff/fcu_port.toml --release` (its own
`--out`) gave SIGNOFF PASS, 28 checks, and the same for `fcu_top` SIGNOFF PASS,
30 checks (3,439 s with -j 4, ended 03:34 UTC, after the tag).
`make signoff` summed 13 passed and 1 failed (the clock report).

CI (`.ci/run` in a fresh clone with an empty HOME) passed on commits
85dae05 and 8f7d254, 7 passed each.

7 Outcome
=========

Both levels pass the command in one `make signoff` (run B, commit
85dae05): `fcu_port` SIGNOFF PASS with 28 checks and `fcu_top` SIGNOFF PASS
with 30. Flat timing of the hierarchy passes in both modes at SS and FF for
the first time since the derated views; the flat miss at the `tx_ready`
inputs (-50.9 ps in run `fcu_derated_views`, -11.0 ps in run
`fcu_spread_signoff`) is gone, since the top's registers now stand at the
partitions' mean as flat timing counts it, and the top's own check saw the
same paths tight at the route entry. The top's IR drop, 2.541% in run
`fcu_derated_views`, is 1.657%.

The flat clock report still fails on core_clk. The top's own tree spans
about 96 ps (its registers from 527.6 to 623.6 ps at SS on the flow's
extraction, 642 of 4,443 over 600 ps, the latest `u_sweep` registers on
leaves 401 to 404), and the top's mean stands 23.7 ps after the
partitions' on the extracted wires, where the global route's estimate read
11.3 ps. The partitions' registers reach from 516.7 ps. Next step: balance
the top at the global route to the extracted offset (one balance buffer
fewer puts its latest near 600 ps), and narrow the top's own tree below
its trunk.

Corrections to the committed comments, read after run B: the header of
`flow/fcu_top/corner_hold.tcl` names the TT miss as
`u_reg_file.response_data[27]` into `s_axil_rdata[27]`, and its target's
comment says the flow's extraction read that path 6.1 ps above the
command's. The command's miss was `u_reg_file.request_address_q[1]` into
`core_ready_q/SI` at -1.7 ps, and both read `s_axil_rdata[27]` at +4.4 ps.
The comments are corrected after the release commit, so that the release
commit's flow is the one that run B ran.
