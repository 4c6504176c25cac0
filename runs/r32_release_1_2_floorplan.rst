Release 1.2 floorplan at placement and global route
====================================================

Release 1.2 moves the top's macro rows north, so that the release loop
lies in a band right above the partitions' ``buf_*`` pins and the raster
port registers in a band under the raster pins, and it adds transition
limits to every mode's constraints at both levels (plan, Floorplan and
Timing budgets). The die, the partitions' places and every pin stay as in
release 1.1. This record covers the partition's rebuild with the limits and
the top's new floorplan through placement and global routing, all in the
working build on 2026-12-27. No release run was made, and release 1.1 stays
the release.

Partition with transition limits
--------------------------------

With ``set_max_transition 1.0`` and ``-clock_path 0.5`` in its constraints,
the partition's flow ran from its floorplan. The routed partition had ten
pins over 1.0 ns, all on the read-data flops beside the elastic buffer's
outputs, which drive about 400 um to the output band with a size-1 flop::

    place2458/A                             1.00    1.08   -0.08 (VIOLATED)
    u_ebuf.read_data[46]$_DFF_PN0_/Q        1.00    1.07   -0.07 (VIOLATED)

The net's extracted slew came out about 50% above the global-route
estimate that repair had met with its 30% margin. The global-route repair
now buffers every net longer than 300 um, and the rebuilt partition has no
pin over either limit. Its sign-off (``signoff run signoff/sdi_link.toml``,
without ``--record``) passed 28 checks, with mutants open as before and the
record check failing only because the figures differ from the recorded
run:

.. list-table::
   :header-rows: 1

   * - figure
     - run O (release 1.1)
     - rebuilt with limits
   * - setup, slow corner
     - +0.268 ns
     - +0.288 ns
   * - hold, fast corner
     - +0.038 ns
     - +0.032 ns
   * - cell area
     - 184,818 um2
     - 186,618 um2
   * - wire length
     - 591,180 um
     - 553,534 um
   * - IR drop
     - 0.55%
     - 0.53%
   * - worst clock-path slew (``make clock-slew``, slow corner)
     - 0.307 ns
     - 0.274 ns

The partition's LEF abstract is byte-identical to release 1.1's, so its
pins, outline and obstructions did not change.

Top: placement by bands
-----------------------

Global placement by connectivity alone, with the rows in their new places
and no blockage, put 2,779 of the release loop's 3,474 cells into the
central channel beside the line-buffer writer. OpenROAD's placement regions
were tried next, as a group of the loop's cells in a region over the
release band. The placer counted every fixed instance of the die into each
region (``GPL-0017 Fixed instances area: 2850059.520 um^2`` for a region of
665,570 um2, utilization ``-3.406 %``) and diverged::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

A second global placement of the band cells alone, with every other cell
held, diverged the same way. The flow therefore places everything with
both bands blocked, and a new stage (``bands``) moves the loop and the
raster cells into their bands, keeping x and the order in y, for detailed
placement to legalize (largest displacement 177 um).

The first version of the loop's cone followed every input of the release
unit's registers and took in the core reset, whose synchronizer output
passes an OR gate with ``test_mode``; copies of the reset gate then stood in
the channel. The cones now follow the registers' data pins only.

Repair against the 1.0 ns limit made no progress in ten minutes on this
placement (``Remaining 43299`` at iteration 0), while against the tables'
own 2.5 ns it ended in 29 seconds. It now runs in two rounds, the first
against 2.5 ns with wires over 400 um buffered, the second against 1.0 ns,
which then has about forty nets to mend.

The floorplan check of release 1.2 at first failed 473 crossing nets, all
on buffer stages: repair had chained buffers along the crossing wires and
behind them. The place stage now buffers every register-launched crossing
net itself (one buffer beside the register for each band reached, one for
each group of eight loads in that band) and closes those nets to repair.
On the last placement, with the band cells given columns as described
below, the check passes:

::

    release loop: 3831 cells (433 registers, 3398 gates) and 3871 nets behind 4 buf_flush and 4 buf_pop pins
    crossing: 1404 nets cross a macro row, 47 exempt (rclk ring 22, clock network 2, ring_rst_n 2, core_rst_n 10, test_mode 1, scan_en 10), 1357 pass, 0 fail
    raster: 164 port registers within 100.0 um of their pins, 0 further
    pin table: 396 pins in doc/integration_pins.rst, 396 in the database, 0 differ
    empty region: largest 1608 x 90 um from (2881.92, 683.78) to (4489.92, 773.78), 1.4% of the core (bins of 10 um)
    check_floorplan: badajoz passed

.. list-table::
   :header-rows: 1

   * - at placement (ideal clocks, slow corner)
     - release 1.1 (run O)
     - release 1.2 floorplan
   * - worst setup, ``cclk``
     - +0.390 ns
     - -0.077 ns (-0.009 ns before the band cells were given columns)
   * - release loop, ``u_link3`` into ``u_release``
     -
     - +0.027 ns
   * - nets across the upper row
     - 341 on the routed layout
     - 1,031
   * - nets across the lower row
     -
     - 384

Top: clock tree and global route
--------------------------------

The clock tree gets a ``sg13g2_buf_8`` beside each root gate: in release
1.1 the single-size gate drove its first buffers with 0.73 ns (``rclk``) and
0.51 ns (``cclk``) edges, which ``make clock-slew`` finds over the 0.5 ns
limit. On estimated wires the ``cclk`` tree reaches 3.204 to 3.598 ns
block-wide, 0.394 ns of skew (release 1.1: 4.115 / 0.441 ns after
routing).

