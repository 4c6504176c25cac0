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

Every figure below comes from run N, release 1.1's run, unless it names
another run. Run O, made from the release commit itself, gave the same
layouts (identical DEFs, and GDS files that differ only in their dates)
and the same figure in every check of both sign-offs and every project
script. The commits from 84e9889 to 615cb12 change only the README,
the documents and the run records, and so do the commits from 260c36b to
release 1.1, apart from the layout comparison's `ALLOW_REMOVED` option and
its bad inputs, which `make signoff` does not run. To rebuild a release,
check out its commit in a clone and run `make signoff RUN=K` (release 1.0,
commit 615cb12) or `make signoff RUN=O` (release 1.1, commit 10b0275) with
an empty build folder. Run K took 5 h 8 min, run N 4 h 25 min and run O
3 h 55 min on this machine's 15 cores.

Release 1.1 differs from release 1.0 as follows (integration notes, section
Changes from release 1.0, and run record r30):
- The top's antenna stage runs again on release 1.0's eco database, and
  puts 63 antenna diodes on 56 nets in place of release 1.0's six. It now
  counts the metal inside an SRAM or partition behind each input pin, fixes
  every pin within 10% of its limit, and gives a buffer to a pin that its
  diode leaves over (none was needed in run N). `make layout-changes`
  against release 1.0 passes: besides the diodes, no cell was added,
  removed, moved or resized, the fill takes exactly the freed sites, 619 nets are routed
  again, no pin or supply wire changed, and 16 layers changed.
- The strict antenna check (`make antenna-strict`), which counts the
  metal inside a macro behind its pin that sign-off's antenna count leaves
  out, now runs in `make signoff` and holds every ratio to the kit's limit
  of 200. It failed on release 1.0 (three SRAM inputs, up to 246.0) and
  passes on run N with no marker.
- Both LEF abstracts carry the antenna properties of their signal pins
  (`flow/common/antenna_lef.py`), and `make check-lef` holds them to the
  databases. Sign-off's antenna check at the top therefore counts the gates
  behind the partitions' inputs, and it left none out on run N.
- `make async-pins` proves the false hold path to the partitions'
  `core_rst_n` and `analysis_run`.
- The idle power figure stands in the table below, where release 1.0's
  README had a placeholder.

### Release 1.2, in progress

Release 1.2 is the block with the top's floorplan along the data flow,
transition limits (1.0 ns on data, 0.5 ns on clock paths) in every mode's
constraints at both levels, and two RTL repairs. The die, the partitions'
places and every pin stay as released. It is not made yet, and release 1.1
stays the release. The figures in this section name their runs (run records
r32 to r35).

RTL repairs (plan, section RTL freeze, and run record r35):
- Error records. Each line pair's counts now stay in accumulators tagged
  with its pair number until it closes, so that a record no longer takes
  another pair's counts or status bits when two pairs of one parity are open
  at once. The bench's records test (run by `stall`) failed 22 checks in
  seven records before the repair and passes after it, and fault e1 makes it
  fail again.
- Reset crossings. A reset reaches another domain's registers only through
  a `reset_cross` on that domain's clock, and the elastic buffers' read
  sides take the link reset as a synchronous clear, so no register that a
  reset does not clear sees it between clock edges. `make reset-reach`
  traces every reset across both levels: it failed 1,341 pins on the
  netlists before the repair and passes after it. The interface
  specification (Resets) gives what each reset clears at once and what on
  another domain's clock.

Floorplan (run records r32 to r34): the lower row at y = 790.02 and the
upper row at 1,750.14, the release loop in a band over the partitions' pins
and the raster port registers under their pins, every register-launched net
that crosses a row with one buffer on each side, 66.67 um gaps under the
raster pins, TopMetal1 tracks 3.28 um apart and the SRAMs' Metal5 supply
stripes every 30 um.

Flow changes since release 1.1 besides the floorplan: the eco stage takes
its guides from a full global route, the antenna stage first strengthens
the drivers of pins over the transition limit on the routes and routes the
whole block again in its first round, as the eco stage does, the
partition puts a diode at each scan input on its south edge, where the top
has no rows, and both hold repairs of the partition keep 0.1 ns of setup.

Layout runs of 2026-12-28 (run record r35), each `make signoff` from a
clean clone with an empty build folder:
- Run R, commit b8cbe17, the design before the read side's synchronous
  clear. The partition signed off OPEN (28 checks passed, mutants open;
  setup +0.185 ns, hold +0.028 ns). The top's far reset through the read
  side's clears came out 0.899 ns late on its clock-tree database, which led
  to the synchronous clear. The top then routed with no overflow and no
  violation, and its eco stage ended at +0.261 ns setup and +0.021 ns hold,
  but its antenna stage found no site for a diode at `u_link2/link_rst_n`.
