Top global route: diodes, congestion and the clock on the routes
================================================================

The top was taken from its balanced clock tree (r12) through global
routing three times before detailed routing could start.

Diodes after timing repair
--------------------------

The first global route had no overflow. Timing repair on its parasitics met
setup within 0.022 ns, and antenna repair afterwards inserted 1,356 diodes.

::

   worst setup slack slow cclk -4.283
   worst hold slack fast cclk -1.474
   ANTENNA_1356/A                          2.51    2.90   -0.39 (VIOLATED)

The worst path ran through eleven hold cells inserted after the tree, and
the diodes loaded the nets that those weak cells drive (1.47 ns for one
``sg13g2_dlygate4sd3_1``). 271 of the diodes sat on nets of the clock trees,
which spread the block's ``cclk`` arrivals to 2.05 ns. Antenna repair now
runs right after global routing, timing repair after it, and any diode on a
clock tree is taken out again and its net given jumpers instead
(``flow/common/antennas.tcl``, at both levels).

Congestion
----------

The second global route ended with overflow after its 50 extra iterations.

::

   Metal3          652542        290357           44.50%             1 /  0 /  1
   Metal5         1258873        361237           28.70%             1 /  0 /  9
   [ERROR GRT-0116] Global routing finished with congestion.

The ten tiles lay in the gaps between the upper line-buffer macros
(x = 2,250 to 2,420 um, y = 1,627 to 1,685 um) and under the north band
(x = 1,455 to 1,577 um, y = 1,937 to 2,145 um), one track over each. The
adjustment of Metal4 to TopMetal1 in global routing went from 0.15 to 0.1.
The next route had no overflow (24.9% of the resources) and took 18 minutes
less, because the extra iterations ended early.

The clock on the routes
-----------------------

With the tree balanced on estimated wires to 0.45 ns, the same tree read
2.6 ns of skew on the global routes.

::

   cclk: 5257 top registers at 5.031 ns on average, block-wide insertion 4.074 to 6.709 ns, skew 2.635 ns
     8    0.04    0.16    2.62   11.14 v clkbuf_leaf_471_cclk_gated_regs/X (sg13g2_buf_16)

The net in front of ``clkbuf_leaf_471`` carried 0.77 pF: routed on Metal2
and Metal3, the branch went round the line-buffer rows, where the estimate
had taken the straight distance. Hold repair on those arrivals started from
-1.712 ns and 1,190 ns of total slack, and the run was stopped.

.. list-table::
   :header-rows: 1

   * - clock routing layers
     - top registers, mean (ns)
     - block-wide insertion (ns)
     - skew (ns)
   * - Metal2 to TopMetal1
     - 5.031
     - 4.074 to 6.709
     - 2.635
   * - Metal4 to TopMetal1
     - 3.712
     - 3.326 to 4.545
     - 1.220

The clock nets now route on Metal4 and above, over the macros, and the tree
is balanced once more on its global routes, each pass of delay cells placed
and routed incrementally before the next one reads the arrivals. Hold is
repaired only then.
