Top placed
==========

Placement of ``badajoz`` from its complete RTL with ``LOG_DEPTH`` = 16,
with ``sdi_link`` as a black box in synthesis and, from the floorplan on, as
the abstract written from the partition's placed database (LEF and one
Liberty view a corner). Timing is the ``func`` mode at the slow corner with
ideal clocks, 5% derates and the 3% setup uncertainty.

Synthesis gave 39,909 cells, of which 9,519 were ABC buffers, with 5,488
flops. The flops sit mostly in ``u_mismatch_log`` (1,183), ``u_lb_read``
(863), ``u_ring`` (655), ``u_lb_write`` (605) and ``u_compare`` (584).
Repair inserted 5,936 buffers and 4,691 tie cells, most of the ties for the
SRAM wrappers' held inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 42,685 (689,543 um2)
   * - utilization above the partition row
     - 58.3%
   * - setup slack, slow: cclk, lclk0 to lclk3, rclk
     - +0.009, +1.840, +17.737 ns
   * - setup TNS, slow
     - 0.00 ns
   * - hold slack, fast, before the clock tree: cclk
     - -0.294 ns

Worst setup paths by unit (cclk, slow):

.. list-table::
   :header-rows: 1

   * - from, to
     - slack (ns)
     - path
   * - ``u_lb_write``
     - +0.009
     - ``entry_first`` through four XNOR levels of a word's parity bit and
       a NAND3 driving about 0.14 pF to ``wr_data[30]`` beside the SRAM pins
   * - ``u_mismatch_log`` to ``u_error_map``
     - +0.076
     - ``beat_mask[1]`` to ``g_slot[0].count[12]``
   * - ``u_mismatch_log``
     - +0.361
     - ``fill[0]`` to ``g_entry[2].value[39]``
   * - ``u_compare``
     - +0.803
     - ``beat_line[1]`` to ``cmp_mask[3]``
   * - ``u_line_buffer`` to ``u_lb_read``
     - +0.876
     - ``rd_data[189]`` to ``slot1[181]``

Earlier runs of the same flow differed only in their RTL. With
``LOG_DEPTH`` = 24 (42,318 cells) the worst path was the same
``u_lb_write`` parity path at -0.206 ns, or ``u_mismatch_log`` to
``u_error_map`` at -0.037 ns before the constraint changes of r06. The
figures therefore move by about 0.2 ns between placements, all inside the
0.48 ns allowed at this stage.

The placer did not reach its congestion target and stopped at a weighted
estimate of 1.16 (GPL-0089), so routability is the first thing to watch
once global routing runs, which it has not yet. The placement and floorplan
checks pass.
