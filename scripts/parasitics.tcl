set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kind $::env(KIND)

read_db $::env(DB)

# libraries of the slow corner, which the estimate needs only to build the
# timing graph
if {$kind ne "extract"} {
    read_liberty $cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master [[ord::get_db] getLibs] {
        foreach cell [$master getMasters] {
            set name [$cell getName]
            if {[string match RM_IHPSG13_* $name]} {
                read_liberty $sram_lib/${name}_slow_1p08V_125C.lib
            } elseif {$name eq "sdi_link"} {
                read_liberty build/flow/sdi_link/sdi_link_slow.lib
            }
        }
    }
}

# parasitics
# the kit's extraction rules hold one process corner, so the extracted
# network is nominal RC at every timing corner
if {$kind eq "extract"} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $::env(SPEF)
} else {
    # a database with global routes is estimated from them, else from the
    # placement
    set kind placement
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]]} {
            set kind global_routing
            break
        }
    }
    puts "estimate from $kind"
    source $platform/setRC.tcl
    estimate_parasitics -$kind -spef_file $::env(SPEF)
}

if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    write_verilog $::env(NETLIST)
}
