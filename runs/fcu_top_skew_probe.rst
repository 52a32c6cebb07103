.. ============================================================================
.. fcu_top_skew_probe.rst  probes on the clean run's routed top
.. ============================================================================

==============================================================
Setup by useful skew, and the bank 3 marker cluster, on probes
==============================================================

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
  top-cluster-probe`), 6 threads, and `flow/fcu_top/marker_repair.tcl`.
- Flat timing of mode shift with a changed `scripts/flat_timing.tcl`.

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
read 117, 105, 101, 93, 85, then 32 and 18 after the two "stubborn
tiles" iterations, and 18 at the end (73 minutes, 8 threads). The route
laid 313 untouched nets again and lost none. On its own extraction
(sessions of one corner, the command's SDC) that database read:

==============  =====================================  ====================
Mode, corner    Setup                                  Hold
==============  =====================================  ====================
func, SS        -56.1 ps on 335 endpoints              +0.4 ps
func, FF        +157.3 ps                              -15.6 ps on 8
shift, SS       +194.1 ps                              +0.4 ps
shift, FF       +344.0 ps                              -15.6 ps on 8
==============  =====================================  ====================

The rerouted neighbours cost more setup than the moves gained, and hold at
FF broke. The moves are therefore off in the flow (`move_limit 0` in
`skew.tcl`). What the route showed is that the router's later
iterations, given ripped-up nets in the congested corner, cleared most of
the bank 3 cluster (75 to 18 markers).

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
`fcu_clean_signoff`, section 6). Its cause is the partition's fast view,
whose clock-to-output arcs carry the late arrival (run record
`fcu_top_views_probe`; the transition at the clock pins, first taken for
the cause, is not).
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

5 More router iterations alone
==============================

Third attempt at the cluster: the detailed router run again on the
routed database with no net edited (`flow/fcu_top/marker_repair.tcl`).
A first probe's four iterations (three optimization iterations and one
"guides tiles" iteration, 35 minutes, 8 threads) read 75 markers each; it
was stopped in its first "stubborn tiles" iteration, the kind that cut the
markers in the route of section 2. A second probe of five iterations (6
threads) ended at 27 markers after 48 minutes, with no net left without
its wire; 25 of them lie at the bank 3 corner (x 196.0 to 198.0 um, y
138.1 to 145.4 um) and 2 at bank 4's top edge (x 212.3 and 217.0 um). On its own
extraction, one corner a session with the command's SDC:

==============  =====================================  ====================
Mode, corner    Setup                                  Hold
==============  =====================================  ====================
func, SS        -33.1 ps on 92 endpoints               +26.0 ps
func, FF        +157.3 ps                              +0.3 ps
shift, SS       +194.1 ps                              +3.2 ps
shift, FF       +344.0 ps                              +0.3 ps
==============  =====================================  ====================

Timing moved by 0.2 ps at most against the input (-33.3 ps and +0.3 ps).
This is the flow's stage `5_5_repair` since commit 264f92f. Run by hand as
that stage (`REPAIR_STAGE=1`, 8 threads) on the clean build's
`5_4_skew.odb`, it also ended at 27 markers, in 42 minutes, and wrote
`5_5_repair.odb`; no `make signoff` has run with it.

6 Scan flops' data inputs in mode shift
=======================================

Every flat hold miss of mode shift (-29.3 ps at FF on 184 endpoints) is a
D pin check of a scan flop whose SE is held at 1 in that mode, so that D
reaches no register: the kit's Liberty puts no condition on those checks.
A change to the flat timing script that leaves them out, for each scan
flop whose SE pin the timer's constant propagation shows at 1, was tried
on the clean run's hand-off netlists and extraction. Its first version
found all 47,392 scan flops with SE at 1 and then stopped on a partition
boundary left with no timed path (`spine out of u_port_0`); its second
version, which checks each boundary before the D checks go, had printed
nothing after 45 minutes and was stopped. The script was not changed.

7 Not run
=========

- A route of the moves with the nearer leaf for `head_valid_q` (11 um)
  alone, which might add fewer markers, was not run.
- A placement change at the SRAM corners (soft blockages at the pin
  channels' upper ends, as the command's notes suggest for channels
  between SRAMs) needs the top from its placement again, about four hours
  to a routed database; it was not run. Neither was a move of the top's
  M6 strap pair off the SRAM corners.
- The partition's views written with each corner's clock-pin transition.
