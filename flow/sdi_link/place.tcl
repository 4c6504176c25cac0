set level sdi_link
source flow/common/setup.tcl
open_stage stitch
source flow/common/port_buffers.tcl

# electrical repair
# with margins, because sign-off extracts 12% more capacitance at the slow
# corner than the flow's estimates
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_last_gasp
detailed_placement
check_placement -verbose

# diodes at the scan inputs and the link reset
# the top drives the scan inputs from its rows above the partition, and takes
# the link reset to a synchronizer there as well, about 600 um of wire away,
# and it has no row near these pins on the partition's south edge for a diode
# of its own. The diodes appear in the abstract's ANTENNADIFFAREA.
source flow/common/pin_diodes.tcl
place_port_diodes [concat [lmap port [get_ports scan_in*] {get_full_name $port}] link_rst_n] port_diode
check_placement -verbose

# supplies of the cells added by repair
global_connect

write_stage place
write_def $build/place.def

# reports
estimate_parasitics -placement
set stage place
source flow/common/report.tcl
