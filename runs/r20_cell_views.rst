Project scripts on the flow's cell views
========================================

Run G of r19 left the project's flat timing two endpoints short of hold at
the fast corner, one of them (``wr_data[309]`` into LB9) timed about 25 ps
tighter than sign-off timed the same cells. This record finds the cause
and reruns the project's timing and power scripts on run G.

Cause of the difference
-----------------------

Sign-off (its ``sta.tcl`` in each timing folder) and the flow
(``flow/common/setup.tcl``) read the standard cells' Liberty views from
the flow platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision
0.1.3 of June 2025). The project's scripts (``scripts/flat_view.tcl``,
behind flat timing, the clock report, link capture and the power script,
and ``scripts/power_ratio.py``) read the kit's own copy
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4 of
November 2025), whose tables differ. The SRAM views are the kit's in all
three, apart from a number format in one pin's capacitance limit.

The scripts now read the platform's views, as the flow and sign-off do
(``scripts/flat_view.tcl``, ``scripts/parasitics.tcl``,
``scripts/power_ratio.py``).

Run G with the platform's views
-------------------------------

Rerun on run G's layouts (top of commit 6f7f3a3, partition of r18) with
sign-off's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - script
     - kit's views (r19)
     - platform's views
   * - flat timing, setup (func slow)
     - +0.249 ns
     - +0.436 ns, the writer's ``entry_first`` to ``wr_data[190]``, equal to sign-off
   * - flat timing, hold (fast, both modes)
     - -0.037 ns (``scan_in[19]``), -0.012 ns (``wr_data[309]`` to LB9)
     - +0.002 ns (``scan_in[19]``), +0.013 ns (``wr_data[309]`` to LB9, equal to sign-off); PASS
   * - release path into each partition
     - met
     - met (setup at least +1.982 ns, hold at least +0.909 ns)
   * - cclk insertion, skew
     - 4.157, 0.420 ns
     - 4.159, 0.420 ns
   * - lclk insertion, skew, capture flops
     - 2.652, 0.289, 0.191 ns
     - 2.654, 0.289, 0.192 ns
   * - link capture setup / hold, slow
     - 2.089 / 1.513 ns
     - 2.121 / 1.548 ns
   * - link capture setup / hold, fast
     - 2.208 / 1.917 ns
     - 2.230 / 1.941 ns
   * - idle power ratio
     - 2.07%
     - 2.07% (cells 2.293 mW idle, 110.554 mW in the workload)

Flat timing passes on run G. ``scan_in[19]``, the top's rclk chain, keeps
2 ps of hold in the flat view while sign-off reads +0.114 ns at the top:
its budget counts from the mean rclk arrival at the registers, and the
flat view also counts the partitions' rclk registers, which are clocked
earlier (the cause r19 found for the ring inputs).

A sign-off run of slack and electrical alone on run G with ``signoff``
1.6d (``--only``, so no sign-off) gave the two tool rows again unchanged:
shift-mode hold -0.574 ns on the 160 link data inputs, and 183 ports
counted unbuffered behind the partitions' abstracts.
