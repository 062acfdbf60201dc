set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_order_corner fast
set window [expr {[info exists ::env(SCAN_ORDER_WINDOW)] ? $::env(SCAN_ORDER_WINDOW) : 100000}]   ;# flops
set ::scan_order_dbu [$block getDbUnitsPerMicron]
set ::scan_order_derate 0.05
set ::scan_order_weight [expr {[info exists ::env(SCAN_ORDER_WEIGHT)] ? $::env(SCAN_ORDER_WEIGHT) : 4.0}]   ;# um/ps
set placed_report "$::env(REPORTS_DIR)/3_scan_chains.rpt"
set ordered_report "$::env(REPORTS_DIR)/4_scan_chains.rpt"

# NAMES
# The chain report holds plain names, the database escapes brackets.
proc order_plain {name} {
    regsub -all {\\([][])} $name {\1}
}

set ::scan_order_instances [dict create]
foreach inst [$block getInsts] {
    dict set ::scan_order_instances [order_plain [$inst getName]] $inst
}

proc order_instance {name} {
    if {![dict exists $::scan_order_instances $name]} {
        error "order.tcl: $name of the chain report is not in the design"
    }
    dict get $::scan_order_instances $name
}

proc order_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_term_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return [order_center [$iterm getInst]] }
    list $x $y
}

proc order_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# CLOCK ARRIVAL
# Mean of the early and late rising arrival at the corner where hold binds.
proc order_arrival {pin} {
    with_output_to_variable text { report_arrival -scene $::scan_order_corner -digits 6 $pin }
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        error "order.tcl: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

set ::scan_order_arrivals [dict create]
proc order_net_arrival {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "order.tcl: [$inst getName] has no clock" }
    set name [$net getName]
    if {![dict exists $::scan_order_arrivals $name]} {
        dict set ::scan_order_arrivals $name [order_arrival [get_pins [$inst getName]/CLK]]
    }
    list $name [dict get $::scan_order_arrivals $name]
}

# PLACED CHAINS
set chains {}
set channel [open $placed_report]
while {[gets $channel line] >= 0} {
    set words [split $line]
    switch -- [lindex $words 0] {
        chain { lappend chains [list [lindex $words 1] [lindex $words 2] {}] }
        flop - block {
            set last [lindex $chains end]
            lset last 2 [concat [lindex $last 2] [list $words]]
            lset chains end $last
        }
        default { error "order.tcl: unexpected line in $placed_report: $line" }
    }
}
close $channel
if {![llength $chains]} { error "order.tcl: no chain in $placed_report" }

# CLOCK TREE
# Nets from the clock port down to a leaf net, through buffers, inverters
# and clock gates.
set ::scan_order_paths [dict create]
proc order_tree_path {net} {
    set name [$net getName]
    if {[dict exists $::scan_order_paths $name]} { return [dict get $::scan_order_paths $name] }
    set path [list $name]
    set current $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$current getBTerms]]} break
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            set input [$driver findITerm A]
        } elseif {[string match ICG* $master]} {
            set input [$driver findITerm CLK]
        } else {
            break
        }
        set current [$input getNet]
        if {$current eq "NULL"} break
        set path [linsert $path 0 [$current getName]]
        if {![dict exists $::scan_order_arrivals [$current getName]]} {
            dict set ::scan_order_arrivals [$current getName] \
                [order_arrival [get_pins [$driver getName]/[[$input getMTerm] getName]]]
        }
    }
    dict set ::scan_order_paths $name $path
    return $path
}

# Hold lost on a hop from a flop of leaf net first to one of leaf net
# second, against a hop within one net: the later capture clock, and the
# early and late derates on the branches below the nets' common net.
proc order_risk {first second} {
    set path_first [order_tree_path [order_net $first]]
    set path_second [order_tree_path [order_net $second]]
    set common ""
    foreach a $path_first b $path_second {
        if {$a ne $b} break
        set common $a
    }
    set launch [dict get $::scan_order_arrivals $first]
    set capture [dict get $::scan_order_arrivals $second]
    set shared [expr {$common eq "" ? 0.0 : [dict get $::scan_order_arrivals $common]}]
    expr {$capture - $launch + $::scan_order_derate * ($capture - $shared + $launch - $shared)}
}

proc order_net {name} {
    [ord::get_db_block] findNet $name
}

# ORDER
# The stitch by place leaves most hops between leaf nets of the tree, and
# such a hop loses hold to their skew and derate. The chain keeps its flops,
# block chains and last flop, and each net is walked from its flop nearest
# to the last one. When a net is done, the next net is the nearest one,
# where every picosecond of hold that the hop to it would lose counts as
# scan_order_weight um of wire.
proc order_window {flops start} {
    set nets [dict create]
    foreach flop $flops {
        dict lappend nets [dict get $flop net] $flop
    }
    set walk {}
    set here $start
    set current ""
    while {[dict size $nets]} {
        if {$current eq "" || ![dict exists $nets $current]} {
            set best ""
            set best_cost Inf
            dict for {net members} $nets {
                set distance Inf
                foreach flop $members {
                    set distance [expr {min($distance, [order_distance $here [dict get $flop place]])}]
                }
                set cost [expr {$distance / $::scan_order_dbu}]
                if {$current ne ""} {
                    set cost [expr {$cost + $::scan_order_weight * max(0.0, [order_risk $current $net])}]
                }
                if {$cost < $best_cost} {
                    set best $net
                    set best_cost $cost
                }
            }
            set current $best
        }
        set members [dict get $nets $current]
        set nearest 0
        set nearest_distance Inf
        set index 0
        foreach flop $members {
            set distance [order_distance $here [dict get $flop place]]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
            incr index
        }
        set flop [lindex $members $nearest]
        set members [lreplace $members $nearest $nearest]
        if {[llength $members]} {
            dict set nets $current $members
        } else {
            dict unset nets $current
        }
        lappend walk $flop
        set here [dict get $flop place]
    }
    return $walk
}

