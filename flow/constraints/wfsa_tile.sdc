# CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is timed in its own mode, so the enable is held off here.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set top_inputs [get_ports {tile_rst_n job_valid job_data[*] rgn_valid rgn_addr[*] rgn_data[*] pair_pop bist_en bist_clear bist_rd bist_addr[*] bist_expect}]
set_input_delay {*}$outside -max 350 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# The read data come straight from a tile buffer's output pins, which have
# their own access time, so they get a wider budget than the registered inputs.
# Their minimum is the buffer's early access time (196 ps), less 100 ps for its
# clock running ahead of the tile's registers, 10 ps of derate on the top's tree
# and the driver modelled here.
set_input_delay {*}$outside -max 450 [get_ports {bank_rdata[*]}]
set_input_delay {*}$outside -min 80 [get_ports {bank_rdata[*]}]

set top_outputs [get_ports {job_credit bank_ren[*] bank_raddr[*] pair_valid pair_data[*] bist_fail[*]}]
set_output_delay {*}$outside -max 350 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# SCAN PORTS
set scan_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $scan_ports
set_input_delay {*}$outside -min 0 $scan_ports
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
