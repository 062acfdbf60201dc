source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(ECO_CONES_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    puts "eco: $text"
}

# The database escapes the brackets of bus names, the netlists do not.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc driver_net {instance pin} {
    set inst [find_inst $instance]
    if {$inst eq "NULL"} { error "tile_eco.tcl: no instance $instance in the routed tile" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "tile_eco.tcl: $instance/$pin drives no net" }
    return [$iterm getNet]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# START
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
note "start cells: [dict size $start_cells]"
set touched [dict create]
global_route -start_incremental

# NETS TAKEN FROM THE LAYOUT
# Each input of the new cone is the net that the same driver gives in the
# routed tile, found by the driver's instance and pin.
set layout_net [dict create]
foreach entry $eco_boundary {
    lassign $entry new_net base_net instance pin
    if {$instance eq "port"} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} { error "tile_eco.tcl: no port $pin" }
        set net [$bterm getNet]
    } else {
        set net [driver_net $instance $pin]
    }
    dict set layout_net $new_net $net
}

# NEW CONE
set new_cells {}
foreach entry $eco_cells {
    set pins [lassign $entry name master_name]
    foreach {pin net_name} $pins {
        if {![dict exists $layout_net $net_name]} {
            set net [odb::dbNet_create $block eco_$net_name]
            if {$net eq "NULL"} { error "tile_eco.tcl: net eco_$net_name exists already" }
            dict set layout_net $net_name $net
        }
    }
}
foreach entry $eco_cells {
    set pins [lassign $entry name master_name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "tile_eco.tcl: no master $master_name" }
    set inst [odb::dbInst_create $block $master eco_$name]
    if {$inst eq "NULL"} { error "tile_eco.tcl: instance eco_$name exists already" }
    foreach {pin net_name} $pins {
        set net [dict get $layout_net $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    lappend new_cells $inst
}
note "cells of the new cone: [llength $new_cells]"

# LOADS MOVED
# The loads of each changed register's old input net move to the new net as
# they stand, with the hold buffers between, so the old net must reach that
# register alone.
foreach entry $eco_moves {
    lassign $entry endpoint new_net instance pin
    set old_net [driver_net $instance $pin]
    set reached {}
    set frontier [list $old_net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            set load_master [$load getMaster]
            if {"[plain_name $load]/[[$iterm getMTerm] getName]" eq $endpoint} {
                lappend reached $endpoint
            } elseif {![regexp {^(BUF|HB)\w+_ASAP7} [$load_master getName]]} {
                error "tile_eco.tcl: $endpoint: its old net [$old_net getName] reaches [$load getName] ([$load_master getName])"
            } else {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
                }
            }
        }
        if {[llength [$net getBTerms]]} { error "tile_eco.tcl: $endpoint: its old net [$old_net getName] reaches a port" }
    }
    if {$reached ne [list $endpoint]} { error "tile_eco.tcl: $endpoint: its old net [$old_net getName] reaches it [llength $reached] times" }
    set target [dict get $layout_net $new_net]
    foreach iterm [net_loads $old_net] {
        $iterm disconnect
        $iterm connect $target
    }
    dict set touched [$old_net getName] 1
    dict set touched [$target getName] 1
    note "moved: $endpoint from [$old_net getName] to [$target getName]"
}

# DEAD LOGIC
# Cells that drive nothing any more go, and so do the cells that only they
# read. Registers, clock cells and physical cells stay.
set removed {}
set queue [lmap entry $eco_moves { lassign $entry endpoint new_net instance pin; set instance }]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set inst [find_inst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP)} [$master getName]] || [string match clk* $name]} continue
    set live 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [net_loads $net]] || [llength [$net getBTerms]]} { set live 1 }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            dict unset touched [$net getName]
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        dict set touched [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend queue [[$iterm getInst] getName] }
        }
    }
}
note "cells removed: [llength $removed]"
foreach entry [lsort -index 0 $removed] { note "removed: [lindex $entry 0] [lindex $entry 1]" }
set removed_names [lmap entry $removed { lindex $entry 0 }]

# The sweep must agree with the dead cone of the base netlist. Cells that the
# flow added (buffers) may go with it, and cells that the flow took out are
# not there to sweep.
foreach name $eco_dead {
    if {[lsearch -exact $removed_names $name] < 0 && [dict exists $start_cells $name]} {
        error "tile_eco.tcl: $name of the base netlist's dead cone was not swept"
    }
}
foreach name $removed_names {
    if {[regexp {^_\d+_$} $name] && [lsearch -exact $eco_dead $name] < 0} {
        error "tile_eco.tcl: $name was swept, but the base netlist still reads it"
    }
}

