Early constraint checks
=======================

``signoff run --early`` reads each level's SDC in both modes. On the top's
synthesized netlist the first run failed one item.

::

   FAIL  constrained  18 of 19 items passed
           fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...

``scan_in[0]`` to ``scan_in[15]`` feed the partitions, which are black boxes
in this run, so they count as timed inputs without a budget. Both ``func``
SDCs now give ``scan_in`` a half-period cclk budget (4.762 ns), which also
covers the chains once they are stitched. ``constrained``, ``exceptions``
and ``sdc`` then pass at the top when its configuration lists a port entry
for ``scan_in*`` in ``func``.

The partition's run on its placed database fails ``sdc`` until its
configuration lists the partition's port budgets (links, release interface,
ring, ``ring_busy``, scan inputs, and the shift budgets). With those
entries it ends SIGNOFF PARTIAL with ``constrained``, ``exceptions`` and
``sdc`` passing in both modes, 2,908 unstitched scan pins noted.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
   * - ``badajoz`` on its netlist
     - FAIL, constrained 18 of 19
     - PARTIAL with the ``scan_in*`` entry
   * - ``sdi_link`` on its placed database
     - FAIL, sdc 16 of 24
     - PARTIAL with the port entries
