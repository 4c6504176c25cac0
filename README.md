# Badajoz-SDI

Badajoz-SDI is a quad-link 3G-SDI (2160p60) video analyzer block in IHP
SG13G2. Four hardened link partitions (`sdi_link`, placed as `u_link0` to
`u_link3`) decode the links' scrambled NRZI streams, align on timing
references, check line CRCs and ancillary checksums and fill elastic buffers.
The top (`badajoz`) releases the four buffers together, rebuilds raster order
through a ten-macro line buffer, compares every sample with a regenerated test
pattern, keeps a mismatch log and one error record per line pair, and sends
the raster out at 16 samples a cycle on a 105 MHz core clock. A daisy-chained
register ring on a 25 MHz clock reaches configuration, counters, the log and
the error map.

![Top level after routing, signal wires only](runs/badajoz_signals_small.png)

## Status

RTL, testbench, reference model, constraints and both layouts are complete.
The RTL is frozen (plan, section RTL freeze) with four later changes, each
listed there with its reason. The last one settles the error record: an
aborted pair's record now names each link that broke it and the kind of
each break (interface specification, sections Release and Error map), in
place of a truncation field that no pair could set.

The figures below come from two layouts. The partition `sdi_link` is run I
(run record r22), whose RTL has not changed since. The top `badajoz` is run
J (run record r25), built from an empty folder on the RTL with the break
fields at commit 0f9e053.

The partition ends SIGNOFF OPEN at commit cee04fa: 28 checks pass, and
only mutants is open (24 of 30 caught, bar 26). Its six survivors change no
port at the specified clock rates: `make proofs` proves three of them
unreachable, and the project's four-state checks `make clock-gating` and
`make reset-known` catch two more, which signoff's bench cannot see because
it may not reach inside the design. The top levels check stays open while
the partition is OPEN.

The top's sign-off on run J ran in three `--only` parts, so each ends
PARTIAL or FAIL and none gives the top's verdict: the RTL checks at commit
0f9e053 while the layout was built, then drc in one run and every other
check in another. The RTL part passes all six of its checks, mutants among
them: the top's sample now meets its bar. The layout part passes 19
checks, among them lvs, routing, gatesim, ir and power. Setup is met at
every corner (+0.298 ns at the slow corner) and functional hold too
(+0.036 ns), and slew and capacitance are within their limits. The antenna
check fails on two nets that the eco stage's diode rounds did not bring
under their ratio (pending; an ECO is next). Slack and electrical are open
on the two items that the partitions' abstracts hide from the check (port
buffers, and shift-mode hold on the link data inputs), each with a project
check in its place, and goals could not read the bench figure that only
the RTL part measures. Drc had not ended at this commit; its front, wells
and two of its six extra decks had ended with no marker. The project's
flat timing across both levels meets setup and hold in both modes at both
corners (+0.249 ns and +0.036 ns).

The design is not signed off. Only SIGNOFF PASS from `signoff` is signed
off.

| level | cells after synthesis | placed cells | outline (um) | utilization |
|---|---|---|---|---|
| `sdi_link` | 8,078 (plan 14,000) | 10,291 in the routed netlist | 1,093.92 x 616.56 | 52.7% at placement; 184,818 um2 of cells routed |
| `badajoz`, own logic, `LOG_DEPTH` 16 | 39,633 (plan 16,500) | 45,074 after the eco stage | 4,492.32 x 2,246.16 | 52.2% flat at placement; 754,894 um2 of cells routed |

Open items (each also in `signoff/pending` where a check fails):