- Run S, commit 9f54651: the partition signed off OPEN (28 checks passed,
  mutants open; setup +0.224 ns, hold +0.050 ns). It was stopped in the
  top's detailed route, since its partition had no diode at `link_rst_n`.
- Run T, commit 1a1679b: the partition's sign-off failed its electrical
  check on one net (four pins at 1.016 ns against 1.0 ns), so the
  partition's route stage now strengthens drivers near the transition limit
  on its routes, and the run was stopped.
- Run U, commit 3df2d73, the layout of release 1.2's design, started at
  04:52 UTC. Its partition signed off OPEN at 05:16 (28 checks passed,
  mutants open with survivors 13, 15, 16, 20, 21 and 30; setup +0.190 ns,
  hold +0.046 ns at the fast corner; 11,267 cells; the driver of one net
  strengthened on its routes). Its top had global-routed with no overflow
  (+0.050 ns setup and +0.051 ns hold after the repair stage) and
  detail-routed with no violation, and was in its eco stage when this
  commit was made. Its sign-off, the project's scripts on its layout and
  every figure of it are still to come.
- The top's antenna stage as committed ran on run R's eco database, with
  the partition's abstract given a diode at `link_rst_n` as run U's has:
  no pin over the transition limit, three rounds of diodes (65, 115 and 2
  pins within 10% of their limit, the first after the whole block was
  routed again with no violation), and no pin over or within 10% at the end.

Open for release 1.2:
- Run S through sign-off, the project's scripts on its layout, and with them
  every figure of the README's tables and the integration notes.
- The far ends that take a reset through their clears (each buffer's write
  side, the `lclk` end of a link's ring crossing, the top's two crossing
  ends) are timed through those clears only by the flat timing check, since
  sign-off leaves the clear-to-output arcs out.
- Weakness: where a reset and an acknowledge cross together, a synchronizer
  that resolves a cycle late can let the access end with status 80 and the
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
  side only once `lclk` runs; the integration notes ask for that link's reset
  together with the core reset.
- The records test reads records 0 to 31 only, and the partition's mutants
  stay at 24 of 30 (17 of 20 in control) in the new draw, with survivors
  13, 15, 16, 20, 21 and 30 on run S (`signoff/pending`). Survivor 13, the
  read side's core reset held inactive, is new: `make reset-known` fails on
  it, but no bench run shows it at the ports.

New and changed checks: `make reset-reach` and its bad input (also in CI
on the synthesized netlists), the flat timing check's far-reset section,
which times the paths through the asynchronous clears that sign-off leaves
out, and the clock report's derated measure (below). The floorplan check,
`make clock-slew` and `make release-path` came with the floorplan.

The partition's layout is run I's in both releases (the same DEF
checksum), since neither its RTL nor its flow has changed. The top's
layout is release 1.0's up to its eco stage (the same placement DEF and
eco parasitics), followed by the antenna stage.

The partition ends SIGNOFF OPEN: 28 checks pass, and only mutants is open
(24 of 30 caught, bar 26). Its six survivors change no port at the
specified clock rates: `make proofs` proves three of them unreachable, and
the project's four-state checks `make clock-gating` and `make reset-known`
catch two more, which signoff's bench cannot see because it may not reach
inside the design. The sixth is undecided. The top's levels check stays
open while the partition is OPEN.

The top ends SIGNOFF OPEN: 28 checks pass, drc, lvs, routing and the
antenna check among them, and slack, electrical and levels are open. Slack and electrical are
open only on the two items that the partitions' abstracts hide from the
check (port buffers, and shift-mode hold on the link data inputs), each
with a project check in its place. Setup is met at every corner (+0.310 ns
at the slow corner) and functional hold too (+0.011 ns at the fast corner,
22 ps less than release 1.0: see the open items). The top's drc ran
the kit's main rules only: the extra decks are left out above 10,000
cells, as the command's release bars leave them out. The project's flat
timing across both levels meets setup and hold in both modes at both
corners (+0.260 ns and +0.011 ns). The strict antenna check passes with no
marker at the kit's limit.

The design is not signed off. Only SIGNOFF PASS from `signoff` is signed
off.

| level | cells after synthesis | placed cells | outline (um) | utilization |
|---|---|---|---|---|
| `sdi_link` | 8,078 (plan 14,000) | 10,291 in the routed netlist | 1,093.92 x 616.56 | 52.7% at placement; 184,818 um2 of cells routed |
| `badajoz`, own logic, `LOG_DEPTH` 16 | 39,633 (plan 16,500) | 45,137 after the antenna stage | 4,492.32 x 2,246.16 | 52.2% flat at placement; 755,237 um2 of cells routed |

Open items (each also in `signoff/pending` where a check fails):

