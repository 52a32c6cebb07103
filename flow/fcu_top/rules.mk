# ----------------------------------------------------------------------------
# rules.mk  fcu_top implementation stages and reports
# ----------------------------------------------------------------------------

TOP         := build/fcu_top
TOP_ORFS    := $(TOP)/orfs
TOP_SYNTH   := $(TOP_ORFS)/results/asap7/fcu_top/base
TOP_THREADS := 6
TOP_VT      ?= LVT RVT
PORT_VIEWS  ?= build/fcu_port/views
TOP_RTL     := $(if $(wildcard designs/fcu_top.json),$(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/fcu_top.json"))["files"] if "/port/" not in f))'),$(wildcard rtl/fcu_pkg.sv rtl/lib/*.sv rtl/top/*.sv))
TOP_TCL     := $(wildcard flow/common/*.tcl) flow/fcu_top/settings.tcl flow/fcu_top/views.tcl
TOP_IDEAL   := $(TOP)/ideal_views
TOP_VIEWS   := $(TOP_IDEAL)/fcu_port.lef $(TOP_IDEAL)/fcu_port_slow.lib $(TOP_IDEAL)/fcu_port_fast.lib

# The platform's own list is overwritten from here, with DFFHQx4 added.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ENV     := FLOW_HOME=$(FLOW_HOME) FCU_VT="$(TOP_VT)" FCU_THREADS=$(TOP_THREADS) \
               TOP_BUILD=$(TOP) PORT_VIEWS=$(TOP_IDEAL)
TOP_OPENROAD := openroad -no_init -exit -threads $(TOP_THREADS)

# openroad stage: script, log name
define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(TOP_OPENROAD) flow/fcu_top/$(1).tcl 2>&1 | tee $(TOP)/logs/$(2).log
endef

.PHONY: top-synth top-floorplan top-place top-timing top-cts top-grt top-route top-final top-gds
.PHONY: top-early top-image top-route-image top-eco-image top-check top-check-bad top-clean

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_5_pdn.odb
top-place:     $(TOP)/3_2_detail.odb
top-timing:    $(TOP)/reports/timing_place.rpt
top-cts:       $(TOP)/4_2_repair.odb
top-grt:       $(TOP)/5_1_grt.odb
top-route:     $(TOP)/5_2_route.odb
top-final:     $(TOP)/6_final.odb
top-gds:       $(TOP)/6_final.gds

# ============================================================================
# Partition views before the clock tree
# ============================================================================

# A partition view written before its own clock tree carries the unbuffered
# clock net as a clock-tree path of about 2 ns, which the timer adds at every
# partition pin even with ideal clocks. The stages up to placement read a
# copy without those arcs, and sign-off reads the views as written.
$(TOP_IDEAL)/fcu_port_%.lib: $(PORT_VIEWS)/fcu_port_%.lib flow/fcu_top/ideal_views.tcl
	@mkdir -p $(TOP_IDEAL)
	tclsh flow/fcu_top/ideal_views.tcl $< $@

$(TOP_IDEAL)/fcu_port.lef: $(PORT_VIEWS)/fcu_port.lef
	@mkdir -p $(TOP_IDEAL)
	cp $< $@

# ============================================================================
# Synthesis
# ============================================================================

# The partition comes in as its Liberty cell, so its RTL is left out. Only
# the netlist is taken from ORFS.
$(TOP_SYNTH)/1_2_yosys.v: $(TOP_RTL) flow/fcu_top/config.mk flow/fcu_top/canonicalize.tcl $(TOP_VIEWS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/fcu_top/config.mk \
	    WORK_HOME=$(CURDIR)/$(TOP_ORFS) THREADS=$(TOP_THREADS) TOP_VT="$(TOP_VT)" \
	    PROJECT=$(CURDIR) TOP_RTL="$(abspath $(TOP_RTL))" PORT_VIEWS=$(abspath $(TOP_IDEAL)) \
	    DONT_USE_CELLS="$(TOP_DONT_USE)" $(CURDIR)/$@

$(TOP)/1_synth.v: $(TOP_SYNTH)/1_2_yosys.v
	@mkdir -p $(TOP)/reports
	cp $< $@
	cp $(TOP_ORFS)/reports/asap7/fcu_top/base/synth_stat.txt $(TOP)/reports/1_synth_stat.txt

# ============================================================================
# Floorplan
# ============================================================================

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v flow/fcu_top/floorplan.tcl $(TOP_TCL) constraints/fcu_top_func.sdc
	$(call top_stage,floorplan,2_1_floorplan)

$(TOP)/2_2_macros.odb: $(TOP)/2_1_floorplan.odb flow/fcu_top/macros.tcl
	$(call top_stage,macros,2_2_macros)

$(TOP)/2_3_pins.odb: $(TOP)/2_2_macros.odb flow/fcu_top/pins.tcl
	$(call top_stage,pins,2_3_pins)

$(TOP)/2_4_taps.odb: $(TOP)/2_3_pins.odb flow/fcu_top/taps.tcl
	$(call top_stage,taps,2_4_taps)

$(TOP)/2_5_pdn.odb: $(TOP)/2_4_taps.odb flow/fcu_top/pdn.tcl
	$(call top_stage,pdn,2_5_pdn)

# ============================================================================
# Placement
# ============================================================================

$(TOP)/2_6_scan.odb: $(TOP)/2_5_pdn.odb flow/fcu_top/scan.tcl
	$(call top_stage,scan,2_6_scan)

$(TOP)/3_1_global.odb: $(TOP)/2_6_scan.odb flow/fcu_top/global_place.tcl flow/fcu_top/regions.tcl flow/fcu_top/turn.tcl \
                      constraints/fcu_top_func.sdc
	$(call top_stage,global_place,3_1_global)

$(TOP)/3_2_detail.odb: $(TOP)/3_1_global.odb flow/fcu_top/detail_place.tcl
	$(call top_stage,detail_place,3_2_detail)

$(TOP)/reports/timing_place.rpt: $(TOP)/3_2_detail.odb flow/fcu_top/timing.tcl constraints/fcu_top_func.sdc
	$(call top_stage,timing,timing_place)

# ============================================================================
# Partition views for the tree stages
# ============================================================================

# Own clock-tree latency of the partition from its pins at each corner, in
# ps (pin, least, most), as its tree stage reports it. With PORT_PRE_TREE = 1
# the views' arcs are moved by it, and the tree stages read that copy. The
# tree stages take the latency from the clock-tree arcs of the views they
# read.
# Such a copy keeps the pin capacitance of the unbuffered clock net (1,104 fF
# at core_clk in views written from the stitched partition), which put the
# partition pins 3.1 to 7.3 ns after the port in the top's tree stage. The
# tree stages therefore read views of a partition whose tree is built.
PORT_TREE_slow ?= "core_clk 200 250" "rx_lane_clk_* 115 155"
PORT_TREE_fast ?= "core_clk 114 143" "rx_lane_clk_* 67 93"
PORT_PRE_TREE  ?= 0
TOP_TREE       := $(if $(filter 1,$(PORT_PRE_TREE)),$(TOP)/tree_views,$(PORT_VIEWS))

# The partition registers' mean arrival from each clock pin, which the tree
# stages balance the top's registers to (flow/fcu_port/tree_mean.tcl). It is
# set ahead of TOP_TREE_VIEWS, which expands it at once.
PORT_TREE_FILE := $(PORT_VIEWS)/fcu_port_slow.tree
TOP_TREE_VIEWS := $(TOP_TREE)/fcu_port.lef $(TOP_TREE)/fcu_port_slow.lib $(TOP_TREE)/fcu_port_fast.lib \
                  $(PORT_TREE_FILE)

$(TOP)/tree_views/fcu_port_%.lib: $(PORT_VIEWS)/fcu_port_%.lib flow/fcu_top/tree_views.tcl
	@mkdir -p $(TOP)/tree_views
	tclsh flow/fcu_top/tree_views.tcl $< $@ $(PORT_TREE_$*)

$(TOP)/tree_views/fcu_port.lef: $(PORT_VIEWS)/fcu_port.lef
	@mkdir -p $(TOP)/tree_views
	cp $< $@

TOP_BACK_ENV := FLOW_HOME=$(FLOW_HOME) FCU_VT="$(TOP_VT)" FCU_THREADS=$(TOP_THREADS) \
                TOP_BUILD=$(TOP) PORT_VIEWS=$(TOP_TREE) PORT_TREE_FILE=$(PORT_TREE_FILE)

# openroad stage after the tree: script, log name, further environment
define top_back_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) $(3) $(TOP_OPENROAD) flow/fcu_top/$(1).tcl 2>&1 | tee $(TOP)/logs/$(2).log
endef

# ============================================================================
# Clock trees and repair
# ============================================================================

TOP_BACK_TCL := $(TOP_TCL) flow/fcu_top/clocks.tcl flow/fcu_top/tree_means.tcl flow/fcu_top/report.tcl $(TOP_TREE_VIEWS)

$(TOP)/4_1_cts.odb: $(TOP)/3_2_detail.odb flow/fcu_top/cts.tcl $(TOP_BACK_TCL) constraints/fcu_top_func.sdc
	$(call top_back_stage,cts,4_1_cts)

$(TOP)/4_2_repair.odb: $(TOP)/4_1_cts.odb flow/fcu_top/repair.tcl $(TOP_BACK_TCL)
	$(call top_back_stage,repair,4_2_repair)

# ============================================================================
# Routing
# ============================================================================

# The global route runs in an offscreen GUI session, which saves the
# congestion map.
# Hold to and from the register port, one corner a session, then hold in
# mode shift
$(TOP)/4_3_hold_fast.odb: $(TOP)/4_2_repair.odb flow/fcu_top/hold.tcl $(TOP_BACK_TCL)
	$(call top_back_stage,hold,4_3_hold_fast,HOLD_MODE=func FCU_CORNERS=fast HOLD_INPUT=4_2_repair.odb HOLD_OUTPUT=4_3_hold_fast.odb)

$(TOP)/4_4_hold_slow.odb: $(TOP)/4_3_hold_fast.odb flow/fcu_top/hold.tcl $(TOP_BACK_TCL)
	$(call top_back_stage,hold,4_4_hold_slow,HOLD_MODE=func FCU_CORNERS=slow HOLD_INPUT=4_3_hold_fast.odb HOLD_OUTPUT=4_4_hold_slow.odb)

$(TOP)/4_5_hold_shift.odb: $(TOP)/4_4_hold_slow.odb flow/fcu_top/hold.tcl $(TOP_BACK_TCL) constraints/fcu_top_shift.sdc
	$(call top_back_stage,hold,4_5_hold_shift,HOLD_MODE=shift HOLD_INPUT=4_4_hold_slow.odb HOLD_OUTPUT=4_5_hold_shift.odb)

$(TOP)/5_1_grt.odb: $(TOP)/4_5_hold_shift.odb flow/fcu_top/grt.tcl flow/fcu_top/scan_mode.tcl flow/fcu_top/hold_derate.tcl $(TOP_BACK_TCL)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) QT_QPA_PLATFORM=offscreen IMAGE_FILE=runs/fcu_top_grt_congestion.png \
	    openroad -no_init -threads $(TOP_THREADS) -gui -exit flow/fcu_top/grt.tcl 2>&1 | tee $(TOP)/logs/5_1_grt.log

# The detailed route has threads of its own, pinned like every stage's: 14
# of the 15 cores, since by then the partition's sign-off has ended and the
# route is the only run of make signoff.
TOP_ROUTE_THREADS := 14

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb flow/fcu_top/route.tcl $(TOP_BACK_TCL)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) FCU_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) \
	    flow/fcu_top/route.tcl 2>&1 | tee $(TOP)/logs/5_2_route.log

# Hold on the global route's estimate, one mode or corner a session as in
# the hold stages. The slow corner comes last and alone, where the hold
# buffers meet setup. The route starts from its database.
$(TOP)/5_1_grt_shift.odb: $(TOP)/5_1_grt.odb flow/fcu_top/grt_hold.tcl flow/fcu_top/hold_derate.tcl $(TOP_BACK_TCL) constraints/fcu_top_shift.sdc
	$(call top_back_stage,grt_hold,5_1_grt_shift,HOLD_MODE=shift HOLD_INPUT=5_1_grt.odb HOLD_OUTPUT=5_1_grt_shift.odb)

$(TOP)/5_1_grt_fast.odb: $(TOP)/5_1_grt_shift.odb flow/fcu_top/grt_hold.tcl flow/fcu_top/hold_derate.tcl $(TOP_BACK_TCL)
	$(call top_back_stage,grt_hold,5_1_grt_fast,HOLD_MODE=func FCU_CORNERS=fast HOLD_INPUT=5_1_grt_shift.odb HOLD_OUTPUT=5_1_grt_fast.odb)

$(TOP)/5_1_grt_slow.odb: $(TOP)/5_1_grt_fast.odb flow/fcu_top/grt_hold.tcl flow/fcu_top/hold_derate.tcl $(TOP_BACK_TCL)
	$(call top_back_stage,grt_hold,5_1_grt_slow,HOLD_MODE=func FCU_CORNERS=slow HOLD_INPUT=5_1_grt_fast.odb HOLD_OUTPUT=5_1_grt_slow.odb)

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt_slow.odb

# ============================================================================
# Repair on the routed wires
# ============================================================================

# Parasitics of a routed database, in a session of their own: extracted in
# the repair session, the partition's detailed router laid every net again.
$(TOP)/%.spef: $(TOP)/%.odb flow/fcu_top/extract.tcl
	$(call top_back_stage,extract,$*_extract,EXTRACT_DB=$*.odb)

# One mode or corner a session, as for hold. A session edits only when its
# checks miss on the extracted wires, and routes only the nets that it
# touched, with the detailed route's threads.
TOP_ECO_ENV := FCU_THREADS=$(TOP_ROUTE_THREADS)
TOP_ECO     := openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/fcu_top/eco.tcl

.PHONY: top-eco top-eco-bad
top-eco: $(TOP)/5_3_eco.odb

# The slew report parser and the swap list reader fail on bad input
top-eco-bad: $(TOP)/5_2_route.odb
	! tclsh flow/fcu_top/slew_report.tcl tests/cases/slew_report_bad.rpt
	! SWAP_INPUT=$< SWAP_LIST=tests/cases/swap_list_bad.txt SWAP_OUTPUT=$(TOP)/swap_list_bad.odb \
	    SWAP_STAGE=swap_list_bad openroad -no_init -exit -threads 1 flow/fcu_top/apply_swaps.tcl
	test ! -e $(TOP)/swap_list_bad.odb

$(TOP)/5_3_eco_func.odb: $(TOP)/5_2_route.odb $(TOP)/5_2_route.spef flow/fcu_top/eco.tcl flow/fcu_top/apply_swaps.tcl flow/fcu_top/vt_swaps.tcl \
                       flow/fcu_top/slew_report.tcl flow/fcu_top/scan_mode.tcl $(TOP_BACK_TCL) constraints/fcu_top_func.sdc
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) $(TOP_ECO_ENV) ECO_MODE=func ECO_INPUT=5_2_route.odb ECO_OUTPUT=5_3_eco_func.odb \
	    $(TOP_ECO) 2>&1 | tee $(TOP)/logs/5_3_eco_func.log

$(TOP)/5_3_eco_fast.odb: $(TOP)/5_3_eco_func.odb $(TOP)/5_3_eco_func.spef flow/fcu_top/eco.tcl flow/fcu_top/apply_swaps.tcl flow/fcu_top/vt_swaps.tcl \
                       flow/fcu_top/slew_report.tcl flow/fcu_top/scan_mode.tcl $(TOP_BACK_TCL)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) $(TOP_ECO_ENV) ECO_MODE=func FCU_CORNERS=fast ECO_INPUT=5_3_eco_func.odb ECO_OUTPUT=5_3_eco_fast.odb \
	    $(TOP_ECO) 2>&1 | tee $(TOP)/logs/5_3_eco_fast.log

$(TOP)/5_3_eco_slow.odb: $(TOP)/5_3_eco_fast.odb $(TOP)/5_3_eco_fast.spef flow/fcu_top/eco.tcl flow/fcu_top/apply_swaps.tcl flow/fcu_top/vt_swaps.tcl \
                       flow/fcu_top/slew_report.tcl flow/fcu_top/scan_mode.tcl $(TOP_BACK_TCL)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) $(TOP_ECO_ENV) ECO_MODE=func FCU_CORNERS=slow ECO_INPUT=5_3_eco_fast.odb ECO_OUTPUT=5_3_eco_slow.odb \
	    $(TOP_ECO) 2>&1 | tee $(TOP)/logs/5_3_eco_slow.log

$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco_slow.odb $(TOP)/5_3_eco_slow.spef flow/fcu_top/eco.tcl flow/fcu_top/apply_swaps.tcl flow/fcu_top/vt_swaps.tcl \
                       flow/fcu_top/slew_report.tcl flow/fcu_top/scan_mode.tcl $(TOP_BACK_TCL) constraints/fcu_top_shift.sdc
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) $(TOP_ECO_ENV) ECO_MODE=shift ECO_INPUT=5_3_eco_slow.odb ECO_OUTPUT=5_3_eco.odb \
	    $(TOP_ECO) 2>&1 | tee $(TOP)/logs/5_3_eco.log

# Probe, not a stage: the router's marker cluster at the bank 3 SRAM's
# corner routed again after its nets' wires are removed (cluster_reroute.tcl)
.PHONY: top-cluster-probe
top-cluster-probe: $(TOP)/5_3_eco.odb flow/fcu_top/cluster_reroute.tcl
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) CLUSTER_INPUT=$< CLUSTER_OUTPUT=$(TOP)/probe_cluster.odb CLUSTER_AREA="190 134 222 153" \
	    CLUSTER_GROW=1.0 CLUSTER_ITERATIONS=20 openroad -no_init -exit -threads 6 flow/fcu_top/cluster_reroute.tcl \
	    2>&1 | tee $(TOP)/logs/probe_cluster.log

# Probe, not a stage: the detailed router run again on the routed top with
# no net edited, five iterations (marker_repair.tcl)
.PHONY: top-marker-probe
top-marker-probe: $(TOP)/5_3_eco.odb flow/fcu_top/marker_repair.tcl
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) REPAIR_INPUT=$< REPAIR_OUTPUT=$(TOP)/probe_repair.odb REPAIR_ITERATIONS=5 \
	    openroad -no_init -exit -threads 6 flow/fcu_top/marker_repair.tcl 2>&1 | tee $(TOP)/logs/probe_repair.log

.PHONY: top-skew-bad
# The edit list reader fails on bad input: a move with a field missing and
# an unbalanced line
top-skew-bad: $(TOP)/5_3_eco.odb
	! $(TOP_BACK_ENV) MOVE_INPUT=$< MOVE_LIST=tests/cases/skew_edits_bad.txt MOVE_OUTPUT=$(TOP)/skew_edits_bad.odb \
	    MOVE_STAGE=skew_edits_bad openroad -no_init -exit -threads 1 flow/fcu_top/skew_route.tcl
	test ! -e $(TOP)/skew_edits_bad.odb

# Useful skew for the setup misses that the swaps leave: launching
# registers move to an earlier leaf of their tree, and only the changed
# clock nets are routed again (skew.tcl).
$(TOP)/5_4_skew.odb: $(TOP)/5_3_eco.odb $(TOP)/5_3_eco.spef flow/fcu_top/skew.tcl flow/fcu_top/skew_route.tcl \
                     flow/fcu_top/vt_swaps.tcl flow/fcu_top/slew_report.tcl flow/fcu_top/scan_mode.tcl \
                     $(TOP_BACK_TCL) constraints/fcu_top_func.sdc
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) FCU_THREADS=$(TOP_ROUTE_THREADS) SKEW_INPUT=5_3_eco.odb SKEW_OUTPUT=5_4_skew.odb \
	    openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/fcu_top/skew.tcl 2>&1 | tee $(TOP)/logs/5_4_skew.log

# More router iterations on the routed database, for the markers that the
# route left (marker_repair.tcl)
$(TOP)/5_5_repair.odb: $(TOP)/5_4_skew.odb flow/fcu_top/marker_repair.tcl $(TOP_TCL)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) REPAIR_STAGE=1 REPAIR_INPUT=$(TOP)/5_4_skew.odb REPAIR_OUTPUT=$(TOP)/5_5_repair.odb \
	    REPAIR_ITERATIONS=5 openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/fcu_top/marker_repair.tcl \
	    2>&1 | tee $(TOP)/logs/5_5_repair.log

# Hold buffers that the extracted wires show to be surplus come off the
# setup misses that the ECO leaves, and their nets are routed again
# (unbuffer.tcl)
$(TOP)/5_6_unbuffer.odb: $(TOP)/5_5_repair.odb $(TOP)/5_5_repair.spef flow/fcu_top/unbuffer.tcl flow/fcu_top/vt_swaps.tcl \
                          $(TOP_BACK_TCL) constraints/fcu_top_func.sdc
	$(call top_back_stage,unbuffer,5_6_unbuffer,FCU_THREADS=$(TOP_ROUTE_THREADS) UNBUFFER_INPUT=5_5_repair.odb UNBUFFER_OUTPUT=5_6_unbuffer.odb)

# Slew at the partition inputs held to the kit's limit, which the views
# leave out (port_slew.tcl): strong repeaters on the partitions' scan input
# nets, the repair on the other nets into the partitions, and the route's
# markers repaired as in 5_5_repair.
$(TOP)/5_7_slew.odb: $(TOP)/5_6_unbuffer.odb $(TOP)/5_6_unbuffer.spef flow/fcu_top/port_slew.tcl \
                     flow/fcu_top/vt_swaps.tcl $(TOP_BACK_TCL) constraints/fcu_top_func.sdc
	$(call top_back_stage,port_slew,5_7_slew,FCU_THREADS=$(TOP_ROUTE_THREADS) FCU_CORNERS=slow PORT_SLEW_INPUT=5_6_unbuffer.odb PORT_SLEW_OUTPUT=5_7_slew.odb)

$(TOP)/5_7_slew_repair.odb: $(TOP)/5_7_slew.odb flow/fcu_top/marker_repair.tcl $(TOP_TCL)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) REPAIR_STAGE=1 REPAIR_INPUT=$(TOP)/5_7_slew.odb REPAIR_OUTPUT=$(TOP)/5_7_slew_repair.odb \
	    REPAIR_ITERATIONS=5 openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/fcu_top/marker_repair.tcl \
	    2>&1 | tee $(TOP)/logs/5_7_slew_repair.log

# Cells sized up on the setup misses and slew misses that the repeaters
# leave, at SS on the extracted wires (port_size.tcl), and the route's
# markers repaired as in 5_5_repair
$(TOP)/5_7_size.odb: $(TOP)/5_7_slew_repair.odb $(TOP)/5_7_slew_repair.spef flow/fcu_top/port_size.tcl \
                     flow/fcu_top/vt_swaps.tcl flow/fcu_top/slew_report.tcl $(TOP_BACK_TCL) constraints/fcu_top_func.sdc
	$(call top_back_stage,port_size,5_7_size,FCU_THREADS=$(TOP_ROUTE_THREADS) FCU_CORNERS=slow PORT_SIZE_INPUT=5_7_slew_repair.odb PORT_SIZE_OUTPUT=5_7_size.odb)

$(TOP)/5_7_size_repair.odb: $(TOP)/5_7_size.odb flow/fcu_top/marker_repair.tcl $(TOP_TCL)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BACK_ENV) REPAIR_STAGE=1 REPAIR_INPUT=$(TOP)/5_7_size.odb REPAIR_OUTPUT=$(TOP)/5_7_size_repair.odb \
	    REPAIR_ITERATIONS=5 openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/fcu_top/marker_repair.tcl \
	    2>&1 | tee $(TOP)/logs/5_7_size_repair.log

# Surplus hold buffers off the setup misses that the repeaters leave on the
# tx_ready inputs, as in 5_6_unbuffer
$(TOP)/5_7_unbuffer.odb: $(TOP)/5_7_size_repair.odb $(TOP)/5_7_size_repair.spef flow/fcu_top/unbuffer.tcl flow/fcu_top/vt_swaps.tcl \
                          $(TOP_BACK_TCL) constraints/fcu_top_func.sdc
	$(call top_back_stage,unbuffer,5_7_unbuffer,FCU_THREADS=$(TOP_ROUTE_THREADS) UNBUFFER_INPUT=5_7_size_repair.odb UNBUFFER_OUTPUT=5_7_unbuffer.odb)

# Hold at the typical corner in mode shift, which no earlier stage loads:
# delay buffers ahead of the pins under its target, and their nets routed
# again (corner_hold.tcl)
$(TOP)/5_8_hold.odb: $(TOP)/5_7_unbuffer.odb $(TOP)/5_7_unbuffer.spef flow/fcu_top/corner_hold.tcl \
                     $(TOP_BACK_TCL) constraints/fcu_top_shift.sdc
	$(call top_back_stage,corner_hold,5_8_hold,FCU_THREADS=$(TOP_ROUTE_THREADS) FCU_CORNERS=typical CORNER_HOLD_MODE=shift CORNER_HOLD_INPUT=5_7_unbuffer.odb CORNER_HOLD_OUTPUT=5_8_hold.odb)

# Hold at FF from the core-clock inputs, counted from the hierarchy's mean
# as in flat timing (corner_hold.tcl)
$(TOP)/5_9_flat_hold.odb: $(TOP)/5_8_hold.odb $(TOP)/5_8_hold.spef flow/fcu_top/corner_hold.tcl \
                          $(PORT_VIEWS)/fcu_port_fast.tree $(TOP_BACK_TCL) constraints/fcu_top_func.sdc
	$(call top_back_stage,corner_hold,5_9_flat_hold,FCU_THREADS=$(TOP_ROUTE_THREADS) FCU_CORNERS=fast CORNER_HOLD_MODE=func CORNER_HOLD_TREE=$(PORT_VIEWS)/fcu_port_fast.tree CORNER_HOLD_INPUT=5_8_hold.odb CORNER_HOLD_OUTPUT=5_9_flat_hold.odb)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/5_9_flat_hold.odb

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/5_2_route.odb flow/fcu_top/final.tcl $(TOP_BACK_TCL)
	$(call top_back_stage,final,6_final)

# GDS: the standard cells' and the partition's layouts are merged in. The
# fakeram views are abstracts with no layout, so their cells stay empty.
$(TOP)/6_final.gds: $(TOP)/6_final.def $(PORT)/6_final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(TOP)/klayout.lyt --reference-dir $(TOP) \
	    --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach tag,$(subst VT,,$(TOP_VT)),$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	    $(KIT)/lef/fakeram7_256x32.lef $(KIT)/lef/fakeram7_128x64.lef $(PORT_VIEWS)/fcu_port.lef
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=fcu_top -rd in_def=$(TOP)/6_final.def \
	    -rd in_files="$(foreach tag,$(subst VT,,$(TOP_VT)),$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(PORT)/6_final.gds" \
	    -rd seal_file="" -rd layer_map="" -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/6_gds.log
	! grep -q "ERROR" $(TOP)/logs/6_gds.log

# ============================================================================
# Sign-off's early checks and the picture
# ============================================================================

top-early: $(TOP)/1_synth.v
	signoff run signoff/fcu_top.toml --early $< -D port_views=$(PORT_VIEWS)

top-image: $(TOP)/3_2_detail.odb
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DB=3_2_detail.odb \
	    IMAGE_FILE=runs/fcu_top_place_units.png \
	    openroad -no_init -threads $(TOP_THREADS) -gui -exit flow/fcu_top/image.tcl

# The routed top and a channel of the south row with the router's markers
top-route-image: $(TOP)/5_2_route.odb
	$(TOP_BACK_ENV) QT_QPA_PLATFORM=offscreen IMAGE_FILE=runs/fcu_top_routed.png \
	    IMAGE_ZOOM=runs/fcu_top_south_channel.png \
	    openroad -no_init -threads $(TOP_THREADS) -gui -exit flow/fcu_top/route_image.tcl
	convert runs/fcu_top_routed.png -resize 800x doc/fcu_top_routed.png

# Floorplan rules of the placed top, and a floorplan that breaks them
top-check: $(TOP)/3_2_detail.odb
	$(TOP_ENV) CHECK_DB=$< $(TOP_OPENROAD) scripts/check_floorplan.tcl

top-check-bad: $(TOP)/3_2_detail.odb
	! $(TOP_ENV) CHECK_DB=$< CHECK_EDIT=tests/cases/check_floorplan_top_bad.tcl \
	    $(TOP_OPENROAD) scripts/check_floorplan.tcl

# The reader of the partition's tree means fails on a broken file
.PHONY: top-tree-bad
top-tree-bad:
	! tclsh flow/fcu_top/tree_means.tcl tests/cases/port_tree_bad.tree

top-clean:
	rm -rf $(TOP)/*.odb $(TOP)/*.v $(TOP)/logs $(TOP)/reports $(TOP_IDEAL) $(TOP)/tree_views

# The cells that the stages after the route's unbuffering added (first
# colour) or resized (second colour) on the final top
top-eco-image: $(TOP)/5_6_unbuffer.odb $(TOP)/6_final.odb flow/fcu_top/eco_image.tcl
	$(TOP_BACK_ENV) IMAGE_BEFORE=5_6_unbuffer.odb IMAGE_LIST_OUT=$(TOP)/reports/5_6_unbuffer_cells.txt \
	    openroad -no_init -threads $(TOP_THREADS) -exit flow/fcu_top/eco_image.tcl
	$(TOP_BACK_ENV) QT_QPA_PLATFORM=offscreen IMAGE_LIST=$(TOP)/reports/5_6_unbuffer_cells.txt \
	    IMAGE_BEFORE=5_6_unbuffer.odb IMAGE_DB=6_final.odb IMAGE_FILE=runs/fcu_slew_repeat_eco.png \
	    openroad -no_init -threads $(TOP_THREADS) -gui -exit flow/fcu_top/eco_image.tcl
