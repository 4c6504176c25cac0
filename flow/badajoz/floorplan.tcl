set level badajoz
source flow/common/setup.tcl
source flow/common/pins.tcl

read_verilog $build/synth.v
link_design badajoz
read_constraints

# outline
initialize_floorplan -die_area {0 0 4640 2320} -core_area {1.92 3.78 4637.76 2313.36} -site CoreSite
make_layer_tracks

# synthesis buffers, resized and rebuilt in placement
remove_buffers

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# link partitions
# abreast along the south edge at a pitch of 1159.2 um (2,415 tracks), so
# that every copy's pins and supply straps land on the top's grids
set links [instances_of sdi_link]
if {[llength $links] != 4} {
    error "expected four link partitions, found [llength $links]"
}
foreach link $links index {0 1 2 3} {
    place_macro -macro_name $link -location [list [expr {14.88 + 1159.2 * $index}] 10.08] -orientation R0 -exact
}

# line buffer and error map
# the lower row faces its pins up and the upper row down, both into the
# central channel between y = 1356 and 1674, where the writer, the read
# capture and the compare logic sit
set line_buffers [instances_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
set error_maps [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
if {[llength $line_buffers] != 10 || [llength $error_maps] != 2} {
    error "expected ten line buffer and two error map macros"
}
set channel_bottom 1356.0
set channel_top 1674.0
foreach index {0 1 2 3 4} {
    set x [expr {875.0 + 745.5 * $index}]
    place_macro -macro_name [lindex $line_buffers $index] -location [list $x [expr {$channel_bottom - 385.37}]] -orientation MX -exact
    place_macro -macro_name [lindex $line_buffers [expr {$index + 5}]] -location [list $x $channel_top] -orientation R0 -exact
}
place_macro -macro_name [lindex $error_maps 0] -location [list 30.0 [expr {$channel_bottom - 336.46}]] -orientation MX -exact
place_macro -macro_name [lindex $error_maps 1] -location [list 30.0 $channel_top] -orientation R0 -exact

# rows clear of the macros
cut_rows -halo_width_x 5 -halo_width_y 5

# partition row kept free of top cells
# the channels between partitions stay plain, and the top's logic starts in
# the band above them at y = 886
set block [ord::get_db_block]
set partition_row [odb::dbBlockage_create $block 0 0 [ord::microns_to_dbu 4640] [ord::microns_to_dbu 886]]

# ports
# each link and its chains sit right under the partition pins they feed, the
# raster leaves north with raster_ready in the middle, and the clocks, ring and
# test ports enter from the west within the central channel
foreach link $links {
    set inst [$block findInst $link]
    set origin_x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            continue
        }
        set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
        if {[$box yMin] != 0} {
            continue
        }
        set x [expr {$origin_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        foreach bterm [$net getBTerms] {
            place_pin -pin_name [$bterm getName] -layer Metal4 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
        }
    }
}
set raster_data [ports_matching {raster_data*}]
set raster_pins [concat [lrange $raster_data 0 79] [ports_matching {raster_valid raster_line_start raster_frame_start raster_ready}] \
    [lrange $raster_data 80 159]]
place_edge_pins $raster_pins north 2320.0 7.2
set west_pins [concat [ports_matching {scan_en test_mode}] [lrange [ports_matching {scan_in*}] 16 19] \
    [lrange [ports_matching {scan_out*}] 16 19] [ports_matching {core_rst_n cclk rclk ring_rst_n}] \
    [ports_matching {ring_in_valid ring_in_data*}] [ports_matching {ring_out_valid ring_out_data*}]]
place_edge_pins $west_pins west 1515.0 5.04

report_design_area
write_stage floorplan