# PLACEMENT
# Each new cell starts at the centre of the pins that it connects to, and
# the detailed placement puts it on a free site with every start cell locked.
remove_fillers

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[lsearch -exact $new_cells $other_inst] >= 0} {
                    if {![dict exists $placed [$other_inst getName]]} continue
                    lassign [dict get $placed [$other_inst getName]] x y
                } else {
                    lassign [pin_centre $other] x y
                }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} continue
        dict set placed [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                             [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} { error "tile_eco.tcl: [$inst getName] connects to nothing placed" }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Every other cell is locked while the detailed placement runs, and gets
# its own status back after it.
proc place_new {cells} {
    set statuses [dict create]
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $cells $inst] >= 0} continue
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name status} $statuses { [$::block findInst $name] setPlacementStatus $status }
    check_placement -verbose
    set moved 0
    dict for {name entry} $::start_cells {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 0]} { incr moved }
    }
    if {$moved} { error "tile_eco.tcl: $moved start cells moved in the detailed placement" }
}
place_new $new_cells
foreach inst $new_cells { note "placed: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]" }

# ROUTING
# The wires of every net that gained or lost a pin are taken out and routed
# again, with the rest of the routed tile as it stands.
proc route_again {names} {
    set count 0
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr count
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    return $count
}
set rerouted [dict keys $touched]
route_again $rerouted

# TIMING
# The paths through the new cells at both corners, on parasitics extracted
# from the routed tile. A miss there is repaired on the new cells and nets
# alone, with every start cell held as it is, and the round is routed again.
proc new_path_misses {cells} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_eco.spef
    foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef }
    set misses 0
    foreach inst $cells {
        set pins [get_pins [$inst getName]/*]
        foreach delay {max min} {
            with_output_to_variable text {
                report_checks -through $pins -path_delay $delay -format end -digits 1 -unique_paths_to_endpoint -group_path_count 10
            }
            puts $text
            incr misses [regexp -all {\(VIOLATED\)} $text]
        }
    }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    puts $text
    incr misses [regexp -all {\(VIOLATED\)} $text]
    return $misses
}

set_propagated_clock [all_clocks]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set misses [new_path_misses $new_cells]
note "misses on the new paths: $misses"
if {$misses || $setup_margin || $hold_margin} {
    set held_cells [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
    set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {![string match eco_* [$net getName]]} { $net setDoNotTouch 1 }
    }
    set before [lmap inst [$block getInsts] { $inst getName }]
    set nets_before [dict create]
    foreach net [$block getNets] {
        dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    set added [lmap inst [$block getInsts] { expr {[lsearch -exact $before [$inst getName]] < 0 ? $inst : [continue]} }]
    set changed {}
    foreach net [$block getNets] {
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins} { lappend changed [$net getName] }
    }
    note "repair: [llength $added] cells added, [llength $changed] nets changed"
    lappend new_cells {*}$added
    place_new $new_cells
    lappend rerouted {*}$changed
    route_again $changed
    foreach inst [$block getInsts] { $inst setDoNotTouch [expr {[lsearch -exact $held_cells $inst] >= 0}] }
    foreach net [$block getNets] { $net setDoNotTouch [expr {[lsearch -exact $held_nets $net] >= 0}] }
    set misses [new_path_misses $new_cells]
    note "misses on the new paths after repair: $misses"
    if {$misses} { error "tile_eco.tcl: $misses timing or slew misses on the new paths after repair" }
}
note "nets routed again: [llength [lsort -unique $rerouted]]"

# ANTENNAS
set diodes [repair_antennas]
if {$diodes} {
    note "antenna diodes: $diodes"
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_antenna_drc.rpt -verbose 1
}
check_antennas

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fill_added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && [lsearch -exact $new_cells $inst] < 0} { lappend fill_added $name }
}
set fill_gone {}
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {[lsearch -exact $removed_names $name] >= 0} continue
    if {$inst eq "NULL" || [$inst getLocation] ne [lindex $entry 0] || [[$inst getMaster] getName] ne [lindex $entry 2]} {
        lappend fill_gone $name
    }
}
note "fillers replaced: [llength $fill_gone], new fillers: [llength $fill_added]"
foreach name [lsort $fill_gone] { note "filler replaced: $name" }
note "cells added: [llength $new_cells]"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $report
