set level sdi_link
set clock_tree_built 1
source flow/common/setup.tcl

# the final layout is the clock ECO's. With FINAL_STAGE=route and a folder in
# FINAL_DIR, the layout as routed, ahead of the clock ECO, is finished there
# for the views that the top's stages up to its antenna ECO read.
if {[info exists ::env(FINAL_STAGE)]} {
    open_stage $::env(FINAL_STAGE)
    set build $::env(FINAL_DIR)
} else {
    open_stage clock_eco
}

# fill
# plain fill cells only, because the kit's decap cells break M1.b beside
# routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# final views
# the database and DEF are written ahead of extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/final.v

# parasitics
# one extraction model from the platform, used at both corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# reports
set stage final
source flow/common/report.tcl
