Scan chains stitched by location
================================

The flops became scan flops before the power grid (``scan_replace``), and
their scan inputs stayed open. The chains are now stitched in a stage of
their own after global placement (``stitch``), by an odb script rather than
``execute_dft_plan``, which mixes clocks and may end a chain on a
synchronizer's first stage.

The script sorts the scan flops by the clock that the timer sees at their
clock pins, so a gated clock counts as its master. The flops of one clock are
cut across the port edge into groups of equal size, one group a chain, and
each chain runs away from the edge in serpentine bands through one half of
its group and back through the other, so that both ends lie near the ports.
Where a chain would end on the first stage of a ``sync_2ff`` or
``reset_sync`` (a register named ``stage1``), the last flop that is not one
is moved to the end. ``scan_en`` drives every ``SCE``. The order goes to
``build/flow/LEVEL/scan_chains.txt``, one line ``CHAIN POSITION INSTANCE``
per flop, position 0 next to ``scan_in``.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - flops
   * - ``sdi_link``
     - 0, 1
     - ``lclk``
     - 395, 396
   * - ``sdi_link``
     - 2
     - ``cclk``
     - 561
   * - ``sdi_link``
     - 3
     - ``rclk``
     - 102
   * - ``badajoz``
     - 16, 17, 18
     - ``cclk``
     - 1,752, 1,752, 1,753
   * - ``badajoz``
     - 19
     - ``rclk``
     - 231

The RTL ties ``scan_out`` low, and the synthesized tie also drove 451
constant inputs, mostly SRAM test pins, under the name ``scan_out[0]``. The script
takes the ports off that net and renames it. The first stitched partition
drove each port from its chain's last flop through a buffer, and the
testbench stopped on the final netlist.

::

   BENCH ERROR at 7941.000 ns: scan_out is 00002 in functional operation

The interface specification keeps ``scan_out`` low in functional operation,
so each port is now driven by an AND of the last flop and ``scan_en``, which
is the only logic that stitching adds.

The flow reads the functional constraints with ``scan_en`` left free
(``time_scan_paths``), so the shift paths from each flop to the next are
timed and repaired for hold with the rest, on the same trees. Sign-off holds
``scan_en`` by case analysis as before. Both levels' constraints now time
each chain's ports against the chain's own clock, in both modes, instead of
against every clock.

The floorplan check traces every chain from ``scan_in`` through buffers and
the output gate to ``scan_out``. It fails on a scan flop off every chain or
without ``scan_en``, a chain of mixed clocks, chains of one clock that differ
by more than one flop, a chain whose last register is a synchronizer's first
stage, and a chain that differs from the order file. Three new bad inputs
show it failing:

.. list-table::
   :header-rows: 1

   * - case
     - check output
   * - an ``lclk`` and a ``cclk`` flop trade places
     - ``FAIL chains: chain 0 mixes clocks {cclk lclk}, the plan has lclk``
   * - chain 3 ends on ``u_cross_rst_r.stage1``
     - ``FAIL chains: chain 3 ends on the synchronizer's first stage u_clocks.u_cross_rst_r.stage1$_DFF_PN0_``
   * - one flop's ``SCE`` left open
     - ``FAIL chains: u_capture.captured[0]$_DFF_PN0_ does not take scan_en``

The unchanged partition passes. Sign-off's ``equiv`` and ``rtl`` checks
compare the functional mode only once the configuration lists the scan ports
and ``scan_en`` under ``[[inserted]]``, which it does not yet. Until then
both fail on every scan flop's next state. The scan shift simulation through
the chains was not run here.
