set level badajoz
source flow/common/setup.tcl
source flow/common/clocks.tcl
open_stage place

# clock trees
# only cclk and rclk get trees, each with its gated net. The lclk ports go
# straight to the partitions' lclk pins, whose trees lie inside. Buffers
# every 500 um and clusters of 100 um gave the shortest cclk tree on this
# die, 3.9 ns to the top's registers on average.
repair_clock_inverters
clock_tree_synthesis -clk_nets {cclk cclk_gated rclk rclk_gated} -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 -distance_between_buffers 500 -repair_clock_nets
detailed_placement

# cclk skew
# the tree builder leaves the SRAM clock pins 1 ns early on a tree of their
# own and the registers in the east 0.8 ns late, 2.0 ns of skew in all. Delay
# in front of every early branch, the partitions' pins counted with their
# own insertion, brings the block within the 0.7 ns allowed.
set clock_tree_built 1
estimate_parasitics -placement
report_block_clock cclk
balance_clock cclk 3
detailed_placement

# timing on the built trees
# the port budgets are taken against the mean arrival of each tree, so the
# constraints are read again once the trees exist
read_constraints
estimate_parasitics -placement
report_clock_latency -scenes slow
report_block_clock cclk

# hold and setup repair
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
detailed_placement
check_placement -verbose

# supplies of the cells added by repair
global_connect

write_stage cts

# reports
estimate_parasitics -placement
report_block_clock cclk
report_link_capture {link*_data[*]}
set stage cts
source flow/common/report.tcl
