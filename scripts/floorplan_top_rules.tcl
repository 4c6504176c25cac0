proc box_um {box} {
    global dbu_per_micron
    if {![info exists dbu_per_micron]} {
        set dbu_per_micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    set scale $dbu_per_micron
    return [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

proc box_centre {box} {
    lassign [box_um $box] x_min y_min x_max y_max
    return [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
}

proc inst_centre {inst} {
    global inst_centres
    if {![info exists inst_centres($inst)]} {
        set inst_centres($inst) [box_centre [$inst getBBox]]
    }
    return $inst_centres($inst)
}

# a cell's pins stand at its centre, a macro's and a partition's at the pin
proc iterm_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return [box_centre [$iterm getBBox]]
    }
    return [inst_centre $inst]
}

proc bterm_point {bterm} {
    return [box_centre [$bterm getBBox]]
}

proc format_um {value} {
    return [format %.2f $value]
}

proc format_point {point} {
    return "([format_um [lindex $point 0]], [format_um [lindex $point 1]])"
}

proc is_partition {inst} {
    return [expr {[[$inst getMaster] getName] eq "sdi_link"}]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock]}]
}

# an inverter is logic: synthesis uses it for the design's own inversions,
# and repair buffers with non-inverting cells
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

proc driver_name {driver} {
    lassign $driver kind object
    if {$kind eq "bterm"} {
        return "port [$object getName]"
    }
    set inst [$object getInst]
    return "[plain_name $inst]/[[$object getMTerm] getName] ([[$inst getMaster] getName])"
}

proc driver_point {driver} {
    lassign $driver kind object
    return [expr {$kind eq "bterm" ? [bterm_point $object] : [iterm_point $object]}]
}

proc sta_pin {driver} {
    lassign $driver kind object
    if {$kind eq "bterm"} {
        return [sta::find_pin [$object getName]]
    }
    return [sta::find_pin "[plain_name [$object getInst]]/[[$object getMTerm] getName]"]
}

# timing arcs into a pin of the given roles, each with the clocks at its far end
proc arcs_into {pin roles} {
    set arcs {}
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in $roles} {
                lappend arcs [lmap clock [get_property [$edge from_pin] clocks] {get_name $clock}]
            }
        }
        $edges finish
    }
    return $arcs
}

# a flop's Q, a clocked partition output or an SRAM output
proc launches_from_register {driver} {
    if {[lindex $driver 0] ne "iterm"} {
        return 0
    }
    return [expr {[llength [arcs_into [sta_pin $driver] {{Reg Clk to Q}}]] > 0}]
}

proc buffer_input {inst} {
    return [lindex [signal_iterms $inst input] 0]
}

proc buffer_output {inst} {
    return [lindex [signal_iterms $inst output] 0]
}

# the net at the head of a buffer tree, and the buffers from there down to net
proc tree_root {net} {
    set chain {}
    while {[llength $chain] < 64} {
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "iterm" || ![is_buffer [[lindex $driver 1] getInst]]} {
            break
        }
        set inst [[lindex $driver 1] getInst]
        set input [buffer_input $inst]
        if {$input eq ""} {
            break
        }
        set chain [linsert $chain 0 $inst]
        set net [$input getNet]
    }
    return [list $net $chain]
}

# every net of the buffer tree under net
proc tree_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set output [buffer_output $inst]
                if {$output ne "" && [$output getNet] ni $found} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    return $found
}

# leaves of the buffer tree under net, each with the buffers on its way
proc tree_paths {net {stages {}}} {
    set paths {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [llength $stages] < 64} {
            set output [buffer_output $inst]
            if {$output ne ""} {
                lappend paths {*}[tree_paths [$output getNet] [concat $stages [list $inst]]]
                continue
            }
        }
        lappend paths [list $stages [iterm_point $iterm] [list iterm $iterm]]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend paths [list $stages [bterm_point $bterm] [list bterm $bterm]]
        }
    }
    return $paths
}

