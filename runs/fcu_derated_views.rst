.. ============================================================================
.. fcu_derated_views.rst  partition views with derated input checks
.. ============================================================================

==========================================================
Partition views with derated input checks: the release run
==========================================================

1 The flat miss at the tx_ready inputs, traced
==============================================

Run `fcu_spread_signoff` left one miss: flat timing in mode func at SS,
-11.0 ps on 12 endpoints, all from input ports `tx_ready_N` into the
partitions' token bucket registers, where the top's own sign-off read the
same paths met (+2.1 ps). The worst path, `tx_ready_8` to
`u_port_4/g_link[0].u_token_bucket/count_q[3]`, read in both reports of
that run (flat `func_slow/paths.rpt`, the command's `timing/func/SS/setup.rpt`):

=====================================  ==============  ==============
Term                                   Top sign-off    Flat timing
=====================================  ==============  ==============
reference clock pin of the port delay  536.5 ps        527.8 ps
arrival at `u_port_4/tx_ready_0`       1,150.7 ps      1,141.9 ps
`core_clk` at the partition pin        1,288.0 ps      1,288.0 ps
partition: data path to D              (in the arc)    270.0 ps
partition: library setup               (in the arc)    18.5 ps
partition: tree to the register        (in the arc)    161.4 ps
setup arc at the pin                   105.2 ps        127.1 ps
slack                                  +2.1 ps         -11.0 ps
=====================================  ==============  ==============

Two terms differ:

- The setup arc. The partition's slow view gives `tx_ready_0` a setup arc of
  105.2 ps; the same path in flat timing takes 127.1 ps. Read in the
  partition's own session on its final database (slow corner, the view's
  SPEF), the worst path from `tx_ready_0` gives 126.3 ps with the
  constraints' derates (data 267.3 ps, setup 18.5 ps, capture clock
  159.5 ps) and 105.2 ps with the derates unset (254.6, 18.5 and
  167.9 ps), the view's value to 0.01 ps. `write_timing_model` writes the
  check arcs without derate, and the top derates no check arc, so the top
  never saw the 5% on the partition's own data path and tree.
