# CLOCK WIRES
# The tree is routed on M4 to M6, so it is sized with M5's values rather than
# the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# TREE CELLS
set clock_buffers {}
foreach cell [get_lib_cells -quiet */BUFx*_ASAP7_75t_L] {
    set name [get_name $cell]
    if {[regexp {^BUFx(4|6f|8|12f)_} $name]} { lappend clock_buffers $name }
}
set clock_buffers [lsort -unique $clock_buffers]
if {[llength $clock_buffers] != 4} {
    error "cts.tcl: found the LVT clock buffers [list $clock_buffers], expected four"
}

# SRAM CLOCK PINS
# The tree builder would put the tile buffers and descriptor SRAMs on a tree
# of their own, clocked well apart from the registers. Their clock pins are
# taken off the clock here and hung back on the register tree after it is
# built. The tiles stay on, and the builder reaches each one early by the
# insertion delay of its timing view.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram7_128x64}} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "cts.tcl: [$inst getName]/[[$iterm getMTerm] getName] has no clock" }
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
if {[llength $::sram_clock_pins] != 66} {
    error "cts.tcl: took [llength $::sram_clock_pins] SRAM clock pins off the tree, expected 66"
}
puts "SRAM clock pins off the tree: [llength $::sram_clock_pins]"

# PORT REGISTER ROOTS
source [file join [file dirname [info script]] port_clock.tcl]
port_clock::roots

# TREE ARGUMENTS
set tree_arguments [list \
    -buf_list $clock_buffers \
    -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 30 \
    -repair_clock_nets]

# Bounds on skew and leaf slew are options of the layout tool's own, so they
# come from its settings.
if {[info exists ::env(CTS_LIMIT_ARGS)]} { lappend tree_arguments {*}$::env(CTS_LIMIT_ARGS) }
set ::env(CTS_ARGS) $tree_arguments
puts "clock tree arguments: $tree_arguments"
