proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_views.tcl: $name is not set" }
    return $::env($name)
}
set design [need VIEW_CHECK_DESIGN]
set side [need VIEW_CHECK_SIDE]
set corner [need VIEW_CORNER]
set folder [need VIEW_CHECK_DIR]
set sdc_file [need VIEW_CHECK_SDC]
file mkdir $folder
set routed_figures $folder/routed_$corner.txt
set wrapper $folder/wfsa_view_check.v

# Both sides are read at one input slew and at the constraints' output load,
# and an arc may differ by at most this much.
set input_slew 20
set limit_ps 5.0

# SAMPLED ARCS
# Clocks, then group, port, clock, checks and edges of every sampled arc.
# Every port group of each interface is sampled. A reset is timed only where
# it is released, and the top's BIST is reached through the register port.
# The tile's reset is synchronous and has no exception, so its release keeps
# the hold check as well. rgn_data[51] and [63] are unread, so bit 62 stands
# for the top of the word.
set levels {
    wfsa_top {
        {core_clk reg_clk}
        span      span_valid     core_clk {setup hold} {rise fall}
        span      span_data[0]   core_clk {setup hold} {rise fall}
        span      span_data[39]  core_clk {setup hold} {rise fall}
        span      span_ready     core_clk {max min}    {rise fall}
        fill      fill_valid     core_clk {setup hold} {rise fall}
        fill      fill_addr[0]   core_clk {setup hold} {rise fall}
        fill      fill_addr[13]  core_clk {setup hold} {rise fall}
        fill      fill_keep[7]   core_clk {setup hold} {rise fall}
        fill      fill_data[0]   core_clk {setup hold} {rise fall}
        fill      fill_data[511] core_clk {setup hold} {rise fall}
        fill      fill_ready     core_clk {max min}    {rise fall}
        pixel     pix_ready      core_clk {setup hold} {rise fall}
        pixel     pix_valid      core_clk {max min}    {rise fall}
        pixel     pix_data[0]    core_clk {max min}    {rise fall}
        pixel     pix_data[479]  core_clk {max min}    {rise fall}
        bus       comp_in[0]     core_clk {setup hold} {rise fall}
        bus       comp_in[511]   core_clk {setup hold} {rise fall}
        bus       comp_out[0]    core_clk {max min}    {rise fall}
        bus       comp_out[511]  core_clk {max min}    {rise fall}
        register  reg_req        reg_clk  {setup hold} {rise fall}
        register  reg_write      reg_clk  {setup hold} {rise fall}
        register  reg_addr[8]    reg_clk  {setup hold} {rise fall}
        register  reg_wdata[0]   reg_clk  {setup hold} {rise fall}
        register  reg_wdata[63]  reg_clk  {setup hold} {rise fall}
        register  reg_ack        reg_clk  {max min}    {rise fall}
        register  reg_rdata[0]   reg_clk  {max min}    {rise fall}
        register  reg_rdata[63]  reg_clk  {max min}    {rise fall}
        scan      scan_en        core_clk {setup hold} {rise fall}
        scan      scan_en        reg_clk  {setup hold} {rise fall}
        scan      scan_in[0]     core_clk {setup hold} {rise fall}
        scan      scan_in[15]    core_clk {setup hold} {rise fall}
        scan      scan_in[16]    reg_clk  {setup hold} {rise fall}
        scan      scan_out[0]    core_clk {max min}    {rise fall}
        scan      scan_out[15]   core_clk {max min}    {rise fall}
        scan      scan_out[16]   reg_clk  {max min}    {rise fall}
        reset     core_rst_n     core_clk {setup}      {rise}
        reset     reg_rst_n      reg_clk  {setup}      {rise}
    }
    wfsa_tile {
        {core_clk}
        job       job_valid       core_clk {setup hold} {rise fall}
        job       job_data[0]     core_clk {setup hold} {rise fall}
        job       job_data[24]    core_clk {setup hold} {rise fall}
        job       job_credit      core_clk {max min}    {rise fall}
        region    rgn_valid       core_clk {setup hold} {rise fall}
        region    rgn_addr[0]     core_clk {setup hold} {rise fall}
        region    rgn_addr[3]     core_clk {setup hold} {rise fall}
        region    rgn_data[0]     core_clk {setup hold} {rise fall}
        region    rgn_data[62]    core_clk {setup hold} {rise fall}
        bank      bank_ren[0]     core_clk {max min}    {rise fall}
        bank      bank_ren[3]     core_clk {max min}    {rise fall}
        bank      bank_raddr[0]   core_clk {max min}    {rise fall}
        bank      bank_raddr[27]  core_clk {max min}    {rise fall}
        bank      bank_rdata[0]   core_clk {setup hold} {rise fall}
        bank      bank_rdata[255] core_clk {setup hold} {rise fall}
        pair      pair_pop        core_clk {setup hold} {rise fall}
        pair      pair_valid      core_clk {max min}    {rise fall}
        pair      pair_data[0]    core_clk {max min}    {rise fall}
        pair      pair_data[59]   core_clk {max min}    {rise fall}
        bist      bist_en         core_clk {setup hold} {rise fall}
        bist      bist_clear      core_clk {setup hold} {rise fall}
        bist      bist_rd         core_clk {setup hold} {rise fall}
        bist      bist_addr[0]    core_clk {setup hold} {rise fall}
        bist      bist_addr[6]    core_clk {setup hold} {rise fall}
        bist      bist_expect     core_clk {setup hold} {rise fall}
        bist      bist_fail[0]    core_clk {max min}    {rise fall}
        bist      bist_fail[3]    core_clk {max min}    {rise fall}
        scan      scan_en         core_clk {setup hold} {rise fall}
        scan      scan_in[0]      core_clk {setup hold} {rise fall}
        scan      scan_in[3]      core_clk {setup hold} {rise fall}
        scan      scan_out[0]     core_clk {max min}    {rise fall}
        scan      scan_out[3]     core_clk {max min}    {rise fall}
        reset     tile_rst_n      core_clk {setup hold} {rise}
    }
}
if {![dict exists $levels $design]} { error "check_views.tcl: no sample list for $design" }
set samples [lassign [dict get $levels $design] clocks]

