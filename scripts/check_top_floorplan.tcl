# PORT EDGES
# Each pattern names one group of ports, with the edge and layer of its pins.
set port_edges {
    fill      {^fill_}                                                        west  M4
    span      {^span_}                                                        west  M4
    register  {^reg_}                                                         west  M4
    test      {^(core_clk|core_rst_n|test_mode|scan_en|scan_in\[|scan_out\[)} west  M4
    pixel     {^pix_}                                                         east  M4
    comp_in   {^comp_in\[}                                                    south M5
    comp_out  {^comp_out\[}                                                   north M5
}

# MACROS
set macro_counts {wfsa_tile 8 fakeregfile_128x64 32 fakeram7_128x64 2}

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
    global microns
    format %.3f [expr {$value / $microns}]
}

# Edges of the die that a box touches.
proc edges_of {box} {
    global die
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    return $edges
}

# PORTS
set group_sizes [lrepeat [expr {[llength $port_edges] / 4}] 0]
set centers [dict create]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set group -1
    set index 0
    foreach {label pattern edge layer} $port_edges {
        if {[regexp $pattern $name]} {
            set group $index
            break
        }
        incr index
    }
    if {$group < 0} {
        fail "$name belongs to no port group"
        continue
    }
    lset group_sizes $group [expr {[lindex $group_sizes $group] + 1}]
    set boxes {}
    foreach pin [$term getBPins] {
        if {[$pin getPlacementStatus] in {NONE UNPLACED}} continue
        lappend boxes {*}[$pin getBoxes]
    }
    if {![llength $boxes]} {
        fail "$name has no placed pin"
        continue
    }
    foreach box $boxes {
        set layer_name [[$box getTechLayer] getName]
        set touched [edges_of $box]
        if {$layer_name ne $layer} { fail "$name is on $layer_name, not $layer" }
        if {$touched ne [list $edge]} {
            fail "$name lies at ([um [$box xMin]], [um [$box yMin]]) on the [expr {[llength $touched] ? [join $touched { and }] : {no}}] edge, not the $edge edge"
        }
        dict set centers $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set index 0
foreach {label pattern edge layer} $port_edges {
    if {[lindex $group_sizes $index] == 0} { fail "no $label port" }
    incr index
}

# Each bit of the composition bus leaves exactly above where it enters.
dict for {name x} $centers {
    if {![regexp {^comp_in\[(\d+)\]$} $name -> bit]} continue
    set partner "comp_out\[$bit\]"
    if {![dict exists $centers $partner]} {
        fail "$name has no $partner"
    } elseif {[dict get $centers $partner] != $x} {
        fail "$partner lies at x [um [dict get $centers $partner]], $name at x [um $x]"
    }
}
puts "ports: [join [lmap {label pattern edge layer} $port_edges size $group_sizes { format {%s %d %s %s} $label $size $edge $layer }] {, }]"

# PIN SIDE OF A MACRO
# The side of the instance nearest the mean center of its signal pins.
proc pin_side {inst} {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { return none }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set outline [$inst getBBox]
    set distances [list \
        west  [expr {$x - [$outline xMin]}] east  [expr {[$outline xMax] - $x}] \
        south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
    set side none
    set nearest inf
    foreach {name distance} $distances {
        if {$distance < $nearest} {
            set side $name
            set nearest $distance
        }
    }
    return $side
}

set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set master_name [$master getName]
    if {![dict exists $macro_counts $master_name]} {
        fail "[$inst getName] is a $master_name, which the floorplan does not hold"
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "[$inst getName] is not placed"
        continue
    }
    dict set macros [$inst getName] $inst
}
dict for {master_name count} $macro_counts {
    set found [llength [lsearch -all -exact [lmap inst [dict values $macros] { [$inst getMaster] getName }] $master_name]]
    if {$found != $count} { fail "$found instances of $master_name, not $count" }
}

proc expect_macro {name orientation side} {
    global macros
    if {![dict exists $macros $name]} {
        fail "no macro $name"
        return ""
    }
    set inst [dict get $macros $name]
    if {[$inst getOrient] ne $orientation} { fail "$name is [$inst getOrient], not $orientation" }
    set pins [pin_side $inst]
    if {$pins ne $side} { fail "$name has its pins on its $pins side, not its $side side" }
    return $inst
}

# TILES
# The north row is the south row mirrored, so every tile's pins face its
# own strip.
for {set tile 0} {$tile < 8} {incr tile} {
    set row [expr {$tile / 4}]
    set inst [expr {$row ? [expect_macro u_tile_$tile MX north] : [expect_macro u_tile_$tile R0 south]}]
    set south_name u_tile_[expr {$tile - 4}]
    if {$inst eq "" || $row == 0 || ![dict exists $macros $south_name]} continue
    if {[[$inst getBBox] xMin] != [[[dict get $macros $south_name] getBBox] xMin]} {
        fail "u_tile_$tile is not above $south_name"
    }
}

# TILE BUFFERS
# Banks 0 and 1, and banks 2 and 3, of each tile face each other across a
# gap, the even bank to the west. The north strip mirrors the south strip.
set gaps {}
set buffer_names [lsort -dictionary [lsearch -all -inline -regexp [dict keys $macros] {u_buf_t\d+_b\d+(\.|$)}]]
for {set tile 0} {$tile < 8} {incr tile} {
    set row [expr {$tile / 4}]
    for {set pair 0} {$pair < 2} {incr pair} {
        set even_name [lsearch -inline -regexp $buffer_names "u_buf_t${tile}_b[expr {2 * $pair}](\\.|\$)"]
        set odd_name [lsearch -inline -regexp $buffer_names "u_buf_t${tile}_b[expr {2 * $pair + 1}](\\.|\$)"]
        if {$even_name eq "" || $odd_name eq ""} {
            fail "tile $tile has no buffer pair $pair"
            continue
        }
        set even [expect_macro $even_name [expr {$row ? "R180" : "MY"}] east]
        set odd [expect_macro $odd_name [expr {$row ? "MX" : "R0"}] west]
        if {$even eq "" || $odd eq ""} continue
        set even_box [$even getBBox]
        set odd_box [$odd getBBox]
        if {[$even_box xMax] >= [$odd_box xMin] || [$even_box yMin] != [$odd_box yMin]} {
            fail "$even_name and $odd_name do not face each other across a gap"
        }
        lappend gaps [expr {[$odd_box xMin] - [$even_box xMax]}]
    }
}
if {[llength $gaps]} {
    puts "buffers: [llength $gaps] facing pairs, gaps [um [tcl::mathfunc::min {*}$gaps]] to [um [tcl::mathfunc::max {*}$gaps]] um"
}
foreach name $buffer_names {
    if {![regexp {u_buf_t(\d+)_b(\d+)(\.|$)} $name -> tile bank] || $tile < 4} continue
    set south_name [lsearch -inline -regexp $buffer_names "u_buf_t[expr {$tile - 4}]_b${bank}(\\.|\$)"]
    if {$south_name eq ""} continue
    if {[[[dict get $macros $name] getBBox] xMin] != [[[dict get $macros $south_name] getBBox] xMin]} {
        fail "$name is not above $south_name"
    }
}

# DESCRIPTOR SRAMS
# Both face west, toward the dispatcher in the west block, eye 0's in the
# south half.
set tile_west [$die xMax]
set rams {}
dict for {name inst} $macros {
    switch [[$inst getMaster] getName] {
        wfsa_tile       { set tile_west [expr {min($tile_west, [[$inst getBBox] xMin])}] }
        fakeram7_128x64 { lappend rams $name }
    }
}
set rams [lsort -dictionary $rams]
foreach name $rams orientation {R0 MX} half {south north} {
    if {$name eq ""} continue
    set inst [expect_macro $name $orientation west]
    if {$inst eq ""} continue
    set box [$inst getBBox]
    if {[$box xMax] > $tile_west} { fail "$name is not in the west block" }
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {($middle < ([$die yMin] + [$die yMax]) / 2.0) != ($half eq "south")} { fail "$name is not in the $half half" }
}
puts "macros: [dict size $macros] checked"

if {[llength $failures]} {
    puts "top floorplan check: [llength $failures] failures"
    exit 1
}
puts "top floorplan check passed"
