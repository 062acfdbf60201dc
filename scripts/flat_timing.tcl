# FLAT TIMING ACROSS THE HIERARCHY
# Times the routed top with the tile's own netlist in each of the eight tile
# instances, each with the tile's extracted parasitics by path, at one corner
# in one mode. It reports setup and hold of all paths, of the paths between
# tile registers and the tile buffers and descriptor SRAMs, and of the paths
# that cross a tile's edge, and the register skew across tiles and top.
# It writes the figures and PASS or FAIL for each limit, and ends with an
# error if a limit is missed or a figure cannot be had.
#
# Inputs (environment): FLAT_CORNER (slow or fast), FLAT_MODE (func or shift),
# FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_TILE_NETLIST,
# FLAT_TILE_SPEF, FLAT_SDC, FLAT_FIGURES, FLAT_SKEW_LIMIT_PS (only in func).

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat_timing.tcl: $name is not set" }
    return $::env($name)
}
foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC FLAT_FIGURES} {
    need $name
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
    if {![file readable $::env($name)]} { error "flat_timing.tcl: $name $::env($name) cannot be read" }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set clock_name core_clk
set tile_master wfsa_tile
set macro_masters {fakeregfile_128x64 fakeram7_128x64}

# DESIGN
foreach library $::env(FLAT_LIBS) { read_liberty $library }
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design wfsa_top
read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] != 8} { error "flat_timing.tcl: expected 8 tile instances, found [llength $tiles]" }
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# The port budgets count from the registers' mean clock arrival on the built
# tree, as in layout and sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# With a netlist in place of each abstract, no tile pin may be a leaf any
# more, and no tile register may be missing its clock.
set tile_registers [all_registers -edge_triggered -clock $clock_name -cells]
set inside 0
foreach cell $tile_registers {
    if {[string match u_tile_* [get_full_name $cell]]} { incr inside }
}
if {$inside == 0} { error "flat_timing.tcl: no register of a tile instance is clocked by $clock_name" }

set figures {}
set failures {}
proc figure {name value} {
    lappend ::figures [list $name $value]
    puts [format "%-28s %s" $name $value]
}

# Worst slack of a set of paths over every path group, in ns; "none" when
# the set holds no path.
proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {![llength $paths]} { return none }
    set slacks [lmap path $paths { get_property $path slack }]
    return [format %.4f [expr {[tcl::mathfunc::min {*}$slacks] / 1000.0}]]
}

proc judge {name value limit} {
    if {$value eq "none"} {
        puts [format "%-28s no path found  FAIL" $name]
        lappend ::failures "$name: no path"
        return
    }
    set verdict [expr {$value >= $limit ? "PASS" : "FAIL"}]
    puts [format "%-28s %8.4f ns (at least %.3f)  %s" $name $value $limit $verdict]
    if {$verdict eq "FAIL"} { lappend ::failures "$name: $value ns" }
}

# PATHS
# Setup is judged at the slow corner and hold at the fast one, as sign-off
# does; the other is reported only.
set macros {}
foreach master $macro_masters { set macros [concat $macros [get_cells -hierarchical -filter "ref_name == $master" *]] }
if {[llength $macros] != 34} { error "flat_timing.tcl: expected 34 memories, found [llength $macros]" }
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set tile_pins [get_pins -of_objects $tiles]

set kinds [expr {$corner eq "slow" ? {max min} : {min max}}]
foreach kind $kinds {
    set label [expr {$kind eq "max" ? "setup" : "hold"}]
    set all [worst $kind]
    set into_macros [worst $kind -through $tile_pins -to $macro_inputs]
    set from_macros [worst $kind -from $macros -through $tile_pins]
    set across [worst $kind -through $tile_pins]
    figure ${label}_ns $all
    figure ${label}_tile_to_macro_ns $into_macros
    figure ${label}_macro_to_tile_ns $from_macros
    figure ${label}_across_tile_edge_ns $across
    if {$kind eq [lindex $kinds 0]} {
        judge "$label $mode $corner" $all 0.0
        judge "$label tile to memory" $into_macros 0.0
        judge "$label memory to tile" $from_macros 0.0
        judge "$label across tile edges" $across 0.0
        report_checks -path_delay $kind -group_path_count 1 -format full_clock_expanded -digits 1 \
            -fields {slew cap input_pins}
    }
}

