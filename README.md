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

RTL, testbench, reference model and constraints are complete, and the RTL
is frozen (plan, section RTL freeze), with three later changes. Two came
from the top's sign-off reports: every root clock gate also opens while its
domain is in reset, and the mismatch log packs a beat's mismatches ahead of
its beat register. Both levels were rebuilt from RTL to GDS after them (run
record r18), and the top's eco stage then gained a last repair on its own
routes (run record r19). The third came from a failing bench run: a link's
run start is held for six `lclk` cycles, so that a timing reference held in
its pipeline across a stop no longer counts towards lock (run record r21).
Both levels were then built again from an empty build folder to GDS with
it (run I, run record r22), and the layouts and figures below are of that
build.

The partition `sdi_link` ends SIGNOFF OPEN: 27 checks pass, and mutants is
open (24 of 30, in `signoff/pending`). The top `badajoz` run had not ended at this commit, with drc and levels
still to come (drc took 88 minutes on run G): 24 checks pass, among them
lvs, routing, antenna, gatesim, ir and power; setup is met at
every corner (+0.339 ns at the slow corner), functional hold too
(+0.039 ns), and slew and capacitance are within their limits. What stays
open is pending: the top's mutant sample (25 of 30), the levels check
while the partition is OPEN, and two items that the partitions' abstracts
hide from the check (port buffers, and shift-mode hold on the link data
inputs), each with a project check in its place. The project's own flat
timing across both levels meets setup and hold in both modes at both
corners (+0.339 ns and +0.038 ns).
The design is not signed off.

| level | cells after synthesis | placed cells | outline (um) | utilization |
|---|---|---|---|---|
| `sdi_link` | 8,078 (plan 14,000) | 10,291 in the routed netlist | 1,093.92 x 616.56 | 52.7% at placement; 184,818 um2 of cells routed |
| `badajoz`, own logic, `LOG_DEPTH` 16 | 39,232 (plan 16,500) | 44,910 after the eco stage | 4,492.32 x 2,246.16 | 52.1% flat at placement; cell area recorded at the end of the top's run (749,351 um2 on run G) |

Every figure in this file comes from the sign-off runs of both levels on
run I of r22 (the partition's at commit 6b91f99, full; the top's at commit
eb56d59, which built its eco stage, with drc not yet ended) and from the project's scripts on
the same layouts with sign-off's extracted parasitics, unless marked
otherwise. The layout pictures in `runs/` are of the same layouts.

Open items (each also in `signoff/pending` where a check fails):

