include = "signoff/sdi_link.limits.toml"
design = "designs/sdi_link.json"

[files]
synth = "build/flow/sdi_link/synth.v"
odb = "build/flow/sdi_link/final.odb"
gds = "build/flow/sdi_link/final.gds"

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