Global routing of this placement needed extra iterations against overflow
and was still at iteration 20 of 100 after 17 minutes (release 1.1's whole
stage took 9 minutes), when it was stopped; a second run, after the setup
repair change, was stopped at iteration 11. A global route of the same
clock-tree database with three extra iterations and congestion allowed
left this overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          372042        108309           29.11%             1 /  4 / 1362
    Metal3          652602        231373           35.45%             6 /  1 / 722
    Metal4         1059179        177001           16.71%             1 / 11 / 22894
    Metal5         1434631        212087           14.78%             6 /  1 / 2826
    TopMetal1         158062         26037           16.47%             0 /  3 / 2500
    Total          3676516        754807           20.53%            14 / 20 / 30304

Of the vertical overflow, 22,036 of 23,507 lies over the upper row between
x = 1,500 and 3,500 um, and of the horizontal overflow, 2,070 over the
upper row and 1,350 in the north band, both between x = 2,000 and 3,000 um.
The cause is the upper row:
1,031 nets cross it, 855 of them between x = 2,000 and 3,000 um, where the
three line buffers under the raster pins and their gaps offer about 730
vertical tracks (TopMetal1 over the macros at every other track, Metal2 and
Metal4 in the gaps). Most of them are the read side's four slots
(4 x 183 nets), which the crossing rule sends across because the four-way
select behind them is logic, and the 160 raster bits that the compare unit
takes back from the port registers. Release 1.1 routed 341 crossing nets,
and an earlier floorplan whose upper row 1,039 nets crossed stalled in
detailed routing there (run records r15 and r17).

A second arrangement was tried beside it, with the slot registers and the
realignment in the north band, which then spans the die's width: 989 nets
cross a row, but the slot's parity bit then took -1.970 ns at placement
(``u_line_buffer.rd_data[193]`` into ``u_lb_read.slot3[181]``) and the ready
path -0.388 ns, and the same trial global route left a total overflow of
206,464. Its 7,658 band cells had been moved into the band at their own x,
and detailed placement pushed the cells of crowded stretches across the
upper row into the channel, so that the parity tree ran between the bands
(``_58656_`` at y = 1,765 um between two gates at y = 2,188 um). The band
step now gives each cell the nearest 10 um column with room at a density
of 0.6.

Top: the read side's head in a register
---------------------------------------

The crossing rule lets only register outputs cross a row, and the beat that
``lb_read`` hands to ``raster_out`` came from a four-way select of its slot
registers, so the slots themselves crossed. No placement under the rule can
bring the upper row's 1,031 crossing nets through the tracks near the raster
pins, as the trial route above shows, so the RTL was changed. ``lb_read``
now keeps the head beat in a register, loaded every cycle with the slot that
the next read pointer selects, or with the beat being formed when that slot
is written in the same cycle. The register always holds what the select
gave, so the ports see the same values in every cycle and no latency
changes. The top's function checks (``signoff run signoff/badajoz.toml
--only lock,design,bench,coverage,mutants``) pass on the changed RTL: 20 of
20 bench items, coverage, and mutants at 26 of 30 (control 16 of 20), as
before. Synthesis gives 40,750 cells against 39,649.

.. list-table::
   :header-rows: 1

   * - figure
     - slots crossing
     - head register crossing
   * - nets across the upper row (placement)
     - 1,031
     - 481
   * - nets across a row, floorplan check
     - 1,404 (0 failing)
     - 845 (0 failing)
   * - gates copied at band edges
     - 471
     - 337
   * - worst setup, placement (ideal clocks)
     - -0.077 ns
     - -0.070 ns
   * - ``cclk`` on estimated wires after the tree
     - 3.204 to 3.598 ns, skew 0.394 ns
     - 3.225 to 3.625 ns, skew 0.399 ns
   * - trial global route, 3 extra iterations, total overflow
     - 30,304
     - 4,282

Global routing of this placement (the flow's own stage, 100 extra iterations allowed) was still running when this record was written.

The placement with the head register is in ``runs/badajoz_place.png``
(``flow/common/image.py`` on the placement DEF, as ``make images`` draws
it): the release loop sits in the band over the middle two partitions'
pins, the raster cells under the raster pins at the north edge, and the
channel's east end holds few cells.

What stays open
---------------

- Global routing of the placement with the head register. The trial
  route's overflow lies over the upper row between x = 1,500 and 3,000 um
  (2,192 vertical and 605 horizontal, and 436 horizontal in the north
  band above it), where the head
  register's 183 bits and the 185 bits that ``compare`` takes back from the
  port registers cross, and in the release band between x = 1,000 and
  1,500 um (794 vertical). The release band's overflowing tiles carry the
  release unit's own nets (the rate counters ``g_rate``, the time stamps
  ``low`` and ``high``), whose 3,906 cells were packed there at the column
  density of 0.6. With the release band filled to 0.35 instead (the
  flow as committed), the same trial route leaves 3,491 of overflow, none
  of it in the release band, and all of it over the upper row between
  x = 1,500 and 3,000 um (2,344 vertical, 679 horizontal) and in the north
  band above it (402 horizontal). The three line buffers and gaps under
  the raster pins offer about 540 vertical tracks, against the 481 nets
  that cross there. Two trials put the far-side buffer of each upper-row
  crossing twice as far from the pins' middle as its loads, so that the
  nets cross farther out. With every such net moved, the trial route left
  3,103 (vertical 1,092, but horizontal 2,011, as the nets ran back along
  the north band and over the row), and with only the nets that come down
  to the channel moved, 3,348. Neither was kept. The crossing demand near
  the pins stays the open problem for the next attempt.
- Detailed routing, the ECO and antenna stages, sign-off and the project
  scripts on the new layout have not run, so no figure of release 1.2's
  routed layout exists yet.
- ``make clock-slew`` fails on release 1.1's layout (six pins at the two
  root gates' outputs, up to 0.734 ns); the root gate buffers are in the
  flow but have not reached a final layout.