| item | state |
|---|---|
| `sdi_link` mutants | 24 of 30 (bar 26), 18 of 20 in control logic. Survivors 20, 21 and 29 are proved unreachable (`make proofs`). Survivor 15 (the lclk gate held open by its test enable) is caught by `make clock-gating`, and survivor 14 (a request synchronizer stage without reset) by `make reset-known`; at the ports the open gate only moves a stopped link's ring response one `rclk` cycle earlier at some clock phases, for which the specification gives no latency. Survivor 10 (the read-side reset released one `cclk` cycle early) is undecided: no port differs at the specified clock rates, with 2.3 ns to spare, and no tool proof was found. No test at the ports can catch more of this draw, and the design and the draw stay as they are |
| top levels | open while the partition's run is OPEN |
| top port buffers (tool) | `signoff` counts the 183 top ports wired straight to a partition as unbuffered, because the partition's abstract hides its own port buffers. `make partition-ports` stands in: one buffer behind each of the 187 partition ports that the top wires to its own ports (187 of 187) |
| link data hold in shift mode (tool) | `signoff` takes the shift budget against `lclk` at the top, where it has no registers, and finds up to 0.561 ns (slow corner; 0.456 ns typical, 0.375 ns fast) of hold missing at the partitions' pins. `make flat-timing` stands in, with the budget counted from the mean `lclk` arrival at each link's registers, as the partition counts it: +1.591 ns slow and +0.601 ns fast on every link |
| top drc, extra decks | not run on run N, as on run K (main rules pass). On run J the front, wells and two of the six extra decks ended with no marker before that run was stopped |
| density | not checked at either level, as at every earlier run; fill and density belong to the chip |
| functional hold margin at the fast corner | +0.011 ns on run N (+0.033 ns on release 1.0), on the line buffer's write data into `u_lb0` (`u_lb_write.wr_data[7]` to `A_DIN[7]`): the SRAM's clock arrives 25 ps later behind the `cclk` tree net `clknet_1_0_0_cclk_gated`, which carries a new antenna diode and was routed again. It passes sign-off, but the margin is thin and no repair was made after the release run (run record r30) |

## Targets and results

Every figure is of run N, the release run of release 1.1, from `signoff`
or from the project's scripts on the same layouts with sign-off's extracted
parasitics.

