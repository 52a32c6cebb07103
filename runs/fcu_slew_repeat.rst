.. ============================================================================
.. fcu_slew_repeat.rst  partition input slew held at the top, drivers sized up
.. ============================================================================

==========================================================
Partition input slew held at the top, drivers sized up
==========================================================

1 Runs
======

All runs used the build folder of run `fcu_port_slew`, in a new clone of
main. The partition was not built again: its sources and views are
unchanged, and `make signoff` judged it again.

==========  =========  ==========================================================
Commit      Started    Command and what it ran
==========  =========  ==========================================================
41f1aad     03:29      `make build/fcu_top/6_final.odb`, attempt 3 at the
                       partition input slew: `5_7_slew` with repeaters on the
                       scan input nets, `5_7_slew_repair`, `5_8_hold`,
                       `5_9_flat_hold`, `6_final`
41f1aad     03:53      `make signoff`, stopped by hand once the top's `slack`
                       and `electrical` checks had failed (section 3)
10263eb     04:20      `make build/fcu_top/6_final.odb`, attempt 4: stages
                       `5_7_size` and `5_7_size_repair`; stopped by hand in
                       `5_8_hold` to add `5_7_unbuffer` (section 4)
10263eb     04:28      the same from `5_7_unbuffer`: `5_8_hold`,
                       `5_9_flat_hold`, `6_final`
10263eb     04:47      `make signoff`: the result below
==========  =========  ==========================================================

Times are UTC, on 2026-12-25. The commits were made from the working tree
that each build had run, with no change between. Two first starts wrote no
database: `5_7_slew` stopped on a repeater looked up by the name it had
been given (insert_buffer appends a number to it), and `5_7_size` on a
command that OpenSTA lacks.

2 The cause
===========

Run `fcu_port_slew` left 218 partition inputs over the kit's 320 ps at SS
in flat timing, and flat setup missed by 7.0 ps on the broadcast valid
into `u_port_3`. A probe on that run's top database read the nets behind
the worst pins. Each is a top net that one repair buffer (BUFx3 to BUFx8)
drives to three to six partition pins along a row's spine edge, 185 to
293 um across, such as `bc_data[20]`, whose BUFx5 drives five partitions
over 208 um. The partition's first cell sits within 5 um of each pin, so
the slew is the top wire's. The scan input nets run 177 to 340 um from the
ports on the west edge, and `scan_mode` is one BUFx24 net to four
partitions. Sizing the drivers alone could not bring such wires under the
limit: the drive probe of run `fcu_port_slew` left 215 pins over it.

3 Attempt 3: repeaters
======================

`5_7_slew` at 41f1aad differs from attempt 2 (run `fcu_port_slew`) in
three ways:

- each partition scan input net over the limit gets BUFx16f repeaters on
  the straight line from its driver, as many as keep each stretch within
  150 um, and is then held: attempt 2's own buffering of those nets had
  taken `u_port_3/scan_in[0]` from 491.4 to 668.8 ps against 600 ps;
- `scan_mode` and `scan_en` are repaired with their case analysis lifted;
- the repair aims at a 40% margin under 320 ps, where 30% had left five
  of its repeaters at up to 403 ps.

::

   before: 218 partition inputs over 320 ps, setup 3.6 ps, hold 25.5 ps
   u_port_3/scan_in[0]: 2 repeaters on 323 um from wire8894
   u_port_4/scan_in[0]: 2 repeaters on 340 um from wire8892
   u_port_2/scan_in[0]: 1 repeaters on 260 um from wire8896
   u_port_5/scan_in[0]: 1 repeaters on 177 um from wire8890
   after: 352 cells new or resized, 494 nets routed again; 3 partition
   inputs over 320 ps on the global route, setup 49.1 ps, hold -7.1 ps
   router markers: 0; signal nets without wire: 0 (0 before)

