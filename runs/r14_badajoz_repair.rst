Top clock estimate, overflow and a second repair on the global routes
=====================================================================

The top was taken from placement through its clock tree, global route and a
second repair stage at commit 48ae037, with eight threads.

Clock wire estimate
-------------------

The tree stage estimated the clock nets with the platform's clock wire,
which has about four times the resistance of Metal4 and Metal5, the layers
on which the clock now routes. Balanced on that estimate, the partition
branches came 1 ns earlier on the global routes than estimated. The tree
stage now estimates the clock wires with the mean of the two layers'
figures. The stage also reads the constraints again after balancing, which
sourced the platform's figures once more, so the clock estimate is set again
after it.

.. list-table::
   :header-rows: 1

   * - clock wire estimate
     - block-wide insertion, tree stage (ns)
     - skew, tree stage (ns)
     - skew on the global routes before balancing (ns)
   * - platform clock wire
     - 4.276 to 4.728
     - 0.452
     - 1.211
   * - Metal4 and Metal5
     - 3.716 to 3.987
     - 0.272
     - 0.804

Three rounds of balancing on the global routes, each placed and routed
before the next, then brought the block to 4.052 to 4.539 ns, 0.488 ns of
skew.

Overflow
--------

With the clock on Metal4 and above, the global route at an adjustment of
0.1 above Metal3 ended with three tiles over by one track after its 50 extra
iterations.

::

   Metal5         1353727        351688           25.98%             1 /  0 /  2
   TopMetal1         271900         30274           11.13%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

Two lay west of the north band (x = 1,613 um, y = 1,807 and 1,858 um) and
one between the upper line-buffer macros (x = 2,254 um, y = 1,642 um), on
layers that were a quarter used. At an adjustment of 0.05 the route had no
overflow and took 7 min 44 s.

Hold repair against setup
-------------------------

The repair in the global-route stage met setup to -0.416 ns, and its hold
repair then resized 29 drivers. After legalization the mismatch log's entry
nets were driven by ``sg13g2_buf_1`` cells on 0.36 pF, and setup read
-1.312 ns on 95 endpoints.

::

     6    0.36    2.28    1.61   11.85 ^ fanout24980/X (sg13g2_buf_1)
     4    0.35    1.08    1.15   13.00 ^ place12886/X (sg13g2_buf_2)

Hold repair also left 20 endpoints at -1.886 ns, all of them partition
``scan_in`` pins. Those nets run straight from a port to the pin, and the
partition's fast view asks 0.85 ns (``lclk`` chains) to 1.9 ns (``cclk``
chains) of hold there. A repair stage now follows global routing. It
repairs setup again at full effort, then hold without spending setup slack,
and puts delay cells in front of each partition ``scan_in`` pin in the
first rows above the partition (``insert_buffer`` with such a location
crashed the legalizer, so the cells are made in the database).

.. list-table::
   :header-rows: 1

   * - database
     - setup, slow (ns)
     - failing endpoints
     - hold, fast (ns)
   * - global route, after its repair
     - -1.312
     - 103
     - -1.886
   * - repair stage
     - -0.360
     - 8
     - +0.051

The eight endpoints left are error map slot 0 counters fed from the
mismatch log's beat mask.
