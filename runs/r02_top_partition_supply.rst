Top grid over the link partitions
=================================

The top's TopMetal1 straps share the pitch (77.28 um) and the offset of the
partition's supply straps, so each partition's supply pins should join the
top's grid by overlap. The first top grid left every partition unconnected.

::

   [WARNING PSM-0039] Unconnected instance u_link0/VDD at location (577.080um, 443.080um).
   [WARNING PSM-0039] Unconnected instance u_link3/VDD at location (4054.680um, 443.080um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Two causes were found. The partition's abstract, written with
``write_abstract_lef -bloat_occupied_layers``, obstructs the whole of
TopMetal1 because the supply straps occupy it. And pdngen keeps the core
straps off every macro once a macro grid is defined (here for the SRAMs):
the straps stopped 3.28 um above each partition. A macro grid for
``sdi_link`` with TopMetal1 stripes produced no shapes (PDN-0232, PDN-0233).

The abstract now drops the TopMetal1 obstruction, since that layer holds only
the supply straps, which are pins. After pdngen the top script lays a
TopMetal1 strap of the top's net over each partition supply strap, carried
10 um past the partition's north edge into the core strap above.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - core straps only
     - PSM-0069, all four partitions unconnected on VDD and VSS
   * - macro grid for ``sdi_link``
     - PDN-0233, no shapes
   * - straps laid over the partition pins
     - PSM-0040 on VDD and VSS

Routing over the joined straps and the drop across them were not checked.
