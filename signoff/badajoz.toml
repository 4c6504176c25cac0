include = "signoff/badajoz.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/badajoz/synth.v"
odb = "build/flow/badajoz/final.odb"
gds = "build/flow/badajoz/final.gds"

# scan inputs get half a cclk period in func mode once the chains are stitched
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.762]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["sdc/badajoz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/badajoz_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "sdi_link"
lef = "build/flow/sdi_link/sdi_link.lef"
gds = "build/flow/sdi_link/final.gds"
lib = { slow = "build/flow/sdi_link/sdi_link_slow.lib", typical = "build/flow/sdi_link/sdi_link_typ.lib", fast = "build/flow/sdi_link/sdi_link_fast.lib" }
