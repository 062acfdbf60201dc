# SCAN OUTPUT BUFFERS
# Stitching moves each scan_out port onto the last flop of its chain and
# drops the buffer that placement had put on the port. Sign-off wants a
# buffer at every port that switches, so each port gets one back here.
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
