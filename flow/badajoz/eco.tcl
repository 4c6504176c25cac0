set level badajoz
set clock_tree_built 1
source flow/common/setup.tcl
open_stage route

# parasitics of the routes
# estimates stay set for the nets that the repair changes, and the routed
# nets take the extracted figures
source flow/common/corner_parasitics.tcl
source flow/common/strengthen.tcl
estimate_parasitics -placement
read_corner_parasitics eco_routes
set stage eco_before
source flow/common/report.tcl

# cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the routes
# after routing, weak drivers on nets that came out longer than estimated
# cost up to 1.3 ns on the line-buffer writer's data selects. Every net is
# routed again below, so a repaired net can come out longer once more: with
# 20% margins and 0.1 ns of setup margin, a buf_1 left on a 0.30 pF net of
# the writer gave 1.41 ns and -0.305 ns on the final layout. The margins
# also cover the 12% more capacitance that sign-off extracts at the slow
# corner.
global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 35
repair_timing -setup -setup_margin 0.5 -skip_last_gasp -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.1 -setup_margin 0.05
detailed_placement
check_placement -verbose

# wires
# every signal wire is routed again on new guides: with only the changed
# nets' wires removed, the router met wires of the SRAM pins' nets that it
# cannot read back (DRT-1010, a non-orthogonal segment on Metal2). The guides
# come from a full global route with the global-route stage's settings. The
# incremental router, given every net, was still in its single-threaded maze
# routing after more than an hour on the release 1.2 floorplan, where a full
# route took under three minutes with no overflow.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
global_route -end_incremental
set rewired 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: $changed cells new, resized or moved, $rewired nets routed again"
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.0
global_route -congestion_iterations 100

# detailed route
file mkdir $build/reports/eco
detailed_route -output_drc $build/reports/eco/drc.rpt -verbose 1 -droute_end_iter 40
# antennas
# one round of diodes left a net over the ratio on the final layout, so the
# repair is tried again while any remains
source flow/common/diodes.tcl
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
    place_violation_diodes $build/reports/eco/antennas_$antenna_round.rpt eco_diode_$antenna_round
    detailed_route -output_drc $build/reports/eco/drc_antennas.rpt -verbose 1 -droute_end_iter 20
    incr antenna_round
}
global_connect

# last repair on the new routes
# routing every net again leaves a few nets much longer than the routes
# that the repair above read: on run D of run record r18 a scan delay cell's
# net went from 0.217 to 0.304 pF and a placement buffer's from 0.163 to
# 0.285 pF, over the cells' 0.3 pF limit with sign-off's 12% at the slow
# corner. The new routes are read at each corner, what is left is repaired
# with small margins, and only the nets whose pins changed or moved are
# routed again. This stays in the session of the first route: a router
# started on a database read back from disk stops with DRT-1010 on the
# SRAM pins' wires (a path that starts with a zero extension is read as a
# diagonal segment), so the repair cannot be a stage of its own.
estimate_parasitics -placement
read_corner_parasitics eco_final_routes
set stage eco_routed
source flow/common/report.tcl

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
# drivers near their capacitance limit on the routes, strengthened while
# every net still carries its extracted route: after the repairs below, the
# nets that they split or buffered would be read with their old routes
# (warnings STA-1651 on run G of run record r19)
set strengthened [strengthen_drivers eco_final_routes 0.1]
puts "eco, last repair: $strengthened drivers strengthened"
# a driver changed outside the resizer leaves its net's parasitics marked
# stale, and repair_design then stops (EST-0104). The nets are estimated
# again and the routes' extraction read back over them.
if {$strengthened > 0} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $build/eco_final_routes_$corner.spef
    }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
# rclk inputs
# the flat view of the block (make flat-timing) takes the budget of the
# inputs on rclk from the mean rclk arrival at all its registers, the
# partitions' included, which are clocked earlier than the top's own: on the
# layout of commit 8e66b43 the flat view found the ring inputs 0.039 ns
# short of hold at the fast corner, where the top's view, and sign-off, read
# +0.112 ns, and on run G of run record r19 it read scan_in[19], the top's
# rclk chain, at +0.002 ns where sign-off read +0.114 ns. For this repair
# these inputs may change 0.2 ns before the top's mean arrival, and their
# budget is set back after it.
set rclk_inputs [get_ports {ring_in_data[*] ring_in_valid scan_in[19]}]
set ring_arrival [at_mean_arrival rclk]
set_input_delay {*}$ring_arrival -min -0.2 $rclk_inputs
repair_timing -hold -hold_margin 0.01 -setup_margin 0.05
set_input_delay {*}$ring_arrival -min 0.0 $rclk_inputs

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net with a new, resized or moved cell
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
set rewired 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco, last repair: [llength $changed] cells new, resized or moved, $rewired nets routed again"
global_route -end_incremental

detailed_route -output_drc $build/reports/eco/drc_last.rpt -verbose 1 -droute_end_iter 40
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
    place_violation_diodes $build/reports/eco/antennas_last_$antenna_round.rpt eco_last_diode_$antenna_round
    detailed_route -output_drc $build/reports/eco/drc_last_antennas.rpt -verbose 1 -droute_end_iter 20
    incr antenna_round
}
check_antennas -report_file $build/reports/eco/antennas.rpt
global_connect

write_stage eco

# the stage's own figures on its final routes
estimate_parasitics -placement
read_corner_parasitics eco_final
set stage eco
source flow/common/report.tcl
