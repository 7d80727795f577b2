# The constraints for the stages behind the clock tree: the level's SDC against the built
# tree, with the test controls left free, so that repairs also see the shift paths. Sign-off's
# modes hold them by case analysis.
set ::clock_tree_built 1
source $::env(FCOR_FLOW_SDC)
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
