Outline from the first synthesis
================================

The first placements (r04, r05) put ``sdi_link`` into the plan's
1,130 x 866 um slot, which was sized for 14,000 cells. The floorplan check
failed on it.

::

   utilization: 35.8%
   FAIL utilization: 35.8%, the plan allows 47.0% to 65.0%
   check_floorplan: 1 failures in sdi_link

The outline was derived again from the placed areas of that run: 153,364 um2
of cells in each partition and 689,543 um2 in the top (``LOG_DEPTH`` = 16).

Derivation
----------

Partition content is 153,364 + 2 x 96,267 = 345,898 um2, so 52% needs
665,188 um2 of core. The flat content of the block is
689,543 + 4 x 153,364 + 3,939,698 (twenty macros) = 5,242,697 um2, so 52%
needs 10.08 mm2 of core, about 4,503 x 2,251 um as a 2:1 die.

Four partitions abreast with 14.88 um margins then get about
(4,503 - 29.76 + 29) / 4 = 1,125 um of pitch. The pitch must be a whole
number of 0.48 um tracks and divisible into a strap pitch near 75 um:

.. list-table::
   :header-rows: 1

   * - figure
     - arithmetic
     - value
   * - partition pitch
     - 2,340 x 0.48
     - 1,123.2 um
   * - TopMetal1 strap pitch
     - 1,123.2 / 15 = 156 x 0.48
     - 74.88 um
   * - channel
     - 61 x 0.48
     - 29.28 um
   * - partition width
     - 1,123.2 - 29.28
     - 1,093.92 um
   * - partition row
     - 14.88 + 3 x 1,123.2 + 1,093.92
     - ends at 4,478.40 um
   * - die width
     - 4,478.40 + 13.92 (29 tracks)
     - 4,492.32 um
   * - die height
     - 4,492.32 / 2 = 5,348 x 0.42
     - 2,246.16 um
   * - top core
     - 9,350 sites x 592 rows = 4,488.00 x 2,237.76
     - 10.043 mm2, 52.2% flat
   * - partition core
     - 665,188 / 1,090.08 = 610.2, 161 rows
     - 1,090.08 x 608.58 um, 52.1%
   * - partition die
     - 3.78 + 608.58 + 4.20
     - 1,093.92 x 616.56 um

Fit across the die, one macro row:
29.76 + 784.48 (EM) + 44.00 + 5 x 685.49 (LB) + 4 x 44.11 + 30.19 = 4,492.32,
with the line-buffer pitch at 729.6 um (1,520 tracks). Fit upward: partitions
to 626.64, keep-out to 636.72, release band 96.16, lower row 386, central
channel 434.70, upper row 386, north band 306.58, which ends at 2,246.16.
Inside a partition: front end 120.96, EB0 136.97, channel 80, EB1 136.97 and
the north band 141.66 make 616.56.

Grids
-----

Metal5 straps were added to the core grid of both levels, 1.2 um wide at
120.96 um for each net and connected to TopMetal1 where they cross. The
first try gave the offset as the strap's lower edge, but pdngen takes it to
the centre line, so each strap stood 0.69 um from a rail of the other net.

