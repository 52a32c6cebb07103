# ----------------------------------------------------------------------------
# signoff.mk  whole sign-off of every level and hand-off views
# ----------------------------------------------------------------------------

SIGNOFF_OUT   := build/signoff
SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-build signoff-port signoff-top own-checks ir-sum ir-sum-bad \
        handoff port-handoff top-handoff handoff-bad

# Every level from its sources to GDS, the command on each level, then the
# project's own checks. A failing step does not stop the later ones, and
# the summary lists each outcome.
signoff:
	scripts/signoff_all.sh

signoff-build:
	$(MAKE) port-gds port-views PORT_VIEW_DB=6_final.odb
	$(MAKE) top-gds

signoff-port:
	signoff run signoff/fcu_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fcu_port

signoff-top:
	signoff run signoff/fcu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fcu_top

# Summed static drop of both levels against 2.5%
ir-sum:
	python3 scripts/ir_sum.py $(SIGNOFF_OUT)/fcu_port/report.json $(SIGNOFF_OUT)/fcu_top/report.json

ir-sum-bad:
	! python3 scripts/ir_sum.py $(SIGNOFF_OUT)/fcu_port/report.json tests/cases/ir_sum_high.json

# The committed feed points must be those of the final grid, and the
# generator fails on a grid without VSS straps.
.PHONY: top-sources top-sources-bad
top-sources: $(TOP)/6_final.odb
	@mkdir -p build/sources
	SOURCES_DB=$< SOURCES_OUT=build/sources/fcu_top.sources.toml $(TOP_OPENROAD) scripts/power_sources.tcl
	diff <(tail -n +3 signoff/fcu_top.sources.toml) <(tail -n +3 build/sources/fcu_top.sources.toml)

top-sources-bad: $(TOP)/2_5_pdn.odb
	@mkdir -p build/sources
	! SOURCES_DB=$< SOURCES_OUT=build/sources/bad.toml SOURCES_EDIT=tests/cases/power_sources_bad.tcl \
	    $(TOP_OPENROAD) scripts/power_sources.tcl | tee build/sources/bad.log
	grep -q "FAIL net VSS has no M9 strap" build/sources/bad.log

# ============================================================================
# Hand-off views
# ============================================================================

# Each level hands off its GDS, final database, LEF, Liberty and SPEF for
# each corner, final netlist and the SDC of both modes, and the top adds the
# per-bus Gray report. The netlist and SPEF are sign-off's own export and
# extraction, so a level is refused unless its sign-off run read exactly the
# database and GDS handed off, and at the top the partition's GDS and views
# as well.
HANDOFF        := build/handoff
PORT_REPORT    := $(SIGNOFF_OUT)/fcu_port/report.json
TOP_REPORT     := $(SIGNOFF_OUT)/fcu_top/report.json
HANDOFF_VIEWS  := fcu_port.lef fcu_port_slow.lib fcu_port_typical.lib fcu_port_fast.lib

# judged: sign-off report, a file as that run named it, the file handed off
judged = test "$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("inputs", {}).get(sys.argv[2], "none"))' \
                  $(1) $(2))" = "$$(sha256sum < $(3) | cut -c1-64)" \
         || { echo "handoff: FAIL $(3) is not the $(2) that $(1) judged"; false; }

# reported: generated report, a file whose digest it must name
reported = grep -q "$$(sha256sum < $(2) | cut -c1-16)" $(1) \
           || { echo "handoff: FAIL $(1) was not made from $(2)"; false; }

port-handoff: $(PORT)/6_final.gds $(PORT)/6_final.odb port-views
	$(call judged,$(PORT_REPORT),$(PORT)/6_final.odb,$(PORT)/6_final.odb)
	$(call judged,$(PORT_REPORT),$(PORT)/6_final.gds,$(PORT)/6_final.gds)
	rm -rf $(HANDOFF)/fcu_port
	mkdir -p $(HANDOFF)/fcu_port
	cp $(PORT)/6_final.gds $(HANDOFF)/fcu_port/fcu_port.gds
	cp $(PORT)/6_final.odb $(HANDOFF)/fcu_port/fcu_port.odb
	cp $(addprefix $(PORT)/views/,$(HANDOFF_VIEWS)) $(HANDOFF)/fcu_port/
	cp $(SIGNOFF_OUT)/fcu_port/layout/final.v $(HANDOFF)/fcu_port/fcu_port.v
	cp $(SIGNOFF_OUT)/fcu_port/layout/final.pg.v $(HANDOFF)/fcu_port/fcu_port.pg.v
	for corner in SS TT FF; do \
	    cp $(SIGNOFF_OUT)/fcu_port/parasitics/$$corner.spef $(HANDOFF)/fcu_port/fcu_port_$$corner.spef || exit 1; \
	done
	cp constraints/fcu_port_func.sdc constraints/fcu_port_shift.sdc $(HANDOFF)/fcu_port/