# macro rows
# the SRAM macros, grouped south to north into rows of overlapping height
proc macro_rows {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && ![is_partition $inst]} {
            lappend macros [list [$inst getName] {*}[box_um [$inst getBBox]]]
        }
    }
    set rows {}
    foreach macro [lsort -real -index 2 $macros] {
        lassign $macro name x_min y_min x_max y_max
        if {[llength $rows] && $y_min < [dict get [lindex $rows end] top]} {
            set row [lindex $rows end]
            dict lappend row macros $macro
            dict set row top [expr {max([dict get $row top], $y_max)}]
            lset rows end $row
        } else {
            lappend rows [dict create bottom $y_min top $y_max macros [list $macro]]
        }
    }
    set names [expr {[llength $rows] == 2 ? {{lower row} {upper row}} : {}}]
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set row [lindex $rows $index]
        dict set row macros [lsort -real -index 1 [dict get $row macros]]
        dict set row name [expr {[llength $names] ? [lindex $names $index] : "row [expr {$index + 1}]"}]
        lset rows $index $row
    }
    return $rows
}

# below, above or inside a row (in a gap or at a row end). A point under a
# shorter macro of the row is on that macro's side, and a macro's own pin on
# the side that it faces.
proc row_side {row x y} {
    if {$y < [dict get $row bottom]} {
        return below
    }
    if {$y > [dict get $row top]} {
        return above
    }
    foreach macro [dict get $row macros] {
        lassign $macro name x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max} {
            if {$y < $y_min} {
                return below
            }
            if {$y > $y_max} {
                return above
            }
            return [expr {$y >= ($y_min + $y_max) / 2.0 ? "above" : "below"}]
        }
    }
    return inside
}

proc row_place {row x} {
    set macros [dict get $row macros]
    if {$x < [lindex $macros 0 1] || $x > [lindex $macros end 3]} {
        return "at a row end"
    }
    foreach macro $macros {
        if {$x >= [lindex $macro 1] && $x <= [lindex $macro 3]} {
            return "beside a shorter macro"
        }
    }
    return "in a gap"
}

# bands
# south to north: the partition row with its keep-out, the release band, the
# lower row, the central channel, the upper row and the north band, each row
# with its halo
proc floorplan_bands {rows partition_top halo} {
    set die_top [lindex [box_um [[ord::get_db_block] getDieArea]] 3]
    set lower [lindex $rows 0]
    set upper [lindex $rows 1]
    return [list \
        {partition row} [list 0.0 $partition_top] \
        {release band} [list $partition_top [expr {[dict get $lower bottom] - $halo}]] \
        {lower row} [list [expr {[dict get $lower bottom] - $halo}] [expr {[dict get $lower top] + $halo}]] \
        {central channel} [list [expr {[dict get $lower top] + $halo}] [expr {[dict get $upper bottom] - $halo}]] \
        {upper row} [list [expr {[dict get $upper bottom] - $halo}] [expr {[dict get $upper top] + $halo}]] \
        {north band} [list [expr {[dict get $upper top] + $halo}] $die_top]]
}

proc band_census {bands rows} {
    set counts {}
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [inst_centre $inst] x y
        dict for {band range} $bands {
            if {$y >= [lindex $range 0] && $y < [lindex $range 1]} {
                dict incr counts $band
                if {$band in {{lower row} {upper row}}} {
                    set row [lindex $rows [expr {$band eq "lower row" ? 0 : 1}]]
                    dict incr places "$band [row_place $row $x]"
                }
                break
            }
        }
    }
    foreach band [dict keys $bands] {
        lassign [dict get $bands $band] bottom top
        set line "bands: $band, y [format_um $bottom] to [format_um $top]: [expr {[dict exists $counts $band] ? [dict get $counts $band] : 0}] cells"
        set details {}
        dict for {key count} $places {
            if {[string match "$band *" $key]} {
                lappend details "$count [string range $key [string length "$band "] end]"
            }
        }
        if {[llength $details]} {
            append line " ([join $details {, }])"
        }
        puts $line
    }
}

