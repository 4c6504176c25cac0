Diode sites clear of hard blockages, and a clean build of main
==============================================================

Cause of the stop in the antenna stage
--------------------------------------

Run Z's antenna stage placed 173 diodes in its first round, and
``check_placement`` then failed with DPL-0033 on one of them,
``antenna_fix_0_164``, beside ``wire34334/A`` (run record r38). The diode
site search of ``flow/common/pin_diodes.tcl`` (``diode_row_spans``) took
the spans of each row from the placed cells only. The top also has hard
placement blockages over rows that stay in place: the partition row, from
y = 0 to 10.08 um above each partition, and the pockets beside the error
maps (``flow/badajoz/floorplan.tcl``). The legalizer's grid holds no valid
site on a row that such a blockage covers even in part, so a diode put
there is off the rows for ``check_placement`` (DPL-0004, then DPL-0033).

Commit 75a79ec makes each hard blockage take its span on every row that it
touches, as a placed cell does. ``tests/cases/diode_site_blockage.tcl``
builds a 60 x 60 um block with a hard blockage from y = 0 to 20 um, which
ends in the middle of a row, and a buffer placed two rows above the point
asked for, which lies inside the blockage. It places a diode by the search
and runs ``check_placement``. With the previous ``pin_diodes.tcl`` the
diode lands at (29.28, 15.12) and the check fails with DPL-0004 and
DPL-0033; with the fix it lands at (29.28, 22.68) and the check passes.
``make test-diode-sites`` runs it, and CI runs it as a step.

The fix changes where the search may put a diode, and nothing else: the
antenna stage's transition round, its rounds of diodes and its routes are
as before.

Run AC
------

``make signoff RUN=AC`` from a clean clone of commit 915464e with an empty
build folder, from 03:31 UTC on 2026-12-30, with eight threads for each
OpenROAD step.

- The partition: its final layout and views by 03:42, identical in its
  stage figures to runs Y and Z (worst setup +0.241 ns on
  ``cclk``, worst hold +0.038 ns on ``lclk`` after its clock ECO, which
  moved ``u_capture.captured[3]`` and ``[4]`` onto ``clock_delay3770`` and
  ``clock_delay3771``). Its sign-off: SIGNOFF OPEN, 28 passed, mutants
  open (24 of 30, the same six survivors).
- The top: synthesis, placement, the tree, global and detailed routing
  (04:31), and the eco stage at +0.123 ns of setup and +0.062 ns of hold on
  its own figures (05:23), as on run Z.
- The antenna stage (05:23 to 05:56): one transition round, one driver
  strengthened, the block routed again; then 173 pins in its first antenna
  round, none off the rows, one pin in each of the next two rounds and
  none in the fourth.
- The clock ECO: the first pass delayed 51 early branches of the gated
  ``cclk`` tree behind one delay cell each, resized and took out no cell,
  and put 109 hold buffers; the second delayed two branches and put 11.
- ``route_fix`` stopped with EST-0104 (inconsistent parasitics state) at
  06:12, as below.

Cause of the stop in route_fix
------------------------------

``route_fix`` reads the clock ECO's routes extracted in a session of its
own and strengthens the drivers of pins within 5% of the transition limit
(``strengthen_slew``, ``flow/common/strengthen.tcl``). On run AC that round
had two drivers: ``cross_launch_4/X``, swapped from ``sg13g2_buf_8`` to
``sg13g2_buf_16`` (1.10 ns), and ``_51884_/Y``, a ``sg13g2_nand4_1`` that
gets a ``sg13g2_buf_8`` after it (1.02 ns). A ``replace_cell`` leaves the
nets of the swapped cell marked for new parasitics, and the resizer refuses
its next edit while any are marked: the ``insert_buffer`` stopped the stage
with EST-0104. The same happens in any stage that makes a swap and then
another edit in one call; the partition's route stage and the top's eco and
antenna stages made one edit each on run AC, and run Z's antenna stage
stopped in the same way in a second transition round (run record r38).

Commit b9161dd estimates the parasitics again (``estimate_parasitics
-placement``) before an edit that follows a swap, in ``strengthen_slew``
and ``strengthen_drivers``, and before ``route_fix`` buffers input ports;
the edits are decided from the routes as read before any is made. A call
with one edit runs as before. A session on run AC's ``clock_eco_2``
database that repeats ``route_fix`` up to its port buffering made both
edits and buffered ``scan_in[12]``, ``scan_in[13]`` and ``scan_in[14]``
(1.10, 1.08 and 1.03 ns) without an error.

``tests/cases/strengthen_two_edits.tcl`` (commit 8a4b889) puts a
``sg13g2_buf_1`` and a ``sg13g2_nand2_1`` on a small block with written
routes of 1.5 pF and 0.6 pF (11.01 ns and 6.48 ns at the slow corner). With
``strengthen.tcl`` before commit b9161dd the call stops with EST-0104 after
the swap; with it both edits are made. ``make test-strengthen`` runs it, and
CI runs it as a step.

