# PORT HOLD TRACE
# For each port group of the top: the worst hold slack of its port paths at
# FF, the clock arrival of its port registers against the register mean at
# FF and SS, and what the derates and the uncertainty take from the worst
# path. Run in the flow's environment on a database saved before a timing
# repair (PORT_TRACE_DB, PORT_TRACE_SDC: stage names in the results folder),
# once a mode (PORT_TRACE_MODE_SDC: the mode's constraints). One line a group
# goes to PORT_TRACE_TABLE, the worst path of each group to PORT_TRACE_PATHS.
foreach name {PORT_TRACE_DB PORT_TRACE_SDC PORT_TRACE_MODE PORT_TRACE_MODE_SDC PORT_TRACE_TABLE PORT_TRACE_PATHS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "port_trace.tcl: $name is not set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORT_TRACE_DB) $::env(PORT_TRACE_SDC)
set ::clock_tree_built 1
source $::env(PORT_TRACE_MODE_SDC)
set_propagated_clock [all_clocks]
if {[string match *grt* $::env(PORT_TRACE_DB)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set groups [dict create \
    span     {inputs {span_valid span_data[*]} outputs {span_ready}} \
    fill     {inputs {fill_valid fill_addr[*] fill_keep[*] fill_data[*]} outputs {fill_ready}} \
    pix      {inputs {pix_ready} outputs {pix_valid pix_data[*]}} \
    comp_in  {inputs {comp_in[*]} outputs {}} \
    comp_out {inputs {} outputs {comp_out[*]}} \
    reg      {inputs {reg_req reg_write reg_addr[*] reg_wdata[*]} outputs {reg_ack reg_rdata[*]}} \
    scan     {inputs {scan_in[*] scan_en test_mode} outputs {scan_out[*]}}]

# Mean of early and late rising arrival at a clock pin, at one corner.
proc trace_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        error "port_trace.tcl: no rising clock arrival at [get_full_name $pin]"
    }
    list $clock [expr {($early + $late) / 2.0}]
}

proc trace_worst {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# Registers at the far end of a group's port paths.
proc trace_registers {paths direction} {
    set clock_pins {}
    foreach path $paths {
        set pin [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
        set cell [get_cells -of_objects $pin]
        if {![llength $cell] || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        lappend clock_pins [get_full_name $cell]/CLK
    }
    lmap name [lsort -unique $clock_pins] { get_pins $name }
}

set means [dict create]
foreach clock {core_clk reg_clk} {
    foreach corner {fast slow} { dict set means $clock $corner [mean_clock_arrival $clock $corner] }
}

set table [open $::env(PORT_TRACE_TABLE) w]
puts $table [join {mode group side ports registers worst_hold_ff_ps worst_hold_ss_ps worst_setup_ss_ps failing_ports_ff
                   arrival_ff_min_ps arrival_ff_max_ps arrival_ss_min_ps arrival_ss_max_ps
                   derate_ps uncertainty_ps} \t]
set paths_file [open $::env(PORT_TRACE_PATHS) w]
dict for {group sides} $groups {
    foreach side {inputs outputs} {
        set names [dict get $sides $side]
        if {![llength $names]} continue
        set ports [get_ports $names]
        if {$side eq "inputs"} {
            set paths [find_timing_paths -from $ports -path_delay min -corner fast -group_path_count 100000 \
                           -endpoint_path_count 1 -unique_paths_to_endpoint]
            set registers [trace_registers $paths in]
        } else {
            set paths [find_timing_paths -to $ports -path_delay min -corner fast -group_path_count 100000 \
                           -endpoint_path_count 1 -unique_paths_to_endpoint]
            set registers [trace_registers $paths out]
        }
        set failing 0
        foreach path $paths { if {[get_property $path slack] < 0} { incr failing } }
        set worst [trace_worst $paths]
        set worst_ps [expr {$worst eq "" ? "-" : [format %.1f [get_property $worst slack]]}]
        set through [expr {$side eq "inputs" ? "-from" : "-to"}]
        set slow_worst [trace_worst [find_timing_paths $through $ports -path_delay min -corner slow -group_path_count 1]]
        set slow_ps [expr {$slow_worst eq "" ? "-" : [format %.1f [get_property $slow_worst slack]]}]
        set setup_worst [trace_worst [find_timing_paths $through $ports -path_delay max -corner slow -group_path_count 1]]
        set setup_ps [expr {$setup_worst eq "" ? "-" : [format %.1f [get_property $setup_worst slack]]}]

        # Arrivals of the group's registers against their clock's mean
        set offsets [dict create fast {} slow {}]
        foreach pin $registers {
            foreach corner {fast slow} {
                lassign [trace_arrival $pin $corner] clock arrival
                dict lappend offsets $corner [expr {$arrival - [dict get $means $clock $corner]}]
            }
        }
        set range {}
        foreach corner {fast slow} {
            set values [dict get $offsets $corner]
            if {[llength $values]} {
                lappend range [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]
            } else {
                lappend range - -
            }
        }

        # Derates on the worst path: 5% of the capture clock's latency late
        # and 5% of the launch clock's early, both at FF
        set derate -
        if {$worst ne ""} {
            set capture [get_property $worst endpoint_clock_pin]
            set clock [get_name [get_property $worst endpoint_clock]]
            if {$capture ne "" && $capture ne "NULL"} {
                lassign [trace_arrival $capture fast] - capture_at
            } else {
                set capture_at [dict get $means $clock fast]
            }
            set derate [format %.1f [expr {0.05 * $capture_at + 0.05 * [dict get $means $clock fast]}]]
            puts $paths_file "### $::env(PORT_TRACE_MODE) $group $side"
            with_output_to_variable text { report_checks -path_delay min -corner fast -to [get_property $worst endpoint] \
                                               -format full_clock_expanded -digits 2 -no_line_splits }
            puts $paths_file $text
        }
        puts $table [join [concat $::env(PORT_TRACE_MODE) $group [string range $side 0 end-1] [llength $ports] \
                              [llength $registers] $worst_ps $slow_ps $setup_ps $failing $range $derate 10] \t]
    }
}
# The composition bus between its two stages
set south [get_pins -quiet {u_comp.south_stage*/CLK}]
set north [get_pins -quiet {u_comp.comp_out*/D}]
if {![llength $south] || ![llength $north]} { error "port_trace.tcl: no composition bus stages found" }
set hold [trace_worst [find_timing_paths -from $south -to $north -path_delay min -corner fast -group_path_count 1]]
set setup [trace_worst [find_timing_paths -from $south -to $north -path_delay max -corner slow -group_path_count 1]]
puts $table [join [list $::env(PORT_TRACE_MODE) comp_stages between 512 [llength $south] \
                       [format %.1f [get_property $hold slack]] - [format %.1f [get_property $setup slack]] - - - - - - -] \t]
close $table
close $paths_file
puts "port trace of $::env(PORT_TRACE_MODE) written to $::env(PORT_TRACE_TABLE)"
