# a diode beside every gate pin that check_antennas finds over its ratio,
# placed where the pin is and legalized, with the nets' wires taken off so
# that the router connects the diodes. repair_antennas does the same, but
# on detailed routes it stopped with a segmentation fault in setDiodeLoc
# on pins of the line-buffer macros.
proc place_violation_diodes {report prefix} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    check_antennas -report_file $report

    # violating pins, from the report
    set net ""
    set pin ""
    set pins {}
    set source [open $report]
    while {[gets $source line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+) \(} $line -> pin]} {
            continue
        }
        if {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
            dict set pins $pin $net
        }
    }
    close $source

    set nets {}
    set count 0
    dict for {pin net_name} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $net_name]]
        }
        if {$iterm eq "NULL" || $net eq "NULL"} {
            error "antenna report names $pin on $net_name, which the database does not hold"
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] origin_x origin_y
            set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
            set target [list [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}] [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]
        } else {
            set target [$inst getLocation]
        }
        set diode [odb::dbInst_create $block $diode_master "${prefix}_$count"]
        [$diode findITerm A] connect $net
        $diode setLocation {*}$target
        $diode setPlacementStatus PLACED
        dict set nets [$net getName] $net
        incr count
    }
    puts "antenna diodes placed at violations: $count on [dict size $nets] nets"
    if {$count == 0} {
        return 0
    }
    global_connect

    # only the diodes move, so the routed cells keep their wires
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # the diodes' nets are routed again
    global_route -start_incremental
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    return $count
}