- The reference of the port delay. The budgets count from the register
  nearest the mean `core_clk` arrival (the command's `at_mean_arrival`).
  The top's sign-off sees only the top's own registers (mean 536.5 ps), flat
  timing every register of the hierarchy (527.8 ps), so flat timing starts
  the port 8.7 ps earlier. This term favours flat timing on inputs and the
  top on outputs; both stay as the command and the flat script define them.

Over all 2,061 check tables of the partition's views the derates move the
arcs as below (the partition's session on run `fcu_spread_signoff`'s
database, both measurements on the same path):

=========  ===========================  ===========================
View       Setup arcs                   Hold arcs
=========  ===========================  ===========================
slow       +6.5 to +26.0 ps, mean 16.6  +12.9 to +20.2 ps, mean 15.7
fast       +3.9 to +13.3 ps, mean 9.1   +7.6 to +11.4 ps, mean 8.6
=========  ===========================  ===========================

2 Fix
=====

`flow/fcu_port/views.tcl` now moves every input check table of each view by
the difference between the arc measured with the constraints' derates and
without (`flow/fcu_port/derated_checks.tcl`). The measurement without
derate must give the table's own value within 0.1 ps, or the stage stops;
on this database all 2,061 tables agreed within 0.016 ps. `make
port-views-bad` adds 1 ps to one table before the check and was seen to
stop:

::

   Error: views.tcl, 68 tx_ready_0 core_clk setup rise: the arc measured without derate is 105.16 ps, the table holds 106.15639

`flow/fcu_top/abstract.tcl` does the same for the top's own views, which
chip integration reads. A probe on run `fcu_spread_signoff`'s final top
(slow view, its own session) moved 2,953 setup tables by +3.1 to +35.7 ps
(mean 12.5) and 2,840 hold tables by +5.6 to +36.4 ps (mean 12.6); the
measurement without derate gave every table's value within 0.001 ps and
took 946 s, so `make signoff` now writes the three views side by side
(`make -j 3 handoff`).

3 Run
=====

`make signoff` in a fresh clone of commit 5505007, with
`build/` linked to a folder that held only the partition of runs
`fcu_clean_signoff` and `fcu_spread_signoff` (built from a clean checkout
into an empty folder at commits d461cee and dd9001a; the partition's
sources are unchanged since, and `scripts/stamp_sync.py` gave them their
recorded dates), started at 16:11 UTC on 2026-12-23. (A start at commit
3ef5a8f, 15:55 UTC, was stopped at the top's synthesis to take in the
top's derated views; it had written the partition's views, which the
second start kept.) make wrote the
partition's views again and built the top from its synthesis to its GDS,
then ran the command on both levels and the project's own checks.

4 Top build
===========

The top's stages read views whose setup arcs are 6.5 to 26.0 ps larger,
so the repair after the clock tree started from -51.6 ps on 127 endpoints
at SS (against +8.5 ps after repair in run `fcu_spread_signoff`) and
ended at +8.5 ps again. The hold stages inserted 1,734 buffers after the
tree, 958 in the fast session and 6,077 in the shift session (5,487 in
run `fcu_spread_signoff`, where the fast view's hold arcs were up to
11.4 ps smaller), then 1,114 and 501 at the global route: 9,883 hold
buffers in the global route's database.

The global route ended with no overflow, setup +39.5 ps at SS and hold
-10.8 ps on 5 endpoints at FF on its estimate (its stage gates pass). The
detailed route (14 threads, 46 minutes, slowed by a CI run beside it)
ended with 18 markers after 13 iterations: 16,863, 3,892, 3,513, 743,
513, 419, 323, 231, 158, 91, 90, 90, 18.

The ECO read the route's extraction: setup -27.3 ps on 21 endpoints and
hold -2.5 ps on 2 in mode func (SS and FF), hold -7.5 ps on 10 in mode
shift. Its threshold voltage swaps (36 for setup in mode func, 2 and 10
for hold, 1 for slew) left setup at -8.5 ps on one endpoint,
`u_port_1/tx_ready_0`, and hold met; `5_4_skew` found nothing to move.

`5_5_repair` took the markers from 18 to 4 in five iterations. All four
are one end-of-line spacing between two nets on M2 in the west margin
(x 5.55 um, y 207.27 um). `5_6_unbuffer` then took one hold buffer off
the path into `u_port_1/tx_ready_0` (setup -8.5 ps, hold 24.9 ps; 22.0 ps gained at SS,
9.6 ps of hold given up), and its detailed route stood at the same 4
markers for the iterations that ran before the run was stopped; the stage
fails on any marker left, so the run could not have passed.

Commit cae0a27 adds to `5_5_repair` a last step for markers that its
iterations leave: the wires of every signal net whose route guides meet a
marker grown by 1 um are removed, routed again by the incremental global
route and laid by the detailed router. `make signoff` was started again
at cae0a27 in the same clone and folder at 18:48 UTC; make kept every
stage before `5_5_repair`.

At cae0a27 the step took 345 nets, every net whose guides met the
markers grown by 1 um, the cell bus nets of the west margin among them;
their new route stood at 949 markers after its first iteration and 271
after its fifth, so the stage passed its input (18 markers) on, and the
run was stopped. Commit 1da8671 routes anew only the nets that the
router's report names for each marker left (here two), writes the
iterations' result first and keeps the new route only if it has fewer
markers and no net without wire. `make signoff` was started again at
1da8671 at 19:24 UTC.

5 Second start at 1da8671
=========================

- `5_5_repair`: 18 markers to 4 in five iterations (1,012 s); the two nets
  that the report names (`net9933`, `net10282`) routed anew stood at 4
  again, so the iterations' result was kept.
- `5_6_unbuffer`: one hold buffer off the path into `u_port_1/tx_ready_0`
  (setup -8.5 ps, hold 24.9 ps on the ECO's extraction; 22.0 ps gained at
  SS, 9.6 ps of hold given up). Its detailed route, over the whole design,
  ended with **0 markers** and no net without wire; the four markers of the
  west margin went with the rerouted net.
- The top's build step passed (2,900 s from `5_5_repair` to the GDS).
- The partition: SIGNOFF PASS, 28 checks (`lock` applies in this clone),
  in this start and in the first; `signoff run signoff/fcu_port.toml
  --release` on the same build: SIGNOFF PASS, 28 checks.

The run was then stopped by hand at 20:13 UTC, a minute after the top's
judgement had started, on the mistaken reading that `5_6_unbuffer` was
still failing on its markers. Its remaining steps were run by hand from
20:14 UTC with the same commands that `scripts/signoff_all.sh` uses: the
command on the top (`-j 8`), then scan shift of both levels, the reset
simulation, the SLVT share, the feed points, flat timing, the Gray and
clock reports, the summed IR drop and the hand-off.

6 Flat timing probe before the last stage
=========================================

Flat timing in mode func at SS on the partition's sign-off extraction and
the top's own extraction of `5_5_repair` (the flow's, not the command's;
the netlist written from that database), that is before `5_6_unbuffer`:
core_clk -62.8 ps on 162 endpoints. The worst path, `tx_ready_2` into
`u_port_1/g_link[0].u_token_bucket/count_q[4]`, has ten hold buffers
between the port and the partition pin (210.5 ps, against seven in run
`fcu_spread_signoff`), while the top's ECO read that pin at -8.5 ps. The
flat reference clock pin of the port delay arrives at 527.1 ps. Inside the
partition the flat path takes 244.8 ps of data, 23.8 ps of library setup
and 183.8 ps of tree from the pin (84.8 ps as an arc), where the slow
view's arc for a falling input is 105.6 ps. Where the difference between
the top's -8.5 ps and flat timing's -62.8 ps arises was not traced in this
session. The derated fast view's hold arcs, up to 11.4 ps larger, are one
likely cause of the longer hold chains: the flow's hold stages inserted 958 and 6,077
buffers in the fast and shift sessions against 897 and 5,487.

