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

![Top level after routing](runs/badajoz_route.png)

## Status

RTL, testbench, reference model and constraints are complete, and the RTL
is frozen (plan, section RTL freeze). Both levels run from RTL to GDS. The
partition `sdi_link`'s full `signoff run` at commit cedafed ends SIGNOFF
OPEN: 28 checks pass and mutants is open (24 of 30, in `signoff/pending`).

The top `badajoz` now routes without a violation (run record r17): its logic
is kept between the macro rows, and global routing gets the usable half of
TopMetal1. Its full `signoff run` on that layout (commit b1ea71a, recorded in
`runs/signoff.csv`) ends SIGNOFF FAIL: 26 checks pass, drc, lvs and
routing among them, and gatesim, antenna, slack and electrical fail. A
repair stage on the routed database followed (`eco`, commit a0b6cd3), and
the layout it gives was judged with the checks that the stage can change. There, hold in functional mode is met,
and setup (-1.126 ns on 81 endpoints), slew and capacitance on the same nets,
five antenna nets and the cclk skew on the final layout are still missed.
The gate-level runs from random power-up states fail, for a cause in the
RTL's clock gating during reset that is found and not yet changed, and two
items that the partitions' abstracts hide from the check have project checks
in their place. Every miss stands in `signoff/pending`. The design is not
signed off.

| level | cells after synthesis | placed cells | outline (um) | utilization |
|---|---|---|---|---|
| `sdi_link` | 8,130 (plan 14,000) | 10,309 after routing | 1,093.92 x 616.56 | 52.7% at placement, 56.9% routed |
| `badajoz`, own logic, `LOG_DEPTH` 16 | 39,909, of which 9,519 buffers (plan 16,500) | 47,922 after the eco stage, 978 of them antenna diodes | 4,492.32 x 2,246.16 | 52.3% flat at placement; 783,933 um2 of cells after the eco stage |

The partition's figures come from its sign-off run at commit cedafed. The
top's come from its full sign-off run and the project checks on the routed
layout of commit b1ea71a, and, where marked eco, from the run of the checks
that the eco stage can change and the project checks on the layout of commit
a0b6cd3 (both in r17).

Open items (each also in `signoff/pending` where a check fails):

