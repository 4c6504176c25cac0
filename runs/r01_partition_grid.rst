Partition power grid
====================

The first grid of ``sdi_link`` followed the plan literally: Metal1 rails,
Metal5 straps at 45.36 um and TopMetal1 straps at 77.28 um, with the rails
connected to Metal5. pdngen stopped on the partition's scan database
(``build/flow/sdi_link/scan.odb``).

::

   [WARNING PDN-0178] Remaining channel (1.9200, 3.5600) - (1128.0000, 257.2600) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (1.9200, 257.2600) - (208.3200, 392.9000) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal1 rails and Metal5 straps both run horizontally, so they never cross
and no rail had a via. With the rails connected to TopMetal1 instead and the
Metal5 straps kept, 50 channels of VDD rails remained, each about 15 um tall
around a Metal5 VDD strap, where the rail's via stack to TopMetal1 could not
be placed beside the strap.

::

   [WARNING PDN-0178] Remaining channel (1.9200, 14.9000) - (1128.0000, 30.4600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The rails now rise straight to the TopMetal1 straps, as in the kit's own
grid, and Metal5 carries supply only in the macro grids over the elastic
buffer SRAMs, where it crosses their upright Metal4 pins. The same grid is
used at the top.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - Metal1 to Metal5, Metal5 to TopMetal1
     - PDN-0179, 7 channels on both nets
   * - Metal1 to TopMetal1, core Metal5 straps kept
     - PDN-0179, 50 channels on VDD
   * - Metal1 to TopMetal1, Metal5 only over the SRAMs
     - PSM-0040 on VDD and VSS, all shapes connected

Static IR drop was not analysed. The grid has no Metal5 straps outside the
SRAMs, so the drop along the rails between TopMetal1 straps (38.64 um apart
for each net) is still to be measured against the 1% partition share.
