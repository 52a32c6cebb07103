# ----------------------------------------------------------------------------
# scan_enable_free.tcl  mode shift with scan_en left free
# ----------------------------------------------------------------------------

# Sourced into a flat session of mode shift through FLAT_EDIT. With scan_en
# no longer held at 1, no scan flop's SE pin is constant, so flat_timing.tcl
# must keep every D check: it leaves out none and fails on the synchronizer
# hold misses at FF.
unset_case_analysis [get_ports scan_en]
