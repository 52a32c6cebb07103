.. ============================================================================
.. integration.rst  placing, feeding and timing fcu_top on the chip
.. ============================================================================

==============================
Cringle-FCU integration notes
==============================

1 Block
=======

Cringle-FCU is delivered as one hard block, `fcu_top`, which the fabric
element chip places twelve times. Each instance serves 16 fabric links on 32
lanes and contains eight instances of the hard partition `fcu_port`, ten
SRAMs (`fakeram7_256x32` eight times, `fakeram7_128x64` twice) and the top's
own logic. The block routes signals on M2 to M7 and carries its supply mesh
on M7, M8 and M9. Its ports, registers and transfer rules are given in the
Cringle-FCU interface document, and its structure, clocking and margins in
the Cringle-FCU specification.

The block is signed off in two modes, `func` and `shift`. Every figure
below names the run that measured it; the release run is run
`fcu_tree_mean`, run B (`make signoff` at commit 85dae05).

2 Hand-off views
================

`make handoff` writes the views of each level to `build/handoff/fcu_port`
and `build/handoff/fcu_top`. The views and what each is made from are
listed below. `LEVEL` stands for `fcu_port` or `fcu_top`.

=====================================  ===================================================
File                                   Made from
=====================================  ===================================================
`LEVEL.gds`                            the final DEF streamed with the kit's cell layouts;
                                       the top's has the partition's GDS merged in
`LEVEL.odb`                            the final database, the one that sign-off judged
`LEVEL.lef`                            `write_abstract_lef -bloat_occupied_layers` on the
                                       final database
`LEVEL_*.lib` (slow, typical, fast)    `write_timing_model` on the final database with
                                       extracted wires, one corner a session, from the
                                       func SDC read without driving cells; the check
                                       arcs then carry the derates, and the partition's
                                       fast view the early clock-to-output (section 9)
`LEVEL.v`, `LEVEL.pg.v`                sign-off's export of the final database, without
                                       and with supply pins, physical cells left out
`LEVEL_*.spef` (SS, TT, FF)            sign-off's extraction of the final database
`LEVEL_func.sdc`, `LEVEL_shift.sdc`    `constraints/`, as signed off
`gray_report.rst` (top only)           `make gray-report`, flat timing of both levels'
                                       final netlists and SS SPEF
=====================================  ===================================================

The corners are SS (0.63 V, 100 C), TT and FF. Sign-off extracts every
corner with the kit's one set of extraction rules, so the three SPEF files
carry the same parasitics. In the sign-off runs of `fcu_port_chain_end` and
`fcu_top_column_route` they were identical byte for byte.

`make handoff` refuses a level unless the sign-off run whose netlist and
SPEF it takes has read exactly the database and GDS handed off. At the top
the same holds for the partition's GDS, LEF and Liberty, and the Gray report
must name the netlists and SS SPEF handed off at both levels.

3 Outline and pins
==================

3.1 Outline
-----------

Both outlines are rectangles, given below.

=========  =====================  =====================  =====================
Level      Outline (um)           Core (um)              Die area
=========  =====================  =====================  =====================
fcu_top    381.132 x 244.080      378.972 x 241.920      93,025.3 um2
                                                         (`fcu_top_clock_mux`)
fcu_port   81.486 x 81.540        79.326 x 79.380        6,644.4 um2
                                                         (`fcu_port_input_hold`)
=========  =====================  =====================  =====================

Inside the top, the north row holds `u_port_0` to `u_port_3` from west to
east at R0 and the south row `u_port_4` to `u_port_7` from east to west at
R180, with the spine and the SRAM row between them (specification, section
6.1). The top's LEF obstructs M1 to M9 over the whole outline, so the chip
routes nothing across the block.

3.2 Pins
--------

Every signal pin of the top lies on a die edge as listed below. The lane and
transmit ports of each partition sit on the die edge beside that partition.

==================  ===================================================  ========
Edge                Ports                                                Layer
==================  ===================================================  ========
north               lanes 0 to 15 and links 0 to 7 (`u_port_0` to        M5
                    `u_port_3`)
south               lanes 16 to 31 and links 8 to 15 (`u_port_4` to      M5
                    `u_port_7`)
west (north row)    `cell_in[319:0]` beside `u_port_0`, each bit on      M4, M6
                    the track of the partition pin that it feeds
west (spine)        from south to north: scan ports and `test_clk`,      M4 or M6
                    `bm_depth_*`, `core_rst_n`, `core_clk`,
                    `cfg_clk_out`, `cfg_rst_n`, `cfg_irq`, the AXI
                    read channel, the AXI write channel
