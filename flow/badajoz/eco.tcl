set level badajoz
set clock_tree_built 1
source flow/common/setup.tcl
open_stage route

# parasitics of the routes
# estimates stay set for the nets that the repair changes, and the routed
# nets take the extracted figures
estimate_parasitics -placement
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routes.spef

# each corner with its own wire capacitance
# 12% above nominal at the slow corner and 12% below at the fast one, as
# sign-off extracts them. With the nominal figures at both corners, the
# final layout came out 0.305 ns short of setup in the flow and 1.009 ns
# short at sign-off.
set nominal [open $build/eco_routes.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [open $build/eco_routes_$corner.spef w]
    puts -nonewline $scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $scaled
    read_spef -corner $corner $build/eco_routes_$corner.spef
}
unset text
set stage eco_before
source flow/common/report.tcl

# cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the routes
# after routing, weak drivers on nets that came out longer than estimated
# cost up to 1.3 ns on the line-buffer writer's data selects. Every net is
# routed again below, so a repaired net can come out longer once more: with
# 20% margins and 0.1 ns of setup margin, a buf_1 left on a 0.30 pF net of
# the writer gave 1.41 ns and -0.305 ns on the final layout. The margins
# also cover the 12% more capacitance that sign-off extracts at the slow
# corner.
global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 35
repair_timing -setup -setup_margin 0.5 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.1 -setup_margin 0.05
detailed_placement
check_placement -verbose

# wires
# every signal wire is routed again on the updated guides: with only the
# changed nets' wires removed, the router met wires of the SRAM pins' nets
# that it cannot read back (DRT-1010, a non-orthogonal segment on Metal2)
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
set rewired 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: $changed cells new, resized or moved, $rewired nets routed again"
global_route -end_incremental

# detailed route
file mkdir $build/reports/eco
detailed_route -output_drc $build/reports/eco/drc.rpt -verbose 1 -droute_end_iter 40
# antennas
# one round of diodes left a net over the ratio on the final layout, so the
# repair is tried again while any remains
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
    repair_antennas sg13g2_antennanp -iterations 3
    detailed_route -output_drc $build/reports/eco/drc_antennas.rpt -verbose 1 -droute_end_iter 20
    incr antenna_round
}
check_antennas -report_file $build/reports/eco/antennas.rpt
global_connect

write_stage eco
