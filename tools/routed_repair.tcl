# Routed repair, after detailed routing (POST_DETAIL_ROUTE_TCL): the router's own ECO rounds
# on extracted parasitics, each routed and extracted again, and undone if it loses.
extract_parasitics -ext_model_file $::env(RCX_RULES)
source $::env(FLOW_SCRIPTS)/flow_constraints.tcl
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