west (south row)    `cell_out[319:0]` beside `u_port_7`, each bit on     M4, M6
                    the track of the partition pin that drives it
east                none
==================  ===================================================  ========

Cell bus bit i is on M4 for even i and on M6 for odd i. Both levels use the
kit's routing tracks except on M6, whose horizontal tracks are moved so that
a partition turned by 180 degrees keeps every pin on a track. The tracks of
the pin layers are listed below, in nm from the block's origin.

=====  ==========  ==============  ========================================
Layer  Direction   Tracks          Pins
=====  ==========  ==============  ========================================
M4     horizontal  12 + 48k        cell bus (even bits), spine ports
M5     vertical    12 + 48k        lane and link ports
M6     horizontal  12 + 64k        cell bus (odd bits), spine ports
=====  ==========  ==============  ========================================

With the same tracks on the chip, an instance at R0 keeps every pin on a
track when its origin lies on a multiple of 48 nm in x and of 192 nm in y.
An instance mirrored about an axis needs its far edge on that axis at 24 nm
modulo the same period (48 nm in x, 192 nm in y).

The partition has its lane and transmit ports on its outer edge and its
update, event, broadcast, configuration, status, clock, reset and scan ports
on its spine edge, both on M5. Its cell bus enters on the west edge and
leaves on the east edge at mid height, on M4 and M6 as at the top.

4 Supply
========

4.1 Straps and pins
-------------------

The top's mesh is listed below. Its supply layer is M9, and the M9 straps
over their full length are the supply pins of `VDD` and `VSS`. The M7 and
M8 straps run to the die edge and carry pin shapes there as well.

=====  ==========  ==========  ==========  ====================================
Layer  Direction   Width (um)  Pitch (um)  Notes
=====  ==========  ==========  ==========  ====================================
M9     vertical    1.600       15.0        supply pins, full die height
M8     horizontal  1.600       7.5         to the die edge
M7     vertical    0.544       10.8        none over the cell bus column east
                                           of the partitions; 0.288 um at
                                           2.16 um inside each SRAM outline
M6     horizontal  0.288       5.4         core rows outside the macros
M5     vertical    0.120       5.4         core rows; 1.08 um pitch over each SRAM
M1/M2  horizontal  0.018       0.54        rails of the cell rows
=====  ==========  ==========  ==========  ====================================

A partition brings its supply out as M6 straps (0.288 um, 5.4 um pitch),
which the top's M7 straps reach through vias. An SRAM's supply pins are M4
rails, picked up by the M5 straps over it.

4.2 Power and static IR drop
----------------------------

The static drop limit of 2.5% is shared between the levels, 0.5% for the
partition's own grid and 2.0% for the top's, because the two drops add at a
partition's cells (specification, section 7.8). Each figure is the
sign-off command's static analysis at the power of its level's workload test
(mode func, TT corner, 0.70 V). The top's figure counts every partition as
the total power of its own run and every SRAM as its Liberty power plus
6 mW (`fakeram7_256x32`) or 8 mW (`fakeram7_128x64`). The partition's figure
is its own grid fed at its M6 straps.

The top is fed at the bump points that the specification assumes: points
on its M9 straps on a 30 um grid, and on a 15 um grid over the SRAM row,
128 points for each of `VDD` and `VSS`. They are listed in
`signoff/fcu_top.sources.toml`, which `scripts/power_sources.tcl` writes
from the top's grid and `make top-sources` checks against the final
database. Chip integration must place its bumps at these points or closer.
The runs up to `fcu_top_column_route` held every M9 strap at the supply
over its full length, which reads the drop low. Dynamic drop and current
density are not judged.

The power and drop figures are listed below. The top's figures rest on the
SRAM models (section 10) and are estimates.

============================  =======  ======================================
Figure                        Limit    Release run (`fcu_tree_mean`, run B)
============================  =======  ======================================
fcu_port power                         14.67 mW
fcu_top power (all of it)              225.88 mW, estimate
fcu_port static drop          0.5%     0.365%
fcu_top static drop           2.0%     1.657% (VSS; VDD 1.488%), estimate
summed drop                   2.5%     2.022%, estimate
============================  =======  ======================================

5 Clocks
========

The block has four kinds of clock, listed below. Every clock multiplexer is
in the top and is switched by `scan_mode`, which selects `test_clk` when
high.

===================  ==========  ==============================================
Clock                Period      Source and path
===================  ==========  ==============================================
`core_clk`           1.000 ns    port, from the chip PLL; `u_core_clk_mux` at
                                 the port drives every `core_clk` sink of the
                                 block: the top's tree, the `cfg_clk` divider
                                 and a root buffer for the eight partitions'
                                 `core_clk` pins