The repair put 284 buffers on 147 nets and resized 62 cells. Flat timing
at SS on the flow's extraction of that layout found 1 pin over its limit
(`wire17003/A`, one of the repair's repeaters, 324.3 ps) and setup
-55.4 ps on the broadcast valid into `u_port_3`. The command read the
same two misses at the top: `slack` failed with -35.6 ps on
`u_port_3/bc_valid_1` (3 endpoints, -40.3 ps in all) and `electrical`
with the one pin. The path:

::

   u_broadcast.bc_valid$_SDFF_PN0_/QN   9.1 fF    98.5 ps  685.7
   _26402_/Y (INVx4)                   59.7 fF   249.9 ps  805.8
   place4828/Y (BUFx4)                  8.9 fF    53.4 ps  997.2
   wire16817/Y (BUFx12f)               27.2 fF    38.9 ps 1039.2
   wire16816/Y (BUFx12)                14.8 fF    37.1 ps 1159.3
   u_port_3/bc_valid_1                            62.4 ps 1176.4

With the edge at the pin now short, the view read the path close to flat
timing (within 20 ps), and the inverter after the launching register,
loaded by the repeaters' inputs, was the cause.

4 Attempt 4: sizing
===================

Stage `5_7_size` (`port_size.tcl`, 10263eb) sizes cells up at SS on the
extracted wires of `5_7_slew_repair`, within each cell's footprint family
and flavour: the cells of the worst path of each endpoint under its
setup target (30 ps into a partition input, 5 ps elsewhere), keeping the
size that gives the endpoint most and costs no other endpoint and no hold,
and the driver of each net with a pin over 300 ps, with a repeater halfway
where its strongest size is not enough.

::

   before: 3 endpoints under their setup target, worst -35.6 ps; hold 16.6 ps
   setup u_port_3/bc_valid_1: _26402_ INVx4 to INVx11, -35.6 to 19.8 ps
   setup u_port_3/bc_valid_1: place4828 BUFx4 to BUFx12f, 19.8 to 57.6 ps
   slew wire16980/A: wire16981 BUFx12f to BUFx16f, 298.1 ps
   slew wire17003/A: wire17004 BUFx12f to BUFx24, 314.1 ps
   slew wire17003/A: repeater port_size_repeater17091 BUFx16f halfway
   from wire17004, 11.1 ps; setup -0.1 ps, hold 16.6 ps
   after sizing: 4 cells resized, 1 repeaters; setup -0.1 ps, hold 16.6 ps,
   0 pins over 300 ps
   under target: u_port_1/tx_ready_1  -0.1 ps
   8 nets routed again; router markers: 0

The `tx_ready_1` miss of `u_port_1` (from input `tx_ready_3` through three
BUFx6f) came with the repair of attempt 3 and no size mends it, so stage
`5_7_unbuffer` (`unbuffer.tcl`, as `5_6_unbuffer`) follows:

::

   u_port_1/tx_ready_1: setup -0.3 ps, hold 41.0 ps: 1 hold buffers off
   (hold10140), 18.5 ps at SS, 8.7 ps of hold
   router markers: 0; signal nets without wire: 0 (0 before)

`5_8_hold` then added 6 delay buffers (shift, TT) and `5_9_flat_hold` 14
(func, FF, from the core-clock inputs), each with no marker. Before
sign-off, flat timing at SS on the flow's extraction of `6_final` passed:
core_clk +3.5 ps (inside bank 4), the broadcast valid into `u_port_3`
+37.9 ps, and no pin over its slew limit.

The picture `fcu_slew_repeat_eco.png` (`make top-eco-image`) shows the
final top with the 311 cells that the stages after `5_6_unbuffer` added
(first highlight colour) and the 63 they resized (second). They lie along
the partitions' spine edges, where the broadcast and configuration nets
reach the pins, and at the west edge on the scan inputs.

5 Results
=========

The levels' figures are the `signoff` command's and the flat figures the
project's scripts', all from `make signoff` at 10263eb (14 steps: 13
passed, the clock report failed).

==================================  ==================  ==================
Figure                              fcu_port_slew       This run
==================================  ==================  ==================
fcu_port verdict                    PASS (28)           PASS (28)
fcu_port setup, func SS             +1.2 ps             +1.2 ps
fcu_port hold, FF                   +8.7 ps             +8.7 ps
fcu_top verdict                     PASS (30)           PASS (30)
fcu_top setup, func SS              +3.6 ps             +3.5 ps
fcu_top hold, FF                    +5.7 ps             +6.8 ps
fcu_top hold, shift SS              +9.9 ps             +12.0 ps
fcu_top worst slew, SS              316.3 ps            313.5 ps
fcu_top IR drop                     1.819%              1.820%
fcu_top cells, cell area            38,935, 4,971 um2   39,219, 5,042 um2
flat func SS setup                  -7.0 ps, 11 ends    +3.5 ps
flat func SS hold                   +30.8 ps            +30.0 ps
flat func FF hold                   +6.5 ps             +3.5 ps
flat shift SS hold                  +3.4 ps             +6.0 ps
flat shift FF hold                  +5.7 ps             +6.8 ps
flat pins over their slew limit     218                 0
flat core_clk latency, skew         620.2, 105.4 ps     622.3, 101.7 ps
summed IR drop                      2.188%              2.190%
==================================  ==================  ==================

Flat setup at SS now ends inside the top, on a bank 4 write data register
(+3.5 ps, as the command reads it at the top). The broadcast valid into
`u_port_3` has +37.9 ps, and the scan input of `u_port_3` keeps 36.1 ps of
its 600 ps bound at the top. Flat hold at FF is worst from
`bm_depth_group[0]` into `u_local_state` (+3.5 ps). The flat rows
`flat_setup` and `flat_slew` leave `signoff/pending`; the clock report and
the partition's thin setup margin stay there.

The Gray report is committed beside this record
(`fcu_slew_repeat_gray_report.rst`); its 64 rows equal those of run
`fcu_port_slew`.

6 What was not run
==================

- `signoff run --release` was not run on this build.
- `make flat-checks-bad` was not run whole.
- The guards of stages `5_7_slew` and `5_7_size` (a pin not found, a
  driver missing, nets left without wire) were not seen to fail on a bad
  input.
- Flat timing on the flow's extraction, before sign-off, was run for setup
  at SS in mode func alone.
