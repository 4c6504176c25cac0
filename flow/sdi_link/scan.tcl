set level sdi_link
source flow/common/setup.tcl
open_stage floorplan

# scan flops
# scan_replace fails on this kit once the power grid exists, so the flops are
# swapped here, and the chains are stitched after placement
set_dft_config -clock_mixing no_mix
scan_replace

report_design_area
write_stage scan
