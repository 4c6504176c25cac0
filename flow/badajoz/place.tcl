set level badajoz
source flow/common/setup.tcl
open_stage pdn

# routing layers
# Metal2 and Metal3 are crowded by the cells' pins, so the global router is
# given less of them
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# global placement
global_placement -density 0.62 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_last_gasp
detailed_placement
check_placement -verbose

# supplies of the cells added by repair
global_connect

write_stage place
write_def $build/place.def

# reports
estimate_parasitics -placement
set stage place
source flow/common/report.tcl
