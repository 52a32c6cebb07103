.. ============================================================================
.. fcu_port_chain_end.rst  fcu_port chains ending on a reset flag, sign-off
.. ============================================================================

==================================================
fcu_port chains ending on a reset flag, sign-off
==================================================

1 Run
=====

The partition was taken again from its scan stage to GDS and views with the
stages of commit 8fd9967 and the ECO rule of section 4, each stage with 6
threads, and judged by the whole command:

   make port-gds && make port-views PORT_VIEW_DB=6_final.odb
   signoff run signoff/fcu_port.toml -j 6 --record --out build/signoff/fcu_port

Placement (3_2_place.odb) is that of run `fcu_port_route_eb16`. The figures
below are the command's, on its own extraction, and the project's scripts'
on the final netlist. `runs/signoff.csv` holds this run's figures.

2 Changes
=========

=========================  ===================================================
Stage                      Change and reason
=========================  ===================================================
scan (`stitch.tcl`)        Each chain ends on the nearest valid flag that
                           synthesis gave an active-low synchronous reset
                           (`*valid*$_SDFF_PN*`, `*valid*$_SDFFE_PN*`), and the
                           chain check fails on any other last register. The
                           four-state reset simulation of run
                           `fcu_port_signoff_eco` met an unknown `scan_out`,
                           because each chain ended on a data register.
global route (`grt.tcl`)   Setup repair keeps 20 ps instead of 10 ps, since the
                           ECO's route had moved a port path by 23 ps.
ECO (`eco.tcl`)            The database is edited only when hold misses on the
                           extracted wires (section 4).
=========================  ===================================================

The four chains now end on:

   chain 0  g_link[0].u_event_queue/tail_valid_q   moved 180 places
   chain 1  g_link[0].u_msg_builder/hold_valid_q   moved 40 places
   chain 2  g_link[1].u_msg_builder/hold_valid_q   moved 5 places
   chain 3  u_cell_stage_2/valid_q                 moved 199 places

3 A first try: a gate on scan_out
=================================

The first try held each `scan_out` low with an AND2 on `scan_mode`. The
reset simulation passed, but sign-off then failed on three new counts:
`scan_out` is constant in mode func, so `buffer_ports` left its port
without a buffer (electrical, `port_buffers`), and the SDC's bound on the
scan outputs and their hold exception matched no path (exceptions). Setup
in mode func read -11.3 ps on 110 endpoints from `upd_ready_0`. The gate
was dropped for the chain order above.

4 ECO
=====

With the new chains, the ECO found hold at 0.0 ps on the extracted wires,
added 2 buffers, and its detailed route, which lays every net again, stayed
at 19 markers (M1 and M2 spacing, 3 shorts) from its fifth to its sixty-
fourth iteration after a retry past DRT-1231. The stage now edits only when
hold misses (worst hold below 0 with both corners loaded), and otherwise
writes the routed database unchanged:

   worst slack min 0.0
   hold met on extracted wires (0.0 ps): no edit

5 Sign-off
==========

25 checks pass, two fail:

- electrical: slew at the slow corner, 3 pins over 320 ps, worst
  `output2172/A` (port buffer of `tx_data_1[27]`) 337.2 ps and
  `g_link[1].u_msg_builder/_904_/A1` 321.8 ps.
- slack: every timing item passes; the check fails only because the pending
  row for the earlier setup miss now covers nothing. The row is removed.

With that row removed and the slew listed in `signoff/pending`, a second
whole run of the command on the same database gives `SIGNOFF OPEN fcu_port
(not signed off): 26 passed; open: electrical`, with the same figures.

=========  ======  ==============  ========================================
Mode       Corner  Setup (ps)      Hold (ps)
=========  ======  ==============  ========================================
func       SS      +4.5            +33.9
func       FF      +157.2          +10.8
shift      SS      n/a (+4,581.4)  +13.5
shift      FF      n/a (+4,897.2)  +0.7
=========  ======  ==============  ========================================

The worst setup path runs from `upd_ready_0` into
`g_link[1].u_update_queue/store_q[2][22]`, as in run `fcu_port_signoff_eco`.
The shift-mode hold of +0.7 ps at FF ends on
`g_link[0].u_update_queue/out_valid`. Static IR drop 0.358% of the 0.5%
share, cell area 4,276.1 um2, wire length 178,512 um, power 14.72 mW.

6 Project's checks on the final netlist
=======================================

============================  ========  =======================================
Check                         Verdict   Figure
============================  ========  =======================================
four-state reset simulation   PASS      no control output unknown, `scan_out`
                                        included
scan shift                    PASS      4 chains, 5,357 registers
============================  ========  =======================================

7 Open
======

- Slew at three pins, up to 17.2 ps over the limit after the route.
- Hold in mode shift at FF has 0.7 ps; setup in mode func 4.5 ps.
- The ECO route still lays every net again, so any edit moves the rest.
