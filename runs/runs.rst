.. ============================================================================
.. runs.rst  table of implementation runs
.. ============================================================================

=====================
Cringle-FCU run table
=====================

1 Runs
======

Every run that decided something is listed below, with its own record in this
folder. Timing is setup at the slow corner (SS, 0.63 V, 100 C) with the 5%
derate and the setup uncertainty of each clock. Hold, overflow and DRC are
given only once the stage that measures them has run; DRC counts the
router's markers. The routed
partition's figures are the sign-off command's, on extracted parasitics, and
its hold figure is the worst of both modes (mode func alone is +7.8 ps at
FF).

=====================  ==========  ============  ========  ========  ======  ========  =====  ===================
Run                    Level       Stage         WNS (ps)  TNS (ps)  Hold    Overflow  DRC    Area
=====================  ==========  ============  ========  ========  ======  ========  =====  ===================
fcu_port_place_eb16    fcu_port    detailed      +42.8     0         n/a     n/a       n/a    3,332 um2 cells,
                                   placement     core_clk                                      core 6,297 um2
fcu_top_place_units    fcu_top     detailed      +10.1     0         n/a     n/a       n/a    4,444 um2 cells,
                                   placement     core_clk                                      core 90,087 um2
fcu_port_route_eb16    fcu_port    routed,       +26.9     0         -40.0   0         0      4,205 um2 cells,
                                   sign-off      core_clk            shift                    core 6,297 um2
fcu_top_cts_grt        fcu_top     global        -3153.8   -3709506  -297.0  42,241    n/a    4,772 um2 cells,
                                   route         core_clk            fast                      core 90,087 um2
fcu_port_signoff_eco   fcu_port    routed, ECO,  -5.0      -75.9     +5.9    0         0      4,266 um2 cells,
                                   sign-off      core_clk            shift                    core 6,297 um2
fcu_top_route          fcu_top     global        n/a       n/a       n/a     4,312     n/a    n/a,
                                   route                                                       die 393.1 x 244.1 um
fcu_port_chain_end     fcu_port    routed,       +4.5      0         +0.7    0         0      4,276 um2 cells,
                                   sign-off      core_clk            shift                    core 6,297 um2
fcu_top_column_route   fcu_top     routed,       -238.5    -145,600  -22.6   1,111     5,570  4,706 um2 cells,
                                   sign-off      core_clk            fast                     die 393.1 x 244.1 um
fcu_port_clock_pins    fcu_port    routed,       +29.7     0         -0.0    0         0      4,238 um2 cells,
                                   sign-off      core_clk            shift                    core 6,297 um2
fcu_port_input_hold    fcu_port    routed,       +26.1     0         +11.2   0         0      4,262 um2 cells,
                                   sign-off      core_clk            fast                     core 6,297 um2
fcu_top_clock_mux      fcu_top     probe,        -30.5     -201.0    +7.3    58        264    5,047 um2 cells,
                                   global route  core_clk            fast                     die 381.1 x 244.1 um
fcu_top_clock_mux      fcu_top     routed,       -59.2     -10,350   -11.9   0         62     5,362 um2 cells at
                                   route db      core_clk            shift                    global route,
                                                                                              die 381.1 x 244.1 um
fcu_top_scan_tree_eco  fcu_top     global        +41.0     0         +10.0   34        n/a    5,350 um2 cells,
                                   route         core_clk            fast                     die 381.1 x 244.1 um
fcu_top_scan_tree_eco  fcu_top     routed,       -49.9     -1,001    -11.0   34        72     5,350 um2 cells at
                                   route db      core_clk            fast                     global route,
                                                                                              die 381.1 x 244.1 um
fcu_top_turn_hold      fcu_top     global        +40.4     0         +10.0   34        n/a    5,402 um2 cells,
                                   route         core_clk            fast                     die 381.1 x 244.1 um
fcu_top_turn_hold      fcu_top     routed, ECO,  +2.4      0         -2.0    34        51     5,402 um2 cells at
                                   sign-off      core_clk            fast                     global route,
                                                                                              die 381.1 x 244.1 um
fcu_clean_signoff      fcu_port    routed, ECO,  +1.2      0         +8.7    0         0      4,259 um2 cells,
                                   sign-off      core_clk            fast                     core 6,297 um2
