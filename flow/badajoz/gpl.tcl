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

# north band kept free during global placement
# with cells north of the upper macro row, a third of the top's logic went
# there and 1,039 nets crossed the row over the line buffers, whose Metal4
# supply pins leave the router too little room. Logic stays between the
# macro rows, and only the raster port buffers and repair buffers on the
# nets that cross the row are placed north of it later.
set block [ord::get_db_block]
set die [$block getDieArea]
set north_band [odb::dbBlockage_create $block 0 [ord::microns_to_dbu 1890.0] [$die xMax] [$die yMax]]

# south strip kept free during global placement
# the line-buffer writer's entry registers went to the strip between the
# partitions and the lower macro row, and its wr_data registers between the
# rows, so every select from one to the other crossed the row and missed
# setup after routing. The partitions' buffer outputs are registered, so the
# row is crossed by the paths from them instead.
set south_strip [odb::dbBlockage_create $block 0 [ord::microns_to_dbu 626.64] [$die xMax] [ord::microns_to_dbu 733.51]]

# global placement
global_placement -density 0.62 -timing_driven -routability_driven -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $north_band
odb::dbBlockage_destroy $south_strip

write_stage gpl
