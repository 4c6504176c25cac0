Release 1.1 (run N)
===================

Release 1.1 is release 1.0 with the top's antenna stage done again on the
same eco database, by the stage of run record r29 with its two later fixes
(the incremental router started ahead of the edits, and no buffer on a
clock net). This record gives the release run, run N, what the ECO changed
from release 1.0, and what passed and what stays open.

The release run
---------------

``make signoff RUN=N`` ran from a clean clone of commit 260c36b, with an
empty build folder, from 20:21 on 2026-12-26 to 00:47 UTC on 2026-12-27
(4 h 25 min), and make ended with status 0. The commits from 260c36b to the
release commit change the README, the documents and the run records, and
add the layout comparison's ``ALLOW_REMOVED`` option with its bad inputs,
which ``make signoff`` does not run. Run O later rebuilt the release from
the release commit itself, with the same layouts and figures (run record
r31).

.. list-table::
   :header-rows: 1

   * - stage
     - time (file dates of the stage logs)
     - result
   * - partition, synthesis to abstract
     - 11 minutes
     - DEF identical to run I's (``b0e713c3...``), as in release 1.0
   * - partition, sign-off
     - 22 minutes, beside the top's build
     - SIGNOFF OPEN, 28 passed, mutants open (24 of 30)
   * - top, floorplan to repair
     - 28 minutes
     - placement DEF identical to run K's (``bc6ca868...``)
   * - top, route stage
     - 43 minutes
     -
   * - top, eco stage
     - 86 minutes
     - its three parasitics files identical to run K's apart from their date
   * - top, antenna stage
     - 30 minutes
     - four rounds, below
   * - top, final and GDS
     - 2 minutes
     - DEF ``70f8745c...``
   * - top, sign-off
     - 55 minutes (23:42 to 00:37), drc 48 and lvs 44 of them, side by side
     - SIGNOFF OPEN, 28 passed; open: slack, electrical, levels
   * - project scripts
     - 23:42 to 00:17, beside the top's sign-off
     - all pass
   * - strict antenna check
     - 28 minutes, beside the top's sign-off
     - PASS, no marker at the kit's limit
   * - hand-off views, ``check-lef``, ``check-liberty``
     - after the sign-off
     - written with ``RUN=N``; both checks pass

The top's final DEF has the checksum of a preview of the antenna stage at
commit 260c36b on run K's eco database in a separate work tree, made while
the run was building the top. The strict check, the layout comparison and
the integration tables were first run on that preview, and then again on
run N's own files, with the same results.

The top's sign-off ends::

   SIGNOFF OPEN badajoz (not signed off): 28 passed; open: slack,
   electrical, levels; not applicable: frozen, rebuilt, record

Routing and parasitics pass (run M failed them on three open nets). The
antenna check passes and notes no partition input as skipped. drc passes on
the kit's main rules; the extra rules are left out above 10,000 cells, as
the command's release bars leave them out. lvs passes. Slack and electrical
are open only on the two tool rows, which were run again with ``signoff``
1.6d and still read as before: 183 top ports count as unbuffered, and
shift-mode hold on the 160 link data inputs is -0.561, -0.456 and -0.375 ns
at the slow, typical and fast corners. Both rows stay, with their stand-in
figures from this run (187 of 187 partition ports, and +1.591 / +0.601 ns
flat). Levels is open while the partition is OPEN.

The antenna stage
-----------------

.. list-table::
   :header-rows: 1

   * - round
     - pins within 10% of the limit or over
     - fixes
     - nets routed again
   * - 0
     - 53
     - 53 diodes
     - 4,155 (with the 4,122 SRAM nets, against DRT-1010)
   * - 1
     - 10
     - 9 diodes
     - 9
   * - 2
     - 2
     - 1 diode
     - 1
   * - 3
     - 1
     - none
     -

The pin left in rounds 1 to 3 is ``clock_delay23243/A`` on the ``cclk``
tree net ``clknet_1_0_0_cclk_gated``, at 197.64 on Metal4 by the router's
count after its diode: under the limit, within the stage's margin of 10%,
and kept from a buffer because it is on a clock net. The stage lists it,
and the strict deck reads no marker on it. No pin needed a buffer in this
run. The three pins that run M buffered (``u_compare.actual[88]`` D and
``u_lb7`` ``A_ADDR[3]`` and ``A_ADDR[6]``) were brought under the margin by
their first-round diodes, which the router joined at or below the layer that
was over. ``u_compare.actual[88]``, at 633.64 on Metal3 before the stage,
has its diode 33.95 um from the pin, as in release 1.0.

The stage's own timing on the flow's extraction was +0.310 ns setup and
+0.011 ns hold (+0.298 and +0.036 ns after the eco stage).

Strict antenna check
--------------------

``make antenna-strict`` on run N's GDS, inside ``make signoff``::

   tolerance: a ratio up to 1 times its limit stands (200 on Ant.b, 20 on Ant.d).
   antenna-strict badajoz: PASS, 0 failing markers, 0 within the tolerance (1674 s)

Every rule of the deck (Ant.a to Ant.i, on every metal and via layer) has no
marker. Release 1.0's three failing SRAM inputs are clean: ``u_lb1``
``A_ADDR[8]`` and ``u_lb9`` ``A_ADDR[9]`` have diodes, and ``u_lb1``
``A_DIN[17]``, whose net (``net23744``) the ECO routed again (377 um
before, 392 um after), needs none.

What the ECO changed
--------------------