fcu_clean_signoff      fcu_top     global        +14.5     0         +10.0   37        n/a    5,341 um2 cells,
                                   route         core_clk            fast                     die 381.1 x 244.1 um
fcu_clean_signoff      fcu_top     routed,       -41.8     n/a       -11.5   37        75     5,341 um2 cells at
                                   extracted,    core_clk            fast                     global route,
                                   before ECO                                                 die 381.1 x 244.1 um
fcu_clean_signoff      fcu_top     routed, ECO,  -33.3     n/a       +0.3    37        75     5,341 um2 cells at
                                   flow's        core_clk            fast                     global route,
                                   extraction                                                 die 381.1 x 244.1 um
fcu_clean_signoff      fcu_top     routed, ECO,  -33.3     -797.2    +0.3    37        75     5,013 um2 cells,
                                   sign-off      core_clk            fast                     die 381.1 x 244.1 um
fcu_top_skew_probe     fcu_top     routed,       -56.1     n/a       -15.6   n/a       18     probe: clock pin
                                   moves,        core_clk            fast                     moves, route of
                                   extracted                                                  10 iterations
fcu_top_skew_probe     fcu_top     cluster       n/a       n/a       n/a     n/a       7,359  probe: 760 nets
                                   reroute                                                    routed again, 1
                                                                                              iteration
fcu_top_skew_probe     fcu_top     routed, 5     -33.1     n/a       +0.3    n/a       27     probe: no net
                                   more router   core_clk            fast                     edited, extracted
                                   iterations
fcu_clean_signoff      fcu_top     routed, 5_5   -33.1     -792.2    +0.3    37        27     5,013 um2 cells,
                                   repair,       core_clk            fast                     die 381.1 x 244.1 um
                                   sign-off
fcu_top_spread_probe   fcu_top     global        +26.6     0         +9.8    0         n/a    5,291 um2 cells,
                                   route         core_clk            fast                     SRAM back gap
                                                                                              18.144 um
fcu_top_spread_probe   fcu_top     routed,       -22.0     -108.6    -8.3    0         0      SRAM back gap
                                   before ECO,   core_clk            shift                    18.144 um, 9
                                   --only slack                                               iterations
fcu_top_views_probe    fcu_top     global        +9.9      0         n/a     35        n/a    views with each
                                   route         core_clk                                     corner's clock
                                                                                              transition
fcu_spread_signoff     fcu_top     routed, ECO,  +2.1      0         +0.19   0         0      4,990 um2 cells;
                                   sign-off      core_clk            fast                     SIGNOFF FAIL on
                                   (e612edf)                                                  record only
fcu_derated_views      fcu_top     routed, ECO,  +5.4      0         +1.3    0         0      derated views;
                                   sign-off      core_clk                                      ir 2.541% (fail),
                                                                                               flat -50.9 ps
fcu_tree_mean          fcu_top     global        -38.0     -320.8    +10.0   0         n/a    top balanced to
                                   route         core_clk            fast                     partitions' mean
fcu_tree_mean          fcu_top     routed, ECO,  +5.4      0         -1.7    0         0      run A: SIGNOFF FAIL
(run A)                            sign-off      core_clk            shift                    on slack, clocks;
                                   (796b499)                         TT                       flat met
fcu_tree_mean          fcu_port    routed,       +7.1      0         +8.9    0         0      4,271 um2 cells;
(run B)                            sign-off      core_clk            fast                     SIGNOFF PASS
fcu_tree_mean          fcu_top     routed, ECO,  +5.4      0         +0.28   0         0      5,035 um2 cells;
(run B)                            5_7_hold,     core_clk            fast                     SIGNOFF PASS; flat
                                   sign-off                                                   met; clock report
                                   (85dae05)                                                  fails
fcu_access_reset       fcu_top     global        -9.0      -27.4     +10.0   0         n/a    register port fix;
                                   route         core_clk            fast                     7,241 hold buffers
fcu_access_reset       fcu_port    routed,       +1.2      0         +8.7    0         0      4,259 um2 cells;
                                   sign-off      core_clk            fast                     SIGNOFF PASS
