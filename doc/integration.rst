Badajoz-SDI integration notes
=============================

Badajoz-SDI is a quad-link 3G-SDI (2160p60) analyzer block in IHP SG13G2.
It is placed between the pad ring's link bank and the picture processor. It
takes four level-A links from the board's deserializers, checks their framing
and checksums, rebuilds raster order, compares every sample with a
regenerated test pattern and passes the raster on at 16 samples per cycle.
The host reaches its configuration, counters and error map over a register
ring that continues through other blocks.

The block is the top level ``badajoz``. It contains four placements of the
hardened link partition ``sdi_link`` (``u_link0`` to ``u_link3``) abreast
along its south edge, and twelve SRAM macros of its own, twenty macros in all.
Its outline is a 2:1 rectangle. The block routes signals on Metal1 to
TopMetal1 and leaves TopMetal2 to the chip. The behaviour at the ports is
given in the interface specification.

Unless a figure names another source, it was measured on run AD, the
layouts of both levels made from the repaired RTL of commit a33943e on the
release 1.2 floorplan in one build, with their clock trees repaired on the
routed layouts. Run AD is not a release, and release 1.1 (run N) differs
from it as the section Changes from release 1.1 gives. The section Sources of the figures lists
what was run for each figure and what was not run.

Changes from release 1.1
------------------------

This layout differs from release 1.1 in its RTL, the top's floorplan and
the partition's layout. The outline, every pin (the pin table of Edges and
pins is unchanged), the partitions' places, the supply pins and the feed
points are release 1.1's. Release 1.1's own changes from release 1.0 are
given in run record r30.

RTL
  Each line pair's error record now takes only its own pair's counts and
  status bits, also when two pairs of one parity are open at once (an
  abandoned pair, or pairs skipped by abandonment or an abort). Each reset
  now reaches another domain's registers through a synchronizer on that
  domain's clock, and the elastic buffers' read sides take the link reset
  as a synchronous clear. Resets gives what each reset clears at once and
  what on another domain's clock. The ``cclk`` root gate also runs while a
  link reset is seen and while the error map is busy.

Floorplan and layout
  The top's two macro rows stand at y = 790.02 and 1,750.14, the release
  loop lies in a band over the partitions' pins and the raster port
  registers under their pins, and the SRAMs' Metal5 supply stripes are 30 um
  apart. Every cell of both levels was placed and routed again. Transition
  limits of 1.0 ns on data and 0.5 ns on clock paths stand in the
  constraints of every mode. The clock trees of both levels were then
  repaired on the routed layouts: two capture flops of each link moved
  onto a neighbouring delay cell, and the top's
  ``cclk`` tree had 53 early branches delayed behind a delay cell each and
  120 hold buffers added on the moved clocks. Transitions, antennas and
  setup were then repaired once more on the top's routes: five drivers
  strengthened, among them buffers at ``scan_in[12]`` to ``scan_in[14]``,
  diodes at four pins and one buffer sized up.

Timing
  Sign-off's setup and hold at each corner and mode, release 1.1 (run N)
  and this layout (run AD):

  .. list-table::
     :header-rows: 1

     * - mode and check
       - slow
       - typical
       - fast
     * - func setup
       - +0.310 / +0.062 ns
       - +2.318 / +2.313 ns
       - +2.333 / +2.344 ns
     * - func hold
       - +0.128 / +0.197 ns
       - +0.084 / +0.116 ns
       - +0.011 / +0.029 ns
     * - shift setup
       - +4.123 / +4.158 ns
       - +6.367 / +6.385 ns
       - +7.584 / +7.599 ns
     * - shift hold, link data inputs at the partitions' pins (Timing budgets)
       - -0.561 / -0.516 ns
       - -0.456 / -0.433 ns
       - -0.375 / -0.363 ns

Clocks
  The clock figures are now given as the derated late arrival and the
  derated skew with the common-path credit (Clocks). This layout meets
  every clock target under that measure; release 1.1 was not measured
  against it.

Hand-off views
  Every view of both levels is written again from the new layouts. The
  budgets of the hand-off SDCs are unchanged, and their reference registers
  are resolved from the new clock arrivals.

