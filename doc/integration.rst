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
hardened link partition ``sdi_link`` (``u_link0`` to ``u_link3``), twelve SRAM
macros and about 41,600 placed cells in the top itself, about 76,200 cells
and twenty macros in all. The outline is a 2:1 rectangle of
4,492.32 x 2,246.16 um. The block routes signals on Metal1 to TopMetal1 and
leaves TopMetal2 to the chip.
The behaviour at the ports is given in the interface specification.

Edges and pins
--------------

Pins are grouped by interface, and each group faces the block that it talks
to. Coordinates are from the block's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - interface
     - edge
     - pins, in order
   * - link N (0 to 3)
     - south
     - Under partition N, between x = 14.88 + 1,123.2 N and
       x = 1,108.80 + 1,123.2 N. From west to east: ``linkN_rst_n``,
       ``linkN_data[0]`` to ``linkN_data[19]``, ``lclkN``,
       ``linkN_data[20]`` to ``linkN_data[39]``.
   * - partition N scan
     - south
     - East of link N's pins and under the same partition:
       ``scan_in[4N]`` to ``scan_in[4N+3]``, then ``scan_out[4N]`` to
       ``scan_out[4N+3]``.
   * - raster
     - north
     - From west to east: ``raster_data[0]`` to ``raster_data[79]``,
       ``raster_valid``, ``raster_line_start``, ``raster_frame_start``,
       ``raster_ready``, ``raster_data[80]`` to ``raster_data[159]``.
   * - clocks and resets
     - west
     - From south to north: ``core_rst_n``, ``cclk``, ``rclk``,
       ``ring_rst_n``, within the height of the central channel
       (y 1,118.88 to 1,553.58).
   * - ring
     - west
     - North of the clocks: ``ring_in_valid``, ``ring_in_data[0]`` to
       ``ring_in_data[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to
       ``ring_out_data[7]``.
   * - test
     - west
     - South of the clocks: ``scan_en``, ``test_mode``, ``scan_in[16]`` to
       ``scan_in[19]``, ``scan_out[16]`` to ``scan_out[19]``. Bits 19 to 16
       are the chains of the top.

``lclkN`` sits in the middle of its data pins because the 40 capture flops of
a link must stay within 0.3 ns of each other, and a central clock pin keeps
both halves of the row equally far from the tree. ``raster_ready`` is central
for the same reason, since it selects all bits of the skid buffer.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (1.2 V nominal). Its grid
uses Metal5 horizontally and TopMetal1 vertically, and the Metal1 rails of the
standard cells rise straight to TopMetal1. The block's supply pins are its
TopMetal1 straps, 2.2 um wide, which run the full height of the block at a
pitch of 74.88 um for each net. ``VSS`` straps are centred at
x = 36.12 + 74.88 k (60 straps) and ``VDD`` straps at x = 73.56 + 74.88 k
(59 straps). The pitch divides the partition pitch of 1,123.2 um fifteen
times, so the straps of all four partitions fall on the top's straps and the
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
     - 10
     - the macro's Metal4 supply pins and TopMetal1
   * - Metal1
     - horizontal
     - 0.44
     - 7.56
     - TopMetal1

The core Metal5 straps lie midway between two rails, ``VSS`` centred at
y = 35.91 + 120.96 k and ``VDD`` at y = 96.39 + 120.96 k, and stop short of
the macros and partitions. They take about 3% of the Metal5 tracks. They join the TopMetal1 straps across the block, but the drop that
they save has not been analysed.

The chip is assumed to feed the block from TopMetal2 straps that run east to
west over it, at a pitch of 160 um for each net. ``VDD`` straps are centred at
y = 80 + 160 j and ``VSS`` straps at y = 160 + 160 j (j = 0 to 13), so that 14
straps of each net cross the block. The chip connects each of them with
TopVia2 to each block TopMetal1 strap of the same net that it crosses, which
gives 826 feed points on ``VDD`` and 840 on ``VSS``. The IR analysis of the top
takes these crossings as its sources, on TopMetal1, and treats them
as ideal. The chip's drop above TopMetal1 is not part of the block's
budget.

.. list-table::
   :header-rows: 1

   * - level
     - static IR drop, each rail
     - at 1.2 V
   * - inside a partition, from its TopMetal1 straps
     - 1%
     - 12 mV
   * - top, from the feed points to every cell and partition strap
     - 2%
     - 24 mV
   * - block, from the feed points
     - 3%
     - 36 mV

The two levels' drops add, and each level must meet its share. A chip that
feeds the block more sparsely than assumed above must repeat the top's IR
analysis with its feed points.

All clock roots inside the block are gated. In the idle state (no video,
link clocks running, analysis stopped, no ring traffic) all gates are closed
and the macros are deselected. Idle standard-cell power is at most 15% of
full load.

Clocks
------

All clocks are asynchronous to each other and to the rest of the chip. The
block needs no phase relation between them.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - insertion, planned and limit
     - skew limit
   * - ``lclk0`` to ``lclk3``
     - forwarded by each link's deserializer
     - 74.25 MHz or 74.25/1.001 MHz (13.468 ns in the SDC)
     - 2.0 to 2.5 ns, at most 4.6 ns
     - 0.5 ns, capture flops within 0.3 ns
   * - ``cclk``
     - board oscillator
     - 105 MHz (9.524 ns)
     - about 3.8 ns, at most 5.1 ns
     - 0.7 ns across the whole block
   * - ``rclk``
     - host controller
     - 25 MHz (40 ns)
     - none stated
     - none stated

At the block's pins, ``linkN_data`` is valid from 2.6 ns before to 2.4 ns
after the rising edge of ``lclkN``. This window already allows for the
deserializer and for board and pad skew, so the chip's routing from the pads
to the block must keep each link's clock and its 40 data bits matched. The
block keeps at least 1 ns of setup and of hold inside the window at both
corners, and the per-link capture slack is handed over with the views.

The raster and ring budgets are taken against the mean arrival of ``cclk``
and ``rclk`` at the block's registers. The neighbouring blocks' port
registers must therefore be clocked from trees balanced to that arrival,
which is planned at about 3.8 ns after the ``cclk`` pin (implementation plan,
Clock plan).

In scan shift all clock ports are driven at 25 MHz with ``scan_en`` and
``test_mode`` high. There are 20 chains, none of which mixes clocks.

Resets
------

``link0_rst_n`` to ``link3_rst_n``, ``core_rst_n`` and ``ring_rst_n`` are
active low. Each is asserted asynchronously and released through a
synchronizer inside the block, so the chip may release them at any time. Each
must stay low for at least 160 ns. Any reset can be asserted alone while the
other domains run, and the interface specification (Resets) gives what each
one clears. ``ring_rst_n`` also stops the analysis. A ring frame that starts
while ``ring_rst_n`` is low, or in the first two ``rclk`` cycles after its
release, is discarded. In shift mode ``test_mode`` holds all synchronized
resets inactive.

Raster stream
-------------

``raster_data`` carries 16 samples of 10 bits per beat under the usual valid
and ready rules. A line pair leaves as 960 beats, 480 for each picture line,
and with ``raster_ready`` held high they leave in 960 consecutive cycles.
Output delay and ``raster_ready`` input delay are 3.8 ns each.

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
goes to the next. Input and output each have 20 ns of the 40 ns period
outside the block. A frame is 8 bytes, and its response of 8 bytes leaves at
``ring_out`` after passing the top node, the four link nodes and the top
again. Only one frame may be in the ring. A frame that starts before the
previous response has left is discarded and counted. An access to a
register that lives on ``cclk`` or ``lclk`` ends within 64 ``rclk`` cycles,
with status 81 when its domain does not answer.

Hand-off views
--------------

``make handoff RUN=I`` builds the views of the top and of the partition from
the final layouts of a run, here run I, into ``build/handoff/badajoz`` and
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

``make check-lef`` holds each level's LEF to its database and GDS: outline,
pins on their edges, layers and nets, supply straps, and obstructions over
all metal with TopMetal2 left free. ``make check-liberty`` times the link
data, raster and ring ports through the top's Liberty and through the flat
netlists with the signed-off parasitics, both without OCV, and fails where a
port's setup or hold slack differs by more than 50 ps.

The Liberty views carry no OCV, because OpenSTA leaves the derates out of a
timing model it writes. The flat timing with the block's 5% derate is worse
than the Liberty shows by the margins below (run I, the larger of setup and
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
     - 0.34
     - 0.21
     - 0.14
   * - ``raster_ready``
     - 0.37
     - 0.23
     - 0.15
   * - ring inputs
     - 0.21
     - 0.13
     - 0.09
   * - ring outputs
     - 0.19
     - 0.12
     - 0.08

The Liberty views also take an ideal edge at the clock ports. The ``cclk``
pin carries 0.12 pF, and with the 0.20 ns edge that ``sg13g2_buf_4`` gives
it at the slow corner, the raster outputs leave up to 72 ps later and the
ring outputs 60 ps later than the Liberty shows, and ``raster_ready`` and the
ring inputs need up to 56 ps more setup.

The per-link capture slack at both corners and the measured idle-to-full
power ratio are handed over with the views.