| target | limit | measured | source |
|---|---|---|---|
| raster throughput | 960 cycles per line pair | 960 | bench `workload`, `FIGURE line_pair_cycles` |
| bench, coverage, top | every run passes, 90% lines and branches | 20 of 20 items; 99.05% lines, 98.95% branches | top sign-off |
| bench, coverage, partition | the same | 17 of 17 items; 98.2% lines, 97.3% branches | `sdi_link` sign-off |
| mutants, top draw | 85% of 30, 70% of 20 in control | 26 of 30 (survivors 2, 8, 21, 23), control 16 of 20 | top sign-off |
| mutants, partition draw | the same | 24 of 30 (open), 18 of 20 | `sdi_link` sign-off |
| planted review faults | each fails its run | 12 of 12 | top sign-off |
| gate-level bench | every run from every start | 24 of 24 at each level | both sign-offs |
| root clock gating | each gated clock stops as the interface specification says | pass, and every bad input fails | `make clock-gating` |
| registers known after each reset | every register that a reset clears, four-state | pass, and both bad inputs fail | `make reset-known` |
| scan shift, partition | every chain flushes | 4 chains, 2,385 bits in 961 cycles, PASS; also with the link data at X | scan-shift scripts |
| scan shift, top | every chain flushes | 20 chains, 32,467 bits in 2,196 cycles, PASS | scan-shift script |
| partition setup and hold, routed, all corners | not negative | setup +0.268 ns, hold +0.038 ns | `sdi_link` sign-off |
| top setup, all corners | not negative | +0.310 ns at the slow corner (func) | top sign-off |
| top hold, all corners | not negative | func +0.011 ns (fast); shift -0.561 ns on the link data inputs (pending, tool) | top sign-off |
| flat setup and hold | not negative | setup +0.260 ns (`u_link2` head count into `u_release.pops`, run record r26), hold +0.011 ns (fast) | flat-timing script |
| link data hold in shift mode, flat | not negative | +1.591 ns slow, +0.601 ns fast on every link | flat-timing script |
| outline | the die-area goal, 9.95 to 10.25 mm2 (partition 0.665 to 0.690 mm2) | 4,492.32 x 2,246.16 um (10.09 mm2); partition 1,093.92 x 616.56 um | both sign-offs |
| starting utilization | 52% | partition 52.7%, top 52.2% flat | floorplan check |
| link capture, slow and fast | setup and hold in the window | setup 2.115 / 2.224 ns, hold 1.559 / 1.954 ns, every link | capture-slack script |
| lclk insertion and skew, with the derate | 4.6 ns, 0.5 ns | not measured on run N under this measure (the mean of early and late arrival gave 2.631 ns, 0.200 ns); 2.594 ns, 0.273 ns, capture flops within 0.224 ns (limit 0.3 ns) on the release 1.2 floorplan's working build (run record r35) | clock-report script |
| cclk insertion and skew, block-wide, with the derate | 5.1 ns, 0.7 ns | not measured on run N under this measure (the mean gave 4.115 ns, 0.441 ns; with the derate and no credit its figures give about 0.83 ns); 3.761 ns, 0.605 ns on the working build (run record r35) | clock-report script |
| idle power | at most 15% of full load | 2.11% (2.248 of 106.30 mW, typical corner) | power-ratio script |
| power, workload | reported | 112.64 mW, the run's own total (the top's cells and macros, and each partition with its own run's 14.30 mW) | top sign-off |
| static IR drop, partition | 1% of the 3% per rail | 0.55% | `sdi_link` sign-off |
| static IR drop, top | 2% | 0.08% (VSS 0.95 mV; VDD 0.07%, 0.85 mV), from the 826 VDD and 840 VSS feed points of the integration notes | top sign-off |
| top slew, capacitance | none over | none over | top sign-off |
| antennas | none over | none over at either level (OpenROAD's count on the routed database; at the top with the partitions' inputs counted) | both sign-offs |
| antennas, strict deck on the top's GDS | none over the kit's limit of 200 | no marker | `make antenna-strict` |
| drc | no violation | pass at both levels (the top on the kit's main rules) | both sign-offs |
| lvs | clean | pass at both levels | both sign-offs |
| sign-off | SIGNOFF PASS at both levels | partition OPEN (mutants); top OPEN (two tool rows, and levels) | both sign-offs |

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
on the placed partition with its bad inputs, the top's floorplan rules on a
small generated top with their bad inputs, the trace of the partition's
asynchronous pins on its synthesized netlist with its bad input, the trace
of every reset across both synthesized levels (`make reset-reach`) with its
bad input, the four-state reset, clock gating and reset-known checks with
their bad inputs,
the bad input of the strict antenna check, and
`signoff run --early` on both levels. It ends with a line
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
| `floorplan-LEVEL`, `scan-LEVEL`, `pdn-LEVEL`, `gpl-LEVEL`, `stitch-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL`, `gds-LEVEL` | a database after each stage (the top also has `build/flow/badajoz/repair.odb` between global and detailed routing, `eco.odb`, a repair on the routed database routed again, then a last repair on the new routes with only its nets routed again, and `antenna.odb`, a diode, or a buffer where a diode does not help, on the free sites next to each pin within 10% of its antenna ratio, before `final`) |
| `abstract-sdi_link` | the partition's LEF and Liberty (slow, typical, fast) for the top; the top's antenna stage also has `build/flow/sdi_link/sdi_link_antenna.lef` made, the LEF with the antenna properties of its pins, which the top's sign-off and the hand-off read too |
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
| `antenna-strict`, `antenna-strict-bad` | the kit's antenna deck in a stricter copy, written at run time, on the top's GDS, and its bad input |
| `antenna-compare` | the strict deck's ratio of every gate from 50 upward set beside the router's count of the same pin and layer, at the top and in the partition, as a measurement (`COMPARE_GDS`, `COMPARE_ODB`, `COMPARE_PARTITION`, `COMPARE_OUT`; run record r28) |
| `layout-changes OLD_GDS=... NEW_GDS=... OLD_DEF=... NEW_DEF=... OUT=...`, `layout-changes-bad` | what an ECO changed between two layouts of the top: a flat XOR of every layer, the components, pins, nets and special nets of the DEFs, and a verdict that passes only when every placed cell that changed is an addition of a master in `ONLY_ADDED` (default `sg13g2_antennanp`) or a move named in `ALLOW_MOVED`, every removed cell is named in `ALLOW_REMOVED`, with the fill re-placed on exactly the sites that they free; the bad inputs are generated. It compared release 1.1 with release 1.0 at commit 10b0275. A layout of release 1.2 is made whole and needs no such comparison, so it stays outside the flow and CI |
| `eco-picture OLD_DEF=...` | `runs/badajoz_eco.png`, the antenna stage's diodes and buffers on the top with the older layout's antenna diodes that they replace; made for release 1.1 at commit 10b0275 |
| `early` | `signoff run --early` on both levels |
| `signoff` | both levels to GDS, `signoff run --record` on each (the partition's while the top is built), the project's own checks beside the top's sign-off, then the hand-off views and their checks; each part's exit status is left in `build/signoff/done/` |
| `ci` | everything CI runs |

`build/` holds every product and is never committed.