Edges and pins
--------------

Pins are grouped by interface, and each group faces the block that it talks
to. Each link's pins lie on the south edge under its partition, followed to
the east by the port pairs of the partition's four scan chains. The raster
leaves on the north edge. The clocks, resets, ring and the top's own test
ports enter from the west edge within the height of the central channel
(y 1,118.88 to 1,553.58), where the top's ring node and the ``rclk`` root
gate stand.

.. include:: integration_pins.rst

``lclkN`` sits in the middle of its data pins because the 40 capture flops of
a link must stay within 0.3 ns of each other, and a central clock pin keeps
both halves of the row equally far from the tree. ``raster_ready`` is central
for the same reason, since it selects all bits of the skid buffer.

Placement in the chip
---------------------

The notes assume that the block is placed in R0, and the pin edges and the
feed points under Power are given for that orientation. The LEF obstructs
Metal1 to TopMetal1 over the whole outline, so the chip routes over the block
on TopMetal2 only. TopMetal2 is free over the block, and the chip's supply
straps there are expected to run east to west (Power).

The signal pins reach the outline on Metal3 and Metal4, and the TopMetal1
supply straps reach the north edge and, in the channels between partitions,
the south edge. The other layers stay inside the outline by the distances
below. The block needs no halo. The chip must keep its shapes at the kit's
spacing from those in the table, except where its wires join a pin, and the
chip's DRC of the assembled layout is the check.

.. include:: integration_edges.rst

The block's GDS contains filler cells in its rows but no metal or active fill
shapes, and the block's sign-off runs DRC without the kit's density rules.
The chip's fill and density checks must therefore cover the block's area.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (1.2 V nominal). Its grid
uses Metal5 horizontally and TopMetal1 vertically, and the Metal1 rails of the
standard cells rise straight to TopMetal1. The block's supply pins are its
TopMetal1 straps (table under Edges and pins), which run from the
partitions' south edge (y = 10.08) to the north edge, and over the channels
between partitions from edge to edge. Over each partition the straps are the
partition's own, with the top's straps on the same tracks above them, because
the strap pitch divides the partition pitch of 1,123.2 um fifteen times. The
two grids join by overlap.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch for each net (um)
     - connected to
   * - TopMetal1
     - vertical
     - 2.2
     - 74.88
     - Metal1 rails, Metal5 straps, chip's TopMetal2
   * - Metal5, core
     - horizontal
     - 1.2
     - 120.96
     - TopMetal1 where they cross
   * - Metal5, over each SRAM
     - horizontal
     - 2.2
     - 30
     - the macro's Metal4 supply pins and TopMetal1
   * - Metal1
     - horizontal
     - 0.44
     - 7.56
     - TopMetal1

The core Metal5 straps stop short of the macros and partitions. They join the
TopMetal1 straps across the block, but the drop that they save has not been
analysed.

The chip is assumed to feed the block from TopMetal2 straps that run east to
west over it, at a pitch of 160 um for each net. ``VDD`` straps are centred at
y = 80 + 160 j and ``VSS`` straps at y = 160 + 160 j (j = 0 to 13), so that 14
straps of each net cross the block. The chip connects each of them with
TopVia2 to each block TopMetal1 strap of the same net that it crosses, which
gives 826 feed points on ``VDD`` and 840 on ``VSS``. The IR analysis of the top
takes these crossings as ideal sources on TopMetal1. A chip that feeds the
block more sparsely, or at other positions, must repeat the top's IR analysis
with its feed points.

The static IR limit of 3% for each rail is shared between the levels, because
their drops add. The chip's drop above TopMetal1 is not part of the block's
budget.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - worst drop on run AD, ``VDD``
     - worst drop on run AD, ``VSS``
   * - inside a partition, from its TopMetal1 straps
     - 1% (12 mV)
     - 0.38% (4.53 mV)
     - 0.52% (6.27 mV)
   * - top, from the feed points to every cell and partition strap
     - 2% (24 mV)
     - 0.12% (1.42 mV)
     - 0.15% (1.75 mV)
   * - block
     - 3% (36 mV)
     - 0.50%
     - 0.67%

