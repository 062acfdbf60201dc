# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK CHAINS
# At FF a register's clock-to-output is shorter than an SRAM input's hold, so
# each SRAM's clock pins are driven ahead of the register leaves. Each SRAM
# has a chain of its own: a head buffer on a net of the register tree, up to
# two delay buffers, and the tap buffer beside the SRAM. The head stands at
# the tree net's nearest pin, so that the tree net carries no long wire.
# Taps that hung the whole wire on a tree net made it up to 37 ps slower at
# SS, and every register below it.
#
# The chains are aimed at FF, where hold binds, and held under a bound at SS,
# because the branches to the tiles' clock pins gain less delay from FF to SS
# than the register tree does. The bound is 10 ps under the 100 ps that the
# tile's read data minimum allows, for the drift from placement estimates to
# the routed top.
namespace eval sram_clock {
    variable aim 50.0                 ;# ps, ahead of the mean register arrival at FF
    variable tolerance 5.0            ;# ps, at FF
    variable slow_limit 90.0          ;# ps, most lead at SS
    variable tap_cell BUFx12f_ASAP7_75t_L
    variable delay_cell BUFx2_ASAP7_75t_L
    variable head_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                         BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    variable most_delays 2
    variable masters {fakeregfile_128x64 fakeram7_128x64}

    # Prediction of a chain's delay beyond what was measured: wire from the
    # head to the tap, and each delay buffer, at FF and at SS.
    variable wire_fast 0.1            ;# ps/um
    variable wire_slow 0.15           ;# ps/um
    variable delay_fast 15.0          ;# ps
    variable delay_slow 27.0          ;# ps

    variable taps {}
    variable arrivals {}
    variable means {}
    variable chains {}
}

proc sram_clock::rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "post_cts.tcl: no rising core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc sram_clock::location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc sram_clock::distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc sram_clock::driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# SRAM clock pins, {instance {pin ...}}.
proc sram_clock::sram_pins {} {
    variable masters
    set pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} { dict lappend pins [$inst getName] [[$iterm getMTerm] getName] }
        }
    }
    return $pins
}

