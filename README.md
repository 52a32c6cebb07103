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

The top after detailed placement (run `fcu_top_route`), 393.1 by 244.1 um:
the eight partitions in two rows, the north row R0 and the south row R180,
and the spine between them with the ten SRAMs in one row and the top's own
logic around them, coloured by unit (crossbar stage 1 green, banks yellow,
sweep, merge and broadcast cyan, local state magenta, register port red).
The cell bus port buffers stand in the 10.8 um west margin, and the bus
turns south in the 24 um east column.

**Status: not signed off.** The RTL is frozen at commit 0175859 and both
testbenches pass, with coverage and mutants above their bars at both levels.
The partition is routed, streamed to GDS and judged by a whole `signoff`
run, which is OPEN on one listed miss: slew 17.2 ps over its limit at three
pins after the route (run record `fcu_port_chain_end`). Its scan chains now
end on reset flags, so its four-state reset simulation passes. The top is
routed in detail for the first time, streamed to GDS and judged by a whole
`signoff` run (run record `fcu_top_column_route`), which is OPEN on nine
listed misses: mainly 5,570 router markers in the south row, where the
turned partitions' M6 pins lie 8 nm off the top's M6 tracks, setup
(-238.5 ps) and hold (-24.4 ps), and gate simulation. Open items stand in
`signoff/pending`.

## Targets and results

Each figure names the run that made it. Timing is at the slow corner (SS,
0.63 V, 100 C) unless a fast-corner (FF) figure is named, with the 5% derate
and the uncertainties of the specification. Routed figures are the
`signoff` command's, on extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `fcu_port` setup, routed | met at SS | +4.5 ps in mode func | `fcu_port_chain_end` |
| `fcu_port` hold, routed | met at SS and FF | func +33.9 ps SS, +10.8 ps FF; shift +13.5 ps SS, +0.7 ps FF | same |
| `fcu_port` slew, capacitance, fanout | Liberty and SDC | slew 337.2 ps at `output2172/A` against 320 ps, 3 pins over (open); capacitance met | same |
| `fcu_port` routing, DRC and LVS | no marker beyond a stock block's | 0 router markers, 0 DRC markers outside the stock rules, LVS passes | same |
| `fcu_port` static IR drop | 0.5% share of 2.5% | 0.358% | same |
| `fcu_port` clock trees | core 250 ps, lane 280 ps from the pin | core 200 to 249 ps, lanes 116 to 155 ps at SS; core mean 214.8 ps routed | `fcu_port_route_eb16`, `fcu_port_signoff_eco` |
| `fcu_port` cells | about 24,000 | 24,504 synthesized, 4,276.1 um2 of cells routed with tree, hold and port buffers | `fcu_port_chain_end` |
| `fcu_top` core_clk insertion and skew, flat | 600 ps, 100 ps | mean 540.2 ps, at most 587.6 ps; skew 511.2 ps, earliest sink at 76.4 ps (open) | `fcu_top_column_route`, `scripts/clock_report.tcl` |
| lane clock insertion, flat | 350 ps, skew 80 ps | at most 165.9 ps, skew at most 7.0 ps | same |
| `cfg_clk` insertion | 420 ps | at most 368.3 ps, flat at SS | same |
| `fcu_top` global route overflow | 0 | 1,111 (M7 503, M6 470), layer assignment beside the partitions (open) | `fcu_top_column_route` |
| `fcu_top` setup, hold, layout and decks | met | setup -238.5 ps in mode func; hold -22.6 ps at FF; 5,570 router markers, 11 DRC rules beyond a stock block's, 142 LVS shorts, mostly in the south row; slew over at 817 pins (open) | `fcu_top_column_route` |
| Gray pointer buses, per bus | 600 ps, spread 200 ps | 64 of 64 pass, worst 197.2 ps, spread 29.7 ps (routed, flat, SS) | `fcu_top_column_route`, `scripts/gray_report.tcl` |
| cell bus cycles, partition | exactly 2 | 2 | partition testbench, commit 414a0ff |
| cell bus cycles, top | exactly 16 | 16 | top testbench, commit 1ca06dc |
| sweep cycles | 256 or less | 256 | top testbench `sweep`, commit 1ca06dc |
| depth report to readable flag | 4 cycles or less | 4 | top testbench `depth`, commit 1ca06dc |
| SLVT share, each level | 35% or less | 0% at both levels: 0 of 29,870 partition cells, 0 of 35,776 top cells (final databases) | `scripts/slvt_share.tcl` |
| line and branch coverage | 90% | partition 100% and 100%; top 97.9% and 96.3% | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 | partition 29 of 30 and 19 of 20; top 29 of 30 and 18 of 20 | `signoff --only mutants` |
| four-state reset simulation | no unknown control output | passes on RTL and synthesized netlists and on the partition's final netlist; fails on the top's final netlist, where `scan_out` is unknown after reset (open) | `scripts/reset_sim.sh` |
| scan shift | every chain | the partition's 4 chains (5,357 registers) and the top's 8 chains of 5,924 registers each, partitions' chains included (47,392), on the final netlists | `fcu_port_chain_end`, `fcu_top_column_route`, `scripts/scan_shift.sh` |
| summed static IR drop | 2.5% | partition 0.358% + top 1.80% = 2.16% | `scripts/ir_sum.py` |
| flat timing of the hierarchy | met in both modes | func SS setup -238.5 ps; func FF hold -22.6 ps; shift FF hold -76.1 ps; shift SS met (open) | `scripts/flat_timing.tcl` |

The top's own logic is larger than planned (29,659 placed cells against
17,000), mostly the 16 crossbar skid buffers, the eight stage-2 arbiters with
their write registers, and the read-ahead and result registers of the sweep
and merge. The whole unit as placed is about 8 x 24,766 + 29,659 = 227,800
cells, against the planned 209,000.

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
`build/fcu_port/views`). The recorded top runs used a snapshot of the
routed partition's views, `make top-gds PORT_VIEWS=build/fcu_top/port_routed
-o build/fcu_top/1_synth.v`, so a new partition view does not start the top
again from synthesis; any other top target given without them does.

The top's mutant draw leaves the partition out (`[[mutants.keep]]` in
`signoff/fcu_top.toml`), because the partition has its own testbench and
passes its own mutant bars. The top's testbench still runs the RTL of all
eight partitions.

Open items, each with its figure, are listed in `signoff/pending`.
