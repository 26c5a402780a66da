source $::env(DCE_FLOW)/macro_clock.tcl

# port budgets now count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(DCE_SDC)
estimate_parasitics -placement
source $::env(DCE_FLOW)/clock_report.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(DCE_FLOW)/supplies.tcl
estimate_parasitics -placement
source $::env(DCE_FLOW)/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