# Candidate taps are the nets of the ungated register tree, each with its
# driver and the places of its pins. The chains' own buffers are left out.
proc sram_clock::tree_nets {} {
    variable taps
    set block [ord::get_db_block]
    set taps [dict create]
    set frontier [list [[$block findBTerm core_clk] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set driver [driver $net]
            if {$driver ne ""} {
                dict set taps [$net getName] [list [[$driver getInst] getName]/[[$driver getMTerm] getName] \
                                                  [lmap iterm [$net getITerms] { location $iterm }]]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {![string match BUFx* [[$inst getMaster] getName]] || [string match *clock_* [$inst getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    puts "tree nets that can be tapped: [dict size $taps]"
}

proc sram_clock::refresh {} {
    variable taps
    variable arrivals
    variable means
    set means [list [mean_clock_arrival core_clk fast] [mean_clock_arrival core_clk slow]]
    set arrivals [dict create]
    dict for {name tap} $taps {
        set pin [get_pins [lindex $tap 0]]
        dict set arrivals $name [list [rise_arrival $pin fast] [rise_arrival $pin slow]]
    }
}

# Each SRAM's chain as found in the layout: its clock pins, tap, delay
# buffers, head and place.
proc sram_clock::find_chains {} {
    variable chains
    set block [ord::get_db_block]
    set chains [dict create]
    dict for {inst_name pin_names} [sram_pins] {
        set iterm [[$block findInst $inst_name] findITerm [lindex $pin_names 0]]
        set tap [[driver [$iterm getNet]] getInst]
        set delays {}
        set head [[driver [[$tap findITerm A] getNet]] getInst]
        while {[string match *_delay_* [$head getName]]} {
            set delays [linsert $delays 0 [$head getName]]
            set head [[driver [[$head findITerm A] getNet]] getInst]
        }
        if {![string match sram_clock_tap_* [$tap getName]] || ![string match *_head* [$head getName]]} {
            error "post_cts.tcl: $inst_name has no clock chain of tap, delays and head"
        }
        dict set chains $inst_name [dict create pins $pin_names tap [$tap getName] head [$head getName] \
                                        delays $delays place [location $iterm]]
    }
}

# Lead of an SRAM's first clock pin at FF and SS.
proc sram_clock::lead {inst_name} {
    variable chains
    variable means
    set pin [get_pins $inst_name/[lindex [dict get $chains $inst_name pins] 0]]
    list [expr {[lindex $means 0] - [rise_arrival $pin fast]}] [expr {[lindex $means 1] - [rise_arrival $pin slow]}]
}

proc sram_clock::cost {lead} {
    variable aim
    variable slow_limit
    lassign $lead fast slow
    expr {abs($fast - $aim) + 2.0 * max(0.0, $slow - $slow_limit)}
}

proc sram_clock::outside {inst_names} {
    variable aim
    variable tolerance
    variable slow_limit
    lmap inst_name $inst_names {
        lassign [lead $inst_name] fast slow
        expr {abs($fast - $aim) > $tolerance || $slow > $slow_limit ? $inst_name : [continue]}
    }
}

# The tree net and count of delay buffers that give the predicted lead
# nearest the aim, of the nets with a pin within reach of the SRAM. The
# chain's measured delay without its wire and delay buffers is given.
proc sram_clock::best_tap {place chain_fast chain_slow} {
    variable taps
    variable arrivals
    variable means
    variable most_delays
    variable wire_fast
    variable wire_slow
    variable delay_fast
    variable delay_slow
    for {set reach 80.0} {$reach < 500} {set reach [expr {2 * $reach}]} {
        set best ""
        set best_cost 1e9
        dict for {name tap} $taps {
            set nearest ""
            set near 1e9
            foreach point [lindex $tap 1] {
                set length [distance $point $place]
                if {$length < $near} {
                    set near $length
                    set nearest $point
                }
            }
            if {$near > $reach} continue
            lassign [dict get $arrivals $name] fast slow
            for {set count 0} {$count <= $most_delays} {incr count} {
                set lead [list [expr {[lindex $means 0] - $fast - $chain_fast - $wire_fast * $near - $delay_fast * $count}] \
                               [expr {[lindex $means 1] - $slow - $chain_slow - $wire_slow * $near - $delay_slow * $count}]]
                set trial [expr {[cost $lead] + 0.02 * $near + 0.5 * $count}]
                if {$trial < $best_cost} {
                    set best [list $name $nearest $count]
                    set best_cost $trial
                }
            }
        }
        if {$best ne ""} { return $best }
    }
    error "post_cts.tcl: no tree net near [format {%.1f %.1f} {*}$place]"
}

# Each head size is tried, and the one nearest the aim is kept.
proc sram_clock::size_head {inst_name} {
    variable chains
    variable head_cells
    set head [get_cells [dict get $chains $inst_name head]]
    set best ""
    set best_cost 1e9
    foreach cell $head_cells {
        replace_cell $head $cell
        set trial [cost [lead $inst_name]]
        if {$trial < $best_cost} {
            set best $cell
            set best_cost $trial
        }
    }
    replace_cell $head $best
}

proc sram_clock::add_delay {inst_name} {
    variable chains
    variable delay_cell
    set tap [dict get $chains $inst_name tap]
    set place [location [[[ord::get_db_block] findInst $tap] findITerm A]]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $tap/A] -location $place \
                    -buffer_name ${tap}_delay_ -net_name ${tap}_delay_]
    dict with chains $inst_name { lappend delays [get_full_name $buffer] }
}

proc sram_clock::remove_delay {inst_name} {
    variable chains
    set block [ord::get_db_block]
    set delays [dict get $chains $inst_name delays]
    set stage [$block findInst [lindex $delays end]]
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $stage} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    dict set chains $inst_name delays [lrange $delays 0 end-1]
}

# Each SRAM's clock pins, taken off the tree before it was built, get a tap
# buffer beside the first pin and a head on the tree net that a guessed
# chain delay favours.
proc sram_clock::build_chains {clock_pins} {
    variable tap_cell
    set block [ord::get_db_block]
    set pins [dict create]
    foreach entry $clock_pins {
        lassign $entry inst_name pin_name
        dict lappend pins $inst_name $pin_name
    }
    tree_nets
    refresh
    puts [format "register clock arrival: %.1f ps at FF, %.1f ps at SS" {*}[set [namespace current]::means]]
    set index 0
    dict for {inst_name pin_names} $pins {
        set inst [$block findInst $inst_name]
        set iterms [lmap name $pin_names { $inst findITerm $name }]
        set place [location [lindex $iterms 0]]
        lassign [best_tap $place 40.0 75.0] net_name point count
        foreach iterm $iterms { $iterm connect [$block findNet $net_name] }
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set step [expr {[ord::microns_to_dbu [lindex $place 0]] < $middle ? -1.5 : 1.5}]
        set loads [lmap name $pin_names { get_pins $inst_name/$name }]
        set tap [get_full_name [insert_buffer -buffer_cell $tap_cell -load_pins $loads \
                                    -location [list [expr {[lindex $place 0] + $step}] [lindex $place 1]] \
                                    -buffer_name sram_clock_tap_$index -net_name sram_clock_$index]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $tap/A] -location $point \
            -buffer_name ${tap}_head -net_name ${tap}_head
        for {set delay 0} {$delay < $count} {incr delay} {
            insert_buffer -buffer_cell [set [namespace current]::delay_cell] -load_pins [get_pins $tap/A] \
                -location [location [[$block findInst $tap] findITerm A]] -buffer_name ${tap}_delay_ -net_name ${tap}_delay_
        }
        incr index
    }
}

# In each pass the heads of the chains outside the window are sized first.
# Those still outside get the tree net and count of delay buffers that the
# prediction favours, and are sized again. The argument names the
# parasitics to estimate after each change.
proc sram_clock::aim_chains {parasitics} {
    variable chains
    variable means
    variable arrivals
    variable aim
    variable wire_fast
    variable wire_slow
    variable delay_fast
    variable delay_slow
    set block [ord::get_db_block]
    tree_nets
    find_chains
    for {set pass 1} {$pass <= 6} {incr pass} {
        refresh
        set missed [outside [dict keys $chains]]
        puts [format "SRAM clock chains outside the window before pass %d: %d (register mean %.1f ps at FF, %.1f at SS)" \
                  $pass [llength $missed] {*}$means]
        if {![llength $missed]} break
        foreach inst_name $missed { size_head $inst_name }
        set missed [outside $missed]

        set moved 0
        set changed 0
        foreach inst_name $missed {
            set head [dict get $chains $inst_name head]
            set input [[$block findInst $head] findITerm A]
            set current [[$input getNet] getName]
            set place [dict get $chains $inst_name place]
            set delays [llength [dict get $chains $inst_name delays]]
            lassign [lead $inst_name] lead_fast lead_slow
            lassign [dict get $arrivals $current] fast slow
            set length [distance [location $input] $place]
            set chain_fast [expr {[lindex $means 0] - $lead_fast - $fast - $wire_fast * $length - $delay_fast * $delays}]
            set chain_slow [expr {[lindex $means 1] - $lead_slow - $slow - $wire_slow * $length - $delay_slow * $delays}]
            lassign [best_tap $place $chain_fast $chain_slow] net_name point count
            if {$net_name ne $current} {
                $input disconnect
                $input connect [$block findNet $net_name]
                set inst [$block findInst $head]
                $inst setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
                $inst setPlacementStatus PLACED
                incr moved
            }
            for {} {$delays < $count} {incr delays} { add_delay $inst_name; incr changed }
            for {} {$delays > $count} {incr delays -1} { remove_delay $inst_name; incr changed }
        }
        estimate_parasitics $parasitics
        foreach inst_name $missed { size_head $inst_name }
        puts "SRAM clock chains in pass $pass: [llength $missed] not reached by sizing, $moved heads moved,\
              $changed delay buffers added or taken out"
        if {!$moved && !$changed} break
    }
    estimate_parasitics $parasitics
    refresh
    foreach inst_name [outside [dict keys $chains]] {
        set net [[[$block findInst [dict get $chains $inst_name head]] findITerm A] getNet]
        puts [format "SRAM clock chain of %s outside the window: %.1f ps ahead at FF, %.1f at SS, head on %s" $inst_name \
                  {*}[lead $inst_name] [$net getName]]
    }
}

proc sram_clock::report {} {
    set pins [sram_pins]
    foreach corner {fast slow} {
        set mean [mean_clock_arrival core_clk $corner]
        set leads {}
        dict for {inst_name pin_names} $pins {
            foreach pin_name $pin_names { lappend leads [expr {$mean - [rise_arrival [get_pins $inst_name/$pin_name] $corner]}] }
        }
        set leads [lsort -real $leads]
        puts [format "SRAM clock pins ahead of the registers at %s: %.1f to %.1f ps, median %.1f, over %d pins (register mean %.1f ps)" \
                  $corner [lindex $leads 0] [lindex $leads end] [lindex $leads [expr {[llength $leads] / 2}]] [llength $leads] $mean]
    }
}

# PORT REGISTER CLOCKS
port_clock::shift -placement
port_clock::report

sram_clock::build_chains $::sram_clock_pins
estimate_parasitics -placement
sram_clock::aim_chains -placement
sram_clock::report

# SCAN ORDER BY CLOCK NET
source $::env(SCAN_ORDER_TCL)
estimate_parasitics -placement

# SLEW ON THE NEW HOPS
# Ordered by clock net, about a hundred hops run 50 to 220 um without a
# buffer, and four broke the slew limit on the routed top. Left to the
# routed ECO, their drivers were upsized and the hops then missed hold, so
# their slew is repaired here, ahead of the timing repair.
repair_design
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS ON THE LOADED TREE
source $::env(TOP_TREE_CONSTRAINTS)
estimate_parasitics -placement

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
# The database before the repair is kept for the port and hold traces.
write_db $::env(RESULTS_DIR)/4_0_before_repair.odb
set block [ord::get_db_block]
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
port_clock::report