fcu_access_reset       fcu_top     routed, ECO,  +3.6      0         +5.7    0         0      4,970 um2 cells;
                                   sign-off      core_clk            fast                     SIGNOFF PASS; flat
                                   (9ce88f8)                                                  -7.0 / -8.3 ps,
                                                                                              clock report fails
fcu_port_slew          fcu_top     5_7_slew,     -160.4    -8266.2   -1.9    0         0      attempt 1, whole
(attempt 1)                        flat on the   core_clk            shift                    design repaired; 41
                                   command's                         SS                       pins over slew
                                   extraction
                                   (530b656)
fcu_port_slew          fcu_top     routed, ECO,  +3.6      0         +5.7    0         0      4,971 um2 cells;
                                   flat hold     core_clk            fast                     SIGNOFF PASS; flat
                                   stage,                                                     -7.0 ps setup,
                                   sign-off                                                   hold met, 218 slew
                                   (83e695c)                                                  misses
fcu_slew_repeat        fcu_top     5_7_slew      -35.6     -40.3     +6.8    0         0      attempt 3, scan
(attempt 3)                        repeaters,    core_clk            fast                     repeaters; 1 pin
                                   sign-off                                                   over slew; stopped
                                   (41f1aad)
fcu_slew_repeat        fcu_top     routed, ECO,  +3.5      0         +6.8    0         0      5,042 um2 cells;
                                   5_7_size,     core_clk            fast                     SIGNOFF PASS; flat
                                   sign-off                                                   met, 0 slew misses;
                                   (10263eb)                                                  clock report fails
=====================  ==========  ============  ========  ========  ======  ========  =====  ===================

The two placement runs use ideal clocks and wire estimates from the
placement. The top's global route uses propagated clocks and global-route
wire estimates, and its overflow lies almost all at the west edge beside
`u_port_0`, where the cell bus enters through a 4.32 um margin. The
partition's first placement at depth 8 (-151.9 ps before the message builders
moved to the spine band) and the top's first placement with the partition's
pre-tree views (-1,911.7 ps from a 2.1 ns clock arc in the views) are recorded
in the sections on problems of the two run records.

Run `fcu_top_route` widened the west margin and the east column, rebuilt the
top's clock roots and repaired hold in four sessions. Its global route was
stopped in the repair that follows it, so its timing on the routed estimate
is given only as the hold misses that the repair found.

Run `fcu_port_chain_end` ends each scan chain on a valid flag with a reset
and skips the ECO when hold is met on the extracted wires; its sign-off is
OPEN on slew alone. Run `fcu_top_column_route` takes the supply straps off
M7 in the bus column and routes the top in detail for the first time, with
6 router iterations; its figures are the sign-off command's on the routed
top, whose markers lie mostly in the south row.

Run `fcu_port_clock_pins` builds the partition without its clock
multiplexers and missed hold in mode shift by 0.13 fs. Run
`fcu_port_input_hold` gives the functional inputs 8 ps more hold before
the route and is the first SIGNOFF PASS of the partition.

Run `fcu_top_clock_mux` builds the top with the clock multiplexers beside
the partition pins and the 12 um column. Its probe row gives the global
route's estimate and the probe's detailed route markers after 6
iterations; its release row gives the command's slack checks on the route
database before the ECO (`--only`) and the markers after 12 iterations.

Run `fcu_top_scan_tree_eco` gives the `scan_mode` net a port buffer and a
tree, routes the whole design again after a balance buffer comes off,
repairs setup on the global route with a 40 ps margin and takes the ECO's
edits to threshold voltage first. Its routed row gives the command's
checks on the route database (`--only`); its ECO's route was found not to
converge on a probe and was not run on the release build.

Run `fcu_top_turn_hold` places the bus turn buffers at the spine's
height, repairs hold at the global route with an extra margin on the paths
that the partitions launch, and makes an ECO of threshold voltage swaps
alone. Its routed row gives the command's whole run on the top from
`make signoff` (commit 15f99b1, working build): SIGNOFF FAIL, with setup
met for the first time at the top (+2.4 ps at SS). Its hold figure is
mode func at FF; `cfg_clk_out` misses by 5.7 ps in mode shift at FF.

