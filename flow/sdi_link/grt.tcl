set level sdi_link
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/clocks.tcl
open_stage cts

# routing layers
# as in placement, Metal2 and Metal3 are given less to the global router
# because the cells' pins crowd them
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route
# without -allow_congestion the stage stops on overflow, so detailed routing
# only starts from a clean global route
file mkdir $build/reports/grt
global_route -congestion_report_file $build/reports/grt/congestion.rpt -verbose

source flow/common/antennas.tcl

# repair on global-route parasitics
# after the antenna repair, so that the diodes' load is seen. The slew margin
# is wider than in placement, because a long net can still lose a fifth of
# its slew headroom between global and detailed routing.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt/congestion_repair.rpt
check_antennas

# supplies of the cells added by repair
global_connect

write_stage grt

# reports
estimate_parasitics -global_routing
set stage grt
source flow/common/report.tcl