::

   [WARNING PDN-0178] Remaining channel (1.9200, 26.2400) - (1092.0000, 41.8000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

With the centre line midway between two rails (offset 32.13 um) the
partition grid is whole at 1.2, 1.6 and 2.2 um. The 1.2 um strap is kept,
under the 1.4 um width from which the kit asks two cuts for every via, and it
takes about 3% of the Metal5 tracks.

The top then failed in every gap between macros.

::

   [WARNING PDN-0178] Remaining channel (1548.9600, 721.7600) - (1582.5600, 1130.4400) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (4483.6800, 3.5600) - (4489.9200, 639.0400) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The 44 um gaps leave 34 um of rows, which hold a strap of one net at most
because the straps alternate every 37.44 um. Without the Metal5 straps pdngen
repairs these channels and fails only on the 8.9 um strip east of
``u_link3``. Row pieces narrower than 80 um are now removed in the top
floorplan, so the gaps, the die-edge strips and the channels between
partitions carry wires only. Both grids then pass (PSM-0040 on ``VDD`` and
``VSS``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (r04, r05)
     - after
   * - partition outline
     - 1,130 x 866 um
     - 1,093.92 x 616.56 um
   * - partition utilization after placement
     - 35.8%
     - 52.2%
   * - top outline
     - 4,640 x 2,320 um
     - 4,492.32 x 2,246.16 um
   * - top utilization, flat
     - 49.0%
     - 52.0%
   * - top utilization above the partition row
     - 58.3%
     - 53.3%
   * - TopMetal1 strap pitch, Metal5 core straps
     - 77.28 um, none
     - 74.88 um, 1.2 um at 120.96 um
   * - partition cells
     - 8,650 (153,364 um2)
     - 8,668 (153,576 um2)
   * - top cells
     - 42,685 (689,543 um2)
     - 41,559 (670,120 um2)
   * - partition setup, slow: cclk, lclk
     - +0.532, +1.832 ns
     - +0.522, +1.825 ns
   * - top setup, slow: cclk, lclk0 to lclk3
     - +0.009, +1.840 ns
     - +0.021, +1.835 ns
   * - hold, fast, before the clock tree: partition cclk, lclk, top cclk
     - -0.136, -0.294, -0.294 ns
     - -0.055, -0.295, -0.289 ns
   * - top congestion, GPL-1005 final weighted
     - 1.1565
     - 1.1206
   * - top congestion, GPL-0056 minimum observed
     - 1.1482
     - 1.1881
   * - top overflowed tiles, last routability iteration
     - 8.98%
     - 7.57%

The flat figure before is the same content over the old core of
4,635.84 x 2,309.58 um. The setup targets at this stage (-0.48 ns on cclk and
-0.67 ns on lclk) hold at both levels with room.

Worst setup paths of the top by unit (cclk, slow):

.. list-table::
   :header-rows: 1

   * - from, to
     - before (ns)
     - after (ns)
   * - ``u_mismatch_log`` to ``u_error_map``
     - +0.076
     - +0.021
   * - ``u_mismatch_log``
     - +0.361
     - +0.597
   * - ``u_compare``
     - +0.803
     - +0.804
   * - ``u_lb_write``
     - +0.009
     - +0.947
   * - ``u_line_buffer``
     - +0.979
     - +1.092
   * - ``u_line_buffer`` to ``u_lb_read``
     - +0.876
     - +2.086

The ``u_lb_write`` parity path, the worst in r05, now keeps +0.947 ns. The
worst path is ``beat_mask[1]`` to ``g_slot[0].count[12]`` in the error map's
counters, which lost 0.055 ns, inside the 0.2 ns by which these paths moved
between earlier placements.

The final congestion estimate fell from 1.16 to 1.12, and repair inserted
1,126 fewer cells in the top. The minimum seen during the routability
iterations rose from 1.148 to 1.188. In the picture the top's logic gathers
between x = 700 and 3,000 in the central channel and in the north band under
the raster pins, as before, and the east part of the central channel stays
sparse. No keep-out or channel was changed for it, because neither the final
estimate nor the timing got worse.

The placed top was also global-routed once outside the flow, with the
placement's layer settings. FastRoute needed its extra iterations (19 minutes
in all) and then ended without overflow.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          368981        119791           32.47%             0 /  0 /  0
   Metal3          652542        276421           42.36%             0 /  0 /  0
   Metal4          912259        120759           13.24%             0 /  0 /  0
   Metal5         1258873        318307           25.29%             0 /  0 /  0
   TopMetal1       271900         34613           12.73%             0 /  0 /  0
   Total          3464555        869891           25.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7287991 um

Not checked
-----------

No detailed routing or DRC was run, and static IR drop was not analysed, so
the benefit of the Metal5 straps is not measured. The top was not taken
through a clock tree, so its global route above ran on ideal clock nets
(``cclk_gated`` has 5,275 terminals). The partition's clock tree and global route are in
r08.
