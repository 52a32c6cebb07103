.. ============================================================================
.. fcu_top_route.rst  fcu_top clock roots, hold sessions and global route
.. ============================================================================

==================================================
fcu_top clock roots, hold sessions and global route
==================================================

1 Run
=====

The top was placed again on a wider die and taken through its tree, repair
and hold stages to global route with the stages of commits 22055fb and
45993a1, each with 6 threads. The partition views were those of the routed
partition of run `fcu_port_route_eb16` (`build/fcu_top/port_routed`), whose
pins are those of the final partition. The run is repeated by

   make top-grt PORT_VIEWS=build/fcu_top/port_routed -o build/fcu_top/1_synth.v

Detailed routing was not started, because the global route still
overflows (section 5). The database figures below are from the stage logs
and reports in `build/fcu_top`.

2 Floorplan
===========

Two margins of the first floorplan were widened, so the die is now
393.120 by 244.080 um.

=================  ==========  ==========  ==============================================
Region             Before      Now         Reason
=================  ==========  ==========  ==============================================
west margin        4.320 um    10.800 um   port buffers of both cell bus ends, overflow
                                           42,241 in run `fcu_top_cts_grt`
east column        11.880 um   23.976 um   320 upright nets of the bus turn, M7 overflow
                                           28,535 (section 5)
=================  ==========  ==========  ==============================================

Each cell bus die pin now sits on the layer and track of the partition pin
that it serves (`pins.tcl`), so its port buffer lies on a straight wire.

3 Clock roots and trunk
=======================

In the first tree, the partitions' `core_clk` pins and the top's shift-mode
multiplexer shared one tree from the port, and the multiplexer sat on a leaf
in the middle of the die. Moving only the multiplexer and the divider to the
port made things worse, because the tree builder then started the whole
top tree at the die's west edge:

   core_clk   top registers   4443   468.1   734.8   703.7   266.7

The tree stage now places the multiplexers, the divider and the test-clock
gate beside the `core_clk` port, gives the partitions' `core_clk` and
`test_clk` pins root buffers of their own there, and starts the top's own
tree at the end of a five-buffer trunk that runs in the band below the SRAM
row to the middle of the die. The tree builder is given the four root nets
(`-clk_nets`). It skipped the trunk while the trunk used BUFx12, one of its
own buffer types:

   [WARNING CTS-0105] Net "core_clk_root" already has clock buffer clktrunk_010116. Skipping...

With BUFx16f for the roots and the trunk, the latencies after the tree stage
(slow corner, from the port, both corners loaded) are given below.

=====================  =====  ======  ======  ======  =====================
Sinks                  Count  Min     Max     Mean    Note
=====================  =====  ======  ======  ======  =====================
top registers          4443   93.8    542.0   513.0   the minimum is the
                                                      divider register
partition pins         8      273.9   309.2   291.7
partition registers    8      498.9   534.2   516.7   pin plus 225 ps
partition test pins    8      n/a     n/a     285.6   one balancing round
cfg_clk registers      97     476.6   479.5   478.0   see below
=====================  =====  ======  ======  ======  =====================

With both corners loaded the divided clock mixes their latencies. With the
slow corner alone a path into `cfg_clk` shows its insertion at 409.8 ps
with the late derate, against the 420 ps limit:

   118.2 2196.2 v u_cfg_clk_divider.divided_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    51.6 2318.2 ^ _35455_/Y (AO21x1_ASAP7_75t_R)
     0.3 2409.8 ^ u_axil_slave.ack_q$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

`cfg_clk_out` now leaves from a leaf of the `cfg_clk` tree.

4 Hold
======

Hold is repaired in four sessions, because the divided clock needs one
corner at a time and OpenSTA cannot replace the func SDC's reference-pin
port delays with those of the shift SDC in one session.

==================  ====================  =========  =========  ========
Stage               Scope                 Worst      Endpoints  Buffers
==================  ====================  =========  =========  ========
`4_2_repair`        func, both corners,   n/a        1,565      2,560
                    register port left
                    out
`4_3_hold_fast`     func, fast corner     -123.2 ps  85         517
`4_4_hold_slow`     func, slow corner     +20.8 ps   0          0
`4_5_hold_shift`    shift, both corners   -44.1 ps   1,140      1,605
==================  ====================  =========  =========  ========

