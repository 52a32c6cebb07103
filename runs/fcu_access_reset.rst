.. ============================================================================
.. fcu_access_reset.rst  register port fix, hold at SS in flat timing
.. ============================================================================

==========================================================================
Both levels rebuilt after the register port fix, flat hold judged at SS
==========================================================================

1 Runs
======

The build machine had been replaced again, so this run is a fresh clone
with `build/` linked to an empty folder, brought forward in the same clone
and folder:

==========  =========  ==========================================================
Commit      Started    Command and what it ran
==========  =========  ==========================================================
1e74b64     15:05      `make port-gds port-views PORT_VIEW_DB=6_final.odb`: the
                       partition from its sources to its views
276137c     15:50      `make signoff`: the top stopped in `4_1_cts` on a missing
                       tree file (section 3)
50a1cdf     16:05      `make signoff`: the top stopped in `5_6_unbuffer` on one
                       router marker (section 4)
7898105     17:19      `make signoff`, stopped by hand once stage `5_5_repair`
                       had kept its edge route out
5ef3f2d     18:20      the same
9ce88f8     18:50      `make signoff`: the result below
==========  =========  ==========================================================

Times are UTC on 2026-12-24. The partition's stages were built once, at
1e74b64, whose partition sources equal those of 9ce88f8. The top was built
from its synthesis at 50a1cdf and from `5_5_repair` onward at 9ce88f8.

2 Register port
===============

A MEM_CTRL access that waited for its memory across a `cfg_rst_n` alone
kept `memory_busy_q` and its bank request, while the AXI slave dropped the
transaction. A MEM_CTRL write taken in the first cycle after the reset was
held, and the dropped access's completion raised `ack`, which the slave
took as the write's response. Commit 77939be adds `memory_dropped_q`, set
while an access runs without its request, so that its completion only
frees the memory.

The top testbench's run `linkup` gained the case (commit 67025e0): a
MEM_CTRL read of bank 1 is dropped by `cfg_rst_n` while bank 1 is flooded
with updates, a write of bank 0 word 7 follows in the first cycle after
release while a longer flood keeps bank 0 busy, and the MEM_CTRL read
behind the write response must be served as fast as on an idle register
file.

=====================  ====================================================
RTL                    `signoff --only lock,design,bench`, run `linkup`
=====================  ====================================================
before 77939be         BENCH FAIL: the read behind the response took 36
                       cycles against 12 (BVALID 32 cycles before the SRAM
                       write, seen by a probe outside the testbench)
77939be                bench 48 of 48; coverage lines 97.87%, branches
                       96.82%; mutants 29 of 30 and 18 of 20
=====================  ====================================================

The dropped read goes to bank 1, not bank 0, because with both accesses on
bank 0 the write takes the free cycles right after the dropped read and
its response comes only about 4 cycles early, which nothing at the ports
can see. The SRAM write itself is not observed by the testbench.

3 The tree file
===============

`make signoff` from the clean clone stopped in the top's first tree stage:
`couldn't open "build/fcu_port/views/fcu_port_slow.tree"`. The variable
that lists the tree stages' inputs expanded the tree file's name before it
was set, so make never built the file. Run `fcu_tree_mean` had it from an
earlier command. Commit 50a1cdf sets the name first.

4 A via at the edge of bank 3
=============================

The route left one marker, and stage `5_5_repair` kept it through five
more iterations, so `5_6_unbuffer` stopped on it:

::

   violation type: Metal Spacing
       srcs: net:net4147 inst:g_bank\[3\].u_bank.u_bank.u_macro
       bbox = (199.7280, 142.9920) - (199.7460, 143.0050) on Layer M3

Net 4147 runs from its driver west of bank 3 to eleven loads east of it
along the first M2 track above the SRAM (143.019 um, the macro's edge at
142.992 um). Where it climbs to M3, the via's M3 enclosure reaches 13 nm
from the macro's M3 obstruction. The iterations only moved the via along
the track (to 199.800 um). Stage `5_5_repair` now blocks such a track along
the whole edge and 0.2 um past both corners, where no other net has a wire
on it, routes the marker's net anew and removes the blockage. The
attempts:

