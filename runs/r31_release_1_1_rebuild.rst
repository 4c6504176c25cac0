Release 1.1 rebuilt from its own commit (run O)
===============================================

Run N, the run that made release 1.1, was started from commit 260c36b.
The release commit 10b0275 (tag ``v1.1``) came after it, and differs from
260c36b in the README, the documents, the run records and the layout
comparison's ``ALLOW_REMOVED`` option, which ``make signoff`` does not run.
Run N's hand-off manifests also name commit 260c36b with the work tree
marked dirty: that clone had the ``ALLOW_REMOVED`` change staged, and the
pictures in ``runs/`` rewritten, while the run went on. Run O rebuilds the
release from the release commit itself.

The run
-------

``make signoff RUN=O`` ran from a clean clone of commit 10b0275, with an
empty build folder, from 01:31 to 05:27 UTC on 2026-12-27 (3 h 55 min), on
an otherwise idle machine, and make ended with status 0. The hand-off
manifests name commit 10b0275 with a clean work tree.

.. list-table::
   :header-rows: 1

   * - stage
     - time (file dates of the stage logs)
     - result against run N
   * - partition, synthesis to abstract
     - 11 minutes
     - DEF identical (``b0e713c3...``), and so are its three Liberty views
       and its antenna LEF
   * - partition, sign-off
     - 19 minutes, beside the top's build
     - SIGNOFF OPEN, 28 passed, mutants open (24 of 30)
   * - top, floorplan to repair
     - 23 minutes
     - placement DEF identical (``bc6ca868...``)
   * - top, route stage
     - 39 minutes
     -
   * - top, eco stage
     - 71 minutes
     - its six parasitics files identical apart from their date
   * - top, antenna stage
     - 31 minutes
     - the same four rounds, and the same pin left
       (``clock_delay23243/A`` at 197.64 on Metal4 after its diode)
   * - top, final and GDS
     - 2 minutes
     - DEF identical (``70f8745c...``)
   * - top, sign-off
     - 50 minutes (04:28 to 05:18)
     - SIGNOFF OPEN, 28 passed; open: slack, electrical, levels
   * - project scripts
     - 04:30 to 05:01, beside the top's sign-off once it had extracted
     - all pass
   * - strict antenna check
     - 26 minutes, beside the top's sign-off
     - PASS, no marker at the kit's limit
   * - hand-off views, ``check-lef``, ``check-liberty``
     - 05:18 to 05:27
     - written with ``RUN=O``; both checks pass

Both GDS files hold the same records as run N's apart from the dates in
their library and structure headers, by a record-by-record comparison of
the two streams. In the hand-off, the LEF, netlist, Liberty and SDC files
have the checksums of run N's, and the GDS and SPEF files differ only in
their dates.

Figures
-------

Every check and figure in both sign-off reports equals run N's. The
differences are the folder names in the report texts, the RTL simulation
time, the order in which the planted faults are listed, and the checksums
of the inputs whose dates or source paths differ (the GDS files, the
databases, and the synthesized netlists, whose ``src`` attributes carry the
clone's path). The make logs of the two runs, sorted and with folder
names, run names and times taken out, differ only in the hand-off
manifests' commit and tree state. The figures in the README are therefore
run N's and run O's alike.

The two tool rows were run again with ``signoff`` 1.6d, the version that
is installed, and still read as before: 183 top ports count as unbuffered,
and shift-mode hold on the 160 link data inputs is -0.561, -0.456 and
-0.375 ns at the slow, typical and fast corners. Both rows stay, with their
stand-in figures.

What stays open
---------------

The same as on run N: the partition's mutants (24 of 30), and with them
both levels; the two tool rows; the top's extra drc decks and density,
which were not run; and the functional hold margin of +0.011 ns at the fast
corner on ``u_lb_write.wr_data[7]`` into ``u_lb0`` ``A_DIN[7]`` (the four
worst functional hold paths at that corner are +0.011, +0.025, +0.025 and
+0.043 ns). No layout changed in this run.
