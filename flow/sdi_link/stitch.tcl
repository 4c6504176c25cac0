set level sdi_link
source flow/common/setup.tcl
open_stage gpl

# two chains on lclk, one on cclk and one on rclk, with their ports on the
# south edge beside the link pins
set chains {0 lclk 1 lclk 2 cclk 3 rclk}
set port_edge south
source flow/common/stitch.tcl

write_stage stitch
