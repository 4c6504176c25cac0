set level badajoz
set clock_tree_built 1
source flow/common/setup.tcl
open_stage grt
estimate_parasitics -global_routing
global_route -start_incremental

# setup once more, then hold
# the first hold repair resized drivers on the mismatch log's entry nets,
# which left them weak on global-route parasitics (buf_1 on 0.36 pF, 1.6 ns),
# so setup is repaired again at full effort, and hold after it may not
# spend setup slack
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05

# scan inputs of the partitions
# a scan_in port runs straight to a partition pin whose view asks up to
# 1.9 ns of hold at the fast corner, the partition's own tree. Hold repair
# leaves these port-to-pin nets alone, so delay cells go in front of the pin
# until its hold is met. The nets are short, so estimates serve, and the
# global routes are brought up to date only once the cells are in.
proc hold_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -scenes fast]
    if {![llength $paths]} {
        return 1.0
    }
    return [get_property [lindex $paths 0] slack]
}

# the pins lie on the partitions' south edge, where the top has no rows, so
# the cells stand in the first rows above the partition, at the corner
# nearer to the pin. There the nets from the port and to the pin rise beside
# the partition: on run Y the cells stood above the pin, and the port's
# route went round the far side of the partition and back along its north
# edge, 2.0 mm on Metal2 and Metal3, which left the port's net at 1.036 ns
# against the 1.0 ns transition limit. The cells are made in the database,
# because insert_buffer with a location off the rows crashes the legalizer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set scan_delays 0
foreach pin [get_pins u_link*/scan_in*] {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set partition [[$iterm getInst] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$pin_x - [$partition xMin] < [$partition xMax] - $pin_x} {
        set x [expr {max([$partition xMin] - 5000, [$core xMin])}]
    } else {
        set x [expr {min([$partition xMax] + 5000, [$core xMax] - 5000)}]
    }
    set y [expr {[$partition yMax] + 8000}]
    set count 0
    while {[hold_slack $pin] < 0.1 && $count < 12} {
        set name scan_delay_$scan_delays
        set cell [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$cell findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$cell findITerm X] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        estimate_parasitics -placement
        incr count
        incr scan_delays
    }
    puts [format "%s: %d delay cells, hold %.3f ns" [get_full_name $pin] $count [hold_slack $pin]]
}
puts "scan input delay cells: $scan_delays"

detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt/congestion_repair2.rpt
check_antennas
global_connect
check_placement -verbose

write_stage repair

# reports
estimate_parasitics -global_routing
set stage repair
source flow/common/report.tcl
