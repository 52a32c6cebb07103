.. ============================================================================
.. fcu_port_route_eb16.rst  fcu_port scan, clock trees, routing and sign-off
.. ============================================================================

====================================
fcu_port back end and first sign-off
====================================

1 Run
=====

The placed partition of run `fcu_port_place_eb16` (resynthesized on the
current RTL, 24,759 cells) was taken through the back-end stages below, each
with 6 threads and a database of its own in `build/fcu_port`.

===========  ===============  ================================================
Target       Database         Stage
===========  ===============  ================================================
port-scan    3_3_scan.odb     chains stitched by location, lockup latches,
                              port buffers
port-cts     4_1_cts.odb      clock trees, SDC read again on the trees, setup
                              and hold repair at SS and FF
port-grt     5_1_grt.odb      global route, repair on routed parasitics
port-route   5_2_route.odb    detailed route, M2 to M6 (M1 for pin access)
port-final   6_final.odb      fill, DEF and netlist, from 5_2_route.odb
port-gds     6_final.gds      stream with the platform's layer map
port-views   views/\*.lib     LEF and Liberty for slow, typical and fast
port-eco     5_3_eco.odb      hold in mode shift, scan_mode buffers (does not
                              complete yet, section 5.2)
===========  ===============  ================================================

The whole sign-off (`make port-signoff`) was run once on `6_final.odb` and
`6_final.gds`. Its findings led to the ECO stage (section 5). The congestion
map of the global route is `runs/fcu_port_grt_congestion.png`.

2 Scan chains
=============

The four chains are stitched by location after detailed placement. Chain k
holds the 587 registers of lane k, then a lockup latch (DLLx1, open while the
lane clock is low), then a strip of the core registers, cut west to east in
bands of 2.16 um. Each synchronizer stage other than the last is kept
directly ahead of the stage that it feeds, so its output reaches nothing else
and no chain ends on it. The chains are listed below.

=======  =========  ==============  ==============  =======================
Chain    Registers  Lane registers  Core registers  Scan shift (Icarus)
=======  =========  ==============  ==============  =======================
0        1,340      587             753             length 1,340
1        1,340      587             753             length 1,340
2        1,340      587             753             length 1,340
3        1,337      587             750             length 1,337, inverted
=======  =========  ==============  ==============  =======================

`scripts/scan_shift.sh` shifts 3,000 pseudo-random bits through every chain
of a netlist in mode shift and fails unless each chain shows its own pattern
after a fixed number of cycles, with all 5,357 scan registers counted. On the
netlist with chain 2 cut by `tests/cases/scan_break.py` it reports
`chain 2 broken` and exits with 1 (`make port-scan-shift-bad`).

3 Clock trees
=============

The trees are built with BUFx4 to BUFx12 (LVT), a BUFx12 root and clock wires
estimated at M5's resistance. The insertion and skew at the slow corner after
the tree stage are listed below (estimated wires, rising edge).

===============  ===============  =========  ======  ===========================
Clock            Insertion        Skew       Target  Note
===============  ===============  =========  ======  ===========================
core_clk         200.4-248.7 ps   48.3 ps    100 ps  about 250 ps from the pin
rx_lane_clk_0    127.0-153.1 ps   26.0 ps    80 ps   280 ps at most
rx_lane_clk_1    116.3-140.3 ps   24.0 ps    80 ps
rx_lane_clk_2    129.4-155.4 ps   26.0 ps    80 ps
rx_lane_clk_3    118.8-143.3 ps   24.5 ps    80 ps
===============  ===============  =========  ======  ===========================

The insertion counts from the partition pin and includes the clock
multiplexer.

4 Problems and fixes
====================

4.1 Cell stage branches late
----------------------------

The tree builder takes the two payload clock gates of the cell stages for
macros and balanced them against the plain registers at their clock pins, so
the 638 gated payload registers came out one gate and three levels later:

