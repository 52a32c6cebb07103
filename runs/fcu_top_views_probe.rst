.. ============================================================================
.. fcu_top_views_probe.rst  partition views and the flat hold misses
.. ============================================================================

===========================================================
Partition views per corner clock transition, on a probe
===========================================================

1 Run
=====

Flat timing of run `fcu_clean_signoff` misses hold at FF in mode func by
-2.9 ps on 25 endpoints, all paths from a partition output into the top's
ingress registers or `u_reg_file`, where the top, reading the partition
through its fast view, sees 8 to 16 ps. Run `fcu_clean_signoff` (section
6) put this down to the 40 ps of transition that `flow/fcu_port/views.tcl`
gives the partition's clock ports, against about 19 ps said to be
delivered. This probe measured the transition and wrote the views with
each corner's own, in a scratch worktree and build folder under
`/var/cache` on 2026-12-23 from 00:55 UTC, then ran the top's hold stages
and global route on them from the clean run's `4_2_repair.odb` (4 threads).
A control run of the three hold stages at 4 threads on the old views
matched the clean run's buffer counts exactly (862, 0, 3,962).

2 Clock transition at the partition pins
========================================

Sign-off's extraction of the routed top, one corner a session, the
partition read as its view (ps, both edges, 8 core_clk pins and 32 lane
pins):

==========  ============  ============  ============
Corner      Clock         Min           Max
==========  ============  ============  ============
SS          core_clk      50.8          71.6
SS          rx_lane_clk   22.8          51.7
TT          core_clk      45.6          65.8
TT          rx_lane_clk   15.4          33.2
FF          core_clk      43.7          63.9
FF          rx_lane_clk   11.7          24.1
==========  ============  ============  ============

The 19 ps of the earlier record is the slew at the output of the top's
row buffer (`clkrow_*`); the wire from there to the partition's first
clock buffer brings core_clk to 44 to 64 ps at FF. The fast view, written
with 43.7 ps on core_clk (the smallest delivered) in place of 40 ps, has
its clock-to-output arcs 0.4 ps longer, not shorter.

3 Cause
=======

On the worst paths the view's arc exceeds flat timing's by 10.4 to 16.9
ps (`u_port_5` `upd_data_1[21]`: 167.6 ps in the view, 156.8 ps flat,
from the same clock pin arrival of 193.8 ps). In the partition's own
session at FF, that output is reached 166.8 ps after the clock pin on
the early path and 173.4 ps on the late one, both without derate, and
158.5 ps early with the constraints' 0.95. `write_timing_model` writes
the late figure (173.5 ps) into the fast view, and the top then derates
that by 0.95 where flat timing derates the early path. The transition
moves the arc little (154.3 ps early at 11.7 ps, 161.1 ps at 63.9 ps).

The fix at the cause is a fast view whose clock-to-output arcs carry the
early arrival, so that the top's early derate lands where flat timing's
does. It changes the view that every top stage reads and was not built.

4 Global route on the new views
===============================

The table gives the probe against the clean run, both from the clean
run's `4_2_repair.odb`.

=========================================  ==============  ==============
Figure                                     clean run       probe
=========================================  ==============  ==============
hold buffers, 4_3_hold_fast                862             863
hold buffers, 4_5_hold_shift               3,962           3,449
hold buffers, 5_1_grt                      839             977
setup at SS after 5_1_grt                  +14.5 ps        +9.9 ps
overflow, last full route                  37              35
hold at FF from partition pins, estimate   +37.3 ps        +38.1 ps
=========================================  ==============  ==============

On the global route's estimate every path from a partition pin keeps 37
ps or more of hold, against 8.3 ps on sign-off's extraction and -2.9 ps
flat, so the hold repair at that stage never sees these paths. The 0.80
early derate that the hold stages give the partitions' arcs is part of
the estimate's margin; the rest of the 29 ps lost to the extraction was
not traced. The 513 fewer hold buffers in mode shift were not examined.

5 Also seen
===========

One of the 25 func misses is a scan input: `u_port_5` `scan_out[3]` to
`g_ingress[11]` `skid_q[9]` SI, -1.2 ps. In mode func scan_en holds SE at
0, so SI reaches no register there, and flat timing times the check all
the same. The same path misses by 1.2 ps in mode shift, where it counts.
