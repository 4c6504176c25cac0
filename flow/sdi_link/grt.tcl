set level sdi_link
set clock_tree_built 1
source flow/common/setup.tcl
open_stage cts

# routing layers
# as in placement, Metal2 and Metal3 are given less to the global router
# because the cells' pins crowd them
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route
# congestion is allowed, so that the overflow is reported instead of stopping
# the stage
file mkdir $build/reports/grt
global_route -allow_congestion -verbose -congestion_report_file $build/reports/grt/congestion.rpt

write_stage grt

# reports
estimate_parasitics -global_routing
set stage grt
source flow/common/report.tcl
