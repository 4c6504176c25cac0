set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)

# design, parasitics and constraints
# the top is the flat view, with the partition's netlist and parasitics in
# every copy. The partition is read from its own database under its own
# constraints, in openroad.
if {$level eq "badajoz"} {
    source scripts/flat_view.tcl
} else {
    set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $cell_lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
    read_db $::env(PARTITION_DB)
    read_spef $::env(PARTITION_SPEF)
    set clock_tree_built 1
    read_sdc sdc/sdi_link_$mode.sdc
    if {$::env(DOCTOR) ne ""} {
        source $::env(DOCTOR)
    }
}

# libraries and limits as loaded
# the clock-path limits are taken from the constraints as the tool holds
# them, written out again, because no command returns them
foreach library [get_libs *] {
    puts "library [get_property $library filename]"
}
set written $::env(REPORT_DIR)/${level}_${mode}_${corner}.sdc
write_sdc -no_timestamp $written
puts "constraints $written"

# macros
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    puts "macro [get_property $macro ref_name] [get_full_name $macro]"
}

# clock network
# the network holds every pin that a clock reaches through buffers,
# inverters, gates and muxes, up to the clock pins of registers and macros.
# A register clock pin that a clock reaches outside it is listed apart.
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![sta::is_clock $pin]} {
        if {[llength $clocks] && [get_property $pin is_register_clock]} {
            puts "outside [get_full_name $pin]"
        }
        continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set direction [get_property $pin direction]
    set net [$pin net]
    set driver [expr {$direction eq "output" && $net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1}]
    puts [format "clockpin %s %s %s %s %d %.4f %.4f %s" [expr {[llength $clocks] ? [join $clocks ,] : "-"}] \
        $cell [get_property $pin lib_pin_name] $direction $driver \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] [get_full_name $pin]]
}

# parasitics
# a clock net without parasitics would be timed as a bare pin
report_parasitic_annotation -report_unannotated
puts "clock slew done"
