set report_dir $build/reports/$stage
file mkdir $report_dir

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst slack of each clock
foreach {check scene} {max slow min fast} {
    set worst {}
    foreach path [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1] {
        set clock [get_full_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
    }
    dict for {clock slack} $worst {
        puts "worst [expr {$check eq "max" ? "setup" : "hold"}] slack $scene $clock [format %.3f $slack]"
    }
}
report_tns -max
report_tns -min

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $report_dir/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 > $report_dir/hold_fast.rpt

# worst setup paths by unit
# a register's unit is the first instance of its name, so that the long
# paths can be read per RTL module
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    if {[regexp {^([^./]+)[./]} $name -> unit] && [string match u_* $unit]} {
        return $unit
    }
    return top
}
set units {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 3.0] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $units $key]} {
        dict set units $key [list $slack 0 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {$slack < 0} {
        dict set units $key [lreplace [dict get $units $key] 1 1 [expr {[lindex [dict get $units $key] 1] + 1}]]
    }
}
set by_unit [open $report_dir/paths_by_unit.txt w]
puts $by_unit [format "%-40s %8s %8s  %s" "from -> to" "wns" "failing" "worst path"]
foreach key [lsort -command {apply {{a b} {
    upvar units units
    expr {[lindex [dict get $units $a] 0] < [lindex [dict get $units $b] 0] ? -1 : 1}
}}} [dict keys $units]] {
    lassign [dict get $units $key] slack failing from to
    puts $by_unit [format "%-40s %8.3f %8d  %s -> %s" $key $slack $failing $from $to]
}
close $by_unit
