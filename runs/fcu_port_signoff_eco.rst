.. ============================================================================
.. fcu_port_signoff_eco.rst  fcu_port shift hold, scan_mode and ECO sign-off
.. ============================================================================

==========================================
fcu_port shift hold, scan_mode and ECO run
==========================================

1 Run
=====

The placed partition of run `fcu_port_place_eb16` was taken again from the
scan stage to GDS with the stages of commits 22055fb, 45993a1 and the ECO
stage of this record, 6 threads each, and the whole sign-off was run on the
result (`signoff run signoff/fcu_port.toml -j 6 --record`). The run
addressed the three findings of run `fcu_port_route_eb16`: hold in mode
shift (-40.0 ps), the slew of the `scan_mode` net (338.3 ps) and the missing
run record. The routed picture is `runs/fcu_port_route.png`.

2 Changes
=========

The changes are listed below in stage order.

==============  ================================================================
Stage           Change
==============  ================================================================
`3_3_scan`      `scan_mode` gets a BUFx4 at the centre of each lane's loads and
                of the core's, and a BUFx12 beside its pin
`4_2_shift`     a session of its own with the shift SDC, after the tree: hold
                on every path at a 10 ps margin, then once more with a further
                5% on clock paths and the port paths set aside
`5_1_grt`       `repair_design` keeps 10 ps of slew and capacitance margin
`5_2_route`     extraction in a session of its own (`5_2_route.spef`)
`5_3_eco`       hold in mode shift on the extracted wires at a 5 ps margin,
                new cells placed, their nets routed again
==============  ================================================================

The shift session cannot share a session with the func stages, because
OpenSTA cannot replace the func SDC's reference-pin port delays:

   Error: fcu_port_shift.sdc, 55 cell_in[319] already has an input delay with a reference pin, which OpenSTA can't replace or unset

The further clock derate widens only the gap between two trees, since the
common part of a clock path is removed from each check. Applied to every
path, it also counted in full on the port paths, which have no common part,
and placed 1,401 buffers, mostly at SE pins. The global route then
overflowed by 101. With the port paths set aside it placed 556.

3 Stage figures
===============

The hold repairs of the partition are given below, at both corners on the
estimates of each stage.

=============================  =========  =========  ========
Session                        Worst      Endpoints  Buffers
=============================  =========  =========  ========
`4_1_cts`, mode func           -135.0 ps  686        1,991
`4_2_shift`, every path        -28.2 ps   313        290
`4_2_shift`, further derate    -13.9 ps   543        556
`5_3_eco`, extracted wires     -3.0 ps    3          3
=============================  =========  =========  ========

The global route had no overflow, and the detailed route and the ECO's
route ended with no marker.

4 Sign-off
==========

The first whole run on the new route (before the ECO stage) left two
items open:

   fail hold/shift/FF: -0.002531 ns (at least 0), upd_ready_0 to g_link[0].u_update_queue/out_valid$_SDFFE_PP0P_/D; 2 of 16084 endpoints miss
   fail pending/*: nothing fails under the pending row fcu_port:electrical: remove the row

The ECO stage inserted 3 hold buffers and routed the 6 touched nets again.
The first version of the stage extracted the wires in the ECO session
itself, and the detailed router then laid new wires for every net over the old ones
(352,737 markers a third of the way through its first pass). With the
extraction in a session of its own the route ended with no marker, but the
router still assigned every net's tracks again, and the port path from
`upd_ready_0` lost 23 ps of setup. The whole run on the final database
gives:

   PASS  drc          3 of 3 items passed, 741 s
   PASS  electrical   13 of 13 items passed, 127 s
   OPEN  slack        32 of 33 items passed, 128 s
           fail setup/func/SS: -0.005025 ns (at least 0), upd_ready_0 to g_link[0].u_update_queue/store_q[0][0]$_DFFE_PP_/D; 50 of 10729 endpoints miss
   SIGNOFF FAIL fcu_port (not signed off): 26 passed; failed: record; open: slack

The record check failed only on its pending row, which has gone. Its
figures are in `runs/signoff.csv`. The main figures, from
`build/signoff/fcu_port/report.json`, are listed below against the first
run.

===========================  ==================  ==================
Figure                       fcu_port_route_eb16  this run
===========================  ==================  ==================
setup, func, SS              +26.9 ps            -5.0 ps
hold, func, SS and FF        +23.4, +7.8 ps      +33.3, +11.2 ps
hold, shift, SS and FF       -40.0, -22.4 ps     +22.9, +5.9 ps
slew pins over the limit     19                  0
placed cells                 29,018              29,844
utilization                  67.3%               68.2%
static IR drop               0.353%              0.357%
clock skew, port skew        72, 40 ps           73, 39 ps
core_clk mean arrival, SS    210.9 ps            214.8 ps
power                        14.47 mW            14.71 mW
===========================  ==================  ==================

5 Own checks
============

On the final netlist, `make port-scan-shift` passes with all 5,357 scan
registers on the four chains. The four-state reset simulation fails:

   unknown    scan_out         at 23.000 ns
   RESULT FAIL unknown after reset scan_out

Each chain ends on a core register without reset, whose state reaches
`scan_out` in mode func. The RTL and the synthesized netlist tie the port
low, so they pass.

6 Open
======

- Setup at SS misses by 5.0 ps on 50 endpoints from `upd_ready_0`. The
  ECO's detailed route assigns every net's tracks again, so a hold ECO
  costs setup elsewhere. Either the route must keep the untouched wires, or
  the shift session must reach the last 12 ps on the port paths before
  routing.
- The reset simulation of the final netlist fails on `scan_out`.
- The DRC deck ran on 36 of the 81 windows that sign-off draws.
