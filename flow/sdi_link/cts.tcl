set level sdi_link
source flow/common/setup.tcl
open_stage place

# clock trees
# sink clusters of at most 8 keep the leaf nets inside the kit's fanout limit.
# Without a buffer every 40 um the rclk root drives 16 clusters, and the lclk
# and cclk trees stay well short of their planned insertion.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 40 \
    -repair_clock_nets
detailed_placement

# timing on the built trees
# the port budgets are taken against the mean arrival of each tree, so the
# constraints are read again once the trees exist
set clock_tree_built 1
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

# hold and setup repair
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.0 -skip_last_gasp
detailed_placement
check_placement -verbose

# supplies of the cells added by repair
global_connect

write_stage cts

# reports
estimate_parasitics -placement
set stage cts
source flow/common/report.tcl