# REGISTER SKEW
# Functional mode only, from nominal arrivals, since the late derate would
# stretch the spread by its own 5%. Memories are tapped early on purpose and
# are not registers here.
if {$mode eq "func"} {
    unset_timing_derate
    set earliest ""
    set latest ""
    set count 0
    foreach pin [all_registers -edge_triggered -clock $clock_name -clock_pins] {
        set library_cell [get_property [get_cells -of_objects $pin] liberty_cell]
        if {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "flat_timing.tcl: no clock arrival at [get_full_name $pin]" }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
        if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
        incr count
    }
    if {!$count} { error "flat_timing.tcl: no $clock_name register found" }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    figure registers $count
    figure skew_ps [format %.1f $skew]
    figure earliest "[lindex $earliest 1] [format %.1f [lindex $earliest 0]] ps"
    figure latest "[lindex $latest 1] [format %.1f [lindex $latest 0]] ps"
    set limit [need FLAT_SKEW_LIMIT_PS]
    set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
    puts [format "%-28s %8.1f ps (at most %s)  %s" "register skew $corner" $skew $limit $verdict]
    if {$verdict eq "FAIL"} { lappend failures "register skew: $skew ps" }

    # BUFFER CLOCK LEAD
    # Each tile buffer's clock pins against the mean of the top's own
    # registers, which the tree step aims the SRAM taps at. The target
    # checks judge the figures.
    set top_sum 0.0
    set top_count 0
    foreach pin [all_registers -edge_triggered -clock $clock_name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match u_tile_* [get_full_name $cell]] || [string match ICG* [get_property $cell ref_name]]} continue
        set library_cell [get_property $cell liberty_cell]
        if {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]} continue
        set top_sum [expr {$top_sum + [get_property $pin arrival_max_rise]}]
        incr top_count
    }
    if {!$top_count} { error "flat_timing.tcl: no top register on $clock_name" }
    set top_mean [expr {$top_sum / $top_count}]
    set buffers [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
    if {[llength $buffers] != 32} { error "flat_timing.tcl: expected 32 tile buffers, found [llength $buffers]" }
    set leads {}
    set clock_pins [concat {*}[lmap cell $buffers { list [get_full_name $cell]/rclk [get_full_name $cell]/wclk }]]
    foreach pin [get_pins $clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "flat_timing.tcl: no clock arrival at [get_full_name $pin]" }
        lappend leads [list [expr {$top_mean - $arrival}] [get_full_name $pin]]
    }
    if {[llength $leads] != 64} { error "flat_timing.tcl: expected 64 tile buffer clock pins, found [llength $leads]" }
    set leads [lsort -real -index 0 $leads]
    figure top_register_mean_ps [format %.1f $top_mean]
    figure buffer_clock_pins [llength $leads]
    figure buffer_lead_min_ps [format %.1f [lindex $leads 0 0]]
    figure buffer_lead_max_ps [format %.1f [lindex $leads end 0]]
    figure buffer_lead_most "[lindex $leads end 1] [format %.1f [lindex $leads end 0]] ps"
}

# RESULT
set channel [open $::env(FLAT_FIGURES) w]
puts $channel "top_netlist\t$::env(FLAT_TOP_NETLIST)"
puts $channel "tile_netlist\t$::env(FLAT_TILE_NETLIST)"
puts $channel "corner\t$corner"
puts $channel "mode\t$mode"
foreach entry $figures { puts $channel "[lindex $entry 0]\t[lindex $entry 1]" }
puts $channel "result\t[expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $channel
if {[llength $failures]} {
    error "flat_timing.tcl: FLAT TIMING FAIL at $corner in $mode: [join $failures {; }]"
}
puts "FLAT TIMING PASS at $corner in $mode"
