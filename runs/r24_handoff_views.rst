Hand-off views of run I
=======================

The hand-off views of both levels were built from run I's final layouts by
``make -j2 handoff RUN=I`` in 3 min 20 s, every OpenROAD and OpenSTA session
on two threads. The top's LEF and Liberty views were then held to the layout
and to flat timing by the two new checks, ``make check-lef`` (16 s) and
``make check-liberty`` (2 min 13 s), and each check was seen to fail on its
bad inputs (``check-lef-bad``, ``check-liberty-bad``).

Supply pins of the top's LEF
----------------------------

``write_abstract_lef`` writes the supply pins from the top's own supply
ports, whose shapes stop at y = 629.92 um, above the partition row. The top's
TopMetal1 straps and the partitions' straps below that were only covered by
the TopMetal1 obstruction, so the chip could not have dropped its TopMetal2
vias on the feed rows that the integration notes place over the partitions
(y = 80 to 560 um, four of the 14 rows of ``VDD`` and three of ``VSS``). The
check on the tool's abstract said::

   FAIL supply pins: VDD: 56 pieces of the net's TopMetal1 are no pin, all within x 72.46 to 4417.7, y 10.08 to 629.92
   FAIL supply pins: VSS: 60 pieces of the net's TopMetal1 are no pin, all within x 35.02 to 4455.14, y 10.08 to 629.92

The supply pins are now written from all TopMetal1 of the supply nets, the
top's special wires and the partitions' supply pins placed where the
partitions stand, 583 shapes in all.

Source of the top's timing model
--------------------------------

A first model was written as the partition's is, from the final database
with the partitions read through their own Liberty views. Link capture came
out up to 40 ps off the flat timing at the slow corner, because the
partition's views are written with nominal wire capacitance at every corner
and an ideal clock edge at its pins. The model is now written by OpenSTA
from the flat netlists, the partition in every copy, with the parasitics of
the corner. OpenROAD would read them only in its hierarchical mode, which it
marks as in development.

With the flat netlists, the 10 fF that the constraints put on every output
stayed in the arcs, and the output tables then added the load a second time,
so the raster outputs came out 34 ps late at the slow corner. The model's
constraints now leave out ``set_load`` as well as ``set_driving_cell``.

.. list-table::
   :header-rows: 1

   * - slow corner, Liberty minus flat slack (ps, setup / hold)
     - model on the database
     - flat model with ``set_load``
     - flat model, handed over
   * - link capture
     - -40 / +34
     - +20 / -27
     - +20 / -27
   * - raster outputs
     - +1 / -1
     - -34 / +29
     - +1 / -1
   * - ``raster_ready``
     - +15 / -19
     - +15 / -19
     - +15 / -19
   * - ring inputs
     - +18 / -22
     - +18 / -22
     - +18 / -22
   * - ring outputs
     - 0 / 0
     - -26 / +24
     - 0 / 0

What is left at the inputs is the first stage's response to the port's slew,
which a single setup and hold value cannot hold. At the typical and fast
corners every group is within 14 ps.

Not covered
-----------

The Liberty views carry no OCV, and they take an ideal edge at the clock
ports. Both are left out of the check's tolerance and are reported by it;
the integration notes give the margins. ``check-liberty`` times only the
link data, raster and ring ports, so the reset, scan and test ports' arcs
and the clock insertion figures in the views are not compared with flat
timing. The database model's figures above were measured at the slow corner
only. Both SDC files were read back by OpenSTA on the top with the
partition's slow Liberty view without an error (func: setup +0.34 ns, hold
+0.14 ns; shift: hold -0.56 ns, the open item on the link data inputs), but
they were not run through ``signoff``. The GDS is copied as sign-off judged
it and was not checked again.

The partition's own Liberty views, which the top's flow and sign-off read,
still carry nominal wire capacitance at every corner. They were left as they
are, because changing them would change the top's next layout.
