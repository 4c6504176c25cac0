set level sdi_link
source flow/common/setup.tcl
source flow/common/clocks.tcl
open_stage place

# clock trees
# sink clusters of at most 8 keep the leaf nets inside the kit's fanout limit.
# Without a buffer every 40 um the rclk root drives 16 clusters, and the lclk
# and cclk trees stay well short of their planned insertion.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 40 \
    -repair_clock_nets
detailed_placement

# insertion and skew
# the trees come out short of the planned 2.0 to 2.5 ns on lclk and about
# 1.2 ns on cclk, so buffers at the root lift every sink of the clock alike.
# Delay in front of the early branches then brings the lclk skew, 0.49 ns
# from the tree builder, well inside its 0.5 ns.
set clock_tree_built 1
estimate_parasitics -placement
lift_clock_root lclk 2.25
lift_clock_root cclk 1.2
balance_clock lclk 3
balance_clock cclk 3
detailed_placement

# timing on the built trees
# the port budgets are taken against the mean arrival of each tree, so the
# constraints are read again once the trees exist
read_constraints
estimate_parasitics -placement
report_clock_latency -scenes slow

# capture row
# the 40 link capture flops must stay within 0.3 ns of each other
set arrivals {}
foreach pin [get_pins u_capture.captured*/CLK] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
puts [format "capture clock spread %.3f ns over %d flops" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $arrivals]]

# link capture padding
# each capture flop's data path gets delay cells until its hold slack at the
# slow corner is about 1.6 ns, which keeps at least 1 ns of setup and hold at
# both corners in the deserializer's window. The cells are kept from later
# repair.
set padding {}
foreach round {1 2 3 4 5} {
    set short {}
    foreach pin [get_pins u_capture.captured*/D] {
        if {[get_property [find_timing_paths -to $pin -path_delay min -scenes slow] slack] < 1.6} {
            lappend short $pin
        }
    }
    if {![llength $short]} {
        break
    }
    foreach pin $short {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        lappend padding [insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name link_delay \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    }
    estimate_parasitics -placement
}
detailed_placement

# supplies first, because global_connect skips cells that are kept from
# repair
global_connect
set_dont_touch $padding
puts "link capture padding: [llength $padding] delay cells"

# hold and setup repair
estimate_parasitics -placement
# the hold margin stays small, because a delay cell on a release output
# costs more setup than its 1.0 ns budget leaves, and a hold fix may not take
# setup below 0.1 ns: without that bound a dlygate4sd3_1 on buf_data[8] left
# the routed output 0.136 ns short of setup at sign-off
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
detailed_placement
check_placement -verbose

# supplies of the cells added by repair
global_connect

write_stage cts

# reports
estimate_parasitics -placement
report_clock_latency -scenes slow
report_link_capture {link_data[*]}
set stage cts
source flow/common/report.tcl
