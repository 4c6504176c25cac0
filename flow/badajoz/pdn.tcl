set level badajoz
source flow/common/setup.tcl
open_stage scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the TopMetal1 straps are the block's supply pins, on the tracks of the
# partitions' own straps (offset 14.88 + 19.32 um), so that the two grids
# join by overlap
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 74.88 -spacing 35.24 -offset 34.2 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps
# midway between two rails, as in the partition
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 120.96 -spacing 59.28 -offset 32.13
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# line buffer and error map macros
# their supply pins stand upright on Metal4 along the pin edge, so Metal5
# stripes cross them and rise to the TopMetal1 straps. A pair every 30 um
# (every 10 um before release 1.2) crosses each upright pin 12 or 13 times and
# leaves Metal5 over the macros to the global router, which in a trial route
# had at most one horizontal track a tile over the upper row.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} \
    -voltage_domains CORE -halo {5 5 5 5} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 30.0 -spacing 2.8 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# link partitions
# pdngen keeps the core straps off every macro, so each partition's supply
# straps get a top strap of their own right over them, carried 10 um past the
# partition's north edge into the core strap above
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdi_link"} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] must stand in R0"
    }
    set origin [$inst getLocation]
    set top_edge [[$inst getBBox] yMax]
    set height [[$inst getMaster] getHeight]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set swire [lindex [[$iterm getNet] getSWires] 0]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $top_layer || [$box yMax] - [$box yMin] != $height} {
                    continue
                }
                odb::dbSBox_create $swire $top_layer \
                    [expr {[lindex $origin 0] + [$box xMin]}] [expr {[lindex $origin 1] + [$box yMin]}] \
                    [expr {[lindex $origin 0] + [$box xMax]}] [expr {$top_edge + [ord::microns_to_dbu 10]}] STRIPE
            }
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
