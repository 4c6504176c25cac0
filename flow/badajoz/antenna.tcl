# antenna and transition ECO on the routed top
# A diode that the legalizer moves away joins the net above the layer that
# breaks the ratio (run J: raster_data[88] into u_compare.actual[88] on
# Metal2, ratio 619, after the eco stage's diode rounds). This stage puts a
# fix on the free sites next to each pin near or over its ratio
# (flow/common/pin_diodes.tcl) and routes only the nets that change.
set level badajoz
set clock_tree_built 1
source flow/common/setup.tcl
open_stage eco
source flow/common/pin_diodes.tcl
file mkdir $build/reports/antenna

set block [ord::get_db_block]
# routes of the changed nets
# The first route of the session takes every signal wire off and routes the
# block again from a full global route with the global-route stage's
# settings, as the eco stage does. A router started on a database read back
# from disk stops with DRT-1010 on the wires of nets on block and port pins
# (a path that starts with a zero extension is read as a diagonal segment),
# and on the release 1.2 floorplan, with those nets routed again alone, it
# left 606,224 violations (shorts and minimum areas against the wires that
# it had read back) after three passes. Later rounds route only their nets.
set first_route 1
proc route_changes {nets report} {
    global first_route
    set block [ord::get_db_block]
    if {$first_route} {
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
        set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
        set_global_routing_layer_adjustment Metal2 0.65
        set_global_routing_layer_adjustment Metal3 0.5
        set_global_routing_layer_adjustment Metal4-Metal5 0.05
        set_global_routing_layer_adjustment TopMetal1 0.0
        global_route -congestion_iterations 100
        set first_route 0
    } else {
        set rewired 0
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr rewired
            }
        }
        global_route -end_incremental
    }
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 40
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            error "[file tail $report]: net [$net getName] has no wire"
        }
    }
    return $rewired
}

source flow/badajoz/antenna_setup.tcl

# transitions on the routes
# the eco stage's last repair reads estimates for the nets it changes, and on
# the working build of run record r34 its routes left seven pins on three
# nets over the 1.0 ns limit (up to 1.17 ns). Their drivers are strengthened
# here on the extracted routes, at the slow corner with sign-off's 12% more
# capacitance and a 5% margin, and their nets routed again. One round only:
# on run Z a second round's resize (after the first round's full route and
# in-session extraction) stopped the stage with EST-0104, inconsistent
# parasitics state. What is left is repaired by the route_fix stage, which
# reads the routes in a session of its own after the clock ECO.
source flow/common/corner_parasitics.tcl
source flow/common/strengthen.tcl
set slew_round 0
while {$slew_round < 1} {
    # after a round the routes cover every net, and the resized drivers leave
    # the estimates in a state that estimate_parasitics refuses (EST-0104)
    if {$slew_round == 0} {
        estimate_parasitics -placement
    }
    read_corner_parasitics antenna_slew_$slew_round
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    set strengthened [strengthen_slew antenna_slew_$slew_round 0.05]
    puts "transition round $slew_round: $strengthened drivers strengthened"
    if {$strengthened == 0} {
        global_route -end_incremental
        break
    }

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
    global_connect

    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    set rewired [route_changes [dict values $nets] $build/reports/antenna/drc_slew_$slew_round.rpt]
    puts "transition round $slew_round: $rewired nets routed again"
    incr slew_round
}

# rounds of fixes
# a pin within 10% of its limit by the router's count gets a fix, because
# the kit's deck reads the drawn shapes up to a few percent higher. A pin
# still over after a diode had one that joins its metal above the layer
# that is over (the sites beside its trunk are taken), so it gets a buffer
# beside it instead and the diode is taken off.
set margin 0.1
set round 0
set diodes [dict create]
while {$round < 5} {
    set over [pins_over $pin_car $margin $build/reports/antenna/pins_$round.rpt $shared_nets $shared_factor]
    puts "antenna round $round: [dict size $over] pins within [expr {round($margin * 100)}]% of their limit or over it"
    if {[dict size $over] == 0} {
        break
    }
    # the incremental router is started ahead of the edits, so that it also
    # routes the buffers' new nets, which have no wire to take off
    global_route -start_incremental
    set buffered {}
    dict for {pin entry} $over {
        # a clock tree net gets no buffer, so its pin keeps its diode and
        # is listed at the end
        set net [lindex [antenna_report_objects $pin [lindex $entry 0]] 1]
        if {[dict exists $diodes $pin] && [$net getSigType] eq "CLOCK"} {
            puts "antenna: $pin on clock net [$net getName] stays at [lindex $entry 1] on [lindex $entry 2] after its diode"
            dict unset over $pin
            continue
        }
        if {[dict exists $diodes $pin]} {
            lappend buffered $pin
            foreach diode [dict get $diodes $pin] {
                puts "antenna: [$diode getName] left $pin at [lindex $entry 1] on [lindex $entry 2], so it is taken off"
                foreach iterm [$diode getITerms] {
                    $iterm disconnect
                }
                odb::dbInst_destroy $diode
            }
            dict unset diodes $pin
        }
    }
    if {[dict size $over] == 0} {
        global_route -end_incremental
        break
    }
    lassign [place_pin_fixes $over antenna_fix_$round $buffered] nets placed
    dict for {pin cells} $placed {
        dict lappend diodes $pin {*}$cells
    }
    global_connect
    check_placement -verbose
    set rewired [route_changes [dict values $nets] $build/reports/antenna/drc_$round.rpt]
    puts "antenna round $round: $rewired nets routed again"
    incr round
}

# what is left
check_antennas -report_file $build/reports/antenna/antennas.rpt
set over [pins_over $pin_car 0.0 $build/reports/antenna/pins.rpt $shared_nets $shared_factor]
set near [pins_over $pin_car $margin $build/reports/antenna/pins_near.rpt $shared_nets $shared_factor]
puts "antenna: [dict size $over] pins over their limit, [dict size $near] within [expr {round($margin * 100)}]% of it or over"
dict for {pin entry} $near {
    puts "antenna: left $pin on [lindex $entry 0], ratio [lindex $entry 1] on [lindex $entry 2] with [lindex $entry 3] in the macro"
}
global_connect

write_stage antenna

# the stage's own figures on its routes
if {$slew_round == 0} {
    estimate_parasitics -placement
}
read_corner_parasitics antenna
set stage antenna
source flow/common/report.tcl
