set level badajoz
source flow/common/setup.tcl
open_stage gpl

# registers that match a name, and the combinational cells in the fan-in
# cones of the given nets and of those registers' data pins, back to
# registers, macros, partitions and ports. The reset, scan and clock pins are
# not followed, since their nets serve the whole block.
proc is_register {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc cone_cells {block nets register_pattern} {
    set found [dict create]
    foreach inst [$block getInsts] {
        if {[string match $register_pattern [$inst getName]] && [is_register $inst]} {
            dict set found [$inst getName] $inst
            lappend nets [[$inst findITerm D] getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {![$driver isOutputSignal] || [dict exists $found [$inst getName]] || [$master isBlock] || [is_register $inst]
                || [string match sg13g2_tie* [$master getName]]} {
                continue
            }
            dict set found [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict values $found]
}

set block [ord::get_db_block]

# release band
# the release unit's registers and every gate of the one-cycle loop from the
# partitions' flags back to their pop and flush pins. By connectivity alone,
# 2,779 of the loop's 3,474 cells went north of the lower macro row, beside the
# line-buffer writer that takes the release unit's outputs, so the loop is
# placed in the band between the partitions' keep-out and the row's halo.
set release_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sdi_link"} {
        foreach name {buf_pop buf_flush buf_mark buf_reset} {
            lappend release_nets [[$inst findITerm $name] getNet]
        }
    }
}
set release_cells [cone_cells $block $release_nets u_release.*]

# north band
# the raster skid buffer, its port registers and the ready flop, under the
# raster pins, whose 164 places span x = 1,656 to 2,836
set raster_nets {}
foreach bterm [$block getBTerms] {
    if {[string match raster_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend raster_nets [$bterm getNet]
    }
}
set raster_cells [cone_cells $block $raster_nets u_raster_out.*]

# one band for each cell
# a cell in both cones stays in the north band, and the release band gets a
# copy of it below
set band {}
foreach inst $release_cells {
    dict set band [$inst getName] release
}
foreach inst $raster_cells {
    dict set band [$inst getName] north
}

# copies at the band edges
# a gate of a band whose output also reaches cells elsewhere would drive a
# net across a macro row, which the floorplan allows only from a register.
# Such a gate is copied for the cells elsewhere, together with the gates of
# its band that feed it back to the registers, so that only register outputs
# cross.
proc load_place {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::band [$inst getName]]} {
        return [dict get $::band [$inst getName]]
    }
    if {[[$inst getMaster] getName] eq "sdi_link"} {
        return release
    }
    return channel
}

proc band_copy {block inst place} {
    if {[dict exists $::copies "[$inst getName] $place"]} {
        return [dict get $::copies "[$inst getName] $place"]
    }
    set name "band_copy_[incr ::copy_count]"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    # a net named as its instance makes the net's internal SPEF nodes read as
    # the instance's pins (STA-1652), so its parasitics are lost
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$copy findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            $pin connect $output
            continue
        }
        set source $net
        foreach driver [$net getITerms] {
            set from [$driver getInst]
            if {[$driver isOutputSignal] && [dict exists $::band [$from getName]] && ![is_register $from]
                && [dict get $::band [$from getName]] eq [dict get $::band [$inst getName]]} {
                set source [band_copy $block $from $place]
            }
        }
        $pin connect $source
    }
    lassign [dict get $::first_place [$inst getName]] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    if {$place ne "channel"} {
        dict set ::band $name $place
    }
    dict set ::first_place $name [list $x $y]
    dict set ::copies "[$inst getName] $place" $output
    return $output
}

set copies {}
set copy_count 0
set first_place {}
foreach inst [concat $release_cells $raster_cells] {
    dict set first_place [$inst getName] [$inst getLocation]
}

# in the order of the cells' names: the copies, their numbers and their
# reuse follow this order, so it must not depend on where the cells' handles
# lie in memory
set gates {}
foreach inst [concat $release_cells $raster_cells] {
    dict set gates [$inst getName] $inst
}
foreach name [lsort [dict keys $gates]] {
    set inst [dict get $gates $name]
    if {[is_register $inst]} {
        continue
    }
    set home [dict get $band [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || [set place [load_place $load]] eq $home} {
                continue
            }
            set net [band_copy $block $inst $place]
            $load disconnect
            $load connect $net
        }
    }
}
puts "band edge copies: $copy_count"

# channel copies beside the cells that they drive, each after the copies
# that it feeds
for {set index 1} {$index <= $copy_count} {incr index} {
    if {[dict exists $band band_copy_$index]} {
        continue
    }
    set copy [$block findInst band_copy_$index]
    set x 0
    set y 0
    set loads 0
    foreach iterm [$copy getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [[$load getInst] getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
                incr loads
            }
        }
    }
    if {$loads} {
        $copy setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    }
}

# cells into their bands
# each keeps its order in y and goes to the 10 um column nearest its x that
# still has room, so that detailed placement has only short moves to make and
# no cell spills across a row. At 0.6 the release unit's own nets overflowed
# the release band in a trial global route, so that band is filled to 0.35.
foreach {place x_min y_min x_max y_max density} {release 1.92 640.0 4489.92 781.0 0.35 north 1400.0 2142.0 3100.0 2237.0 0.6} {
    set cells [lmap {name where} $band {expr {$where eq $place ? [$block findInst $name] : [continue]}}]
    set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set columns [expr {int(($x_max - $x_min) / 10.0)}]
    set room [lrepeat $columns [expr {10.0 * ($y_max - $y_min) * $density}]]
    foreach entry [lsort -real -index 1 [lmap inst $cells {list $inst [ord::dbu_to_microns [lindex [$inst getLocation] 0]]}]] {
        lassign $entry inst x
        set box [$inst getBBox]
        set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
        set home [expr {max(0, min($columns - 1, int(($x - $x_min) / 10.0)))}]
        set column -1
        for {set step 0} {$step < $columns && $column < 0} {incr step} {
            foreach candidate [list [expr {$home - $step}] [expr {$home + $step}]] {
                if {$column < 0 && $candidate >= 0 && $candidate < $columns && [lindex $room $candidate] >= $area} {
                    set column $candidate
                }
            }
        }
        if {$column < 0} {
            error "$place band is full"
        }
        lset room $column [expr {[lindex $room $column] - $area}]
        lassign [$inst getLocation] old_x y
        set y [expr {$y_min + ($y_max - $y_min - 4.0) * ($y - $low) / max(1, $high - $low)}]
        $inst setLocation [ord::microns_to_dbu [expr {$x_min + 10.0 * $column}]] [ord::microns_to_dbu $y]
    }
    puts "$place band: [llength $cells] cells"
}

# raster port registers and the ready flop
# each stands under its own pin, so that the wire between them stays within
# the band. Global placement may have put buffers between them.
proc port_registers {net {from ""}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $from} {
            continue
        }
        if {[is_register $inst] && ([$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "D")} {
            lappend found $inst
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set other [[$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "X"}]] getNet]
            if {$other ne "NULL"} {
                lappend found {*}[port_registers $other $inst]
            }
        }
    }
    return $found
}

set north_top 2237.0
set port_count 0
foreach bterm [$block getBTerms] {
    if {![string match raster_* [$bterm getName]]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach inst [port_registers [$bterm getNet]] {
        $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [ord::microns_to_dbu [expr {$north_top - 8.0}]]
        incr port_count
    }
}
puts "raster port registers under their pins: $port_count"

global_connect

write_stage bands