# release loop
# the release unit's registers and the gates that lie on a path from the
# partitions' buf_* outputs or those registers to the partitions' release
# inputs or those registers' data pins. The gates are found by connectivity,
# as synthesis leaves them without hierarchical names. Gates that only bring
# in other registers' values, such as the buffers of a net that crosses the
# lower row into the band, are not part of the loop.
proc release_loop {band} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match u_release.* [$inst getName]] && [is_register $inst]} {
            lappend registers $inst
        }
    }
    if {![llength $registers]} {
        fail "release loop: no register named u_release.*"
        return
    }

    # the partitions' buf_* inputs (buf_pop and buf_flush), taken by direction
    set pending {}
    set release_pins {}
    foreach inst [$block getInsts] {
        if {![is_partition $inst]} {
            continue
        }
        foreach iterm [signal_iterms $inst input] {
            set name [[$iterm getMTerm] getName]
            if {[string match buf_* $name]} {
                lappend pending [$iterm getNet]
                dict incr release_pins $name
            }
        }
    }
    if {![dict size $release_pins]} {
        fail "release loop: no partition has a connected buf_* input"
    }
    foreach register $registers {
        set data [$register findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
            lappend pending [$data getNet]
        }
    }

    # back through gates to registers, ports, macros and partition pins
    set nets {}
    set gates {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $nets $net]} {
            continue
        }
        dict set nets $net 1
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "iterm"} {
            continue
        }
        set inst [[lindex $driver 1] getInst]
        set inputs [signal_iterms $inst input]
        if {[[$inst getMaster] isBlock] || [is_register $inst] || ![llength $inputs] || [dict exists $gates $inst]} {
            continue
        }
        dict set gates $inst 1
        foreach input $inputs {
            lappend pending [$input getNet]
        }
    }
    # forward from the partitions' buf_* outputs and the registers
    set forward {}
    set pending {}
    foreach inst [$block getInsts] {
        if {[is_partition $inst]} {
            foreach iterm [signal_iterms $inst output] {
                if {[string match buf_* [[$iterm getMTerm] getName]]} {
                    lappend pending [$iterm getNet]
                }
            }
        }
    }
    foreach register $registers {
        foreach iterm [signal_iterms $register output] {
            lappend pending [$iterm getNet]
        }
    }
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![dict exists $gates $inst] || [dict exists $forward $inst]} {
                continue
            }
            dict set forward $inst 1
            foreach output [signal_iterms $inst output] {
                lappend pending [$output getNet]
            }
        }
    }
    set gates $forward
    foreach net [dict keys $nets] {
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "iterm"} {
            dict unset nets $net
            continue
        }
        set inst [[lindex $driver 1] getInst]
        if {![dict exists $gates $inst] && ![is_partition $inst] && [lsearch -exact $registers $inst] < 0} {
            dict unset nets $net
        }
    }
    set cells [concat $registers [dict keys $gates]]
    set members {}
    foreach inst $cells {
        dict set members $inst 1
    }
    puts "release loop: [llength $cells] cells ([llength $registers] registers, [dict size $gates] gates) and [dict size $nets] nets behind [join [lmap {name count} $release_pins {string cat "$count $name"}] { and }] pins"

    # cells inside the band
    lassign $band bottom top
    set outside 0
    foreach inst $cells {
        lassign [box_um [$inst getBBox]] x_min y_min x_max y_max
        if {$y_min < $bottom - 0.005 || $y_max > $top + 0.005} {
            incr outside
            if {$outside <= 10} {
                fail "release loop: [plain_name $inst] ([[$inst getMaster] getName]) at [format_point [list $x_min $y_min]] lies outside the release band, y [format_um $bottom] to [format_um $top]"
            }
        }
    }
    if {$outside > 10} {
        fail "release loop: [expr {$outside - 10}] more cells outside the release band"
    }

    # wires clear of the macros, counting the loop's own pins and the partitions'
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && ![is_partition $inst]} {
            lappend macros [list [$inst getName] {*}[box_um [$inst getBBox]]]
        }
    }
    set over 0
    foreach net [dict keys $nets] {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $members $inst] || [is_partition $inst]} {
                lassign [iterm_point $iterm] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        foreach macro $macros {
            lassign $macro name x_min y_min x_max y_max
            if {[lindex $box 2] > $x_min && [lindex $box 0] < $x_max && [lindex $box 3] > $y_min && [lindex $box 1] < $y_max} {
                incr over
                if {$over <= 10} {
                    fail "release loop: net [plain_name $net] spans [format_point [lrange $box 0 1]] to [format_point [lrange $box 2 3]], over $name"
                }
                break
            }
        }
    }
    if {$over > 10} {
        fail "release loop: [expr {$over - 10}] more nets over a macro"
    }
}

