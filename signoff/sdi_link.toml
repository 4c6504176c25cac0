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
