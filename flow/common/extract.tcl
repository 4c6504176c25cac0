# routed parasitics of a stage's database, for the clock ECO stages
# extracted in a session of their own, because detailed_route refused the
# wires of a database that had been extracted in the same session
# (DRT-1010, non-orthogonal wires on nets that the ECO did not touch)
set level $::env(LEVEL)
set clock_tree_built 1
source flow/common/setup.tcl
source flow/common/corner_parasitics.tcl
open_stage $::env(STAGE)
read_corner_parasitics $::env(NAME)
