set level sdi_link
source flow/common/setup.tcl
source flow/common/pins.tcl

read_verilog $build/synth.v
link_design sdi_link
read_constraints

# outline
# the die is the partition's slot in the top's south row, and the core keeps
# whole sites and rows inside it
initialize_floorplan -die_area {0 0 1093.92 616.56} -core_area {1.92 3.78 1092.0 612.36} -site CoreSite
make_layer_tracks

# synthesis buffers, resized and rebuilt in placement
remove_buffers

# elastic buffer macros
# EB0 holds bits 31:0 and sits below EB1 with its pins up, EB1 above with its
# pins down, so both pin rows face the 80 um channel that holds the write
# packer and the read side
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        lappend buffers [$inst getName]
    }
}
set buffers [lsort -dictionary $buffers]
if {[llength $buffers] != 2} {
    error "expected two elastic buffer macros, found [llength $buffers]"
}
set macro_height 136.97
set channel 80.0
set macro_x 195.36
set lower_y 120.96
set upper_y [expr {$lower_y + $macro_height + $channel}]
place_macro -macro_name [lindex $buffers 0] -location [list $macro_x $lower_y] -orientation MX -exact
place_macro -macro_name [lindex $buffers 1] -location [list $macro_x $upper_y] -orientation R0 -exact

# rows clear of the macros
cut_rows -halo_width_x 5 -halo_width_y 5

# ports
# the link enters from the south with lclk amid its data bits and the chains
# beside it, the ring passes west to east, and every cclk and rclk port faces
# the top's band on the north
set link_data [ports_matching {link_data*}]
set link_pins [concat [ports_matching link_rst_n] [lrange $link_data 0 19] [ports_matching lclk] [lrange $link_data 20 39]]
place_edge_pins $link_pins south 546.96 4.8
place_edge_pins [ports_matching {scan_in* scan_out*}] south 701.96 4.8
set north_pins [ports_matching {cclk rclk core_rst_n ring_rst_n analysis_run ring_busy buf_* scan_en test_mode}]
place_edge_pins $north_pins north 546.96 2.4
place_edge_pins [ports_matching {ring_in_*}] west 545.7 2.52
place_edge_pins [ports_matching {ring_out_*}] east 545.7 2.52

report_design_area
write_stage floorplan
