set level sdi_link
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
# the rails run horizontally like Metal5, so they rise straight to TopMetal1.
# The TopMetal1 straps are the partition's supply pins, and their pitch of
# 74.88 um is the partition pitch of 1123.2 um over 15, so the top's straps at
# the same pitch lie on them in every copy.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 74.88 -spacing 35.24 -offset 19.32 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps
# the offset is taken to a strap's centre line and puts it midway between two
# rails. A strap closer to a rail of the other net blocks that rail's via
# stack to TopMetal1 (PDN-0179).
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 120.96 -spacing 59.28 -offset 32.13
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# elastic buffer macros
# their supply pins stand upright on Metal4 along the pin edge, so Metal5
# stripes cross them and rise to the TopMetal1 straps
define_pdn_grid -macro -name sram -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -halo {5 5 5 5} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 10.0 -spacing 2.8 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