# CONSTRAINTS
# The views are written without the driving cell and with scan_en free, and
# both sides follow them. Port delays are set arc by arc below. The
# uncertainty is left out because the views carry none of it. No Liberty
# table can hold an exception, so both sides drop them too, which changes
# only the resets among the sampled arcs. The view side keeps the general
# derates alone, since the memories' own derate is inside the model.
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set dropped {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty|source|set\s+\w*outside|set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M}
if {$side eq "view"} { append dropped {|^\s*set\s+typical_only\M|\$typical_only} }
set kept [lsearch -all -inline -not -regexp $lines $dropped]
set constraints $folder/constraints_${side}_$corner.sdc
set channel [open $constraints w]
puts $channel [join $kept \n]
close $channel

proc constrain {constraints} {
    source $constraints
    set names [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {$names ne [lsort $::clocks]} { error "check_views.tcl: expected the clocks $::clocks, found $names" }
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_input_transition $::input_slew [all_inputs]
}

# Setup and hold come out as the Liberty tables give them, and late and
# early clock-to-output from the clock port's rising edge, all in ps.
proc measure {port clock check edge} {
    set period [get_property [get_clocks $clock] period]
    if {$check in {setup hold}} {
        set_input_delay 0 -clock $clock [get_ports $port]
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set paths [find_timing_paths -path_delay $delay -${edge}_from [get_ports $port] -to [get_clocks $clock]]
        unset_input_delay -clock $clock [get_ports $port]
        if {![llength $paths]} { return none }
        set slack [get_property [lindex $paths 0] slack]
        return [expr {$check eq "setup" ? $period - $slack : -$slack}]
    }
    set_output_delay 0 -clock $clock [get_ports $port]
    set paths [find_timing_paths -path_delay $check -from [get_clocks $clock] -${edge}_to [get_ports $port]]
    unset_output_delay -clock $clock [get_ports $port]
    if {![llength $paths]} { return none }
    set slack [get_property [lindex $paths 0] slack]
    return [expr {$check eq "max" ? $period - $slack : $slack}]
}

proc arcs {} {
    set figures {}
    foreach {group port clock checks edges} $::samples {
        if {![llength [get_ports -quiet $port]]} { error "check_views.tcl: no port $port" }
        foreach check $checks {
            foreach edge $edges {
                lappend figures [list $group $port $clock $check $edge [measure $port $clock $check $edge]]
            }
        }
    }
    return $figures
}

# ROUTED LAYOUT
# The top is read with the memories and the tile's view of the same corner.
if {$side eq "routed"} {
    set library_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
    foreach library [need [dict get $library_lists $corner]] { read_liberty $library }
    if {$design eq "wfsa_top"} {
        foreach library [need VIEW_CHECK_MACRO_LIBS] { read_liberty $library }
        read_liberty [need VIEW_CHECK_TILE_LIB]
    }
    read_db [need VIEW_CHECK_DB]
    if {[[ord::get_db_block] getName] ne $design} { error "check_views.tcl: [need VIEW_CHECK_DB] holds no $design" }
    constrain $constraints
    read_spef [need VIEW_CHECK_SPEF]

    set channel [open $routed_figures w]
    foreach figure [arcs] { puts $channel [join $figure \t] }
    close $channel

    # WRAPPER
    # The block as one cell, every signal port brought out under its own
    # name. The tile's supply ports stay out, since its view gives them as
    # supply pins.
    set buses {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set base $name
        set index ""
        regexp {^(\w+)\[(\d+)\]$} $name -> base index
        set direction [get_property $port direction]
        if {$direction ni {input output inout}} continue
        if {![dict exists $buses $base]} { dict set buses $base [list $direction {}] }
        if {$index ne ""} { dict set buses $base [list $direction [concat [lindex [dict get $buses $base] 1] $index]] }
    }
    set declarations {}
    foreach {base entry} $buses {
        lassign $entry direction indices
        set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
        lappend declarations "  $direction $range$base;"
    }
    set channel [open $wrapper w]
    puts $channel "module wfsa_view_check ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $design u_block ([join [lmap base [dict keys $buses] { string cat . $base ( $base ) }] {, }]);"
    puts $channel "endmodule"
    close $channel

    # CLOCK INSERTION
    # Nominal latency from the clock port, without the derates, at the
    # registers, and in the top also at the memories and the tiles' clock pins
    unset_timing_derate
    foreach clock $clocks {
        set sinks {}
        foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            set kind [expr {$master eq "wfsa_tile" ? "tile" : [string match fake* $master] ? "memory" : "register"}]
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} { error "check_views.tcl: no clock arrival at [get_full_name $pin]" }
            dict lappend sinks $kind $arrival
        }
        foreach kind {register memory tile} {
            if {![dict exists $sinks $kind]} continue
            set times [dict get $sinks $kind]
            puts [format "insertion %s %s %-8s %5d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $corner $clock $kind \
                [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [tcl::mathfunc::max {*}$times]]
        }
    }
    puts "routed arcs written to $routed_figures"
    exit 0
}

