Link partition placed
=====================

First placement of ``sdi_link`` from its complete RTL, through synthesis
(ORFS, ``ABC_AREA = 1``, slow corner), floorplan, scan flop replacement,
power grid and placement with electrical and setup repair. Timing is the
``func`` mode at the slow corner with ideal clocks, 5% derates and the 3%
setup uncertainty.

Synthesis gave 8,132 cells, of which 724 were ABC buffers that the
floorplan removes, with 1,454 flops and both elastic buffer macros. All
1,454 flops became ``sg13g2_sdfrbpq_1`` (21,105 um2 more). Repair inserted
808 buffers in 98 nets, mostly for the kit's fanout limit of 8, and 530 tie
cells.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 8,650 (153,364 um2)
   * - utilization, cells and macros over the core
     - 35.8%
   * - setup slack, slow: cclk, lclk, rclk
     - +0.532, +1.832, +16.245 ns
   * - hold slack, fast, before the clock tree: cclk, lclk
     - -0.136, -0.294 ns

The worst paths all run to or from ports. ``buf_count[1]`` leaves
``u_ebuf.u_prefetch`` 0.532 ns inside its 1.0 ns budget, ``buf_flush``
reaches its register 0.640 ns inside, and the link capture keeps 1.832 ns of
setup in the deserializer's window. No internal path has less than 3 ns of
slack. The hold misses end on the SRAMs' data inputs and wait for the clock
tree and hold repair.

The placement check passes and the floorplan check fails on utilization
alone: the partition holds 8,650 cells against the 14,000 planned, so its
1,130 x 866 um slot is 35.8% full against the planned 52%. Global routing
was not run, so no overflow or DRC figure exists yet.
