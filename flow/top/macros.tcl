source [file join [file dirname [info script]] geometry.tcl]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -dictionary -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

# TILES
# Tiles 0-3 (eye 0) face the south strip, tiles 4-7 (eye 1) are mirrored
# to face the north strip.
set tiles [instances_of wfsa_tile]
if {[llength $tiles] != 8} { error "macros.tcl: expected 8 tiles, found [llength $tiles]" }
foreach inst $tiles {
    if {![regexp {u_tile_(\d+)$} [$inst getName] -> tile]} { error "macros.tcl: [$inst getName] is not named u_tile_<k>" }
    set row [expr {$tile / 4}]
    place_macro -macro_name [$inst getName] \
        -location [list [lindex $tile_column_x [expr {$tile % 4}]] [lindex $tile_row_y $row]] \
        -orientation [expr {$row ? "MX" : "R0"}]
}

# TILE BUFFERS
# Banks 0-1 and 2-3 of each tile form facing pairs under their read-data
# pins: the even bank is mirrored so its pins face the odd bank's across the
# gap. The north strip is the south strip mirrored.
set buffers [instances_of fakeregfile_128x64]
if {[llength $buffers] != 32} { error "macros.tcl: expected 32 tile buffers, found [llength $buffers]" }
foreach inst $buffers {
    if {![regexp {u_buf_t(\d+)_b(\d+)} [$inst getName] -> tile bank]} {
        error "macros.tcl: [$inst getName] is not named u_buf_t<k>_b<b>"
    }
    set row [expr {$tile / 4}]
    set gap_center [expr {[lindex $tile_column_x [expr {$tile % 4}]] + [lindex $pair_center [expr {$bank / 2}]]}]
    if {$bank % 2 == 0} {
        set x [expr {$gap_center - $pair_gap / 2.0 - $buffer_width}]
        set orientation [expr {$row ? "R180" : "MY"}]
    } else {
        set x [expr {$gap_center + $pair_gap / 2.0}]
        set orientation [expr {$row ? "MX" : "R0"}]
    }
    place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] [lindex $bank_band_y $row]] \
        -orientation $orientation
}

# DESCRIPTOR SRAMS
# Each sits at the east end of the west block in its eye's bank band, with
# its pins facing west toward the dispatcher. The first by name is eye 0's.
set rams [instances_of fakeram7_128x64]
if {[llength $rams] != 2} { error "macros.tcl: expected 2 descriptor SRAMs, found [llength $rams]" }
set ram_x [snap [expr {$west_block - $channel - $ram_width}] $site_width]
place_macro -macro_name [[lindex $rams 0] getName] -location [list $ram_x [lindex $bank_band_y 0]] -orientation R0
place_macro -macro_name [[lindex $rams 1] getName] \
    -location [list $ram_x [expr {[lindex $bank_band_y 1] + $buffer_height - $ram_height}]] -orientation MX

# PAIR GAPS
# The gap between a facing pair is kept for its read and write data. A soft
# blockage keeps the placer out but lets repair buffers in.
foreach column_x $tile_column_x {
    foreach center $pair_center {
        set left [expr {$column_x + $center - $pair_gap / 2.0}]
        foreach band_y $bank_band_y {
            create_blockage -soft -region [list $left $band_y [expr {$left + $pair_gap}] [expr {$band_y + $buffer_height}]]
        }
    }
}

# PLACEMENT REGIONS
# The placer starts from the die center, which the tiles fill, and pushes
# the composition bus and the pixel collector out sideways into the west
# block. Regions hold them where the data flow puts them. The placer keeps
# every other cell out of a region, so a region can take a unit's logic
# too: each gate whose every load lies in the region joins it.

# The flow sources this file inside a procedure, so the register names that
# the procedures below share are global.
global registers
set registers [dict create]
foreach cell [all_registers] { dict set registers [get_full_name $cell] 1 }

# The database escapes the brackets in an instance name, the timer does not.
proc is_register {inst} {
    global registers
    dict exists $registers [string map {\\ ""} [$inst getName]]
}

