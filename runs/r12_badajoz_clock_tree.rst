Top cclk tree balanced across the block
=======================================

The top's ``cclk`` tree must reach its own 5,257 registers, the 22 SRAM
clock pins and the four partitions' ``cclk`` pins so that every register of
the block, the partitions' included, lies within 0.7 ns at no more than
5.1 ns of insertion. A partition's registers are counted as its pin plus the
insertion that its Liberty view gives (1.19 to 1.32 ns at the slow corner).
Only ``cclk`` and ``rclk`` get trees at the top (``-clk_nets`` with their
gated nets). The ``lclk`` ports go straight to the partitions' pins.

The tree builder with the partition's settings (a buffer every 40 um) and
with every 100 um gave trees 22 levels deep.

::

   [INFO CTS-0098] Clock net "cclk_gated_regs"
   [INFO CTS-0099]  Sinks 5402
   [INFO CTS-0101]  Average sink wire length 4006.73 um
   [INFO CTS-0102]  Path depth 22 - 23
   cclk: 5257 top registers at 5.324 ns on average, block-wide insertion 3.233 to 5.607 ns, skew 2.374 ns

Longer buffer distances shortened the tree, and none of them fixed the
skew. The SRAM clock pins sit on a macro tree of their own 0.5 to 1.1 ns
before the registers, and the registers east of x = 3,000 um, where the
tree's branches are longest and the sinks sparse, come 0.3 to 0.8 ns after
the others. The gate itself was placed near the centre of the die.

.. list-table::
   :header-rows: 1

   * - buffer distance, cluster diameter (um)
     - registers, mean (ns)
     - block-wide insertion (ns)
     - skew (ns)
   * - 100, 60
     - 5.324
     - 3.233 to 5.607
     - 2.374
   * - 200, 60, ``-balance_levels``
     - 4.578
     - 3.076 to 5.234
     - 2.158
   * - 300, 60
     - 4.129
     - 2.807 to 4.769
     - 1.962
   * - 400, 60, ``-no_obstruction_aware``
     - 3.939
     - 2.970 to 4.979
     - 2.009
   * - 500, 100
     - 3.875
     - 2.712 to 4.692
     - 1.981

The last setting is kept. After it, ``balance_clock`` walks the tree from the
``cclk`` port down. Wherever the latest sink of a branch is early by more
than 0.1 ns, it puts delay in front of that branch (``sg13g2_dlygate4sd2_1``
for each 0.45 ns, then ``sg13g2_buf_4``) and does not go further down. Three
passes converge, because a buffer on its own wire adds less than the step that
the pass assumes. The first try recomputed the target in every pass and
chased its own overshoot to 6.8 ns. A second placed the buffers at the
partition's origin, 600 um from its ``cclk`` pin, and made that branch 1.35 ns
late. Both were corrected before the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder alone
     - after balancing
     - after hold repair
   * - top registers, mean (ns)
     - 3.936
     - 4.646
     - 4.646
   * - block-wide insertion (ns)
     - 2.724 to 4.720
     - 4.413 to 4.806
     - 4.413 to 4.833
   * - block-wide skew (ns)
     - 1.996
     - 0.393
     - 0.420
   * - delay cells on the tree
     - 
     - 452
     - 452

Hold repair then inserted 1,147 buffers. Setup at the slow corner was
-0.010 ns after the tree (``u_compare``), and the link capture, timed through
the partition's Liberty view, kept +2.304 ns of setup and +1.833 ns of hold
at the slow corner and +2.322 and +2.035 ns at the fast one.

The insertion is 0.3 ns inside the 5.1 ns limit, which leaves little for
the difference between estimated and extracted wires. The block-wide figures
rest on the partition's Liberty view and are estimates until flat timing has
been run on both levels' final netlists.