The top's figures come from the ir check of the top's sign-off run on run
AD, with the feed points above and the 121.0 mW of total power that the
check took. The partition's figures come from the partition's sign-off run
on run AD. Both are static. Dynamic drop and
current density were not analysed.

Clocks
------

All clocks are asynchronous to each other and to the rest of the chip. The
block needs no phase relation between them. Every clock root is gated inside
the block, so the chip drives all six clock ports freely and gates none of
them for the block's sake.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency (period in the SDC)
     - root gate
     - insertion on run AD
     - limit
   * - ``lclk0`` to ``lclk3``
     - forwarded by each link's deserializer
     - 74.25 MHz or 74.25/1.001 MHz (13.468 ns)
     - ``u_linkN.u_clocks.u_lclk_gate``
     - 2.729 ns, skew 0.478 ns, capture flops within 0.127 ns
     - 4.6 ns, skew 0.5 ns, capture flops within 0.3 ns
   * - ``cclk``
     - board oscillator
     - 105 MHz (9.524 ns)
     - ``u_ring.u_cclk_gate``
     - 4.054 ns, skew 0.659 ns across the block
     - 5.1 ns, skew 0.7 ns
   * - ``rclk``
     - host controller
     - 25 MHz (40 ns)
     - ``u_ring.u_rclk_gate``
     - 2.782 ns, skew 0.444 ns among the top's flops
     - none

Insertion is the latest late arrival at a sink, counted from the clock port
at the slow corner in mode ``func`` with the sign-off constraints' 5% derate.
Skew is the latest late arrival less the earliest early arrival, less the
late-minus-early difference at the two sinks' last common point of the tree.
The block-wide ``cclk`` skew is set by the synchronizers on the ungated
``cclk`` beside the root gate (earliest early arrival 3.395 ns at
``u_ring.u_request_sync.stage2``) against the read port of the elastic
buffer's first macro in ``u_link2`` (latest late arrival 4.054 ns at
``u_link2/u_ebuf.u_eb0.u_macro/B_CLK``); the two share no point of the tree
past the port, so no common-path credit is taken. The capture flops of each link hang on
delay cells of one branch of the gated ``lclk`` tree.

Each gate opens only while one of the conditions in the interface
specification (Run and stop) holds, and then closes after a stated number of
edges. In short, ``lclkN`` runs while link N and the analysis both run,
``cclk`` while the analysis runs or drains after a stop, and ``rclk`` while a
frame is in the ring. Each also runs for a pending ring access into its
domain and while the reset of that domain is asserted, and ``cclk`` also while
a link reset is seen. In the idle state (no
video, ``lclk`` running, analysis stopped, no ring traffic) all gates are
closed and the macros are deselected. Idle standard-cell power is then 2.32%
of full load (2.66 mW against 114.36 mW at the typical corner). Only the
gates, their enable and request synchronizers, the reset synchronizers and
the ring's first input stage run on the ungated clocks.

An ``lclk`` may stop at the chip, for example while a link has no signal.
The interface specification (Register ring) gives what a ring access to that
link returns then. Stopping ``cclk`` or ``rclk`` from outside was not
simulated.

At the block's pins, ``linkN_data`` is valid from 2.6 ns before to 2.4 ns
after the rising edge of ``lclkN``. This window already allows for the
deserializer and for board and pad skew, so the chip's routing from the pads
to the block must keep each link's clock and its 40 data bits matched. The
capture slack inside that window is the same for all four links within
1 ps (the worst link is given):

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack (ns)
     - hold slack (ns)
   * - slow (1.08 V, 125 C)
     - 2.114
     - 1.615
   * - fast (1.32 V, -40 C)
     - 2.236
     - 1.962

The raster and ring budgets are counted from the mean arrival of ``cclk``
and ``rclk`` at the block's registers (Timing budgets). The neighbouring
blocks' port registers must therefore be clocked from trees balanced to that
arrival. At the slow corner with the derate, the top's flops receive
``cclk`` from 3.388 ns (earliest early arrival) to 3.929 ns (latest late
arrival) after its pin, and ``rclk`` from 2.337 to 2.782 ns.

Resets
------

