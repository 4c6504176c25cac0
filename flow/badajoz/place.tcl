set level badajoz
source flow/common/setup.tcl
open_stage stitch

# buffers of global placement
# removed, so that the row crossings below start from their registers
remove_buffers
source flow/common/port_buffers.tcl

# electrical repair
# with margins, because sign-off extracts 12% more capacitance at the slow
# corner than the flow's estimates. Repair against the 1.0 ns transition
# limit made no progress in ten minutes on this placement, so it runs in two
# rounds: the first against the tables' own 2.5 ns, which builds the fanout
# trees and buffers wires longer than 400 um, and the second against the
# constraints' limit, which then has about forty nets to mend.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
source flow/badajoz/crossings.tcl
global_connect
estimate_parasitics -placement
set_max_transition 2.5 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 400
set_max_transition 1.0 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair
# pins are not swapped and gates not cloned, here and in the later stages,
# since either would reconnect the closed nets of the row crossings
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose

# supplies of the cells added by repair
global_connect

write_stage place
write_def $build/place.def

# reports
estimate_parasitics -placement
set stage place
source flow/common/report.tcl