# crossings
proc crossed_rows {net rows} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [iterm_point $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend points [bterm_point $bterm]
    }
    set crossed {}
    foreach row $rows {
        set sides {}
        foreach point $points {
            dict set sides [row_side $row {*}$point] 1
        }
        if {([dict exists $sides below] && [dict exists $sides above]) || ([dict exists $sides inside] && [dict size $sides] > 1)} {
            lappend crossed $row
        }
    }
    return $crossed
}

proc clock_names {pin property} {
    return [lsort -unique [lmap clock [get_property $pin $property] {get_name $clock}]]
}

# clocks that capture what a net carries, through any logic, or unknown when
# the cone is too large to follow
proc capture_clocks {net} {
    set clocks {}
    set seen [dict create $net 1]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set checks [arcs_into [sta_pin [list iterm $iterm]] {setup recovery}]
            lappend clocks {*}[concat {*}$checks]
            if {[llength $checks] || [[$inst getMaster] isBlock] || [is_register $inst]} {
                continue
            }
            foreach output [signal_iterms $inst output] {
                if {![dict exists $seen [$output getNet]]} {
                    dict set seen [$output getNet] 1
                    lappend pending [$output getNet]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend clocks {*}[clock_names [sta_pin [list bterm $bterm]] clock_domains]
            }
        }
        if {[dict size $seen] > 500} {
            return unknown
        }
    }
    return [lsort -unique $clocks]
}

# nets exempt by name: the reset ports and their synchronized copies at the
# partitions' pins of the same names, scan_en and test_mode, each with its
# buffer tree. The link resets also reach the core gate's synchronizer
# above the partitions, so they cross both rows.
proc named_exemptions {} {
    set block [ord::get_db_block]
    set exempt {}
    foreach port {core_rst_n ring_rst_n link0_rst_n link1_rst_n link2_rst_n link3_rst_n scan_en test_mode} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            fail "crossing: no port $port to exempt"
            continue
        }
        foreach net [tree_nets [$bterm getNet]] {
            dict set exempt $net $port
        }
    }
    foreach inst [$block getInsts] {
        if {![is_partition $inst]} {
            continue
        }
        foreach name {core_rst_n ring_rst_n} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set root [lindex [tree_root [$iterm getNet]] 0]
            if {![dict exists $exempt $root]} {
                foreach net [tree_nets $root] {
                    dict set exempt $net $name
                }
            }
        }
    }
    return $exempt
}

# buffer stages of every path through net that leaves the launching side of
# row: on that side, inside the row and beyond it
proc crossing_stages {row launch chain net} {
    set start [row_side $row {*}$launch]
    set worst {0 0 0}
    foreach path [tree_paths $net] {
        lassign $path stages leaf
        set counts {0 0 0}
        set crosses [expr {[row_side $row {*}$leaf] ne $start}]
        foreach inst [concat $chain $stages] {
            set side [row_side $row {*}[inst_centre $inst]]
            set slot [expr {$side eq "inside" ? 1 : $side eq $start ? 0 : 2}]
            lset counts $slot [expr {[lindex $counts $slot] + 1}]
            if {$side ne $start} {
                set crosses 1
            }
        }
        if {$crosses} {
            set worst [lmap old $worst new $counts {expr {max($old, $new)}}]
        }
    }
    return $worst
}

