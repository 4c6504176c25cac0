set level badajoz
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/clocks.tcl
open_stage cts

# antenna diodes at the partitions
# the partition's abstract carries no antenna figures, so check_antennas
# cannot see the gates behind its pins or the wire behind its outputs. Each
# partition input that the top drives gets a diode beside its pin, and each
# top gate that a partition output drives gets one beside it. Nets from the
# block's own ports are left out, as they run 10 um at most.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdi_link"} {
        continue
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set targets {}
        if {[$iterm isInputSignal]} {
            set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
            lappend targets [list [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}] [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend targets [[$load getInst] getLocation]
                }
            }
        }
        # a row crossing's net stays closed to repair, and opens for its diode
        set closed [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach target $targets {
            set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
            [$diode findITerm A] connect $net
            $diode setLocation {*}$target
            $diode setPlacementStatus PLACED
            incr diodes
        }
        $net setDoNotTouch $closed
    }
}
puts "partition antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# routing layers
# as in placement, Metal2 and Metal3 are given less to the global router
# because the cells' pins crowd them. Metal4 and above keep only 0.05: with
# the clock on those layers, three tiles on Metal5 and TopMetal1 still
# overflowed by one track after 50 extra iterations at 0.1, in the gaps
# between the upper line-buffer macros and west of the north band, while
# the layers were 26% and 11% used.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.05
# the top's TopMetal1 tracks stand 3.28 um apart (floorplan), the layer's
# width plus spacing, so every track can be used and the layer gets no
# adjustment: a tile of 7.2 um holds two. On the kit's 2.28 um tracks only
# every other one could be used, and the layer's 0.5 then left one track a
# tile, which was not enough for the nets that cross the upper row near the
# raster pins. With every other 2.28 um track removed instead (a 4.56 um
# pitch), most tiles had held no TopMetal1 track beside the supply straps and
# the clock's long branches had gone to Metal3 to Metal5.
set_global_routing_layer_adjustment TopMetal1 0.0

# global route
# without -allow_congestion the stage stops on overflow, so detailed routing
# only starts from a clean global route
file mkdir $build/reports/grt
global_route -congestion_report_file $build/reports/grt/congestion.rpt -congestion_iterations 100 -verbose

# row crossings open to repair
# the place stage closed every buffered row crossing to repair, so that the
# placed layout keeps one buffer stage on each side of a row. On global routes
# about forty of them broke the 1.0 ns transition limit, the nets along the
# bands that run 1 to 4 mm from a partition output or a band register to its
# loads, and only repeaters mend those. From here on the nets are open to
# repair and to the antenna diodes, which OpenROAD refuses to connect to a
# closed net (ODB-0373).
set opened 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr opened
    }
}
puts "row crossings opened to repair: $opened"
source flow/common/antennas.tcl

# cclk skew on the routes
# the delay cells of each pass are placed and routed before the next pass
# reads the arrivals
proc route_update {} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
estimate_parasitics -global_routing
report_block_clock cclk
global_route -start_incremental
balance_clock cclk 3 route_update
report_block_clock cclk
global_route -end_incremental
write_stage grt_clock
global_route -start_incremental

# repair on global-route parasitics
# after the antenna repair, so that the diodes' load is seen. The slew margin
# is wider than in placement, because a long net can still lose a fifth of
# its slew headroom between global and detailed routing.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.05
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