| item | state |
|---|---|
| `sdi_link` mutants | 24 of 30 (bar 26), 19 of 20 in control logic; the six survivors change no port or ring register (reasons in `signoff/pending`) |
| top mutants | 25 of 30 (bar 26) in the sample drawn after the RTL changes; four survivors change no port and the fifth only the latency of a ring access, which the specification does not give (reasons in `signoff/pending`) |
| top port buffers | `signoff` counts 183 top ports wired straight to a partition as unbuffered, because the partition's abstract hides its own port buffers; `make partition-ports` finds one buffer behind each (187 of 187); unchanged when tried again with `signoff` 1.6d on run I |
| link data hold in shift mode | `signoff` takes the shift budget against lclk at the top, where it has no registers, and finds up to 0.561 ns of hold missing at the partitions' pins on run I; inside the partition the same budget meets hold (by 0.60 ns at the fast corner), flat timing finds no link data path among its worst hold paths in shift mode at either corner, and a flush with the link data at X shifts every chain clean (`make scan-shift-link-x`); unchanged when tried again on run I. The partition's Liberty views are written one corner per session, and their fast view carries the fast corner's delays (`scan_out[0]` 1.61 ns fast against 3.95 ns slow on run G) |
| top levels | open while the partition's run is OPEN |
| record truncation bits (43:40) | unreachable as specified: a truncated line always aborts its pair before its status entry is popped, and an aborted pair's link fields are zero |
| link restart near a timing reference | the `lock` run now stops and starts link 0 at 13 offsets around an EAV and an SAV, after a stop and after a link reset. It failed 8 checks on the RTL before the held start (one reference early to lock, one line too many) and passes with it (r21), in both levels' sign-off bench runs on run I. The reference model now leaves out a reference whose last bit arrives in a run's first three cycles, as the design does (interface specification, Link receiver); a partition simulation of 221 starts and stops agreed with it entry for entry, outside CI (r21) |
| outline at freeze | 52% of the routed cell and macro areas gives the core in the plan (section RTL freeze); the die has not been resized |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| raster throughput | 960 cycles per line pair | 960 | bench `workload`, `FIGURE line_pair_cycles` |
| bench, coverage, top | every run passes, 90% lines and branches | 20 of 20 items; 98.9% lines, 98.8% branches | top sign-off |
| bench, coverage, partition | the same | 17 of 17 items; 98.2% lines, 97.3% branches | `sdi_link` sign-off |
| mutants, top draw | 85% of 30, 70% of 20 in control | 25 of 30 (open), control bar met | top sign-off |
| mutants, partition draw | the same | 24 of 30 (open), 19 of 20 | `sdi_link` sign-off |
| planted review faults | each fails its run | 12 of 12 | top sign-off |
| gate-level bench | every run from every start | 24 of 24 at each level | both sign-offs |
| scan shift, partition | every chain flushes | 4 chains, 2,385 bits in 961 cycles, PASS; also with the link data at X | scan-shift scripts |
| scan shift, top | every chain flushes | 20 chains, 31,820 bits in 2,158 cycles, PASS | scan-shift script |
| partition setup and hold, routed, all corners | not negative | setup +0.268 ns, hold +0.038 ns | `sdi_link` sign-off |
| top setup, all corners | not negative | +0.339 ns at the slow corner (func) | top sign-off |
| top hold, all corners | not negative | func +0.039 ns (fast); shift -0.561 ns on the link data inputs (pending, tool) | top sign-off |
| flat setup and hold | not negative | setup +0.339 ns, hold +0.038 ns (fast corner, inside each partition); release path into every partition met (setup +1.963 ns, hold +0.895 ns at least) | flat-timing script |
| outline | 2:1, partitions abreast on the south edge | 4,492.32 x 2,246.16 um | r07 |
| starting utilization | 52% | partition 52.7%, top 52.1% flat | floorplan check |
| channels between partitions | at most 30 um | 29.28 um | floorplan check |
| link capture, slow and fast | setup and hold in the window | setup 2.115 / 2.224 ns, hold 1.559 / 1.954 ns, every link | capture-slack script |
| lclk insertion and skew | 4.6 ns, 0.5 ns | 2.631 ns, 0.200 ns; capture flops within 0.180 ns | clock-report script |
| cclk insertion and skew, block-wide | 5.1 ns, 0.7 ns | 4.182 ns, 0.360 ns | clock-report script |
| idle power | at most 15% of full load | 2.13% | power-ratio script |
| power, workload | reported | top about 112.9 mW: the top's own cells and macros 55.72 mW in sign-off's instance report, and the partitions' 14.30 mW each (116.97 mW on run G); the run's own total comes at its end | top sign-off |
| static IR drop, partition | 1% of the 3% per rail | 0.55% | `sdi_link` sign-off |
| static IR drop, top | 2% | 0.10% (1.23 mV), from the 826 VDD and 840 VSS feed points of the integration notes | top sign-off |
| top slew, capacitance, antennas | none over | none over | top sign-off |
| drc | no violation | partition pass; top still running at this commit (run G passed) | both sign-offs |
| sign-off | SIGNOFF PASS at both levels | partition OPEN (mutants); top not ended at this commit, open so far: mutants and two tool rows (all pending) | both sign-offs |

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
on the placed partition with its bad inputs, the four-state reset check with its
bad input, and `signoff run --early` on both levels. It ends with a line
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
| `scan-shift`, `scan-shift-bad` | the scan shift simulation through every chain and its bad input |
| `clock-report`, `capture-slack`, `flat-timing`, `power-ratio` and their `-bad` targets | the targets that `signoff` does not measure |
| `partition-ports`, `scan-shift-link-x` and their `-bad` targets | the checks that stand in for two items that the partitions' abstracts hide from `signoff` at the top |
| `log-cosim`, `log-cosim-bad` | the mismatch log against its version before the slot packing, and the bad input |
| `early` | `signoff run --early` on both levels |
| `signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `ci` | everything CI runs |

`build/` holds every product and is never committed.