In mode shift the divider is bypassed, so the `cfg_clk` registers ran
300 ps ahead of the others. Five rounds of buffers ahead of the test input
of the `cfg_clk` multiplexer brought them level before the repair:

   round 1: cfg_clk registers 273.2 ps, core_clk registers 572.2 ps (97 and 4443)
   round 5: cfg_clk registers 553.5 ps, core_clk registers 568.1 ps (97 and 4443)

The first shift session, before the partitions' `test_clk` pins had their
own root, met 3,230 endpoints at up to -260 ps and stopped at the buffer
limit (RSZ-0060).

5 Global route
==============

The first global route on the new placement still overflowed, nearly all
of it on M7 and M5 in the east column. A heat map of each layer (5 um
bins) showed the bus nets packed within 9 um of the partitions' edge at up
to 244% on M7, while M3 in the same tiles stood at 25%. The router counts
M3 as room in its two-dimensional pass, then lays the nets on M5 and M7
beside their M4 and M6 pins. Widening the column alone changed nothing. An
obstruction on M3 over the column (which holds only tap cells) and layer
adjustments of 0.15 on M4 and M6 and 0.10 on M7 spread the route, as the
probes with two extra iterations show.

================================  ======  ======  ======  ======  ======
Probe (2 extra iterations)        M4      M5      M6      M7      Total
================================  ======  ======  ======  ======  ======
column 11.88 um                   4,637   1,331   1,548   28,535  38,325
column 24 um                      5,163   1,105   1,339   28,827  39,231
and M3 obstruction                4,921   52      1,590   4,842   14,328
and adjustments                   1,947   39      1,228   3,618   7,955
================================  ======  ======  ======  ======  ======

The stage itself runs 25 extra iterations. Its final table is below.

======  =========  =========  ======  ========
Layer   Resource   Demand     Usage   Overflow
======  =========  =========  ======  ========
M2      1,067,364  235,590    22.1%   0
M3      1,146,724  300,364    26.2%   1
M4      1,154,685  261,988    22.7%   2
M5      1,016,573  230,125    22.6%   2
M6      793,366    154,824    19.5%   695
M7      904,158    86,360     9.6%    3,612
Total   6,082,870  1,269,251  20.9%   4,312
======  =========  =========  ======  ========

A last probe removed the supply straps on M7 over the column, where only
tap cells stand. With two extra iterations the M7 overflow fell from 3,618
to 2,666 and the total from 7,955 to 6,937, so the straps are part of the
cause but not all of it. The grid was not changed.

The M7 overflow stays in the east column, within about 15 um of the
partitions' edge, and the M6 overflow lies where the cell bus crosses the
channels between partitions at mid height. The congestion map of the
stage's route (layers together) is `runs/fcu_top_grt_congestion.png`.

The repair after the route, with the global route's estimate, found hold
misses of up to -541.7 ps at the partitions' `tx_ready` pins, and was
stopped. The path shows the cause: one branch of the partitions' own
`core_clk` tree takes 569 ps on that estimate, so the capture clock
reaches `u_port_2` at 888 ps.

    31.8  217.9 ^ clkbuf_0_net10208/Y (BUFx12_ASAP7_75t_L)
   569.2  787.1 ^ clkbuf_1_1_0_net10208/Y (BUFx12_ASAP7_75t_L)
   101.1  888.1 ^ u_port_2/core_clk (fcu_port)
  -541.7   slack (VIOLATED)

Two repair buffers (`wire10225`, `wire10226`) also stand again between the
port and the partitions' root, added by the tree builder's own net repair
after they had been removed. Session 1 of the first run showed the same
kind of spread on the routed estimate (top registers 45 to 395 ps).

6 Open
======

- Global route overflow 4,312 (M7 3,612, M6 695). Detailed routing, fill,
  GDS and the top's sign-off were not run. Leaving the M7 straps off the
  column and giving the router more room beside the partitions' bus pins are
  the next trials.
- The partitions' `core_clk` branch to `u_port_2` takes 569 ps on the
  global route's estimate, which breaks hold at the partitions' inputs by up
  to 541.7 ps. Its route (layer and detour) has not been read yet.
- `cfg_clk` meets its 420 ps limit by 10 ps with one corner loaded. The
  divider register is an SDFHx1 (118 ps clock to output at SS).
