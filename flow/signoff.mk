# ----------------------------------------------------------------------------
# signoff.mk  whole sign-off of every level and hand-off views
# ----------------------------------------------------------------------------

SIGNOFF_OUT   := build/signoff
SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-build signoff-port signoff-top own-checks ir-sum ir-sum-bad \
        handoff port-handoff top-handoff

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

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, LEF, Liberty and SPEF for each corner, the final netlist and the SDC
# of both modes of each level. The SPEF and netlist are the ones that
# sign-off extracted and judged.
HANDOFF := build/handoff

port-handoff: $(PORT)/6_final.gds port-views
	@mkdir -p $(HANDOFF)/fcu_port
	cp $(PORT)/6_final.gds $(HANDOFF)/fcu_port/fcu_port.gds
	cp $(PORT)/views/fcu_port.lef $(PORT)/views/fcu_port_*.lib $(HANDOFF)/fcu_port/
	cp $(SIGNOFF_OUT)/fcu_port/layout/final.v $(HANDOFF)/fcu_port/fcu_port.v
	for corner in SS TT FF; do \
	    cp $(SIGNOFF_OUT)/fcu_port/parasitics/$$corner.spef $(HANDOFF)/fcu_port/fcu_port_$$corner.spef || exit 1; \
	done
	cp constraints/fcu_port_func.sdc constraints/fcu_port_shift.sdc $(HANDOFF)/fcu_port/

top-handoff: $(TOP)/6_final.gds $(TOP)/views/fcu_top_slow.lib $(TOP)/views/fcu_top_fast.lib \
             $(TOP)/views/fcu_top_typical.lib
	@mkdir -p $(HANDOFF)/fcu_top
	cp $(TOP)/6_final.gds $(HANDOFF)/fcu_top/fcu_top.gds
	cp $(TOP)/views/fcu_top.lef $(TOP)/views/fcu_top_*.lib $(HANDOFF)/fcu_top/
	cp $(SIGNOFF_OUT)/fcu_top/layout/final.v $(HANDOFF)/fcu_top/fcu_top.v
	for corner in SS TT FF; do \
	    cp $(SIGNOFF_OUT)/fcu_top/parasitics/$$corner.spef $(HANDOFF)/fcu_top/fcu_top_$$corner.spef || exit 1; \
	done
	cp constraints/fcu_top_func.sdc constraints/fcu_top_shift.sdc $(HANDOFF)/fcu_top/

handoff: port-handoff top-handoff

# The top's own abstract and timing model, one corner a session
$(TOP)/views/fcu_top_%.lib: $(TOP)/6_final.odb flow/fcu_top/abstract.tcl constraints/fcu_top_func.sdc
	$(call top_back_stage,abstract,views_$*,FCU_CORNERS=$* VIEW_CORNER=$*)

$(TOP)/views/fcu_top.lef: $(TOP)/views/fcu_top_slow.lib
