# ----------------------------------------------------------------------------
# scan.mk  scan shift simulation of the top
# ----------------------------------------------------------------------------

SCAN_TOP_NETLIST  ?= build/fcu_top/6_final.v
SCAN_PORT_NETLIST ?= build/fcu_port/6_final.v
SCAN_BROKEN       := build/scan_shift/broken_chain5

.PHONY: top-scan-shift top-scan-shift-bad

# Every top chain through its partition's four chains and the top's own
# registers, with the partition's final netlist in each of the eight places
top-scan-shift: $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST)
	scripts/scan_shift.sh $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST)

# Chain 5 cut at its first register in the top must fail
top-scan-shift-bad: $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST)
	@mkdir -p build/scan_shift
	python3 tests/cases/scan_break.py --top 5 $(SCAN_TOP_NETLIST) $(SCAN_BROKEN).v
	! scripts/scan_shift.sh $(SCAN_BROKEN).v $(SCAN_PORT_NETLIST) | tee $(SCAN_BROKEN).txt
	grep -q "chain 5 broken" $(SCAN_BROKEN).txt
