# Writes the points where sign-off feeds the tile's supply: the crossings of
# its M6 straps with the top's M7 straps, which run upright at the pitch of
# the top's core grid with VDD and VSS alternating. The core grid's pitch
# does not divide the tile pitch, so the routed top crosses its eight tiles
# at four offsets (first VDD and VSS strap from the tile's west edge:
# 3.916 and 9.316 um in tiles 0 and 4, 7.156 and 1.756 in tiles 1 and 5,
# 10.396 and 4.996 in tiles 2 and 6, 2.836 and 8.236 in tiles 3 and 7).
# Each rail is fed at the offset where the tile's own drop on that rail is
# highest: VDD as in tiles 2 and 6, VSS as in tiles 0 and 4.
set strap_pitch 10.8                   ;# um, one rail's M7 pitch at the top
set rail_offset {VDD 10.396 VSS 9.316} ;# um, centre of each rail's first strap

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/6_final.def

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]

set channel [open $::env(SOURCES_TOML) w]
puts $channel "# Written by flow/tile/sources.tcl from the routed tile: do not edit."
puts $channel "\[power.sources\]"
foreach net {VDD VSS} {
    # M6 STRAPS
    set rows {}
    set strap_left $die_right
    set strap_right $die_left
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            lappend rows [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set strap_left [expr {min($strap_left, [ord::dbu_to_microns [$box xMin]])}]
            set strap_right [expr {max($strap_right, [ord::dbu_to_microns [$box xMax]])}]
        }
    }
    set rows [lsort -real -unique $rows]
    if {![llength $rows]} { error "sources.tcl: $net has no M6 straps" }

    # CROSSINGS
    set points {}
    for {set x [expr {$die_left + [dict get $rail_offset $net]}]} {$x < $die_right} {set x [expr {$x + $strap_pitch}]} {
        if {$x < $strap_left || $x > $strap_right} continue
        foreach y $rows { lappend points [format {    ["M6", %.3f, %.3f]} $x $y] }
    }
    puts $channel "$net = \[\n[join $points ",\n"],\n\]"
    puts "$net: [llength $rows] M6 straps, [llength $points] feed points"
}
close $channel
