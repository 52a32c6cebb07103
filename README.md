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

The top of run `fcu_top_scan_tree_eco`, 381.1 by 244.1 um, routed: the
eight partitions in two rows, the north row R0 and the south row R180, the
spine between them with the ten SRAMs in one row and the top's own logic,
the cell bus port buffers in the 10.8 um west margin and the bus turn in
the 12 um east column.

**Status: not signed off.** The RTL is frozen and both testbenches pass,
with coverage and mutants above their bars at both levels. The partition
`fcu_port` is signed off: its whole `signoff` run gives SIGNOFF PASS (run
record `fcu_port_input_hold`, commit 5da75ea). The top `fcu_top` has its
clock multiplexers beside the partition pins, one `core_clk` tree, the
12 um east column, the partitions' pins on the top's tracks and a buffered
`scan_mode` tree. Its release build of run `fcu_top_scan_tree_eco` routed
with 72 router markers, and the command's timing and electrical checks on
the route database miss setup by 49.9 ps (132 endpoints), hold by 11.0 ps
and slew at 282 pins, and its static drop is 6.08% at the east column
against 2%. Threshold voltage swaps alone met setup on a probe of that
database. The ECO on the routed database was stopped: an ECO
of about 400 cells did not converge in its route (run record
`fcu_top_scan_tree_eco`, section 4). No whole `signoff` run has judged the
top yet. Open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that made it. Timing is at the slow corner (SS,
0.63 V, 100 C) unless a fast-corner (FF) figure is named, with the 5% derate
and the uncertainties of the specification. The partition's figures are
the `signoff` command's, on its own extraction. The top's are the flow's,
on the global route's estimate, or the command's on the route database,
as the table says.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `fcu_port` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | `fcu_port_input_hold` |
| `fcu_port` setup and hold, routed | met in both modes at SS, TT and FF | setup +26.1 ps (func, SS); hold +11.2 ps (func and shift, FF) | same |
| `fcu_port` slew, capacitance | Liberty and SDC | worst slew 269.9 ps against 320 ps; capacitance met | same |
| `fcu_port` routing, DRC and LVS | no marker | 0 router markers, 0 DRC markers outside the stock rules, LVS passes | same |
| `fcu_port` static IR drop | 0.5% share of 2.5% | 0.360% | same |
| `fcu_port` clock trees | core 250 ps, lane 280 ps from the pin | core_clk mean 188.0 ps, skew 90.5 ps; lanes 104 to 114 ps mean | same |
| `fcu_port` cells and outline | about 24,000; at most 6,650 um2 | 24,493 synthesized; 4,262.3 um2 of cells; die 6,644.4 um2 | same |
| `fcu_top` outline | at most 93,100 um2, channels and column at most 12 um | 381.132 x 244.080 um = 93,025 um2, east column 11.988 um | `fcu_top_clock_mux` |
| `fcu_top` partition pins on tracks | every M4, M5 and M6 pin | floorplan check passes on both rows | same, `scripts/check_floorplan.tcl` |
| `fcu_top` global route | no overflow | 34 edges after 12 congestion iterations, 12 of them one net on the zero-capacity row at the spine edge of `u_port_2` (open; the route admits 40) | `fcu_top_scan_tree_eco` |
| `fcu_top` setup and hold, global route estimate | met | setup +41.0 ps (func, SS, repaired with a 40 ps margin); hold +10.0 ps (func, FF) | same |
| `fcu_top` core_clk tree, global route estimate | 600 ps, skew 100 ps flat | partition pins 358.2 to 371.2 ps; top registers mean 501.9 ps; partition registers 493.0 to 506.0 ps with the view's own latency | same |
| `fcu_top` cfg_clk insertion | 420 ps | 345.5 to 348.3 ps, global route estimate | same |
| `fcu_top` detailed route | no marker | 72 router markers after 12 iterations (M6 spacing 28, M6 shorts 20), against 62 in run `fcu_top_clock_mux` (open) | same |
| `fcu_top` logic checks on a final netlist | pass | rtl, equiv and gatesim pass; four-state reset simulation passes; scan shift through 8 chains of 47,392 registers passes | `fcu_top_clock_mux` probe |
| `fcu_top` routed timing and electrical, the command's extraction | met | setup -49.9 ps on 132 endpoints (func, SS); hold -11.0 ps (func and shift, FF) and -5.1 ps at `cfg_clk_out` (shift, FF); slew over 320 ps at 282 pins, worst the bus nets into the turn buffers (517 ps); the `scan_mode` net is buffered (open) | `fcu_top_scan_tree_eco`, route database, `signoff --only` |
| `fcu_top` clock slew, the command's clocks check | 60 ps at the register pins | 65.6 ps at TT at 5 of 4,540 pins in bank 2; 11 of 13 items pass (open) | `fcu_top_scan_tree_eco`, route database, `signoff --only` |
| `fcu_top` IR drop at the bump points | 2% | 6.08% on VDD, worst at the bus turn buffers in the east column, whose M6 and M7 straps the supply stage takes off (open) | `fcu_top_scan_tree_eco`, route database, `signoff --only` |
| `fcu_top` LVS | pass | 6 of 7 items pass; 7 shorts at the router's markers (open) | same |
| `fcu_top` DRC | no marker | 2 markers of M6.AUX.3 (M6 may not bend) at the bus turn (open) | `fcu_top_scan_tree_eco`, route database, `signoff --only` |
| `fcu_top` whole sign-off | SIGNOFF PASS | not yet run | |
| cell bus cycles, partition | exactly 2 | 2 | partition testbench |
| cell bus cycles, top | exactly 16 | 16 | top testbench |
| sweep cycles | 256 or less | 256 | top testbench `sweep` |
| depth report to readable flag | 4 cycles or less | 4 | top testbench `depth` |
| line and branch coverage | 90% | partition 100% and 100% | `fcu_port_input_hold` |
| mutants caught | 26 of 30, 14 of 20 | partition 29 of 30 | same |
| SLVT share, each level | 35% or less | 0%: the flow uses LVT and RVT only | `VT` setting |
| flat timing, clock and Gray reports, summed IR drop | met | not yet run on the release build | |

The top's own logic is larger than planned (26,890 cells synthesized
against 17,000), mostly the 16 crossbar skid buffers, the eight stage-2
arbiters with their write registers, and the read-ahead and result
registers of the sweep and merge. Its hold repair added 8,990 buffers in
the release build of run `fcu_top_clock_mux`, 4,947 of them in mode
`shift`, and 8,626 up to the global route in run `fcu_top_scan_tree_eco`.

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
the committed files, runs `signoff` on `fcu_port` and then on `fcu_top`, and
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
