include = "signoff/sdi_link.limits.toml"
design = "designs/sdi_link.json"

[files]
synth = "build/flow/sdi_link/synth.v"
odb = "build/flow/sdi_link/final.odb"
gds = "build/flow/sdi_link/final.gds"

# partition port budgets, derived from the top's release budget
[[timing.port]]
name = "link_data*"
modes = ["func"]
input_ns = [2.4, 10.868]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "buf_*"
modes = ["func"]
input_ns = [0.0, 8.238]
output_ns = [0.0, 8.238]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_busy"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.762]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["sdc/sdi_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sdi_link_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's macros, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the ring reset arrives synchronized to rclk by the top and resets the ring
# node's rclk flops directly, so it has a port budget like the ring inputs
[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["analysis_run"]
reason = "the top's analysis run bit, a static setting, enters lclk through the run synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.write_gray", "u_ebuf.release_gray"]
reason = "Gray-coded buffer pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.mark"]
reason = "line-start toggle, one change per line"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "toggle handshake of the ring node's lclk register access"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.divider"]
reason = "lclk divided by 16, sampled by the lclk-present detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.link_run"]
reason = "the link's run bit, a static setting"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.lclk_ready"]
reason = "the lclk end's readiness (the link out of reset and the lclk end out of the ring reset), taken into rclk so that an access to a link in reset ends with status 81"

[[crossing]]
scheme = "qualified"
from = ["u_ring.select"]
reason = "register select held by the ring node until the acknowledge returns; taken in lclk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.response"]
reason = "read value held in lclk until the next request; taken in rclk on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["link_rst_n", "core_rst_n"]
reason = "resets asserted asynchronously and released through reset synchronizers in their own domains, and in the other domain taken by the first stage of a reset synchronizer whose two later stages bring them in on clock edges"

# the ring reset is synchronous to rclk, where it clears the ring node directly;
# only its way into lclk is a crossing
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_clocks.u_cross_rst_l.stage1"]
reason = "the ring reset clears the first stage of the lclk end's reset synchronizer, whose two later stages bring it into lclk on clock edges"
