# transition and antenna repair on the routes of the top's clock ECO
# The clock ECO routes the nets that it changes after a repair that reads
# placement estimates. On run Y that left two pins at 1.036 ns against the
# 1.0 ns transition limit (a hold buffer of its hold repair on a long net)
# and a delay cell on the cclk root net at an antenna ratio of 211.8 on
# Metal5. This stage reads the routes as extracted in a session of their own
# (flow/common/extract.tcl: detailed_route refuses wires that were extracted
# in its own session), strengthens the drivers of pins near the transition
# limit as the antenna stage does, buffers input ports whose nets are near
# it, puts a diode or a buffer beside each pin near its antenna ratio, and
# routes only the nets that change.
set level badajoz
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/pin_diodes.tcl
source flow/common/strengthen.tcl
file mkdir $build/reports/route_fix

set from $::env(ROUTE_FIX_FROM)
set to $::env(ROUTE_FIX_TO)

proc extract_stage {stage name} {
    global build level
    exec env LEVEL=$level STAGE=$stage NAME=$name openroad -no_init -no_splash -threads 8 -exit flow/common/extract.tcl \
        > $build/reports/route_fix/$name.log 2>@1
}

extract_stage $from ${to}_routes
open_stage $from
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build/${to}_routes_$corner.spef
}
set block [ord::get_db_block]
source flow/badajoz/antenna_setup.tcl

proc snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

# legalizes new and resized cells only, and returns the signal and clock
# nets of every cell that is new, resized or moved
proc changed_nets {before} {
    set block [ord::get_db_block]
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
    return $nets
}

# routes the nets after global_route -start_incremental and the edits
proc route_nets {nets report} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 20
    dict for {name net} $nets {
        if {[$net getWire] eq "NULL"} {
            error "route fix: net $name has no wire"
        }
    }
    return [dict size $nets]
}

# input ports whose nets are near the transition limit
# strengthen_slew leaves a net that a port drives. On run Y two scan inputs
# under a partition drove 2.0 mm of wire round it to their hold buffers
# above it, at 1.036 ns. Each such net gets a sg13g2_buf_8 on the legal
# sites nearest to its port, and its loads go to the buffer. Where the port
# lies under a partition, those sites are beside or above the partition, so
# the gain there is only that of the net's new route (on run Y's layout the
# new routes took the near side, 1.48 mm, and met the limit); the repair
# stage therefore puts the scan delay cells at the partition's corner nearer
# to the pin. The pins are read at the slow corner with the margin that
# strengthen_slew has just read them at.
proc buffer_port_nets {routes} {
    global build
    # a swap by strengthen_slew leaves its nets marked for new parasitics,
    # which insert_buffer refuses (EST-0104): estimate them again, and read
    # the routes back at both corners
    estimate_parasitics -placement
    read_spef -corner fast $build/${routes}_fast.spef
    read_spef -corner slow $build/${routes}_slew_margin.spef
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    read_spef -corner slow $build/${routes}_slow.spef
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inset 5000
    set ports [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
            if {[string match *VIOLATED* $line]} {
                error "route fix: unparsed line in the transition report: $line"
            }
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set inputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
        if {[llength $drivers] == 0 && [llength $inputs] == 1} {
            dict set ports [[lindex $inputs 0] getName] [list [lindex $inputs 0] $name $slew]
        }
    }
    set count 0
    dict for {port entry} $ports {
        lassign $entry bterm name slew
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
        set buffer port_slew_buffer_$count
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_8 \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $buffer -net_name ${buffer}_net
        puts "route fix: port $port drives $name at $slew ns, so a sg13g2_buf_8 is put at the port"
        incr count
    }
    return $count
}

# transitions, at the slow corner with sign-off's 12% more capacitance and a
# 5% margin
set before [snapshot]
global_route -start_incremental
set strengthened [strengthen_slew ${to}_routes 0.05]
incr strengthened [buffer_port_nets ${to}_routes]
puts "route fix: $strengthened drivers strengthened"
if {$strengthened > 0} {
    set nets [changed_nets $before]
    puts "route fix: [route_nets $nets $build/reports/route_fix/${to}_slew_drc.rpt] nets routed again for transitions"
} else {
    global_route -end_incremental
}

