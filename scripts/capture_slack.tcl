source scripts/flat_view.tcl

# link capture window
# the data is valid from WINDOW_BEFORE ns before to WINDOW_AFTER ns after the
# lclk edge at the port, so the delays count from the ideal edge there
set before $::env(WINDOW_BEFORE)
set after $::env(WINDOW_AFTER)
foreach link {0 1 2 3} {
    set ports [get_ports link${link}_data*]
    set period [get_property [get_clocks lclk$link] period]
    set_input_delay -clock lclk$link -max [expr {$period - $before}] $ports
    set_input_delay -clock lclk$link -min $after $ports

    foreach check {max min} {
        set paths [find_timing_paths -from $ports -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
        foreach path $paths {
            puts [format "capture %d %s %.4f %s %s" $link $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    report_checks -from $ports -path_delay min_max -format full_clock_expanded -fields {slew cap} \
        > $::env(REPORT_DIR)/capture_link${link}_$corner.rpt
}
puts "capture slack done"
