# diodes on the gate's own wire piece
# A diode helps a gate only where it joins the same piece of metal below the
# layer that breaks the ratio. The diodes of the route and eco stages are
# placed at the cell and legalized, which in the top's dense rows moved them
# 10 to 30 um off; the router then joined them to the net on Metal4, and the
# gate kept its 684 um of Metal2 (run J: raster_data[88] into
# u_compare.actual[88], six diodes on the net, ratio 619 after each round).
# Here each diode goes on the free sites nearest to the violating pin, found
# in the rows as they stand, and is fixed there, so that the router's
# cheapest join to it is the pin's own short wire.

# the rows by height, as {y {segment ...}} with each segment
# {x0 x1 orient site_width site_height}, and the spans taken on each row
# height, as {y {{x0 x1} ...}}. Rows that macros cut share a height. A span is
# taken by a placed cell or by a hard placement blockage: the legalizer's
# grid holds no site on a row that such a blockage covers even in part, so a
# cell there is off the rows for check_placement (DPL-0033). The top's
# partition row and the pockets beside its error maps are such blockages,
# over rows that stay in place.
proc diode_row_spans {block} {
    set rows [dict create]
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        set height [$site getHeight]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] $height]
    }
    set ys [lsort -integer [dict keys $rows]]
    set first [lindex $ys 0]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    set taken [dict create]
    foreach box $boxes {
        set y0 [$box yMin]
        set y1 [$box yMax]
        # every row height that the box overlaps
        set y [expr {$first + max(0, ($y0 - $first) / $height) * $height}]
        for {} {$y < $y1} {incr y $height} {
            if {$y + $height > $y0 && [dict exists $rows $y]} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    return [list $rows $taken $height]
}

# the lower-left corner of the free span of $width nearest to (x, y), within
# $reach row heights above and below, as {x y orient}, or {} if none
proc diode_spot {rows taken height x y width reach} {
    set best {}
    set best_cost {}
    dict for {ry segments} $rows {
        if {abs($ry + $height / 2 - $y) > ($reach + 0.5) * $height} {
            continue
        }
        set spans [lsort -integer -index 0 [expr {[dict exists $taken $ry] ? [dict get $taken $ry] : {}}]]
        foreach segment $segments {
            lassign $segment rx0 rx1 orient site_width
            set start $rx0
            foreach span [concat $spans [list [list $rx1 $rx1]]] {
                lassign $span s0 s1
                if {$s1 <= $start} {
                    continue
                }
                set gap_start [expr {$rx0 + (($start - $rx0 + $site_width - 1) / $site_width) * $site_width}]
                set gap_end [expr {min($s0, $rx1)}]
                if {$gap_end - $gap_start >= $width} {
                    # the site in the gap nearest to x
                    set hi [expr {$rx0 + (($gap_end - $width - $rx0) / $site_width) * $site_width}]
                    set at [expr {$rx0 + (($x - $width / 2 - $rx0) / $site_width) * $site_width}]
                    set at [expr {min(max($at, $gap_start), $hi)}]
                    set cost [expr {abs($at + $width / 2 - $x) + abs($ry + $height / 2 - $y)}]
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best [list $at $ry $orient]
                        set best_cost $cost
                    }
                }
                set start [expr {max($start, $s1)}]
                if {$start >= $rx1} {
                    break
                }
            }
        }
    }
    return $best
}

# gate pins over a layer's limit less a margin, as {pin {net ratio layer car
# limit}}, from the cumulative ratios that check_antennas -verbose gives. A
# macro's own ratio behind the pin (ANTENNAMAXAREACAR in its LEF, held in
# $pin_car by master and pin) is added, since the check counts no metal
# inside a macro. The margin covers the difference between the router's
# wire model and the kit's deck on the drawn shapes. A gate that shares its
# net with a macro input is counted $shared_factor times, because the deck
# gives it the macro's own metal behind the pin as well, while the router
# shares the net's metal with the macro's gate. Every pin within twice the
# margin of its limit goes to $report.
proc pins_over {pin_car margin report {shared_nets {}} {shared_factor 1.0}} {
    set tech [[ord::get_db] getTech]
    # the verbose report of the whole block runs to about 130 MB, so only
    # the figures are kept
    set full $report.full
    check_antennas -verbose -report_file $full

    set worst [dict create]
    set routing [dict create]
    set net ""
    set pin ""
    set car 0.0
    set source [open $full]
    while {[gets $source line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
            set shared [dict exists $shared_nets [string map {\\ {}} $net]]
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)} $line -> pin master]} {
            set name [string map {\\ {}} [lindex [split $pin /] end]]
            set car [expr {[dict exists $pin_car $master $name] ? [dict get $pin_car $master $name] : 0.0}]
            set scale [expr {$shared && ![dict exists $pin_car $master] ? $shared_factor : 1.0}]
            continue
        }
        if {$pin eq ""} {
            continue
        }
        if {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
            set ratio ""
            if {![dict exists $routing $layer]} {
                dict set routing $layer [expr {[[$tech findLayer $layer] getType] eq "ROUTING"}]
            }
        } elseif {[regexp {^\s+Cumulative area ratio:\s+(\S+)} $line -> value]} {
            # the gate area's ratio comes first, the side area's second
            if {$ratio eq ""} {
                set ratio $value
            }
        } elseif {[regexp {^\s+Required ratio:\s+(\S+) \(Cumulative area\)} $line -> limit]} {
            # a layer joined to a driver's or a diode's diffusion has a limit
            # far above 200, so only the unprotected layers can be over
            if {![dict get $routing $layer] || $limit <= 0} {
                continue
            }
            set excess [expr {($ratio * $scale + $car) / $limit}]
            if {$excess > 1.0 - 2 * $margin && (![dict exists $worst $pin] || $excess > [lindex [dict get $worst $pin] 0])} {
                dict set worst $pin [list $excess $net [expr {$ratio * $scale}] $layer $car $limit]
            }
        }
    }
    close $source
    file delete $full

    set over [dict create]
    set table [open $report w]
    puts $table [format "%-48s %-24s %-9s %8s %7s %9s" pin net layer ratio macro limit]
    dict for {pin entry} $worst {
        lassign $entry excess net ratio layer car limit
        puts $table [format "%-48s %-24s %-9s %8.2f %7.2f %9.2f" $pin $net $layer $ratio $car $limit]
        if {$excess > 1.0 - $margin} {
            dict set over $pin [list $net $ratio $layer $car $limit]
        }
    }
    close $table
    return $over
}

