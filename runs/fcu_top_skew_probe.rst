.. ============================================================================
.. fcu_top_skew_probe.rst  probes on the clean run's routed top
.. ============================================================================

=============================================================
Setup by useful skew, and the bank 3 marker cluster, on probes
=============================================================

1 Runs
======

Probes on the routed top of run `fcu_clean_signoff` (its `5_3_eco.odb`,
the ECO's output, whose `6_final.odb` the command judged at commit
5cd4452), each in a scratch folder of its own under `/var/cache`, on
2026-12-22 from 19:50 UTC. None of them changed the clean run's build.

- Setup: `flow/fcu_top/skew.tcl` (commit df16a5b's version with moves on,
  `move_limit` 20), in three successive versions, and its route session
  `skew_route.tcl`, 8 threads.
- Marker cluster: `flow/fcu_top/cluster_reroute.tcl` (`make
  top-cluster-probe`), 6 threads.

2 Setup at SS: -33.3 ps on 92 endpoints
=======================================

The misses (run `fcu_clean_signoff`, section 6) all start at two
registers on the leaf `clkbuf_leaf_350` of the top's core_clk tree,
reached at 619 ps, and end at registers reached at 440 to 520 ps. Their
data paths are LVT throughout, so the ECO's threshold voltage repair
(`repair_timing -sequence vt_swap`) made 2 swaps and gained nothing; that
is the first attempt, in the clean run itself.

Second attempt: the launching register's clock pin moves to another leaf
net within reach that the tree reaches earlier by the miss and 5 ps. The
moves were timed in mode func with both corners, the two moved leaf nets
on placement estimates and every other net on the extraction:

============================================  ==========================================
Move                                          Result on estimates
============================================  ==========================================
`head_valid_q` alone to `clknet_leaf_273`     setup -33.3 to +14.9 ps; its scan path to
(11.0 um, 52.2 ps earlier)                    `head_bank_q[4]` of the same leaf then
                                              misses hold by 2.4 ps at FF: undone
`head_valid_q` with `head_bank_q[4]` to       setup -33.3 to +13.8 ps, hold +39.7 ps,
`clknet_leaf_273`                             input setup +72.1 ps: kept
`head_bank_q[0]` of `g_ingress[9]` with two   setup -18.6 to -5.1 ps, hold +12.6 ps:
registers to `clknet_leaf_353` (30.9 um,      kept (no nearer leaf 25 to 50 ps earlier)
25.6 ps earlier)
all kept moves                                worst setup -9.7 ps on 33 endpoints,
                                              hold +0.7 ps
============================================  ==========================================

The route of the moved leaf nets alone (`skew_route.tcl`, detailed route
of the whole database with the moved nets unrouted, 10 iterations, on
the version whose moves were `head_valid_q` to `clknet_leaf_324`, 38.9 um,
and `head_bank_q[0]` with two registers to `clknet_leaf_353`) raised the
router's markers from 75 to 225 in its first iteration; the next ones
read 117, 105, 101, 93 and 85, about 3.5 minutes each. The
first iteration alone took 8.5 minutes. The moves are therefore off in the
flow (`move_limit 0` in `skew.tcl`): a stage that routes for an hour and
ends with more markers than its input gains nothing at sign-off.

Third attempt, in the same session: the leaf buffer `clkbuf_leaf_350`
with all its 12 registers moves to an earlier net above the leaves. The
nearest such nets were reached 99 to 148 ps earlier than its input, which
cost its registers' inputs 67 to 107 ps of setup (below -66.9 ps): each
was undone. (Undoing those moves also left the session's timing wrong,
-1,074.8 ps of setup, so the leaf moves came out of the script.)

3 Hold from the partitions' outputs
===================================

Flat timing of the clean run read hold at FF 10 ps worse than the top on
the paths from a partition's outputs into the top (run
`fcu_clean_signoff`, section 6). Its cause is the partition's fast view
(40 ps of transition assumed at the clock pins, about 19 ps delivered).
The stage `5_4_skew` of commit df16a5b holds such paths to 12 ps by
threshold voltage swaps; on the clean run's route it swapped 5 cells to
RVT (`_34078_`, `_34222_`, `_34562_`, `_34551_`, `_34459_`) and left no
path from a partition pin under 12 ps in the session's timing (5 before).

4 Marker cluster at the bank 3 SRAM
===================================

Second attempt at the cluster (the first was the M6 region adjustment of
run `fcu_clean_signoff`, section 2): every signal net whose route guides
meet a window of 1 um around one of the 73 markers in x 190 to 222 um, y
134 to 153 um loses its wires, and the incremental global route and the
detailed router (20 iterations allowed) lay them again. That was 760 nets,
13 of them clock nets. The first iteration ended at 7,359 markers (11.9
minutes); the probe was stopped 3 minutes into the second. Like the
121-net route of run `fcu_top_turn_hold` (1,330 markers after six
iterations), a reroute in the congested corner starts far above where it
began and does not come back within a session.

5 Not run
=========

- A route of the moves with the nearer leaf for `head_valid_q` (11 um)
  alone, which might add fewer markers, was not run.
- A placement change at the SRAM corners (soft blockages at the pin
  channels' upper ends, as the command's notes suggest for channels
  between SRAMs) needs the top from its placement again, about four hours
  to a routed database; it was not run. Neither was a move of the top's
  M6 strap pair off the SRAM corners.
- The partition's views written with each corner's clock-pin transition.
