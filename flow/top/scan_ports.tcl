# PLACEMENT REGIONS
# The regions only steer global placement. Cells added later, such as port
# buffers, repair, clock tree and hold buffers, belong to no region, and the
# placer keeps them out of every region: the pixel outputs' buffers sat 80 um
# west of the east block, with 300 um of wire each, and the collector's
# clock and hold buffers sat outside it. Once global placement has put the
# members in place, the regions are removed.
set regions [[ord::get_db_block] getRegions]
foreach region $regions { odb::dbRegion_destroy $region }
puts "placement regions removed: [llength $regions]"

# SCAN OUTPUT BUFFERS
# Stitching moves each scan_out port onto the last flop of its chain, or onto
# a tile's own scan_out, and drops the buffer that placement had put there.
# Sign-off wants a buffer at every port that switches, so each gets one back.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {![string match {scan_out*} [$port getName]]} continue
    set net [$port getNet]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [[$term getInst] getMaster] }
    }
    if {$driver ne "" && [string match BUF* [$driver getName]]} continue
    set index [regsub -all {\D} [$port getName] {}]
    set inserted [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
                      -buffer_name scan_out_buffer_$index -net_name scan_out_chain_$index]

    # The buffer drives the port alone. The inserted buffer takes over every
    # load of the chain's last net, so the logic loads go back onto its input.
    set buffer [$block findInst [get_full_name $inserted]]
    set chain_net [[$buffer findITerm A] getNet]
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$term getInst] eq $buffer} continue
        $term disconnect
        $term connect $chain_net
    }
    puts "buffered [$port getName]"
}

# SCAN ENABLE TREE
# Timing-driven global placement buffers scan_en while cells still move, and
# left chains of up to 85 buffers, 4 ns from the port at SS. That tree is
# taken out and a planned one is built in its place. The sinks are halved
# along the longer side of their box until a group has at most 24, and a
# buffer is put in wherever four loads have gathered, on the sink nearest
# the centroid of its group, which keeps it off the macros. The root stands
# at the west port, and the slew repair below puts repeaters on the trunk.
# The tree is not balanced, because scan_en only has to settle within the
# shift period and its earliest arrival is far above the clock skew. It is
# meant to cross the die, 470 um from the port, in under 2 ns at SS with
# under 100 ps of slew.
proc enable_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y $iterm
}

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set enable_sinks {}
set old_buffers {}
set frontier [list $enable_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend old_buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            } elseif {[string match INV* $master]} {
                error "scan_ports.tcl: inverter [$inst getName] in the scan_en tree"
            } else {
                lappend enable_sinks $term
            }
        }
    }
    set frontier $next
}
puts "scan_en tree removed: [llength $old_buffers] buffers, [llength $enable_sinks] sinks"

# Old tree out
foreach inst $old_buffers {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        $term disconnect
        if {$net ne $enable_net && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
foreach term $enable_sinks {
    $term disconnect
    $term connect $enable_net
}

# New tree
set ::enable_count 0
proc enable_buffer {cell members loads} {
    set block [ord::get_db_block]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set center_x [expr {$sum_x / [llength $members]}]
    set center_y [expr {$sum_y / [llength $members]}]
    set best ""
    foreach member $members {
        set distance [expr {abs([lindex $member 0] - $center_x) + abs([lindex $member 1] - $center_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $member
            set best_distance $distance
        }
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] scan_enable_buffer_$::enable_count]
    set net [odb::dbNet_create $block scan_enable_$::enable_count]
    incr ::enable_count
    $inst setLocation [lindex $best 0] [lindex $best 1]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    foreach load $loads {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $net
    }
    list [lindex $best 0] [lindex $best 1] [$inst findITerm A]
}

proc enable_cell {count} {
    if {$count <= 24} { return BUFx6f_ASAP7_75t_L }
    if {$count <= 400} { return BUFx6f_ASAP7_75t_L }
    return BUFx12f_ASAP7_75t_L
}

# Returns the loads that the level above must drive.
proc enable_tree {members} {
    if {[llength $members] <= 24} {
        return [list [enable_buffer [enable_cell [llength $members]] $members $members]]
    }
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
    set half [expr {[llength $sorted] / 2}]
    set loads [concat [enable_tree [lrange $sorted 0 $half-1]] [enable_tree [lrange $sorted $half end]]]
    if {[llength $loads] < 4} { return $loads }
    list [enable_buffer [enable_cell [llength $members]] $members $loads]
}

set enable_members [lmap term $enable_sinks { enable_location $term }]
set trunk_loads [enable_tree $enable_members]

# The root stands at the west port and drives the trunk.
set port_box [[lindex [$enable_port getBPins] 0] getBBox]
set port_place [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root [enable_buffer BUFx12f_ASAP7_75t_L [list $port_place] $trunk_loads]
[lindex $root 2] connect $enable_net
global_connect
puts "scan_en tree built: $::enable_count buffers for [llength $enable_sinks] sinks"

# SLEW REPAIR
# scan_en is held low by case analysis here, and repair_design leaves the net
# of such a port unbuffered, so the case analysis is lifted while the long
# trunk wires get their repeaters.
# This hook runs ahead of the stage's own list of barred cells, so the list
# is set here. The scan flip-flops stay free, since it bars them only from
# synthesis.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
