Both levels rebuilt after the last RTL changes
==============================================

Two RTL changes called for by the top's sign-off reports (plan, section RTL
freeze) took both levels back to synthesis: every root clock gate also opens
while its own domain is in reset, and the mismatch log packs a beat's
mismatching lanes ahead of its beat register. The partition and the top were
then taken to GDS again, the top through three runs of its later stages
(A, B and C below), and both were signed off in full on run B.

Clock gates during reset
------------------------

The top's gate-level runs from random power-up states passed 2 of 24 items
(run record r16). With each gate also open while its domain's reset is
asserted, the top's gatesim check passes 24 of 24, and the partition's too.

Mismatch log
------------

The top's worst setup paths after routing ran from the log's fill count
through an add, a compare and a 16-way select to each of the 720 entry
registers. The lanes are now packed into 16 slots before the beat register
and moved by the fill count in a six-stage shifter after it. A
co-simulation against the previous log (``make log-cosim``) shows no
difference in 100,000 cycles. On the flow's extraction before the eco stage
the log's worst path went from the block's worst to +2.179 ns.

.. list-table::
   :header-rows: 1

   * - top, slow corner, func
     - before (r17)
     - after (run A)
   * - setup at placement (estimates)
     - +0.021 ns
     - +0.849 ns
   * - setup after the repair stage (global routes)
     - -0.121 ns
     - +0.124 ns
   * - worst unit after routing (flow's extraction)
     - mismatch log, -1.277 ns
     - line-buffer writer, -1.258 ns; mismatch log +2.179 ns

The top's stages from its clock tree to GDS took 43 minutes on eight
threads in run A (global route 7 minutes, detailed route 15, eco stage 15),
and 68 minutes in run B, which shared the machine with run A.

Partition macro outputs
-----------------------

The partition's first sign-off after the rebuild failed electrical: three
read-data pins of an elastic-buffer macro drove up to 75.3 fF (limit 64 fF),
because repair had left the first buffer of their nets up to 280 um from the
pin. The global-route stage now places a buffer just outside the macro's
halo on each macro output whose loads lie more than 100 um away (14 nets).
The partition's full sign-off then ends SIGNOFF OPEN with 27 checks passing
and only mutants open.

The eco stage at the slow corner
--------------------------------

Run A used the eco stage of r17, which timed both corners on the nominal
extraction. Its final layout read -0.305 ns in the flow and -1.009 ns at
sign-off, whose slow corner has 12% more wire capacitance (the ``C_UNIT`` of
its slow SPEF) and whose long nets behind small drivers lose most. Run B
reads the extraction once per corner with the capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one, repairs with 35% slew and
capacitance margins and 0.5 ns of setup margin, and repeats the antenna
repair while a net remains over the ratio.

.. list-table::
   :header-rows: 1

   * - sign-off, top
     - run A (eco of r17)
     - run B (corner capacitance, wider margins)
   * - setup, func slow
     - -1.009 ns, 50 endpoints
     - -0.554 ns, 15 endpoints
   * - slew, capacitance (slow)
     - 12 and 13 pins over
     - none
   * - antenna
     - 1 net
     - none
   * - cclk insertion and skew (clock report)
     - 4.011 ns, 0.434 ns
     - 3.970 ns, 0.385 ns

The misses left in run B are the line-buffer writer's data selects, from
``entry_first`` to ``wr_data``. The eco stage repaired them to +0.555 ns on
its own scaled extraction, but every net is routed again after the repair,
and these long nets come out longer. A buf_1 on one of them drove 0.18 pF
before the stage and 0.24 pF after it::

   place12788/X (sg13g2_buf_1)   281.4 fF   slew 1.771   delay 1.363

That buffer stands at y = 695 um, in the strip between the partitions and
the lower macro row, and its loads at y = 1,164 to 1,179 um, beyond the
macro LB4 (y = 733.5 to 1,118.9 um). The writer is split across the row:
322 of its 344 entry registers and ``entry_first`` stand in the strip, near
the partitions' buffer ports, and all 640 ``wr_data`` registers in the band
between the rows, where both rows' macro pins face. Every select from the
entry registers to ``wr_data`` crosses the row, and the route over or round
the macro decides its delay.

Run C, tried outside the flow
-----------------------------

Run C repeated the eco stage on run B's routed database with slew held to
1.2 ns during its repair. It added 768 buffers and resized 899 cells, found
no setup path below its margin, and after the route the flow's own
extraction read -1.312 ns (57 endpoints): a buf_1 below the macro row now
drove 0.70 pF to loads beyond it (slew 4.4 ns). The change was not kept.
The writer's selects need a structural fix: its entry registers placed in
the band between the rows (the partitions' buffer ports are registered, so
the row would then be crossed by register-to-register paths with 2 ns of
slack), or a register stage on the macro side.

Sign-off on run B
-----------------

Both levels ran ``signoff run --record`` in full on run B's layouts, the
partition in 9 minutes on four cores and the top in 102 minutes on six, 99
of them in drc. The figures below also come from the project's scripts on
the same layouts, with sign-off's extracted parasitics.

::

   SIGNOFF OPEN sdi_link (not signed off): 27 passed; open: mutants
   SIGNOFF FAIL badajoz (not signed off): 25 passed; failed: gatesim, antenna, electrical; open: mutants, slack, levels

The top's three failed checks failed only on their pending rows, written for
the layout of r17, under which nothing failed any more. The rows were
removed, and a run of those three checks with the pending list as committed
(``--only antenna,electrical,gatesim``) passed antenna and gatesim (24 of
24) and left electrical OPEN on its port-buffer tool row alone.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - partition sign-off
     - SIGNOFF OPEN: 27 checks pass, mutants open (24 of 30); setup
       +0.179 ns, hold +0.027 ns, IR drop 0.56%, 15.32 mW
   * - top slack
     - setup -0.554 ns on 15 endpoints (pending); hold met in func mode;
       shift-mode hold on the 160 link data inputs -0.574 ns (pending, tool)
   * - top electrical, antenna
     - pass, but for the port buffers that the abstracts hide (pending, tool;
       ``make partition-ports`` 187 of 187)
   * - top drc, lvs, routing
     - pass (drc: 862 rules, no marker)
   * - top ir, power
     - 0.14% (1.72 mV), 117.28 mW with each partition's 15.32 mW
   * - top gatesim
     - 24 of 24
   * - flat timing
     - setup -0.691 ns on 35 endpoints (the same writer paths), hold met at
       both corners in both modes; release path into every partition met
   * - clocks (clock report)
     - cclk insertion 3.970 ns, skew 0.385 ns; lclk insertion 2.652 ns, skew
       0.289 ns, capture flops within 0.191 ns: PASS
   * - link capture
     - setup 2.089 / 2.208 ns, hold 1.513 / 1.917 ns (slow / fast): PASS
   * - scan shift, floorplan, four-state check
     - 20 chains, 31,840 bits; 4 partition chains also with link data at X;
       utilization 52.6% partition, 52.0% top: PASS

Run D: the writer kept between the rows
---------------------------------------

Global placement now also keeps the strip between the partitions and the
lower macro row (y = 626.64 to 733.51 um) free, as it does the north band,
and the blockage is removed after it. All 344 entry registers, ``entry_first``
and the 640 ``wr_data`` registers then stand between the rows. Run D took
the top from global placement to its final database (87 minutes on eight
threads) and was judged with ``--only slack,electrical,antenna``. Drc, lvs,
gatesim, power and ir were not run on it, nor the project's scripts, and
the figures elsewhere in this record and in the README stay those of run B.

.. list-table::
   :header-rows: 1

   * - top, slow corner
     - run B
     - run D
   * - setup before the eco stage (its scaled extraction)
     - -1.760 ns
     - -0.169 ns, one endpoint
   * - setup, flow's final extraction
     - +0.122 ns
     - +0.658 ns
   * - setup, sign-off
     - -0.554 ns, 15 endpoints
     - +0.435 ns
   * - hold, func, sign-off
     - met
     - met (+0.013 ns fast)
   * - capacitance, sign-off
     - none over
     - 2 pins over (scan_delay_21 342.6 fF, a placement buffer 325.0 fF;
       limit 300)
   * - antenna
     - none
     - none
