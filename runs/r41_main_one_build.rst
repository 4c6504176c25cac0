Run AD: main laid out and signed off in one build
=================================================

``make signoff RUN=AD`` from a clean clone of commit a33943e with an empty
build folder, from 22:31 UTC on 2026-12-30, with eight threads for each
OpenROAD step. Every stage of both levels, every ECO and the top's
``route_fix`` stage ran in this one build.

Stages
------

- The partition: synthesis 8,353 cells (8,351 in sign-off's count), its
  routed layout and its clock ECO by 22:46, which moved
  ``u_capture.captured[3]`` and ``[4]`` (2.424 ns against a capture median
  of 2.693 ns) onto ``clock_delay3770`` and ``clock_delay3771``; worst
  setup +0.241 ns on ``cclk`` and worst hold +0.038 ns on ``lclk`` on the
  flow's view, as on run AC.
- The top: synthesis 43,092 cells, placement, the tree, global routing
  (23:15), the repair before detailed routing (23:19), detailed routing
  (00:14) and the eco stage (01:50) at +0.123 ns of setup and +0.062 ns of
  hold on its own figures, as on run AC.
- The antenna stage (01:50 to 02:52): one transition round, one driver
  strengthened (``strengthen_038329``, ``sg13g2_buf_2`` to
  ``sg13g2_buf_4``), the block routed again; 173 pins in its first antenna
  round, none off the rows, as on run AC.
- The clock ECO (to 03:15): the first pass delayed 51 early branches of
  the gated ``cclk`` tree and put 109 hold buffers, the second delayed two
  and put 11; neither resized or took out a cell.
- ``route_fix`` (03:15 to about 03:50): five drivers strengthened
  (``cross_launch_4`` to ``sg13g2_buf_16``, a ``sg13g2_buf_8`` after
  ``_51884_``, and ``sg13g2_buf_8`` port buffers at ``scan_in[12]`` to
  ``scan_in[14]``), diodes at four pins (``clock_eco_delay38392/A`` at a
  ratio of 352.74 and the three port buffers at 232.84, 225.48 and 223.75,
  all on Metal4), no pin over the transition or antenna limit, and one
  cell sized up for setup (``fanout28891``); worst slack +0.06 ns on setup
  and +0.03 ns on hold on the flow's view. Both edits of its transition
  round were made in one call without EST-0104.
- The final stage and GDS: worst setup +0.474 ns on ``cclk`` and worst
  hold +0.057 ns on the flow's unscaled view.

Sign-off
--------

- The partition (signed off while the top was built): SIGNOFF OPEN, 28
  passed, mutants open (24 of 30 caught, survivors 13, 15, 16, 20, 21 and
  30; 17 of 20 in control logic). Setup +0.190 ns (output setup at
  ``buf_data[28]``), hold +0.033 ns at the fast corner (the scan input of
  ``u_capture.captured[3]``), static IR drop 0.52% (VSS, 6.27 mV) and
  0.38% (VDD, 4.53 mV), power 15.19 mW, coverage 98.33% of lines and
  97.45% of branches, 11,267 placed cells, 196,801 um2 of cells. These are
  run AC's figures.
- The top (03:52 to 04:49): SIGNOFF OPEN, 28 passed, with slack (hold in
  shift mode on the 160 link data inputs at the partitions' pins: -0.516
  ns slow, -0.433 ns typical, -0.363 ns fast), electrical (180 top ports
  wired straight to a partition counted as unbuffered) and levels (open
  while the partition is OPEN) open, the first two as tool rows of
  ``signoff/pending``. Setup +0.062 ns at the slow corner in ``func``
  (``u_lb_write.entry_first`` to ``u_lb_write.wr_data[191]``), hold in
  ``func`` +0.197 ns slow, +0.116 ns typical and +0.029 ns fast (at
  ``u_ring.u_link_reset_sync.stage2[2]``, scan input), recovery +2.33 ns.
  No slew, capacitance or fanout over (worst slew 0.933 ns). Static IR
  drop 0.145% (VSS, 1.75 mV) and 0.118% (VDD, 1.42 mV) from 826 VDD and
  840 VSS feed points. Power 120.96 mW on the workload at the typical
  corner. Coverage 99.12% of lines (1,685 of 1,700) and 99.01% of branches
  (700 of 707); mutants 26 of 30 (survivors 1, 3, 9 and 24), 17 of 20 in
  control logic; bench 20 of 20; gate-level bench 24 of 24; planted faults
  14 of 14. DRC on the kit's main rules (590 rules) and LVS passed, rtl and
  equivalence passed, no antenna over. 43,076 cells after synthesis,
  52,820 placed, 883,506 um2 of cells, 5.17 m of wire.
- Every figure of the top's sign-off above is the one that run AC's
  sign-off at commit a33943e gave (run record r40): the clean build made
  the same layout as run AC's continued one.

The project's checks
--------------------

All passed: the floorplan check at both levels (53.5% utilization at
placement at each; at the top 885 nets cross a macro row, 52 exempt, each
other with its buffers), ``xcheck``, ``clock-gating``, ``reset-known``,
``proofs``, scan shift (the top: 20 chains, 35,041 bits in 2,349 cycles;
the partition: 4 chains, 2,391 bits in 964 cycles, also with the link data
at X), partition ports (184 of 184), asynchronous pins, reset reach (6
resets), and the strict antenna deck on the top's GDS (no marker).

- Clock report (slow corner, ``func``, derated): ``lclk`` insertion 2.729
  ns, skew 0.478 ns at the worst link, capture skew 0.127 ns; ``cclk``
  insertion 4.054 ns at ``u_link2/u_ebuf.u_eb0.u_macro/B_CLK``, skew
  0.659 ns against ``u_ring.u_request_sync.stage2`` (3.395 ns early, no
  common-path credit); the top's ``cclk`` flops 3.388 to 3.929 ns and its
  ``rclk`` flops 2.337 to 2.782 ns.
- Clock-path slew: 0.313 ns at most (top, slow corner), limit 0.5 ns.
- Link capture: setup 2.114 ns slow and 2.236 ns fast, hold 1.615 ns and
  1.962 ns, on every link.
- Flat timing: setup +0.062 ns (slow), hold +0.029 ns (fast); far resets
  through the clears +0.135 ns setup and +0.247 ns hold (fast) on 2,800
  paths; the link data inputs in shift mode +1.566 ns slow and +0.582 ns
  fast on every link.
- Idle power: 2.32% of full load (2.656 of 114.36 mW of cells, typical
  corner).

The hand-off views (``make handoff RUN=AD``, run by ``make signoff``) were
written by 04:59; ``make check-lef`` passed at both levels (9 items each)
and ``make check-liberty`` passed. ``make signoff`` ended with no part
failed.

The layout pictures in ``runs/`` and the chain and edge tables of the
integration notes were made from this run's databases and GDS.
