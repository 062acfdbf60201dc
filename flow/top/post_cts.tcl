# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
# At FF a register's clock-to-output is shorter than an SRAM input's hold, so
# each SRAM's clock pins are driven by a buffer of their own that taps the
# register tree where its clock arrives this much ahead of the register
# leaves. The offset is set at FF, where hold binds.
set offset 50.0                       ;# ps, ahead of the mean register arrival
set offset_corner fast
set tolerance 5.0                     ;# ps
set tap_cell BUFx12f_ASAP7_75t_L

proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "post_cts.tcl: no rising core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

set block [ord::get_db_block]
set register_arrival [mean_clock_arrival core_clk $offset_corner]
set target [expr {$register_arrival - $offset}]
puts [format "register clock arrival at %s: %.1f ps, SRAM clock pins aimed at %.1f ps" \
          $offset_corner $register_arrival $target]

# Candidate taps are the nets of the ungated buffer tree, each with the
# arrival at its driver and the places of its pins.
set taps {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver ne ""} {
            set arrival [rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $offset_corner]
            set places [lmap iterm [$net getITerms] { iterm_location $iterm }]
            lappend taps [list $net $arrival $places]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match BUFx* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set frontier $next
}
puts "tree nets that can be tapped: [llength $taps]"

# Of the tree nets with a pin within reach of the place, the one that arrives
# nearest the time wanted, a little distance traded for a closer time. A tap
# far up the tree would hang a long wire on it and delay every register
# below, so the reach is kept short.
proc nearest_tap {taps wanted place} {
    lassign $place x y
    for {set reach 80.0} {$reach < 500} {set reach [expr {2 * $reach}]} {
        set best ""
        set best_cost 1e9
        foreach tap $taps {
            lassign $tap net arrival places
            set distance 1e9
            foreach point $places {
                set distance [expr {min($distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
            }
            if {$distance > $reach} continue
            set cost [expr {abs($arrival - $wanted) + 0.05 * $distance}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        if {$best ne ""} { return $best }
    }
    error "post_cts.tcl: no tree net near [format {%.1f %.1f} $x $y]"
}

# Each SRAM's pins are first put on a tap chosen with a guess of the buffer's
# delay. The buffers drive 25 fF a pin, and their delays differ, so each
# tap is moved until its pins land within the tolerance of the aim.
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend sram_pins $inst_name $pin_name
}
set buffer_delay 25.0                 ;# ps, first guess of the tap buffer at FF
set tap_buffers [dict create]
set index 0
dict for {inst_name pin_names} $sram_pins {
    set inst [$block findInst $inst_name]
    set iterms [lmap name $pin_names { $inst findITerm $name }]
    set place [iterm_location [lindex $iterms 0]]
    set net [nearest_tap $taps [expr {$target - $buffer_delay}] $place]
    foreach iterm $iterms { $iterm connect $net }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set step [expr {[ord::microns_to_dbu [lindex $place 0]] < $middle ? -1.5 : 1.5}]
    set location [list [expr {[lindex $place 0] + $step}] [lindex $place 1]]
    set loads [lmap name $pin_names { get_pins $inst_name/$name }]
    set buffer [insert_buffer -buffer_cell $tap_cell -load_pins $loads -location $location \
                    -buffer_name sram_clock_tap_$index -net_name sram_clock_$index]
    dict set tap_buffers $inst_name [get_full_name $buffer]
    incr index
}
estimate_parasitics -placement

set tap_arrival [dict create]
foreach tap $taps { dict set tap_arrival [[lindex $tap 0] getName] [lindex $tap 1] }
for {set pass 1} {$pass <= 4} {incr pass} {
    set target [expr {[mean_clock_arrival core_clk $offset_corner] - $offset}]
    set moved 0
    dict for {inst_name buffer_name} $tap_buffers {
        set pin_name [lindex [dict get $sram_pins $inst_name] 0]
        set error [expr {[rise_arrival [get_pins $inst_name/$pin_name] $offset_corner] - $target}]
        if {abs($error) <= $tolerance} continue
        set input [[$block findInst $buffer_name] findITerm A]
        set wanted [expr {[dict get $tap_arrival [[$input getNet] getName]] - $error}]
        set net [nearest_tap $taps $wanted [iterm_location $input]]
        if {[$net getName] eq [[$input getNet] getName]} continue
        $input disconnect
        $input connect $net
        incr moved
    }
    estimate_parasitics -placement
    puts "SRAM taps moved in pass $pass: $moved"
    if {!$moved} break
}

# SRAM CLOCK REPORT
foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    set leads {}
    dict for {inst_name pin_names} $sram_pins {
        foreach pin_name $pin_names {
            lappend leads [expr {$mean - [rise_arrival [get_pins $inst_name/$pin_name] $corner]}]
        }
    }
    set leads [lsort -real $leads]
    puts [format "SRAM clock pins ahead of the registers at %s: %.1f to %.1f ps, median %.1f, over %d pins (register mean %.1f ps)" \
              $corner [lindex $leads 0] [lindex $leads end] [lindex $leads [expr {[llength $leads] / 2}]] [llength $leads] $mean]
}

# SCAN ORDER BY CLOCK NET
source $::env(SCAN_ORDER_TCL)
estimate_parasitics -placement

# CONSTRAINTS ON THE LOADED TREE
source $::env(TOP_TREE_CONSTRAINTS)
estimate_parasitics -placement

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
set cells_before [llength [$block getInsts]]
repair_timing_helper
puts "cells added by timing repair: [expr {[llength [$block getInsts]] - $cells_before}]"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
