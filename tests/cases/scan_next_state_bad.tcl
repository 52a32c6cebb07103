# ----------------------------------------------------------------------------
# scan_next_state_bad.tcl  a scan flop whose unused input still counts
# ----------------------------------------------------------------------------

# Sourced into a flat session through FLAT_EDIT. The scan flops' next
# state is read as D while SE is 1 and as SI while SE is 0, as if the kit's
# multiplexer took the opposite input, so flat_timing.tcl must stop before
# it leaves out any check: at D in mode shift, at SI in mode func.
proc liberty_next_state {files master} {
    return "(D * SE) + (SI * !SE)"
}
