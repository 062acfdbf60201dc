# REFERENCE PIN
# Port budgets count from the register nearest the mean clock arrival. The
# SRAM taps, the routes and the repairs move that mean, so the constraints
# are read again before each repair, and the ports are timed against the
# register that sign-off would pick on the layout at hand.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
puts "port reference: $core_outside"

# SHIFT PATHS
# The functional constraints hold scan_en low. The scan flop's SI hold check
# has no condition, so chain hops stay timed, but scan_en's own paths do not.
# The layout times both settings at once, so that those get their repair too.
# Sign-off judges func with scan_en held low and shift with it free.
unset_case_analysis [get_ports scan_en]

# scan_en changes only in test. The shift constraints time its setup against
# the 10 ns shift clocks of the registers it reaches, so its setup at
# core_clk's 1 ns is left out in the layout. Its hold stays timed here
# against core_clk alone, since the crossing to reg_clk has no hold check.
set_false_path -setup -from [get_ports scan_en]