| item | state |
|---|---|
| `sdi_link` mutants | 24 of 30 (bar 26), 18 of 20 in control logic. Survivors 20, 21 and 29 are proved unreachable (`make proofs`). Survivor 15 (the lclk gate held open by its test enable) is caught by `make clock-gating`, and survivor 14 (a request synchronizer stage without reset) by `make reset-known`; at the ports the open gate only moves a stopped link's ring response one `rclk` cycle earlier at some clock phases, for which the specification gives no latency. Survivor 10 (the read-side reset released one `cclk` cycle early) is undecided: no port differs at the specified clock rates, with 2.3 ns to spare, and no tool proof was found |
| top levels | open while the partition's run is OPEN |
| top antennas | two nets over their ratio on run J: `raster_data[88]` on Metal2 at `u_compare.actual[88]` (619, at most 200) and `net23410` on Metal3 at the output buffer `output17214` (248). The eco stage's diode rounds did not bring them under; an ECO on the routed database is next |
| top sign-off in one run | the layout part, the RTL part and drc of run J ran as three `--only` runs; a whole run with `--record` is still to come |
| integration notes | their figures (IR drop, insertion, capture slack, idle power, scan shift) are of run I, and the hand-off views under `build/handoff/` were rebuilt on run J (`make handoff RUN=J`, `check-lef` and `check-liberty` pass) |
| top port buffers (tool) | `signoff` counts the top ports wired straight to a partition as unbuffered, because the partition's abstract hides its own port buffers. `make partition-ports` stands in: one buffer behind each of the 187 partition ports that the top wires to its own ports (187 of 187) |
| link data hold in shift mode (tool) | `signoff` takes the shift budget against `lclk` at the top, where it has no registers, and finds up to 0.561 ns (slow corner; 0.456 ns typical, 0.375 ns fast) of hold missing at the partitions' pins. `make flat-timing` stands in, with the budget counted from the mean `lclk` arrival at each link's registers, as the partition counts it: +1.591 ns slow and +0.601 ns fast on every link |
| release 1.0 | not made: `make signoff` from a clean checkout has not been run on these layouts |

## Targets and results

Every top figure is of run J (commit 0f9e053) and every partition figure
of run I (sign-off at commit cee04fa), from `signoff` or from the
project's scripts on the same layouts with sign-off's extracted parasitics.

| target | limit | measured | source |
|---|---|---|---|
| raster throughput | 960 cycles per line pair | 960 | bench `workload`, `FIGURE line_pair_cycles` |
| bench, coverage, top | every run passes, 90% lines and branches | 20 of 20 items; 99.05% lines, 98.95% branches | top sign-off, RTL part |
| bench, coverage, partition | the same | 17 of 17 items; 98.2% lines, 97.3% branches | `sdi_link` sign-off |
| mutants, top draw | 85% of 30, 70% of 20 in control | bar met (survivors 2, 8, 21, 23), control 16 of 20 | top sign-off, RTL part |
| mutants, partition draw | the same | 24 of 30 (open), 18 of 20 | `sdi_link` sign-off |
| planted review faults | each fails its run | 12 of 12 | top sign-off, RTL part |
| gate-level bench | every run from every start | 24 of 24 at each level | both sign-offs |
| root clock gating | each gated clock stops as the interface specification says | pass, and every bad input fails | `make clock-gating` |
| registers known after each reset | every register that a reset clears, four-state | pass, and both bad inputs fail | `make reset-known` |
| scan shift, partition | every chain flushes | 4 chains, 2,385 bits in 961 cycles, PASS; also with the link data at X | scan-shift scripts |
| scan shift, top | every chain flushes | 20 chains, 32,467 bits in 2,196 cycles, PASS | scan-shift script |
| partition setup and hold, routed, all corners | not negative | setup +0.268 ns, hold +0.038 ns | `sdi_link` sign-off |
| top setup, all corners | not negative | +0.298 ns at the slow corner (func) | top sign-off |
| top hold, all corners | not negative | func +0.036 ns (fast); shift -0.561 ns on the link data inputs (pending, tool) | top sign-off |
| flat setup and hold | not negative | setup +0.249 ns (`u_link2` head count into `u_release.pops`), hold +0.036 ns (fast) | flat-timing script |
| link data hold in shift mode, flat | not negative | +1.591 ns slow, +0.601 ns fast on every link | flat-timing script |
| outline | the die-area goal, 9.95 to 10.25 mm2 (partition 0.665 to 0.690 mm2) | 4,492.32 x 2,246.16 um (10.09 mm2); partition 1,093.92 x 616.56 um | both sign-offs |
| starting utilization | 52% | partition 52.7%, top 52.2% flat | floorplan check |
| link capture, slow and fast | setup and hold in the window | setup 2.115 / 2.224 ns, hold 1.559 / 1.954 ns, every link | capture-slack script |
| lclk insertion and skew | 4.6 ns, 0.5 ns | 2.631 ns, 0.200 ns; capture flops within 0.180 ns | clock-report script |
| cclk insertion and skew, block-wide | 5.1 ns, 0.7 ns | 4.120 ns, 0.442 ns | clock-report script |
| idle power | at most 15% of full load | 2.11% (2.248 of 106.30 mW of standard-cell power, typical corner) | power-ratio script |
| power, workload | reported | 112.64 mW, the run's own total (the top's cells and macros, and each partition with its own run's 14.30 mW) | top sign-off |
| static IR drop, partition | 1% of the 3% per rail | 0.55% | `sdi_link` sign-off |
| static IR drop, top | 2% | 0.08% (VSS 0.95 mV; VDD 0.07%, 0.86 mV), from the 826 VDD and 840 VSS feed points of the integration notes | top sign-off |
| top slew, capacitance | none over | none over | top sign-off |
| top antennas | none over | 2 nets over (pending) | top sign-off |
| drc | no violation | partition pass; top still running at this commit, with its front, wells and two of six extra decks ended without a marker | both sign-offs |
| lvs | clean | partition pass; top pass | both sign-offs |
| sign-off | SIGNOFF PASS at both levels | partition OPEN (mutants); top not run whole on run J, its two parts fail antenna and leave two tool rows and levels open | both sign-offs |