# the database's pin and net named in check_antennas' report
proc antenna_report_objects {pin net_name} {
    set block [ord::get_db_block]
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
    return [list $iterm $net]
}

# a fix beside each pin of $pins (from pins_over) on the free sites nearest
# to it: a diode, or for a pin in $buffered a buffer that takes the pin off
# the long net. Returns {nets diodes}: the nets that changed and the
# diodes placed, by pin.
proc place_pin_fixes {pins prefix {buffered {}}} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    lassign [diode_row_spans $block] rows taken height
    set nets {}
    set diodes {}
    set count 0
    set buffers 0
    dict for {pin entry} $pins {
        lassign $entry net_name ratio layer car limit
        lassign [antenna_report_objects $pin $net_name] iterm net
        set master [expr {$pin in $buffered ? $buffer_master : $diode_master}]
        set width [$master getWidth]

        # the pin's centre
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set spot [diode_spot $rows $taken $height $x $y $width 3]
        if {$spot eq ""} {
            error "no free site for [$master getName] within three rows of $pin"
        }
        lassign $spot at ry orient
        set name ${prefix}_$count
        set cell [odb::dbInst_create $block $master $name]
        $cell setOrient $orient
        $cell setLocation $at $ry
        $cell setPlacementStatus FIRM
        dict lappend taken $ry [list $at [expr {$at + $width}]]
        set distance [expr {(abs($at + $width / 2 - $x) + abs($ry - $y)) / 1000.0}]
        dict set nets [$net getName] $net

        if {$pin ni $buffered} {
            [$cell findITerm A] connect $net
            dict lappend diodes $pin $cell
            puts [format "diode %s for %s on %s, ratio %.2f on %s with %.2f in the macro, limit %.0f, %.2f um from the pin" \
                $name $pin $net_name $ratio $layer $car $limit $distance]
        } else {
            # the buffer drives the pin alone, and its own input, with a
            # gate half again as large, takes the long net
            set load [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $load
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $load
            dict set nets [$load getName] $load
            incr buffers
            puts [format "buffer %s for %s on %s, ratio %.2f on %s with %.2f in the macro, limit %.0f, %.2f um from the pin" \
                $name $pin $net_name $ratio $layer $car $limit $distance]
        }
        incr count
    }
    puts "antenna fixes placed beside their pins: $count on [dict size $nets] nets, $buffers of them buffers"
    return [list $nets $diodes]
}

# a diode on the free sites nearest to each of $ports, joined to the port's
# net and fixed there, named ${prefix}_N
proc place_port_diodes {ports prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    lassign [diode_row_spans $block] rows taken height
    set count 0
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no port $port with a net for its diode"
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set spot [diode_spot $rows $taken $height $x $y $width 3]
        if {$spot eq ""} {
            error "no free site for a diode within three rows of port $port"
        }
        lassign $spot at ry orient
        set cell [odb::dbInst_create $block $master ${prefix}_$count]
        $cell setOrient $orient
        $cell setLocation $at $ry
        $cell setPlacementStatus FIRM
        [$cell findITerm A] connect [$bterm getNet]
        dict lappend taken $ry [list $at [expr {$at + $width}]]
        puts [format "diode %s for port %s, %.2f um from the pin" [$cell getName] $port \
            [expr {(abs($at + $width / 2 - $x) + abs($ry - $y)) / 1000.0}]]
        incr count
    }
    return $count
}
