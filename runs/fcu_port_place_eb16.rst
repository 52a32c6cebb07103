.. ============================================================================
.. fcu_port_place_eb16.rst  fcu_port first synthesis and placement
.. ============================================================================

=====================================
fcu_port synthesis and placement run
=====================================

1 Run
=====

The partition `fcu_port` was synthesized by ORFS (Yosys, slang front end,
hierarchy kept, LVT and RVT, slow corner) and taken through the team's own
stages to a legal placement: floorplan, taps, supply grid, pins, scan flop
swap, global placement and detailed placement with repair. Every stage ran
with 8 threads. The placed database is `build/fcu_port/3_2_place.odb` and the
picture is `runs/fcu_port_place_eb16.png`, with the lane band (green), cell
stage 1 (yellow), cell stage 2 (magenta) and the spine band (cyan).

The run is repeated by `make port-place port-timing port-check port-views`.
From a clean tree, synthesis through the placed timing gates, the early
sign-off run and the floorplan check took 6 min 46 s.

2 Buffer depth
==============

The first synthesis was run at both allowed depths of the elastic buffer. The
cell counts below exclude taps. The placed count at depth 16 is that of this
run, on the revised RTL (section 3).

=========  ================  ==================  ================
EB_DEPTH   Cells, synthesis  Area, synthesis     Cells, placed
=========  ================  ==================  ================
8          20,282            2,716.4 um2         18,484
16         25,184            3,399.1 um2         24,766
=========  ================  ==================  ================

Depth 8 was placed on a trial outline of 70.848 by 71.010 um with an earlier
version of the bands, and depth 16 in this run. Depth 16 lands nearest the
planned 24,000 cells and is the depth of the partition. `EB_DEPTH` is passed
to synthesis from the Makefile, and the RTL default is still 8.

3 Outline
=========

The outline is derived from the first synthesis at depth 16 (3,399.1 um2) at
the starting utilization of 54%:

   3,399.1 um2 / 0.54 = 6,294.6 um2, about 79.34 um square

The height is rounded to 294 rows of 0.27 um (79.380 um) and the width to
1,469 sites of 0.054 um (79.326 um). The core is then 6,296.9 um2, which is
53.98% at the first synthesis. A 1.08 um keep-out ring (20 sites, 4 rows)
surrounds the core, so the die is 81.486 by 81.540 um.

The RTL has since been revised to 24,511 cells (3,331.6 um2), which is 52.9%
on the same core. The floorplan stage fails once the starting utilization
moves more than 1.5 points from 54%.

4 Bands and pins
================

The core is divided into the bands below, from the spine edge (south) up.
Each band is a placement fence that holds its units by instance path. The
cell stages sit in fences of 333 sites (17.982 um) at the two ends of the bus
band, and the middle of the bus band is left to the bus wiring and to the
repair buffers.

===========  ======  ========  ===============================================  =========
Band         Rows    Height    Units                                            Placed
===========  ======  ========  ===============================================  =========
spine        52      14.04 um  update and event queues, message builders,       0.72
                               token buckets, configuration flops, core clock
                               multiplexer and reset synchronizer
bus          44      11.88 um  cell stage 1 (west fence), cell stage 2 (east    0.59
                               fence)
lane         198     53.46 um  lane registers, elastic buffers, deskew, CRC,    0.71
                               link state, lane clock multiplexers and resets
===========  ======  ========  ===============================================  =========

The last column is the minimum feasible density that global placement
reported for each fence. The pins are placed by interface edge as listed
below, at least four tracks apart on M5.

================  ==========  ===============================================
Edge              Layer       Pins
================  ==========  ===============================================
north (outer)     M5          six equal segments, west to east: lane 0,
                              lane 1, `tx_*_0`, lane 2, lane 3, `tx_*_1`,
                              each in index order
west              M4 and M6   `cell_in`, even bits on M4 and odd bits on M6,
                              every second track, clear of the M6 straps,
                              centred at mid height
east              M4 and M6   `cell_out`, bit for bit level with `cell_in`
south (spine)     M5          link 0 ports in the west third, link 1 ports in
                              the east third, common ports in the middle
================  ==========  ===============================================

The supply grid has M1 and M2 rails, M5 straps at 5.4 um and M6 straps at
5.4 um. The 45 M6 straps of each net are the block's supply pins.

5 Problems and fixes
====================

5.1 Broadcast load enable
-------------------------

On the first placement (depth 8) the message builders sat in the lane band, as
first planned. The worst core path started at the spine pin `bc_valid_0`:

