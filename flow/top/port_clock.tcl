# PORT REGISTER CLOCKS
# An input port's minimum delay counts from the register mean, so a port
# register clocked at the mean misses hold at FF by the derates on both
# clock paths, the uncertainty and its own hold time. The port registers of
# the groups below are clocked ahead of the mean by a planned lead instead.
# Before the tree is built, each group's clock pins move behind a root
# buffer of their own, so that the tree builder gives the group a balanced
# subtree and reaches its root early by that subtree's delay, as it does a
# clock gate. After the tree, the root is fed from another tree net, through
# a head buffer at that net's nearest pin, whose arrival gives the group its
# lead at FF without passing the bound at SS. Only the head's pin loads the
# tree net.
namespace eval port_clock {
    variable groups {
        fill    {ports {fill_valid fill_addr[*] fill_keep[*] fill_data[*]} lead 35.0 slow_limit 60.0}
        comp_in {ports {comp_in[*]} lead 35.0 slow_limit 60.0}
        span    {ports {span_valid span_data[*]} lead 35.0 slow_limit 60.0}
        pix     {ports {pix_ready} lead 20.0 slow_limit 40.0}
    }
    variable root_cell BUFx12f_ASAP7_75t_L
    variable head_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                         BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    variable wire_fast 0.1            ;# ps/um, head to root
    variable wire_slow 0.15           ;# ps/um
    variable head_fast 12.0           ;# ps, first guess of the head's delay
    variable head_slow 20.0           ;# ps
    variable nets {}
}

# Registers that a group's input ports reach without another register.
proc port_clock::registers {ports} {
    set cells {}
    foreach path [find_timing_paths -from [get_ports $ports] -path_delay min \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        if {![llength $cell] || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        if {[get_name [get_property $path endpoint_clock]] ne "core_clk"} continue
        lappend cells [get_full_name $cell]
    }
    lsort -unique $cells
}

proc port_clock::driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc port_clock::place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc port_clock::distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ROOTS BEFORE THE TREE
proc port_clock::roots {} {
    variable groups
    variable root_cell
    set block [ord::get_db_block]
    dict for {group settings} $groups {
        set cells [registers [dict get $settings ports]]
        foreach name $cells {
            if {[[[$block findInst $name] findITerm CLK] getNet] ne [[$block findBTerm core_clk] getNet]} {
                error "port_clock.tcl: $name is not clocked from the core_clk port directly"
            }
        }
        set x 0.0
        set y 0.0
        foreach name $cells {
            lassign [place [[$block findInst $name] findITerm CLK]] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set center [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
        insert_buffer -buffer_cell $root_cell -load_pins [lmap name $cells { get_pins $name/CLK }] -location $center \
            -buffer_name port_clock_root_$group -net_name port_clock_$group
        puts [format "port clock %s: %d registers behind a root at %.1f %.1f" $group [llength $cells] {*}$center]
    }
}

# AFTER THE TREE
proc port_clock::arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "port_clock.tcl: no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc port_clock::means {} {
    list [mean_clock_arrival core_clk fast] [mean_clock_arrival core_clk slow]
}

# A group's roots: its own and the copies that the tree builder made of it
# to reach far registers.
proc port_clock::roots_of {group} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^(clone_\\d+_)?port_clock_root_${group}\\d*\$" [$inst getName]]} { lappend roots $inst }
    }
    if {![llength $roots]} { error "port_clock.tcl: no root for $group" }
    return $roots
}

# The registers' clock pins at the ends of the subtrees under the roots.
proc port_clock::group_pins {roots} {
    set pins {}
    set frontier [lmap root $roots { [$root findITerm Y] getNet }]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set frontier $next
    }
    return $pins
}

# Lead of the registers' mean arrival on the register mean, and their own
# spread, at FF and SS.
proc port_clock::lead {roots} {
    lassign [means] mean_fast mean_slow
    set result {}
    foreach corner {fast slow} mean [list $mean_fast $mean_slow] {
        set times [lmap pin [group_pins $roots] { arrival $pin $corner }]
        set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend result [expr {$mean - $average}] [expr {$mean - [tcl::mathfunc::max {*}$times]}] \
                       [expr {$mean - [tcl::mathfunc::min {*}$times]}]
    }
    return $result
}

