source /opt/signoff/sdc.tcl

# clocks
create_clock -name lclk -period 13.468 [get_ports lclk]
create_clock -name cclk -period 9.524 [get_ports cclk]
create_clock -name rclk -period 40.0 [get_ports rclk]
set_clock_uncertainty -setup 0.405 [get_clocks lclk]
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

# link input on lclk
# the deserializer's data is valid from 2.6 ns before to 2.4 ns after the lclk
# edge at the pin, so the budget is taken against the pin and not the tree
set_input_delay -clock lclk -max 10.868 [get_ports {link_data[*]}]
set_input_delay -clock lclk -min 2.4 [get_ports {link_data[*]}]

# release interface on cclk
# a path from a partition register through the top's release logic into a
# partition register is split into 1.0 ns inside the sending partition, 5.0 ns
# at the top and 1.0 ns inside the receiving one, all derated and counted from
# the mean cclk arrival. The 2.524 ns left of the 9.524 ns period hold the
# setup uncertainty, the setup time and up to 0.7 ns of skew between
# partitions. The partition's own check subtracts the 0.286 ns uncertainty
# once more, so each delay is 9.524 - 0.286 - 1.0 = 8.238 ns, which leaves
# exactly 1.0 ns from register to pin, and from pin to register with its setup.
set core_arrival [at_mean_arrival cclk]
set release_outputs [get_ports {buf_valid buf_sol buf_status buf_line[*] buf_data[*] buf_count[*] buf_high buf_reset buf_mark}]
set release_inputs [get_ports {buf_pop buf_flush}]
set_output_delay {*}$core_arrival -max 8.238 $release_outputs
set_output_delay {*}$core_arrival -min 0.0 $release_outputs
set_input_delay {*}$core_arrival -max 8.238 $release_inputs
set_input_delay {*}$core_arrival -min 0.0 $release_inputs

# register ring on rclk
# a ring hop takes a full rclk period from node to node, and each side of it
# gets half. ring_busy reaches the top's rclk gate enable on the same terms.
set ring_arrival [at_mean_arrival rclk]
set_input_delay {*}$ring_arrival -max 20.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_arrival -max 20.0 [get_ports {ring_out_data[*] ring_out_valid ring_busy}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {ring_out_data[*] ring_out_valid ring_busy}]

# ring reset on rclk
# the top releases ring_rst_n from its own rclk synchronizer, and the ring
# node's registers take it directly, so its release is timed for recovery and
# removal like ring_in. It also reaches the lclk synchronizer of the ring
# crossing under the 9.5 ns bound from the rclk edge, so the top gets 6.0 ns
# to the pin instead of ring_in's 20 ns.
set_input_delay {*}$ring_arrival -max 6.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports ring_rst_n]

# scan chains
# chains 0 and 1 run on lclk, chain 2 on cclk and chain 3 on rclk. scan_en
# holds them off in this mode, so each port gets half a cclk period against
# its chain's clock to keep every port timed.
set link_arrival [at_mean_arrival lclk]
set chain_arrivals [list $link_arrival $link_arrival $core_arrival $ring_arrival]
foreach chain {0 1 2 3} arrival $chain_arrivals {
    set_input_delay {*}$arrival -max 4.762 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max 4.762 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous inputs
# link_rst_n is the raw link reset, and core_rst_n, though released on cclk
# by the top, reaches only the reset synchronizers of the write side (lclk)
# and the read side (cclk). analysis_run is a static setting that reaches
# only the run synchronizer on lclk. Only the spread of their arrival is
# bounded, and the synchronizers stand in for the hold check.
set_max_delay 9.5 -ignore_clock_latency -from [get_ports {link_rst_n core_rst_n analysis_run}]
set_false_path -hold -from [get_ports {link_rst_n core_rst_n analysis_run}]

# clock domain crossings
# lclk to cclk carries the Gray write pointer and the line-start toggle into
# two-flop synchronizers. The bound keeps the pointer bits within one cclk
# period of each other, and the synchronizer covers hold.
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks cclk]
# cclk to lclk carries the Gray release pointer into synchronizers, under
# the same bound
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks lclk]
# rclk to lclk carries the ring request toggle and the link run bit into
# synchronizers, and the register select that the request qualifies, which
# stays stable until the acknowledge returns
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks lclk]
# lclk to rclk carries the acknowledge toggle, the reset release and the
# lclk-present tick into synchronizers, and the response that the
# acknowledge qualifies
set_max_delay 9.5 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks rclk]