``link0_rst_n`` to ``link3_rst_n``, ``core_rst_n`` and ``ring_rst_n`` are
active low. Each is asserted asynchronously and released through a
synchronizer inside the block, so the chip may assert and release them at any
time and in any order, without synchronizing them. Each must stay low for at
least 160 ns, which is four ``rclk`` cycles.

At power-up the chip must:

1. Hold all six resets low while the supplies and clocks settle, and for at
   least 160 ns with ``cclk``, ``rclk`` and every ``lclk`` that is present
   running.
2. Release them in any order.
3. Send nothing on the ring while ``ring_rst_n`` is low, and start the first
   frame no earlier than the third ``rclk`` cycle after its release. An
   earlier frame is discarded, and a frame under way across the release
   misframes every later frame until the next ring reset.
4. Write the top's ``PATTERN`` and ``FLAT`` before setting its
   ``CONTROL.RUN``, because they are taken when ``RUN`` goes from 0 to 1.
   Each link's ``CONTROL.RUN`` can be set before or after.

A link without a signal may have no ``lclk`` when the chip is switched on,
and its reset may be released all the same. Its ``lclk`` logic then stays in
reset, because the reset is released on that clock. The link reports no
head, so no line is released, and ring accesses to its ``lclk`` registers end
with status 81. The other links work normally, and the link leaves reset by
itself once ``lclk`` runs. The testbench releases no reset with a clock
stopped.

Any reset can later be asserted alone while the other domains run. The
interface specification (Resets) gives what each clears. A link whose
``lclk`` is stopped takes a core reset only once its ``lclk`` runs again, so
the chip must assert that link's reset together with ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - reset
     - seen at the ports while it is low
   * - ``linkN_rst_n``
     - Link N reports no line, so no line is released. A released line pair
       that link N was part of is aborted, and its record names link N with a
       reset break. Ring accesses to link N's ``lclk`` registers end with
       status 81.
   * - ``core_rst_n``
     - ``raster_valid`` drops at once, and a beat in flight is lost. Ring
       accesses to ``cclk`` registers end with status 81.
   * - ``ring_rst_n``
     - The configuration registers clear, so ``CONTROL.RUN`` clears and the
       analysis stops. Bytes at ``ring_in`` are ignored, and a frame that
       starts in the first two ``rclk`` cycles after the release is
       discarded. A frame under way at ``ring_in`` when ``ring_rst_n`` falls
       or rises misframes every later frame until the next ring reset.

In shift mode ``test_mode`` holds all synchronized resets inactive.

Timing budgets
--------------

Inputs are timed with a ``sg13g2_buf_4`` driver and outputs with a 10 fF
load. The block is timed with a setup uncertainty of 3% of each
period, 50 ps hold uncertainty and 5% OCV, in both modes at the slow, typical
and fast corners. The budgets below are the block's share of each path
through its ports, as the constraints of each mode set them
(``badajoz_func.sdc`` and ``badajoz_shift.sdc`` of the hand-off).

A budget is counted from one of two references:

- pin, the clock edge at its port. The link data and the scan ports of the
  chains on ``lclk`` use it, because the link window is given at the pins
  and the top has no ``lclk`` registers.
- mean, the mean clock arrival at the block's registers. All other ports
  use it, and the hand-off SDC names the register whose clock arrival is
  nearest the mean at each corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, max / min (ns)
     - shift, max / min (ns)
     - counted from
   * - ``linkN_data`` (input)
     - ``lclkN``
     - 10.868 / 2.4
     - 12.0 / 0.0
     - pin
   * - ``raster_data``, ``raster_valid``, ``raster_line_start``,
       ``raster_frame_start`` (output)
     - ``cclk``
     - 3.8 / 0.0
     - 12.0 / 0.0
     - mean
   * - ``raster_ready`` (input)
     - ``cclk``
     - 3.8 / 0.0
     - 12.0 / 0.0
     - mean
   * - ``ring_in_data``, ``ring_in_valid`` (input)
     - ``rclk``
     - 20.0 / 0.0
     - 12.0 / 0.0
     - mean
   * - ``ring_out_data``, ``ring_out_valid`` (output)
     - ``rclk``
     - 20.0 / 0.0
     - 12.0 / 0.0
     - mean
   * - ``scan_in[c]``, ``scan_out[c]``
     - the chain's clock (Scan chains)
     - 4.762 / 0.0
     - 12.0 / 0.0
     - pin for chains on ``lclk``, mean for the others
   * - ``linkN_rst_n``, ``core_rst_n``, ``ring_rst_n``
     - none
     - ``set_max_delay`` 9.5 from the port, hold not timed
     - as in func
     - the port, clock latency ignored
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1
     -

