# scan chains stitched by location
# expects chains (scan port bit and clock of each chain) and port_edge, the
# die edge that holds the level's own scan ports
set block [ord::get_db_block]
read_constraints

# scan flops by clock
# a gated clock counts as its master, because the timer carries the master
# through the gate
set flops {}
foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $clocks] != 1} {
        error "scan flop [get_full_name $pin] has clocks {$clocks}, not one"
    }
    dict lappend flops [lindex $clocks 0] $inst
}
dict for {clock members} $flops {
    puts "scan flops on $clock: [llength $members]"
}

# synchronizer first stages
# every synchronizer is a sync_2ff or reset_sync wrapper, whose first
# register is named stage1
proc first_stage {inst} {
    set q [[$inst findITerm Q] getNet]
    foreach name [list [$inst getName] [expr {$q eq "NULL" ? "" : [$q getName]}]] {
        if {[regexp {\.stage1(\\?\[\d+\\?\])?(\$|$)} [string map {\\ {}} $name]]} {
            return 1
        }
    }
    return 0
}

# chain order
# the flops of one clock are cut into equal groups across the port edge, one
# group a chain. Each chain runs away from the edge through one half of its
# group and back through the other in serpentine bands, so both of its ends
# lie near the ports.
proc location {inst axis} {
    lassign [$inst getLocation] x y
    return [expr {$axis eq "x" ? $x : $y}]
}

proc serpentine {insts along across band reverse} {
    set rows {}
    foreach inst $insts {
        dict lappend rows [expr {int([location $inst $along] / $band)}] $inst
    }
    set order {}
    set forward 1
    set keys [lsort -integer [dict keys $rows]]
    if {$reverse} {
        set keys [lreverse $keys]
    }
    foreach key $keys {
        set row [lsort -command [list compare_on $across] [dict get $rows $key]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set forward [expr {!$forward}]
    }
    return $order
}

proc compare_on {axis a b} {
    return [expr {[location $a $axis] - [location $b $axis]}]
}

set along [expr {$port_edge in {south north} ? "y" : "x"}]
set across [expr {$along eq "y" ? "x" : "y"}]
set order {}
dict for {clock members} $flops {
    set indices {}
    foreach {bit chain_clock} $chains {
        if {$chain_clock eq $clock} {
            lappend indices $bit
        }
    }
    if {![llength $indices]} {
        error "no chain for the [llength $members] scan flops on $clock"
    }
    set members [lsort -command [list compare_on $across] $members]
    set count [llength $indices]
    set index 0
    foreach bit $indices {
        set first [expr {$index * [llength $members] / $count}]
        set last [expr {($index + 1) * [llength $members] / $count - 1}]
        set group [lrange $members $first $last]
        set half [expr {[llength $group] / 2}]
        set outward [lrange $group 0 [expr {$half - 1}]]
        set inward [lrange $group $half end]

        # band height near the pitch of the group's flops
        set spread_along [expr {[tcl::mathfunc::max {*}[lmap inst $group {location $inst $along}]] - [tcl::mathfunc::min {*}[lmap inst $group {location $inst $along}]]}]
        set spread_across [expr {[tcl::mathfunc::max {*}[lmap inst $group {location $inst $across}]] - [tcl::mathfunc::min {*}[lmap inst $group {location $inst $across}]]}]
        set band [expr {max([ord::microns_to_dbu 5], int(sqrt(2.0 * $spread_along * $spread_across / max(1, [llength $group]))))}]
        set chain [concat [serpentine $outward $along $across $band 0] [serpentine $inward $along $across $band 1]]

        # no chain ends on a synchronizer's first stage
        while {[first_stage [lindex $chain end]]} {
            set position [llength $chain]
            while {[first_stage [lindex $chain [incr position -1]]]} {}
            set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
        }
        dict set order $bit $chain
        incr index
    }
}

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {bit chain} $order {
    foreach inst $chain {
        [$inst findITerm SCE] connect $scan_enable
    }
}

# chains
# the RTL ties each scan_out low, so the tie goes and the last flop drives
# the port through an AND with scan_en, which keeps scan_out low in
# functional operation as the interface specification has it
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$bterm getNet]
}

set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set chain_file [open $build/scan_chains.txt w]
foreach bit [lsort -integer [dict keys $order]] {
    set chain [dict get $order $bit]
    set previous [port_net "scan_in\[$bit\]"]
    set position 0
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $chain_file "$bit $position [string map {\\ {}} [$inst getName]]"
        incr position
    }

    # the tie net may carry the port's name and other constant loads
    set port [$block findBTerm "scan_out\[$bit\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        $port disconnect
        if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        } elseif {[$tie_net getName] eq [$port getName]} {
            $tie_net rename "scan_tie_$bit"
        }
    }
    set out_net [odb::dbNet_create $block "scan_out\[$bit\]"]
    $port connect $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$bit"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "chain $bit: [llength $chain] flops on [dict get $chains $bit], from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
close $chain_file