7 Judgement of the final top, and the own checks
================================================

The command on the top (`signoff run signoff/fcu_top.toml -j 8`, from
20:14 UTC at commit 1da8671 in the run's clone; the figures below are from
its log while it ran): lock, size, placement, structure, design, grid,
equiv, crossings, parasitics, electrical, corners, **slack** (39 of 39,
every corner and mode), bench, rtl, coverage, power, macros, **routing**,
gatesim and **LVS** pass. **ir fails**: VDD 2.489% at `hold9190` and VSS
2.541% at `hold10284`, both at x 4.56 um, y 198.2 um in the west margin,
against 2%. Mutants, DRC, clocks, sdc, levels and goals pass as well.
Verdict: **SIGNOFF FAIL fcu_top, 28 passed; failed: ir, record** (record
on the cell area, 5,126.8 against the recorded 4,989.9 um2;
`runs/signoff.csv` keeps run `fcu_spread_signoff`'s figures). Setup
+5.4 ps and hold +1.3 ps at worst, wire length 523,510 um, power
226.53 mW.

Own checks on this run's final databases and the command's extraction:
scan shift of both levels, the four-state reset simulation of the final
netlist, the SLVT share and the feed points pass. Flat timing:

==============  ===================================================
Session         Result
==============  ===================================================
func, SS        core_clk -50.9 ps on 162 endpoints; the worst from
                `tx_ready_13`, `tx_ready_7` and `tx_ready_8` into the
                partitions' token bucket registers
func, FF        met (core_clk +4.6 ps)
shift, SS       met
shift, FF       test_clk -2.7 ps on 1 endpoint (`scan_in[7]` into
                `u_port_7` lane 0)
==============  ===================================================

The Gray report passes (64 buses). The clock report fails: core_clk
reaches its 28,604 sinks from 444.0 to 561.4 ps, a skew of 117.4 ps
against 100 ps (81.5 ps in run `fcu_spread_signoff`); every lane clock
and cfg_clk is within its limits. The summed IR drop and the hand-off
were not run, since the top's `ir` fails.

The gap at the `tx_ready` inputs is now read on the command's own report.
The port delays count from the register nearest the mean `core_clk`
arrival. At the top the command finds it among the top's own registers,
`g_ingress[7].u_ingress.skid_q[3]` at 470.3 ps; flat timing finds it among
all registers of the hierarchy, at 527.1 ps. The top's registers stand
about 57 ps before the partitions' here (8.7 ps after them in run
`fcu_spread_signoff`), so every input delay starts 57 ps earlier at the
top than in flat timing, and the top's slack of +5.8 ps at
`u_port_1/tx_ready_0` is -50.9 ps flat. The derated views, which added
21.9 ps of setup arc at these pins, also added hold chains: ten buffers
on the worst input against seven.

8 Outcome
=========

The cause that the views carried is fixed: the views' check arcs now
carry the constraints' derates, measured on each table's own path. The
top built on them routes clean and meets slack in the command's timing,
but it is worse than run `fcu_spread_signoff`'s top: flat func SS setup
-50.9 ps (was -11.0), an IR drop of 2.54% among the west margin's hold
buffers (was 1.691%), a flat core_clk skew of 117.4 ps (was 81.5) and one
flat shift FF hold miss. Run
`fcu_spread_signoff`'s databases stay the best routed ones; the flow at
this commit builds this run's top.

Open, with the next step each needs:

- The top's registers against the partitions' registers in `core_clk`:
  the port budgets of the top and of flat timing start from different
  registers, 57 ps apart in this build. The tree stages should hold the
  top's registers at the hierarchy's mean on the routed extraction, or
  the difference should be measured and closed before the ECO.
- The hold chains on the `tx_ready` inputs (ten buffers) and the IR drop
  they bring to the west margin.
- The flat core_clk skew of 117.4 ps, from the same early top registers.
- Not run in this run: `--release` on the top, the summed IR drop and the
  hand-off.
