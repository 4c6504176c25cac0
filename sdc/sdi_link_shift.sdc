source /opt/signoff/sdc.tcl

# clocks
# every clock port is driven by the tester at 25 MHz while the chains shift
create_clock -name lclk -period 40.0 [get_ports lclk]
create_clock -name cclk -period 40.0 [get_ports cclk]
create_clock -name rclk -period 40.0 [get_ports rclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# shift mode holds scan_en and test_mode high
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# transitions
# data edges stay well inside the slow tables' last index of 2.5 ns, and clock
# edges at 0.5 ns keep insertion and skew steady across the corners
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# ports of each clock
set link_arrival [at_mean_arrival lclk]
set core_arrival [at_mean_arrival cclk]
set ring_arrival [at_mean_arrival rclk]
set_input_delay {*}$link_arrival -max 12.0 [get_ports {link_data[*]}]
set_input_delay {*}$link_arrival -min 0.0 [get_ports {link_data[*]}]
set_input_delay {*}$core_arrival -max 12.0 [get_ports {buf_pop buf_flush}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {buf_pop buf_flush}]
set_output_delay {*}$core_arrival -max 12.0 [get_ports {buf_valid buf_sol buf_status buf_line[*] buf_data[*] buf_count[*] buf_high buf_reset buf_mark}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {buf_valid buf_sol buf_status buf_line[*] buf_data[*] buf_count[*] buf_high buf_reset buf_mark}]
set_input_delay {*}$ring_arrival -max 12.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_arrival -max 12.0 [get_ports {ring_out_data[*] ring_out_valid ring_busy}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {ring_out_data[*] ring_out_valid ring_busy}]

# ring reset held inactive
# the top drives ring_rst_n from its rclk reset synchronizer, whose output
# test_mode holds high while the chains shift
set_case_analysis 1 [get_ports ring_rst_n]

# scan chains
# chains 0 and 1 shift on lclk, chain 2 on cclk and chain 3 on rclk
set chain_arrivals [list $link_arrival $link_arrival $core_arrival $ring_arrival]
foreach chain {0 1 2 3} arrival $chain_arrivals {
    set_input_delay {*}$arrival -max 12.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max 12.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous inputs
# link_rst_n is the raw link reset, core_rst_n reaches only the reset
# synchronizers of the write and read sides, and analysis_run only the run
# synchronizer, so only the spread of their arrival is bounded and the
# synchronizers stand in for the hold check
set_max_delay 9.5 -ignore_clock_latency -from [get_ports {link_rst_n core_rst_n analysis_run}]
set_false_path -hold -from [get_ports {link_rst_n core_rst_n analysis_run}]

# clock domain crossings
# the crossings keep their functional bounds, because the tester drives the
# clock ports without a fixed phase between them
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks cclk]
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks lclk]
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks lclk]
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks rclk]