::

   600.0  600.0 ^ input external delay
   137.7  780.7 ^ g_link[0].u_msg_builder/_740_/Y (AND3x1_ASAP7_75t_R)
    98.4  879.1 ^ g_link[0].u_msg_builder/place450/Y (BUFx6f_ASAP7_75t_R)
   173.0 1052.1 v g_link[0].u_msg_builder/_977_/Y (NOR2x1_ASAP7_75t_R)
         -151.9   slack (VIOLATED)

`bc_valid_L` is the load enable of the 39-bit block holder with no register
in between, so 370 ps inside the partition had to cover the crossing of the
bus band and a fanout of 57. The message builders and token buckets were
moved to the spine band. Their transmit outputs are registers, so only
registered signals cross the bus band on their way to the outer edge.

5.2 Global placement diverged
-----------------------------

At depth 16 global placement stopped with GPL-0305 after 2,090 iterations,
with the overflow of the unfenced cells stuck at 0.46. Only 90 cells (the
configuration flops and the reset glue) were outside the fences, and those
that started inside a fence could not leave it. Every netlist cell is now
given to a fence, the tie cells are made after global placement, and the
timing-driven placement keeps none of its trial buffers. Repair buffers made
later are given to the fence they land in before each legalization.

5.3 Scan enable without buffers
-------------------------------

The first timing of mode shift reported a slack of -9,010 ps at 5,343
endpoints:

::

   5343 6426.8 26059.0 13322.7 17322.7 ^ scan_en (in)
        -9010.0   slack (VIOLATED)

Mode func holds `scan_en` at 0 by case analysis, and repair skips a net that
is held constant, so the enable of every scan flop and clock gate was left on
one unbuffered net. The flow now frees `scan_en` before repair, which built a
tree of 224 buffers.

5.4 Results before and after
----------------------------

The slacks before and after each fix are listed below (setup, slow corner,
ideal clocks).

====================  ===========================  ===========================
Fix                   Before                       After
====================  ===========================  ===========================
5.1 (depth 8)         core_clk -151.9 ps,          core_clk -2.7 ps,
                      TNS -18,849.5 ps, 367 ends   TNS -9.7 ps, 10 ends
5.2 (depth 16)        no placement                 core_clk +42.8 ps
5.3 (depth 16)        test_clk -9,010.0 ps,        test_clk +4,903.2 ps
                      5,343 ends
====================  ===========================  ===========================

6 Results
=========

The placed figures of this run are listed below. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the 5% derate, 30 ps of setup uncertainty and ideal
clocks, on wire estimates from the placement.

============================  ==============================================
Figure                        Value
============================  ==============================================
cells placed (no taps)        24,766 (12,320 LVT, 12,446 RVT, no SLVT)
taps and end caps             1,032
flops                         5,373, of which 5,355 scan flops and 18
                              asynchronous-clear reset synchronizer stages
utilization                   52.9% starting, 60.3% placed
core_clk WNS, TNS             +42.8 ps, 0 ps
rx_lane_clk_0 to 3 WNS        +427.9, +423.4, +423.6, +432.4 ps, TNS 0 ps
crossing bounds (600 ps)      +273.1 ps
test_clk WNS (shift)          +4,903.2 ps
floorplan check               all rules met
early sign-off                PARTIAL: lock, placement, sdc, constrained and
                              exceptions pass
============================  ==============================================

The floorplan check was also run on a bad input, the placed database edited
in memory by `tests/cases/check_floorplan_bad.tcl`:

::

   CHECK_EDIT=tests/cases/check_floorplan_bad.tcl make port-check

It exits with 1 and reports the cell in the keep-out ring, that cell outside
its band, `cell_in[0]` off the west edge and no longer level with
`cell_out[0]`, the M7 supply wire and the plain flop (5 rules failed).

7 Not run or open
=================

- Hold was not judged, because the clocks are ideal until the clock tree is
  built. The fast corner was used only for the Liberty view.
- The scan chains are not stitched, so `scan_in` and `scan_out` are unused
  and the SI pins are open. Sign-off lists them as allowed until then.
- The LEF and Liberty views in `build/fcu_port/views` come from the placed
  database with ideal clocks and estimated wires. They are estimates for the
  top until the routed views replace them.
- The RTL default of `EB_DEPTH` is 8, so the testbench and sign-off's
  equivalence check read a different netlist from the one placed here until
  the default is set to 16.
- The cell stage's clock gate takes its enable straight from `cell_in[319]`.
  Once the tree is built the gate is clocked earlier than the flops, which
  takes that margin from the 320 ps left inside the partition.