Run AC went on in its own folder at commit b9161dd from 06:20: the stages
up to ``clock_eco_2`` were kept (their only changed input,
``strengthen.tcl``, does what it did before for their single edits, and was
given its earlier date so that make kept them), and ``make signoff RUN=AC``
ran again from ``route_fix``.

Run AC's sign-off at commit b9161dd
-----------------------------------

``route_fix`` ran through on the kept ``clock_eco_2`` database: it
strengthened ``cross_launch_4`` (``sg13g2_buf_8`` to ``sg13g2_buf_16``) and
put a ``sg13g2_buf_8`` after ``_51884_``, buffered ``scan_in[12]`` to
``scan_in[14]``, put diodes at four pins (three of them on the new port
buffers' nets, at ratios of 232.84, 225.48 and 223.75 on Metal4) and left
no pin over the transition or antenna limit on its extraction.

The top's sign-off then ended SIGNOFF FAIL. The rtl, antenna and slew
checks that failed on run Y passed. Setup failed by 0.018 ns at the slow
corner in ``func``, at ``u_lb_write.wr_data[191]``, on a path launched by
``entry_first`` behind ``clock_eco_delay38388``, a branch that the clock ECO
had delayed: the delay that it gave the launch clock came off the path's
setup. ``make flat-timing`` failed on the same path. The flow's own view
after ``route_fix``, with the slow corner's parasitics scaled as sign-off
scales them, gave the same -0.018 ns.

Commit a33943e ends ``route_fix`` with a setup repair on its extracted
routes: ``repair_timing -setup`` with sizing only (no buffers, no pin
swaps, no gate cloning), a margin of 0.05 ns, then the changed nets routed
again, the transition and antenna check repeated and the routes extracted
again. Run AC went on in its folder at that commit from 07:17, again from
``route_fix``, with ``strengthen.tcl`` given its earlier date. The repair
made ``fanout28891`` an ``sg13g2_buf_2`` (from ``sg13g2_buf_1``), and the
flow's view then gave a worst slack of +0.06 ns on setup and +0.03 ns on
hold.

Run AC's sign-off at commit a33943e
-----------------------------------

- The partition (from the first part of the run, unchanged): SIGNOFF OPEN,
  28 passed, mutants open (24 of 30 caught, survivors 13, 15, 16, 20, 21
  and 30; 17 of 20 in control logic). Setup +0.190 ns (output setup at
  ``buf_data[28]``), hold +0.033 ns at the fast corner, static IR drop
  0.52% (VSS, 6.27 mV) and 0.38% (VDD, 4.53 mV), power 15.19 mW,
  coverage 98.33% of lines and 97.45% of branches, 11,269 cells in the
  final netlist.
- The top: SIGNOFF OPEN, 28 passed, with three open: slack (hold in shift
  mode on the 160 link data inputs, -0.516 ns slow, -0.433 ns typical,
  -0.363 ns fast; a tool row), electrical (180 top ports wired straight to
  a partition counted as unbuffered; a tool row) and levels (open while
  the partition is OPEN). Setup +0.062 ns at the slow corner in ``func``
  (``u_lb_write.wr_data[191]``), hold +0.197 ns at the slow corner in
  ``func``, recovery +2.33 ns. Static IR drop 0.145% (VSS, 1.75 mV) and
  0.118% (VDD, 1.42 mV) from 826 VDD and 840 VSS feed points. Power
  120.96 mW on the workload at the typical corner. Coverage 99.12% of
  lines (1,685 of 1,700) and 99.01% of branches (700 of 707); mutants 26
  of 30, 17 of 20 in control logic; bench 20 of 20; gate-level bench 24 of
  24; planted faults 14 of 14. DRC on the kit's main rules (590 rules) and
  LVS passed, no antenna over. 43,076 cells after synthesis, 883,510 um2
  of cells, 5.17 m of wire, 30,820 timed endpoints.
- The project's checks beside the top's sign-off all passed: the
  floorplan check at both levels (53.5% utilization at placement at each),
  the four-state checks, proofs, scan shift (top: 20 chains, 35,041 bits in
  2,349 cycles; partition: 4 chains, 2,391 bits in 964 cycles, also with
  the link data at X), partition ports (184 of 184), asynchronous pins,
  reset reach, clock report, clock slew, capture slack, flat timing,
  power ratio and the strict antenna deck.
- The clock report: ``lclk`` insertion 2.729 ns and skew 0.478 ns at the
  worst link, capture skew 0.127 ns; ``cclk`` insertion 4.054 ns (at a
  line-buffer macro of ``u_link2``'s buffer, ``eb0`` B_CLK) and skew
  0.659 ns, with the earliest early arrival 3.395 ns at
  ``u_ring.u_request_sync.stage2``.

The session ended while the hand-off views and their checks were being
made; their result was not read, and the run's folder was not kept, so
the figures above are those taken from its logs during the run. Run AC is
no single build of one commit: every stage up to the clock ECO is of
commit 915464e, and ``route_fix`` and what follows are of commit a33943e.
