# Figures of the scan enable tree: pins, buffers, levels, arrivals from the
# port and slews, with sign-off's parasitics of one corner.
#   ENABLE_LIBS   Liberty files of the corner, separated by spaces
#   ENABLE_DB     the routed layout (sign-off's layout/final.odb)
#   ENABLE_SPEF   sign-off's parasitics of the corner
#   ENABLE_SDC    the shift constraints
# Run in OpenSTA's openroad, e.g. at SS with the kit's SS cell libraries
# (sign-off's run-time copies for the flip-flops), the macro views and the
# tile's slow view:
#   openroad -no_splash -threads 2 -exit scripts/enable_tree.tcl
foreach name {ENABLE_LIBS ENABLE_DB ENABLE_SPEF ENABLE_SDC} {
    if {![info exists ::env($name)]} { error "enable_tree.tcl: $name is not set" }
}
suppress_message STA 1212
foreach library $::env(ENABLE_LIBS) { read_liberty $library }
read_db $::env(ENABLE_DB)
set channel [open $::env(ENABLE_SPEF)]
while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $channel
if {![info exists divider]} { error "enable_tree.tcl: no divider in $::env(ENABLE_SPEF)" }
sta::set_path_divider $divider
read_spef $::env(ENABLE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
source $::env(ENABLE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TREE WALK
set block [ord::get_db_block]
set frontier [list [[$block findBTerm scan_en] getNet]]
set leaves {}
set tree_pins {}
set buffers 0
set levels 0
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set name "[$inst getName]/[[$term getMTerm] getName]"
            lappend tree_pins $name
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            } else {
                lappend leaves $name
            }
        }
    }
    if {[llength $next]} { incr levels }
    set frontier $next
}
if {![llength $leaves]} { error "enable_tree.tcl: scan_en reaches no pin" }

# ARRIVALS AND SLEWS
proc arrival {pin side} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
    if {$path eq "NULL"} { error "enable_tree.tcl: no $side arrival at [get_full_name $pin]" }
    sta::time_sta_ui [$path arrival]
}
# Arrivals count from the pin that the port drives, the root's input.
set root_pins [lmap term [[[$block findBTerm scan_en] getNet] getITerms] {
    expr {[$term isInputSignal] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [continue]}
}]
if {[llength $root_pins] != 1} { error "enable_tree.tcl: the port drives [llength $root_pins] pins, not one root" }
set root_pin [get_pins [lindex $root_pins 0]]
set port_late [arrival $root_pin max]
set port_early [arrival $root_pin min]
set late {}
set early {}
foreach leaf $leaves {
    set pin [get_pins $leaf]
    lappend late [list [expr {[arrival $pin max] - $port_late}] $leaf]
    lappend early [list [expr {[arrival $pin min] - $port_early}] $leaf]
}
set slews [lmap name $tree_pins { list [get_property [get_pins $name] slew_max] $name }]
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
set slews [lsort -real -index 0 $slews]
set mean [expr {[tcl::mathop::+ {*}[lmap item $late { lindex $item 0 }]] / [llength $late]}]
puts "scan_en tree: [llength $leaves] pins, $buffers buffers, $levels levels below the root [lindex $root_pins 0]"
puts [format "scan_en tree: latest arrival %.1f ps (%s), mean %.1f ps, earliest %.1f ps (%s)" \
          {*}[lindex $late end] $mean {*}[lindex $early 0]]
puts [format "scan_en tree: worst slew %.1f ps (%s)" {*}[lindex $slews end]]
