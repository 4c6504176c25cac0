source /opt/signoff/sdc.tcl

# clocks
# every clock port is driven by the tester at 25 MHz while the chains shift
foreach link {0 1 2 3} {
    create_clock -name lclk$link -period 40.0 [get_ports lclk$link]
}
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
foreach link {0 1 2 3} {
    set link_arrival($link) [at_mean_arrival lclk$link]
    set_input_delay {*}$link_arrival($link) -max 12.0 [get_ports "link${link}_data\[*\]"]
    set_input_delay {*}$link_arrival($link) -min 0.0 [get_ports "link${link}_data\[*\]"]
}
set core_arrival [at_mean_arrival cclk]
set ring_arrival [at_mean_arrival rclk]
set raster_outputs [get_ports {raster_data[*] raster_valid raster_line_start raster_frame_start}]
set_output_delay {*}$core_arrival -max 12.0 $raster_outputs
set_output_delay {*}$core_arrival -min 0.0 $raster_outputs
set_input_delay {*}$core_arrival -max 12.0 [get_ports raster_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports raster_ready]
set_input_delay {*}$ring_arrival -max 12.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_arrival -max 12.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan chains
# the top's own chains 16 to 18 shift on cclk and 19 on rclk, and chains 4k
# to 4k+3 pass through u_linkk on lclkk, lclkk, cclk and rclk
set chain_arrivals {}
foreach link {0 1 2 3} {
    lappend chain_arrivals $link_arrival($link) $link_arrival($link) $core_arrival $ring_arrival
}
lappend chain_arrivals $core_arrival $core_arrival $core_arrival $ring_arrival
for {set chain 0} {$chain < 20} {incr chain} {
    set arrival [lindex $chain_arrivals $chain]
    set_input_delay {*}$arrival -max 12.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max 12.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets
# each reset port reaches only reset synchronizers: core_rst_n and ring_rst_n
# those of the top's ring node, and link0_rst_n to link3_rst_n those inside
# their partition and the synchronizer that opens the core gate. Only the
# spread of their arrival is bounded, and the synchronizers stand in for the
# hold check.
set_max_delay 9.5 -ignore_clock_latency -from [get_ports {link*_rst_n core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {link*_rst_n core_rst_n ring_rst_n}]

# partition inputs taken through synchronizers
# core_rst_n reaches only the partition's reset synchronizers, and
# analysis_run only its run synchronizer on lclk, so both are bounded like a
# crossing and have no hold check. ring_rst_n clears the partitions' rclk
# registers directly and is timed as an rclk path.
set partition_async [get_pins {u_link*/core_rst_n u_link*/analysis_run}]
set_max_delay 9.5 -ignore_clock_latency -to $partition_async
set_false_path -hold -to $partition_async

# clock domain crossings
# the crossings keep their functional bounds, because the tester drives the
# clock ports without a fixed phase between them
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks rclk]
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks cclk]
