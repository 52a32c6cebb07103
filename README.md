<!-- ========================================================================
     README.md  Cringle-FCU block overview and status
     ======================================================================== -->

# Cringle-FCU

Cringle-FCU is the fabric flow-control and congestion broadcast unit of the
fabric element. It receives flow-control updates on 16 fabric links, each
bonded from two lanes on their own recovered clocks, keeps a reachable and a
congested bit for each of 2,048 destination groups on each link, merges them
with the local queue state, and broadcasts every changed block upstream on all
16 links. It is built in ASAP7 at a 1.0 GHz core clock at two levels: the
partition `fcu_port` (two links, four lanes and two stages of the 320-bit cell
bus, hardened once and placed eight times) and the top `fcu_top` (crossbar,
ten SRAMs, sweep and merge, broadcast, depth reports and an AXI4-Lite
register port).

![fcu_top routed](doc/fcu_top_routed.png)

The top of run `fcu_clean_signoff`, 381.1 by 244.1 um, routed: the
eight partitions in two rows, the north row R0 and the south row R180, the
spine between them with the ten SRAMs in one row and the top's own logic,
the cell bus port buffers in the 10.8 um west margin and the bus turn
buffers in the 12 um east column at the spine's height.

**Status: not signed off. Release 1.0 is not made: no tag `v1.0`
stands in this repository.** The RTL is frozen and both testbenches pass,
with coverage and mutants above their bars at both levels.

The best figures come from run `fcu_spread_signoff` (its record in
`runs/`): `make signoff` at commit e612edf, in a build folder that began
with the partition of run `fcu_clean_signoff` (built there from a clean
checkout, sources unchanged since), so that make rebuilt the partition's
views and the whole top. That top spreads the SRAM row over the spine,
reads a fast partition view with early clock-to-output arcs, balances
cfg_clk in mode shift to the partitions' registers too, and takes
surplus hold buffers off its last setup misses (stage `5_6_unbuffer`).

- `fcu_port`: SIGNOFF PASS (27 checks).
- `fcu_top`: SIGNOFF PASS, 30 checks, in the command's whole run on the
  same databases at commit 65106bb (`runs/signoff.csv` updated; the
  `make signoff` run at e612edf had failed only `record`, on the old
  figures). Setup +2.1 ps at SS, hold +0.19 ps at FF, routing, LVS, DRC
  and IR drop (1.691%) pass.
- Own checks: scan shift of both levels, the four-state reset
  simulation, the SLVT share, the Gray report, the flat clock report
  (core_clk skew 81.5 ps, latency 588.6 ps), the summed IR drop (2.060%)
  and the hand-off pass. Flat timing misses func SS setup by -11.0 ps on
  12 endpoints, from the `tx_ready` inputs into the partitions' token
  bucket registers; func FF hold and both shift corners are met.

Run `fcu_derated_views` (its record in `runs/`) traced the flat miss
and built the top again, at commits 5505007 to 1da8671:

- `write_timing_model` writes the partition's input check arcs without the
  5% derate, so the top read setup at `tx_ready_0` 21.9 ps better than
  flat timing. Both levels' views now carry derated check arcs (commit
  63f3a88; `make port-views-bad` is seen to fail).
