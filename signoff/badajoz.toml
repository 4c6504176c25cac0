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

# The kit's extra rule decks are left out at the top, as the command's
# release bars leave them out above 10,000 cells: with them the top's drc
# had not ended after more than two hours on run J, where its front, wells
# and two of the extra decks had ended without a marker. The main rules run
# in full, and the partition runs the extra decks as well.
[decks]
extra_rules = false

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
lef = "build/flow/sdi_link/sdi_link_antenna.lef"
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

[[fault]]
patch = "tests/faults/e1_parity_accumulators.patch"
fails = "bench:run/test=stall"

# the FLUSH_LINK2 register reading another slice of the counters; only the
# flush counter part of the errors run flushes link 2
[[fault]]
patch = "tests/faults/m1_flush_link2_slice.patch"
fails = "bench:run/test=errors"

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after floorplan and its chains stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "core and ring resets asserted asynchronously and released through reset synchronizers on the ungated cclk and rclk"

# the partitions are macros here, so a path that ends at one of their pins is
# listed as other and checked by the partition's own run
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["link*_rst_n"]
to = ["u_link*.link_rst_n"]
reason = "link reset wired straight to its partition, where it reaches only the reset synchronizers that the partition's crossings check lists; make reset-reach traces it through the partition's netlist and the top's and finds no register of another domain that it reaches between clock edges"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["link*_rst_n"]
to = ["u_ring.u_link_reset_sync.stage1"]
reason = "link resets taken into cclk by the synchronizer that keeps the core gate open while one is seen, so that the partitions' read sides clear on cclk edges"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_ring.u_core_reset.stage2", "u_ring.u_ring_reset.stage2"]
to = ["u_link*.core_rst_n", "u_link*.ring_rst_n"]
reason = "synchronized core and ring resets, which each partition takes only through its reset synchronizers; make async-pins traces core_rst_n in the partition netlist to those synchronizers alone"

[[crossing]]
scheme = "other"
from = ["u_ring.control_run"]
to = ["u_link*.analysis_run"]
reason = "analysis run bit wired straight to each partition's lclk run synchronizer, the only pin that it reaches there by make async-pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.control_run"]
to = ["u_ring.u_run_sync.stage1"]
reason = "analysis run bit, a register setting, taken into cclk through the run synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle", "u_ring.ack_toggle"]
reason = "toggle handshake of the top node's access to cclk registers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_kind", "u_ring.request_address"]
reason = "kind and address are written with the request toggle and held until the acknowledge returns, and the cclk end uses them only while the synchronized request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_result"]
reason = "read value written with the acknowledge toggle and held until the next request, taken into rclk when the synchronized acknowledge ends the wait"

[[crossing]]
scheme = "qualified"
from = ["u_ring.control_pattern", "u_ring.flat_y", "u_ring.flat_c"]
reason = "pattern and flat-field settings taken into cclk only on the synchronized rising edge of the run bit, which follows the write that sets it by a few cclk cycles, long before another ring frame can change them"
