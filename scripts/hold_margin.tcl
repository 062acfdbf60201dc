proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "hold_margin.tcl: $name is not set" }
    return $::env($name)
}
set output [need HOLD_OUT]
set flat [expr {[info exists ::env(HOLD_TOP_NETLIST)] && $::env(HOLD_TOP_NETLIST) ne ""}]
file mkdir $output

# DESIGN
foreach library [need HOLD_LIBS] { read_liberty $library }
read_verilog [need HOLD_TILE_NETLIST]
if {$flat} {
    read_verilog $::env(HOLD_TOP_NETLIST)
    link_design wfsa_top
    read_spef [need HOLD_TOP_SPEF]
    set tiles [get_cells -filter "ref_name == wfsa_tile" *]
    if {[llength $tiles] != 8} { error "hold_margin.tcl: expected 8 tile instances, found [llength $tiles]" }
    foreach tile $tiles { read_spef -path [get_full_name $tile] [need HOLD_TILE_SPEF] }
    set scopes [lsort [lmap tile $tiles { get_full_name $tile }]]
} else {
    link_design wfsa_tile
    read_spef [need HOLD_TILE_SPEF]
    set scopes {{}}
}
set ::clock_tree_built 1
read_sdc [need HOLD_SDC]
set_propagated_clock [all_clocks]

proc prefix {scope} { expr {$scope eq "" ? "" : "$scope/"} }
proc local {scope name} {
    set head [prefix $scope]
    if {$head ne "" && [string first $head $name] == 0} { return [string range $name [string length $head] end] }
    return $name
}
proc within {scope name} {
    expr {$scope eq "" || [string first "$scope/" $name] == 0}
}
proc clock_pin {cell} {
    lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0
}
proc arrival {pin kind} {
    if {$pin eq ""} { return nan }
    set value [get_property $pin arrival_${kind}_rise]
    if {![string is double -strict $value]} { return nan }
    return $value
}

# ENDPOINTS INSIDE A TILE
# Launch and capture in the same tile instance: flop D and SI pins and the
# clock gates' enables.
set registers [all_registers -edge_triggered -cells]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
proc in_scope {cells scope} {
    set head [prefix $scope]
    set kept {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$head eq "" ? [string first / $name] < 0 : [string first $head $name] == 0} { lappend kept $cell }
    }
    return $kept
}
set channel [open $output/endpoints.tsv w]
puts $channel "scope\tendpoint\tstartpoint\tslack\tarrival\trequired\tlaunch_clock\tcapture_clock"
foreach scope $scopes {
    set launch [in_scope $registers $scope]
    set capture [concat $launch [in_scope $gates $scope]]
    set paths [find_timing_paths -path_delay min -from $launch -to $capture \
                   -group_path_count 1000000 -endpoint_path_count 1]
    puts "scope '$scope': [llength $launch] launch cells, [llength $capture] capture cells, [llength $paths] endpoints"
    foreach path $paths {
        set start [get_property $path startpoint]
        set start_cell [get_cells -of_objects $start]
        set end [get_property $path endpoint]
        set capture_pin [get_property $path endpoint_clock_pin]
        puts $channel [join [list $scope [local $scope [get_full_name $end]] [local $scope [get_full_name $start_cell]] \
            [get_property $path slack] [get_property $path arrival] [get_property $path required] \
            [arrival [clock_pin $start_cell] min] [arrival $capture_pin max]] \t]
    }
}
close $channel

# PATHS INTO THE TILES
# Each input's worst hold path per endpoint, with the delay of the hold
# buffers on it inside and outside the tile.
set groups {
    bank_rdata {bank_rdata[*]}
    reset tile_rst_n
    job {job_valid job_data[*]}
    region {rgn_valid rgn_addr[*] rgn_data[*]}
    pair_pop pair_pop
    bist {bist_en bist_clear bist_rd bist_addr[*] bist_expect}
    scan_en scan_en
    scan_in {scan_in[*]}
}
set channel [open $output/inputs.tsv w]
puts $channel "scope\tgroup\tendpoint\tstartpoint\tslack\ttile_buffers\ttop_buffers\tlaunch_clock\tcapture_clock\tpin_arrival"
foreach scope $scopes {
    foreach {group ports} $groups {
        if {$flat} {
            set pins [get_pins [lmap port $ports { string cat $scope / $port }]]
            set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1000000 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -path_delay min -from [get_ports $ports] -group_path_count 1000000 \
                           -endpoint_path_count 1]
        }
        foreach path $paths {
            set inside 0.0
            set outside 0.0
            set entry nan
            set previous ""
            foreach point [get_property $path points] {
                set name [get_full_name [get_property $point pin]]
                set time [get_property $point arrival]
                if {$entry eq "nan" && [within $scope $name]} { set entry $time }
                if {$previous ne "" && [regexp {(^|/)hold[0-9]+/[A-Z]+$} $name]} {
                    set delay [expr {$time - $previous}]
                    if {[within $scope $name]} {
                        set inside [expr {$inside + $delay}]
                    } else {
                        set outside [expr {$outside + $delay}]
                    }
                }
                set previous $time
            }
            set start [get_property $path startpoint]
            set start_cells [get_cells -quiet -of_objects $start]
            set launch_clock nan
            set start_name [get_full_name $start]
            if {[llength $start_cells]} {
                set launch_clock [arrival [clock_pin $start_cells] min]
                set start_name [get_full_name $start_cells]
            }
            puts $channel [join [list $scope $group [local $scope [get_full_name [get_property $path endpoint]]] \
                $start_name [get_property $path slack] \
                [format %.3f $inside] [format %.3f $outside] $launch_clock \
                [arrival [get_property $path endpoint_clock_pin] max] $entry] \t]
        }
    }
}
close $channel

if {!$flat} { puts "HOLD MARGIN DONE"; exit }

# WORST PATHS
# Each group in the first tile, with the clock paths expanded
set scope [lindex $scopes 0]
foreach {group ports} $groups {
    set pins [get_pins [lmap port $ports { string cat $scope / $port }]]
    report_checks -path_delay min -through $pins -format full_clock_expanded -digits 2 > $output/worst_$group.rpt
}

# CLOCK ARRIVALS
# Early and late arrivals with the derates, then nominal ones without them.
set channel [open $output/clocks.tsv w]
puts $channel "pin\tcell\tclock\tearly\tlate\tnominal"
set pins [get_pins -hierarchical -filter "is_register_clock == 1" *]
set early [lmap pin $pins { arrival $pin min }]
set late [lmap pin $pins { arrival $pin max }]
unset_timing_derate
set nominal [lmap pin $pins { arrival $pin max }]
foreach pin $pins first $early second $late third $nominal {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    puts $channel [join [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] [join $clocks ,] \
        $first $second $third] \t]
}
foreach tile $scopes {
    set port_pin [get_pins $tile/core_clk]
    puts $channel [join [list [get_full_name $port_pin] wfsa_tile_port core_clk nan nan [arrival $port_pin max]] \t]
}
close $channel
puts "HOLD MARGIN DONE"
