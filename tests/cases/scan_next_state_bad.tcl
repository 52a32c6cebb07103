# ----------------------------------------------------------------------------
# scan_next_state_bad.tcl  a scan flop whose D counts with SE at 1
# ----------------------------------------------------------------------------

# Sourced into a flat session of mode shift through FLAT_EDIT. The scan
# flops' next state is read as D while SE is 1, as if the kit's multiplexer
# ignored SE, so flat_timing.tcl must stop before it leaves out any check
# at D.
proc liberty_next_state {files master} {
    return "(D * SE) + (SI * !SE)"
}
