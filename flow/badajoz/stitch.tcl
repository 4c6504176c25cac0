set level badajoz
source flow/common/setup.tcl
open_stage bands

# the top's own chains, three on cclk and one on rclk, with their ports on
# the west edge. Chains 0 to 15 pass through the partitions, which carry
# their own.
set chains {16 cclk 17 cclk 18 cclk 19 rclk}
set port_edge west
source flow/common/stitch.tcl

write_stage stitch