``make layout-changes`` between release 1.0 (run K's final GDS and DEF)
and run N's, with release 1.0's six antenna diodes in ``ALLOW_REMOVED``,
took 8 minutes on three threads::

   master                            added    removed      moved    resized attributes
   sg13g2_antennanp                     63          6          0          0          0
   sg13g2_fill_1                        24         27          0          6          0
   sg13g2_fill_2                        20         33          0         11          0
   sg13g2_fill_4                        17         13          0          8          0
   sg13g2_fill_8                       392        402          0          1          0
   sites: the changed cells cover 6395.760 um2 in old and 6395.760 um2 in new; freed and
          left empty 0.000 um2, taken without being freed 0.000 um2, overlaps 0.000 um2
   pins: 398 old, 398 new, 0 changed
   nets: 45295 old, 45295 new, 0 added, 0 removed, 58 with changed connections,
         619 with changed routing, 0 with changed attributes
   special net VDD: same (63828 elements)
   special net VSS: same (65514 elements)
   layout-changes: PASS, components added: sg13g2_antennanp 63; removed as allowed:
   antenna_diode_0_0, ...; fill changes 954; 619 nets routed again, 0 nets added, 0 removed

.. list-table::
   :header-rows: 1

   * - layer
     - XOR area (um2)
     - markers
   * - Activ
     - 444.2
     - 1,000
   * - GatPoly
     - 626.7
     - 956
   * - Cont
     - 12.5
     - 488
   * - Metal1 (and Metal1.pin)
     - 60.8 (19.5)
     - 118 (61)
   * - Via1
     - 7.9
     - 225
   * - Metal2
     - 3,667.1
     - 1,282
   * - Via2
     - 54.2
     - 1,515
   * - Metal3
     - 5,533.9
     - 1,041
   * - Via3
     - 19.7
     - 547
   * - Metal4
     - 4,607.2
     - 542
   * - Via4
     - 18.7
     - 518
   * - Metal5
     - 4,277.1
     - 284
   * - TopVia1
     - 6.4
     - 36
   * - TopMetal1
     - 5,133.5
     - 18
   * - Recog.diode
     - 126.8
     - 122

The XOR ran inside the 40 boxes (36,754 um2) where the top's own instances
and shapes differ; every cell's own layout is the same in both. The wells,
the implants, the SRAM and boundary layers, every pin layer other than
Metal1.pin, every text layer and TopMetal2 are unchanged.

The 63 diodes stand on 56 nets: 18 on inputs of the line-buffer SRAMs,
8 on raster output port buffers, 12 on register inputs, 1 on the ``cclk``
tree buffer ``clock_delay23243`` and 24 on other gates; none on a partition
input. Release 1.0's six diodes (``antenna_diode_0_0`` to ``_1_3``) are gone
because the stage starts again from the eco database. Of the 619 nets with
new routing, 500 are on the top's SRAM pins, which the first round routes
again in full (22 of them with a new diode, 4 of them ``cclk`` leaf nets to
SRAM clock pins), 34 are other nets with a new diode, and 85 are nets that
the router moved to make room (3 of them ``cclk`` tree nets).

.. image:: badajoz_eco.png

Timing before and after
-----------------------

Sign-off's worst slack of the top at each mode, check and corner, release
1.0 (run K) against release 1.1 (run N):

.. list-table::
   :header-rows: 1

   * - mode and check
     - slow
     - typical
     - fast
   * - func setup
     - +0.296 / +0.310 ns
     - +2.318 / +2.318 ns
     - +2.333 / +2.333 ns
   * - func hold
     - +0.160 / +0.128 ns
     - +0.109 / +0.084 ns
     - +0.033 / +0.011 ns
   * - shift setup
     - +4.122 / +4.123 ns
     - +6.367 / +6.367 ns
     - +7.584 / +7.584 ns
   * - shift hold (tool row)
     - -0.561 / -0.561 ns
     - -0.456 / -0.456 ns
     - -0.375 / -0.375 ns

Flat timing of both levels went from +0.246 to +0.260 ns setup (the same
pop-count path) and from +0.033 to +0.011 ns hold.

Functional hold at the fast corner fell by 22 ps on the same path as in
release 1.0, ``u_lb_write.wr_data[7]`` into ``u_lb0`` ``A_DIN[7]``. The SRAM's
clock now arrives 25 ps later (1.860 against 1.835 ns), at
``clock_delay23240``, the load of ``clknet_1_0_0_cclk_gated``: that tree net
carries the diode of ``clock_delay23243/A`` and was routed again, 2,432 um
against 2,407 um. Hold at the slow corner fell by 32 ps on ``u_lb1``
``A_ADDR[8]``, which now carries a diode. Both still pass sign-off, but the
fast-corner margin of +0.011 ns is thin, and it is listed as a weakness.

Other figures that changed: cell area 754,926 to 755,237 um2, placed cells
45,080 to 45,137, workload power 112.643 to 112.639 mW, ``cclk`` block-wide
insertion and skew 4.124 / 0.449 to 4.115 / 0.441 ns (clock report), and the
Liberty views' OCV margins by up to 2.1 ps. Link capture slack, ``lclk``
insertion and skew, the idle power ratio (2.11%), IR drop (0.08%), scan
shift and the partition ports are as in release 1.0.

Hand-off views
--------------

The views were written with ``RUN=N`` and compared file by file with
release 1.0's. The partition's netlist, Liberty views and SDCs are
identical, its GDS has the same content (``strmcmp``; the headers differ),
and its SPEF files differ only in their date. Its LEF and the top's LEF
differ only in the antenna lines: without them, both are identical to
release 1.0's. The top's GDS, netlist (the diodes), Liberty views and
parasitics are new. The top's SDCs differ only in two reference registers
of the port budgets (``u_lb_read.slot3[3]`` for ``cclk`` and
``u_ring.out_index[0]`` for ``rclk``), which the hand-off resolves from the
clock arrivals; the budgets are the same.
