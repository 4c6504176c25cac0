source scripts/flat_view.tcl

proc matching {pins pattern} {
    set found {}
    foreach pin $pins {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    if {$found eq ""} {
        error "no pin matches $pattern"
    }
    return $found
}

set release_registers [matching [all_registers -data_pins] u_release.*]

# both sides of the loop
# pop runs from the heads of any partition into this partition's pop and
# flush inputs, release from this partition's heads into the release unit's
# own registers
foreach link {0 1 2 3} {
    set sides [dict create \
        pop [list -through $release_heads -through [release_commands $link]] \
        release [list -through [matching $release_heads u_link$link/*] -to $release_registers]]
    dict for {side ends} $sides {
        set path [find_timing_paths -path_delay max {*}$ends -group_path_count 1]
        if {$path eq ""} {
            error "no $side path of u_link$link"
        }

        # the report's search frees the path, so it is printed first
        set report $::env(REPORT_DIR)/release_path_u_link${link}_$side.rpt
        puts [format "loop %d %s %.4f %s %s %s" $link $side [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $report]
        report_checks -path_delay max {*}$ends -format full_clock_expanded -fields {slew cap input_pin net} \
            -digits 4 > $report
    }
}
puts "release path done"
