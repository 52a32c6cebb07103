.. ============================================================================
.. fcu_top_cts_grt.rst  fcu_top clock trees, repair and global route
.. ============================================================================

========================================
fcu_top clock tree and global route run
========================================

1 Run
=====

The placed top of run `fcu_top_place_units` (`build/fcu_top/3_2_detail.odb`)
was taken through the clock trees, setup and hold repair and global routing
with the team's own stages, each with 6 threads:

=============  ===========================  ======================================
Stage          Database                     Script
=============  ===========================  ======================================
clock trees    `4_1_cts.odb`                `flow/fcu_top/cts.tcl`
repair         `4_2_repair.odb`             `flow/fcu_top/repair.tcl`
global route   `5_1_grt.odb`                `flow/fcu_top/grt.tcl`
=============  ===========================  ======================================

The partition views are those of the placed partition in
`build/fcu_top/port_snapshot`, as in the placement run. The run is repeated by

   make -o build/fcu_top/3_2_detail.odb top-grt PORT_VIEWS=build/fcu_top/port_snapshot

The option `-o` keeps make from synthesizing again. The committed
`rtl/lib/clock_divider.sv` is newer than the netlist, but it differs from the
synthesized copy only by a comment.

The clock trees took about 3.5 min, the repair 4.5 min and the global route
14 min (11 min 22 s in the router).

2 Partition views with their own tree
=====================================

The partition views come from before the partition's clock tree. Their arcs
are timed from ideal registers, and their clock-tree arcs carry the unbuffered
clock net. With propagated clocks the timer uses the arcs as written and adds
no tree latency inside the partition, so the top would be balanced against
partition registers 225 ps earlier than they will be.

The tree stages therefore read a copy of the views
(`flow/fcu_top/tree_views.tcl`) in which every arc related to a clock pin is
moved by the mean of the partition's own tree latency at that corner:
clock-to-output and hold later, setup earlier. The clock-tree arcs are set to
the least and most latency. The figures below are those of the partition's
own tree stage, set in `flow/fcu_top/rules.mk`.

=================  ==============  ==============
Partition pin      Slow (ps)       Fast (ps)
=================  ==============  ==============
`core_clk`         200 to 250      114 to 143
`rx_lane_clk_*`    115 to 155      67 to 93
=================  ==============  ==============

A first run moved the fast views by the slow latency too. Before repair it
showed 750 core_clk hold misses at the fast corner (worst -140.9 ps), against
607 (worst -44.4 ps) with the fast figures. Once the partition writes views
after its own tree, `PORT_PRE_TREE=0` reads them unchanged.

3 Clock trees
=============

The tree builder ran with BUFx4, BUFx8 and BUFx12 in LVT, no non-default rule
and clock wires estimated on M5. The ten SRAM clock pins were taken off the
tree before it was built, and each was then connected to the leaf net of the
register nearest to it, so that the SRAMs are clocked with the logic around
them. After the tree, the partitions' registers (pin plus 225 ps) were 34 ps
ahead of the top's own registers, and one BUFx4 ahead of each partition's
`core_clk` pin (`clkbalance_u_port_N_1`) brought them within 6 ps:

   round 1: top registers 511.5 ps, partition registers 477.8 ps
   round 2: top registers 516.1 ps, partition registers 509.9 ps

The latencies after repair are below, at the slow corner from the clock's
source port. The partition registers are the pin arrival plus 225 ps.

=====================  ===================  =====  ======  ======  ======  ======
Clock                  Sinks                Count  Min     Max     Mean    Skew
=====================  ===================  =====  ======  ======  ======  ======
core_clk               top registers        4,443  495.4   540.6   509.0   45.2
core_clk               partition pins       8      273.2   293.2   283.7   20.0
core_clk               partition registers  8      498.2   518.2   508.7   20.0
cfg_clk                top registers        97     845.4   847.5   846.3   2.1
cfg_clk_out            port                 1      846.2   846.2   846.2   0.0
rx_lane_clk_0 to 31    partition pins       32     5.8     7.9
=====================  ===================  =====  ======  ======  ======  ======

The targets are met for core_clk and the lane clocks and missed for cfg_clk,
as listed below. The flat core_clk figures take the partition's own spread
(200 to 250 ps at the slow corner) on top of its pin arrival.

=====================================  ==========  ==================
Target                                 Limit       Result
=====================================  ==========  ==================
core_clk insertion, flat               600 ps      543 ps
core_clk skew, flat                    100 ps      about 70 ps
core_clk to the partition pins         about 300   273 to 293 ps
lane clock, port to partition pin      30 ps       5.8 to 7.9 ps
lane clock insertion, flat, derated    350 ps      171 ps
cfg_clk insertion                      420 ps      847 ps (missed)
=====================================  ==========  ==================

4 Repair
========

The constraints were read again with `::clock_tree_built` set, so the port
budgets count from the registers' mean arrival. Setup was repaired with a
10 ps margin and hold with a 10 ps margin at both corners. The table below
gives the worst slack before and after the repair in ps, with the estimate
from placement.

=======  ======  ===========  =========  ============
Check    Corner  Clock        Before     After
=======  ======  ===========  =========  ============
setup    slow    core_clk     -26.7      +9.8
setup    slow    cfg_clk      +341.6     +343.0
setup    slow    cfg_clk_out  +120.4     +122.6
setup    slow    lane clocks  +555.3     +555.3
setup    fast    core_clk     +191.8     +199.3
hold     slow    core_clk     -41.5      +22.9
hold     fast    core_clk     -44.4      +8.4
hold     fast    lane clocks  +454.3     +454.3
hold     fast    cfg_clk      -488.4     not repaired
hold     fast    cfg_clk_out  -388.2     not repaired
=======  ======  ===========  =========  ============

