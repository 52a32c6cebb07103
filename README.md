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

**Status: not signed off.** The RTL, both testbenches and both levels through
detailed placement are in place, with placed setup met on every clock. Clock trees, routing, GDS and the full `signoff` run
have not been made yet, so every layout, power and deck check is open.

## Targets and results

Each figure names the run that made it. Placed timing is at the slow corner
(SS, 0.63 V, 100 C) with the 5% derate and the setup uncertainties, on ideal
clocks and estimated wires.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `fcu_port` core_clk setup, placed | WNS > -50 ps | +42.7 ps | `fcu_port_place_eb16`, rerun on commit 414a0ff |
| `fcu_port` lane clocks setup, placed | met | +424.5 ps worst | same |
| `fcu_port` Gray bus and crossing bounds (600 ps), placed | met | +275.8 ps | same |
| `fcu_port` test_clk setup (shift), placed | met | +4,903 ps | `fcu_port_place_eb16` |
| `fcu_port` cells as placed | about 24,000 | 24,766 (EB_DEPTH 16) | `fcu_port_place_eb16` |
| `fcu_top` core_clk setup, placed | WNS > -50 ps | +10.1 ps | `fcu_top_place_units` |
| `fcu_top` cfg_clk and cfg_clk_out setup, placed | met | +615.7 and +567.9 ps | `fcu_top_place_units` |
| `fcu_top` lane clocks setup, placed | met | +414.9 ps | `fcu_top_place_units` |
| `fcu_top` own cells as placed | about 17,000 planned | 29,659 | `fcu_top_place_units` |
| cell bus cycles, partition | exactly 2 | 2 | partition testbench, commit 414a0ff |
| cell bus cycles, top | exactly 16 | 16 | top testbench, commit 414a0ff |
| sweep cycles | 256 or less | 256 | top testbench `sweep`, commit 414a0ff |
| depth report to readable flag | 4 cycles or less | 4 | top testbench `depth`, commit 414a0ff |
| SLVT share, each level | 35% or less | 0% at both levels | `scripts/slvt_share.tcl` on both placed runs |
| line and branch coverage | 90% | partition 100% and 100%; top 97.9% and 96.3% | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 | partition 29 of 30 and 19 of 20; top 29 of 30 and 18 of 20 | `signoff --only mutants` on the partition (commit 414a0ff) and the top (this commit's testbench) |
| four-state reset simulation | no unknown control output | passes on RTL and synthesized netlists | `scripts/reset_sim.sh` |
| hold, clock trees, Gray bus report, IR drop, DRC, LVS | specification | not run | first layout pass |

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
| `top-synth`, `top-floorplan`, `top-place`, `top-timing`, `top-early` | top stages and early sign-off |
| `reset-sim`, `slvt-share` | the project's own checks |
| `model` | Murphi protocol models, outside CI |
| `ci` | the landing checks |

The top's mutant draw leaves the partition out (`[[mutants.keep]]` in
`signoff/fcu_top.toml`), because the partition has its own testbench and
passes its own mutant bars. The top's testbench still runs the RTL of all
eight partitions.

Open items, each with its figure, are listed in `signoff/pending`.