The scan ports keep half a ``cclk`` period in mode ``func`` so that they
stay timed while ``scan_en`` holds the chains off.

Sign-off of the top on run AD finds the link data inputs short of hold by up
to 0.516 ns in mode ``shift`` at the partitions' pins, because the shift budget
is counted from the ``lclk`` pin at the top. The hand-off shift SDC keeps that
budget, so a chip that times the block with it will see the same miss. Timed
flat across both levels, with the budget counted from the mean ``lclk``
arrival at the link's registers, the same inputs meet hold by 1.566 ns at the
slow corner and 0.582 ns at the fast corner. In shift mode the capture flops
take their scan input, and a shift with the link data held at X flushes all
four chains of the partition clean. This item stays open in the block's
sign-off.

Scan chains
-----------

There are 20 chains. None mixes clocks, so they have no lockup latches, and
none ends on a synchronizer's first stage. Chains 0 to 15 pass through the
partitions, four through each, and chains 16 to 19 are the top's own. A
chain's clock is the clock of all its flops.

.. include:: integration_chains.rst

In shift mode ``scan_en`` and ``test_mode`` are high and all clock ports are
driven at 25 MHz. ``test_mode`` opens all root gates and holds the
synchronized resets inactive. A shift simulation through all 20 chains of
the final netlists passed on run AD (35,041 bits in 2,349 cycles). No capture
mode is constrained and no test patterns were generated.

Raster stream
-------------

``raster_data`` carries 16 samples of 10 bits per beat under the usual valid
and ready rules. A line pair leaves as 960 beats, 480 for each picture line,
and with ``raster_ready`` held high they leave in 960 consecutive cycles.

The receiver may hold ``raster_ready`` low for up to 595 cycles in each line
pair, or up to 793 cycles in a single pair. The links deliver one line pair
per line period of 1,100 link cycles, which is 1,555 ``cclk`` cycles at
105 MHz. A pair needs 960 of them, which leaves 595 cycles of stall per pair
sustained. A single pair may stall longer because the line buffer holds two
pairs. Its reading starts once its last sample pop is written, 1,357 cycles
(960 link cycles) after its first pop. It must end before the writer returns
to its bank, two line periods after that first pop. That window is
2 x 1,555 - 1,357 = 1,753 cycles, of which 960 carry beats, so one pair may
stall 793 cycles.
A pair that overruns its window is abandoned, flagged in its error record and
counted.

Register ring
-------------

The ring runs on ``rclk`` as 8 data bits and a valid, and continues through
other blocks, so ``ring_in`` comes from the previous block and ``ring_out``
goes to the next. A frame is 8 bytes, and its response of 8 bytes leaves at
``ring_out`` after passing the top node, the four link nodes and the top
again. Only one frame may be in the ring. A frame that starts before the
previous response has left is discarded and counted. An access to a
register that lives on ``cclk`` or ``lclk`` ends within 64 ``rclk`` cycles,
with status 81 when its domain does not answer.

The latency of a read was measured in a simulation of the RTL with all
clocks at their nominal frequencies, once with the block idle and once with the
analysis and all four links set to run, without video:

.. include:: integration_ring.rst

A read of a register on ``rclk`` took the same time at each node, since the
frame passes all nodes on its way. Reads of registers on ``cclk`` and
``lclk`` wait for their domain, and in these runs took at most five cycles
more. Their bound is the 64-cycle time-out above. The gate-level netlist was
not simulated for these figures.

