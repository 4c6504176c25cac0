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

![Top level after placement](runs/badajoz_place.png)

## Status

RTL, testbench, reference model and constraints are complete. The partition
`sdi_link` runs from RTL to GDS and its first full `signoff run` passes 26
checks and fails two (below). The top `badajoz` is placed with stitched scan
chains and a block-wide `cclk` tree; its first global route did not
converge within the router's 50 extra iterations, so it has no detailed
route, GDS or full sign-off run yet. RTL freeze is not declared. The design is not
signed off.

| level | cells after synthesis | placed cells | outline (um) | utilization |
|---|---|---|---|---|
| `sdi_link` | 8,130 (plan 14,000) | 10,306 after routing | 1,093.92 x 616.56 | 52.2% at placement |
| `badajoz`, own logic, `LOG_DEPTH` 16 | 39,909, of which 9,519 buffers (plan 16,500) | 42,685 at placement | 4,492.32 x 2,246.16 | 52.0% flat |

The partition's figures come from its sign-off run at commit bfd85c2 (run
record r11), the top's from run r07 at commit 29c8af5, and the bench figures
from `signoff run --only lock,design,bench,coverage,mutants,faults` at commit
0602c11.

Open items (each also in `signoff/pending` where a check fails):

| item | state |
|---|---|
| `sdi_link` electrical | 8 reset pins at 2.516 ns of slew at the slow corner, 9 ps over the limit |
| `sdi_link` mutants | 23 of 30 (bar 26); the seven survivors change no port |
| top | congestion at global route, then detailed route, GDS, abstract and the full sign-off run |
| flat timing, clock report, capture slack, power ratio | scripts run only on estimated top parasitics (clock tree database); flat timing showed -0.298 ns setup on `u_compare` at the slow corner and -0.081 ns hold on `scan_in` into the partitions at the fast corner |
| record truncation bits (43:40) | unreachable as specified: a truncated line always aborts its pair before its status entry is popped, and an aborted pair's link fields are zero |
| RTL freeze, coverage in CI | not yet |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| raster throughput | 960 cycles per line pair | 960 | bench `workload`, `FIGURE line_pair_cycles` |
| bench, coverage | every run passes, 90% lines and branches | 12 of 12 runs; 98.9% lines, 98.8% branches | `signoff` bench, coverage |
| mutants, top draw | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | `signoff` mutants |
| planted review faults | each fails its run | 12 of 12 | `signoff` faults |
| gate-level bench, partition | every run from every start | 24 of 24 | `sdi_link` sign-off |
| setup at placement, slow, func | within 5% of each period | top cclk +0.021 ns, lclk +1.835 ns | r07 |
| partition setup and hold, routed, all corners | not negative | setup +0.280 ns, hold +0.025 ns | `sdi_link` sign-off |
| outline | 2:1, partitions abreast on the south edge | 4,492.32 x 2,246.16 um | r07 |
| starting utilization | 52% | partition 52.2%, top 52.0% flat | r07 |
| channels between partitions | at most 30 um | 29.28 um | r07 |
| link capture, slow and fast | setup and hold in the window, 1 ns padding target | setup 2.104 / 2.194 ns, hold 1.520 / 1.939 ns (estimated top) | capture-slack script |
| capture-clock skew within a link | 0.3 ns | 0.183 ns (estimated top) | clock-report script |
| lclk insertion and skew | 4.6 ns, 0.5 ns | 2.546 ns, 0.250 ns (routed partition) | `sdi_link` sign-off |
| cclk insertion and skew, block-wide | 5.1 ns, 0.7 ns | 4.737 ns, 0.537 ns (estimated top) | clock-report script |
| idle power | at most 15% of full load | 2.36% (estimated top) | power-ratio script |
| static IR drop, partition | 1% of the 3% per rail | 0.57% | `sdi_link` sign-off |
| static IR drop, top | 2% | open | |
| sign-off | SIGNOFF PASS at both levels | partition FAIL (electrical, mutants); top not run | |

## Tools

The project needs the machine's `signoff` command (the sign-off checks), and
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog 13, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). The
reference model's tests use Python 3 and pytest.

## Test command

    make ci

runs the reference model's tests, `signoff run` with `lock,design,bench,mutants`
at the top and `lock,design,bench` for the partition, the partition through
placement with its constraint and supply checks, the floorplan and scan check
on both placed levels with its bad inputs, the four-state reset check with its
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
| `floorplan-LEVEL`, `scan-LEVEL`, `pdn-LEVEL`, `gpl-LEVEL`, `stitch-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL`, `gds-LEVEL` | a database after each stage |
| `abstract-sdi_link` | the partition's LEF and Liberty (slow, typical, fast) for the top |
| `images` | the layout pictures in `runs/` |
| `ci-place`, `check-floorplan`, `test-checks` | the placement, floorplan and scan checks and their bad inputs |
| `xcheck`, `xcheck-bad` | the four-state reset check and its bad input |
| `scan-shift`, `scan-shift-bad` | the scan shift simulation through every chain and its bad input |
| `clock-report`, `capture-slack`, `flat-timing`, `power-ratio` and their `-bad` targets | the targets that `signoff` does not measure |
| `early` | `signoff run --early` on both levels |
| `ci` | everything CI runs |

`build/` holds every product and is never committed.
