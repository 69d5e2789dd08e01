# main clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register port clock
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# shift mode holds test mode and scan enable high, so scan muxes take the
# chain, clock gates pass the clock and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains
# every clocked port takes 30% of the 40 ns shift period on the tester
set clk_arrival [at_mean_arrival clk]
set reg_arrival [at_mean_arrival clk_reg]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_arrival -min 0.0 [get_ports $clk_scan_in]
set_input_delay {*}$clk_arrival -max 12.0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports $clk_scan_out]
set_output_delay {*}$clk_arrival -max 12.0 [get_ports $clk_scan_out]
set_input_delay {*}$reg_arrival -min 0.0 [get_ports {scan_in[31]}]
set_input_delay {*}$reg_arrival -max 12.0 [get_ports {scan_in[31]}]
set_output_delay {*}$reg_arrival -min 0.0 [get_ports {scan_out[31]}]
set_output_delay {*}$reg_arrival -max 12.0 [get_ports {scan_out[31]}]

# receive, transmit and audio interfaces
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {rx_data* aud_data* aud_valid*}]
set_input_delay {*}$clk_arrival -max 12.0 [get_ports {rx_data* aud_data* aud_valid*}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {tx_data* aud_ready* mbist_done mbist_fail}]
set_output_delay {*}$clk_arrival -max 12.0 [get_ports {tx_data* aud_ready* mbist_done mbist_fail}]

# register port
set_input_delay {*}$reg_arrival -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_arrival -max 12.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_arrival -min 0.0 [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$reg_arrival -max 12.0 [get_ports {reg_ack reg_rdata* reg_irq}]

# clock domain crossings
# clk and clk_reg stay asynchronous on the tester. paths between them end in
# synchronizers or held words, so each is bounded to one shift period with no hold check
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# asynchronous inputs
# with the synchronizers bypassed, rst_n and rst_reg_n reach every reset pin
# directly. the tester releases them one shift period before the first shift edge
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n mbist_start}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n mbist_start}]
