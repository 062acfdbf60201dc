# ECO ON THE ROUTED TOP
# Timing is repaired on global routes with a margin, and the detailed routes
# still leave some scan hops and ports short of hold at FF and some long
# nets of the east block short of setup at SS. They are repaired here on
# extracted parasitics, and the new cells are routed in.
# The timer takes extracted parasitics only through a SPEF.
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef }
}
define_process_corner -ext_model_index 0 X
read_extracted 5_2_route_detailed

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin 5 -verbose
detailed_placement
global_route -end_incremental
puts "cells added on the routed top: [expr {[llength [$block getInsts]] - $cells_before}]"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
read_extracted 5_2_route_eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# M7 BLOCKAGES
# The blockages over the tiles only steer routing, and they overlap the
# supply straps on M7, so they are taken out of the routed database.
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne "M7"} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
}
puts "M7 blockages removed: $removed"
