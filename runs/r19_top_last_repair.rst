Top: a last repair on the routed layout
=======================================

Run D of r18 met setup at sign-off but left two drivers over the
cells' 0.3 pF capacitance limit at the slow corner. This record follows the
top through three more runs of its eco stage on run D's routed database
(E, F and G below), all on the partition of r18, which did not change.

Why the eco stage left long nets
--------------------------------

The eco stage repairs on its own extraction and then routes every signal net
again. Comparing the extraction that the repair read (``eco_routes.spef``)
with the final one on run D: the median net kept its capacitance (ratio
0.999), but a few came out up to 1.9 times larger, among them the two
over the limit::

   net                       before the route   after it
   scan_delay_21_net         0.217 pF           0.304 pF
   net16874 (place14859/X)   0.163 pF           0.285 pF

Run E: the last repair in the same session
-------------------------------------------

After its route, the eco stage now extracts the new routes at each corner
(``flow/common/corner_parasitics.tcl``), repairs with 10% slew and
capacitance margins, 0.1 ns of setup and 0.01 ns of hold margin, legalizes
only the new and resized cells, and routes only the nets whose pins changed
or moved. It stays in the session of the first route: started from the
saved database in a stage of its own, the router stopped with DRT-1010
("Unsupported non-orthogonal wire") on 92 nets, 89 of them at SRAM pins and
three at a partition's or a port's pin, whose stored paths start or end
with a zero extension at the pin's edge. The stored wires themselves hold
no diagonal segment: a decode of every wire in the database found none, so
the router pairs points of neighbouring paths when it reads them back.

Run E's last repair found three capacitance violations and inserted five
buffers, but neither of the two drivers changed: ``repair_design`` buffers a
net along its Steiner estimate, and both nets are routed round an obstacle
(the scan delay cell's net round the partition ``u_link3`` to its scan
input on the south edge, the buffer's across the upper macro row to an
output buffer), so their estimates were under the limit. A sign-off run on
run E (commit 969c263, stopped during drc) failed capacitance on the same
two pins.

Run F: stronger drivers
-----------------------

``flow/common/strengthen.tcl`` then takes each driver within 10% of its
limit on the routed nets at the slow corner's capacitance (read with the
margin on top) and gives it the next buffer or inverter size whose limit
covers it, or a buffer beside it that takes over its loads::

   strengthen: scan_delay_21/X sg13g2_dlygate4sd3_1 -> sg13g2_buf_2 after it (0.342 pF, limit 0.30)
   strengthen: place14859/X sg13g2_buf_1 -> sg13g2_buf_2 (0.324 pF, limit 0.30)
   strengthen: place14746/X sg13g2_buf_1 -> sg13g2_buf_2 (0.270 pF, limit 0.30)

Eight cells were new, resized or moved, and eight nets were routed again.
The flow's final report lists no slew, capacitance or fanout violator;
setup +0.658 ns and hold +0.017 ns on its nominal extraction. The eco stage
took 50 minutes on eight threads, sharing the machine with a sign-off run.

Sign-off of run F
-----------------

A full top sign-off run on run F (the checkout of commit 0d4f4a1, eight
cores) passed every check it finished but mutants and its two tool rows:
slack with setup +0.435 ns (slow corner, the writer's ``entry_first`` to
``wr_data``) and functional hold +0.013 ns (fast corner, a write-data
register into LB9), electrical with slew and capacitance within their limits
at every corner, antenna, gatesim (24 of 24), routing, lvs, ir and power.
It was stopped during drc, after 108 minutes, to give run G the machine,
so it has no verdict and wrote no record. A sign-off run of the partition
(commit 969c263, ``--record``, ten minutes on six cores) repeated r18's:
SIGNOFF OPEN, 27 checks pass, the same 16 recorded figures.