::

   Clock core_clk
     113.8         network latency g_link[1].u_crc_check/chk_update[22]$_DFF_P_/CLK
             246.2 network latency u_cell_stage_2/payload_q[15]$_DFF_P_/CLK

With `-balance_levels` every core register lies between 200 and 249 ps, which
is the planned insertion of about 250 ps.

4.2 Hold buffers outside the core
---------------------------------

A trial of the tree stage on the earlier placement found 1,493 hold endpoints and placed 3,182 buffers, and
legalization then failed on 701 of them (DPL-0036). Buffers on port nets are
created at the pin, outside the core and so outside every band. New cells are
now pulled into the core before they are given to a band (`legalize.tcl`).
With the balanced tree the stage found 686 endpoints and placed 2,006
buffers (+3.6% area), of which 934 were pulled in. The worst endpoint before
repair was a lane input register, since lane data counts from the lane clock
at the pin and the register sits about 150 ps down the lane tree at SS:

::

   0 | ... | -135.960 | -23313.879 | g_lane[0].u_lane_rx/word_data[29]$_DFF_P_/D

4.3 Scan outputs driven twice
-----------------------------

The first scan shift reported every chain broken. Synthesis had tied each
scan output low through a tie cell and a buffer, and the stitch removed only
the tie cell. The old net kept the port's name, so the netlist drove
`scan_out[k]` from that buffer and from the new port buffer. The stitch now
removes the whole constant driver and checks that nothing of it is left.

4.4 Scan ports untimed in mode func
-----------------------------------

After stitching, the first scan register of each chain had an unconstrained
scan input in mode func, and the scan outputs had no output delay. The func
SDC now bounds the scan ports at 600 ps like the raw resets, without hold.
The change came after the scan and tree stages had run. It adds no bound
that those stages could have repaired, so they were not run again.

5 Sign-off and ECO
==================

5.1 Whole sign-off on the routed database
-----------------------------------------

`signoff run signoff/fcu_port.toml -j 6` on `6_final.odb` and `6_final.gds`
(before the ECO stage) ended in SIGNOFF FAIL after 12 minutes. Twenty checks
failed only on rows of `signoff/pending` under which nothing fails any more
(gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained,
exceptions). Those rows are to be removed. Three checks stayed open with real
findings:

::

   fail hold/shift/SS: -0.04001 ns (at least 0), g_lane[1].u_buffer/wr_running_q$_DFF_P_/QN
        to g_lane[1].u_buffer/u_wr_running_sync/meta_q$_DFF_P_/D; 31 of 16084 endpoints miss
   fail hold/shift/FF: -0.022372 ns (at least 0), ... 40 of 16084 endpoints miss
   fail slew/func/SS: 19 pins over; worst g_lane[1].u_lane_clock_mux/_2_/A 0.3383 ns (at most 0.32)
   error run: runs/signoff.csv has no row for fcu_port

In mode shift every register runs on test_clk, so a crossing from a lane
register into the core's synchronizer becomes a same-clock path with the
difference of the two trees as skew (331 ps at the core register against
227 ps at the lane register). Mode func has no hold check there, so the flow
never repaired it. The slew is on the scan_mode net, which runs unbuffered
from the spine pin to every clock multiplexer and reset synchronizer, because
case analysis holds it in both modes and repair skips a constant net.

The ECO stage (`eco.tcl`) reads the routed database with the shift SDC,
repairs hold with the flow's margin of 10 ps (393 buffers), gives scan_mode a
buffer for each lane, one for the core and one beside the pin, moves only the
new cells and routes the touched nets again.

5.2 ECO stage
-------------

The first ECO attempt stopped in the resizer, which cannot build its trees
from the global routes of a detailed-routed database:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'g_link\[1\].u_deskew/u_store1/_1320_/Y' ... found route to 1 pins, expected 10

