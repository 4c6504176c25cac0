set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build build/flow/$level

# the partition's views: its final ones, from the layout after its clock ECO.
# The top's stages up to its antenna ECO read those of the partition as
# routed, ahead of that ECO, from the folder that PARTITION_VIEWS names.
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
} else {
    set partition_views build/flow/sdi_link
}
set macros [dict get {
    sdi_link {RM_IHPSG13_2P_256x32_c2_bm_bist}
    badajoz {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
} $level]

# libraries
# the SRAM views of the fast corner are characterized at -55 C
if {![info exists corners]} {
    set corners {slow fast}
}
set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
    foreach macro $macros {
        read_liberty -corner $corner $sram_dir/lib/${macro}_[dict get $sram_corner $corner].lib
    }
    if {$level eq "badajoz"} {
        read_liberty -corner $corner $partition_views/sdi_link_$corner.lib
    }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
}
if {$level eq "badajoz"} {
    read_lef $partition_views/sdi_link.lef
}

# the functional constraints, by default with scan_en and test_mode left
# free so that the chains' shift paths are timed and repaired with the rest
proc read_constraints {{scan_free 1}} {
    global level platform
    set ::time_scan_paths $scan_free
    read_sdc sdc/${level}_func.sdc
    source $platform/setRC.tcl
    # the kit's cells kept out of repair, as in the platform
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc open_stage {stage} {
    global build
    read_db $build/$stage.odb
    read_constraints
}

proc write_stage {stage} {
    global build
    write_db $build/$stage.odb
}