`cfg_clk`            2.000 ns    `u_cfg_clk_divider` on the `core_clk`
                                 multiplexer's output, then `u_cfg_clk_mux`;
                                 forwarded on `cfg_clk_out`
`rx_lane_clk_N`      1.204 ns    port, recovered by the SerDes (830.08 MHz
                                 plus or minus 200 ppm); its own multiplexer
                                 `g_lane_clk[N].u_lane_clk_mux` sits beside
                                 the partition pin that it drives
`test_clk`           10.0 ns     port, from a pad; mode `shift` only
===================  ==========  ==============================================

The lane clocks are asynchronous to `core_clk` and to each other, and every
crossing between them is inside a partition. `cfg_clk` is synchronous to
`core_clk`. The register master must run on `cfg_clk_out` as it leaves the
block, on its rising edge (interface, section 4.1).

The core clock budgets count from the mean arrival of `core_clk` at the
block's registers (section 8.2). The chip's tree must therefore deliver
`core_clk` to the registers on the far side of those ports at that same
arrival, which is the block's insertion delay. The clock tree figures are
listed below, from the flat clock report of the release run
(`fcu_tree_mean`, run B), at SS.

==============================  =========  ======================================
Figure                          Limit      Release run
==============================  =========  ======================================
`core_clk` insertion, latest    600 ps     623.6 ps: fails (open)
`core_clk` skew                 100 ps     106.9 ps: fails (open)
`core_clk` mean arrival                    536.3 ps
lane clock insertion            350 ps     251.1 ps, latest of the 32
lane clock skew                 80 ps      9.4 ps, largest of the 32
`cfg_clk` insertion             420 ps     328.0 ps
==============================  =========  ======================================

6 Resets
========

Each domain has its own active-low reset, listed below with its shortest
assertion (Cringle-FCU interface, section 1). A reset is asserted
asynchronously and released through a reset synchronizer in its domain, so
its clock must run while it is applied.

=====================  ==================  =======================================
Reset                  Clock               Shortest assertion
=====================  ==================  =======================================
`core_rst_n`           `core_clk`          4 `core_clk` cycles
`cfg_rst_n`            `cfg_clk`           4 `cfg_clk` cycles (8 `core_clk`
                                           cycles)
`rx_lane_rst_n_N`      `rx_lane_clk_N`     4 cycles of the lane clock, with
                       and `core_clk`      `core_clk` running
=====================  ==================  =======================================

No order is required between the resets. Each elastic buffer starts only
once both its lane reset and the core reset are released, and each port
accepts nothing until its own release has reached it. The result of each
reset and the cycles to the first transfer after a release are given in the
Cringle-FCU interface, section 5. `core_rst_n` and the lane resets also go
straight to the partitions, which synchronize them themselves. `cfg_rst_n`
also gates `s_axil_bvalid` and `s_axil_rvalid` with no register in between,
so both are low from the moment it is asserted. In mode `shift` every reset
synchronizer is held released.

7 Scan and mode shift
=====================

The block is full scan, with eight chains. Chain k runs from `scan_in[k]`
through the four chains of `u_port_k` and then through an eighth of the
top's own scan flops to `scan_out[k]`. The test ports are listed below.

=================  =====  ===========================================================
Port               Dir    Function
=================  =====  ===========================================================
`scan_mode`        in     static; 1 selects `test_clk` on every clock multiplexer and
                          holds every reset synchronizer released
`scan_en`          in     1 shifts, 0 captures
`scan_in[7:0]`     in     chain inputs
`scan_out[7:0]`    out    chain outputs
`test_clk`         in     shift clock, 10.0 ns
=================  =====  ===========================================================

Inside the top, `scan_mode` drives one port buffer and a tree of eight
buffers to its 79 loads: the 34 clock multiplexers' selects, the eight
partitions' `scan_mode` pins and the reset bypasses (run record
`fcu_top_scan_tree_eco`). The port's load is that one buffer.

Mode `shift` is `scan_mode` and `scan_en` both at 1, with every flop of both
levels on `test_clk`. Only shift is constrained and signed off. Capture
(`scan_mode` 1, `scan_en` 0) has no SDC of its own and has not been timed.
`scripts/scan_shift.sh` shifts through every chain of the final netlists.
The chain lengths are listed below.

============================  ======================================
Figure                        Release run (`fcu_tree_mean`, run B)
============================  ======================================
longest chain (registers)     5,925 at the top
scan shift through 8 chains   pass, 47,392 registers
============================  ======================================

8 Constraints
=============

8.1 Modes
---------

