# HOLD BUFFERS THAT SETUP-CRITICAL ENDPOINTS CAN SPARE
# For each endpoint whose setup slack is under setup_below, least first, the
# hold buffers on its worst setup path are taken in turn from the endpoint
# back. A buffer goes when every endpoint that it reaches keeps at least
# hold_keep of hold slack without the buffer's delay at FF; where none can go, a buffer of three or
# more strengths may become the family's two, which counts here as 40% less
# delay (30% in the FF tables). Every endpoint a change reaches is charged
# with it, so that changes on shared paths add up.
# Returns a list of {remove buffer} and {swap buffer smaller_cell}.
proc hold_trim_candidates {setup_below hold_keep} {
    with_output_to_variable text {
        report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $setup_below -format end -digits 3
    }
    set endpoints {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+/\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin slack]} {
            lappend endpoints [list $pin $slack]
        }
    }
    set spare [dict create]
    set taken [dict create]
    set actions {}
    foreach entry [lsort -real -index 1 -unique $endpoints] {
        set pin [get_pins -quiet [lindex $entry 0]]
        if {![llength $pin]} continue
        with_output_to_variable path { report_checks -path_delay max -to $pin -digits 3 }
        # Hold buffers on the setup path, nearest the endpoint first.
        set buffers {}
        foreach line [split $path \n] {
            if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(hold\d+)/Y\s} $line -> name]} {
                set buffers [linsert $buffers 0 $name]
            }
        }
        set kept {}
        foreach name $buffers {
            if {[dict exists $taken $name]} continue
            set delay [hold_trim_fast_delay $name]
            set cone [hold_trim_cone $name $hold_keep spare]
            if {$delay eq "" || $cone eq "" || [hold_trim_least $cone $spare] < $delay} { lappend kept [list $name $delay]; continue }
            foreach reached $cone { dict set spare $reached [expr {[dict get $spare $reached] - $delay}] }
            dict set taken $name 1
            lappend actions [list remove $name]
        }
        foreach buffer $kept {
            lassign $buffer name delay
            if {$delay eq "" || [dict exists $taken $name]} continue
            set master [get_property [get_cells $name] ref_name]
            if {![regexp {^BUFx([3-9]|1[0-9])f?_(ASAP7_75t_\w+)$} $master -> size flavor]} continue
            set saving [expr {0.4 * $delay}]
            set cone [hold_trim_cone $name $hold_keep spare]
            if {$cone eq "" || [hold_trim_least $cone $spare] < $saving} continue
            foreach reached $cone { dict set spare $reached [expr {[dict get $spare $reached] - $saving}] }
            dict set taken $name 1
            lappend actions [list swap $name BUFx2_$flavor]
        }
    }
    return $actions
}

# The buffer's delay on the fastest path through it at FF, wire to its
# output included; empty when no path is timed through it.
proc hold_trim_fast_delay {name} {
    with_output_to_variable path { report_checks -path_delay min -through [get_pins $name/Y] -corner fast -digits 3 }
    if {[regexp -line "^\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+\[v^\]\\s+$name/Y\\s" $path -> delay]} { return $delay }
    return ""
}

# The endpoints that the buffer's output reaches, each entered in the spare
# dictionary with its hold slack less the kept margin when first seen; empty
# when the buffer reaches an output port, or more than 256 endpoints.
proc hold_trim_cone {name hold_keep spare_name} {
    upvar $spare_name spare
    set reached [get_fanout -from [get_pins $name/Y] -endpoints_only]
    if {[llength $reached] > 256} { return "" }
    set names {}
    foreach object $reached {
        set full [get_full_name $object]
        if {![llength [get_pins -quiet $full]]} { return "" }
        if {![dict exists $spare $full]} {
            set slack [get_property $object slack_min]
            if {$slack eq "" || ![string is double $slack]} { return "" }
            dict set spare $full [expr {$slack - $hold_keep}]
        }
        lappend names $full
    }
    return $names
}

proc hold_trim_least {cone spare} {
    set least 1e9
    foreach reached $cone { set least [expr {min($least, [dict get $spare $reached])}] }
    return $least
}

# HOLD BUFFER RECOVERY
# A repair on one stage's parasitics leaves paths whose hold slack has grown
# by the next stage, and it also buffers some branches that had slack to
# spare. Every hold buffer is weighed here: it goes when each endpoint that
# it reaches keeps at least hold_keep of hold at FF and at SS without its
# delay at that corner. Each corner's slack is charged separately, so that
# removals on shared paths add up.
proc hold_recovery_slack {object corner} {
    set pin [get_full_name $object]
    set target [get_pins -quiet $pin]
    if {![llength $target]} { set target [get_ports -quiet $pin] }
    set paths [find_timing_paths -to $target -path_delay min -corner $corner -group_path_count 1]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

proc hold_recovery_delay {name corner} {
    with_output_to_variable path { report_checks -path_delay min -through [get_pins $name/Y] -corner $corner -digits 3 }
    if {[regexp -line "^\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+\[v^\]\\s+$name/Y\\s" $path -> delay]} { return $delay }
    return ""
}

proc hold_recovery_candidates {hold_keep} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match hold* $name] && [string match BUF* [[$inst getMaster] getName]]} { lappend buffers $name }
    }
    set spare [dict create]
    set removed {}
    foreach name [lsort -dictionary $buffers] {
        set reached [get_fanout -from [get_pins $name/Y] -endpoints_only]
        if {![llength $reached] || [llength $reached] > 256} continue
        set delays [dict create]
        foreach corner {fast slow} {
            set delay [hold_recovery_delay $name $corner]
            if {$delay eq ""} break
            dict set delays $corner $delay
        }
        if {[dict size $delays] != 2} continue
        set fits 1
        set cone {}
        foreach object $reached {
            set full [get_full_name $object]
            lappend cone $full
            foreach corner {fast slow} {
                if {![dict exists $spare $full,$corner]} {
                    set slack [hold_recovery_slack $object $corner]
                    dict set spare $full,$corner [expr {$slack eq "" ? -1e9 : $slack - $hold_keep}]
                }
                if {[dict get $spare $full,$corner] < [dict get $delays $corner]} { set fits 0 }
            }
        }
        if {!$fits} continue
        foreach full $cone {
            foreach corner {fast slow} {
                dict set spare $full,$corner [expr {[dict get $spare $full,$corner] - [dict get $delays $corner]}]
            }
        }
        lappend removed $name
    }
    puts "hold buffers weighed: [llength $buffers], can go: [llength $removed]"
    return $removed
}
