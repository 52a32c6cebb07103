# ----------------------------------------------------------------------------
# flat.mk  flat timing, Gray bus and clock reports of the hierarchy
# ----------------------------------------------------------------------------

FLAT      := build/flat
FLAT_PORT ?= build/signoff/fcu_port
FLAT_TOP  ?= build/signoff/fcu_top
FLAT_STA  := sta -no_init -threads 2 -exit
FLAT_ENV   = FLOW_HOME=$(FLOW_HOME) FCU_VT="$(VT)" \
             FLAT_PORT_NETLIST=$(FLAT_PORT)/layout/final.v FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v

# Sign-off names its extractions by corner
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF

# flat_run: script, mode, corner, further environment
define flat_run
	@mkdir -p $(FLAT)/logs
	$(FLAT_ENV) $(4) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
	    FLAT_PORT_SPEF=$(FLAT_PORT)/parasitics/$(FLAT_SPEF_$(3)).spef FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$(FLAT_SPEF_$(3)).spef \
	    $(FLAT_STA) scripts/$(1).tcl 2>&1 | tee $(FLAT)/logs/$(1)_$(2)_$(3)$(5).log
endef

# Setup at SS, hold at SS and FF, in each mode
FLAT_SESSIONS := func-slow-setup func-slow-hold func-fast-hold shift-slow-setup shift-slow-hold shift-fast-hold

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_SESSIONS)) gray-report clock-report flat-checks-bad

# Every session runs, and the target fails after them if any failed
flat-timing:
	$(MAKE) -k -j 3 $(addprefix flat-timing-,$(FLAT_SESSIONS))

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	$(call flat_run,flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),\
	    FLAT_CHECK=$(word 3,$(subst -, ,$*)) FLAT_REPORTS=$(FLAT)/$(subst -,_,$*),_$(word 3,$(subst -, ,$*)))

# The per-bus table is a hand-off item, written to be committed with the
# release's run record.
FLAT_GRAY_TABLE ?= $(FLAT)/gray_report.rst

gray-report:
	$(call flat_run,gray_report,func,slow,FLAT_GRAY_TABLE=$(FLAT_GRAY_TABLE) FLAT_REPORTS=$(FLAT)/gray)

clock-report:
	$(call flat_run,clock_report,func,slow,FLAT_REPORTS=$(FLAT)/clock)

# Probe, not a check: flat setup at SS with the broadcast valid drivers
# sized up (flow/fcu_top/drive_probe.tcl). It fails while the slew count
# of the session does.
.PHONY: flat-drive-probe
flat-drive-probe:
	$(call flat_run,flat_timing,func,slow,FLAT_CHECK=setup FLAT_EDIT=flow/fcu_top/drive_probe.tcl FLAT_REPORTS=$(FLAT)/drive_probe,_drive_probe)

# Each script fails on its bad input
flat-checks-bad:
	@mkdir -p $(FLAT)/bad
	$(FLAT_ENV) FLAT_PORT_NETLIST=tests/cases/flat_unlinked.v FLAT_REPORTS=$(FLAT)/bad/unlinked \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/bad/unlinked.log 2>&1; test $$? -eq 2
	grep -q "unlinked cells" $(FLAT)/bad/unlinked.log
	$(FLAT_ENV) FLAT_CLOCKS=ideal FLAT_EDIT=tests/cases/gray_slow_bit.tcl FLAT_REPORTS=$(FLAT)/bad/gray \
	    $(FLAT_STA) scripts/gray_report.tcl > $(FLAT)/bad/gray.log 2>&1; test $$? -eq 1
	grep -q "^u_port_5 .* 22  rd .*FAIL" $(FLAT)/bad/gray.log
	grep -q "^fcu_port  *u_port_5/g_lane\[2\].u_buffer  *rd_gray_q, core_clk to rx_lane_clk_22 .*FAIL" \
	    $(FLAT)/bad/gray/gray_report.rst
	$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow FLAT_CHECK=hold FLAT_EDIT=tests/cases/hold_late_capture.tcl FLAT_REPORTS=$(FLAT)/bad/hold_slow \
	    FLAT_PORT_SPEF=$(FLAT_PORT)/parasitics/SS.spef FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/SS.spef \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/bad/hold_slow.log 2>&1; test $$? -eq 1
	grep -q "^flat func slow hold, clocks propagated" $(FLAT)/bad/hold_slow/summary.rpt
	grep -q "^flat_timing: FAIL [0-9]* groups, crossings or slew counts that miss" $(FLAT)/bad/hold_slow.log
	$(FLAT_ENV) FLAT_EDIT=tests/cases/clock_late_leaf.tcl FLAT_REPORTS=$(FLAT)/bad/clock \
	    $(FLAT_STA) scripts/clock_report.tcl > $(FLAT)/bad/clock.log 2>&1; test $$? -eq 1
	grep -q "^rx_lane_clk_13 .*FAIL" $(FLAT)/bad/clock.log
	$(FLAT_ENV) FLAT_EDIT=tests/cases/clock_cut_leaf.tcl FLAT_REPORTS=$(FLAT)/bad/clock_cut \
	    $(FLAT_STA) scripts/clock_report.tcl > $(FLAT)/bad/clock_cut.log 2>&1; test $$? -eq 1
	grep -q "^clock_report: FAIL [0-9]* register clock pins reached by no clock" $(FLAT)/bad/clock_cut.log
	$(FLAT_ENV) FLAT_MODE=shift FLAT_CORNER=fast FLAT_EDIT=tests/cases/scan_enable_free.tcl FLAT_REPORTS=$(FLAT)/bad/scan_enable \
	    FLAT_PORT_SPEF=$(FLAT_PORT)/parasitics/FF.spef FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/FF.spef \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/bad/scan_enable.log 2>&1; test $$? -eq 1
	grep -q "the D checks of 0 scan flops with SE at 1 are left out; [1-9][0-9]* scan flops keep theirs" $(FLAT)/bad/scan_enable.log
	$(FLAT_ENV) FLAT_MODE=shift FLAT_CORNER=fast FLAT_EDIT=tests/cases/scan_next_state_bad.tcl FLAT_REPORTS=$(FLAT)/bad/scan_next_state \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/bad/scan_next_state.log 2>&1; test $$? -eq 2
	grep -q "D still sets the next state with SE at 1" $(FLAT)/bad/scan_next_state.log
	$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=fast FLAT_EDIT=tests/cases/scan_next_state_bad.tcl FLAT_REPORTS=$(FLAT)/bad/scan_next_state_func \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/bad/scan_next_state_func.log 2>&1; test $$? -eq 2
	grep -q "SI still sets the next state with SE at 0" $(FLAT)/bad/scan_next_state_func.log
	$(FLAT_ENV) FLAT_MODE=shift FLAT_CORNER=fast FLAT_EDIT=tests/cases/scan_boundary_cut.tcl FLAT_REPORTS=$(FLAT)/bad/scan_boundary \
	    FLAT_PORT_SPEF=$(FLAT_PORT)/parasitics/FF.spef FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/FF.spef \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/bad/scan_boundary.log 2>&1; test $$? -eq 2
	grep -q "no timed path for spine out of u_port_0, with [0-9]* endpoints, 1 of them no scan flop's D pin" $(FLAT)/bad/scan_boundary.log