proc place_in_region {name boxes seeds with_logic} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst $seeds { dict set members [$inst getName] $inst }
    set frontier [expr {$with_logic ? $seeds : {}}]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    set source [$driver getInst]
                    if {[$driver getIoType] ne "OUTPUT" || [dict exists $members [$source getName]]} continue
                    if {[[$source getMaster] isBlock] || [$source getRegion] ne "NULL" || [is_register $source]} continue
                    set inside 1
                    foreach output [$source getITerms] {
                        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                        foreach load [[$output getNet] getITerms] {
                            if {$load ne $output && ![dict exists $members [[$load getInst] getName]]} { set inside 0 }
                        }
                        if {[llength [[$output getNet] getBTerms]]} { set inside 0 }
                    }
                    if {$inside} {
                        dict set members [$source getName] $source
                        lappend next $source
                    }
                }
            }
        }
        set frontier $next
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * [$block getDbUnitsPerMicron])} }]
    }
    dict for {member inst} $members { $region addInst $inst }
    puts "Region $name holds [llength $seeds] registers and [expr {[dict size $members] - [llength $seeds]}] gates"
}

proc matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {![llength $found]} { error "macros.tcl: no instance matches $pattern" }
    return $found
}

# Registers of one bus, bits first to last, by the netlist's names. The
# buses are indexed once, as {bit instance} under each bus name.
global buses
set buses [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^([^[]+)\[(\d+)\]\$} [string map {\\ ""} [$inst getName]] -> bus bit]} {
        dict lappend buses $bus [list $bit $inst]
    }
}

proc bus_bits {name first last} {
    global buses
    set found {}
    if {[dict exists $buses $name]} {
        foreach entry [dict get $buses $name] {
            lassign $entry bit inst
            if {$bit >= $first && $bit <= $last} { lappend found $inst }
        }
    }
    if {![llength $found]} { error "macros.tcl: no register of $name\[$first:$last\]" }
    return $found
}

# COMPOSITION BUS
# The first stage sits along the die edge right above its pins, and the
# second along the north edge under its own. Each keeps to the outer half
# of its logic band, so that the inner half stays free for the fill stages
# of the tiles beside it. The bus is cut into slices of 32 bits, each held
# under its own pins, because a stage placed freely across the whole span
# sends every bit sideways to its pin. The repeaters between the stages stay
# free to sit along the way.
set comp_depth [expr {([lindex $bank_band_y 0] - $core_margin) / 2.0}]
set comp_bits [llength [get_ports {comp_in[*]}]]
set comp_slice 32
for {set first 0} {$first < $comp_bits} {incr first $comp_slice} {
    set last [expr {$first + $comp_slice - 1}]
    set left [expr {$comp_left + $first * ($comp_right - $comp_left) / $comp_bits}]
    set right [expr {$comp_left + ($last + 1) * ($comp_right - $comp_left) / $comp_bits}]
    place_in_region comp_south_$first [list [list $left $core_margin $right [expr {$core_margin + $comp_depth}]]] \
        [bus_bits u_comp.south_stage $first $last] 0
    place_in_region comp_north_$first [list [list $left [expr {$die_height - $core_margin - $comp_depth}] \
        $right [expr {$die_height - $core_margin}]]] [bus_bits u_comp.comp_out $first $last] 0
}

# PIXEL PAIRS
# Each tile's pair repeaters, its pair_pop register, its drain counter and
# their reset copy sit in the inner half of its strip's logic band, under
# the tile's pair pins. The pairs then take a whole cycle to the queues in
# the east block, and pair_pop a whole cycle from there.
set pair_pin_x [expr {([microns [[[$tile_master findMTerm pair_valid] getBBox] xMin]] +
                       [microns [[[$tile_master findMTerm {pair_data[59]}] getBBox] xMax]]) / 2.0}]