# Nets of the ungated register tree outside every group's subtree, with the
# arrival at each one's driver and the places of its pins.
proc port_clock::tree_nets {} {
    variable nets
    set nets [dict create]
    set frontier [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set driver [driver $net]
            if {$driver ne ""} {
                set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
                dict set nets [$net getName] [list [arrival $pin fast] [arrival $pin slow] \
                                                  [lmap iterm [$net getITerms] { place $iterm }]]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUFx* [[$inst getMaster] getName]] || [string match *clock_* [$inst getName]]} continue
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
        set frontier $next
    }
}

# The tree net and its pin where a head gives the root the arrival wanted,
# of those within reach of the root.
proc port_clock::best_net {place wanted_fast head_fast} {
    variable nets
    variable wire_fast
    set best ""
    set best_cost 1e9
    dict for {name entry} $nets {
        lassign $entry fast slow points
        foreach point $points {
            set length [distance $point $place]
            if {$length > 150.0} continue
            set cost [expr {abs($fast + $head_fast + $wire_fast * $length - $wanted_fast) + 0.05 * $length}]
            if {$cost < $best_cost} {
                set best [list $name $point]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} { error "port_clock.tcl: no tree net within 150 um of [format {%.1f %.1f} {*}$place]" }
    return $best
}

proc port_clock::cost {settings lead} {
    lassign $lead fast - - slow
    expr {abs($fast - [dict get $settings lead]) + 3.0 * max(0.0, $slow - [dict get $settings slow_limit])}
}

proc port_clock::shift {parasitics} {
    variable groups
    variable head_cells
    variable head_fast
    set block [ord::get_db_block]
    set index 0
    dict for {group settings} $groups {
        foreach root [roots_of $group] {
            set input [$root findITerm A]
            set root_pin [get_pins [$root getName]/A]
            lassign [lead [list $root]] lead_fast
            set wanted [expr {[arrival $root_pin fast] - ([dict get $settings lead] - $lead_fast)}]
            tree_nets
            lassign [best_net [place $input] $wanted $head_fast] net_name point
            $input disconnect
            $input connect [$block findNet $net_name]
            set head [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $root_pin] -location $point \
                          -buffer_name port_clock_head_$index -net_name port_clock_head_$index]
            incr index
            estimate_parasitics $parasitics

            # The head's size sets the lead finely, and once the measured
            # delay is known the net is chosen again.
            for {set pass 1} {$pass <= 2} {incr pass} {
                set best ""
                set best_cost 1e9
                foreach cell $head_cells {
                    replace_cell $head $cell
                    set trial [cost $settings [lead [list $root]]]
                    if {$trial < $best_cost} {
                        set best $cell
                        set best_cost $trial
                    }
                }
                replace_cell $head $best
                if {$best_cost <= 3.0 || $pass == 2} break
                set head_db [$block findInst [get_full_name $head]]
                set head_input [$head_db findITerm A]
                set head_pin [get_pins [get_full_name $head]/A]
                lassign [lead [list $root]] lead_fast
                set chain [expr {[arrival $root_pin fast] - [arrival $head_pin fast]}]
                set wanted [expr {[arrival $head_pin fast] + $chain - ([dict get $settings lead] - $lead_fast)}]
                tree_nets
                lassign [best_net [place $head_input] $wanted $chain] net_name point
                $head_input disconnect
                $head_input connect [$block findNet $net_name]
                $head_db setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
                estimate_parasitics $parasitics
            }
        }
    }
}

proc port_clock::report {} {
    variable groups
    set channel [open $::env(REPORTS_DIR)/4_port_clock.rpt w]
    dict for {group settings} $groups {
        set roots [roots_of $group]
        foreach pin [group_pins $roots] { puts $channel "$group [get_full_name [get_cells -of_objects $pin]]" }
        lassign [lead $roots] fast fast_early fast_late slow slow_early slow_late
        puts [format "port clock %s: %d registers under %d roots %.1f ps ahead of the mean at FF (%.1f to %.1f), %.1f at SS (%.1f to %.1f), aim %.0f at FF, at most %.0f at SS" \
                  $group [llength [group_pins $roots]] [llength $roots] $fast $fast_early $fast_late $slow $slow_early $slow_late \
                  [dict get $settings lead] [dict get $settings slow_limit]]
    }
    close $channel
}
