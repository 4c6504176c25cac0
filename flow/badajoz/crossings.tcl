# buffers of the nets that cross a macro row
# a register's net that crosses a row gets one buffer beside the register for
# each band that it reaches, and in that band one buffer for each group of up
# to eight loads, so that the crossing wire has one buffer stage on each side
# and every net keeps to a fanout of eight. The nets are then closed to
# repair, which would otherwise chain buffers along the crossing wire.
# Clock, reset, scan enable and test mode nets are left to the clock tree and
# to repair.
set block [ord::get_db_block]
set fanout_limit 8

proc band_of_y {y} {
    if {$y < [ord::microns_to_dbu 982.70]} {
        return south
    }
    # the middle of the upper row, 1750.14 + 385.37 / 2
    if {$y < [ord::microns_to_dbu 1942.83]} {
        return channel
    }
    return north
}

proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [$inst getLocation]
}

proc launching {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]}]
}

# a buffer at a point, driving the given loads from a new net
proc split_loads {block loads point prefix cell} {
    global split_count
    set name ${prefix}_[incr split_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
        if {[$load getNet] ne "NULL"} {
            $load disconnect
        }
        $load connect $net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    return [$buffer findITerm A]
}

# loads in groups of up to eight along x, each group with its buffer, in one
# level or in as many as it takes to come down to eight
proc group_loads {block loads prefix cell {levels 0}} {
    global fanout_limit
    if {[llength $loads] <= $fanout_limit} {
        return $loads
    }
    set sorted [lsort -integer -index 1 [lmap load $loads {list $load [lindex [pin_point $load] 0]}]]
    set inputs {}
    for {set start 0} {$start < [llength $sorted]} {incr start $fanout_limit} {
        set group [lmap entry [lrange $sorted $start [expr {$start + $fanout_limit - 1}]] {lindex $entry 0}]
        set x 0
        set y 0
        foreach load $group {
            lassign [pin_point $load] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        lappend inputs [split_loads $block $group [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] $prefix $cell]
    }
    if {$levels == 1} {
        return $inputs
    }
    return [group_loads $block $inputs $prefix $cell [expr {$levels - 1}]]
}

set split_count 0
set crossing 0
set skipped 0
set gate_driven 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
        continue
    }
    set driver ""
    set loads {}
    set special 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {[[$iterm getMTerm] getName] in {CLK GATE RESET_B SET_B SCE}} {
                set special 1
            }
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        continue
    }
    set home [band_of_y [lindex [pin_point $driver] 1]]
    set away {}
    foreach load $loads {
        dict lappend away [band_of_y [lindex [pin_point $load] 1]] $load
    }
    if {[dict keys $away] eq [list $home]} {
        continue
    }
    incr crossing
    if {$special || [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
        incr skipped
        continue
    }
    if {![launching $driver]} {
        incr gate_driven
        puts "crossing net [$net getName] is driven by gate [[$driver getInst] getName]"
        continue
    }
    set ends {}
    dict for {band band_loads} $away {
        if {$band eq $home} {
            continue
        }
        set far [group_loads $block $band_loads cross_far sg13g2_buf_4 1]
        for {set start 0} {$start < [llength $far]} {incr start $fanout_limit} {
            set group [lrange $far $start [expr {$start + $fanout_limit - 1}]]
            lappend ends [split_loads $block $group [pin_point $driver] cross_launch sg13g2_buf_8]
        }
    }
    set near [expr {[dict exists $away $home] ? [dict get $away $home] : {}}]
    if {[llength $near] + [llength $ends] > $fanout_limit} {
        set near [group_loads $block $near cross_near sg13g2_buf_4]
    }
    foreach input [concat $near $ends] {
        if {[$input getNet] eq "NULL"} {
            $input connect $net
        }
    }
    $net setDoNotTouch 1
}
puts "row crossings: $crossing nets, $skipped clock, reset or enable nets left to repair, $gate_driven driven by a gate, $split_count buffers"
