set level sdi_link
set clock_tree_built 1
source flow/common/setup.tcl
open_stage grt

# detailed route
file mkdir $build/reports/route
set route_args [list -output_drc $build/reports/route/drc.rpt -verbose 1]
detailed_route {*}$route_args

# antennas left by the router
# each round of diodes needs the router once more
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route {*}$route_args
    incr rounds
}

# transitions on the routes
# a routed net can come out slower than the estimate that the global-route
# repair read, and a layout of commit 1a1679b left four pins of one
# sg13g2_xnor2_1 net at 1.016 ns at sign-off (limit 1.0 ns). The drivers of
# pins within 5% of the limit on the extracted routes, at the slow corner with
# sign-off's 12% more capacitance, are strengthened and their nets routed
# again in this session.
source flow/common/corner_parasitics.tcl
source flow/common/strengthen.tcl
estimate_parasitics -placement
read_corner_parasitics route_slew
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set strengthened [strengthen_slew route_slew 0.05]
puts "route: $strengthened drivers strengthened for their transitions"
if {$strengthened > 0} {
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
    set nets {}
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
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
} else {
    global_route -end_incremental
}

check_antennas -report_file $build/reports/route/antennas.rpt
global_connect

write_stage route