The project's scripts on run F: floorplan check, four-state check, scan
shift of all 20 chains (also the partition's with the link data at X),
partition ports (187 of 187), clock report (cclk insertion 4.157 ns, skew
0.420 ns; lclk 2.652 and 0.289 ns, capture flops within 0.191 ns), link
capture (setup 2.089 / 2.208 ns, hold 1.513 / 1.917 ns) and the idle power
ratio (2.07%) pass; flat timing fails (below).

Flat timing on run F
--------------------

The flat view (``make flat-timing``, both levels' netlists with sign-off's
extracted parasitics) meets setup in both modes (+0.248 ns, slow corner,
the writer's ``entry_first`` to ``wr_data``; it was -0.691 ns on run B),
and the release path into every partition, but finds the ring inputs 0.039
ns short of hold at the fast corner (11 endpoints, ``ring_in_data[*]`` to
``u_ring.in_data_first``), in both modes. Sign-off at the top reads the
same paths at +0.112 ns. The difference is the budget's reference: the
ports' budget counts from the mean rclk arrival at the registers, and in
the flat view those include the partitions' rclk registers, which are
clocked earlier than the top's own (the reference register arrives at
1.08 ns flat, 1.21 ns in the top's view, at the fast corner). The flat
view, which sees every register of the block, is the one held to here.

Run G: hold margin on the ring inputs
-------------------------------------

The last repair now lets the ring inputs change 0.2 ns before the top's
mean rclk arrival while it repairs hold, and sets their budget back after
it (``flow/badajoz/eco.tcl``). Run G repeated the eco stage from run D's
routed database with that change: 17 cells new, resized or moved, 17 nets
routed again, the same three drivers strengthened; the flow's final report
lists no violator, setup +0.657 ns and hold +0.017 ns. The eco, final and GDS stages took 61
minutes on eight threads beside run F's sign-off.

The top's full ``signoff run --record`` on run G (the checkout of commit
6f7f3a3, six cores, 90 minutes, 88 of them in drc) ends::

   SIGNOFF OPEN badajoz (not signed off): 27 passed; open: mutants, slack, electrical, levels

Every open item is a pending row: mutants (25 of 30), the two tool rows
(shift-mode hold on the link data inputs, -0.574 ns; port buffers behind
the partitions' abstracts), and levels while the partition is OPEN. Setup
+0.436 ns at the slow corner, functional hold +0.013 ns at the fast one,
slew and capacitance within their limits at every corner, antenna, drc (no
marker), lvs, routing, gatesim (24 of 24), the 12 planted faults, ir
(0.10%, 1.22 mV) and power (116.97 mW) pass. Placed cells 45,084 and
749,351 um2 of cells (run B: 44,817 and 745,657).

Flat timing on run G meets setup (+0.249 ns) and the release path into
every partition, and the ring inputs now meet hold; two endpoints stay short
at the fast corner, in both modes::

   hold     -0.037  scan_in[19] -> u_ring.in_data_first[0]$_DFF_P_/SCD
   hold     -0.012  u_lb_write.wr_data[309]$_DFF_P_/Q -> u_line_buffer.u_lb9.u_macro/A_DIN[21]

The first is the ring's scan input, whose budget has the same cause as the
ring inputs' and which the change above left out. Sign-off reads the second
at +0.013 ns. In the flat view, whose report rounds to 10 ps, its data
arrives at the macro about 23 ps earlier (2.05 against 2.073 ns), the
macro's clock about 15 ps later (1.72 against 1.705 ns), with 11 ps more
reconvergence credit; the clock cells on both sides are the same, and the
cause of the difference has not been found.
The other project scripts pass on run G with the figures of run F: clock
report (cclk 4.157 ns and 0.420 ns), link capture, idle power ratio 2.07%,
scan shift of all 20 chains, partition ports 187 of 187 and the floorplan
check (52.1%). The four-state check and the partition's flush with the link
data at X do not depend on the top's layout and were run on run F.

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - run B (r18)
     - run F
     - run G
   * - setup, func slow
     - -0.554 ns
     - +0.435 ns
     - +0.436 ns
   * - hold, func fast
     - +0.078 ns
     - +0.013 ns
     - +0.013 ns
   * - capacitance, slow
     - none over
     - none over
     - none over
   * - flat timing, setup / hold
     - -0.691 / +0.011 ns
     - +0.248 / -0.039 ns (11 endpoints)
     - +0.249 / -0.037 ns (2 endpoints)
   * - cclk insertion, skew
     - 3.970, 0.385 ns
     - 4.157, 0.420 ns
     - 4.157, 0.420 ns
