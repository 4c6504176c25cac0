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

RTL, testbench, reference model and constraints are complete, and the RTL
is frozen (plan, section RTL freeze). The partition `sdi_link` runs from RTL
to GDS, and its full `signoff run` at commit cedafed ends SIGNOFF OPEN: 28
checks pass and mutants is open (24 of 30, in `signoff/pending`). The top
`badajoz` runs through its clock tree, a global route without overflow and a
second repair stage, with setup at -0.360 ns on eight endpoints and hold met
on global-route parasitics (run record r14). Its detailed route does not
converge, because of shorts with the SRAMs' Metal4 supply pins and crowded
TopMetal1 over the upper macro row (run record r15). The route stage now
stops after 12 passes, which left 2,225 violations, and its antenna round
had not ended when this state was written. The top has no final database,
GDS or sign-off run yet, and the design is not signed off.

| level | cells after synthesis | placed cells | outline (um) | utilization |
|---|---|---|---|---|
| `sdi_link` | 8,130 (plan 14,000) | 10,309 after routing | 1,093.92 x 616.56 | 52.2% at placement, 56.9% routed |
| `badajoz`, own logic, `LOG_DEPTH` 16 | 39,909, of which 9,519 buffers (plan 16,500) | 48,515 after repair | 4,492.32 x 2,246.16 | 52.0% flat at placement, 54.3% flat after repair |

The partition's figures come from its sign-off run at commit cedafed, the
top's from the repair stage at commit 48ae037 (r14), and the bench figures
at the top from `signoff run --only lock,design,bench,coverage,mutants` at
commit 43393c6.

Open items (each also in `signoff/pending` where a check fails):

| item | state |
|---|---|
| `sdi_link` mutants | 24 of 30 (bar 26), 19 of 20 in control logic; the six survivors change no port or ring register (reasons in `signoff/pending`) |
| top detailed route | does not converge over the upper macro row (r15); global routing must count the SRAMs' Metal4 supply pins and the usable TopMetal1 tracks |
| top setup | -0.360 ns on eight error map counters after the repair stage, on global-route parasitics |
| top sign-off | not run: no final top database yet (r15); the top's IR feed points are set in `signoff/badajoz.feed.toml` from the integration notes |
| flat timing, clock report, capture slack, power ratio, scan shift at the top | run so far only on estimated top parasitics (clock tree database of the first session) |
| record truncation bits (43:40) | unreachable as specified: a truncated line always aborts its pair before its status entry is popped, and an aborted pair's link fields are zero |
| link restart near a timing reference | not covered by any run: a link whose run starts within about three `lclk` cycles of a timing reference may handle that reference differently from the model, since its pipeline restarts from the values held at the stop (found by reading, not simulated) |
| outline at freeze | 52% of the routed cell and macro areas gives a 4,581.84 x 2,290.92 um core; the die has not been resized |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| raster throughput | 960 cycles per line pair | 960 | bench `workload`, `FIGURE line_pair_cycles` |
| bench, coverage, top | every run passes, 90% lines and branches | 12 of 12 runs; 98.9% lines, 98.8% branches | `signoff` bench, coverage, commit 43393c6 |
| bench, coverage, partition | the same | 12 of 12 runs through each copy; 98.2% lines, 97.3% branches | `sdi_link` sign-off, commit cedafed |
| mutants, top draw | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | `signoff` mutants, commit 43393c6 |
| mutants, partition draw | the same | 24 of 30, 19 of 20 (open) | `sdi_link` sign-off, commit cedafed |
| planted review faults | each fails its run | 12 of 12 | `signoff` faults, commit 0602c11 |
| gate-level bench, partition | every run from every start | 24 of 24 | `sdi_link` sign-off |
| scan shift, partition | every chain flushes | 4 chains, 2,390 bits in 961 cycles, PASS | scan-shift script on the partition's final netlist, commit 60d18a4 |
| partition setup and hold, routed, all corners | not negative | setup +0.288 ns, hold +0.021 ns | `sdi_link` sign-off, commit cedafed |
| top setup, slow, func | not negative | -0.360 ns after the repair stage (global-route parasitics) | r14 |
| top hold, fast | not negative | +0.051 ns after the repair stage (global-route parasitics) | r14 |
| outline | 2:1, partitions abreast on the south edge | 4,492.32 x 2,246.16 um | r07 |
| starting utilization | 52% | partition 52.2%, top 52.0% flat | r07 |
| channels between partitions | at most 30 um | 29.28 um | r07 |
| link capture, slow and fast | setup and hold in the window, 1 ns padding target | setup 2.291 / 2.315 ns, hold 1.836 / 2.038 ns at the clock tree stage | `cts` stage report, commit 86cf73e |
| lclk insertion and skew | 4.6 ns, 0.5 ns | 2.546 ns, 0.250 ns (routed partition) | `sdi_link` sign-off |
| cclk insertion and skew, block-wide | 5.1 ns, 0.7 ns | 4.052 to 4.539 ns, 0.488 ns on global routes | `grt` stage report, r14 |
| idle power | at most 15% of full load | 2.36% (estimated top, first session) | power-ratio script |
| power, partition workload | reported | 14.34 mW | `sdi_link` sign-off |
| static IR drop, partition | 1% of the 3% per rail | 0.57% | `sdi_link` sign-off |
| static IR drop, top | 2% | open, not run | |
| sign-off | SIGNOFF PASS at both levels | partition OPEN (mutants); top not run | |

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
| `floorplan-LEVEL`, `scan-LEVEL`, `pdn-LEVEL`, `gpl-LEVEL`, `stitch-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL`, `gds-LEVEL` | a database after each stage (the top also has `build/flow/badajoz/repair.odb` between global and detailed routing) |
| `abstract-sdi_link` | the partition's LEF and Liberty (slow, typical, fast) for the top |
| `images` | the layout pictures in `runs/` |
| `ci-place`, `check-floorplan`, `test-checks` | the placement, floorplan and scan checks and their bad inputs |
| `xcheck`, `xcheck-bad` | the four-state reset check and its bad input |
| `scan-shift`, `scan-shift-bad` | the scan shift simulation through every chain and its bad input |
| `clock-report`, `capture-slack`, `flat-timing`, `power-ratio` and their `-bad` targets | the targets that `signoff` does not measure |
| `early` | `signoff run --early` on both levels |
| `signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `ci` | everything CI runs |

`build/` holds every product and is never committed.