# VIEW
# The block's Liberty as one cell, read without a LEF
if {$side ne "view"} { error "check_views.tcl: VIEW_CHECK_SIDE is routed or view, not $side" }
foreach file [list $routed_figures $wrapper] {
    if {![file readable $file]} { error "check_views.tcl: $file is missing, so the routed side has not run" }
}
read_liberty [need VIEW_CHECK_LIBERTY]
read_verilog $wrapper
link_design wfsa_view_check
constrain $constraints
set view_arcs [arcs]

set channel [open $routed_figures]
set routed_arcs [lmap line [split [string trim [read $channel]] \n] { split $line \t }]
close $channel
if {[llength $routed_arcs] != [llength $view_arcs]} {
    error "check_views.tcl: [llength $routed_arcs] routed arcs against [llength $view_arcs] in the view"
}

# EXPLAINED ARCS
# An arc listed here may differ by more than the limit, but only towards the
# safe side: a later view for setup, hold and late outputs, an earlier one
# for early outputs. The tile's scan_out[3] buffer also drives the scan
# flops behind bist_en_q inside the tile, so the view gives the pin a
# capacitance range of about 3 fF. The timer reads the early table at the low
# end of that range, which puts the early arc some 8 ps ahead of the routed
# tile, on the safe side for hold at the top.
set explained {
    wfsa_tile {
        {scan scan_out[3] core_clk min rise}
        {scan scan_out[3] core_clk min fall}
    }
}
set explained_arcs [expr {[dict exists $explained $design] ? [dict get $explained $design] : {}}]

proc safe_side {check diff} {
    expr {$check eq "min" ? $diff < 0 : $diff > 0}
}

# COMPARISON
set failures 0
set excused 0
set channel [open $folder/compare_$corner.txt w]
puts [format "%-9s %-14s %-8s %-5s %-4s %9s %9s %7s" group port clock check edge view routed diff]
foreach view $view_arcs routed $routed_arcs {
    lassign $view group port clock check edge view_ps
    if {[lrange $routed 0 4] ne [lrange $view 0 4]} { error "check_views.tcl: arc lists differ at [lrange $view 0 4]" }
    set routed_ps [lindex $routed 5]
    if {![string is double -strict $view_ps] || ![string is double -strict $routed_ps]} {
        set line [format "%-9s %-14s %-8s %-5s %-4s %9s %9s %7s  FAIL" $group $port $clock $check $edge $view_ps $routed_ps -]
        incr failures
    } else {
        set diff [expr {$view_ps - $routed_ps}]
        set verdict [expr {abs($diff) <= $limit_ps ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL" && "$group $port $clock $check $edge" in $explained_arcs && [safe_side $check $diff]} {
            set verdict EXPLAINED
            incr excused
        }
        if {$verdict eq "FAIL"} { incr failures }
        set line [format "%-9s %-14s %-8s %-5s %-4s %9.1f %9.1f %+7.1f  %s" $group $port $clock $check $edge $view_ps $routed_ps $diff $verdict]
    }
    puts $line
    puts $channel $line
}
close $channel

set total [llength $view_arcs]
if {$failures} {
    error "check_views.tcl: VIEW CHECK FAIL at $corner: $failures of $total arcs differ by more than $limit_ps ps"
}
puts "VIEW CHECK PASS at $corner: [expr {$total - $excused}] of $total arcs within $limit_ps ps, $excused beyond it on the safe side as explained"
