set level sdi_link
source flow/common/setup.tcl
open_stage pdn

# routing layers
# Metal2 and Metal3 are crowded by the cells' pins, so the global router is
# given less of them
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global placement
global_placement -density 0.62 -timing_driven -routability_driven -pad_left 1 -pad_right 1

write_stage gpl
