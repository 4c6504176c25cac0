set level badajoz
source flow/common/setup.tcl
source flow/common/pins.tcl

read_verilog $build/synth.v
link_design badajoz
read_constraints

# outline
initialize_floorplan -die_area {0 0 4492.32 2246.16} -core_area {1.92 3.78 4489.92 2241.54} -site CoreSite
# TopMetal1 tracks at 3.28 um, the layer's width plus spacing (1.64 + 1.64), so
# that every track can be used: at the kit's 2.28 um only every other one can,
# and the global router then had one track a tile over the upper row, where
# TopMetal1 is the only upright layer across the macros
make_layer_tracks 3.28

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
# abreast along the south edge at a pitch of 1123.2 um (2,340 tracks), so
# that every copy's pins and supply straps land on the top's grids
set links [instances_of sdi_link]
if {[llength $links] != 4} {
    error "expected four link partitions, found [llength $links]"
}
foreach link $links index {0 1 2 3} {
    place_macro -macro_name $link -location [list [expr {14.88 + 1123.2 * $index}] 10.08] -orientation R0 -exact
}

# line buffer and error map
# the lower row faces its pins up and the upper row down, both into the
# central channel between y = 1175.39 and 1750.14, where the writer, the read
# capture and the compare logic sit. The release band below the lower row
# holds the release loop beside the partitions' pins, and the north band above
# the upper row the raster port registers beside theirs.
# The upper row stands 30.24 um (eight rows) lower than the first release 1.2
# floorplan, so that the north band has 101 um of rows instead of 71: in a
# trial global route its horizontal tracks overflowed under the raster pins,
# where every net that crosses the row turns along the band. For the same
# reason the upper row's gaps under the raster pins are 66.67 um wide instead
# of 44.1 um, the gaps at its west and east ends 20 um, and LB9 ends 8 um from
# the core's edge: the gaps carry the crossing nets on Metal2 and Metal4, and
# over a macro only TopMetal1 runs upright. The lower row keeps its places
# over the partitions.
set line_buffers [instances_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
set error_maps [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
if {[llength $line_buffers] != 10 || [llength $error_maps] != 2} {
    error "expected ten line buffer and two error map macros"
}
set channel_bottom 1175.39
set channel_top 1750.14
foreach index {0 1 2 3 4} upper_x {834.24 1586.40 2338.56 3090.72 3796.32} {
    set x [expr {858.24 + 729.6 * $index}]
    place_macro -macro_name [lindex $line_buffers $index] -location [list $x [expr {$channel_bottom - 385.37}]] -orientation MX -exact
    place_macro -macro_name [lindex $line_buffers [expr {$index + 5}]] -location [list $upper_x $channel_top] -orientation R0 -exact
}
place_macro -macro_name [lindex $error_maps 0] -location [list 29.76 [expr {$channel_bottom - 336.46}]] -orientation MX -exact
place_macro -macro_name [lindex $error_maps 1] -location [list 29.76 $channel_top] -orientation R0 -exact

# rows clear of the macros
cut_rows -halo_width_x 5 -halo_width_y 5

# narrow row pieces
# pieces narrower than 80 um, in the gaps between macros and at the die edges,
# are removed. The TopMetal1 straps of one net are 74.88 um apart, so such a
# piece may have no strap of one net for its rails, and pdngen cannot repair
# that once the grid has Metal5 straps (PDN-0179).
set block [ord::get_db_block]
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < [ord::microns_to_dbu 80]} {
        odb::dbRow_destroy $row
    }
}

# partition row kept free of top cells
# the channels between partitions stay plain, and the top's logic starts in
# the band 10.08 um above them
set die [$block getDieArea]
set row_top [expr {[[[$block findInst [lindex $links 0]] getBBox] yMax] + [ord::microns_to_dbu 10.08]}]
set partition_row [odb::dbBlockage_create $block 0 0 [$die xMax] $row_top]

# pockets beside the error maps
# the error map macros are 48.91 um shorter than the line buffers, so rows
# remain below EM0 and above EM1 within the height of the macro rows. They are
# kept free, so that every top cell lies in a band or in the channel and no net
# reaches into a row from the side.
set halo [ord::microns_to_dbu 5]
foreach error_map $error_maps row_buffer [list [lindex $line_buffers 0] [lindex $line_buffers 5]] {
    set box [[$block findInst $error_map] getBBox]
    set row [[$block findInst $row_buffer] getBBox]
    if {[$box yMax] == [$row yMax]} {
        set pocket [list [$row yMin] [$box yMin]]
    } else {
        set pocket [list [$box yMax] [$row yMax]]
    }
    odb::dbBlockage_create $block 0 [expr {[lindex $pocket 0] - $halo}] [expr {[$row xMin] - $halo}] [expr {[lindex $pocket 1] + $halo}]
}

# ports
# each link and its chains sit right under the partition pins they feed, the
# raster leaves north with raster_ready in the middle, and the clocks, ring and
# test ports enter from the west within the central channel. Chip integration
# has routed to these places, so they stay as released.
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
place_edge_pins $raster_pins north [expr {[ord::dbu_to_microns [$die xMax]] / 2}] 7.2
set west_pins [concat [ports_matching {scan_en test_mode}] [lrange [ports_matching {scan_in*}] 16 19] \
    [lrange [ports_matching {scan_out*}] 16 19] [ports_matching {core_rst_n cclk rclk ring_rst_n}] \
    [ports_matching {ring_in_valid ring_in_data*}] [ports_matching {ring_out_valid ring_out_data*}]]
# the west pins keep their release 1.1 places, centred on y = 1336.23
place_edge_pins $west_pins west 1336.23 5.04

report_design_area
write_stage floorplan
