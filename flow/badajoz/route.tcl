set level badajoz
set clock_tree_built 1
source flow/common/setup.tcl
open_stage repair

# detailed route
file mkdir $build/reports/route
set route_args [list -output_drc $build/reports/route/drc.rpt -verbose 1]
detailed_route {*}$route_args

# antennas left by the router
# each round of diodes needs the router once more
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $build/reports/route/antennas.rpt
global_connect

write_stage route
