# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]

# The functional constraints hold scan_en low. The scan flop's SI hold check
# has no condition, so chain hops stay timed, but scan_en's own paths do not.
# The layout times both settings at once, so that those get their repair too.
# Sign-off judges func with scan_en held low and shift with it free.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# SCAN ORDER BY CLOCK NET
source $::env(SCAN_ORDER_TCL)
estimate_parasitics -placement

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
