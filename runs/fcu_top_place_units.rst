.. ============================================================================
.. fcu_top_place_units.rst  fcu_top first synthesis and placement
.. ============================================================================

===================================
fcu_top synthesis and placement run
===================================

1 Run
=====

The top `fcu_top` was synthesized by ORFS (Yosys, slang front end, flat,
LVT and RVT, slow corner) with the eight partitions as `fcu_port` cells and
the ten SRAMs as fakeram cells. It was then taken through the team's own
stages to a legal placement: floorplan, macro placement, pins, taps, supply
grid, scan flop swap, global placement with the scan chains, and detailed
placement with repair. Every stage ran with 4 threads.

The partition views are those written from the placed partition, copied to
`build/fcu_top/port_snapshot` so that the run does not rebuild the partition.
The RTL is the committed top with one change in the cfg_clk divider (section
5). The run is repeated by

   make top-timing top-image PORT_VIEWS=build/fcu_top/port_snapshot

From an empty build folder, synthesis took 1 min 39 s, and the whole run to
the timing report and the picture 12 min 8 s.

The picture is `runs/fcu_top_place_units.png`. Crossbar stage 1 is green, the
banks with their arbiters yellow, sweep, merge, broadcast and link events
cyan, the local state magenta and the register port red. Port buffers and
repair buffers are grey.

2 Floorplan
===========

The die follows from the partition outline of 81.486 by 81.540 um:

   width  = 4.320 + 3 x (81.486 + 10.800) + 81.486 + 11.880 = 374.544 um
   height = 2 x 5.400 + 2 x 81.540 + 70.200 = 244.080 um

The distances are listed below. Each is a whole number of sites across or
rows up.

================  ========  ====================================================
Distance          Value     Holds
================  ========  ====================================================
west margin       4.320 um  the cell bus port buffers beside u_port_0 and u_port_7
channel           10.800    the cell bus hop between neighbouring partitions
east column       11.880    the cell bus turn from u_port_3 to u_port_4
edge margin       5.400     the lane and transmit port buffers
spine             70.200    the top's logic and the SRAM row
core inset        1.080     the outermost supply rails
================  ========  ====================================================

The ten SRAMs stand in one row at mid height of the spine, 185.0 um wide and
centred on the die. From west to east they are local state and merge state,
then banks 0 and 1, 2 and 3, 4 and 5, 6 and 7. The two macros of a pair face
each other across a 12.096 um channel that holds both arbiters and the hold
buffers of their pins, and the pairs stand back to back 6.048 um apart. The
local and merge state are at the west end, nearest the depth report and
register ports.

Each partition's lane and transmit ports are placed on the die edge beside
its outer edge. Over the 2,816 ports of the lane, transmit and cell bus
interfaces, a port lies on average 0.49 um and at most 10.3 um from the
partition pin that it feeds.

The supply grid is listed below.

======  =========  ========  ===============================================
Layer   Width      Pitch     Use
======  =========  ========  ===============================================
M1, M2  0.018 um   0.54 um   rails of the spine's rows
M5      0.120      5.4       spine straps; 1.08 over the SRAMs to their M4 pins
M6      0.288      5.4       spine straps
M7      0.544      10.8      straps over the whole die, vias onto the partitions'
                             M6 strap pins
M8      1.600      15.0      mesh
M9      1.600      15.0      mesh, the top's supply pins
======  =========  ========  ===============================================

3 Results
=========

The results at the slow corner, with ideal clocks and placement parasitics,
are below.

============================  ===================
Figure                        Value
============================  ===================
cells, synthesis              26,744 and 18 macros
scan flops                    4,536 in 8 chains
cells, placed                 29,659
utilization                   67.9% (cells, taps and macros over the core)
cell density                  13.3% of the core outside macros
SLVT share                    0%
core_clk WNS, TNS             +10.1 ps, 0
cfg_clk WNS, TNS              +615.7 ps, 0
cfg_clk_out WNS, TNS          +567.9 ps, 0
rx_lane_clk_0 to 31 WNS, TNS  +414.9 ps, 0
============================  ===================

The worst core_clk path runs from the register file's address register
through its response multiplexer, whose status inputs come from all eight
partitions.

Sign-off's early checks (`make top-early`) pass on this netlist with a
stand-in typical view of the partition. With no typical view they cannot run.

4 Findings
==========

4.1 Partition clock-tree arcs
-----------------------------

The first placement with the partition views failed by 1.9 ns:

   970.0 ^ u_port_5/core_clk (fcu_port)
   -2108.9 -1138.9   macro clock tree delay

The views come from the partition before its clock tree, and carry the
unbuffered clock net as a `max_clock_tree_path` arc. OpenSTA adds it at every
partition pin even with ideal clocks. The stages up to placement now read a
copy of the views without those arcs (`flow/fcu_top/ideal_views.tcl`), and
sign-off reads the views as written.

======================  ==============  ==============
Clock                   WNS before      WNS after
======================  ==============  ==============
core_clk                -1911.7 ps      +10.1 ps
rx_lane_clk_0 to 31     -120.4 ps       +414.9 ps
======================  ==============  ==============

4.2 Routability-driven placement
--------------------------------

With routability mode on, the global placer diverged and reverted:

   [WARNING GPL-0999] Revert to iter: 1673 overflow: 0.193 HPWL: 411527636

The spine's cells fill 13% of the free core, so the mode was turned off. On
a stand-in partition view the placement then converged, global placement
took 276 s instead of 401 s, and the placed slack was unchanged.

4.3 Rotated partitions off the M6 tracks
----------------------------------------

The partition brings its cell bus out on M4 and M6. At R0 both layers land on
the top's tracks. At R180 they cannot both do so, because a mirrored pin
centre is on track only if the partition's height plus its placed origin
meets both pitches (48 and 64 nm) at once, and the required remainders
differ in parity. The south row is placed with its M5 and M4 pins on track,
which leaves the 320 M6 cell bus pins of each of u_port_4 to u_port_7 8 nm
off track. The router has not yet been run on them.

4.4 Constant transmit bits
--------------------------

Bits 63:58 of every transmitted message are zero, since the types are 0x01
and 0x02. The partition drives them from tie cells, so its views give the
pins no arc, and the 96 top ports were unconstrained endpoints. The
constraints now state the constant by case analysis on those partition pins.

5 Open
======

- The divided clock `cfg_clk` is created on a kit buffer
  `u_cfg_clk_divider.u_clock_buffer` after the divider flop, as the tree
  builder requires. The committed `rtl/lib/clock_divider.sv` has no such
  buffer. This run used a copy with the buffer added
  (`build/fcu_top/rtl_patch/clock_divider.sv`).
- The partition has no typical view, which sign-off needs for every macro.
- The partition's scan chains are not stitched, so its scan_out pins have no
  arc and the top flop that follows each one is not timed on its SI pin.
- Not run: clock tree, hold, routing and its congestion in the spine, IR
  drop, and timing in mode shift.