Sources of the figures
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - figure
     - value
     - what was run
   * - pin positions, edges and layers, supply straps
     - Edges and pins
     - ``make pin-table`` on run AD's final top database
   * - distances from the outline, fill
     - Placement in the chip
     - ``make edge-clearance`` on run AD's final top GDS
   * - feed points
     - 826 ``VDD``, 840 ``VSS``
     - ``scripts/feed_points.py``, which writes the top's sign-off IR sources
   * - static IR drop, top
     - 0.15% (1.75 mV)
     - ir check of the top's sign-off run on run AD
   * - static IR drop, partition
     - 0.52% (6.27 mV)
     - ir check of the partition's sign-off run on run AD
   * - clock insertion and skew
     - Clocks
     - ``make clock-report`` on run AD with sign-off's extracted parasitics,
       slow corner
   * - link capture slack
     - Clocks
     - ``make capture-slack`` on run AD, slow and fast corners
   * - idle power ratio
     - 2.32%
     - ``make power-ratio`` on run AD, typical corner, from the idle and
       workload bench runs
   * - shift-mode hold on the link data, top against the ``lclk`` pin
     - -0.516 ns
     - timing check of the top's sign-off run on run AD
   * - shift-mode hold on the link data, flat
     - +1.566 ns slow, +0.582 ns fast
     - ``scripts/timing_view.py flat`` (the ``flat-timing`` target) on run
       AD with sign-off's extracted parasitics
   * - link data in shift mode at X
     - all four partition chains clean
     - ``make scan-shift-link-x`` on run AD's partition netlist
   * - scan chains
     - Scan chains
     - ``make chain-table`` on run AD's final top database and the chain
       orders of both levels
   * - scan shift
     - 20 chains pass
     - ``make scan-shift`` on run AD's final netlists
   * - ring latency
     - Register ring
     - ``make ring-latency``, an Icarus simulation of the RTL
   * - port budgets
     - Timing budgets
     - the constraints of each mode, as read

The following were not run: dynamic IR drop and current density, the chip's
drop above TopMetal1 and through the TopVia2 feed points, density rules over
the block, the kit's extra drc decks over the top (its main rules pass), a ring latency on the netlist, test pattern generation, and any
run with ``cclk`` or ``rclk`` stopped from outside or with a reset applied
while a clock is stopped.

Hand-off views
--------------

``make handoff RUN=K`` builds the views of the top and of the partition from
the final layouts of a run, here run AD, into ``build/handoff/badajoz`` and
``build/handoff/sdi_link``. The top's folder is complete in itself. Each
folder holds a ``manifest.json`` with the size and SHA-256 of every file, the
commit and whether the work tree had changes, the run as given, the tools,
and the checksums of the layout files that the views were made from. The
layouts are read as they stand and are not remade by this target.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - file
     - content
     - made from
   * - ``badajoz.gds``
     - full layout with the four partitions and all macros
     - the final GDS
   * - ``badajoz.lef``
     - die outline, signal pins on their edges and layers (Edges and pins),
       ``VDD`` and ``VSS`` as every TopMetal1 strap of the top and of the
       partitions, obstructions on Metal1 to TopMetal1
     - the final database
   * - ``badajoz_slow.lib``, ``badajoz_typ.lib``, ``badajoz_fast.lib``
     - timing model at the ports, mode ``func``
     - the flat netlists with that corner's parasitics, one corner per
       session
   * - ``badajoz.v``
     - gate-level netlist, scan stitched, the top followed by the
       ``sdi_link`` module
     - the final netlists of both levels
   * - ``badajoz_CORNER.spef``, ``sdi_link_CORNER.spef``
     - parasitics of the top and of one partition, the latter read for each
       of ``u_link0`` to ``u_link3``
     - the final extraction, with 12% more wire capacitance at slow and 12%
       less at fast, as sign-off reads it
   * - ``badajoz_func.sdc``, ``badajoz_shift.sdc``
     - the block's constraints of each mode, with the reference registers of
       the port budgets resolved
     - the project's constraints on the final database

A session with several corners loaded would give the fast timing model the
slow clock-to-output, which hides hold at the chip, so each corner is written
alone. The partition's own timing model is not used for the top's, because it
is written with nominal wire capacitance and an ideal clock edge at its pins.
Comments in each SDC name the settings that the chip does not copy: the
clocks at the block's ports, the port budgets and the drivers and loads at
the ports.