# antennas, with the antenna stage's margin: a pin within 10% of its limit
# gets a diode beside it, and a pin still near it after its diode a buffer
# (a clock net keeps its diode and is listed)
set margin 0.1
set round 0
set diodes [dict create]
while {$round < 3} {
    set over [pins_over $pin_car $margin $build/reports/route_fix/pins_$round.rpt $shared_nets $shared_factor]
    puts "route fix: antenna round $round, [dict size $over] pins within [expr {round($margin * 100)}]% of their limit or over it"
    if {[dict size $over] == 0} {
        break
    }
    set before [snapshot]
    global_route -start_incremental
    set buffered {}
    dict for {pin entry} $over {
        set net [lindex [antenna_report_objects $pin [lindex $entry 0]] 1]
        if {[dict exists $diodes $pin] && [$net getSigType] eq "CLOCK"} {
            puts "route fix: $pin on clock net [$net getName] stays at [lindex $entry 1] on [lindex $entry 2] after its diode"
            dict unset over $pin
            continue
        }
        if {[dict exists $diodes $pin]} {
            lappend buffered $pin
            foreach diode [dict get $diodes $pin] {
                puts "route fix: [$diode getName] left $pin at [lindex $entry 1] on [lindex $entry 2], so it is taken off"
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
    lassign [place_pin_fixes $over route_fix_$round $buffered] fixed_nets placed
    dict for {pin cells} $placed {
        dict lappend diodes $pin {*}$cells
    }
    set nets [changed_nets $before]
    dict for {name net} $fixed_nets {
        dict set nets $name $net
    }
    puts "route fix: antenna round $round, [route_nets $nets $build/reports/route_fix/${to}_antenna_drc_$round.rpt] nets routed again"
    incr round
}

check_antennas -report_file $build/reports/route_fix/${to}_antennas.rpt
set over [pins_over $pin_car 0.0 $build/reports/route_fix/pins.rpt $shared_nets $shared_factor]
puts "route fix: [dict size $over] pins over their antenna limit"
dict for {pin entry} $over {
    puts "route fix: left $pin on [lindex $entry 0], ratio [lindex $entry 1] on [lindex $entry 2]"
}
global_connect
write_stage $to

# the transitions that are left, on the new routes extracted apart
extract_stage $to ${to}_final_routes
read_spef -corner slow $build/${to}_final_routes_slow.spef
read_spef -corner fast $build/${to}_final_routes_fast.spef
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set left 0
foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} {
        puts "route fix: transition left: [string trim $line]"
        incr left
    }
}
puts "route fix: $left pins over their transition limit on the final routes"

# setup on the final routes
# the clock ECO delays early branches of the gated cclk tree to meet the
# skew target, which takes setup from the paths that those branches launch.
# On run AC one endpoint, u_lb_write.wr_data[191], was left at -0.018 ns at
# the slow corner, on these routes as at sign-off. Gates on each path within
# 0.05 ns of the limit are sized up (repair_timing with sizing alone, no new
# buffers), and their nets routed again; the block is then written, extracted
# and read again as above.
estimate_parasitics -placement
read_spef -corner slow $build/${to}_final_routes_slow.spef
read_spef -corner fast $build/${to}_final_routes_fast.spef
set before [snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        puts "route fix: setup, $name [lindex [dict get $before $name] 0] -> [[$inst getMaster] getName]"
        incr resized
    }
}
puts "route fix: setup, $resized cells sized up"
if {$resized > 0} {
    set nets [changed_nets $before]
    puts "route fix: setup, [route_nets $nets $build/reports/route_fix/${to}_setup_drc.rpt] nets routed again"
    set over [pins_over $pin_car 0.0 $build/reports/route_fix/pins_setup.rpt $shared_nets $shared_factor]
    dict for {pin entry} $over {
        puts "route fix: left $pin on [lindex $entry 0], ratio [lindex $entry 1] on [lindex $entry 2]"
    }
    puts "route fix: [dict size $over] pins over their antenna limit after the setup repair"
    global_connect
    write_stage $to
    extract_stage $to ${to}_setup_routes
    read_spef -corner slow $build/${to}_setup_routes_slow.spef
    read_spef -corner fast $build/${to}_setup_routes_fast.spef
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set left 0
    foreach line [split $report \n] {
        if {[string match *VIOLATED* $line]} {
            puts "route fix: transition left: [string trim $line]"
            incr left
        }
    }
    puts "route fix: $left pins over their transition limit after the setup repair"
} else {
    global_route -end_incremental
}
report_worst_slack -max
report_worst_slack -min