- The top built on those views routes with no marker and passes the
  command's slack, routing, LVS and DRC checks, but its run ends SIGNOFF
  FAIL on `ir` (2.541% on VSS among the west margin's hold buffers) and
  `record`; the flat clock report fails (core_clk skew 117.4 ps), the Gray
  report passes, and flat timing misses func SS
  setup by -50.9 ps on 162 endpoints and shift FF hold by -2.7 ps on one.
  The port delays start at the top's own mean-arrival register (470.3 ps)
  in the top's judgement and at the hierarchy's (527.1 ps) in flat timing:
  the top's registers stood 57 ps before the partitions' in that build.
- The partition passed again: SIGNOFF PASS, 28 checks, also with
  `--release`.

So run `fcu_spread_signoff`'s databases stay the best routed ones, and
the flow as committed builds run `fcu_derated_views`'s top. The design is
not signed off: flat timing misses on both, and the top's `ir` misses on
the flow as committed (`signoff/pending`).

The table below still gives run `fcu_clean_signoff`'s figures where a
row names it; rows that name `fcu_spread_signoff` are this run's.

## Targets and results

Each figure names the run that made it. Timing is at the slow corner (SS,
0.63 V, 100 C) unless a fast-corner (FF) figure is named, with the 5% derate
and the uncertainties of the specification. The levels' figures are the
`signoff` command's, on its own extraction, and the flat figures the
project's scripts' on that extraction, all from run `fcu_clean_signoff`
(its `make signoff` at commit e93eb49, the top judged again at 9b81738),
except where a row names another run or commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `fcu_port` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed (28 where `lock` applies, first run); SIGNOFF PASS with `--release` at c07055a; SIGNOFF PASS, 28 checks, and with `--release`, on the same partition at 5505007 and 1da8671 | `fcu_spread_signoff`; `fcu_clean_signoff`; `fcu_derated_views` |
| `fcu_port` setup and hold, routed | met in both modes at SS, TT and FF | setup +1.2 ps (func, SS); hold +8.7 ps (func and shift, FF) | same |
| `fcu_port` slew, capacitance | Liberty and SDC | worst slew 281.2 ps against 320 ps; capacitance met | same |
| `fcu_port` routing, DRC and LVS | no marker | 0 router markers, 0 DRC markers outside the stock rules, LVS passes | same |
| `fcu_port` static IR drop | 0.5% share of 2.5% | 0.369% | same |
| `fcu_port` clock trees | core 250 ps, lane 280 ps from the pin | core_clk mean 189.2 ps, skew 96.2 ps; lanes 104.0 to 113.8 ps mean | same |
| `fcu_port` cells and outline | about 24,000; at most 6,650 um2 | 24,493 synthesized; 4,259.4 um2 of cells; die 6,644.4 um2 | same |
| `fcu_top` outline | at most 93,100 um2, channels and column at most 12 um | 381.132 x 244.080 um = 93,027 um2, east column 11.988 um | same |
| `fcu_top` partition pins on tracks | every M4, M5 and M6 pin | floorplan check passes on both rows | `fcu_top_clock_mux`, `scripts/check_floorplan.tcl` |
| `fcu_top` global route | no overflow | 0 edges; setup +26.6 ps (SS), hold +9.6 ps (FF) on the estimate, 8,595 hold buffers | `fcu_spread_signoff` |
| `fcu_top` setup and hold, global route estimate | met | setup +14.5 ps (func, SS, repaired with a 40 ps margin); hold +10.0 ps (func, FF); 7,104 hold buffers | same |
| `fcu_top` detailed route | no marker | 0 markers after 11 iterations; 0 after the stage `5_6_unbuffer` | `fcu_spread_signoff` |
| `fcu_top` whole sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 checks passed, failed only on `record` (figures of the run before; updated at this commit, not judged again) | `fcu_spread_signoff`, commit e612edf |
| `fcu_top` logic checks | pass | rtl, equiv, gatesim, bench, coverage, mutants, crossings and structure pass | same |
| `fcu_top` setup, the command's extraction | met | +2.1 ps (func, SS); met at every corner and mode | `fcu_spread_signoff`, commit e612edf |
| `fcu_top` hold, the command's extraction | met | met in both modes at every corner, +0.19 ps at FF | `fcu_spread_signoff`, commit e612edf |
| `fcu_top` slew, capacitance | Liberty and SDC | met | same |
| `fcu_top` IR drop at the bump points | 2% | 1.691%; 2.541% on the flow as committed (open) | `fcu_spread_signoff`, commit e612edf; `fcu_derated_views`, commit 1da8671 |
| `fcu_top` routing and LVS | no marker, pass | both pass | `fcu_spread_signoff`, commit e612edf |
| `fcu_top` DRC | no marker outside the stock rules | 0 on 195 of 975 windows | same |
| `fcu_top` clock trees, the command's clocks check | 60 ps clock slew, port skew | 13 of 13 items pass; clock slew 50.6 ps, port skew 45.4 ps | same, commit 9b81738 |
| flat timing of the hierarchy | met in both modes at SS and FF | func SS setup -11.0 ps on 12 endpoints, from the `tx_ready` inputs into the partitions' token bucket registers (open); func FF hold, shift SS and shift FF met. On the flow as committed: func SS -50.9 ps on 162, shift FF hold -2.7 ps on 1 | `fcu_spread_signoff`, commit e612edf; `fcu_derated_views`, commit 1da8671 |
| Gray report, flat at SS | 64 buses, 600 ps, spread 200 ps | 64 buses pass | same, `runs/fcu_spread_signoff_gray_report.rst` |
| clock report, flat | core 600 ps, skew 100 ps; lanes 350 ps, skew 80 ps; cfg_clk 420 ps | pass: core_clk 507.2 to 588.6 ps over 28,604 sinks, skew 81.5 ps; every lane and cfg_clk within limits | same |
| scan shift, four-state reset simulation | pass | scan shift passes through every chain of both levels (5,357 and 47,392 registers); reset simulation passes on both final netlists | same |
| summed IR drop | 2.5% | 2.060% (partition 0.369%, top 1.691%) | `fcu_spread_signoff` |
| SLVT share, each level | 35% or less | 0% at both levels (0 of 39,040 cells at the top): the flow uses LVT and RVT only | same |
| cell bus cycles, partition | exactly 2 | 2 | partition testbench |
| cell bus cycles, top | exactly 16 | 16 | top testbench |
| sweep cycles | 256 or less | 256 | top testbench `sweep` |
| depth report to readable flag | 4 cycles or less | 4 | top testbench `depth` |
| line and branch coverage | 90% | partition 100% and 100%; top 97.9% and 96.8% | `fcu_clean_signoff` |
| mutants caught | 26 of 30, 14 of 20 | partition 29 of 30 and 19 of 20 | same |

The top's own logic is larger than planned (26,872 cells synthesized
against 17,000 in run `fcu_clean_signoff`), mostly the 16 crossbar skid
buffers, the eight stage-2 arbiters with their write registers, and the
read-ahead and result registers of the sweep and merge. Its hold repair
added 7,104 buffers up to the global route in run `fcu_clean_signoff`
(8,817 in run `fcu_top_turn_hold`).