=======================================  =========================================
Attempt                                  Markers
=======================================  =========================================
blockage to the corners, after the       1 (the via kept at 199.800 um)
iterations in one session (7898105)
blockage to the corners, probe on        3 after 3 iterations (M3 corner spacing,
`5_4_skew.odb`, wire destroyed first     a short at the blockage's end, a short
                                         with net4396)
blockage 0.2 um past the corners, the    0 after 5 iterations
same probe
blockage 0.2 um past the corners, after  1 (the via kept at 199.800 um)
the iterations in one session (5ef3f2d)
the same, as the stage's first step on   0 after 5 iterations (595 s)
the database it reads (9ce88f8)
=======================================  =========================================

A second detailed route in the session that had run the iterations left
the via where it was, blockage or not, so the edge step now runs first, on
the markers that the input database carries.

5 Results
=========

The levels' figures are the `signoff` command's and the flat figures the
project's scripts', all from `make signoff` at 9ce88f8 (14 steps: 12
passed, the flat timing and the clock report failed; the hand-off passed).

==================================  ==============  ==============================
Figure                              Run B of        This run
                                    fcu_tree_mean
==================================  ==============  ==============================
fcu_port verdict                    PASS (28)       PASS (28)
fcu_port setup, func SS             +7.1 ps         +1.2 ps (`upd_ready_1`)
fcu_port hold, FF                   +8.9 ps         +8.7 ps
fcu_top verdict                     PASS (30)       PASS (30)
fcu_top setup, func SS              +5.4 ps         +3.6 ps (`tx_ready_3`)
fcu_top hold, FF                    +0.28 ps        +5.7 ps
fcu_top IR drop                     1.657%          1.819%
fcu_top port skew, core_clk         34.2 ps         23.3 ps
flat func SS setup                  +5.4 ps         -7.0 ps, 11 endpoints
flat func SS hold                   not run         +1.1 ps
flat func FF hold                   +0.8 ps         -8.3 ps, 3 endpoints
flat shift SS hold                  not run         +3.4 ps
flat shift FF hold                  +0.3 ps         +5.7 ps
flat core_clk latency, skew         623.6, 106.9    620.2, 105.4 ps
summed IR drop                      2.022%          2.188%
==================================  ==============  ==============================

The flat setup miss lies on the broadcast valid into `u_port_3`'s link 1
message builder. The net leaves `u_broadcast.bc_valid` through an INVx4
and a BUFx3 (RVT), which drives 51 fF at a 285 ps slew in 196.9 ps, and
the partition's hold buffer at its pin then takes 187.7 ps:

::

   575.6 ^ u_broadcast.bc_valid$_SDFF_PN0_/CLK
   977.6 ^ place4828/Y (BUFx3_ASAP7_75t_R)
  1165.3 ^ u_port_3/hold4093/Y (BUFx2_ASAP7_75t_R)
  1431.2 ^ u_port_3/g_link[1].u_msg_builder/hold_block_q[5]$_DFFE_PP_/D
    -7.0   slack (VIOLATED)

The top's check on the partition's slow view passes that path, so the view
is optimistic there by more than 10 ps. The flat hold misses at FF are
inputs `bm_depth_group[0]` and `[8]` into `u_local_state` report
registers, whose input delay the flat session counts from a `u_port_7`
register clock pin at 296.1 ps while the captures hang on the top's own
tree. Neither cause has been traced further or mended, and both stand in
`signoff/pending`.

The Gray report is committed beside this record
(`fcu_access_reset_gray_report.rst`), and the routed top as
`fcu_access_reset_routed.png`. The new hold case of `flat-checks-bad`
(`tests/cases/hold_late_capture.tcl`) was run alone on this run's layouts
and failed as it must (exit 1, `flat_timing: FAIL 1 groups or crossings
with negative hold slack`).

6 What was not run
==================

- `signoff run --release` was not run on this build.
- `make flat-checks-bad` was not run whole; only its new hold case was.
- The gate-level runs of the new testbench case ran inside the command's
  gatesim check (24 of 24 passed); the SRAM write of the case is not
  observed by the testbench.
