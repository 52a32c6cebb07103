.. ============================================================================
.. fcu_top_spread_probe.rst  SRAM row spread over the spine, as a probe
.. ============================================================================

=======================================================
A wider SRAM row for the spine's congestion, on a probe
=======================================================

1 Run
=====

A probe of the top from its floorplan through its detailed route, in a
scratch worktree and build folder under `/var/cache`
on 2026-12-23 from 00:53 UTC, 4 threads up to the global route. The
build was a copy of run `fcu_clean_signoff`'s folder, so the partition,
its views and the top's synthesis are that run's. One setting changed:
the back gap between the SRAM pairs (`back_gap` in
`flow/fcu_top/settings.tcl`) from 6.048 um to 18.144 um. The change is
not in the flow; the next build of the top is where it would go.

2 Cause
=======

Every open item of the routed top but one sits in the same place. The
global route's 37 overflow edges lie at x 176 to 218 um, y 101 to 153 um,
over and between banks 2 to 4; 73 of the route's 75 markers sit at the
top corners of banks 3 and 4; and the top's latest core_clk registers,
which set the flat skew and the setup misses, are the bank and ingress
registers there. The row of ten SRAMs spanned x 89.7 to 274.8 um with
3.9 um between the halos of two pairs, while the crossbar's one cycle of
request, grant and pop between the 16 ingress stages and the 8 bank
arbiters draws that logic to the die centre. Only M6 crosses an SRAM, so
the bands above and below the middle banks carried the horizontal
traffic and the bank logic together. From the clean run's global route:

::

   M4    1067124   203127   19.03%    1 / 0 / 18
   Total                               5 / 0 / 37
   bbox = (196.6500, 142.5000) - (197.2200, 143.0700)     capacity:8 usage:9

With the gap at 18.144 um the row spans x 65.5 to 299.0 um; the middle
pair and its pin channel stay on the die's centre line, and the pins,
partitions and outline are unchanged.

3 Results at the global route
=============================

The table compares the probe's global route with that of run
`fcu_clean_signoff`, both on the global route's estimate. The clock
arrivals are those of the top's own 4,442 core_clk registers at SS (the
divider register left out), from a session with the slow corner alone.

=============================================  =================  =================
Figure                                          clean run          probe
=============================================  =================  =================
overflow, last full route (M2/M4/M5/M6)         37 (5/18/1/13)     0
wire length                                     607,690 um         589,030 um
setup at SS before the stage's repair           -166.0 ps, 1,423   -106.5 ps, 907
setup at SS at the stage's end                  +14.5 ps           +26.6 ps
hold at FF, core_clk                            +10.0 ps           +9.8 ps
hold buffers                                    7,104              8,293
cell area                                       5,340.5 um2        5,290.9 um2
top registers' clock, min to max               515.9 to 612.6 ps  533.0 to 596.5 ps
top registers' clock, 5th to 95th percentile   522.3 to 603.7 ps  535.4 to 587.4 ps
partition registers' clock                      552.4 to 571.5 ps  535.4 to 572.3 ps
=============================================  =================  =================

On this estimate the hierarchy's core_clk registers then span 533.0 to
596.5 ps, against the flat limits of 100 ps of skew and 600 ps of
latency. The latest registers are now the sweep's, no longer the bank and
ingress registers of the middle.

.. image:: fcu_top_spread_probe_congestion.png

.. image:: fcu_top_spread_probe_place.png

4 Detailed route
================

The probe's global route met both conditions for a detailed route (no
overflow, setup met on the estimate), so its three hold sessions on the
estimate (`5_1_grt_shift`, `_fast`, `_slow`) and the route stage ran as
the flow runs them, the route on 8 threads where the flow uses 14
(1 h 13 min). The router's violations by iteration:

==========  ==========================================================
Run         Violations after each iteration
==========  ==========================================================
clean run   20,561, 4,694, 4,585, 1,042, 490, 327, 276, 232, 198, 152,
            115, 92, 75 (12 iterations and the end)
probe       15,079, 3,414, 2,775, 275, 46, 22, 21, 21, 0
==========  ==========================================================

The route ends with no marker, and 515,328 um of wire against 533,689 um.
The command's slack check alone (`--only slack`, a copy of the top's
configuration that reads `5_2_route.odb`, so no sign-off) on its own
extraction of the route, before any ECO:

::

   fail setup/func/SS: -0.021989 ns, tx_ready_8 to u_port_4/tx_ready_0;
        16 of 13708 endpoints miss
   fail hold/func/FF: -0.006966 ns, u_sweep.flag_q[0][84] to
        u_sweep.result[168]; 34 of 13636 endpoints miss
   fail hold/shift/SS: -0.008315 ns; 3 of 13635 endpoints miss

The clean run's route read -41.8 ps of setup and -11.5 ps of hold at FF
on the flow's extraction before its ECO. The worst setup path is now an
input port into a partition, no longer the late leaf over the middle
banks. The ECO and the later stages were not run on the probe.

.. image:: fcu_top_spread_probe_routed.png

5 Not yet good
==============

- The logic of banks 6 and 7 stayed near the middle (mean x 215 and 220
  um) while their SRAMs moved east to x 270 to 299 um, so their pin nets
  run 50 to 75 um over the other SRAMs. A region or a placement bound per
  bank would hold that logic beside its SRAM.
- M6 carries more than before at the global route (181.8k against
  170.8k of demand); the detailed route nevertheless ends clean.
- The hold buffers rose by 1,189, mostly in the stage's mode shift
  session (5,234 against 3,962); the partition registers' spread rose
  from 19.2 to 36.9 ps. Neither was traced.
- Not run: the ECO and later stages, whole sign-off, flat timing, IR drop
  (the feed point grid over the SRAM row assumes the old row's extent).
