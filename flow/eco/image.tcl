foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/6_final.def

set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

# ECO CELLS
# The new cells in yellow and their nets in the second highlight colour.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
if {![llength $xs]} { error "image.tcl: no ECO cell in the layout" }
set margin [expr {6 * [$block getDbUnitsPerMicron]}]
set zoom [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                           [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {
    ord::dbu_to_microns $value
}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name eco_* -highlight 0
select -type Net -name eco_* -highlight 1

save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dx]] / 480.0}] $::env(IMAGE_PNG)
# Around the new cells only their own nets are drawn, over the cells.
gui::set_display_controls "Nets/*" visible false
save_image -area $zoom -resolution [expr {([lindex $zoom 2] - [lindex $zoom 0]) / 480.0}] $::env(IMAGE_ZOOM_PNG)
exit
