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

write_stage gpl