The repair inserted 7 setup buffers, resized 33 cells and inserted 2,419
hold buffers (996 endpoints). The top then has 33,059 cells, 962 of them
clock buffers, for a utilization of 68.2% and a cell density of 14.3% outside
the macros.

5 Global route
==============

The global route used M2 to M7 for signals and M4 to M7 for clocks, with the
platform's layer adjustment of 0.25, and stopped after 15 extra iterations
with overflow left. The final congestion report is below.

======  =========  =========  =========  ======  ========
Layer   Direction  Resource   Demand     Usage   Overflow
======  =========  =========  =========  ======  ========
M2      H          944,120    277,083    29.4%   2,116
M3      V          1,193,684  347,692    29.1%   7,764
M4      H          917,090    238,445    26.0%   1,211
M5      V          900,920    200,359    22.2%   4,811
M6      H          625,723    128,359    20.5%   1,462
M7      V          620,776    63,264     10.2%   24,877
Total              5,202,313  1,255,202  24.1%   42,241
======  =========  =========  =========  ======  ========

The spine carries its wiring. The congestion report file
(`build/fcu_top/reports/5_1_grt_congestion.rpt`) lists 5,707 overflowing
tiles, and their overflow, summed over the layers and sorted by region, is
given below. Nearly all of it lies in tiles over the partitions that have no
capacity at all, since the partition view blocks M1 to M6, and in the 4.32 um
west margin, where the cell bus enters.

=================  ==========  ========  ==========================
Region             Horizontal  Vertical  On tiles with no capacity
=================  ==========  ========  ==========================
over partitions    3,543       7,154     10,697
west margin        305         2,505     601
spine              73          2         1
=================  ==========  ========  ==========================

The overflow over the partitions all lies within 40 um of the west edge of
`u_port_0`, between 180 and 240 um up, where its cell bus inputs are. Every
net listed there is a `cell_in` bit or an unnamed net, and the west margin
holds the same kinds of net (4,861 and 12,083 listings). The cell bus
inputs and their port buffers therefore do not fit the west margin beside
`u_port_0`.

The congestion map is `runs/fcu_top_grt_congestion.png`. The partitions show
as full. In the spine the columns between the SRAMs run at 80 to 100%, and
the east column, where the cell bus turns, is also full.

Timing on this route is not yet meaningful. The spread of the top's
register clock pins grew from 45 to 395 ps against the placement estimate,
and setup and hold fail widely:

   core_clk         setup  slow      -3153.8 -3709506.4     2866
   core_clk         hold   fast       -297.0  -143900.7     1591
   core_clk             top registers                4443    623.4   1018.3    752.9    394.8

The worst path runs through a repair buffer from placement that drives
134 fF:

   13  133.9   55.9   57.9  833.3 v place5143/Y (BUFx6f_ASAP7_75t_R)
    3    2.5  118.1 1604.5 2437.8 v _39298_/Y (OR5x1_ASAP7_75t_L)

Detailed routing was not started. Its entry gate refuses this route:

   FAIL: global route overflows by 42241
   FAIL: setup at global route: core_clk         setup  slow      -3153.8

6 Findings
==========

6.1 cfg_clk latency
-------------------

The tree builder put the divider flop on a leaf of the top's tree, with the
other registers at about 510 ps. The divider, the shift-mode clock
multiplexer and the divided clock's own tree add about 340 ps to that, so cfg_clk arrives at 847 ps against 420. The
top's core_clk tree is also slow to start. The shift-mode clock gate of the
top (`_35460_`, AO21x1) was placed at the middle of the die, so core_clk
reaches it through two wire buffers and two tree buffers at 257 ps.

Moving the divider's clock pin to the gate's output net was tried. Its
stub then ran 120 um back to the divider, the root net slowed the whole top
tree by 180 ps, and cfg_clk still arrived at 808 ps. That change was left
out. A fix needs the gate and the divider placed together near the
`core_clk` port before the tree is built, with the divider on an early tap.

6.2 Register port hold with two corners
---------------------------------------

With both corners loaded, the divided clock's latency mixes the corners. A
slow-corner report of a path into cfg_clk shows the capture clock up to the
divider with fast-corner delays (27.7 ps through `clkbuf_0_core_clk`, where
the launch side has 49.4 ps). The repair that included the register port inserted 4,780 hold buffers and still left
-388.2 ps at `cfg_irq`. Hold to and from cfg_clk and cfg_clk_out is
therefore excluded from the flow's repair only, and must be judged one
corner at a time.

6.3 Legalizing the hold buffers
-------------------------------

About a hundred of the hold buffers found no site within the legalizer's
default reach (DPL-0036 on 101 instances). With a reach of 2,000 sites and
400 rows, every cell was placed, the farthest 33.4 um from its spot.

7 Open
======

- cfg_clk insertion is 847 ps against 420 ps (section 6.1).
- Hold on the register port (cfg_clk, cfg_clk_out) is not repaired and was
  not judged with one corner loaded.
- `scan_en` reaches 4,545 pins unbuffered, since it is held by case analysis
  in mode func. Mode shift was not timed.
- The partition views are moved by the latency that the partition's tree
  stage reports, not written after its tree.
- The global route overflows by 42,241 (section 5), nearly all of it where
  the cell bus enters beside `u_port_0`. The west margin or the port buffers
  of `cell_in` must change before timing at this stage can be judged.
- Not run: detailed routing, antenna repair, extraction, IR drop, timing in
  mode shift and sign-off.