Each mode has one SDC per level. The top's two files are described below.
Both source `/opt/signoff/sdc.tcl` for `at_mean_arrival`, which returns
`-clock CLOCK -reference_pin PIN` for the register clock pin nearest the
clock's mean arrival in the layout being timed. Another timer needs that
helper or the equivalent reference pin.

================  ==============================================================
SDC               Contents
================  ==============================================================
`fcu_top_func`    `core_clk`, `cfg_clk` generated on the divider's output
                  buffer, `cfg_clk_out` generated at the port, 32 lane clocks;
                  `scan_mode` and `scan_en` held at 0; partition `tx_data`
                  bits 63:58 held at 0; port budgets of section 8.2; the raw
                  resets bounded at 600 ps without hold; scan paths into the
                  partitions bounded at 600 ps
`fcu_top_shift`   `test_clk` on its port only; `scan_mode` and `scan_en`
                  held at 1; every port but the resets at 2.0 ns in and out
                  from the mean arrival of `test_clk`; the raw resets bounded
                  at 600 ps without hold
================  ==============================================================

Both modes derate cells and wires by 5% early and late, and the SRAMs' cells
by 10%. The SDC assumes the following outside the block.

- Every input is driven by `BUFx2_ASAP7_75t_R` and every output loaded
  with 5 fF.
- The chip's registers on the far side of a `core_clk` port see `core_clk`
  at the block's mean register arrival.
- The register master's registers see `cfg_clk_out` as it leaves the pin.
- Lane data changes 540 ps after each rising edge of its lane clock at the
  block's pin.
- The raw resets are asynchronous to every clock.
- In mode `shift` the tester drives and samples every port on `test_clk`.

8.2 Port budgets
----------------

The port budgets of mode func are listed below, in ps outside the block.
The rows marked "limits" are the specification's limits as locked in
`signoff/fcu_top.limits.toml`, and the others are rows of
`signoff/fcu_top.toml`.

=========================================  =========  ==========  =====================  ======
Ports                                      Input      Output      Counted from           Source
                                           min / max  min / max
=========================================  =========  ==========  =====================  ======
`rx_lane_valid_*`, `rx_lane_data_*`        540 / 540              lane clock at the pin  limits
`tx_valid_*`, `tx_data_*`, `tx_ready_*`    0 / 500    0 / 500     `core_clk`, mean       limits
                                                                  register arrival
`cell_in*`, `cell_out*`                    0 / 450    0 / 450     `core_clk`, mean       limits
                                                                  register arrival
`bm_depth_*`                               0 / 550    0 / 550     `core_clk`, mean       limits
                                                                  register arrival
`s_axil_*`                                 0 / 1000   0 / 1000    `cfg_clk_out` at the   limits
                                                                  pin
`cfg_irq`                                             0 / 1000    `cfg_clk_out` at the   toml
                                                                  pin
`scan_in*`, `scan_out*`                    0 / 200    0 / 200     `core_clk` at the pin  toml
                                                                  (in), mean arrival
                                                                  (out)
=========================================  =========  ==========  =====================  ======

In mode shift every port but the resets has 0 / 2000 ps in and out, counted
from the mean arrival of `test_clk` (toml). Every port is driven by
`BUFx2_ASAP7_75t_R` and loaded with 5 fF (limits). The raw resets have no
budget. Each is bounded at 600 ps to its synchronizers, with no hold check.

8.3 Cell bus
------------

The 320-bit cell bus (bit 319 is the valid bit) enters on `cell_in`, passes
through two register stages in each partition from `u_port_0` to `u_port_7`,
and leaves on `cell_out` exactly 16 cycles later. It has no register outside
the partitions. Each top port has a port buffer in the west margin on the
track of the partition pin that it serves. The 450 ps budget in and out
leaves 230 ps of the cycle for the top's wire to the partition (specification,
section 7.10). On the chip side, 450 ps of the cycle is left for the
register and wire that drive `cell_in` and for those that take `cell_out`.

9 What the Liberty views leave out
==================================

The Liberty views of both levels are timing models of mode func at one
corner. They leave out the items below.

- Mode shift. They are written from the func SDC alone, with `scan_mode` and
  `scan_en` held at 0. `scan_mode`, `scan_en` and, at the top, `test_clk`
  have no arcs, and `scan_in` has setup arcs only. Shift-mode timing across
  a view's boundary comes from flat timing (`make flat-timing`).
- Hold and removal on the raw resets. Their 600 ps bound gives setup arcs
  only.
- The partition's `tx_data` bits 63:58, which are driven by tie cells and
  have no arc.