proc launcher_kind {driver} {
    if {![llength $driver]} {
        return none
    }
    lassign $driver kind object
    if {$kind eq "bterm"} {
        return port
    }
    set inst [$object getInst]
    if {[is_partition $inst]} {
        return "partition output"
    }
    if {[[$inst getMaster] isBlock]} {
        return "SRAM output"
    }
    return [expr {[is_register $inst] ? "flop" : "gate"}]
}

proc crossing_rule {rows} {
    set block [ord::get_db_block]
    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set crossed [crossed_rows $net $rows]
        if {[llength $crossed]} {
            dict set crossing $net $crossed
        }
    }

    set named [named_exemptions]
    set exempt {}
    set passed 0
    set failed {}
    set kinds {}
    set launchers {}
    set crossed_by {}
    dict for {net crossed} $crossing {
        set driver [net_driver $net]
        set row_names [join [lmap row $crossed {dict get $row name}] " and "]
        if {![llength $driver]} {
            lappend failed "crossing: [plain_name $net] has no driver and crosses the $row_names"
            dict incr kinds "no driver"
            continue
        }
        set pin [sta_pin $driver]
        if {[sta::is_clock $pin]} {
            dict incr exempt "clock network"
            continue
        }
        if {[dict exists $named $net]} {
            dict incr exempt [dict get $named $net]
            continue
        }
        if {[clock_names $pin clock_domains] eq "rclk" && [capture_clocks $net] eq "rclk"} {
            dict incr exempt "rclk ring"
            continue
        }

        lassign [tree_root $net] root chain
        set launch [net_driver $root]
        set problems {}
        if {![llength $launch]} {
            lappend problems "launched by nothing"
            dict incr kinds "launched by nothing"
        } elseif {![launches_from_register $launch]} {
            set what [expr {[lindex $launch 0] eq "bterm" ? "a port" : "a gate"}]
            lappend problems "launched by $what, not a register"
            dict incr kinds "launched by $what"
        }
        set point [driver_point [expr {[llength $launch] ? $launch : $driver}]]
        set counts {}
        set over 0
        foreach row $crossed {
            lassign [crossing_stages $row $point $chain $net] near gap far
            lappend counts "[dict get $row name] $near/$gap/$far"
            if {$near > 1 || $gap > 1 || $far > 1} {
                set over 1
            }
        }
        if {$over} {
            lappend problems "more than one buffer stage on a side"
            dict incr kinds "more than one buffer stage on a side"
        }
        if {[llength $problems]} {
            set source [driver_name $driver]
            if {[llength $launch] && $launch ne $driver} {
                append source " through buffers from [driver_name $launch]"
            }
            lappend failed "crossing: [plain_name $net] from $source crosses the $row_names, [join $problems {, }]; buffer stages launch/gap/far: [join $counts {, }]"
            dict incr launchers [launcher_kind $launch]
            dict incr crossed_by $row_names
        } else {
            incr passed
        }
    }

    set exempt_count [tcl::mathop::+ 0 {*}[dict values $exempt]]
    set reasons [join [lmap {reason count} $exempt {string cat "$reason $count"}] {, }]
    puts "crossing: [dict size $crossing] nets cross a macro row, $exempt_count exempt ($reasons), $passed pass, [llength $failed] fail"
    if {[dict size $kinds]} {
        puts "crossing: failing nets by kind: [join [lmap {kind count} $kinds {string cat "$kind $count"}] {, }]"
        puts "crossing: failing nets by launch: [join [lmap {kind count} $launchers {string cat "$kind $count"}] {, }]"
        puts "crossing: failing nets by row: [join [lmap {rows count} $crossed_by {string cat "$rows $count"}] {, }]"
    }
    set shown 0
    foreach message $failed {
        incr shown
        if {$shown <= 30} {
            fail $message
        } else {
            puts "  $message"
        }
    }
    if {$shown > 30} {
        fail "crossing: [expr {$shown - 30}] more nets break the rule, listed above"
    }
}

