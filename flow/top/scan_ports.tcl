# PLACEMENT REGIONS
# The regions only steer global placement. Cells added later, such as port
# buffers, repair, clock tree and hold buffers, belong to no region, and the
# placer keeps them out of every region: the pixel outputs' buffers sat 80 um
# west of the east block, with 300 um of wire each, and the collector's
# clock and hold buffers sat outside it. Once global placement has put the
# members in place, the regions are removed.
set regions [[ord::get_db_block] getRegions]
foreach region $regions { odb::dbRegion_destroy $region }
puts "placement regions removed: [llength $regions]"

# SCAN OUTPUT BUFFERS
# Stitching moves each scan_out port onto the last flop of its chain, or onto
# a tile's own scan_out, and drops the buffer that placement had put there.
# Sign-off wants a buffer at every port that switches, so each gets one back.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {![string match {scan_out*} [$port getName]]} continue
    set net [$port getNet]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [[$term getInst] getMaster] }
    }
    if {$driver ne "" && [string match BUF* [$driver getName]]} continue
    set index [regsub -all {\D} [$port getName] {}]
    set inserted [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
                      -buffer_name scan_out_buffer_$index -net_name scan_out_chain_$index]

    # The buffer drives the port alone. The inserted buffer takes over every
    # load of the chain's last net, so the logic loads go back onto its input.
    set buffer [$block findInst [get_full_name $inserted]]
    set chain_net [[$buffer findITerm A] getNet]
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$term getInst] eq $buffer} continue
        $term disconnect
        $term connect $chain_net
    }
    puts "buffered [$port getName]"
}

# SCAN ENABLE TREE
# scan_en is held low by case analysis here, and repair_design leaves the net
# of such a port unbuffered. Without a tree of its own, scan_en reached the
# SE pins of the east block at 0.41 ns against a limit of 0.32 ns. Its case
# analysis is lifted while its tree is built.
# This hook runs ahead of the stage's own list of barred cells, so the list
# is set here. The scan flip-flops stay free, since it bars them only from
# synthesis.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
