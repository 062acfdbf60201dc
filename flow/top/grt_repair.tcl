# TIMING REPAIR ON GLOBAL ROUTES
# The flow's own repair at this stage also buffers every long route and every
# net into or over the tiles, which put about 43,000 buffers into a crowded
# die and left global routing unfinished. Only setup and hold are repaired
# here, and the cells that this adds are then routed in.
source $::env(TOP_TREE_CONSTRAINTS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The database before the repair is kept for the port and hold traces.
write_db $::env(RESULTS_DIR)/5_0_before_repair.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
repair_timing_helper
puts "cells added by timing repair: [expr {[llength [$block getInsts]] - $cells_before}]"

# HOLD BUFFER RECOVERY
# Buffers put in at the tree stage that global routes no longer need go
# out with the same margin as the repair's.
source [file join [file dirname [info script]] hold_trim.tcl]
set recovered [hold_recovery_candidates $::env(HOLD_SLACK_MARGIN)]
if {[llength $recovered]} { remove_buffers {*}$recovered }
puts "hold buffers recovered: [llength $recovered]"
estimate_parasitics -global_routing

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
