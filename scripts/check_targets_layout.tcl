set database $::env(CHECK_DATABASE)
set figures_file $::env(CHECK_FIGURES)
set tile_master_name wfsa_tile

read_db $database
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set figures [list [list database $database] [list design [$block getName]]]

proc figure {name value} {
    global figures
    lappend figures [list $name $value]
}

proc um {value} {
    global microns
    format %.3f [expr {$value / $microns}]
}

# OUTLINE
set die [$block getDieArea]
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    if {[llength $point] == 1} { set point [list [$point getX] [$point getY]] }
    lappend corners $point
}
set box_corners [list [list [$die xMin] [$die yMin]] [list [$die xMin] [$die yMax]] \
                      [list [$die xMax] [$die yMin]] [list [$die xMax] [$die yMax]]]
figure die_width_um [um [$die dx]]
figure die_height_um [um [$die dy]]
figure die_corners [llength [lsort -unique $corners]]
figure die_rectangle [expr {[lsort -unique $corners] eq [lsort $box_corners]}]

# CELLS
# Logic cells only. Fill and decap cells (CORE_SPACER), taps (CORE_WELLTAP),
# end caps and macros are left out of both counts.
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set logic_cells 0
set slvt_cells 0
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tile_master_name} {
        lappend tiles $inst
        continue
    }
    if {[$master getType] ni $logic_types} continue
    incr logic_cells
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
figure logic_cells $logic_cells
figure slvt_cells $slvt_cells

# HOLD BUFFERS
# The timing repair names every hold buffer it adds hold<n>, after the tree,
# at global route and in the routed ECO alike, so the name finds them all.
# An instance so named that is not a buffer is listed by its cell.
set hold_names [expr {[info exists ::env(CHECK_HOLD_NAMES)] ? $::env(CHECK_HOLD_NAMES) : "hold*"}]
set hold_buffers {}
set hold_others {}
foreach inst [$block getInsts] {
    if {![string match $hold_names [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        lappend hold_buffers $inst
    } else {
        lappend hold_others $master
    }
}
figure hold_names $hold_names
figure hold_buffers [llength $hold_buffers]
figure hold_other_instances [llength $hold_others]
figure hold_other_cells [lsort -unique $hold_others]

# HOLD BUFFERS BY PIN
# Traced through buffers by the census procs. The census script runs on its
# own when HOLD_DATABASE is set, so that is cleared before it is sourced. A
# failed trace leaves its message in place of the three counts.
unset -nocomplain ::env(HOLD_DATABASE)
source [file join [file dirname [info script]] hold_census.tcl]

set hold_from_inputs 0
set hold_at_outputs 0
set hold_at_scan 0
if {[catch {
    foreach inst $hold_buffers {
        if {[lindex [driver_pin $inst] 0] eq "input_port"} { incr hold_from_inputs }
        set kinds [lmap pair [sinks $inst] { lindex $pair 0 }]
        if {"output_port" in $kinds || "scan_out_port" in $kinds} { incr hold_at_outputs }
        if {"scan_input" in $kinds} { incr hold_at_scan }
    }
} message]} {
    figure hold_census_error [string map {"\n" " " "\t" " "} $message]
} else {
    figure hold_from_input_ports $hold_from_inputs
    figure hold_at_output_ports $hold_at_outputs
    figure hold_at_scan_inputs $hold_at_scan
}

# TILE CHANNELS
# Tiles whose spans in y overlap form one row. Gaps are measured between
# neighbours in a row, and the center channel between the two rows.
if {[llength $tiles]} {
    set rows {}
    foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $tiles] {
        set box [$inst getBBox]
        set last [expr {[llength $rows] - 1}]
        if {$last >= 0 && [$box yMin] < [lindex $rows $last 0]} {
            lset rows $last 0 [expr {max([lindex $rows $last 0], [$box yMax])}]
            lset rows $last 1 end+1 $inst
        } else {
            lappend rows [list [$box yMax] [list $inst]]
        }
    }
    figure tiles [llength $tiles]
    figure tile_rows [llength $rows]

    set gaps {}
    foreach row $rows {
        set previous ""
        foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} [lindex $row 1]] {
            if {$previous ne ""} {
                lappend gaps [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
            }
            set previous $inst
        }
    }
    figure row_gaps_um $gaps

    set channels {}
    for {set index 1} {$index < [llength $rows]} {incr index} {
        set lower_top [lindex $rows [expr {$index - 1}] 0]
        set upper_bottom [tcl::mathfunc::min {*}[lmap inst [lindex $rows $index 1] { [$inst getBBox] yMin }]]
        lappend channels [um [expr {$upper_bottom - $lower_top}]]
    }
    figure center_channel_um $channels
}

# RESULT
set channel [open $figures_file w]
foreach item $figures {
    puts $channel [join $item "\t"]
    puts [join $item "  "]
}
close $channel
