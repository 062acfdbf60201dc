# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# The tile has 0.6% of drop against the top's 1.8% and holds the densest
# logic, so its straps are denser than the top's core grid. Each rail has a
# strap every 2.16 um on M5 and every 4.32 um on M6, against 5.4 um on both
# layers in the top. The rails reach a strap of their net within 1.08 um,
# and VDD and VSS alternate evenly. The M6 straps are the tile's supply pins,
# which the top's M7 straps cross.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.5

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