Run `fcu_clean_signoff` is `make signoff` from a clean checkout into an
empty `build/`, at commits d461cee and dd9001a (the partition's ECO stage
changed after its first attempt failed; the stages before it were kept).
Its partition row gives the command's whole run (SIGNOFF PASS at commit
37c7323, also with `--release`). Its top rows give the flow's global
route estimate and the ECO stage's readings of the route's extraction in
mode func before and after its threshold voltage swaps (the TNS was not
printed); the top had not been
judged by the command when this table was last changed. Its sign-off row
is the command's whole run on the top in `make signoff` at commit 5cd4452
(same build): SIGNOFF FAIL, open on routing, LVS and setup. Its last
judgement, at commit 801d606 after the stage `5_4_skew` of commit df16a5b
(5 threshold voltage swaps), read the same slack, markers and shorts, with
`levels` passing and only `record` failing besides.

Run `fcu_top_skew_probe` holds probes on that routed top: clock pin moves
for the setup misses (the flow's extraction of their routed database, one
corner a session, and the router's markers after the 10 iterations of
their route), a reroute of the bank 3 marker cluster (markers after its
first iteration), neither of which went into the flow, and five more
router iterations with no net edited (its extraction, one corner a
session), which became the stage `5_5_repair`.

Run `fcu_clean_signoff`'s row after the stage `5_5_repair` is the
command's run on the top in `make signoff` at commit e93eb49, in the same
folder; its constraint checks timed out there and were judged again at
commit 9b81738 (section 8 of its record). Runs `fcu_top_spread_probe` and
`fcu_top_views_probe` are probes on copies of that build: the first
spreads the SRAM row over the spine and was built from the floorplan
through its detailed route (its routed row is the command's slack check
alone on the route database), the second writes the partition's views with each corner's clock transition
and was built from the clock tree to the global route, judged on its
estimate.

Run `fcu_spread_signoff` is `make signoff` at commits 0a86f4d and
e612edf: the top built again with the SRAM row spread, the early fast
view and the cfg_clk balance, then the stage `5_6_unbuffer`. Its row is
the command's run on the top at e612edf.

Run `fcu_derated_views` traces the flat miss at the `tx_ready` inputs to
the partition views' check arcs, which `write_timing_model` writes without
derate, and is `make signoff` at commits 5505007, cae0a27 and 1da8671 in
one clone and build folder: the partition's views written again with
derated check arcs, and the top built again on them. Its row gives the
command's run on that top (SIGNOFF FAIL on ir and record; slack, routing,
LVS and DRC pass; hold +1.3 ps) and flat timing.

Run `fcu_tree_mean` rebuilds both levels from a clean checkout on a new
build machine (every earlier build folder was lost with the old one). The
top's tree stages balance its registers to the partition registers' mean
arrival, derated, which `flow/fcu_port/tree_mean.tcl` measures on the
routed partition; the derated input checks take each table's largest arc.
Run A is `make signoff` at commit 796b499 (after a first attempt at
e26d5be stopped at the route entry, -38.0 ps, the global route row), run B
`make signoff` at 85dae05 in a copy of run A's folder, with the new stage
`5_7_hold`. Run B is the release run (tag `v1.0` on commit 8f7d254): both levels SIGNOFF PASS, flat timing
met in both modes at SS and FF, the flat clock report failing on core_clk.

Run `fcu_port_slew` is `make signoff` at commit 83e695c in the clone and
folder of run `fcu_access_reset`, after two attempts at a stage that holds
the partition inputs to the kit's slew limit (530b656, 69d1dee), which
stays out of the chain. Stage `5_9_flat_hold` counts hold from the
core-clock inputs from the hierarchy's mean: flat hold at FF now passes,
while flat setup at SS and the new flat slew count fail.

Run `fcu_slew_repeat` is `make signoff` at commit 10263eb in a new clone
over the folder of run `fcu_port_slew`. Stage `5_7_slew` returns to the
chain with repeaters on the partitions' scan input nets and `scan_mode`
repaired; its first layout (41f1aad) missed setup by 35.6 ps on the
broadcast valid at the top, which stage `5_7_size` mends by sizing up two
cells. Both levels SIGNOFF PASS, flat timing passes in both modes with no
pin over its slew limit, and the clock report fails on core_clk.
