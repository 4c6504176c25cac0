Supplies of repair cells
========================

The placement check (``make ci-place``) holds every supply pin to a net of
its kind. Its first run on the placed partition failed.

::

   FAIL supply: place1818/VDD is not connected
   FAIL supply: place1818/VSS is not connected
   check_place: 2492 failures in sdi_link

Every failing pin belonged to a buffer or tie cell that repair added after
the power grid stage had run ``global_connect``. The placement stage now
runs ``global_connect`` before it writes the database, and the check passes.

.. list-table::
   :header-rows: 1

   * - placement stage
     - check_place
   * - without ``global_connect``
     - 2,492 failures, all supply pins of repair cells
   * - with ``global_connect``
     - passed