# raster port registers
# each raster output's register, found back through buffers, and the flops
# that raster_ready reaches through buffers, within limit of the pin
proc raster_registers {limit} {
    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^raster_(data\[\d+\]|valid|line_start|frame_start|ready)$} [$bterm getName]]} {
            lappend ports $bterm
        }
    }
    if {[llength $ports] != 164} {
        fail "raster: [llength $ports] raster ports, the plan has 164"
    }
    set held 0
    set far {}
    foreach bterm $ports {
        set name [$bterm getName]
        set registers {}
        if {[$bterm getIoType] eq "INPUT"} {
            foreach path [tree_paths [$bterm getNet]] {
                set leaf [lindex $path 2]
                if {[lindex $leaf 0] eq "iterm" && [is_register [[lindex $leaf 1] getInst]]} {
                    lappend registers [[lindex $leaf 1] getInst]
                }
            }
        } else {
            set driver [net_driver [lindex [tree_root [$bterm getNet]] 0]]
            if {[lindex $driver 0] eq "iterm" && [is_register [[lindex $driver 1] getInst]]} {
                lappend registers [[lindex $driver 1] getInst]
            } else {
                fail "raster: $name is driven by [expr {[llength $driver] ? [driver_name $driver] : "nothing"}], not a register"
                continue
            }
        }
        if {![llength $registers]} {
            fail "raster: $name reaches no register through buffers"
            continue
        }
        lassign [bterm_point $bterm] pin_x pin_y
        foreach inst [lsort -unique $registers] {
            lassign [inst_centre $inst] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $limit} {
                lappend far "raster: $name register [plain_name $inst] at [format_point [list $x $y]] is [format_um $distance] um from its pin, over $limit um"
            } else {
                incr held
            }
        }
    }
    puts "raster: $held port registers within $limit um of their pins, [llength $far] further"
    foreach message [lrange $far 0 9] {
        fail $message
    }
    if {[llength $far] > 10} {
        fail "raster: [expr {[llength $far] - 10}] more port registers over $limit um from their pins"
    }
}

