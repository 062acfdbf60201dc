source [file join [file dirname [info script]] geometry.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 and M6 give each rail a strap every 5.4 um, against the tile's 2.16 um
# on M5 and 4.32 um on M6. Straps at 2.16 um lowered the worst drop at the
# pixel collector by a third, but raised the routing overflow in the strips
# by a quarter, and the strips have the fewest horizontal tracks of the top.
#
# M8 and M9 carry power only, so both are dense. M8 gives each rail a third
# of every band, about 12 um of a bank band. M9 straps sit at a fifth of the
# bump pitch, VDD a quarter pitch west of each bump column, so that a whole
# strap of each rail lies under every pad. pdngen counts the offset to the
# center line of the first strap.
set m9_pitch [expr {$bump_pitch / 5}]
set m9_width 4.0
set m9_offset [expr {fmod($bump_x0 - $m9_pitch / 4.0 - $core_margin + $m9_pitch, $m9_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The core grid's M7 straps cross every tile's M6 supply straps.
define_pdn_grid -name tiles -macro -cells wfsa_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# TILE BUFFERS AND DESCRIPTOR SRAMS
# Their supply is on horizontal M4 rails. M5 straps cross the rails and
# reach the core grid's M6. The offset keeps every strap clear of the rails'
# ends in both macro widths, where a via would not fit.
define_pdn_grid -name rams -macro -cells {fakeregfile_128x64 fakeram7_128x64} -voltage_domains CORE \
    -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -grid_over_pg_pins
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.36
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
