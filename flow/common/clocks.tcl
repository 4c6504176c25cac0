# buffers between a clock port and its tree until the mean insertion at the
# slow corner reaches the target
proc lift_clock_root {clock target} {
    set port [get_ports $clock]
    set bterm [sta::sta_to_db_port $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set count 0
    while {[set mean [mean_clock_arrival $clock slow]] < $target - 0.1 && $count < 8} {
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_4 \
            -buffer_name ${clock}_root_lift -location $location
        estimate_parasitics -placement
        incr count
    }
    puts [format "%s: %d root buffers, mean insertion %.3f ns at the slow corner" $clock $count $mean]
}

# worst setup and hold slack of the link capture at both corners
proc report_link_capture {ports} {
    foreach scene {slow fast} {
        foreach check {max min} {
            set kind [expr {$check eq "max" ? "setup" : "hold"}]
            set slacks [lmap path [find_timing_paths -from [get_ports $ports] -path_delay $check -scenes $scene] {get_property $path slack}]
            if {![llength $slacks]} {
                puts "link capture $kind $scene: no path"
                continue
            }
            puts [format "link capture %s %s %.3f" $kind $scene [tcl::mathfunc::min {*}$slacks]]
        }
    }
}

# insertion and skew of a clock across the block at the slow corner: the
# top's registers and SRAM clock pins, and each partition's registers as its
# clock pin plus the insertion that its Liberty view gives
proc partition_insertion {clock} {
    set source [open $::partition_views/sdi_link_slow.lib]
    set text [read $source]
    close $source
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 4}]]
    set section [string range $text $start $end]
    set values {}
    foreach type {min max} {
        regexp "timing_type : ${type}_clock_tree_path;\\s*cell_rise.scalar.\\s*.\\s*values..(\[0-9.\]+)" $section -> value
        lappend values $value
    }
    return $values
}

proc report_block_clock {clock} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_full_name [lindex [get_property $pin clocks] 0]] eq $clock && ![string match *_gate.u_cell/CLK [get_full_name $pin]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set top_count [llength $arrivals]
    set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / $top_count}]
    foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    lassign [partition_insertion $clock] inner_min inner_max
    foreach pin [get_pins -quiet u_link*/$clock] {
        set arrival [get_property $pin arrival_max_rise]
        puts [format "%s: %s at %.3f ns, its registers %.3f to %.3f ns" $clock [get_full_name $pin] $arrival \
            [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]]
        lappend arrivals [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "%s: %d top registers at %.3f ns on average, block-wide insertion %.3f to %.3f ns, skew %.3f ns" \
        $clock $top_count $top_mean $low $high [expr {$high - $low}]]
}

# clock skew balanced by delay
# each subtree of the clock's tree whose latest sink is early by more than
# most of a step gets buffers in front of it, from the root down, so that
# every branch ends near the latest one. A partition's clock pin counts with
# the latest insertion of its Liberty view.
proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf_|dlygate|slgcp)} [[$inst getMaster] getName]]
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sink_arrival {iterm} {
    set inst [$iterm getInst]
    set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {[[$inst getMaster] getName] eq "sdi_link"} {
        set arrival [expr {$arrival + $::partition_latest}]
    }
    return $arrival
}

proc subtree_latest {net} {
    if {[dict exists $::subtree_cache $net]} {
        return [dict get $::subtree_cache $net]
    }
    set latest -1.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[tree_cell $inst]} {
            set out [tree_output $inst]
            if {$out ne "NULL"} {
                set latest [expr {max($latest, [subtree_latest $out])}]
            }
        } else {
            set latest [expr {max($latest, [sink_arrival $iterm])}]
        }
    }
    dict set ::subtree_cache $net $latest
    return $latest
}

proc delay_load {iterm gap} {
    set inst [$iterm getInst]
    set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set count 0
    while {$gap > 0.9} {
        insert_buffer -load_pins [get_pins $name] -buffer_cell sg13g2_dlygate4sd2_1 -buffer_name clock_delay -location $location
        set gap [expr {$gap - 0.45}]
        incr count
    }
    while {$gap > 0.08} {
        insert_buffer -load_pins [get_pins $name] -buffer_cell sg13g2_buf_4 -buffer_name clock_delay -location $location
        set gap [expr {$gap - 0.15}]
        incr count
    }
    return $count
}

proc balance_from {net target} {
    set added 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[tree_cell $inst]} {
            set out [tree_output $inst]
            if {$out eq "NULL"} {
                continue
            }
            set gap [expr {$target - [subtree_latest $out]}]
            if {$gap > 0.1 && [subtree_latest $out] > 0} {
                incr added [delay_load $iterm $gap]
            } else {
                incr added [balance_from $out $target]
            }
        } else {
            set gap [expr {$target - [sink_arrival $iterm]}]
            if {$gap > 0.1} {
                incr added [delay_load $iterm $gap]
            }
        }
    }
    return $added
}

# update is the command that brings the parasitics up to date after a pass
proc balance_clock {clock rounds {update {estimate_parasitics -placement}}} {
    set ::partition_latest 0.0
    if {[llength [get_cells -quiet u_link*]]} {
        lassign [partition_insertion $clock] earliest ::partition_latest
    }
    set root [[sta::sta_to_db_port [get_ports $clock]] getNet]
    set ::subtree_cache {}
    set target [subtree_latest $root]
    foreach round [lrange {1 2 3 4 5 6} 0 [expr {$rounds - 1}]] {
        set ::subtree_cache {}
        set added [balance_from $root $target]
        eval $update
        puts [format "%s balance round %d: target %.3f ns, %d delay cells" $clock $round $target $added]
        if {!$added} {
            break
        }
    }
}

# nets of a clock's tree, from its port through buffers, delay cells and gates
proc clock_tree_nets {clock} {
    set found {}
    set pending [list [[sta::sta_to_db_port [get_ports $clock]] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $found $net]} {
            continue
        }
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [tree_cell [$iterm getInst]]} {
                set out [tree_output [$iterm getInst]]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            }
        }
    }
    return [dict keys $found]
}