## Tools

The project needs the machine's `signoff` command (the sign-off checks), and
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog 13, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). The
reference model's tests use Python 3 and pytest.

## Test command

    make ci

runs the reference model's tests, `signoff run` with
`lock,design,bench,coverage,mutants` at the top and
`lock,design,bench,coverage` for the partition, the partition through
placement with its constraint and supply checks, the floorplan and scan check
on the placed partition with its bad inputs, the four-state reset, clock
gating and reset-known checks with their bad inputs, and `signoff run
--early` on both levels. It ends with a line
`N passed, N failed`. CI runs it as `bash .ci/run`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file; `badajoz.v` is the top, `sdi_link.v` the partition |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | bit-exact Python reference model, its tests and the golden file generator |
| `tests/` | generated golden files (`tests/cases/golden`), bad inputs for the project's checks, planted faults |
| `sdc/` | constraints for each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages of each level |
| `signoff/` | sign-off configurations, the locked limits and the open items (`pending`) |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Make targets

| target | result |
|---|---|
| `synth-sdi_link`, `synth-badajoz` | netlists under `build/flow/LEVEL/` |
| `floorplan-LEVEL`, `scan-LEVEL`, `pdn-LEVEL`, `gpl-LEVEL`, `stitch-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL`, `gds-LEVEL` | a database after each stage (the top also has `build/flow/badajoz/repair.odb` between global and detailed routing, and `eco.odb`, a repair on the routed database routed again, then a last repair on the new routes with only its nets routed again, before `final`) |
| `abstract-sdi_link` | the partition's LEF and Liberty (slow, typical, fast) for the top |
| `handoff RUN=I` | the hand-off views of both levels and their manifests under `build/handoff/`, from the layouts of the named run |
| `abstract-badajoz` | the top's LEF and Liberty views of the hand-off |
| `check-lef`, `check-liberty` and their `-bad` targets | the hand-off LEF held to its database and GDS, and the top's Liberty to flat timing at its ports |
| `images` | the layout pictures in `runs/` |
| `ci-place`, `check-floorplan`, `test-checks` | the placement, floorplan and scan checks and their bad inputs |
| `xcheck`, `xcheck-bad` | the four-state reset check and its bad input |
| `clock-gating`, `reset-known` and their `-bad` targets | four-state checks that every root clock stops as the interface specification says, and that every register a reset clears is known through each reset |
| `proofs`, `proofs-bad` | proofs that mutation survivors reach no output, and their bad inputs |
| `integration-tables` | the pin, scan chain and edge clearance tables and the ring latency of the integration notes |
| `scan-shift`, `scan-shift-bad` | the scan shift simulation through every chain and its bad input |
| `clock-report`, `capture-slack`, `flat-timing`, `power-ratio` and their `-bad` targets | the targets that `signoff` does not measure |
| `partition-ports`, `scan-shift-link-x` and their `-bad` targets | the checks that stand in for two items that the partitions' abstracts hide from `signoff` at the top |
| `log-cosim`, `log-cosim-bad` | the mismatch log against its version before the slot packing, and the bad input |
| `early` | `signoff run --early` on both levels |
| `signoff` | both levels to GDS, `signoff run` on each, the project's own checks, the hand-off views and their checks |
| `ci` | everything CI runs |

`build/` holds every product and is never committed.