# Statistics of a sequence of elements: hop wire, hops between leaf nets,
# and those of them that lose hold by the estimate above.
proc order_hops {start elements} {
    set wire 0
    set crossings 0
    set later 0
    set here $start
    set previous ""
    foreach element $elements {
        if {[dict get $element kind] eq "flop"} {
            set wire [expr {$wire + [order_distance $here [dict get $element place]]}]
            if {$previous ne "" && [dict get $previous net] ne [dict get $element net]} {
                incr crossings
                if {[order_risk [dict get $previous net] [dict get $element net]] > 0} { incr later }
            }
            set previous $element
            set here [dict get $element place]
        } else {
            set wire [expr {$wire + [order_distance $here [dict get $element entry]]}]
            set previous ""
            set here [dict get $element exit]
        }
    }
    list $wire $crossings $later
}

# WIRING
# Moves a load pin onto a net. A buffer that is left without loads is
# removed with its net.
proc order_link {net iterm} {
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    if {$old ne "NULL"} { order_drop_unloaded $old }
}

proc order_drop_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![string match BUF* [[$inst getMaster] getName]]} return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input_net ne "NULL"} { order_drop_unloaded $input_net }
    }
}

proc order_output_net {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# RESTITCHING
set report [open $ordered_report w]
set totals [dict create placed_wire 0 placed_crossings 0 placed_later 0 wire 0 crossings 0 later 0]
foreach chain $chains {
    lassign $chain index clock lines
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set box [[lindex [$in_port getBPins] 0] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

    # Elements of the placed chain
    set elements {}
    foreach words $lines {
        if {[lindex $words 0] eq "flop"} {
            set inst [order_instance [lindex $words 1]]
            lassign [order_net_arrival $inst] net arrival
            lappend elements [dict create kind flop inst $inst name [lindex $words 1] net $net arrival $arrival \
                                  place [order_center $inst]]
        } else {
            set inst [order_instance [lindex $words 1]]
            set pin [lindex $words 2]
            lappend elements [dict create kind block inst $inst name [lindex $words 1] pin $pin \
                                  entry [order_term_center [$inst findITerm "scan_in\[$pin\]"]] \
                                  exit [order_term_center [$inst findITerm "scan_out\[$pin\]"]]]
        }
    }

    # The last element ends the chain as placed, since a last flop was
    # chosen beside the scan_out port and never on a synchronizer's first
    # stage.
    set tail [lindex $elements end]
    set body [lrange $elements 0 end-1]

    # Runs of flops between block chains, each ordered in windows
    set ordered {}
    set run {}
    set here $start
    foreach element [concat $body [list [dict create kind end]]] {
        if {[dict get $element kind] eq "flop"} {
            lappend run $element
            continue
        }
        for {set first 0} {$first < [llength $run]} {incr first $window} {
            set part [order_window [lrange $run $first [expr {$first + $window - 1}]] $here]
            set ordered [concat $ordered $part]
            if {[llength $part]} { set here [dict get [lindex $part end] place] }
        }
        set run {}
        if {[dict get $element kind] eq "block"} {
            lappend ordered $element
            set here [dict get $element exit]
        }
    }
    lappend ordered $tail
    set flop_count [llength [lsearch -all -exact [lmap words $lines { lindex $words 0 }] flop]]
    set block_count [expr {[llength $lines] - $flop_count}]

    lassign [order_hops $start $elements] placed_wire placed_crossings placed_later
    lassign [order_hops $start $ordered] wire crossings later
    foreach {key value} [list placed_wire $placed_wire placed_crossings $placed_crossings placed_later $placed_later \
                             wire $wire crossings $crossings later $later] {
        dict incr totals $key $value
    }

    # Wiring from scan_in to the tail; the tail keeps its link to scan_out
    set net [$in_port getNet]
    puts $report "chain $index $clock $flop_count $block_count"
    foreach element $ordered {
        set inst [dict get $element inst]
        if {[dict get $element kind] eq "flop"} {
            order_link $net [$inst findITerm SI]
            set net [order_output_net [$inst findITerm QN] "[$inst getName]_scan_q"]
            puts $report "flop [dict get $element name]"
        } else {
            set pin [dict get $element pin]
            order_link $net [$inst findITerm "scan_in\[$pin\]"]
            set net [order_output_net [$inst findITerm "scan_out\[$pin\]"] "[$inst getName]_scan_out_$pin"]
            puts $report "block [dict get $element name] $pin"
        }
    }
    puts [format "scan chain %2d: %5d flops, hop wire %6.0f um, %4d crossings of leaf nets, %3d of them losing hold (placed order %6.0f um, %4d, %3d)" \
              $index $flop_count [expr {$wire / double($dbu)}] $crossings $later \
              [expr {$placed_wire / double($dbu)}] $placed_crossings $placed_later]
}
close $report
puts [format "scan chains by clock net: hop wire %.0f um, %d crossings, %d losing hold; placed order %.0f um, %d crossings, %d losing hold" \
          [expr {[dict get $totals wire] / double($dbu)}] [dict get $totals crossings] [dict get $totals later] \
          [expr {[dict get $totals placed_wire] / double($dbu)}] [dict get $totals placed_crossings] \
          [dict get $totals placed_later]]
puts "leaf nets: [dict size $::scan_order_arrivals], scan chains written to $ordered_report"
