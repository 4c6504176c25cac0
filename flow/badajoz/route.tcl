set level badajoz
set clock_tree_built 1
source flow/common/setup.tcl
open_stage repair

# TopMetal1 tracks
# the kit's 2.28 um pitch is below the layer's 1.64 um width plus 1.64 um
# spacing, so wires on neighbouring tracks break spacing. On those tracks
# the router was still at 4,568 violations after seven passes, 2,475 of
# them on TopMetal1. Every other track is kept.
set block [ord::get_db_block]
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer TopMetal1]]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 4.56 -y_offset 1.64 -y_pitch 4.56

# detailed route
# the router stops after 40 passes, so that a route that does not converge
# still leaves a database and its markers for sign-off
file mkdir $build/reports/route
set route_args [list -output_drc $build/reports/route/drc.rpt -drc_report_iter_step 4 -verbose 1 -droute_end_iter 40]
detailed_route {*}$route_args
write_db $build/route_detailed.odb

# antennas left by the router
# each round puts a diode beside every pin over its ratio and routes again
source flow/common/diodes.tcl
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
    place_violation_diodes $build/reports/route/antennas_$antenna_round.rpt route_diode_$antenna_round
    detailed_route -output_drc $build/reports/route/drc_antennas.rpt -verbose 1 -droute_end_iter 20
    incr antenna_round
}
check_antennas -report_file $build/reports/route/antennas.rpt
global_connect

write_stage route
