set level sdi_link
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/clocks.tcl
open_stage cts

# routing layers
# as in placement, Metal2 and Metal3 are given less to the global router
# because the cells' pins crowd them
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route
# without -allow_congestion the stage stops on overflow, so detailed routing
# only starts from a clean global route
file mkdir $build/reports/grt
global_route -congestion_report_file $build/reports/grt/congestion.rpt -verbose

source flow/common/antennas.tcl

# repair on global-route parasitics
# after the antenna repair, so that the diodes' load is seen. The slew margin
# is wider than in placement, because a long net can still lose a fifth of
# its slew headroom between global and detailed routing. Nets longer than
# 300 um are buffered as well, because the extracted slew of a 400 um net from
# a size-1 flop came out 50% above its estimate and over the 1.0 ns limit.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 300
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1

# elastic buffer read data
# a macro data output may drive 64 fF. Repair left the first buffer of
# some of these nets up to 280 um from the pin, and sign-off extracted
# 75 fF on them, so every macro output whose loads lie farther than 100 um
# gets a buffer just outside the macro's halo.
set block [ord::get_db_block]
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set reach 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lassign [$load getAvgXY] found load_x load_y
                set reach [expr {max($reach, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
            }
        }
        if {[ord::dbu_to_microns $reach] <= 100} {
            continue
        }
        set offset [expr {$pin_y < $macro_middle ? -8.0 : 8.0}]
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name macro_out \
            -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + $offset}]]
        incr macro_buffers
    }
}
puts "macro output buffers: $macro_buffers"
estimate_parasitics -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt/congestion_repair.rpt
check_antennas

# supplies of the cells added by repair
global_connect

write_stage grt

# reports
estimate_parasitics -global_routing
set stage grt
source flow/common/report.tcl
