set level badajoz
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/clocks.tcl
file mkdir $build/reports/clock_eco

# the stage runs twice, the second time on the first one's database, since
# the delay of a changed wire is known only once it is routed
set from [expr {[info exists ::env(CLOCK_ECO_FROM)] ? $::env(CLOCK_ECO_FROM) : "antenna"}]
set to [expr {[info exists ::env(CLOCK_ECO_TO)] ? $::env(CLOCK_ECO_TO) : "clock_eco"}]

# parasitics of the routes
set arrivals ${to}_arrivals
exec env LEVEL=$level STAGE=$from NAME=$arrivals openroad -no_init -no_splash -threads 8 -exit flow/common/extract.tcl \
    > $build/reports/clock_eco/$arrivals.log 2>@1
open_stage $from
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build/${arrivals}_$corner.spef
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# cclk sinks at the slow corner
# a partition pin stands for its registers, at its arrival plus the earliest
# and the latest insertion that the partition's Liberty view gives
lassign [partition_insertion cclk] inner_earliest inner_latest
set sinks {}
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[string match *_gate.u_cell/CLK $name] || [llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "cclk"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict set sinks $name [list $arrival $arrival]
}
set top_latest [tcl::mathfunc::max {*}[lmap range [dict values $sinks] {lindex $range 1}]]
set top_earliest [tcl::mathfunc::min {*}[lmap range [dict values $sinks] {lindex $range 0}]]
set pin_arrival {}
foreach pin [get_pins u_link*/cclk] {
    set arrival [get_property $pin arrival_max_rise]
    dict set pin_arrival [get_full_name $pin] $arrival
    dict set sinks [get_full_name $pin] [list [expr {$arrival + $inner_earliest}] [expr {$arrival + $inner_latest}]]
}
set earliest [tcl::mathfunc::min {*}[lmap range [dict values $sinks] {lindex $range 0}]]
set latest [tcl::mathfunc::max {*}[lmap range [dict values $sinks] {lindex $range 1}]]
puts [format "clock eco: top registers and macros %.3f to %.3f ns, block %.3f to %.3f ns" \
    $top_earliest $top_latest $earliest $latest]
dict for {name arrival} $pin_arrival {
    puts [format "clock eco: %s at %.3f ns, its registers %.3f to %.3f ns" $name $arrival \
        [expr {$arrival + $inner_earliest}] [expr {$arrival + $inner_latest}]]
}

proc driver_inst {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    return [$driver getInst]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc sinks_below {net} {
    set found {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[tree_cell $inst] && ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            if {[tree_output $inst] ne "NULL"} {
                lappend found {*}[sinks_below [tree_output $inst]]
            }
        } else {
            lappend found [pin_name $iterm]
        }
    }
    return $found
}

# a delay cell of the tree stages' balance, alone in front of its load
proc lone_delay_cell {inst} {
    if {$inst eq "NULL" || ![string match clock_delay* [$inst getName]] || [tree_output $inst] eq "NULL"} {
        return 0
    }
    return [expr {[llength [input_loads [tree_output $inst]]] == 1}]
}

# late delay cells
# the balance of the tree stages decides its delay cells on estimated wires.
# A delay cell whose every sink ends more than 0.05 ns behind the bulk of the
# top's sinks (the latest but one in a hundred) comes out, when it feeds a
# tree buffer, or a sink within 100 um of the cell's own driver. A cell
# farther from its sink stays, because it keeps the sink's clock pin within
# the transition limit over the long wire, and of two stacked cells only
# the second one can come out.
set top_arrivals {}
dict for {name range} $sinks {
    if {![string match u_link*/cclk $name]} {
        lappend top_arrivals [lindex $range 1]
    }
}
set top_arrivals [lsort -real $top_arrivals]
set bulk [lindex $top_arrivals [expr {int(0.99 * [llength $top_arrivals])}]]
set late_edge [expr {$bulk + 0.05}]
set resized {}
set bypassed {}
foreach inst [$block getInsts] {
    if {![lone_delay_cell $inst]} {
        continue
    }
    set load [lindex [input_loads [tree_output $inst]] 0]
    if {[lone_delay_cell [$load getInst]]} {
        continue
    }
    if {![tree_cell [$load getInst]]} {
        set driver [driver_inst [$inst findITerm A]]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getLocation] x y
        lassign [[$load getInst] getLocation] load_x load_y
        if {[ord::dbu_to_microns [expr {abs($x - $load_x) + abs($y - $load_y)}]] > 100} {
            continue
        }
    }
    set below {}
    foreach sink [sinks_below [tree_output $inst]] {
        if {[dict exists $sinks $sink]} {
            lappend below $sink
        }
    }
    set all_late [llength $below]
    foreach sink $below {
        if {[string match u_link*/cclk $sink] || [lindex [dict get $sinks $sink] 0] < $late_edge} {
            set all_late 0
        }
    }
    if {$all_late} {
        dict set bypassed [$inst getName] $below
    }
}
set bypassed_sinks {}
dict for {name below} $bypassed {
    foreach sink $below {
        dict set bypassed_sinks $sink 1
    }
}
set top_latest -1e9
dict for {name range} $sinks {
    if {![string match u_link*/cclk $name] && ![dict exists $bypassed_sinks $name]} {
        set top_latest [expr {max($top_latest, [lindex $range 1])}]
    }
}

