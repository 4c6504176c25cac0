include = ["signoff/badajoz.limits.toml", "signoff/badajoz.feed.toml"]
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

# scan outputs get half a cclk period in func mode, like the scan inputs
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.762]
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

# each review finding's fix taken out again must fail the run that covers it
[[fault]]
patch = "tests/faults/r1_pop_in_flight.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/r2_no_high_water.patch"
fails = "bench:run/test=lock"

[[fault]]
patch = "tests/faults/r3_gate_pending.patch"
fails = "bench:run/test=ring,seed=3"

[[fault]]
patch = "tests/faults/r4_write_side_reset.patch"
fails = "bench:run/test=resets_link_core,seed=1"

[[fault]]
patch = "tests/faults/r5_head_behind.patch"
fails = "bench:run/test=lines"

[[fault]]
patch = "tests/faults/r6_status_next_line.patch"
fails = "bench:run/test=wrap"

[[fault]]
patch = "tests/faults/c1_no_tag_check.patch"
fails = "bench:run/test=lock"

[[fault]]
patch = "tests/faults/c2_drain_raster.patch"
fails = "bench:run/test=stop"

[[fault]]
patch = "tests/faults/c3_expected_kept.patch"
fails = "bench:run/test=lines"

[[fault]]
patch = "tests/faults/c4_no_late_busy.patch"
fails = "bench:run/test=ring,seed=3"

[[fault]]
patch = "tests/faults/c5_skew_head_arrival.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/c6_counters_unqualified.patch"
fails = "bench:run/test=stop"
