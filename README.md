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

The top of run `fcu_top_turn_hold`, 381.1 by 244.1 um, routed: the
eight partitions in two rows, the north row R0 and the south row R180, the
spine between them with the ten SRAMs in one row and the top's own logic,
the cell bus port buffers in the 10.8 um west margin and the bus turn
buffers in the 12 um east column at the spine's height.

**Status: not signed off. Release 1.0 is not made: no tag `v1.0`
stands in this repository.** The RTL is frozen and both testbenches pass,
with coverage and mutants above their bars at both levels.

The partition `fcu_port` is signed off from a clean checkout. In run
`fcu_clean_signoff`, `make signoff` rebuilt it into an empty `build/`
from commit d461cee (its stages up to the detailed route) and commit
dd9001a (its ECO and every later stage; the two commits give the earlier
stages the same inputs). The command gave SIGNOFF PASS (27 checks) on its
final database and GDS at commit 37c7323, which records that run's
figures, and SIGNOFF PASS with `--release` on the same build; scan shift
passes through its 4 chains. Its first judgement, at commit dd9001a,
failed the `record` check alone, against the previous layout's figures.

The top `fcu_top` was last judged whole in run `fcu_top_turn_hold`
(commit 15f99b1, working build): SIGNOFF FAIL, with setup met on the
command's extraction and misses in hold (2.0 ps on one endpoint,
`cfg_clk_out` 5.7 ps in mode `shift`), slew at 51 pins, routing and LVS
at the router's 51 markers, one DRC marker, static drop (3.10% against
2%) and clock slew at 4 pins; flat timing of the hierarchy missed in
every session. Its rows below are from that run. The top of the clean run
(on commits d461cee and dd9001a, with the fixes of commits b4c5a2b to
3ae842c that no earlier top had) reached its global route at +14.5 ps of
setup on the estimate with 37 overflow edges, and its detailed route at
75 router markers, 66 of them at the upper pin-side corner of the bank 3
SRAM; the route's extraction read setup -41.8 ps and hold -11.5 ps in
mode func before the ECO, and after its threshold voltage swaps setup
-33.3 ps on 93 endpoints at SS, hold +0.3 ps at FF, `cfg_clk_out` +6.4
ps in mode `shift` and no slew miss (the flow's extraction). On its
final netlists the four-state reset simulation, the SLVT share (0%) and
the supply feed point check pass. The top has not been judged by the
command on this build;
nor have its scan shift, flat timing, the Gray and clock reports and
the summed IR drop been run on it (run record `fcu_clean_signoff`). Open items stand in
`signoff/pending`.

## Targets and results

Each figure names the run that made it. Timing is at the slow corner (SS,
0.63 V, 100 C) unless a fast-corner (FF) figure is named, with the 5% derate
and the uncertainties of the specification. The partition's figures are
the `signoff` command's, on its own extraction, from the clean run
`fcu_clean_signoff`; the top's rows are from run `fcu_top_turn_hold`, whose
partition was an earlier layout of the same RTL. The top's are the flow's,
on the global route's estimate, or the command's on the final database of
the ECO, as the table says.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `fcu_port` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; SIGNOFF PASS with `--release` | `fcu_clean_signoff`, commit 37c7323 (build of d461cee and dd9001a) |
| `fcu_port` setup and hold, routed | met in both modes at SS, TT and FF | setup +1.2 ps (func, SS); hold +8.7 ps (func and shift, FF) | same |
| `fcu_port` slew, capacitance | Liberty and SDC | worst slew 281.2 ps against 320 ps; capacitance met | same |
| `fcu_port` routing, DRC and LVS | no marker | 0 router markers, 0 DRC markers outside the stock rules, LVS passes | same |
| `fcu_port` static IR drop | 0.5% share of 2.5% | 0.369% | same |
| `fcu_port` clock trees | core 250 ps, lane 280 ps from the pin | core_clk mean 189.2 ps, skew 96.2 ps; lanes 104.0 to 113.8 ps mean | same |
| `fcu_port` cells and outline | about 24,000; at most 6,650 um2 | 24,493 synthesized; 4,259.4 um2 of cells; die 6,644.4 um2 | same |
| `fcu_top` outline | at most 93,100 um2, channels and column at most 12 um | 381.132 x 244.080 um = 93,025 um2, east column 11.988 um | `fcu_top_clock_mux` |
| `fcu_top` partition pins on tracks | every M4, M5 and M6 pin | floorplan check passes on both rows | same, `scripts/check_floorplan.tcl` |
| `fcu_top` global route | no overflow | 34 edges after 12 congestion iterations, most on M6 (open; the route admits 40) | `fcu_top_turn_hold` |
| `fcu_top` setup and hold, global route estimate | met | setup +40.4 ps (func, SS, repaired with a 40 ps margin); hold +10.0 ps (func, FF); 8,817 hold buffers | same |
| `fcu_top` core_clk tree, global route estimate | 600 ps, skew 100 ps flat | partition pins 358.3 to 371.3 ps; top registers mean 501.3 ps; partition registers 493.1 to 506.1 ps with the view's own latency | same |
| `fcu_top` cfg_clk insertion | 420 ps | 345.6 to 348.5 ps, global route estimate | same |
| `fcu_top` detailed route | no marker | 51 router markers after 12 iterations (M6 spacing 32, M6 shorts 12), against 72 in run `fcu_top_scan_tree_eco` (open) | same |
| `fcu_top` whole sign-off | SIGNOFF PASS | SIGNOFF FAIL; the failing groups are listed in the rows below | `fcu_top_turn_hold`, `make signoff`, commit 15f99b1, with its own checks run by their targets on the same build |
| `fcu_top` logic checks | pass | rtl, equiv, gatesim, bench, coverage, crossings and structure pass | same |
| `fcu_top` setup, the command's extraction | met | met in both modes at SS, TT and FF, after 65 threshold voltage swaps in the ECO | same |
| `fcu_top` hold, the command's extraction | met | -2.0 ps at FF on 1 endpoint (func and shift); `cfg_clk_out` -5.7 ps (shift, FF) (open) | same |
| `fcu_top` slew | 320 ps | 51 pins over at SS, worst 483.5 ps at `place5671/A`; the bus turn inputs have left the list (517 ps before) (open) | same |
| `fcu_top` IR drop at the bump points | 2% | 3.10% on VDD and 2.39% on VSS, worst at the SRAMs `u_local_state` and `u_merge` (6.08% at the bus turn before) (open) | same |
| `fcu_top` routing and LVS | no marker, pass | 51 routing misses at the router's markers; LVS 6 of 7 items, 10 shorts at those markers (open) | same |
| `fcu_top` DRC | no marker | 1 marker of M6.AUX.3 (M6 may not bend) at (211.12, 163.91) um, on the zero-capacity gcell row at the spine edge of `u_port_2`; 195 of 975 windows (open) | same |
| `fcu_top` clock trees, the command's clocks check | 60 ps of clock slew at the register pins | 11 of 13 items; clock slew 65.8 ps at TT at 4 of 4,540 register clock pins in bank 2 (open) | same |
| flat timing of the hierarchy | met in both modes at SS and FF | func SS setup: core_clk -65.8 ps on 131 endpoints, scan inputs into the first lane scan flops -54.0 ps; func FF hold -12.3 ps on 6; shift SS -26.5 ps on 8 reset paths; shift FF hold -54.4 ps on 164 lane Gray pointer paths inside the partitions (open) | same |
| Gray report, flat at SS | 64 buses, 600 ps, spread 200 ps | 64 buses pass; worst bit 267.9 ps, widest spread 38.5 ps | same, `runs/fcu_top_turn_hold_gray_report.rst` |
| clock report, flat | core 600 ps, skew 100 ps; lanes 350 ps, skew 80 ps; cfg_clk 420 ps | the report stops: no rising edge of core_clk at a lane synchronizer register on the net of the partition's core_clk pin (open) | same |
| scan shift, four-state reset simulation | pass | scan shift passes through every chain of both levels (47,392 registers at the top); reset simulation passes on both final netlists | same |
| summed IR drop | 2.5% | 3.461% (partition 0.360%, top 3.101%) (open) | same |
| cell bus cycles, partition | exactly 2 | 2 | partition testbench |
| cell bus cycles, top | exactly 16 | 16 | top testbench |
| sweep cycles | 256 or less | 256 | top testbench `sweep` |
| depth report to readable flag | 4 cycles or less | 4 | top testbench `depth` |
| line and branch coverage | 90% | partition 100% and 100% | `fcu_clean_signoff`, commit 37c7323 (build of d461cee and dd9001a) |
| mutants caught | 26 of 30, 14 of 20 | partition 29 of 30 and 19 of 20 | same |
| SLVT share, each level | 35% or less | 0% at both levels (0 of 40,497 cells at the top): the flow uses LVT and RVT only | `fcu_top_turn_hold`, `make signoff` |

The top's own logic is larger than planned (26,890 cells synthesized
against 17,000), mostly the 16 crossbar skid buffers, the eight stage-2
arbiters with their write registers, and the read-ahead and result
registers of the sweep and merge. Its hold repair added 8,990 buffers in
the release build of run `fcu_top_clock_mux`, 4,947 of them in mode
`shift`, 8,626 up to the global route in run `fcu_top_scan_tree_eco`, and
8,817 in run `fcu_top_turn_hold`.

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
on `fcu_top` beside it, and
then the project's own checks: scan shift through every chain of both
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
| `port-views` | partition LEF and Liberty, one corner a session |
| `port-check`, `port-early`, `port-signoff` | floorplan rules, early and whole sign-off of the partition |
| `top-synth`, `top-floorplan`, `top-place`, `top-timing`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-gds`, `top-early` | top stages and early sign-off |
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