Antenna properties
~~~~~~~~~~~~~~~~~~

From release 1.1 on, every signal pin of both LEF abstracts carries the
antenna properties of the block's side of its net, in the form that the
kit's SRAM abstracts use. Release 1.0's hand-off LEF has none. They
are written from the level's routed database by ``flow/common/antenna_lef.py``,
so that the chip's antenna check can count the block's gates, diffusion and
metal together with its own wires. The limits are those of the kit's antenna
rules (section 7.1 of its layout rules).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - property
     - content
     - chip rule that it serves
   * - ``ANTENNAGATEAREA``
     - gate area of the block's cells on the pin's net
     - the gate area that the chip's metal on the net charges, the divisor of
       Ant.b (cumulative metal, 200) and Ant.d (cumulative via, 20)
   * - ``ANTENNADIFFAREA``
     - diffusion of the block's drivers and diodes on the net
     - protection of the net's gates from the pin's layer on, which raises the
       limits to Ant.e (20,000) and Ant.f (500)
   * - ``ANTENNAPARTIALMETALAREA``, per layer
     - the block's metal of the net on each layer, as the union of its wires,
       via pads and the router's patches
     - the block's share of the metal that Ant.b counts for the chip's gates
       on a net that the block's pin drives or joins
   * - ``ANTENNAPARTIALCUTAREA``, per layer
     - the block's cut area of the net on each via layer
     - the block's share of the via area that Ant.d counts
   * - ``ANTENNAMAXAREACAR``, per layer
     - the largest cumulative ratio that a gate of the net already has inside
       the block on that layer, with an SRAM input's own metal behind its pin
     - Ant.b at the block's gates, to which the chip's own cumulative ratio is
       added

OpenROAD's ``check_antennas`` reads the gate and diffusion areas but adds no
``ANTENNAMAXAREACAR``. A chip flow built on it must add the block's figure to
the ratio of each block input, as the block's own antenna stage does for its
SRAM and partition inputs.

``make check-lef`` holds each level's LEF to its database and GDS: outline,
pins on their edges, layers and nets, supply straps, obstructions over all
metal with TopMetal2 left free, and the antenna properties of every signal
pin. Metal and cut areas are measured on the routes of the pin's net inside
the level, the router's patches included, and gate and diffusion areas are
summed from the cells' antenna models. Each area must agree within 0.5% or
0.001 um2, whichever is larger. Each ANTENNAMAXAREACAR must agree within 0.02
with the largest cumulative area ratio that ``check_antennas -verbose``
reports for a gate of the net on that layer.

``make check-liberty`` times the link data, raster and ring ports through the
top's Liberty and through the flat netlists with the signed-off parasitics,
both without OCV, and fails where a port's setup or hold slack differs by
more than 50 ps.

The Liberty views carry no OCV, because OpenSTA leaves the derates out of a
timing model it writes. The flat timing with the block's 5% derate is worse
than the Liberty shows by the margins below (run AD, the larger of setup and
hold, ns). A chip that times the block through its Liberty must keep them at
the ports, or time the block's netlist with its parasitics and the SDC above.

.. list-table::
   :header-rows: 1

   * - ports
     - slow
     - typical
     - fast
   * - link capture
     - 0.23
     - 0.15
     - 0.10
   * - raster outputs
     - 0.23
     - 0.15
     - 0.10
   * - ``raster_ready``
     - 0.37
     - 0.23
     - 0.16
   * - ring inputs
     - 0.18
     - 0.12
     - 0.08
   * - ring outputs
     - 0.17
     - 0.11
     - 0.07

The Liberty views also take an ideal edge at the clock ports. The ``cclk``
pin carries 0.076 pF, and with the edge that ``sg13g2_buf_4`` gives the
clock pins at the slow corner, the raster outputs leave up to 58 ps later
and the ring outputs 78 ps later than the Liberty shows, and
``raster_ready`` and the ring inputs need up to 37 ps and 71 ps more setup.

The per-link capture slack at both corners and the measured idle-to-full
power ratio are handed over with the views.