## Test command

    bash .ci/run

This runs `make ci`: the function checks of both levels through the `signoff`
command (lock, design, bench, coverage and mutants), the partition flow
through detailed placement with its timing gates and its scan stage,
`signoff run --early` on the placed partition and on the top's synthesized
netlist (against partition views written from the stitched database), and
the floorplan check. It takes about 15 minutes on 15 cores.

## Sign-off

`make signoff` (`scripts/signoff_all.sh`) rebuilds both levels to GDS from
the committed files, runs `signoff` on `fcu_port` while the top is built and
on `fcu_top` once the partition's run has ended (the top's `levels` check
reads that run), and then the project's own checks: scan shift through every chain of both
levels, the four-state reset simulation on the final netlists, flat timing
of the hierarchy in both modes at SS and FF, the Gray bus and clock reports,
the SLVT share and the summed IR drop. A failing step does not stop the later
ones. It takes hours and runs outside CI. `make handoff` collects each
level's GDS, LEF, Liberty for each corner, final netlist, SPEF for each
corner and both SDC files under `build/handoff`. Only SIGNOFF PASS at every
level, with those checks passing, signs the design off.

Stages are judged by file dates. Before every `make`, `scripts/stamp_sync.py`
gives each committed source whose content is unchanged the date recorded
with that content in `build/source_stamps.tsv`, so a checkout laid anew over
a kept `build/` reruns no stage.

## Tools

The project needs the machine's `signoff` command, which is its sign-off. It
also uses OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`) with
the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog and, for `make model`, rumur (Debian package `rumur`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `port/` the partition, `top/` the top, `lib/` wrappers |
| `model/` | reference model, SRAM models, Murphi protocol models |
| `tb/`, `tests/` | testbenches, reset simulation, test inputs |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis configuration and the Tcl stages of each level |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, design review, protocol check |
| `runs/` | run records and pictures |
| `scripts/` | CI, `make signoff`, floorplan check, reset simulation, scan shift, flat timing, Gray and clock reports, SLVT share, summed IR drop |

## Make targets

| Target | Builds |
|---|---|
| `port-synth`, `port-floorplan`, `port-gpl`, `port-place`, `port-timing` | partition stages |
| `port-scan`, `port-cts`, `port-shift`, `port-grt`, `port-route`, `port-eco`, `port-final`, `port-gds` | partition back end, ECO included |
| `port-views`, `port-views-bad` | partition LEF and Liberty, one corner a session, with derated input checks; the check of those tables on a view whose table was altered |
| `port-check`, `port-early`, `port-signoff` | floorplan rules, early and whole sign-off of the partition |
| `top-synth`, `top-floorplan`, `top-place`, `top-timing`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-gds`, `top-early` | top stages and early sign-off |
| `top-eco`, `top-skew-bad` | the top's ECO (its later stages, `5_4_skew` for hold at the partitions' outputs, `5_5_repair` for five more router iterations and `5_6_unbuffer` for surplus hold buffers on setup misses, come with `top-final`); the edit list reader on a bad list |
| `top-cluster-probe`, `top-marker-probe` | probes, not stages: the router's marker cluster at the bank 3 SRAM routed again; more router iterations on the ECO's database |
| `top-image`, `top-route-image`, `port-route-image` | layout pictures under `runs/` and `doc/` |
| `signoff`, `signoff-port`, `signoff-top`, `handoff` | whole sign-off of every level and the hand-off views |
| `flat-timing`, `gray-report`, `clock-report` | flat timing, Gray bus and clock reports of the hierarchy |
| `reset-sim`, `reset-sim-final`, `slvt-share`, `port-scan-shift`, `top-scan-shift`, `ir-sum` | the project's own checks; each is seen to fail on a bad input through its `-bad` target or `flat-checks-bad` |
| `model` | Murphi protocol models, outside CI |
| `ci` | the landing checks |

The top's stages read the partition's views from `PORT_VIEWS` (default
`build/fcu_port/views`, written from the partition's final database by
`make port-views PORT_VIEW_DB=6_final.odb`). The tree stages take the
partition's own clock latency from the clock-tree arcs of those views. A
new partition view starts the top again from synthesis.

The top's mutant draw leaves the partition out (`[[mutants.keep]]` in
`signoff/fcu_top.toml`), because the partition has its own testbench and
passes its own mutant bars. The top's testbench still runs the RTL of all
eight partitions.

Open items, each with its figure, are listed in `signoff/pending`.
