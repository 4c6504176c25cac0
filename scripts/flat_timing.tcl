source scripts/flat_view.tcl

# whole design
# a search frees the paths of the one before, so each list is read at once
foreach check {max min} {
    foreach path [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        puts [format "failing %s %.4f %s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -path_delay $check -group_path_count 5 -sort_by_slack] {
        puts [format "path %s %.4f %s %s" $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay $check -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
        > $::env(REPORT_DIR)/${mode}_${corner}_$check.rpt
}

# release path
# from the head registers of any partition through the top's release logic
# into the pop and flush registers of each partition
foreach link {0 1 2 3} {
    set commands [release_commands $link]
    foreach check {max min} {
        set path [find_timing_paths -path_delay $check -through $release_heads -through $commands -group_path_count 1]
        if {$path eq ""} {
            error "no release path into u_link$link"
        }
        puts [format "release %d %s %.4f %s %s" $link $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report_checks -path_delay $check -through $release_heads -through $commands -format full_clock_expanded \
            > $::env(REPORT_DIR)/${mode}_${corner}_release${link}_$check.rpt
    }
}
# link data inputs
# budgets count from the mean lclk arrival at the link's own registers, as
# the partition's constraints count them
foreach link {0 1 2 3} {
    set inputs [get_ports "link${link}_data\[*\]"]
    foreach check {max min} {
        set path [find_timing_paths -path_delay $check -from $inputs -group_path_count 1]
        if {$path eq ""} {
            error "no path from link${link}_data"
        }
        puts [format "linkdata %d %s %.4f %s %s" $link $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
puts "flat timing done"