# partition pins
# each partition pin is driven by a delay cell of the balance over a long
# wire, and the pins came out up to 0.2 ns apart on the routes. The
# partitions' registers should end where the top's latest do, so a pin more
# than 0.1 ns behind that loses its delay cell, and one more than 0.03 ns
# behind gets the cell one size up.
dict for {name arrival} $pin_arrival {
    set excess [expr {$arrival + $inner_latest - $top_latest}]
    set driver [driver_inst [sta::sta_to_db_pin [get_pins $name]]]
    if {![lone_delay_cell $driver]} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {$excess > 0.1} {
        dict set bypassed [$driver getName] [list $name]
    } elseif {$excess > 0.03 && $master in {sg13g2_buf_4 sg13g2_buf_8}} {
        dict set resized [$driver getName] [list $name [dict get {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16} $master]]
    }
}

# early branches
# the sinks that the changes above leave alone set the latest arrival. Every
# branch with a sink more than 0.2 ns ahead of it gets sg13g2_buf_4 delay
# cells in front of it, 0.15 ns each on the routes of the tree stages, as
# many as bring its earliest sink up to that floor and keep its latest
# 0.02 ns short of the latest. A branch that cannot take a cell is split
# into its own branches. A changed sink counts as the latest, so that its
# branch gets no delay.
set changed {}
dict for {name change} $resized {
    dict set changed [lindex $change 0] 1
}
dict for {name below} $bypassed {
    foreach sink $below {
        dict set changed $sink 1
    }
}
set latest -1e9
dict for {name range} $sinks {
    if {![dict exists $changed $name]} {
        set latest [expr {max($latest, [lindex $range 1])}]
    }
}
set floor [expr {$latest - 0.2}]

proc sink_range {iterm} {
    global sinks changed latest
    set name [pin_name $iterm]
    if {[dict exists $changed $name]} {
        return [list $latest $latest]
    }
    if {[dict exists $sinks $name]} {
        return [dict get $sinks $name]
    }
    return {}
}

proc subtree_range {net} {
    set low 1e9
    set high -1e9
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[tree_cell $inst]} {
            if {[tree_output $inst] eq "NULL"} {
                continue
            }
            set range [subtree_range [tree_output $inst]]
        } else {
            set range [sink_range $iterm]
        }
        if {[llength $range]} {
            set low [expr {min($low, [lindex $range 0])}]
            set high [expr {max($high, [lindex $range 1])}]
        }
    }
    return [list $low $high]
}

proc cells_for {range} {
    global latest floor
    lassign $range low high
    set room [expr {int(($latest - 0.02 - $high) / 0.15)}]
    set need [expr {int(ceil(($floor - $low) / 0.15))}]
    return [expr {min($room, $need)}]
}

proc raise_from {net} {
    global floor
    set plan {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[tree_cell $inst]} {
            if {[tree_output $inst] eq "NULL"} {
                continue
            }
            set range [subtree_range [tree_output $inst]]
        } else {
            set range [sink_range $iterm]
        }
        if {![llength $range] || [lindex $range 0] >= $floor} {
            continue
        }
        set count [cells_for $range]
        if {$count > 0} {
            lappend plan $iterm $count
        } elseif {[tree_cell $inst]} {
            lappend plan {*}[raise_from [tree_output $inst]]
        }
    }
    return $plan
}

set root [[sta::sta_to_db_port [get_ports cclk]] getNet]
set plan [raise_from $root]
puts [format "clock eco: %d cells resized, %d taken out, latest %.3f ns, floor %.3f ns, %d branches delayed" \
    [dict size $resized] [dict size $bypassed] $latest $floor [expr {[llength $plan] / 2}]]

# changes
global_route -start_incremental
set nets {}
foreach {iterm count} $plan {
    set name [pin_name $iterm]
    puts "clock eco: $name behind $count delay cells"
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    foreach step [lrange {1 2 3 4 5 6} 0 [expr {$count - 1}]] {
        insert_buffer -load_pins [get_pins $name] -buffer_cell sg13g2_buf_4 -buffer_name clock_eco_delay -location $location
    }
}
dict for {name change} $resized {
    lassign $change pin master
    puts "clock eco: $name ahead of $pin sized to $master"
    replace_cell $name $master
}
dict for {name below} $bypassed {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [tree_output $inst]
    set loads [input_loads $output]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    dict set nets [$input getName] $input
    puts "clock eco: $name taken out ahead of [llength $below] sinks"
}

# hold on the moved clocks
# a sink that takes delay loses as much hold on the paths into it
repair_timing -hold -hold_margin 0.02 -setup_margin 0.05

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

# routes of the changed nets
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
puts "clock eco: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/clock_eco/${to}_drc.rpt -verbose 1 -droute_end_iter 20
dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} {
        error "clock eco: net $name has no wire"
    }
}
check_antennas -report_file $build/reports/clock_eco/${to}_antennas.rpt
global_connect

write_stage $to
