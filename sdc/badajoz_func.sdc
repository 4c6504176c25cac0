source /opt/signoff/sdc.tcl

# clocks
foreach link {0 1 2 3} {
    create_clock -name lclk$link -period 13.468 [get_ports lclk$link]
}
create_clock -name cclk -period 9.524 [get_ports cclk]
create_clock -name rclk -period 40.0 [get_ports rclk]
set_clock_uncertainty -setup 0.405 [get_clocks lclk*]
set_clock_uncertainty -setup 0.286 [get_clocks cclk]
set_clock_uncertainty -setup 1.2 [get_clocks rclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan_en and test_mode are low in functional operation
# The flow sets time_scan_paths and leaves both free, so that hold repair
# also covers the chains' shift paths, which take the same clock trees, and
# so that the enables' nets are buffered like any other.
if {!([info exists ::time_scan_paths] && $::time_scan_paths)} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# transitions
# data edges stay well inside the slow tables' last index of 2.5 ns, and clock
# edges at 0.5 ns keep insertion and skew steady across the corners
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# link inputs on lclk0 to lclk3
# the deserializer's data is valid from 2.6 ns before to 2.4 ns after the lclk
# edge at the pin, so the budget is taken against the pin and not the tree
foreach link {0 1 2 3} {
    set_input_delay -clock lclk$link -max 10.868 [get_ports "link${link}_data\[*\]"]
    set_input_delay -clock lclk$link -min 2.4 [get_ports "link${link}_data\[*\]"]
}

# raster stream on cclk
set core_arrival [at_mean_arrival cclk]
set raster_outputs [get_ports {raster_data[*] raster_valid raster_line_start raster_frame_start}]
set_output_delay {*}$core_arrival -max 3.8 $raster_outputs
set_output_delay {*}$core_arrival -min 0.0 $raster_outputs
set_input_delay {*}$core_arrival -max 3.8 [get_ports raster_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports raster_ready]

# register ring on rclk
set ring_arrival [at_mean_arrival rclk]
set_input_delay {*}$ring_arrival -max 20.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_arrival -max 20.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan chains
# the top's own chains 16 to 18 run on cclk and 19 on rclk, and chains 4k to
# 4k+3 pass through u_linkk on lclkk, lclkk, cclk and rclk. scan_en holds them
# off in this mode, so each port gets half a cclk period against its chain's
# clock to keep every port timed.
set chain_arrivals {}
foreach link {0 1 2 3} {
    set link_arrival [at_mean_arrival lclk$link]
    lappend chain_arrivals $link_arrival $link_arrival $core_arrival $ring_arrival
}
lappend chain_arrivals $core_arrival $core_arrival $core_arrival $ring_arrival
for {set chain 0} {$chain < 20} {incr chain} {
    set arrival [lindex $chain_arrivals $chain]
    set_input_delay {*}$arrival -max 4.762 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max 4.762 [get_ports "scan_out\[$chain\]"]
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
# core_rst_n reaches only the partition's reset synchronizers (write side on
# lclk, read side on cclk), and analysis_run, an rclk register, only its run
# synchronizer on lclk, so both are bounded like a crossing and have no hold
# check. make async-pins (scripts/async_pins.py) traces both pins through the
# partition's final netlist and fails if they reach any other register pin,
# macro or output port. ring_rst_n is left out: it clears the partitions'
# rclk registers directly and is timed as an rclk path.
set partition_async [get_pins {u_link*/core_rst_n u_link*/analysis_run}]
set_max_delay 9.5 -ignore_clock_latency -to $partition_async
set_false_path -hold -to $partition_async

# ring reset into the partitions' lclk domains
# the released ring reset also reaches each partition's lclk synchronizer of
# the ring crossing, which is the only rclk to lclk path at this level, so it
# is bounded like any other crossing
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks {lclk0 lclk1 lclk2 lclk3}]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks {lclk0 lclk1 lclk2 lclk3}]

# clock domain crossings
# cclk and rclk meet at the ring's request and acknowledge handshakes and at
# the run settings. Each crossing ends in a two-flop synchronizer or is
# qualified by one, so the bound keeps every bit within one cclk period and
# the synchronizer covers hold.
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks rclk]
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks cclk]
