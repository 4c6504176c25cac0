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

Releases of the block. A clone of main carries no tags, so each release is
named by its commit as well.

| release | tag | commit | made by | change |
|---|---|---|---|---|
| 1.0 | `v1.0` | 615cb12 | run K: `make signoff RUN=K` from a clean clone of commit 84e9889 with an empty build folder, 05:39 to 10:47 UTC on 2026-12-26 (run record r26) | first release |
| 1.1 | `v1.1` | 10b0275 | run N: `make signoff RUN=N` from a clean clone of commit 260c36b with an empty build folder, from 20:21 UTC on 2026-12-26 to 00:47 UTC on 2026-12-27 (run record r30); rebuilt by run O from a clean clone of commit 10b0275 itself, 01:31 to 05:27 UTC on 2026-12-27, with the same layouts and figures (run record r31) | antenna ECO on the top's routed database; antenna properties in both LEF abstracts |

Release 1.1 stays the release. To rebuild it, check out commit 10b0275 in a
clone and run `make signoff RUN=O` with an empty build folder (3 h 55 min on
this machine's 15 cores). Its figures and its changes from release 1.0 are
in run records r30 and r31.

### Main: the repaired design on the release 1.2 floorplan

Main carries three RTL repairs, a new floorplan of the top and flow changes
since release 1.1. Its layout is run AD (run record r41): `make signoff
RUN=AD` from a clean clone of commit a33943e with an empty build folder,
from 22:31 UTC on 2026-12-30, in which both levels were laid out to GDS
with every ECO and the `route_fix` stage; both sign-offs and the project's
checks ended by 04:49 UTC on 2026-12-31, and the hand-off views and their
checks by 04:59. The commits after a33943e change only documents, run
records, layout pictures and the reasons in `signoff/pending`. Both sign-offs ended SIGNOFF OPEN, with
only the items of `signoff/pending` failing (below). No layout of main has
passed sign-off, so the record repair is in no signed-off layout.

RTL repairs (plan, section RTL freeze):
- Error records. Each line pair's counts stay in accumulators tagged with
  its pair number until it closes, so that a record takes no other pair's
  counts or status bits when two pairs of one parity are open at once. The
  bench's `stall` run reads the records of such pairs, and fault e1 makes
  it fail.
- Late status events. A status pop or a late abort that comes after its
  pair's last beat has left writes the pair's record again with its CRC,
  checksum and break fields and the abandoned flag, and holds no
  accumulator. The read side takes a late abort that comes with its own
  pair's hand-over a cycle later, so that pair is abandoned. The bench's
  `late_status`, `late_abort` and `handover_race` runs send these cases;
  each fails on the RTL before the repair. The error map keeps no register
  for the record's bits 63:55, which are always zero.
- Reset crossings. A reset reaches another domain's registers only through
  a `reset_cross` on that domain's clock, and the elastic buffers' read
  sides take the link reset as a synchronous clear, so no register that a
  reset does not clear sees it between clock edges. `make reset-reach`
  traces every reset across both levels, on the synthesized netlists and on
  the final ones. The interface specification (Resets) gives what each
  reset clears at once and what on another domain's clock.

The `errors` run of the bench sends a wrong line number on one link at a
time, once on link 0, twice on link 1, three times on link 2 and four times
on link 3, and reads `FLUSH_LINK0` to `FLUSH_LINK3` back as those four
counts, with `HIGH_WATER`, the pairs lost and their records. Planted fault
m1 (`tests/faults/m1_flush_link2_slice.patch`), a register select that
returns a wrong slice of the counters for `FLUSH_LINK2`, fails that run,
and CI runs the planted faults (`signoff run --only faults`).

Floorplan: the lower macro row at y = 790.02 and the upper row at
1,750.14, the release loop in a band over the partitions' pins and the
raster port registers under their pins, every register-launched net that
crosses a row with one buffer on each side, 66.67 um gaps under the raster
pins, TopMetal1 tracks 3.28 um apart and the SRAMs' Metal5 supply stripes
every 30 um. Transition limits of 1.0 ns on data and 0.5 ns on clock paths
stand in every mode's constraints at both levels. The die, the partitions'
places and every pin are release 1.1's.

The flow, besides the floorplan:
- The eco stage takes its guides from a full global route.
- The antenna stage first strengthens the drivers of pins over the
  transition limit on the routes and routes the whole block again, in one
  round; its diodes keep clear of placed cells and of hard placement
  blockages.
- The partition puts a diode at each scan input and at `link_rst_n` on its
  south edge, where the top has no rows; both hold repairs of the partition
  keep 0.1 ns of setup, and its route stage strengthens drivers near the
  transition limit on its extracted routes.
- The top's repair stage puts the scan delay cells of a partition's scan
  input at the partition's corner nearer to the pin.
- A `clock_eco` stage on each level's routed database measures the routed
  tree and decides its changes from the measurements. The partition moves
  early capture flops onto a neighbour's delay cell. The top, in two
  passes, takes out late delay cells of the tree stages' balance, resizes
  or takes out the delay cell ahead of a late partition pin, delays early
  branches and repairs hold on the moved clocks.
- A `route_fix` stage after the top's clock ECO repairs transitions and
  antennas on its routes, buffers input ports near the transition limit,
  and sizes up gates on setup paths within 0.05 ns of the limit on its
  extracted routes, since the clock ECO's delayed branches take setup from
  the paths that they launch.
- Each driver edit of a transition repair that follows a swap first
  estimates the parasitics again, since the resizer refuses an edit while a
  swap's nets wait for new ones (EST-0104).
- The top's stages up to its antenna stage read the partition's views as
  routed, ahead of its clock ECO, and its clock ECO, final stage and
  sign-off read the partition's final views.

Run V's clock ECO, which named cells of run U's trees, is kept in
`eco/run_v` and runs at commit 594b631, outside the build and CI.

On run AD every clock target is met with the derate: capture skew 0.127 ns,
`lclk` 2.729 ns and 0.478 ns, `cclk` 4.054 ns and 0.659 ns (Targets and
results). The top's floorplan check passes, and every project check of
`make signoff` passes, with the strict antenna deck.

The partition ends SIGNOFF OPEN: 28 checks pass, and only mutants is open
(24 of 30 caught, bar 26). Its six survivors change no port at the
specified clock rates: `make proofs` proves three of them unreachable
(20, 21 and 30), and the project's four-state checks `make clock-gating`
and `make reset-known` catch the other three (13, 15 and 16), which
signoff's bench cannot see because it may not reach inside the design.
The top's levels check stays open while the partition is OPEN.

The top ends SIGNOFF OPEN: 28 checks pass, and three are open: slack
(hold in shift mode at the partitions' pins) and electrical (port buffers),
both tool rows below, and levels while the partition is OPEN. Setup passes
by +0.062 ns at the slow corner and hold in `func` by +0.029 ns at the fast
corner. Mutants pass at the top (26 of 30).

The design is not signed off. Only SIGNOFF PASS from `signoff` is signed
off.

| level | cells after synthesis | placed cells | outline (um) | utilization |
|---|---|---|---|---|
| `sdi_link` | 8,351 (plan 14,000) | 11,267 placed | 1,093.92 x 616.56 | 53.5% at placement; 196,801 um2 of cells in the final layout |
| `badajoz`, own logic, `LOG_DEPTH` 16 | 43,076 (plan 16,500) | 52,820 in the final netlist | 4,492.32 x 2,246.16 | 53.5% flat at placement; 883,506 um2 of cells in the final layout |

Open items. Rows of `signoff/pending` under `sdi_link` and `badajoz` are
sign-off's items, and rows under `scripts` are the project's own checks.

| item | state |
|---|---|
| `sdi_link` mutants | 24 of 30 (bar 26), 17 of 20 in control logic, as above |
| top levels | open while the partition's run is OPEN |
| top port buffers (tool) | `signoff` counts the 180 top ports wired straight to a partition as unbuffered, because the partition's abstract hides its own port buffers. `make partition-ports` stands in: one buffer behind each of the 184 partition ports that the top wires to its own ports (184 of 184 on run AD) |
| link data hold in shift mode (tool) | `signoff` takes the shift budget against `lclk` at the top, where it has no registers, and finds up to 0.516 ns (slow corner; 0.433 ns typical, 0.363 ns fast) of hold missing at the partitions' pins. `make flat-timing` stands in, with the budget counted from the mean `lclk` arrival at each link's registers, as the partition counts it: +1.566 ns slow and +0.582 ns fast on every link |
| far resets through the asynchronous clears | each buffer's write side, the `lclk` end of a link's ring crossing and the top's two crossing ends take a reset through their clears, and are timed through them only by `make flat-timing`, since sign-off leaves the clear-to-output arcs out |
| top drc, extra decks | not run, as on every earlier run (main rules pass). On run J the front, wells and two of the six extra decks ended with no marker before that run was stopped |
| density | not checked at either level; fill and density belong to the chip |

Weaknesses found by probes and proofs:
- Where a reset and an acknowledge cross together, a synchronizer that
  resolves a cycle late can let the access end with status 80 and the
  register's value from before the reset, instead of 81.
- The proof of survivor 21 (`make proofs`, `ebuf_skip_full`) takes
  independent link and core resets through `link_clocks`. It assumes that
  each reset is held for three edges of the far clock, as the specified
  length ensures, or is released while the other reset is still asserted.
  Shorter resets break the buffer. A link reset that the read side has not
  seen on three `cclk` edges lets the write side take a stale release
  pointer while it skips, and a core reset of fewer than two `lclk` edges
  lets the read side read entries that were never written.
- A core reset while a link's `lclk` is stopped clears that link's write
  side only once `lclk` runs; the integration notes ask for that link's
  reset together with the core reset.
- The records test reads records 0 to 31 only.
- A `PARITY_ERRORS` select that reads bits 23:0 of the parity count
  shifted up over bits 31:24 of `FLUSH_LINK3` passes every run (run record
  r39): no input at the ports makes a line-buffer parity error, and those
  bits of `FLUSH_LINK3` need 2^24 flushes.
- The `handover_race` test aims its link reset pulses with an offset
  found once from the release unit's signals. If a change moves the
  hand-over by more than the two cycles that its sweep covers on either
  side, the test passes without reaching the race.
- The worst fast-corner hold inside the partition is +0.033 ns, on the
  scan input of `u_capture.captured[3]`, whose clock the clock ECO made
  later.
- Survivor 13 of the partition's draw, the read side's core reset held
  inactive, is caught by `make reset-known` only; no bench run shows it at
  the ports, and whether some order of resets would was not examined.
- The top's worst setup slack, +0.062 ns at the slow corner, is on a
  path that a branch delayed by the clock ECO launches; `route_fix` sizes
  gates on such paths up to a margin of 0.05 ns and no further.

## Targets and results

Every figure is of run AD, from `signoff` or from the project's scripts on
the same layouts with sign-off's extracted parasitics.

| target | limit | measured | source |
|---|---|---|---|
| raster throughput | 960 cycles per line pair | 960 | bench `workload`, `FIGURE line_pair_cycles` |
| bench, coverage, top | every run passes, 90% lines and branches | 20 of 20 items; 99.12% lines, 99.01% branches | top sign-off |
| bench, coverage, partition | the same | 17 of 17 items; 98.33% lines, 97.45% branches | `sdi_link` sign-off |
| mutants, top draw | 85% of 30, 70% of 20 in control | 26 of 30 (survivors 1, 3, 9, 24), control 17 of 20 | top sign-off |
| mutants, partition draw | the same | 24 of 30 (open; survivors 13, 15, 16, 20, 21, 30), control 17 of 20 | `sdi_link` sign-off |
| planted faults | each fails its run | 14 of 14 (with the register select fault m1) | top sign-off; CI |
| gate-level bench | every run from every start | 24 of 24 at each level | both sign-offs |
| root clock gating | each gated clock stops as the interface specification says | pass; its bad inputs fail (CI) | `make clock-gating` |
| registers known after each reset | every register that a reset clears, four-state | pass; its bad inputs fail (CI) | `make reset-known` |
| resets reach only registers that they clear | every register, gate enable and SRAM input | pass on the final netlists | `make reset-reach` |
| scan shift, partition | every chain flushes | 4 chains, 2,391 bits in 964 cycles, PASS; also with the link data at X | scan-shift scripts |
| scan shift, top | every chain flushes | 20 chains, 35,041 bits in 2,349 cycles, PASS | scan-shift script |
| partition setup and hold, routed, all corners | not negative | setup +0.190 ns (output setup), hold +0.033 ns (fast) | `sdi_link` sign-off |
| top setup, all corners | not negative | +0.062 ns at the slow corner (func), at `u_lb_write.wr_data[191]` | top sign-off |
| top hold, all corners | not negative | func +0.029 ns (fast); shift -0.516 ns on the link data inputs (pending, tool) | top sign-off |
| flat setup and hold | not negative | setup +0.062 ns (slow), hold +0.029 ns (fast) | flat-timing script |
| far resets through the clears, flat | not negative | setup +0.135 ns, hold +0.247 ns (fast), 2,800 paths | flat-timing script |
| link data hold in shift mode, flat | not negative | +1.566 ns slow, +0.582 ns fast on every link | flat-timing script |
| outline | the die-area goal, 9.95 to 10.25 mm2 (partition 0.665 to 0.690 mm2) | 4,492.32 x 2,246.16 um (10.09 mm2); partition 1,093.92 x 616.56 um | both sign-offs |
| starting utilization | 52% | partition 53.5%, top 53.5% flat | floorplan check |
| floorplan rules of the top | every rule | every rule passes | floorplan check |
| link capture, slow and fast | setup and hold in the window | setup 2.114 / 2.236 ns, hold 1.615 / 1.962 ns, every link | capture-slack script |
| lclk insertion and skew, with the derate | 4.6 ns, 0.5 ns | 2.729 ns, 0.478 ns (worst link) | clock-report script |
| link capture skew, with the derate | 0.3 ns | 0.127 ns, every link | clock-report script |
| cclk insertion and skew, block-wide, with the derate | 5.1 ns, 0.7 ns | 4.054 ns, 0.659 ns | clock-report script |
| clock-path transition | 0.5 ns | 0.313 ns at most (top, slow corner) | clock-slew script |
| idle power | at most 15% of full load | 2.32% (2.656 of 114.36 mW, typical corner) | power-ratio script |
| power, workload | reported | 120.96 mW, the run's own total (the top's cells and macros, and each partition with its own run's 15.19 mW) | top sign-off |
| static IR drop, partition | 1% of the 3% per rail | 0.52% (VSS 6.27 mV; VDD 0.38%, 4.53 mV) | `sdi_link` sign-off |
| static IR drop, top | 2% | 0.15% (VSS 1.75 mV; VDD 0.12%, 1.42 mV), from the 826 VDD and 840 VSS feed points of the integration notes | top sign-off |
| top slew, capacitance | none over | none over (worst slew 0.933 ns against 1.0 ns) | top sign-off |
| antennas | none over | none over at either level (OpenROAD's count on the routed database; at the top with the partitions' inputs counted) | both sign-offs |
| antennas, strict deck on the top's GDS | none over the kit's limit of 200 | no marker | `make antenna-strict` |
| drc | no violation | pass at both levels (the top on the kit's main rules, 590 rules; the partition 862 rules) | both sign-offs |
| lvs | clean | pass at both levels | both sign-offs |
| hand-off views | LEF and Liberty held to the layout | `make check-lef` passes at both levels and `make check-liberty` passes | hand-off checks |
| sign-off | SIGNOFF PASS at both levels | partition OPEN (mutants); top OPEN (two tool rows, and levels) | both sign-offs |

## Tools

The project needs the machine's `signoff` command (the sign-off checks), and
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog 13, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). The
reference model's tests use Python 3 and pytest.

## Test command

    make ci

runs the reference model's tests, `signoff run` with
`lock,design,bench,coverage,mutants` at the top, `faults` at the top (each
planted fault under `tests/faults/` must fail the run that it names), and
`lock,design,bench,coverage` for the partition, the partition through
placement with its constraint and supply checks, the floorplan and scan check
on the placed partition with its bad inputs, the top's floorplan rules on a
small generated top with their bad inputs, the trace of the partition's
asynchronous pins on its synthesized netlist with its bad input, the trace
of every reset across both synthesized levels (`make reset-reach`) with its
bad input, the four-state reset, clock gating and reset-known checks with
their bad inputs,
the bad input of the strict antenna check, the antenna diode site search
on a small block with a hard placement blockage (`make test-diode-sites`),
two driver edits in one transition repair call (`make test-strengthen`),
and `signoff run --early` on both levels. It ends with a line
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
| `bands-badajoz` | the top's release loop and raster cells moved into their bands after global placement, with the gates copied at the band edges |
| `floorplan-LEVEL`, `scan-LEVEL`, `pdn-LEVEL`, `gpl-LEVEL`, `stitch-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `clock_eco-LEVEL`, `final-LEVEL`, `gds-LEVEL` | a database after each stage (the top also has `build/flow/badajoz/repair.odb` between global and detailed routing, `eco.odb`, a repair on the routed database routed again, then a last repair on the new routes with only its nets routed again, and `antenna.odb`, a diode, or a buffer where a diode does not help, on the free sites next to each pin within 10% of its antenna ratio). `clock_eco.odb` is each level's clock-tree ECO on its routed database (the top's after `antenna.odb`): sinks moved between the tree's buffers, delay cells taken out, added or resized, and the changed nets routed again. At the top the ECO runs twice (`clock_eco_1.odb`, `clock_eco_2.odb`), and the `route_fix` stage then repairs transitions and antennas on its routes and writes `clock_eco.odb` |
| `abstract-sdi_link` | the partition's LEF and Liberty (slow, typical, fast) for the top, and `build/flow/sdi_link/sdi_link_antenna.lef`, the LEF with the antenna properties of its pins, from its final layout; the top's clock ECO, final stage and sign-off and the hand-off read them. The top's stages up to `antenna` read the same views of the partition as routed, ahead of its clock ECO, which the flow finishes and writes under `build/flow/sdi_link/route/` |
| `handoff RUN=I` | the hand-off views of both levels and their manifests under `build/handoff/`, from the layouts of the named run |
| `abstract-badajoz` | the top's LEF and Liberty views of the hand-off |
| `check-lef`, `check-liberty` and their `-bad` targets | the hand-off LEF held to its database and GDS, and the top's Liberty to flat timing at its ports |
| `images` | the layout pictures in `runs/` |
| `ci-place`, `check-floorplan`, `test-checks` | the placement, floorplan and scan checks and their bad inputs |
| `test-floorplan-top` | the top's floorplan rules of release 1.2 on a small generated top, unchanged and with one rule broken in each case |
| `xcheck`, `xcheck-bad` | the four-state reset check and its bad input |
| `clock-gating`, `reset-known` and their `-bad` targets | four-state checks that every root clock stops as the interface specification says, and that every register a reset clears is known through each reset |
| `proofs`, `proofs-bad` | proofs that mutation survivors reach no output, and their bad inputs |
| `integration-tables` | the pin, scan chain and edge clearance tables and the ring latency of the integration notes |
| `scan-shift`, `scan-shift-bad` | the scan shift simulation through every chain and its bad input |
| `clock-report`, `clock-slew`, `capture-slack`, `flat-timing`, `power-ratio` and their `-bad` targets | the targets that `signoff` does not measure; the clock report takes the derated late arrival as insertion and the late-minus-early spread less the common-path credit as skew, and the flat timing also times the far resets through the asynchronous clears |
| `partition-ports`, `scan-shift-link-x` and their `-bad` targets | the checks that stand in for two items that the partitions' abstracts hide from `signoff` at the top |
| `reset-reach`, `reset-reach-bad` | the trace of each reset through both levels' netlists (the final ones, or the synthesized with `RESET_REACH_STAGE=synth`) to every register, clock gate enable and SRAM input that it reaches, each of which must be cleared by the same reset, be a synchronizer's first stage or be named with its reason in `scripts/reset_reach_exemptions.txt`, and its bad input |
| `async-pins`, `async-pins-bad` | the trace of the partition pins `core_rst_n` and `analysis_run`, which the top times as crossings without hold, to the synchronizers that alone may take them, and its bad input |
| `log-cosim`, `log-cosim-bad` | the mismatch log against its version before the slot packing, and the bad input |
| `read-cosim`, `read-cosim-bad` | the read side with its head register against its version with the select, and the bad input |
| `test-strengthen` | the transition repair of the routed stages (`strengthen_slew`) on a small block whose two drivers are far over the limit: a swap and then an inserted buffer, both of which must be made |
| `test-diode-sites` | the antenna stages' diode site search on a small block whose rows a hard placement blockage covers in part: the diode must pass `check_placement` |
| `antenna-strict`, `antenna-strict-bad` | the kit's antenna deck in a stricter copy, written at run time, on the top's GDS, and its bad input |
| `antenna-compare` | the strict deck's ratio of every gate from 50 upward set beside the router's count of the same pin and layer, at the top and in the partition, as a measurement (`COMPARE_GDS`, `COMPARE_ODB`, `COMPARE_PARTITION`, `COMPARE_OUT`; run record r28) |
| `layout-changes OLD_GDS=... NEW_GDS=... OLD_DEF=... NEW_DEF=... OUT=...`, `layout-changes-bad` | what an ECO changed between two layouts of the top: a flat XOR of every layer, the components, pins, nets and special nets of the DEFs, and a verdict that passes only when every placed cell that changed is an addition of a master in `ONLY_ADDED` (default `sg13g2_antennanp`) or a move named in `ALLOW_MOVED`, every removed cell is named in `ALLOW_REMOVED`, with the fill re-placed on exactly the sites that they free; the bad inputs are generated. It compared release 1.1 with release 1.0 at commit 10b0275. A layout of release 1.2 is made whole and needs no such comparison, so it stays outside the flow and CI |
| `eco-picture OLD_DEF=...` | `runs/badajoz_eco.png`, the antenna stage's diodes and buffers on the top with the older layout's antenna diodes that they replace; made for release 1.1 at commit 10b0275 |
| `early` | `signoff run --early` on both levels |
| `signoff` | both levels to GDS, `signoff run --record` on each (the partition's while the top is built), the project's own checks beside the top's sign-off, then the hand-off views and their checks; each part's exit status is left in `build/signoff/done/` |
| `ci` | everything CI runs |

`build/` holds every product and is never committed.