# pin table
# each row of the committed table is one pin or a run of bus bits at one
# pitch. Returns a dict of pin name to edge, layer, direction and position.
proc read_pin_table {path} {
    if {![file readable $path]} {
        fail "pin table: cannot read $path"
        return {}
    }
    set source [open $path]
    set lines [split [read $source] \n]
    close $source

    set pins {}
    set rows {}
    set state before
    set number 0
    set declared ""
    foreach line $lines {
        incr number
        switch $state {
            before {
                if {$line eq ".. list-table::"} {
                    set state table
                }
            }
            table {
                if {[regexp {^   \* - (.*)$} $line -> cell]} {
                    lappend rows [list $number [list [string trim $cell]]]
                } elseif {[regexp {^     -( (.*))?$} $line -> - cell] && [llength $rows]} {
                    set row [lindex $rows end]
                    lset rows end 1 [concat [lindex $row 1] [list [string trim $cell]]]
                } elseif {[regexp {^\S} $line]} {
                    regexp {^(\d+) signal pins in all} $line -> declared
                    set state after
                } elseif {$line ne "" && $line ne "   :header-rows: 1"} {
                    fail "pin table: line $number is not understood: $line"
                }
            }
        }
    }
    if {$state eq "before" || ![llength $rows]} {
        fail "pin table: no table in $path"
        return {}
    }
    if {[lindex $rows 0 1] ne {edge layer pins dir first last pitch}} {
        fail "pin table: line [lindex $rows 0 0] has the header [lindex $rows 0 1]"
        return {}
    }

    set number_pattern {^-?[0-9,]+\.[0-9]+$}
    foreach row [lrange $rows 1 end] {
        lassign $row number cells
        if {[llength $cells] != 7} {
            fail "pin table: line $number has [llength $cells] cells, not 7"
            continue
        }
        lassign $cells edge layer names direction first last pitch
        if {$edge ni {south north west east} || ![regexp {^(Metal\d|TopMetal\d)$} $layer] || $direction ni {input output inout}
                || ![regexp $number_pattern $first]} {
            fail "pin table: line $number is not understood: $cells"
            continue
        }
        set first [string map {, {}} $first]
        if {[regexp {^``([^`]+)``$} $names -> name]} {
            if {$last ne "" || $pitch ne ""} {
                fail "pin table: line $number gives one pin a last position or pitch"
                continue
            }
            set run [list $name]
            set step 0.0
        } elseif {[regexp {^``([^`\[]+)\[(\d+)\]`` to ``([^`\[]+)\[(\d+)\]``$} $names -> base first_bit other last_bit]
                && $base eq $other && [regexp $number_pattern $last] && [regexp $number_pattern $pitch]} {
            set last [string map {, {}} $last]
            set pitch [string map {, {}} $pitch]
            set bits [expr {abs($last_bit - $first_bit)}]
            set step [expr {$last >= $first ? $pitch : -$pitch}]
            if {$bits == 0 || abs($first + $bits * $step - $last) > 0.005} {
                fail "pin table: line $number, $bits steps of $pitch um do not lead from $first to $last"
                continue
            }
            set run {}
            set increment [expr {$last_bit > $first_bit ? 1 : -1}]
            for {set bit $first_bit} {$bit != $last_bit + $increment} {incr bit $increment} {
                lappend run "$base\[$bit\]"
            }
        } else {
            fail "pin table: line $number is not understood: $names"
            continue
        }
        set index 0
        foreach name $run {
            if {[dict exists $pins $name]} {
                fail "pin table: $name is listed twice (line $number)"
            }
            dict set pins $name [list $edge $layer $direction [expr {$first + $index * $step}]]
            incr index
        }
    }
    if {$declared eq "" || $declared != [dict size $pins]} {
        fail "pin table: [dict size $pins] pins in the rows, the text gives [expr {$declared eq "" ? "no count" : $declared}]"
    }
    return $pins
}

proc database_pins {} {
    set block [ord::get_db_block]
    lassign [box_um [$block getDieArea]] die_x_min die_y_min die_x_max die_y_max
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
        if {[llength $boxes] != 1} {
            fail "pin table: [$bterm getName] has [llength $boxes] pin shapes, one expected"
            continue
        }
        set box [lindex $boxes 0]
        lassign [box_um $box] x_min y_min x_max y_max
        set edge [expr {abs($y_min - $die_y_min) < 0.0005 ? "south" : abs($y_max - $die_y_max) < 0.0005 ? "north" :
            abs($x_min - $die_x_min) < 0.0005 ? "west" : abs($x_max - $die_x_max) < 0.0005 ? "east" : "inside"}]
        set along [expr {$edge in {south north} ? ($x_min + $x_max) / 2.0 : ($y_min + $y_max) / 2.0}]
        dict set pins [$bterm getName] [list $edge [[$box getTechLayer] getName] [string tolower [$bterm getIoType]] $along]
    }
    return $pins
}

proc pin_table_rule {path} {
    set table [read_pin_table $path]
    if {![dict size $table]} {
        return
    }
    set actual [database_pins]
    set differences {}
    dict for {name expected} $table {
        if {![dict exists $actual $name]} {
            lappend differences "pin table: $name is in the table but not in the database"
            continue
        }
        lassign $expected edge layer direction along
        lassign [dict get $actual $name] real_edge real_layer real_direction real_along
        if {$real_edge ne $edge || $real_layer ne $layer || $real_direction ne $direction || abs($real_along - $along) > 0.005} {
            lappend differences "pin table: $name is $real_direction on $real_layer at [format %.3f $real_along] on the $real_edge edge, the table has $direction on $layer at [format %.3f $along] on the $edge edge"
        }
    }
    dict for {name -} $actual {
        if {![dict exists $table $name]} {
            lappend differences "pin table: $name is in the database but not in the table"
        }
    }
    foreach message [lrange $differences 0 19] {
        fail $message
    }
    if {[llength $differences] > 20} {
        fail "pin table: [expr {[llength $differences] - 20}] more pins differ"
    }
    puts "pin table: [dict size $table] pins in $path, [dict size $actual] in the database, [llength $differences] differ"
}

# largest empty region
# the largest rectangle of bins that no cell or macro touches, and the top's
# own cell area against the space between the macro rows
proc empty_region_report {rows halo partition_top bin} {
    set block [ord::get_db_block]
    lassign [box_um [$block getCoreArea]] core_x_min core_y_min core_x_max core_y_max
    set columns [expr {int(ceil(($core_x_max - $core_x_min) / $bin))}]
    set lines [expr {int(ceil(($core_y_max - $core_y_min) / $bin))}]
    set occupied [lrepeat [expr {$columns * $lines}] 0]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        lassign [box_um [$inst getBBox]] x_min y_min x_max y_max
        if {![[$inst getMaster] isBlock]} {
            set cell_area [expr {$cell_area + ($x_max - $x_min) * ($y_max - $y_min)}]
        }
        set first_column [expr {max(0, int(floor(($x_min - $core_x_min) / $bin)))}]
        set last_column [expr {min($columns - 1, int(ceil(($x_max - $core_x_min) / $bin)) - 1)}]
        set first_line [expr {max(0, int(floor(($y_min - $core_y_min) / $bin)))}]
        set last_line [expr {min($lines - 1, int(ceil(($y_max - $core_y_min) / $bin)) - 1)}]
        for {set line $first_line} {$line <= $last_line} {incr line} {
            for {set column $first_column} {$column <= $last_column} {incr column} {
                lset occupied [expr {$line * $columns + $column}] 1
            }
        }
    }

    # largest rectangle under the histogram of free bins, line by line
    set heights [lrepeat $columns 0]
    set best {0 0 0 0 0}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            lset heights $column [expr {[lindex $occupied [expr {$line * $columns + $column}]] ? 0 : [lindex $heights $column] + 1}]
        }
        set stack {}
        for {set column 0} {$column <= $columns} {incr column} {
            set height [expr {$column < $columns ? [lindex $heights $column] : 0}]
            set start $column
            while {[llength $stack] && [lindex $stack end 1] >= $height} {
                lassign [lindex $stack end] start top
                set stack [lreplace $stack end end]
                set area [expr {$top * ($column - $start)}]
                if {$area > [lindex $best 0]} {
                    set best [list $area $start [expr {$line - $top + 1}] $column [expr {$line + 1}]]
                }
            }
            lappend stack [list $start $height]
        }
    }
    lassign $best - first_column first_line end_column end_line
    set x_min [expr {$core_x_min + $first_column * $bin}]
    set y_min [expr {$core_y_min + $first_line * $bin}]
    set x_max [expr {min($core_x_max, $core_x_min + $end_column * $bin)}]
    set y_max [expr {min($core_y_max, $core_y_min + $end_line * $bin)}]
    set core_area [expr {($core_x_max - $core_x_min) * ($core_y_max - $core_y_min)}]
    puts [format "empty region: largest %.0f x %.0f um from %s to %s, %.1f%% of the core (bins of %g um)" \
        [expr {$x_max - $x_min}] [expr {$y_max - $y_min}] [format_point [list $x_min $y_min]] [format_point [list $x_max $y_max]] \
        [expr {100.0 * ($x_max - $x_min) * ($y_max - $y_min) / $core_area}] $bin]

    # space for the top's cells: above the partition row and off every macro and its halo
    set free [expr {($core_x_max - $core_x_min) * ($core_y_max - $partition_top)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && ![is_partition $inst]} {
            lassign [box_um [$inst getBBox]] x_min y_min x_max y_max
            set free [expr {$free - ($x_max - $x_min + 2 * $halo) * ($y_max - $y_min + 2 * $halo)}]
        }
    }
    if {[llength $rows] == 2} {
        set channel [expr {($core_x_max - $core_x_min) * ([dict get [lindex $rows 1] bottom] - [dict get [lindex $rows 0] top] - 2 * $halo)}]
        puts [format "empty region: %.0f um2 of the top's cells fill %.1f%% of the %.0f um2 between the partition row and the macros' halos, and would fill %.1f%% of the %.0f um2 channel between the rows' halos" \
            $cell_area [expr {100.0 * $cell_area / $free}] $free [expr {100.0 * $cell_area / $channel}] $channel]
    }
}
