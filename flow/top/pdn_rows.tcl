# ROW ENDS IN THE BANK BANDS
# The core grid gives each rail an M5 strap every 5.4 um, and the rows
# between the tile buffers are 6 to 9 um wide, so a rail there often meets a
# single strap of its net, near one end. The buffers' clock taps and clock
# buffers at the other end then take most of the top's drop on 4 um of M1
# and M2 and one via stack. Each such row end gets an M5 strap of each rail
# that has none within 1 um of it, connected like the core grid's. The
# straps go in just before global routing, on the placed rows.
#
# A new strap sits on an M5 track and keeps one free track to every M5
# supply shape of the other rail, the new ones included: it moves inwards a
# track at a time, up to 1 um, and is left out where no place is free. A
# strap of its own rail closer than 1 um, over the same row, stands in for
# it; one just past the row's end does not, since it meets none of the
# row's rails.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set width [ord::microns_to_dbu 0.12]
set near [ord::microns_to_dbu 1.0]
set halo [ord::microns_to_dbu 2.2]          ;# rows that a buffer's halo shortens
set longest [ord::microns_to_dbu 30.0]      ;# rows between two buffer groups at most
set overhang [ord::microns_to_dbu 0.2]      ;# past the outer rails, or their via stacks do not fit
set grid [$block findTrackGrid $m5]
lassign [$grid getGridPatternX 0] track_origin track_count track_pitch
set clearance [expr {[$m5 getSpacing] + $track_pitch}]

# Bank bands: the extent of the buffer rows, with the halo.
set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set band [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    if {$band ni $bands} { lappend bands $band }
}

# Every M5 supply shape as {net xMin xMax yMin yMax}, and each rail's M2
# rails grouped by their row span.
set shapes {}
set spans_VDD [dict create]
set spans_VSS [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            switch [[$box getTechLayer] getName] {
                M2 { dict lappend spans_$net_name "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]] }
                M5 { lappend shapes [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
            }
        }
    }
}

# Whether a strap of net at centre x from bottom to top, in the row from
# row_left to row_right, is served by a strap of its own net on the same
# rails (1), is free (0) or collides with the other net (-1).
proc strap_state {net x bottom top row_left row_right} {
    upvar shapes shapes width width near near clearance clearance
    set free 1
    foreach shape $shapes {
        lassign $shape other left right low high
        if {$high + $clearance < $bottom || $low - $clearance > $top} continue
        if {$other eq $net} {
            if {abs(($left + $right) / 2 - $x) < $near && $left >= $row_left && $right <= $row_right} { return 1 }
        } elseif {$x + $width / 2 + $clearance > $left && $x - $width / 2 - $clearance < $right} {
            set free 0
        }
    }
    return [expr {$free ? 0 : -1}]
}

# Row ends that need a strap, as {net end left right bottom top}: both ends
# of every short row in a bank band.
set row_ends {}
foreach net_name {VDD VSS} {
    dict for {span rails} [set spans_$net_name] {
        lassign $span left right
        if {$right - $left > $longest} continue
        foreach band $bands {
            lassign $band low high
            set inside [lmap rail $rails { expr {[lindex $rail 0] >= $low && [lindex $rail 1] <= $high ? $rail : [continue]} }]
            if {![llength $inside]} continue
            set bottom [expr {[tcl::mathfunc::min {*}[lmap rail $inside { lindex $rail 0 }]] - $overhang}]
            set top [expr {[tcl::mathfunc::max {*}[lmap rail $inside { lindex $rail 1 }]] + $overhang}]
            foreach end {west east} { lappend row_ends [list $net_name $end $left $right $bottom $top] }
        }
    }
}

# ROW ENDS BESIDE THE DESCRIPTOR SRAMS
# The core grid's straps stop short of each descriptor SRAM, so the rows
# that end at its halo can meet their last strap of one rail 4 um before
# the end, where the fill stage's repeaters sit. Those ends get straps too.
set sram_gap [ord::microns_to_dbu 3.0]      ;# from a row's end to the SRAM's edge
set sram_ends 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    set box [$inst getBBox]
    set low [expr {[$box yMin] - $halo}]
    set high [expr {[$box yMax] + $halo}]
    foreach net_name {VDD VSS} {
        dict for {span rails} [set spans_$net_name] {
            lassign $span left right
            set ends {}
            if {$right <= [$box xMin] && [$box xMin] - $right <= $sram_gap} { lappend ends east }
            if {$left >= [$box xMax] && $left - [$box xMax] <= $sram_gap} { lappend ends west }
            if {![llength $ends]} continue
            set inside [lmap rail $rails { expr {[lindex $rail 0] >= $low && [lindex $rail 1] <= $high ? $rail : [continue]} }]
            if {![llength $inside]} continue
            set bottom [expr {[tcl::mathfunc::min {*}[lmap rail $inside { lindex $rail 0 }]] - $overhang}]
            set top [expr {[tcl::mathfunc::max {*}[lmap rail $inside { lindex $rail 1 }]] + $overhang}]
            foreach end $ends {
                lappend row_ends [list $net_name $end $left $right $bottom $top]
                incr sram_ends
            }
        }
    }
}
puts "row ends to strap: [llength $row_ends], of them beside descriptor SRAMs $sram_ends"

# VSS starts 0.48 um further in than VDD, clear of it.
set added 0
set skipped 0
set insets {VDD 0.3 VSS 0.78}
set wires [dict create]
foreach net_name {VDD VSS} { dict set wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED] }
foreach row_end $row_ends {
    lassign $row_end net_name end left right bottom top
    set inset [dict get $insets $net_name]

    # The first track at the inset, then inwards.
    if {$end eq "west"} {
        set x [expr {$left + [ord::microns_to_dbu $inset]}]
        set track [expr {int(ceil(double($x - $track_origin) / $track_pitch))}]
        set step 1
    } else {
        set x [expr {$right - [ord::microns_to_dbu $inset]}]
        set track [expr {int(floor(double($x - $track_origin) / $track_pitch))}]
        set step -1
    }
    set state -1
    for {set moved 0} {$moved * $track_pitch <= $near} {incr moved} {
        set x [expr {$track_origin + ($track + $step * $moved) * $track_pitch}]
        set state [strap_state $net_name $x $bottom $top $left $right]
        if {$state >= 0} break
    }
    if {$state == 1} continue
    if {$state == -1} { incr skipped; continue }
    set x_min [expr {$x - $width / 2}]
    set x_max [expr {$x + $width / 2}]
    odb::dbSBox_create [dict get $wires $net_name] $m5 $x_min $bottom $x_max $top STRIPE
    lappend shapes [list $net_name $x_min $x_max $bottom $top]
    incr added
}
puts "row ends: $added M5 straps added, $skipped row ends without a free track"

# Vias from the rails to the new straps and from the straps to M6.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name row_ends -existing
add_pdn_connect -grid row_ends -layers {M2 M5}
add_pdn_connect -grid row_ends -layers {M5 M6}
pdngen
