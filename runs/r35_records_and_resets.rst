Error records, reset crossings and the clock measure
====================================================

Two RTL defects were repaired on 2026-12-28, the clock report took up the
on-chip variation that the clock targets include, and the repaired design
went into layout with the release 1.2 floorplan. This record gives the
causes, the checks that show them, the layout runs and what they found.

Error records
-------------

The error map kept its per-pair accumulators (count, first mismatch, parity,
status and break) in two slots chosen by bit 0 of the pair number, and a
close of any pair of that parity cleared the slot. Two pairs of one parity
are often open at once: an abandoned pair closes only when the beat that
``raster_out`` holds for it leaves, pairs skipped by abandonment or an abort
make pairs read one after the other the same parity, and a close came a
cycle after the next pair's first beat. The map now tags its accumulators
with the pair number: two for beats (the pair being sent and the one before
it, which closes two cycles after its last beat) and four for status events
(one per pair), and a close reads and clears only its own pair's.

The bench's records test (``+test=records``, run by ``stall`` after its own
checks, since the sign-off command takes at most twelve runs) was written
from the interface specification. It stalls the receiver past the
single-pair budget with pairs abandoned behind it, aborts a pair with a link
reset while an earlier pair is still sent under a stall, puts one to four
mismatches in every picture line and CRC and checksum errors on every line
but one, and checks records 0 to 31 field by field. On the RTL before the
change it failed 22 checks in records 2, 4, 6, 8, 10, 13 and 15, for
example::

    record 2 mismatch count is 0, expected 1
    record 8 CRC error bits 35:28 is 00100111, expected 00000000
    record 15 mismatch count is 3, expected 0

After it, ``0 of 32 records differ`` and the top's bench passes 20 of 20
items. Fault e1 (``tests/faults/e1_parity_accumulators.patch``) matches a
closing pair to its accumulators by bit 0 alone, and the ``stall`` run fails
on it. Records 32 to 1079 are not read, because each takes two ring reads.

Reset crossings
---------------

A link reset cleared the read side of its elastic buffer at once, and the
read side's outputs reach the release unit, ``lb_write`` and every
partition's ``pop_taken`` through logic, so the reset changed them between
``cclk`` edges. The same class stood where the ring reset reached the core
(the error map's read request, the log's arm), the core reset the ring end
and each link's truncation counter, and a link or ring reset the other end
of a link's ring crossing.

``make reset-reach`` (``scripts/reset_reach.py``) traces each reset from its
port through logic and through every asynchronous clear it reaches, with the
partition's netlist stitched in at each ``u_linkN``, and fails every register
data pin, clock gate enable or SRAM input so reached that the same reset
does not clear and that is no synchronizer's first stage, unless an
exemption with its reason names it. On the synthesized netlists before the
change it failed 1,341 pins (``core_rst_n`` 239, ``ring_rst_n`` 86, each link
reset 254). After it, none fails.

The change, in the order in which the checks asked for it:

- Each far end takes the other domain's reset through ``reset_cross``,
  whose first stage the far reset clears and which holds it while the clock
  is stopped, and whose two further stages bring it in on clock edges.
- The read side of each elastic buffer takes the link reset as a
  synchronous clear, with the core reset as its own asynchronous reset. A
  first version took it through the read side's clears; the flat timing
  check's new far-reset section found that effect 0.899 ns late at the
  release unit on run R's clock-tree database (estimated parasitics), because
  the partition's repair had built the read reset's net as a chain of seven
  ``sg13g2_buf_1`` (3.6 ns) with nothing timing the clear-to-output arcs.
- A link's ring crossing belongs to the ring's handshake: the ring reset
  alone clears both ends, and the ``rclk`` end learns of the link reset from
  ``lclk_ready``. The clock-gating check had seen ``lclk2`` run two edges too
  many after its link reset, when the ``lclk`` end answered a phantom request.
- The core gate stays open while a link reset is seen, and while the error
  map clears, accesses or writes its records, so that a core reset that opens
  it between edges finds the record macros deselected.
