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

![fcu_top placed](doc/fcu_top_placed.png)

The top after detailed placement (run `fcu_top_place_units`), 374.5 by
244.1 um: the eight partitions in two rows, the north row R0 and the south
row R180, and the spine between them with the ten SRAMs in one row and the
top's own logic around them.

**Status: not signed off.** The RTL and both testbenches pass, with
coverage and mutants above their bars at both levels. The partition is routed
and streamed to GDS, and its whole `signoff` run fails only on hold in mode
`shift`, the slew of the `scan_mode` net and the missing run record. The top
has its clock trees and a global route that overflows at the cell bus entry,
so its layout, power and deck checks are open. Open items stand in
`signoff/pending`.

## Targets and results

Each figure names the run that made it. Placed timing is at the slow corner
(SS, 0.63 V, 100 C) with the 5% derate and the setup uncertainties, on ideal
clocks and estimated wires.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `fcu_port` setup, all clocks, routed | met at SS | core_clk +26.9 ps, TNS 0 | `fcu_port_route_eb16`, sign-off (commit 38ad465) |
| `fcu_port` hold, mode func | met at SS and FF | +23.4 ps SS, +7.8 ps FF | same |
| `fcu_port` hold, mode shift | met | -40.0 ps SS, -22.4 ps FF (open) | same |
| `fcu_port` slew, capacitance, fanout | Liberty and SDC | 19 `scan_mode` pins at 338.3 ps against 320 ps (open) | same |
| `fcu_port` routing and DRC | no marker beyond a stock block's | 0 router markers, 0 DRC markers outside the stock rules | same |
| `fcu_port` static IR drop | 0.5% share of 2.5% | 0.353% | same |
| `fcu_port` clock trees | core 250 ps, lane 280 ps from the pin | core 200 to 249 ps, lanes 116 to 155 ps at SS | `fcu_port_route_eb16` |
| `fcu_port` cells | about 24,000 | 24,504 synthesized, 29,018 routed with tree, hold and port buffers | same |
| `fcu_top` core_clk setup | met at SS | +9.8 ps after the tree and repair; -3,153.8 ps on the overflowing global route (open) | `fcu_top_cts_grt` |
| `fcu_top` core_clk insertion and skew, flat | 600 ps, 100 ps | 543 ps, about 70 ps | `fcu_top_cts_grt` |
| lane clock insertion, flat | 350 ps | 171 ps with the derate | `fcu_top_cts_grt` |
| `cfg_clk` insertion | 420 ps | 847 ps (open) | `fcu_top_cts_grt` |
| `fcu_top` global route overflow | 0 | 42,241, almost all at the west cell bus entry (open) | `fcu_top_cts_grt` |
| Gray pointer buses, per bus | 600 ps, spread 200 ps | 64 of 64 pass, worst 126.6 ps, spread 19.5 ps (before routing) | `scripts/gray_report.tcl` |
| cell bus cycles, partition | exactly 2 | 2 | partition testbench, commit 414a0ff |
| cell bus cycles, top | exactly 16 | 16 | top testbench, commit 1ca06dc |
| sweep cycles | 256 or less | 256 | top testbench `sweep`, commit 1ca06dc |
| depth report to readable flag | 4 cycles or less | 4 | top testbench `depth`, commit 1ca06dc |
| SLVT share, each level | 35% or less | 0% at both levels | `scripts/slvt_share.tcl` |
| line and branch coverage | 90% | partition 100% and 100%; top 97.9% and 96.3% | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 | partition 29 of 30 and 19 of 20; top 29 of 30 and 18 of 20 | `signoff --only mutants` |
| four-state reset simulation | no unknown control output | passes on RTL and synthesized netlists | `scripts/reset_sim.sh` |
| scan shift | every chain | the partition's 4 chains pass on its final netlist | `scripts/scan_shift.sh` |
| flat timing of the hierarchy | met in both modes | not run on routed data (open) | `scripts/flat_timing.tcl` |

The top's own logic is larger than planned (29,659 placed cells against
17,000), mostly the 16 crossbar skid buffers, the eight stage-2 arbiters with
their write registers, and the read-ahead and result registers of the sweep
and merge. The whole unit as placed is about 8 x 24,766 + 29,659 = 227,800
cells, against the planned 209,000.

## Test command

    bash .ci/run

This runs `make ci`: the function checks of both levels through the `signoff`
command (lock, design, bench and mutants), the partition flow through
detailed placement with its timing gates, `signoff run --early` on the placed
partition and on the top's synthesized netlist, and the floorplan check. It
takes about 15 minutes on 15 cores.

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
| `scripts/` | CI, floorplan check, reset simulation, SLVT share |

## Make targets

| Target | Builds |
|---|---|
| `port-synth`, `port-floorplan`, `port-gpl`, `port-place`, `port-timing` | partition stages |
| `port-views` | partition LEF and Liberty for each corner |
| `port-check`, `port-early` | floorplan rules and early sign-off of the placed partition |
| `port-scan`, `port-cts`, `port-grt`, `port-route`, `port-final`, `port-gds`, `port-signoff` | partition back end and its whole sign-off run |
| `top-synth`, `top-floorplan`, `top-place`, `top-timing`, `top-cts`, `top-grt`, `top-early` | top stages and early sign-off |
| `flat-timing`, `gray-report`, `clock-report` | flat timing, Gray bus and clock reports of the hierarchy |
| `reset-sim`, `slvt-share`, `port-scan-shift` | the project's own checks |
| `model` | Murphi protocol models, outside CI |
| `ci` | the landing checks |

The top's mutant draw leaves the partition out (`[[mutants.keep]]` in
`signoff/fcu_top.toml`), because the partition has its own testbench and
passes its own mutant bars. The top's testbench still runs the RTL of all
eight partitions.

Open items, each with its figure, are listed in `signoff/pending`.