The repairs now run on placement estimates, and scan_mode gets its buffers by
`insert_buffer` instead of `repair_design`. The second attempt placed 393 hold
buffers and the 6 scan_mode buffers (399 cells, 791 nets routed again), and
detailed routing went from 2,060 markers to 318 in two iterations. It then
stopped on a pin of a net that the ECO had not touched:

::

   [ERROR DRT-1231] Pin g_lane\[0\].u_buffer/memory\[10\]\[10\]$_DFFE_PP_/SE does not have access point

The known way out is to destroy the wires of such nets too and route again.
That was not tried in this run, so `6_final.odb` is still built from
`5_2_route.odb` and the ECO stage stays outside the chain to it. The fix
belongs upstream as well: a hold repair with the shift SDC after the tree, and
scan_mode freed before repair in the scan stage, so that the routed database
needs no ECO.

6 Results
=========

The figures of each stage are listed below. Timing up to global route is at
the slow corner on wire estimates. The last column is sign-off's, on
extracted wires at every corner.

==========================  ============  ============  ============  ============
Figure                      3_3_scan      4_1_cts       5_1_grt       6_final
==========================  ============  ============  ============  ============
cells (no taps or fill)     25,858        28,996        29,018        29,018
utilization                 61.6%         66.7%         66.8%         66.8%
core_clk setup WNS          n/a           +11.3 ps      +14.7 ps      +26.9 ps SS
setup TNS                   n/a           0             0             0
hold WNS, func              n/a           +10.0 ps      +10.0 ps      +23.4 SS,
                                                                      +7.8 FF
hold WNS, shift             n/a           not judged    not judged    -40.0 SS,
                                                                      -22.4 FF
hold buffers                0             2,006         15            n/a
overflow                    n/a           n/a           0             n/a
routing markers             n/a           n/a           n/a           0
wire length                 n/a           n/a           215,404 um    167,963 um
==========================  ============  ============  ============  ============

The final clock figures from sign-off are listed below (mean register arrival
from the pin, SS, FF).

===============  ===========  ===========
Clock            SS           FF
===============  ===========  ===========
core_clk         210.9 ps     121.4 ps
rx_lane_clk_0    136.3 ps     77.9 ps
rx_lane_clk_1    129.0 ps     74.5 ps
rx_lane_clk_2    133.7 ps     76.7 ps
rx_lane_clk_3    127.0 ps     73.7 ps
test_clk         283.9 ps     154.1 ps
===============  ===========  ===========

Sign-off counts the taps into its utilization (67.3%). It gives a clock skew
of 72 ps (its worst clock), a port skew of 40 ps, a clock slew of 16.9 ps, a
static drop of 0.353% (2.47 mV, limit 0.5%), 14.47 mW, no DRC marker outside
the 15 rules that stock blocks break (13,630 markers there, not judged) and no
SLVT cell. The scan shift passes on
`6_final.v` with all 5,357 scan registers on the four chains.

7 Not run or open
=================

- Hold in mode shift misses by up to 40.0 ps at 31 endpoints (SS) and 40 at
  FF, all between a lane tree and the core tree. The ECO stage that repairs
  it does not route through yet (section 5.2).
- The scan_mode net breaks the slew limit at 19 pins (338.3 ps against
  320 ps at SS), in the same ECO.
- Sign-off's record check needs `runs/signoff.csv` from a run with
  `--record`, which was not made. Twenty further checks failed only on rows
  of `signoff/pending` that no longer fail.
- The spread of the Gray pointer buses (200 ps at most) was not measured.
  Each bit meets its 600 ps bound, since every max-delay path passes.
- The views were written from the routed database with extracted wires. The
  slow view gives core_clk a clock tree path of 147.1 to 178.8 ps, below
  sign-off's arrival, since the views' SDC has no driving cells.
- The func SDC bounds on the scan ports came after the scan and tree stages,
  which were not run again (section 4.4). `6_final` was streamed again after
  sign-off from the same routed database.
