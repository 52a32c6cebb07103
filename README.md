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

The top of run `fcu_access_reset`, 381.1 by 244.1 um, routed: the
eight partitions in two rows, the north row R0 and the south row R180, the
spine between them with the ten SRAMs in one row and the top's own logic,
the cell bus port buffers in the 10.8 um west margin and the bus turn
buffers in the 12 um east column at the spine's height. Run
`fcu_slew_repeat` keeps that route, adds 311 cells after it and resizes 63
(`runs/fcu_slew_repeat_eco.png`).

**Status: both levels pass the `signoff` command (SIGNOFF PASS) and the
project's flat timing of the hierarchy passes in both modes, but the design
is not signed off: the flat clock report fails on core_clk (latency
622.3 ps against 600 ps, skew 101.7 ps against 100 ps).** Release 1.0 is
tagged `v1.0` on commit 8f7d254. Since then the register file has been
changed after the freeze (commit 77939be, listed in the specification,
section 8), the top testbench checks that change, flat timing judges hold
at SS and counts slew misses, and three top stages hold the partition
inputs to the kit's slew limit. Both testbenches pass, with coverage and
mutants above their bars at both levels.

The figures come from run `fcu_slew_repeat` (its record in `runs/`):
`make signoff` at commit 10263eb, in the build folder of run
`fcu_port_slew`. The partition is that run's build, whose sources are
unchanged; the top was built again from stage `5_7_slew`.

- `fcu_port`: SIGNOFF PASS, 28 checks; setup +1.2 ps at SS, hold +8.7 ps
  at FF, IR drop 0.369%.
- `fcu_top`: SIGNOFF PASS, 30 checks; setup +3.5 ps at SS, hold +6.8 ps at
  FF, IR drop 1.820%; routing, LVS, DRC, clocks and mutants pass.
- Own checks: flat timing passes in both modes: mode func setup +3.5 ps at
  SS, hold +30.0 ps at SS and +3.5 ps at FF; mode shift hold +6.0 ps at SS
  and +6.8 ps at FF, setup met; no pin over its slew limit at SS. Scan
  shift of both levels, the four-state reset simulation, the SLVT share
  (0%), the Gray report (64 buses), the feed points, the summed IR drop
  (2.190%) and the hand-off pass. The flat clock report fails on core_clk
  (latency 622.3 ps against 600 ps, skew 101.7 ps against 100 ps). Each
  miss stands in `signoff/pending` with its cause and attempts.

Runs before it are recorded in `runs/`. The top database of run
`fcu_port_slew` was replaced by this run's, and those of
`fcu_access_reset`, `fcu_tree_mean`, `fcu_spread_signoff`,
`fcu_derated_views` and `fcu_clean_signoff` are gone.

## Targets and results

