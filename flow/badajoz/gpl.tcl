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

# placement between the bands
# the release band and the north band are blocked, so that all cells settle
# in the central channel. The next stage moves the cells of each band into it.
# The placer's own regions were tried for the bands: they count every fixed
# instance of the die into each region, and placement diverged.
set block [ord::get_db_block]
set bands {}
# the north band starts at the upper row's top edge, 1750.14 + 385.37
foreach {y_min y_max} {636.72 790.02 2135.51 2246.16} {
    lappend bands [odb::dbBlockage_create $block 0 [ord::microns_to_dbu $y_min] [[$block getDieArea] xMax] [ord::microns_to_dbu $y_max]]
}
global_placement -density 0.62 -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach blockage $bands {
    odb::dbBlockage_destroy $blockage
}

write_stage gpl
