set corner $::env(VIEW_CORNER)
set views $::env(TILE_VIEWS)
file mkdir $views

# LIBRARIES
# One corner a session. With several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set library_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach library $::env([dict get $library_lists $corner]) { read_liberty $library }

# ROUTED TILE
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The model would count the input driving cell into every arc, so the views
# are written from the tile's constraints without it. scan_en is left free,
# so that the shift paths through scan_in keep their checks.
set channel [open $::env(TILE_SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $channel

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_case_analysis [get_ports scan_en]

# The SPEF is read after every load is set. It is sign-off's extraction of
# this corner, the one that ships with the views.
read_spef $::env(VIEW_SPEF)

# VIEWS
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name wfsa_tile_$corner -cell_name wfsa_tile $views/wfsa_tile_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/wfsa_tile.lef }