Each figure names the run that made it. Timing is at the slow corner (SS,
0.63 V, 100 C) unless a fast-corner (FF) figure is named, with the 5% derate
and the uncertainties of the specification. The levels' figures are the
`signoff` command's, on its own extraction, and the flat figures the
project's scripts' on that extraction, all from run `fcu_slew_repeat`
(`make signoff` at commit 10263eb), except where a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `fcu_port` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `--release` not run on this build | `fcu_slew_repeat` (10263eb) |
| `fcu_port` setup and hold, routed | met in both modes at SS, TT and FF | setup +1.2 ps (func, SS, `upd_ready_1`); hold +8.7 ps (func and shift, FF) | same |
| `fcu_port` slew, capacitance | Liberty and SDC | worst slew 281.2 ps against 320 ps; capacitance met | same |
| `fcu_port` routing, DRC and LVS | no marker | 0 routing violations, DRC passes outside the stock rules, LVS passes | same |
| `fcu_port` static IR drop | 0.5% share of 2.5% | 0.369% | same |
| `fcu_port` clock trees | core 250 ps, lane 280 ps from the pin | core_clk registers 195.0 to 213.5 ps from the pin at SS, derated, mean 203.3 ps (`tree_mean.tcl`); port skew 9.6 ps | same |
| `fcu_port` cells and outline | about 24,000; at most 6,650 um2 | 24,493 synthesized; 4,259.4 um2 of cells; die 6,644.4 um2 | same |
| `fcu_top` outline | at most 93,100 um2, channels and column at most 12 um | 381.132 x 244.080 um = 93,027 um2, east column 11.988 um | same |
| `fcu_top` partition pins on tracks | every M4, M5 and M6 pin | floorplan check passes on both rows | `fcu_top_clock_mux`, `scripts/check_floorplan.tcl` |
| `fcu_top` global route | no overflow | 0 edges; setup -9.0 ps on 4 endpoints (SS, a `tx_ready` input), hold +10.0 ps (FF) on the estimate, 7,241 hold buffers | `fcu_access_reset` |
| `fcu_top` detailed route | no marker | 1 marker after the route (a via at bank 3's edge), 0 after `5_5_repair` routed its net anew; 0 after `5_6_unbuffer` (12 hold buffers off the `tx_ready` inputs) | `fcu_access_reset` |
| `fcu_top` stages after the route | no marker | 0 after each: `5_7_slew` (6 scan input repeaters, 284 repair buffers on 147 nets, 62 cells resized), `5_7_size` (4 cells resized, 1 repeater), `5_7_unbuffer` (1 hold buffer off), `5_8_hold` (6 delay buffers), `5_9_flat_hold` (14 delay buffers) | `fcu_slew_repeat` |
| `fcu_top` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` not run on this build | `fcu_slew_repeat` (10263eb) |
| `fcu_top` logic checks | pass | rtl, equiv, gatesim, bench, coverage, mutants, crossings and structure pass | same |
| `fcu_top` setup, the command's extraction | met | +3.5 ps (func, SS, a bank 4 write data register); met at every corner and mode | same |
| `fcu_top` hold, the command's extraction | met | met in both modes at every corner, +6.8 ps at FF, +12.0 ps in mode shift at SS | same |
| `fcu_top` slew, capacitance | Liberty and SDC | worst slew 313.5 ps against 320 ps (`wire16980/A`); capacitance met | same |
| `fcu_top` IR drop at the bump points | 2% | 1.820% (VSS), 1.186% (VDD) | same |
| `fcu_top` routing and LVS | no marker, pass | both pass | same |
| `fcu_top` DRC | no marker outside the stock rules | 0 on 195 of 975 windows | same |
| `fcu_top` clock trees, the command's clocks check | 60 ps clock slew, port skew | 13 of 13 items pass | same |
| flat timing of the hierarchy | setup at SS, hold at SS and FF, both modes | mode func: setup at SS +3.5 ps (a bank 4 write data register; the broadcast valid into `u_port_3` +37.9 ps), hold at SS +30.0 ps and at FF +3.5 ps (`bm_depth_group[0]` into `u_local_state`); mode shift: hold at SS +6.0 ps and at FF +6.8 ps, setup met | same |
| slew in the flat design | Liberty, 320 ps | no pin over its limit at SS (218 on run `fcu_port_slew`) | same |
| Gray report, flat at SS | 64 buses, 600 ps, spread 200 ps | 64 buses pass | same, `runs/fcu_slew_repeat_gray_report.rst` |
| clock report, flat | core 600 ps, skew 100 ps; lanes 350 ps, skew 80 ps; cfg_clk 420 ps | **FAIL**: core_clk 520.6 to 622.3 ps over 28,605 sinks, skew 101.7 ps (open, `signoff/pending`); every lane and cfg_clk within limits | same |
| scan shift, four-state reset simulation | pass | scan shift passes through every chain of both levels; reset simulation passes on both final netlists | same |
| summed IR drop | 2.5% | 2.190% (partition 0.369%, top 1.820%) | same |
| SLVT share, each level | 35% or less | 0% at both levels (0 of 39,219 cells at the top): the flow uses LVT and RVT only | same |
| cell bus cycles, partition | exactly 2 | 2 | partition testbench |
| cell bus cycles, top | exactly 16 | 16 | top testbench |
| sweep cycles | 256 or less | 256 | top testbench `sweep` |
| depth report to readable flag | 4 cycles or less | 4 | top testbench `depth` |
| line and branch coverage | 90% | partition 100% and 100%; top 97.9% and 96.8% | partition `fcu_clean_signoff`, top `fcu_access_reset` |
| mutants caught | 26 of 30, 14 of 20 | partition 29 of 30 and 19 of 20 (`fcu_clean_signoff`); top 29 of 30 and 18 of 20 (`fcu_access_reset`) | as named |

The top's own logic is larger than planned (27,152 cells synthesized
in run `fcu_access_reset`, against 17,000 planned),
mostly the 16 crossbar skid
buffers, the eight stage-2 arbiters with their write registers, and the
read-ahead and result registers of the sweep and merge. Its hold repair
added 7,241 buffers up to the global route in run `fcu_access_reset`
(8,890 in run `fcu_tree_mean`).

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
of the hierarchy (setup at SS, hold at SS and FF, in both modes), the Gray bus and clock reports,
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
| `top-eco`, `top-skew-bad` | the top's ECO (its later stages, `5_4_skew` for hold at the partitions' outputs, `5_5_repair` for a net at a macro edge routed anew or five more router iterations, `5_6_unbuffer` for surplus hold buffers on setup misses, `5_7_slew`, `5_7_size` and `5_7_unbuffer` for the slew limit at the partition inputs and the setup misses it leaves, `5_8_hold` for registers above the tree's leaves and hold at TT in mode shift and `5_9_flat_hold` for hold at FF from the core-clock inputs counted from the hierarchy's mean, come with `top-final`); the edit list reader on a bad list |
| `top-tree-bad` | the reader of the partition registers' mean clock arrival on a broken file |
| `top-cluster-probe`, `top-marker-probe` | probes, not stages: the router's marker cluster at the bank 3 SRAM routed again; more router iterations on the ECO's database |
| `top-image`, `top-route-image`, `top-eco-image`, `port-route-image` | layout pictures under `runs/` and `doc/` |
| `signoff`, `signoff-port`, `signoff-top`, `handoff` | whole sign-off of every level and the hand-off views |
| `flat-timing`, `gray-report`, `clock-report`, `flat-drive-probe` | flat timing of the hierarchy (setup at SS, hold at SS and FF, each mode, and the slew count at SS), Gray bus and clock reports; a probe of flat setup with the broadcast valid drivers sized up, which ran on run `fcu_port_slew`'s layouts at commit 83e695c |
| `reset-sim`, `reset-sim-final`, `slvt-share`, `port-scan-shift`, `top-scan-shift`, `ir-sum` | the project's own checks; each is seen to fail on a bad input through its `-bad` target or `flat-checks-bad` |
| `model` | Murphi protocol models, outside CI |
| `ci` | the landing checks |

The top's stages read the partition's views from `PORT_VIEWS` (default
`build/fcu_port/views`, written from the partition's final database by
`make port-views PORT_VIEW_DB=6_final.odb`). The tree stages balance the
top's registers to the partition registers' mean clock arrival from each
pin, at SS with the derate, which `flow/fcu_port/tree_mean.tcl` measures on
the routed partition (`build/fcu_port/views/fcu_port_slow.tree`); the same
figure at FF (`fcu_port_fast.tree`) serves stage `5_9_flat_hold`. A new
partition view starts the top again from synthesis.

The top's mutant draw leaves the partition out (`[[mutants.keep]]` in
`signoff/fcu_top.toml`), because the partition has its own testbench and
passes its own mutant bars. The top's testbench still runs the RTL of all
eight partitions.

Open items, each with its figure, are listed in `signoff/pending`.
