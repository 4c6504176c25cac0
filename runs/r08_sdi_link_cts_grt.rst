Link partition clock tree and global route
==========================================

``sdi_link`` was taken from its placement (r07) through clock tree
synthesis, hold and setup repair, and global routing, so that overflow and
slack on built trees can be read. Detailed routing was not started. Timing is
the ``func`` mode with propagated clocks, 5% derates and the port budgets
taken again against the mean arrival of the built trees.

Clock trees
-----------

The first tree used sink clusters of 8 and no other setting. Every leaf net
kept to the kit's fanout limit, but the ``rclk`` root did not.

::

   Pin                                   Limit Fanout  Slack
   ---------------------------------------------------------
   clkbuf_0_rclk/X                           8     16     -8 (VIOLATED)

That tree also came out short: 0.66 to 1.02 ns on ``cclk`` and 1.42 to
1.80 ns on ``lclk``. With a buffer every 40 um of trunk
(``-distance_between_buffers 40``) the ``rclk`` root is split, every clock
net drives 8 sinks or fewer, and both trees come nearer their planned
insertion.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, slow (ns)
     - skew, slow (ns)
     - plan
   * - ``lclk``
     - 1.57 to 1.99
     - 0.42
     - 2.0 to 2.5 ns insertion, skew at most 0.5 ns
   * - ``lclk``, 40 capture flops
     -
     - 0.057
     - at most 0.3 ns
   * - ``cclk``
     - 0.87 to 1.27
     - 0.41
     - about 1.2 ns inside the partition
   * - ``rclk``
     - 0.75 to 0.84
     - 0.09
     - none

The ``lclk`` tree stays up to 0.4 ns short of the planned range, which
leaves more of the 4.6 ns limit. Hold repair inserted 121 buffers for 87 endpoints.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
   * - setup, slow: cclk, lclk, rclk (ns)
     - +0.522, +1.825, +16.208
     - +0.508, +3.538, +16.137
     - +0.456, +3.896, +16.093
   * - hold, fast: cclk, lclk, rclk (ns)
     - -0.055, -0.295, +0.140
     - -0.001, +0.070, +0.099
     - +0.005, +0.027, +0.115
   * - standard cell and macro area (um2)
     - 346,110
     - 361,922
     - 363,606

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           41911         14052           33.53%             0 /  0 /  0
   Metal3           74052         29464           39.79%             0 /  0 /  0
   Metal4          103470          5053            4.88%             0 /  0 /  0
   Metal5          124080         15934           12.84%             0 /  0 /  0
   Total           343513         64503           18.78%             0 /  0 /  0

The global route has no overflow, with 626,270 um of wire on 9,222 nets. The
worst setup paths are still the release interface ports, ``buf_pop`` into
the prefetch queue (+0.456 ns) and ``buf_count[1]`` out of it (+0.577 ns).
The -0.001 ns after the clock tree was ``buf_flush`` into its register,
which hold repair did not clear (RSZ-0064). It is positive on global-route
parasitics.

Link capture slack, from ``link_data`` to the capture flops, on global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
   * - slow
     - +3.896
     - +0.248
   * - fast
     - +3.082
     - +1.256

The capture data paths are not yet padded, so the hold at the slow corner is
below the 1 ns that the plan keeps on each side. Each path needs at least
0.75 ns more delay for 1 ns of hold there, and about 1.8 ns would centre the
window.

Not checked
-----------

Detailed routing, DRC and antennas were not run, and the clock slew limits
were not measured. The figures use the partition's own port budgets, so the
``cclk`` balance against the top's trunk is not yet known.