| item | state |
|---|---|
| `sdi_link` mutants | 24 of 30 (bar 26), 19 of 20 in control logic; the six survivors change no port or ring register (reasons in `signoff/pending`) |
| top setup after routing | sign-off: -1.126 ns on 81 endpoints after the eco stage (-2.018 ns on 159 before it), on the mismatch log's entry enables and the line-buffer writer's data enables; flat timing -1.311 ns. Hold in functional mode is met after the eco stage (-0.316 ns before it). A second eco round with wider margins, tried outside the flow, left -0.736 ns on 9 endpoints, all from the mismatch log's fill pointer through its entry decode (r17) |
| top slew and capacitance | 6 slew and 46 capacitance misses at the slow corner after the eco stage (68 and 66 before it) |
| top antennas | 5 nets over the ratio after the eco stage's antenna round (7 before it) |
| cclk skew on the final layout | 0.826 ns block-wide against 0.7 after the eco stage (0.844 before it), insertion 5.010 ns against 5.1: a few top registers come 0.3 ns later than the rest (clock report) |
| gate-level runs from random power-up states | 2 of 24 items pass at the top: a reset synchronizer that powers up asserted gives the partitions' RTL no reset edge, and flops behind a clock gate that is closed during reset keep their power-up values (r16). Opening each clock gate while its domain is in reset passed 624 of 624 runs in a reproduction; it changes both levels' RTL and needs both rebuilt |
| top port buffers | `signoff` counts 185 top ports wired straight to a partition as unbuffered, because the partition's abstract hides its own port buffers; `make partition-ports` finds one buffer behind each (189 of 189, eco) |
| link data hold in shift mode | `signoff` takes the shift budget against lclk at the top, where it has no registers, and finds up to 0.565 ns of hold missing at the partitions' pins; inside the partition the same budget meets hold by 0.60 ns, flat timing finds no link data path among the worst, and a flush with the link data at X shifts every chain clean (`make scan-shift-link-x`) |
| top levels | open while the partition's run is OPEN |
| record truncation bits (43:40) | unreachable as specified: a truncated line always aborts its pair before its status entry is popped, and an aborted pair's link fields are zero |
| link restart near a timing reference | not covered by any run: a link whose run starts within about three `lclk` cycles of a timing reference may handle that reference differently from the model, since its pipeline restarts from the values held at the stop (found by reading, not simulated) |
| outline at freeze | 52% of the routed cell and macro areas gives a 4,581.84 x 2,290.92 um core; the die has not been resized |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| raster throughput | 960 cycles per line pair | 960 | bench `workload`, `FIGURE line_pair_cycles` |
| bench, coverage, top | every run passes, 90% lines and branches | 20 of 20 items; 98.9% lines, 98.8% branches | top sign-off, b1ea71a |
| bench, coverage, partition | the same | 12 of 12 runs through each copy; 98.2% lines, 97.3% branches | `sdi_link` sign-off, commit cedafed |
| mutants, top draw | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | top sign-off, b1ea71a |
| mutants, partition draw | the same | 24 of 30, 19 of 20 (open) | `sdi_link` sign-off, commit cedafed |
| planted review faults | each fails its run | 12 of 12 | top sign-off, b1ea71a |
| gate-level bench, partition | every run from every start | 24 of 24 | `sdi_link` sign-off |
| gate-level bench, top | every run from every start | 2 of 24 (open) | top sign-off, b1ea71a |
| scan shift, partition | every chain flushes | 4 chains, 2,390 bits in 961 cycles, PASS; also with the link data at X | scan-shift scripts on the partition's final netlist |
| scan shift, top | every chain flushes | 20 chains, 31,756 bits in 2,153 cycles, PASS | scan-shift script on the top's final netlist, eco |
| partition setup and hold, routed, all corners | not negative | setup +0.288 ns, hold +0.021 ns | `sdi_link` sign-off, commit cedafed |
| top setup, slow, func | not negative | -1.126 ns (open; -2.018 ns before the eco stage) | top sign-off, eco |
| top hold, all corners | not negative | met in func mode; -0.565 ns on the link data in shift mode (pending, tool) | top sign-off, eco |
| flat setup and hold | not negative | setup -1.311 ns, hold -0.020 ns on one endpoint (open); release path into every partition met | flat-timing script, eco |
| outline | 2:1, partitions abreast on the south edge | 4,492.32 x 2,246.16 um | r07 |
| starting utilization | 52% | partition 52.7%, top 52.3% flat | floorplan check, b1ea71a |
| channels between partitions | at most 30 um | 29.28 um | floorplan check |
| link capture, slow and fast | setup and hold in the window | setup 2.090 / 2.189 ns, hold 1.522 / 1.942 ns, every link | capture-slack script, eco |
| lclk insertion and skew | 4.6 ns, 0.5 ns | 2.653 ns, 0.258 ns; capture flops within 0.181 ns | clock-report script, eco |
| cclk insertion and skew, block-wide | 5.1 ns, 0.7 ns | 5.010 ns, 0.826 ns (open) | clock-report script, eco |
| idle power | at most 15% of full load | 2.13% | power-ratio script, eco |
| power, workload | reported | top 116.88 mW with the partitions' 14.34 mW each counted in | top sign-off, eco |
| static IR drop, partition | 1% of the 3% per rail | 0.57% | `sdi_link` sign-off |
| static IR drop, top | 2% | 0.17% (2.04 mV), from the 826 VDD and 840 VSS feed points of the integration notes | top sign-off, eco |
| top drc | no violation | pass (density not checked, by sign-off's note) | top sign-off, b1ea71a |
| sign-off | SIGNOFF PASS at both levels | partition OPEN (mutants); top FAIL at b1ea71a (26 checks pass; gatesim, antenna, slack and electrical failed before their rows were written; levels open), its misses now pending | top sign-off, b1ea71a |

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
| `floorplan-LEVEL`, `scan-LEVEL`, `pdn-LEVEL`, `gpl-LEVEL`, `stitch-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL`, `gds-LEVEL` | a database after each stage (the top also has `build/flow/badajoz/repair.odb` between global and detailed routing, and `eco.odb`, a repair on the routed database routed again, before `final`) |
| `abstract-sdi_link` | the partition's LEF and Liberty (slow, typical, fast) for the top |
| `images` | the layout pictures in `runs/` |
| `ci-place`, `check-floorplan`, `test-checks` | the placement, floorplan and scan checks and their bad inputs |
| `xcheck`, `xcheck-bad` | the four-state reset check and its bad input |
| `scan-shift`, `scan-shift-bad` | the scan shift simulation through every chain and its bad input |
| `clock-report`, `capture-slack`, `flat-timing`, `power-ratio` and their `-bad` targets | the targets that `signoff` does not measure |
| `partition-ports`, `scan-shift-link-x` and their `-bad` targets | the checks that stand in for two items that the partitions' abstracts hide from `signoff` at the top |
| `early` | `signoff run --early` on both levels |
| `signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `ci` | everything CI runs |

`build/` holds every product and is never committed.
