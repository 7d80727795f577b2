# Top scan swap, then the constraints again
source [file join [file dirname [info script]] scan_swap.tcl]

# The swap rebuilds every flip-flop, and an exception that names registers does not follow
# the new instances (the reset bounds), so the SDC is read once more.
read_sdc $::env(FCOR_FLOW_SDC)
