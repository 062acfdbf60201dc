# ECO ON THE ROUTED TOP
# Timing is repaired on global routes with a margin, and the detailed routes
# still leave some scan hops and ports short of hold at FF and some long
# nets of the east block short of setup at SS. They are repaired here on
# extracted parasitics, and the new cells are routed in.
# The timer takes extracted parasitics only through a SPEF.
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef }
}
define_process_corner -ext_model_index 0 X
read_extracted 5_2_route_detailed

# A load set by the constraints is timed wrongly until the parasitics are
# read again.
source $::env(TOP_TREE_CONSTRAINTS)
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_detailed.spef }

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# This session starts from the routed database, which keeps no cell list, so
# the platform's barred cells are set again before any repair. Without it the
# repair took 988 barred delay cells. The scan flip-flops stay free: the list
# bars them only from synthesis, and the slew repair below upsizes one.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# BARRED BUFFERS
# The scan enable's repair at placement now sets the barred list itself.
# Any barred buffer that still reaches this point is swapped for a BUFx2 of
# the same threshold voltage, which the detailed placement below legalizes.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^HB\d+xp\d+_ASAP7_75t_(\w+)$} $master -> flavor]} continue
    replace_cell [get_cells [list [$inst getName]]] BUFx2_ASAP7_75t_$flavor
    incr swapped
}
puts "barred buffers swapped: $swapped"

repair_timing -setup_margin 0 -hold_margin 5 -verbose

# SLEW LIMITS
# Repair on global routes leaves a few long nets over the 320 ps slew limit,
# and repair_design on the routed top would add about 10,000 buffers for
# its own margins. The driver of each such net gets the strongest cell of
# its family instead.
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} { lappend pins $name }
    }
    lsort -unique $pins
}

proc strongest_cell {master} {
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> family size suffix flavor]} { return "" }
    set best ""
    set best_size $size
    foreach cell [get_lib_cells -quiet */${family}x*_$flavor] {
        set name [get_name $cell]
        if {[get_property $cell dont_use]} continue
        if {[regexp "^${family}x(\\d+)f?_$flavor\$" $name -> candidate] && $candidate > $best_size} {
            set best $name
            set best_size $candidate
        }
    }
    return $best
}

set resized 0
foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "route_eco.tcl: slew report names $name, which is not a pin" }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        set stronger [strongest_cell $master]
        if {$stronger eq ""} {
            puts "slew: no stronger cell for [get_full_name $inst] ($master), driving [get_full_name $net]"
            continue
        }
        replace_cell $inst $stronger
        puts "slew: [get_full_name $inst] $master -> $stronger, driving [get_full_name $net]"
        incr resized
    }
}
puts "drivers resized for slew: $resized"

detailed_placement
global_route -end_incremental
puts "cells added on the routed top: [expr {[llength [$block getInsts]] - $cells_before}]"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
read_extracted 5_2_route_eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# HOLD PADDING ON THE LEAST SETUP SLACK
# Hold buffers go in on global routes with a 10 ps margin and some padding
# for coupling. Routed and extracted, many input-port paths (span, fill and
# composition bus) keep 20 to 35 ps of hold at FF beyond need, while their
# setup slack at SS is the top's least, and each hold buffer costs about 2.4
# times its FF delay at SS. Each endpoint under 110 ps of setup gives up the
# hold buffers on its setup path that every endpoint they reach can spare
# while keeping 10 ps of hold (flow/top/hold_trim.tcl); the joined nets are
# routed again, and the layout is extracted once more.
source [file join [file dirname [info script]] hold_trim.tcl]
global_route -start_incremental
set trimmed [hold_trim_candidates 110 10]
set removed [lmap action $trimmed { lassign $action kind name; expr {$kind eq "remove" ? $name : [continue]} }]
puts "hold buffers taken out for setup: [llength $removed], made smaller: [expr {[llength $trimmed] - [llength $removed]}]"
set touched {}
foreach action $trimmed {
    set name [lindex $action 1]
    foreach pin_name {A Y} { lappend touched [get_full_name [get_nets -of_objects [get_pins $name/$pin_name]]] }
}
foreach action $trimmed {
    lassign $action kind name cell
    if {$kind eq "swap"} { replace_cell [get_cells $name] $cell }
}
if {[llength $removed]} { remove_buffers {*}$removed }
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# Cells on the paths still under 100 ps of setup are sized up, without
# buffers, which would need hold again.
repair_timing -setup -setup_margin 100 -sequence size -verbose
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trim_drc.rpt -verbose 1
read_extracted 5_2_route_trim
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# HOLD BUFFER RECOVERY
# On extracted parasitics, every hold buffer that its endpoints can spare
# while keeping 6 ps at FF and SS goes, and the joined nets are routed
# again. The repair is not run again afterwards: it prices wires a little
# worse than the timer, and after a recovery to 5 ps it put back 1,995 of
# 2,303 buffers with a 4 ps margin, most on endpoints that kept more. An
# endpoint that the new routes leave under 3.5 ps, a scan input under 8 ps,
# or a scan input that a leading port register of another group drives,
# under 20 ps, gets one buffer of its own instead. Sign-off's extraction
# puts some leaf nets' clocks later than the flow's: a scan hop between two
# leaf nets read +6.7 ps here and -0.9 ps at sign-off, its capture clock
# 10.7 ps later there, and a hop out of the composition bus's first stage
# passed 8 ps here and read -0.8 ps at sign-off.
global_route -start_incremental
set recovered [hold_recovery_candidates 6]
set touched {}
foreach name $recovered {
    foreach pin_name {A Y} { lappend touched [get_full_name [get_nets -of_objects [get_pins $name/$pin_name]]] }
}
if {[llength $recovered]} { remove_buffers {*}$recovered }
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "hold buffers recovered on the routed top: [llength $recovered]"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_recover_drc.rpt -verbose 1
read_extracted 5_2_route_recover
report_worst_slack -min -digits 3

set leading [dict create]
set channel [open $::env(REPORTS_DIR)/4_port_clock.rpt]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set leading [lindex $line 1] 1 }
}
close $channel
if {![dict size $leading]} { error "route_eco.tcl: no leading port register in 4_port_clock.rpt" }
set short {}
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 20 -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {![llength [get_pins -quiet $name]]} continue
        set slack [get_property $path slack]
        set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set out_of_group [expr {[dict exists $leading $start] && ![dict exists $leading [file dirname $name]]}]
        if {$slack < 3.5 || ([string match */SI $name] && ($slack < 8 || $out_of_group))} {
            lappend short $name
        }
    }
}
set short [lsort -unique $short]
puts "endpoints short of hold after the recovery: [llength $short]"
if {[llength $short]} {
    global_route -start_incremental
    set index 0
    foreach name $short {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
            -buffer_name hold_recovery_$index -net_name hold_recovery_$index
        incr index
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -verbose 1
    read_extracted 5_2_route_hold
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# M7 BLOCKAGES
# The blockages over the tiles only steer routing, and they overlap the
# supply straps on M7, so they are taken out of the routed database.
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne "M7"} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
}
puts "M7 blockages removed: $removed"
