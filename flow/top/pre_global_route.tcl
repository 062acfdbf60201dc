# BEFORE GLOBAL ROUTING
# The row-end straps of the bank bands go in here rather than with the core
# grid, so that placement and the clock tree are built on the same grid as
# before them; the straps change only the tracks left to routing.
source [file join [file dirname [info script]] pdn_rows.tcl]
source [file join [file dirname [info script]] tile_blockage.tcl]

# PLACED DEF FOR THE CONGESTION MAP
write_def $::env(RESULTS_DIR)/5_0_placed.def