- The handshake fields and the error map's macro inputs have no reset.

Checks that changed with it: ``reset-known`` (far ends and synchronous
clears, and a bad input for the partition's mutation survivor 16),
``clock-gating`` (the two new ``cclk`` conditions), ``async-pins``, the
``xcheck`` bad input, the review faults C2 and C4, and the partition's
crossing configuration.

Clock measure
-------------

The clock report took each sink's insertion as the mean of its early and
late arrival, which took the 5% derate back out. It now takes the late
arrival as the insertion and, for the skew, the latest late arrival less the
earliest early arrival, less the late-minus-early difference at the two
sinks' last common tree pin, found in one pass from the leaves up. On the
working build of commit 6f44f84 (the release 1.2 floorplan before these
changes) after detailed routing, with its own extraction:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion (ns)
     - skew (ns)
     - limit (ns)
   * - ``cclk``, block-wide
     - 3.761
     - 0.605
     - 5.1, 0.7
   * - ``lclk`` (each link)
     - 2.594
     - 0.273
     - 4.6, 0.5
   * - capture flops (each link)
     -
     - 0.224
     - 0.3

The worst ``cclk`` pair shares 0.946 ns of tree, down to the buffer beside
the root gate, and its skew is 0.361 ns of spread, 0.334 ns of derate and
0.090 ns of common-path credit. The root gate stands at the die's centre,
2.28 mm from the ``cclk`` port. The report's bad input still fails on link
2's capture skew (0.839 ns). Under the old measure the same routes read
0.425 ns.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - Q
     - 4dc1ad8, then 1651960
     - Stopped twice. The first partition's sign-off failed its crossing
       check on the renamed reset synchronizer stages, and the error map's
       busy output then changed the top. The second partition's sign-off
       failed setup on one release output by 0.136 ns (a hold fix's
       ``dlygate4sd3_1`` on ``buf_data[8]``), so both hold repairs of the
       partition now keep 0.1 ns of setup (b8cbe17).
   * - R
     - b8cbe17
     - Partition: SIGNOFF OPEN, 28 checks passed, mutants open (24 of 30,
       17 of 20 in control), setup +0.185 ns and hold +0.028 ns. The top
       showed the slow far reset through the read side's clears above, and
       ran on to test the later stages on the release 1.2 floorplan: global
       route with no overflow, detailed route with no violation, and the eco
       stage in 55 minutes (from -0.852 ns setup and -0.068 ns hold on the
       routes before its repair to +0.261 ns and +0.021 ns, 5.14 m of wire).
       The antenna stage found no pin over the transition limit and 67 pins
       within 10% of their antenna limit, and stopped on
       ``u_link2/link_rst_n``: no free site for a diode within three rows.
       The top now takes each link reset to the core gate's synchronizer
       above the partitions as well, about 600 um from the pin on the
       partition's south edge, so the partition puts a diode at
       ``link_rst_n`` as at its scan inputs (1a1679b).
   * - S
     - 9f54651
     - Partition: SIGNOFF OPEN, 28 checks passed, mutants open (24 of 30,
       17 of 20 in control; survivors 13, 15, 16, 20, 21 and 30), setup
       +0.224 ns and hold +0.050 ns. Stopped in the top's detailed route,
       because its partition had no diode at ``link_rst_n``.
   * - T
     - 1a1679b
     - Partition: SIGNOFF FAIL on electrical, four pins of one
       ``sg13g2_xnor2_1`` net in the descrambler at 1.016 ns (limit 1.0 ns,
       slow corner). Nothing after the global-route repair reads routed
       parasitics in the partition, so its route stage now strengthens the
       driver of every pin within 5% of the limit on its extracted routes
       and routes those nets again (3df2d73). Stopped.
   * - U
     - 3df2d73
     - The layout of the repaired design, started at 04:52 UTC, stopped at
       05:56 in the top's eco stage and resumed at 06:41 in the same
       folder (the eco stage again from its routed database, the
       partition's sign-off again with the same figures), ended at 09:07.
       Partition: SIGNOFF OPEN, 28 checks passed, mutants open (survivors
       13, 15, 16, 20, 21 and 30), setup +0.190 ns and hold +0.046 ns,
       11,267 cells; its route stage put a ``sg13g2_buf_8`` after
       ``_09615_``. Top: global route with no overflow (+0.050 ns setup,
       +0.051 ns hold after the repair stage), detailed route with no
       violation, eco stage at +0.113 ns and +0.012 ns (1,983 cells new,
       resized or moved, 46,869 nets routed again), antenna stage with 8
       drivers strengthened and 169 fixes in three rounds, SIGNOFF OPEN
       with 28 checks passed (below).

The top's antenna stage of commit 1a1679b then ran on run R's eco database,
with the partition's antenna abstract given the diffusion of a diode at
``link_rst_n`` (2.0154 um2, that of the scan inputs' diodes), as run U's
partition has. It strengthened no driver, placed diodes at 65 pins in its
first round, routed the whole block again with no violation, then placed
fixes at 115 and 2 pins in two more rounds and ended with no pin over its
limit or within 10% of it::

    antenna round 0: 65 pins within 10% of their limit or over it
    antenna round 0: 51293 nets routed again
    antenna round 1: 115 pins within 10% of their limit or over it
    antenna round 2: 2 pins within 10% of their limit or over it
    antenna round 3: 0 pins within 10% of their limit or over it
    antenna: 0 pins over their limit, 0 within 10% of it or over

Run U's antenna stage strengthened two drivers (``wire31357`` and
``wire31362``, 0.70 and 0.62 ns of transition on the eco routes) and routed
the whole block again. On the new routes four row-crossing buffers
(``cross_launch_*``) reached up to 1.43 ns, so a second round strengthened
them and two more drivers and routed their 12 nets again. The stage then put
diodes at 162, 6 and 1 pins in three rounds.
One diode left ``fanout33785/A`` at 194.95 on Metal2, so a buffer took its
place::

    antenna round 0: 162 pins within 10% of their limit or over it
    antenna round 1: 6 pins within 10% of their limit or over it
    antenna round 2: 1 pins within 10% of their limit or over it
    antenna: 0 pins over their limit, 0 within 10% of it or over

Before the top's antenna stage was run on a layout of the release 1.2
floorplan, a copy of it ran on the working build's routed database. Its
new transition round strengthened 57 drivers and routed their nets again,
and its first detailed route stopped with ``DRT-1010`` on nets at the
partitions' north edge and at the raster ports, which the router reads back
from disk as it reads the SRAM pins' nets. With those nets routed again as
well (70340a0), the route left 609,075 violations after its first pass and
606,224 after its third, shorts and minimum areas against the wires that it
had read back (Metal3 206,705 shorts, Metal2 121,264 minimum areas), and
stopped on ``DRT-0206`` (checkConnectivity)::

    Viol/Layer      Metal1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing       99  14285      0   1698      0   7428      0    341
    Min Area             0 121264      0  28921      0  17015      0    450
    Short                0  14436     17 206705     20  64373      8 130456

The stage's first route now takes every signal wire off and routes the
block again from a full global route, as the eco stage does (6ff377e).

Run U's sign-off and checks
---------------------------

Both sign-offs ended OPEN on the items that release 1.1 left open::

    SIGNOFF OPEN sdi_link (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN badajoz (not signed off): 28 passed; open: slack, electrical, levels

The top's slack and electrical items are the two tool rows (shift-mode hold
on the link data at the partitions' pins, -0.516 ns at the slow corner, and
180 ports behind the partitions' own buffers), and levels follows the
partition. Release 1.1 (run N) against run U:

.. list-table::
   :header-rows: 1

   * - figure
     - run N
     - run U
   * - top setup, slow, func
     - +0.310 ns
     - +0.243 ns
   * - top hold, fast, func
     - +0.011 ns
     - +0.043 ns
   * - partition setup / hold
     - +0.268 / +0.038 ns
     - +0.190 / +0.046 ns
   * - top cells after synthesis / routed
     - 39,633 / 45,137
     - 41,871 / 51,056
   * - workload power
     - 112.64 mW
     - 119.38 mW
   * - idle power ratio
     - 2.11%
     - 2.38%
   * - top IR drop, VSS
     - 0.08%
     - 0.12%

``make signoff`` ran fifteen project scripts beside the top's sign-off. Ten
passed: xcheck, clock-gating, reset-known, proofs, partition-ports,
async-pins, clock-slew, capture-slack, power-ratio and the flat timing with
its new far-reset section (2,800 paths through the asynchronous clears,
+1.577 ns setup at the slow corner and +0.247 ns hold at the fast corner).
The strict antenna check and the hand-off's ``check-lef`` and
``check-liberty`` passed as well. Five failed:

.. list-table::
   :header-rows: 1

   * - check
     - on run U
     - cause, and with commit 167e094
   * - ``reset-reach``
     - 98 failures, ``clock unresolved`` at clock-tree buffers, and 17
       exemptions matching no endpoint
     - the clock tracer popped the pin from a cached result, so every buffer
       after the first of its master read as unresolved; the synthesized
       netlists have no clock buffers. PASS on run U's final netlists
   * - ``scan-shift``, ``scan-shift-link-x``
     - the partition's chain 3 traced to no flop
     - repair had resized ``scan_out_gate_3`` to ``sg13g2_and2_2``, which the
       tracer did not take. PASS, 20 chains, 34,261 bits in 2,303 cycles
   * - ``check-floorplan``
     - 8 crossings of the macro rows
     - seven are the link resets, which now also reach the core gate's
       synchronizer above the partitions and are exempt like the other
       reset ports. One stays: ``_22264_``, the NAND of
       ``u_ring.links_out_of_reset`` into the ``cclk`` gate's enable, with
       no buffer on the launch side and two beyond the upper row, because
       the placer put three of the four ``u_ring.u_link_reset_sync`` bits
       in the north band at y = 2143 um, 760 um from the gate
   * - ``clock-report``
     - two limits missed
     - below

The clock report on run U::

    lclk0 capture skew      0.368    0.30  FAIL     u_link0/u_capture.captured[4]$_DFF_PN0_/CLK to u_link0/u_capture.captured[15]$_DFF_PN0_/CLK
    cclk skew               0.868    0.70  FAIL     u_ring.u_link_reset_sync.stage1[2]$_DFF_PN0_/CLK to u_raster_out.main[20]$_DFFE_PN0P_/CLK
    cclk: 4.028 - 3.132 - 0.027 credit = 0.868
      late     4.028   3.644  u_raster_out.main[20]$_DFFE_PN0P_/CLK
      early    3.462   3.132  u_ring.u_link_reset_sync.stage1[2]$_DFF_PN0_/CLK
      common   0.288   0.261  wire35203/X

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - working build (old RTL)
     - run U
     - limit
   * - ``cclk`` insertion / skew
     - 3.761 / 0.605
     - 4.028 / 0.868
     - 5.1 / 0.7
   * - ``lclk`` insertion / skew
     - 2.594 / 0.273
     - 2.729 / 0.477
     - 4.6 / 0.5
   * - capture skew
     - 0.224
     - 0.368
     - 0.3

The ``cclk`` miss comes from the new synchronizer of the link resets on the
ungated clock. Its branch leaves the tree next to the port, so the pair
shares only 0.288 ns of tree, and the derate of the rest counts in full. The
capture flops' late arrivals spread by 0.085 ns at the tree stage, but on
the routes ``captured[15]`` arrives 0.286 ns after ``captured[4]``, below
the gated tree's root buffer. Neither was repaired in run U. They stand in
``signoff/pending`` under ``scripts``, with the crossing above, for a repair
of the clock trees on run U's routed databases.

Not run on run U: the top's extra drc decks, density, and any layout
comparison with release 1.1, since the whole layout is new.
