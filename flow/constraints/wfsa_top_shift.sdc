# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk reg_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tile buffers and descriptor SRAMs have a typical view only, so their
# own delays carry a 10% derate at every corner.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# MODE
# Shift holds test_mode high, so the reset synchronizers are bypassed.
# scan_en is left free, so that its paths to the scan flops and to the clock
# gates' test enables are timed against the shift clocks. The functional
# paths are then timed at 10 ns as well.
set_case_analysis 1 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Chain 16 and the register port are reg_clk's, everything else core_clk's.
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[16]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[16]}]
set core_inputs [delete_from_list [all_inputs -no_clocks] [concat $reg_inputs [get_ports {core_rst_n reg_rst_n}]]]
set core_outputs [delete_from_list [all_outputs] $reg_outputs]

set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# SCAN ENABLE
# scan_en reaches the registers of both clocks, chain 16 among them, so it
# has its budget on reg_clk as well, and each register is timed from the
# delay of its own clock. The other clock's delay reaches the same pins as a
# crossing. Those pairs are bounded by one shift period, in place of the
# 1 ns of the functional crossings below, which would fail every SE pin of
# the other clock. Their hold is not checked, as for every crossing.
set_input_delay {*}$reg_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# RESETS
# With the synchronizers bypassed, each reset reaches its registers
# straight from the port. It is asserted with no relation to the clock, so
# hold is not checked, and one shift period bounds the wire.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# Every chain holds registers of one clock, so no shift path crosses. The
# functional crossings keep the bound of the func mode, one core_clk
# period, with hold not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
