Ring reset timed as an rclk path
================================

``ring_rst_n`` enters each partition already released on ``rclk`` by the
top's ``reset_sync``, and ``link_ring`` clears its ring node registers with
it directly (``negedge ring_rst_n``). Until now both levels bounded it like an
asynchronous input (``set_max_delay 9.5`` with ``set_false_path -hold``), at
the partition as a port and at the top through the exception on the
partitions' pins, so its recovery and removal against ``rclk`` were never
checked.

The other partition inputs under that exception were traced in the RTL.
``core_rst_n`` reaches only the ``reset_sync`` instances of the write side
(``lclk``) and the read side (``cclk``) in ``link_clocks``, and
``analysis_run`` only the run synchronizer ``u_run_sync`` on ``lclk``. Both
keep their bound, now with that reason written above it. ``link_rst_n`` is the
raw link reset and keeps it too.

The first try gave ``ring_rst_n`` the ring's own budget of 20 ns against the
mean ``rclk`` arrival. The release also reaches the ``lclk`` synchronizer of
the ring crossing (``u_cross_rst_l``, through ``link_rst_n & ring_rst_n``),
and the 9.5 ns bound from ``rclk`` to ``lclk`` counts the external delay.

::

   Startpoint: ring_rst_n (input port clocked by rclk)
   Endpoint: u_clocks.u_cross_rst_l.stage1$_DFF_PN0_
     20.00   20.00 ^ input external delay
     ...
      9.50    9.50   max_delay
             -10.95   slack (VIOLATED)

The partition now gives the top 6.0 ns from the ``rclk`` edge to the pin,
which leaves 3.5 ns of the crossing bound inside and still 34 ns for the ring
node's recovery check. In the shift mode the top's synchronizer output is
held high by ``test_mode``, so the shift constraints set ``ring_rst_n`` to 1.

At the top the pins are timed normally from ``u_ring.u_ring_reset``. The
partition's Liberty view then carries the crossing into ``lclk`` as a setup
arc, which the top first timed as a synchronous ``rclk`` to ``lclkN`` path
over their common period of 10,680 ns.

::

   Startpoint: u_ring.u_ring_reset.stage2$_DFF_PN0_ (rising edge-triggered flip-flop clocked by rclk)
   Endpoint: u_link2 (rising edge-triggered flip-flop clocked by lclk2)
                                    -2.90   slack (VIOLATED)

That is the only ``rclk`` to ``lclk`` path at the top, so the top bounds it
like the partition does (9.5 ns, no hold).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``ring_rst_n`` checks at the partition
     - bounded only, no hold
     - recovery and removal on ``rclk``, 6.0 ns budget
   * - partition, placement, setup on ``lclk`` (slow)
     - -10.954 ns (20 ns budget)
     - +1.823 ns
   * - top, placement, ``rclk`` to ``u_linkN/ring_rst_n``
     - -2.90 ns (no crossing bound)
     - bounded at 9.5 ns
   * - partition after the tree, ``ring_rst_n`` removal (fast)
     - not timed
     - +0.13 ns

Sign-off's ``sdc`` check asks for a ``[[timing.port]]`` entry for
``ring_rst_n`` in the partition's configuration, which does not exist yet.
