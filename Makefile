# ----------------------------------------------------------------------------
# Makefile  Cringle-FCU builds and partition stages
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# A source whose content is unchanged keeps the date that the content was
# last recorded with, so that a new checkout of the same sources reruns no
# stage.
$(shell python3 scripts/stamp_sync.py >&2)
ifneq ($(.SHELLSTATUS),0)
$(error scripts/stamp_sync.py failed)
endif

FLOW_HOME   ?= /opt/orfs/flow
THREADS     ?= 6
EB_DEPTH    ?= 16
VT          ?= LVT RVT

# ============================================================================
# Partition fcu_port
# ============================================================================

PORT        := build/fcu_port
PORT_ORFS   := $(PORT)/orfs
PORT_SYNTH  := $(PORT_ORFS)/results/asap7/fcu_port
PORT_RTL    := $(if $(wildcard designs/fcu_port.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fcu_port.json"))["files"]))'),$(wildcard rtl/fcu_pkg.sv rtl/lib/*.sv rtl/port/*.sv))
PORT_TCL    := $(wildcard flow/common/*.tcl) flow/fcu_port/settings.tcl
PORT_CI_DB  ?= 3_2_place.odb
PORT_BACK   := flow/fcu_port/settings.tcl flow/fcu_port/backend.tcl flow/fcu_port/legalize.tcl
PORT_VIEW_DB ?= 6_final.odb

# The platform's own list is overwritten from here, with DFFHQx4 added.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD    := openroad -no_init -exit -threads $(THREADS)
PORT_ENV    := FLOW_HOME=$(FLOW_HOME) FCU_VT="$(VT)" FCU_THREADS=$(THREADS) PORT_BUILD=$(PORT)

.PRECIOUS: $(PORT_SYNTH)/eb%/1_2_yosys.v

# Stage run: script, log name, further environment
define port_stage
	@mkdir -p $(PORT)/logs
	$(PORT_ENV) $(3) $(OPENROAD) flow/fcu_port/$(1).tcl 2>&1 | tee $(PORT)/logs/$(2).log
endef

# The stages after placement always run with 6 threads, because the repairs
# and the detailed router give results that depend on the thread count.
define port_pinned_stage
	@mkdir -p $(PORT)/logs
	$(PORT_ENV) FCU_THREADS=6 $(3) openroad -no_init -exit -threads 6 flow/fcu_port/$(1).tcl 2>&1 | tee $(PORT)/logs/$(2).log
endef

.PHONY: FORCE port-synth port-floorplan port-taps port-pdn port-pins port-swap port-gpl port-place \
        port-scan port-cts port-shift port-grt port-route port-eco port-final port-gds port-timing port-final-timing \
        port-views port-views-bad port-check port-check-bad port-early port-image port-grt-image port-route-image port-ci \
        port-scan-shift port-scan-shift-bad port-signoff port-clean

port-synth:     $(PORT)/1_synth.v
port-floorplan: $(PORT)/2_1_floorplan.odb
port-taps:      $(PORT)/2_2_taps.odb
port-pdn:       $(PORT)/2_3_pdn.odb
port-pins:      $(PORT)/2_4_pins.odb
port-swap:      $(PORT)/2_5_scan.odb
port-gpl:       $(PORT)/3_1_gpl.odb
port-place:     $(PORT)/3_2_place.odb
port-scan:      $(PORT)/3_3_scan.odb
port-cts:       $(PORT)/4_1_cts.odb
port-shift:     $(PORT)/4_2_shift.odb
port-grt:       $(PORT)/5_1_grt.odb
port-route:     $(PORT)/5_2_route.odb
port-eco:       $(PORT)/5_3_eco.odb
port-final:     $(PORT)/6_final.odb
port-gds:       $(PORT)/6_final.gds
port-timing:    $(PORT)/reports/3_2_place_func.summary $(PORT)/reports/3_2_place_shift.summary
port-final-timing: $(PORT)/reports/6_final_func.summary $(PORT)/reports/6_final_shift.summary
port-views:     $(PORT)/views/fcu_port.lef $(PORT)/views/fcu_port_slow.lib $(PORT)/views/fcu_port_fast.lib \
                $(PORT)/views/fcu_port_typical.lib

# Synthesis
# Only the netlist is taken from ORFS. The SDC is no prerequisite, because
# synthesis reads nothing from it but the period, which config.mk gives.
$(PORT_SYNTH)/eb%/1_2_yosys.v: $(PORT_RTL) flow/fcu_port/config.mk
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/fcu_port/config.mk \
	    WORK_HOME=$(CURDIR)/$(PORT_ORFS) FLOW_VARIANT=eb$* EB_DEPTH=$* THREADS=$(THREADS) \
	    PROJECT=$(CURDIR) PORT_RTL="$(abspath $(PORT_RTL))" DONT_USE_CELLS="$(PORT_DONT_USE)" \
	    $(CURDIR)/$@

# The depth file changes only with EB_DEPTH, so that a new depth replaces
# the netlist even when its synthesis is older.
$(PORT)/eb_depth: FORCE
	@mkdir -p $(PORT)
	@echo $(EB_DEPTH) | cmp -s - $@ || echo $(EB_DEPTH) > $@

$(PORT)/1_synth.v: $(PORT_SYNTH)/eb$(EB_DEPTH)/1_2_yosys.v $(PORT)/eb_depth
	@mkdir -p $(PORT)/reports
	cp $< $@
	cp $(PORT_ORFS)/reports/asap7/fcu_port/eb$(EB_DEPTH)/synth_stat.txt $(PORT)/reports/1_synth_stat.txt

# Floorplan
$(PORT)/2_1_floorplan.odb: $(PORT)/1_synth.v flow/fcu_port/floorplan.tcl $(PORT_TCL)
	$(call port_stage,floorplan,2_1_floorplan)

$(PORT)/2_2_taps.odb: $(PORT)/2_1_floorplan.odb flow/fcu_port/taps.tcl
	$(call port_stage,taps,2_2_taps)

$(PORT)/2_3_pdn.odb: $(PORT)/2_2_taps.odb flow/fcu_port/pdn.tcl
	$(call port_stage,pdn,2_3_pdn)

$(PORT)/2_4_pins.odb: $(PORT)/2_3_pdn.odb flow/fcu_port/pins.tcl
	$(call port_stage,pins,2_4_pins)

$(PORT)/2_5_scan.odb: $(PORT)/2_4_pins.odb flow/fcu_port/scan.tcl
	$(call port_stage,scan,2_5_scan)

# Placement
$(PORT)/3_1_gpl.odb: $(PORT)/2_5_scan.odb flow/fcu_port/gpl.tcl constraints/fcu_port_func.sdc
	$(call port_stage,gpl,3_1_gpl)

$(PORT)/3_2_place.odb: $(PORT)/3_1_gpl.odb flow/fcu_port/place.tcl
	$(call port_stage,place,3_2_place)

# Scan chains, clock trees and routing
$(PORT)/3_3_scan.odb: $(PORT)/3_2_place.odb flow/fcu_port/stitch.tcl $(PORT_BACK) constraints/fcu_port_func.sdc
	$(call port_pinned_stage,stitch,3_3_scan)

$(PORT)/4_1_cts.odb: $(PORT)/3_3_scan.odb flow/fcu_port/cts.tcl $(PORT_BACK) constraints/fcu_port_func.sdc
	$(call port_pinned_stage,cts,4_1_cts)

$(PORT)/4_2_shift.odb: $(PORT)/4_1_cts.odb flow/fcu_port/shift_hold.tcl $(PORT_BACK) constraints/fcu_port_shift.sdc
	$(call port_pinned_stage,shift_hold,4_2_shift)

$(PORT)/5_1_grt.odb: $(PORT)/4_2_shift.odb flow/fcu_port/grt.tcl $(PORT_BACK)
	$(call port_pinned_stage,grt,5_1_grt)

$(PORT)/5_2_route.odb: $(PORT)/5_1_grt.odb flow/fcu_port/route.tcl $(PORT_BACK)
	$(call port_pinned_stage,route,5_2_route)

$(PORT)/6_final.odb $(PORT)/6_final.def $(PORT)/6_final.v &: $(PORT)/5_3_eco.odb flow/fcu_port/final.tcl $(PORT_BACK)
	$(call port_pinned_stage,final,6_final)

# Last hold misses of mode shift, repaired on the routed wires by ECO
$(PORT)/5_2_route.spef: $(PORT)/5_2_route.odb flow/fcu_port/extract.tcl
	$(call port_pinned_stage,extract,5_2_extract)

$(PORT)/5_3_eco.odb: $(PORT)/5_2_route.odb $(PORT)/5_2_route.spef flow/fcu_port/eco.tcl $(PORT_BACK) constraints/fcu_port_shift.sdc \
                   flow/fcu_top/vt_swaps.tcl flow/fcu_top/slew_report.tcl
	$(call port_pinned_stage,eco,5_3_eco)

# GDS
# KLayout finds the LEF files relative to the DEF's folder, so the technology
# file is written beside the DEF. The layer map and the pin datatype are the
# platform's own.
KIT         := $(FLOW_HOME)/platforms/asap7
KIT_TAGS    := $(subst VT,,$(VT))

$(PORT)/6_final.gds: $(PORT)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(PORT)/klayout.lyt --reference-dir $(PORT) \
	    --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach tag,$(KIT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
	klayout -zz -rd design_name=fcu_port -rd in_def=$(PORT)/6_final.def \
	    -rd in_files="$(foreach tag,$(KIT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
	    -rd seal_file="" -rd layer_map="" -rd tech_file=$(PORT)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PORT)/logs/6_gds.log
	! grep -q "ERROR" $(PORT)/logs/6_gds.log

# Timing and stage gates, in each mode
$(PORT)/reports/%_func.summary: $(PORT)/%.odb flow/fcu_port/timing.tcl constraints/fcu_port_func.sdc
	$(call port_stage,timing,$*_func,TIMING_DB=$*.odb TIMING_MODE=func)

$(PORT)/reports/%_shift.summary: $(PORT)/%.odb flow/fcu_port/timing.tcl constraints/fcu_port_shift.sdc
	$(call port_stage,timing,$*_shift,TIMING_DB=$*.odb TIMING_MODE=shift)

# Views for the top, one corner a session, from the routed database so that
# they carry the built trees' latency
$(PORT)/views/fcu_port_%.lib: $(PORT)/$(PORT_VIEW_DB) flow/fcu_port/views.tcl flow/fcu_port/derated_checks.tcl \
                          constraints/fcu_port_func.sdc
	$(call port_pinned_stage,views,views_$*,VIEW_DB=$(PORT_VIEW_DB) VIEW_CORNER=$*)

$(PORT)/views/fcu_port.lef: $(PORT)/views/fcu_port_slow.lib

# The partition registers' mean clock arrival from each clock pin, on the
# slow view's extraction of the routed partition, which the top's tree
# stages balance its own registers to (a prerequisite of those stages)
$(PORT)/views/fcu_port_slow.tree: $(PORT)/views/fcu_port_slow.lib flow/fcu_port/tree_mean.tcl constraints/fcu_port_func.sdc
	$(call port_pinned_stage,tree_mean,tree_mean,TREE_DB=$(PORT_VIEW_DB) TREE_SPEF=$(PORT)/views/fcu_port_slow.spef TREE_OUTPUT=$@)

# The same at the fast corner, for the top's hold on its port budgets
$(PORT)/views/fcu_port_fast.tree: $(PORT)/views/fcu_port_fast.lib flow/fcu_port/tree_mean.tcl constraints/fcu_port_func.sdc
	$(call port_pinned_stage,tree_mean,tree_mean_fast,TREE_DB=$(PORT_VIEW_DB) TREE_CORNER=fast TREE_SPEF=$(PORT)/views/fcu_port_fast.spef TREE_OUTPUT=$@)

# The derated input checks stop on a view whose check table is not the
# model's own path
port-views-bad: $(PORT)/$(PORT_VIEW_DB)
	@mkdir -p build/views_bad
	! $(PORT_ENV) VIEW_DB=$(PORT_VIEW_DB) VIEW_CORNER=slow VIEW_DIR=build/views_bad \
	    VIEW_EDIT=tests/cases/views_table_bad.tcl openroad -no_init -exit -threads 6 flow/fcu_port/views.tcl \
	    2>&1 | tee build/views_bad/views.log
	grep -q "tx_ready_0 core_clk setup rise: the arc measured without derate is" build/views_bad/views.log

# Floorplan rules, sign-off's early checks and the picture
port-check: $(PORT)/$(PORT_CI_DB)
	$(PORT_ENV) CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The rules fail on a placed database edited to break them
port-check-bad: $(PORT)/$(PORT_CI_DB)
	@mkdir -p build/check
	! $(PORT_ENV) CHECK_DB=$< CHECK_EDIT=tests/cases/check_floorplan_bad.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl | tee build/check/port_bad.log
	grep -q "pins lie too near a supply strap, first: {cell_in\[1\] 0.051 um" build/check/port_bad.log
	grep -q "pins break the pin plan" build/check/port_bad.log

port-early: $(PORT)/$(PORT_CI_DB)
	signoff run signoff/fcu_port.toml --early $<

port-image: $(PORT)/3_2_place.odb
	$(PORT_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DB=3_2_place.odb IMAGE_FILE=runs/fcu_port_place_eb$(EB_DEPTH).png \
	    $(OPENROAD) flow/fcu_port/image.tcl

port-grt-image: $(PORT)/5_1_grt.odb
	$(PORT_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DB=5_1_grt.odb IMAGE_VIEW=congestion \
	    IMAGE_FILE=runs/fcu_port_grt_congestion.png openroad -no_init -threads 6 -gui -exit flow/fcu_port/image.tcl

port-route-image: $(PORT)/6_final.odb
	$(PORT_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DB=6_final.odb IMAGE_VIEW=routing \
	    IMAGE_FILE=runs/fcu_port_route.png $(OPENROAD) flow/fcu_port/image.tcl

port-ci: $(PORT)/reports/$(basename $(PORT_CI_DB))_func.summary port-early port-check port-check-bad

# Scan shift through every chain of the final netlist, and once through a
# netlist with a broken chain, which must fail
port-scan-shift: $(PORT)/6_final.v
	scripts/scan_shift.sh $<

port-scan-shift-bad: $(PORT)/6_final.v
	@mkdir -p build/scan_shift
	python3 tests/cases/scan_break.py $< build/scan_shift/broken.v
	! scripts/scan_shift.sh build/scan_shift/broken.v | tee build/scan_shift/broken.txt
	grep -q "chain 2 broken" build/scan_shift/broken.txt

# The whole sign-off of the partition
port-signoff: $(PORT)/6_final.gds
	signoff run signoff/fcu_port.toml -j 6 --out $(PORT)/signoff_full

port-clean:
	rm -rf $(PORT)/*.odb $(PORT)/*.v $(PORT)/*.def $(PORT)/*.gds $(PORT)/klayout.lyt $(PORT)/eb_depth \
	    $(PORT)/logs $(PORT)/reports $(PORT)/views

FORCE:

-include flow/fcu_top/rules.mk

# ============================================================================
# Project checks
# ============================================================================

.PHONY: ci reset-sim reset-sim-netlist reset-sim-final reset-sim-bad slvt-share slvt-share-final slvt-share-bad

ci:
	bash scripts/ci.sh

reset-sim:
	scripts/reset_sim.sh fcu_port
	scripts/reset_sim.sh fcu_top

reset-sim-netlist: $(PORT)/1_synth.v build/fcu_top/1_synth.v
	scripts/reset_sim.sh fcu_port $(PORT)/1_synth.v
	scripts/reset_sim.sh fcu_top build/fcu_top/1_synth.v $(PORT)/1_synth.v

reset-sim-final: $(PORT)/6_final.v build/fcu_top/6_final.v
	scripts/reset_sim.sh fcu_port $(PORT)/6_final.v
	scripts/reset_sim.sh fcu_top build/fcu_top/6_final.v $(PORT)/6_final.v

reset-sim-bad:
	@mkdir -p build/reset_sim
	! scripts/reset_sim.sh --wrapper tests/cases/reset_bad_port.sv fcu_port | tee build/reset_sim/bad_port.txt
	grep -q "unknown after reset tx_valid_0, not 0 in reset bc_ready_1" build/reset_sim/bad_port.txt

slvt-share: $(PORT)/3_2_place.odb build/fcu_top/1_synth.v
	SLVT_NAME=fcu_port SLVT_INPUT=$(PORT)/3_2_place.odb $(OPENROAD) scripts/slvt_share.tcl
	tclsh scripts/slvt_share.tcl fcu_top build/fcu_top/1_synth.v

slvt-share-final: $(PORT)/6_final.odb build/fcu_top/6_final.odb
	SLVT_NAME=fcu_port SLVT_INPUT=$(PORT)/6_final.odb $(OPENROAD) scripts/slvt_share.tcl
	SLVT_NAME=fcu_top SLVT_INPUT=build/fcu_top/6_final.odb $(OPENROAD) scripts/slvt_share.tcl

slvt-share-bad: $(PORT)/3_2_place.odb
	! tclsh scripts/slvt_share.tcl slvt_bad tests/cases/slvt_bad.v
	! SLVT_NAME=fcu_port SLVT_INPUT=$(PORT)/3_2_place.odb SLVT_EDIT=tests/cases/slvt_swap.tcl \
	    $(OPENROAD) scripts/slvt_share.tcl

include flow/model.mk
include flow/flat.mk
include flow/signoff.mk
include flow/scan.mk