# The top's Gray report must be the flat timing of the netlists and SS SPEF
# handed off at both levels.
top-handoff: port-handoff $(TOP)/6_final.gds $(TOP)/6_final.odb $(TOP)/views/fcu_top.lef \
             $(TOP)/views/fcu_top_slow.lib $(TOP)/views/fcu_top_typical.lib $(TOP)/views/fcu_top_fast.lib
	$(call judged,$(TOP_REPORT),$(TOP)/6_final.odb,$(TOP)/6_final.odb)
	$(call judged,$(TOP_REPORT),$(TOP)/6_final.gds,$(TOP)/6_final.gds)
	$(call judged,$(TOP_REPORT),$(PORT)/6_final.gds,$(HANDOFF)/fcu_port/fcu_port.gds)
	$(call judged,$(TOP_REPORT),$(PORT_VIEWS)/fcu_port.lef,$(HANDOFF)/fcu_port/fcu_port.lef)
	$(call judged,$(TOP_REPORT),$(PORT_VIEWS)/fcu_port_slow.lib,$(HANDOFF)/fcu_port/fcu_port_slow.lib)
	$(call judged,$(TOP_REPORT),$(PORT_VIEWS)/fcu_port_typical.lib,$(HANDOFF)/fcu_port/fcu_port_typical.lib)
	$(call judged,$(TOP_REPORT),$(PORT_VIEWS)/fcu_port_fast.lib,$(HANDOFF)/fcu_port/fcu_port_fast.lib)
	$(call reported,$(FLAT_GRAY_TABLE),$(SIGNOFF_OUT)/fcu_top/layout/final.v)
	$(call reported,$(FLAT_GRAY_TABLE),$(SIGNOFF_OUT)/fcu_top/parasitics/SS.spef)
	$(call reported,$(FLAT_GRAY_TABLE),$(HANDOFF)/fcu_port/fcu_port.v)
	$(call reported,$(FLAT_GRAY_TABLE),$(HANDOFF)/fcu_port/fcu_port_SS.spef)
	rm -rf $(HANDOFF)/fcu_top
	mkdir -p $(HANDOFF)/fcu_top
	cp $(TOP)/6_final.gds $(HANDOFF)/fcu_top/fcu_top.gds
	cp $(TOP)/6_final.odb $(HANDOFF)/fcu_top/fcu_top.odb
	cp $(TOP)/views/fcu_top.lef $(TOP)/views/fcu_top_slow.lib $(TOP)/views/fcu_top_typical.lib \
	    $(TOP)/views/fcu_top_fast.lib $(HANDOFF)/fcu_top/
	cp $(SIGNOFF_OUT)/fcu_top/layout/final.v $(HANDOFF)/fcu_top/fcu_top.v
	cp $(SIGNOFF_OUT)/fcu_top/layout/final.pg.v $(HANDOFF)/fcu_top/fcu_top.pg.v
	for corner in SS TT FF; do \
	    cp $(SIGNOFF_OUT)/fcu_top/parasitics/$$corner.spef $(HANDOFF)/fcu_top/fcu_top_$$corner.spef || exit 1; \
	done
	cp constraints/fcu_top_func.sdc constraints/fcu_top_shift.sdc $(HANDOFF)/fcu_top/
	cp $(FLAT_GRAY_TABLE) $(HANDOFF)/fcu_top/gray_report.rst

handoff: top-handoff

# A report that names none of the files handed off fails both checks.
handoff-bad:
	@mkdir -p $(HANDOFF)/bad
	{ $(call judged,tests/cases/ir_sum_high.json,$(PORT)/6_final.gds,constraints/fcu_port_func.sdc); } \
	    > $(HANDOFF)/bad/judged.log 2>&1; test $$? -ne 0
	grep -q "handoff: FAIL constraints/fcu_port_func.sdc is not the" $(HANDOFF)/bad/judged.log
	{ $(call reported,tests/cases/ir_sum_high.json,constraints/fcu_port_func.sdc); } \
	    > $(HANDOFF)/bad/reported.log 2>&1; test $$? -ne 0
	grep -q "handoff: FAIL tests/cases/ir_sum_high.json was not made from" $(HANDOFF)/bad/reported.log

# The top's own abstract and timing model, one corner a session. They read
# the partition's views as written, never the copy that the tree stages
# shift with PORT_PRE_TREE.
$(TOP)/views/fcu_top_%.lib: $(TOP)/6_final.odb $(PORT_VIEWS)/fcu_port_%.lib $(PORT_VIEWS)/fcu_port.lef \
                            flow/fcu_top/abstract.tcl flow/fcu_port/derated_checks.tcl $(TOP_TCL) constraints/fcu_top_func.sdc
	$(call top_back_stage,abstract,views_$*,PORT_VIEWS=$(PORT_VIEWS) FCU_CORNERS=$* VIEW_CORNER=$*)

$(TOP)/views/fcu_top.lef: $(TOP)/views/fcu_top_slow.lib