- At the top, the register port. Its budgets count from `cfg_clk_out`, a
  clock generated at an output port, which the timing model does not carry.
  `s_axil_*`, `cfg_irq` and `cfg_rst_n` have no arcs, and `cfg_clk_out` has
  no arc from `core_clk`.
- Driving cells. The views are written without them, so the arcs start at
  the pin. The partition's clock ports are given 40 ps of transition; the
  top delivers 44 to 64 ps of core_clk transition there at FF and 51 to 72
  ps at SS (run `fcu_top_views_probe`).
- Early clock-to-output in the top's views. `write_timing_model` gives
  every clock-to-output arc the late arrival, also in the fast view, so
  hold read through a view is 10 to 17 ps better than flat timing (run
  `fcu_top_views_probe`, on the partition). The partition's fast view has
  its arcs moved down by each output's late minus early arrival (6.1 to
  12.9 ps); the top's fast view does not, and chip integration should
  leave that margin on hold from the top's outputs.
- Input slew. The views give their input pins no slew limit, and their
  check arcs are scalars taken with a sharp edge at the pin. A level that
  reads them must hold the slew at each input to the kit's 320 ps itself
  and keep the edge short where a path's slack is thin: at 386 ps on
  `u_port_3/bc_valid_1` the view read setup 69.9 ps better than flat
  timing (run `fcu_access_reset`). The top holds it with stages
  `5_7_slew` and `5_7_size` (specification, section 7.9).
- Power. The views have no leakage or internal power groups.
- The outline. The `area` attribute is the cell area, and the LEF gives the
  outline.

The views do carry the derates inside each check arc. `write_timing_model`
writes each input's setup and hold arc without the 5% derate of the
constraints, and a level that reads a view derates no check arc, so every
check table of both levels' views is moved by the derate of its own path,
measured with and without it on the same path (partition, slow view: setup
+6.5 to +26.0 ps, hold +12.9 to +20.2 ps; top, slow view on run
`fcu_spread_signoff`'s database: setup +3.1 to +35.7 ps, hold +5.6 to
+36.4 ps; run `fcu_derated_views`).

The views do carry the extracted wires of the final database, written out
and read back, since the timer does not see an extraction otherwise, and
the trees built inside each level, as clock tree path arcs on `core_clk`
and, in the partition's views, on the lane clock pins. The top's views are written with
the partition's views of the same corner and the typical SRAM models.

10 Figures resting on the SRAM models
=====================================

The ASAP7 platform's SRAMs (`fakeram7_256x32`, `fakeram7_128x64`) come as an
abstract LEF and a typical Liberty only. The same typical model serves every
corner, derated by 10% early and late, and the project simulates its own
behavioural models of both macros. Every figure below rests on them and is
an estimate:

- setup and hold slack of the top at SS and FF, and flat timing, on every
  path into or out of an SRAM;
- the top's Liberty views;
- the top's power and the static drop of the top and the sum;
- the SRAM row's floorplan, the die outline and the pin access of each
  SRAM, which follow the abstract LEF;
- the top's GDS, DRC and LVS, since the ten SRAM cells in the GDS are empty
  and the chip must place the real macros' layouts in them.

11 Sign-off figures
===================

The sign-off figures of the latest build are listed below, from run
`fcu_slew_repeat`: `make signoff` at commit 10263eb. Release 1.0 (tag
`v1.0`) carries the figures of run `fcu_tree_mean`.

====================================  ========  ==========================================
Figure                                Limit     Run fcu_slew_repeat
====================================  ========  ==========================================
fcu_port setup, func SS               0 ps      +1.2 ps
fcu_port hold, both modes, FF         0 ps      +8.7 ps
fcu_top setup, func SS                0 ps      +3.5 ps
fcu_top hold, both modes, worst       0 ps      +6.8 ps at FF
flat timing, func SS setup            0 ps      +3.5 ps
flat timing, func SS hold             0 ps      +30.0 ps
flat timing, func FF hold             0 ps      +3.5 ps
flat timing, shift SS hold            0 ps      +6.0 ps
flat timing, shift FF hold            0 ps      +6.8 ps
flat pins over their slew limit, SS   0         0
flat core_clk latency and skew        600 ps,   622.3 ps and 101.7 ps: fails (open)
                                      100 ps
Gray buses                            600 ps,   64 pass
                                      200 ps
cell bus cycles through the top       16        16
sign-off verdict, fcu_port            PASS      PASS (28 checks)
sign-off verdict, fcu_top             PASS      PASS (30 checks)
====================================  ========  ==========================================

The per-bus Gray report (64 buses, worst bit, spread and verdict of each) is
handed off as `gray_report.rst` and committed with the release's run record.
