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

RTL, testbench, reference model and constraints are complete, and both levels
are placed on the designed floorplan. Clock trees, routing, GDS and the full
sign-off run are open. The design is not signed off.

| level | cells after synthesis | placed cells | outline (um) | utilization |
|---|---|---|---|---|
| `sdi_link` | 8,132 (plan 14,000) | 8,650 | 1,093.92 x 616.56 | 52.2% |
| `badajoz`, own logic, `LOG_DEPTH` 16 | 39,909, of which 9,519 buffers (plan 16,500) | 42,685 | 4,492.32 x 2,246.16 | 52.0% flat |

Figures from run r07 (`runs/r07_outline_from_synthesis.rst`) at commit
29c8af5, and the bench figures from `signoff run --only
lock,design,bench,coverage,mutants` at commit db428e0.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| raster throughput | 960 cycles per line pair | 960 | bench `workload`, `FIGURE line_pair_cycles` |
| bench, coverage | every run passes, 90% lines and branches | 12 of 12 runs pass; coverage passes | `signoff ... --only bench,coverage` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | `signoff ... --only mutants` |
| setup at placement, slow, func, cclk | within 5% of 9.524 ns (-0.48 ns) | partition +0.522 ns, top +0.021 ns | r07 |
| setup at placement, slow, func, lclk | within 5% of 13.468 ns (-0.67 ns) | partition +1.825 ns, top +1.835 ns | r07 |
| partition after clock tree and global route | no overflow | overflow 0, cclk +0.456 ns, hold +0.005 ns | r08 |
| outline | 2:1, partitions abreast on the south edge | 4,492.32 x 2,246.16 um | r07 |
| starting utilization | 52% | partition 52.2%, top 52.0% flat | r07 |
| channels between partitions | at most 30 um | 29.28 um | r07 |
| link capture | setup and hold met in the 5 ns window, 1 ns padding target | setup met; hold padding open | r08 |
| capture-clock skew within a link | 0.3 ns | 0.057 ns (partition tree, estimated wires) | r08 |
| lclk insertion and skew | 4.6 ns, 0.5 ns | 1.57 to 1.99 ns, 0.42 ns (partition, estimated wires) | r08 |
| cclk insertion and skew | 5.1 ns, 0.7 ns block-wide | open (no top tree yet) | |
| idle power | at most 15% of full load | open | |
| static IR drop | 3% per rail (1% partition, 2% top) | open | |
| sign-off | SIGNOFF PASS at both levels | not run in full | |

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
| `floorplan-LEVEL`, `scan-LEVEL`, `pdn-LEVEL`, `place-LEVEL` | a database after each stage |
| `abstract-sdi_link` | the partition's LEF and Liberty (slow, typical, fast) for the top |
| `images` | the layout pictures in `runs/` |
| `ci-place`, `check-floorplan`, `test-checks` | the placement, floorplan and scan checks and their bad inputs |
| `xcheck`, `xcheck-bad` | the four-state reset check and its bad input |
| `early` | `signoff run --early` on both levels |
| `ci` | everything CI runs |

`build/` holds every product and is never committed.
