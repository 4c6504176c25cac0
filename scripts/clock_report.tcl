source scripts/flat_view.tcl

# sinks of each clock
# clock gates are nodes of the tree and not sinks. Every sink takes the
# rising edge, as no constraint inverts a clock.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        dict set sinks [get_full_name $pin] $pin
    }
}

set clock_of {}
foreach {name pin} $sinks {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $cell]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    if {[llength $clocks] > 1} {
        error "$name is reached by [llength $clocks] clocks"
    }
    dict set clock_of $name [get_name $clocks]
}

# clock trees
# each tree is walked from its port through the timing graph, which crosses
# the partition pins, so that every sink gets the driver pin of its net and
# every driver pin the one above it. The common-path credit of two sinks is
# taken at the last driver pin that they share.
proc arrivals {pin} {
    return [format "%.4f %.4f" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc edges_from {pin roles} {
    set found {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in $roles} {
                lappend found [$edge to_pin] [$edge sense]
            }
        }
        $edges finish
    }
    return $found
}

set reached {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set root [lindex [get_property $clock sources] 0]
    set root_pin [sta::find_pin [get_full_name $root]]
    puts "node $clock_name [arrivals $root_pin] - [get_full_name $root_pin]"
    set pending [list [list $root_pin 0]]
    set visited {}
    while {[llength $pending]} {
        lassign [lindex $pending end] driver inverted
        set pending [lrange $pending 0 end-1]
        set driver_name [get_full_name $driver]
        foreach {load -} [edges_from $driver wire] {
            set load_name [get_full_name $load]
            if {[dict exists $visited $load_name]} {
                error "the $clock_name tree reaches $load_name twice"
            }
            dict set visited $load_name 1
            if {[dict exists $clock_of $load_name]} {
                if {[dict get $clock_of $load_name] ne $clock_name} {
                    error "$load_name is on the $clock_name tree but timed on [dict get $clock_of $load_name]"
                }
                if {$inverted} {
                    error "$load_name takes an inverted $clock_name"
                }
                set place [expr {[regexp {^(u_link\d)/} $load_name -> partition] ? $partition : "top"}]
                set cell [get_property [get_cells -of_objects $load] ref_name]
                set kind [expr {[string match RM_IHPSG13_* $cell] ? "macros" : "flops"}]
                if {$kind eq "flops" && [string match u_link*/u_capture.captured* $load_name]} {
                    set kind capture
                }
                puts "sink $clock_name $place $kind [arrivals $load] $driver_name $load_name"
                dict set reached $load_name 1
                continue
            }
            foreach {output sense} [edges_from $load combinational] {
                if {![sta::is_clock $output]} {
                    continue
                }
                set output_name [get_full_name $output]
                if {[dict exists $visited $output_name]} {
                    error "the $clock_name tree reaches $output_name twice"
                }
                dict set visited $output_name 1
                puts "node $clock_name [arrivals $output] $driver_name $output_name"
                lappend pending [list $output [expr {$inverted ^ ($sense eq "negative_unate")}]]
            }
        }
    }
}

foreach name [dict keys $clock_of] {
    if {![dict exists $reached $name]} {
        error "$name has the clock [dict get $clock_of $name] but no path from its port in the tree"
    }
}
puts "clock report done"
