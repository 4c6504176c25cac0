set level badajoz
source flow/common/setup.tcl
source flow/common/clocks.tcl
open_stage place

# clock trees
# only cclk and rclk get trees, each with its gated net. The lclk ports go
# straight to the partitions' lclk pins, whose trees lie inside. Buffers
# every 500 um and clusters of 100 um gave the shortest cclk tree on this
# die, 3.9 ns to the top's registers on average.
# The clock nets route on Metal4 and above, over the SRAM rows: on the lower
# layers a branch net of the tree went round the macros (0.77 pF) and came
# 2.6 ns late at global route.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
# Their wires are estimated as Metal4 and Metal5 (the mean of the two
# layers' resistance and capacitance in the platform's figures), not as the
# platform's clock wire, which has four times the resistance: with that, the
# tree was balanced on estimates, and its partition branches came 1 ns
# earlier on the global routes than estimated, 1.2 ns of skew.
set_wire_rc -clock -resistance 6.6e-4 -capacitance 1.26e-4
repair_clock_inverters
clock_tree_synthesis -clk_nets {cclk cclk_gated rclk rclk_gated} -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 -distance_between_buffers 500 -repair_clock_nets
detailed_placement

# root gate outputs
# the kit's clock gate has a single size, and it drove the tree's first
# buffers with edges of 0.73 ns (rclk) and 0.51 ns (cclk) at the slow corner,
# over the 0.5 ns clock-path limit. A strong buffer beside each gate takes
# that wire.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -net [[[$inst findITerm GCLK] getNet] getName] -buffer_cell sg13g2_buf_8 -buffer_name root_gate_out \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detailed_placement

# cclk skew
# the tree builder leaves the SRAM clock pins 1 ns early on a tree of their
# own and the registers in the east 0.8 ns late, 2.0 ns of skew in all. Delay
# in front of every early branch, the partitions' pins counted with their
# own insertion, brings the block within the 0.7 ns allowed. This pass works
# on estimated wires, and global routing balances the tree once more on its
# routes.
set clock_tree_built 1
estimate_parasitics -placement
report_block_clock cclk
balance_clock cclk 4
detailed_placement

# timing on the built trees
# the port budgets are taken against the mean arrival of each tree, so the
# constraints are read again once the trees exist
read_constraints
set_wire_rc -clock -resistance 6.6e-4 -capacitance 1.26e-4
estimate_parasitics -placement
report_clock_latency -scenes slow
report_block_clock cclk

# setup repair
# hold waits for the balance on global routes, which moves the clock
# arrivals by up to 0.8 ns
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_pin_swap -skip_gate_cloning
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