set pair_box_width 12.0
set pair_box_depth 6.0
for {set tile 0} {$tile < 8} {incr tile} {
    set center [expr {[lindex $tile_column_x [expr {$tile % 4}]] + $pair_pin_x}]
    if {$tile < 4} {
        set top [lindex $bank_band_y 0]
        set bottom [expr {$top - $pair_box_depth}]
    } else {
        set bottom [expr {[lindex $bank_band_y 1] + $buffer_height}]
        set top [expr {$bottom + $pair_box_depth}]
    }
    set seeds [concat [bus_bits u_collect.rep_data [expr {60 * $tile}] [expr {60 * $tile + 59}]] \
                      [bus_bits u_collect.rep_valid $tile $tile] [bus_bits u_collect.pair_pop $tile $tile] \
                      [bus_bits u_collect.outstanding [expr {6 * $tile}] [expr {6 * $tile + 5}]] \
                      [bus_bits u_collect.tile_empty $tile $tile] [bus_bits u_collect.pair_rst_n $tile $tile]]
    place_in_region pairs_$tile [list [list [expr {$center - $pair_box_width / 2}] $bottom \
        [expr {$center + $pair_box_width / 2}] $top]] $seeds 1
}

# TILE PORT REGISTERS
# Each tile's job, region-table and BIST registers are one cycle from the
# dispatcher or the BIST in the west block, and the tile's own input or
# output takes a cycle on the other side of them. Left to the placer they sat
# in the west block or the center channel, up to 400 um from the tile: tile
# 3's BIST fail bits then went through 16 repeaters and missed setup by
# 205 ps. They sit in the inner half of the logic band beside the pixel pair
# box, under the tile's pins for these ports. The last tile's are held one
# column west, with the third's, because at its own pins the 430 um from the
# west block missed setup by 350 ps before repair: there each side of the
# register has about 300 um.
proc port_registers {tile} {
    concat [bus_bits u_dispatch.job_valid $tile $tile] [bus_bits u_dispatch.job_rep_blank $tile $tile] \
        [bus_bits u_dispatch.job_rep_y [expr {12 * $tile}] [expr {12 * $tile + 11}]] \
        [bus_bits u_dispatch.job_rep_block [expr {9 * $tile}] [expr {9 * $tile + 8}]] \
        [bus_bits u_dispatch.rgn_valid $tile $tile] \
        [bus_bits u_dispatch.rgn_addr [expr {4 * $tile}] [expr {4 * $tile + 3}]] \
        [bus_bits u_dispatch.rgn_data [expr {64 * $tile}] [expr {64 * $tile + 63}]] \
        [bus_bits u_mbist.tile_en $tile $tile] [bus_bits u_mbist.tile_clear $tile $tile] \
        [bus_bits u_mbist.tile_read $tile $tile] [bus_bits u_mbist.tile_expect $tile $tile] \
        [bus_bits u_mbist.tile_addr [expr {7 * $tile}] [expr {7 * $tile + 6}]] \
        [bus_bits u_mbist.tile_fail_rep [expr {4 * $tile}] [expr {4 * $tile + 3}]]
}

set port_box_width 12.0                ;# um, for one tile's registers
set port_box_margin 0.5
for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 3} {incr column} {
        set tile [expr {4 * $row + $column}]
        set seeds [port_registers $tile]
        set width $port_box_width
        if {$column == 2} {
            set seeds [concat $seeds [port_registers [expr {$tile + 1}]]]
            set width [expr {2 * $port_box_width}]
        }
        set right [expr {[lindex $tile_column_x $column] + $pair_pin_x - $pair_box_width / 2 - $port_box_margin}]
        if {$row == 0} {
            set top [lindex $bank_band_y 0]
            set bottom [expr {$core_margin + $comp_depth}]
        } else {
            set bottom [expr {[lindex $bank_band_y 1] + $buffer_height}]
            set top [expr {$die_height - $core_margin - $comp_depth}]
        }
        place_in_region ports_$tile [list [list [expr {$right - $width}] $bottom $right $top]] $seeds 1
    }
}

# PIXEL COLLECTOR
# The queues, the beat alignment and the output register stay in the east
# block next to the pixel pins. The drain status is left to the placer,
# between the tiles' counters and the BIST in the west block.
set away {u_collect.outstanding* u_collect.tile_empty* u_collect.tiles_empty* u_collect.rep_* u_collect.pair_*}
set collector {}
foreach inst [matching {u_collect.*}] {
    set name [string map {\\ ""} [$inst getName]]
    set free 0
    foreach pattern $away {
        if {[string match $pattern $name]} { set free 1 }
    }
    if {!$free} { lappend collector $inst }
}
place_in_region collector [list [list [expr {$die_width - $east_block}] $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]] $collector 1
