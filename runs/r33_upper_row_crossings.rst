Release 1.2: the upper row's crossings at global route
======================================================

Run record r32 left release 1.2's floorplan with 3,491 of overflow in a
trial global route, all of it over the upper macro row under the raster
pins and in the north band above it. This record gives the cause, the three
changes to the upper row and the north band that remove it, and the first
global route of the flow's own stage on the result. Every figure here comes
from the working builds of 2026-12-27. No placement setting, band or RTL
changed.

Each trial is the clock-tree database of its floorplan routed with the
global-route stage's layers and adjustments, three extra iterations and
``-allow_congestion``. Overflow is summed over the tiles of the congestion
report by region.

Cause
-----

On the committed floorplan the trial route left 3,477 of overflow (3,491 in
r32, with TopMetal1's adjustment at 0.4 instead of 0.5)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal4         1059179        131512           12.42%             1 /  4 / 1825
    Metal5         1434631        204972           14.29%             5 /  1 / 928
    TopMetal1         158148         18486           11.69%             1 /  2 / 560
    Total          3676602        687704           18.70%            10 /  9 / 3477

Of it, 2,344 was vertical over the upper row between x = 1,750 and 3,000 um,
679 horizontal over the row's top edge and 402 horizontal in the north band.
A tile is 7.2 um, so 53 tiles span the row's height, and the vertical
overflow amounts to about 45 nets with no track across the row.

TopMetal1 is the only upright layer over the macros. Its resource came out
at 158,148 with an adjustment of 0.4 and 158,062 with 0.5: on the kit's
2.28 um tracks a tile holds three, and the router rounds either adjustment
down to one usable track a tile, which is also all that a 1.64 um wire at
1.64 um spacing can use of them. The gaps that carry Metal2 and Metal4
across the row were 44 um wide. Over the macros Metal3 is obstructed and the
SRAMs' Metal5 supply stripes stand in pairs every 10 um, which left the
router at most one horizontal track a tile over the row, so the nets that
turn from the pins toward a gap crowded the north band's 71 um of rows.

Changes
-------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - vertical over the upper row
     - horizontal over the upper row
     - north band
     - total overflow
   * - A
     - committed floorplan (r32)
     - 2,344
     - 679
     - 402
     - 3,477
   * - B
     - gaps under the pins 66.67 um, TopMetal1 tracks at 3.28 um with no adjustment
     - 291
     - 832
     - 489
     - 1,631
   * - B2
     - B, and the SRAMs' Metal5 stripe pairs every 30 um
     - 247
     - 82
     - 98
     - 445
   * - B3
     - B2, and the upper row 30.24 um lower (north band 101 um of rows)
     - 0
     - 0
     - 0
     - 19

Trial B with TopMetal1 at an adjustment of 0.15 on the new tracks left
2,517, because the router again rounded two tracks a tile down to one. The
19 of B3 lie in the partition row (14), the channel (2), the release band
(1) and elsewhere, with none over either macro row::

    Metal2          372085        102613           27.58%             0 /  1 / 10
    Metal3          652048        225468           34.58%             1 /  1 /  6
    Metal4         1062253        127039           11.96%             0 /  0 /  0
    Metal5         1722828        184728           10.72%             1 /  0 /  3
    TopMetal1         276312         20308            7.35%             0 /  0 /  0
    Total          4085526        660156           16.16%             2 /  2 / 19

The changes are in the flow as B3 (plan, Floorplan, section Crossings of
the macro rows). The wider gaps come from the gaps at the row's ends (20 um)
and the east strip (8.11 um), the TopMetal1 tracks change only at the top,
and every upright supply pin of a macro still meets 12 or 13 stripe pairs.
The channel keeps 574.75 um, 140 um more than release 1.1's.

At placement, with ideal clocks, the worst ``cclk`` setup slack of the four
trials was -0.070 (A), -0.135 (B), -0.024 (B2) and -0.132 ns (B3), and
-0.178, -0.179, -0.183 and -0.104 ns after the clock tree. In each the
worst path after the tree is the core reset synchronizer into the ``cclk``
root gate's enable, which the global-route repair takes.

The project's floorplan check passes its top rules on B3's clock-tree
database::

    rows: lower row y 790.02 to 1175.39, 6 macros; upper row y 1750.14 to 2135.51, 6 macros
    release loop: 3888 cells (433 registers, 3455 gates) and 3928 nets behind 4 buf_flush and 4 buf_pop pins
    crossing: 874 nets cross a macro row, 67 exempt (ring_rst_n 1, rclk ring 22, core_rst_n 9, test_mode 1, scan_en 9, clock network 25), 807 pass, 0 fail
    raster: 164 port registers within 100.0 um of their pins, 0 further
    pin table: 396 pins in doc/integration_pins.rst, 396 in the database, 0 differ

That run also reported utilization and chain failures, because it was given
no partition database and compared the chains with another build's; the
check in ``make signoff`` gets both.

The flow's global-route stage
-----------------------------

On B3's clock-tree database the flow's own stage routed with no overflow
on any layer after 2 minutes 5 seconds of global routing (5,991,184 um of wire).
Its antenna repair then stopped the stage::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net cross_launch_839

The place stage closes every buffered row crossing to repair, and OpenROAD
refuses to connect a diode to a closed net. The top's antenna steps (global
route, eco and antenna stages) now open those nets for their diodes and
close them again, since a diode adds no buffer stage. With that, the stage
opened 1,694 nets and its antenna repair went from 213 violations to none.

What stays open
---------------

The trials ran at seven threads, beside other runs, and the release run
(run P, at eight threads as the flow pins it) places and routes again from
synthesis, so its figures differ from these. Detailed routing, the later
stages and sign-off of the new floorplan are recorded with run P.
