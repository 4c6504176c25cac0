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
# far resets
# a reset_cross brings another domain's reset in on a clock edge, and except
# on the buffers' read sides, which take it as a synchronous clear, the
# registers behind it take it through their asynchronous clears. The timing
# graph leaves the clear-to-output arcs out unless told, so in func mode these
# paths are timed here with them, from each reset_cross's last stage through
# the clears to every register data pin that the change reaches (scan pins
# aside, which func mode does not use). Shift mode holds the resets inactive.
if {$mode eq "func"} {
    set stages {}
    foreach pin [get_pins -hierarchical *stage3*/CLK] {
        if {[regexp {(u_read_rst|u_write_rst|u_cross_rst_l|u_core_end_reset|u_ring_end_reset)\.stage3} [get_full_name $pin]]} {
            lappend stages $pin
        }
    }
    if {[llength $stages] != 14} {
        error "[llength $stages] far reset stages found, 14 expected"
    }
    set sta_preset_clear_arcs_enabled 1
    foreach check {max min} {
        set worst ""
        set count 0
        foreach path [find_timing_paths -from $stages -path_delay $check -group_path_count 100000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            if {[regexp {/(RESET_B|SET_B|SCD|SCE)$} [get_full_name $end]]} {
                continue
            }
            incr count
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        if {$worst eq ""} {
            error "no path from a far reset stage through a clear"
        }
        puts [format "farreset %s %.4f %d %s %s" $check [get_property $worst slack] $count \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        report_checks -path_delay $check -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
            -format full_clock_expanded > $::env(REPORT_DIR)/${mode}_${corner}_farreset_$check.rpt
    }
    set sta_preset_clear_arcs_enabled 0
}
puts "flat timing done"
