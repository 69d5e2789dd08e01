# main clock
create_clock -name clk -period 5.882 [get_ports clk]
set_clock_uncertainty -setup 0.177 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register port clock
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# functional mode holds the scan enable and the test mode low, so scan
# muxes, clock gate test enables and reset bypasses stay out of the paths
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# receive interface
set clk_arrival [at_mean_arrival clk]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports rx_data*]
set_input_delay {*}$clk_arrival -max 3.0 [get_ports rx_data*]

# transmit interface
set_output_delay {*}$clk_arrival -min 0.0 [get_ports tx_data*]
set_output_delay {*}$clk_arrival -max 3.6 [get_ports tx_data*]

# audio links
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {aud_data* aud_valid*}]
set_input_delay {*}$clk_arrival -max 2.7 [get_ports {aud_data* aud_valid*}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports aud_ready*]
set_output_delay {*}$clk_arrival -max 2.7 [get_ports aud_ready*]

# register port
set reg_arrival [at_mean_arrival clk_reg]
set_input_delay {*}$reg_arrival -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_arrival -max 8.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_arrival -min 0.0 [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$reg_arrival -max 8.0 [get_ports {reg_ack reg_rdata* reg_irq}]

# scan and bist status
# chains 0 to 30 run on clk and chain 31 on clk_reg. scan ports and the
# bist status get 30% of their clock period, the same share as in shift
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_arrival -min 0.0 [get_ports $clk_scan_in]
set_input_delay {*}$clk_arrival -max 1.765 [get_ports $clk_scan_in]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports $clk_scan_out]
set_output_delay {*}$clk_arrival -max 1.765 [get_ports $clk_scan_out]
set_input_delay {*}$reg_arrival -min 0.0 [get_ports {scan_in[31]}]
set_input_delay {*}$reg_arrival -max 6.0 [get_ports {scan_in[31]}]
set_output_delay {*}$reg_arrival -min 0.0 [get_ports {scan_out[31]}]
set_output_delay {*}$reg_arrival -max 6.0 [get_ports {scan_out[31]}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$clk_arrival -max 1.765 [get_ports {mbist_done mbist_fail}]

# clock domain crossings
# clk and clk_reg are asynchronous. every path from clk to clk_reg ends in a
# two-stage synchronizer or in held read data that the synchronized
# acknowledge qualifies, so it is bounded to one clk period and has no hold check
set_max_delay 5.882 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# address, data and write flag are held while the request level passes two
# synchronizer stages, so one clk period keeps them settled before capture
set_max_delay 5.882 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# asynchronous inputs
# rst_n, rst_reg_n and mbist_start have no clock and reach only synchronizer
# stages or their reset pins. one clk period bounds each to its registers
set_max_delay 5.882 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n mbist_start}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n mbist_start}]
