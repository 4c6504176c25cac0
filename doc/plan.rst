Badajoz-SDI implementation plan
===============================

Badajoz-SDI is a quad-link 3G-SDI analyzer block in IHP SG13G2. It holds four
copies of the hardened link partition ``sdi_link`` (``u_link0`` to
``u_link3``) and a top level ``badajoz`` with the release, the line buffer,
the pattern check and the register ring. The behaviour at the ports is
specified in the interface specification. This plan gives the structure that
implements it, the internal interfaces, the floorplan and the clocking.

Link partition
--------------

Every stage of the link pipeline is one register stage on ``lclk``, so the
port-to-write latency is six cycles in every link.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - 0
     - ``link_capture``
     - port register, 40 flops beside the pins
   * - 1
     - ``link_descramble``
     - NRZI decode and G1 descrambler with 10 bits of history
   * - 2
     - ``link_framer``
     - timing reference search at every bit offset of a 100-bit window, lock
   * - 3
     - ``link_framer``
     - shift to pair alignment
   * - 4
     - ``link_decoder``
     - C and Y demultiplex, XYZ decode, line number, CRC-18 of each stream,
       ancillary checksums
   * - 5
     - ``link_ebuf``
     - pack four samples and tags into a 64-bit entry
   * - 6
     - ``link_ebuf``
     - SRAM write on port A

``link_ring`` holds the link's ring node, its configuration and its
counters. ``link_ebuf`` holds the two 256x32 macros (``sram_2p_256x32``), the
Gray pointer crossing, the read side and its prefetch queue.

Buffer entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - sample entry
     - status entry
   * - 39:0
     - words C, Y, C, Y in bits 9:0, 19:10, 29:20, 39:30
     - bit 0 CRC error C, bit 1 CRC error Y, bit 2 checksum error, bit 3
       truncated, other bits zero
   * - 40
     - line start (first entry of the line)
     - 0
   * - 41
     - 0
     - 1
   * - 52:42
     - line number
     - line number
   * - 63:53
     - zero
     - zero

Bits 31:0 are held in macro EB0 and bits 63:32 in EB1, at the same address.

Release interface
~~~~~~~~~~~~~~~~~

The partition's ``buf_*`` ports run on ``cclk``. Every output comes straight
from a flop and every input goes straight into a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``buf_valid``
     - out
     - the queue head holds an entry
   * - ``buf_sol``, ``buf_status``, ``buf_line``
     - out
     - tags of the head entry (bits 40, 41 and 52:42)
   * - ``buf_data``
     - out
     - bits 39:0 of the head entry
   * - ``buf_count``
     - out
     - entries in the prefetch queue, 0 to 8
   * - ``buf_high``
     - out
     - the buffer holds 192 entries or more, prefetch queue included
   * - ``buf_reset``
     - out
     - the read side is in reset (link or core reset)
   * - ``buf_mark``
     - out
     - one-cycle pulse for each line start written, delayed by the crossing
   * - ``buf_pop``
     - in
     - pop the head
   * - ``buf_flush``
     - in
     - discard the head and every entry after it up to the next line start

The top drives ``buf_pop`` combinationally from the registered outputs, and
the partition registers it. A pop issued in cycle n is taken by the partition
at the end of cycle n, the popped entry stands on the head outputs through
cycle n+1, and the top takes it at the end of cycle n+1. The head outputs and
``buf_count`` show the pop from cycle n+2 on. The top therefore keeps the
pop of the previous cycle as in flight and pops only where
``buf_count`` minus that pop is at least 1. A flush issued in cycle n turns
``buf_valid`` low from cycle n+2 until the head is a line start; the top
issues nothing to that link in cycle n+1. ``buf_pop`` and ``buf_flush`` are
never high together.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - ``release``
     - acquire, wait and pop states, tag check, high-water flush, skew and
       rate
   * - ``lb_write``
     - pack each picture line into 32-bit words of three samples and write
       the line buffer
   * - ``line_buffer``
     - ten ``sram_2p_1024x32`` macros, two line pairs
   * - ``lb_read``
     - read rows of ten words, realign to 16 samples a beat
   * - ``raster_out``
     - two-entry skid buffer on the raster port
   * - ``pattern_gen``
     - 16 expected samples per beat
   * - ``compare``
     - mark mismatching lanes
   * - ``mismatch_log``
     - first ``LOG_DEPTH`` mismatches
   * - ``error_map``
     - one 64-bit record per line pair in two ``sram_1p_1024x64`` macros
   * - ``top_ring``
     - the top ring node, configuration, counters, cclk and rclk root gates

Line buffer layout
~~~~~~~~~~~~~~~~~~

``lb_write`` packs each picture line into 2,560 words of three samples.
Word w holds samples 3w, 3w+1 and 3w+2 in bits 9:0, 19:10 and 29:20. Bit 30
is the parity (XOR) of bits 14:0 and bit 31 the parity of bits 29:15. Word w
of the line with odd = 0 for picture line 2p and odd = 1 for 2p+1 goes to
macro (w + 5 odd) mod 10 at address 512 bank + 256 odd + floor(w / 10), where
bank alternates between consecutive released pairs. A pop completes at most
three words of each line and the two lines land on disjoint macros, so writes
never collide. ``lb_read`` reads one row (the same address in all ten
macros, 30 samples) at a time and checks both parity bits of each word.

Internal interfaces of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compared beat stream, from ``compare`` to ``mismatch_log`` and
``error_map``, one beat a cycle at most:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cmp_valid``
     - 1
     - a beat was compared
   * - ``cmp_line``
     - 12
     - picture line y
   * - ``cmp_beat``
     - 9
     - beat within the line, 0 to 479
   * - ``cmp_mask``
     - 16
     - lane i mismatches
   * - ``cmp_actual``, ``cmp_expected``
     - 160 each
     - received and expected samples
   * - ``cmp_parity``
     - 1
     - a word read for this beat had a parity error

Pair events, from ``release`` and ``lb_read`` to ``error_map``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pair_status_valid``
     - 1
     - the status entries of a pair were popped
   * - ``pair_status_index``
     - 11
     - the pair p
   * - ``pair_status``
     - 16
     - link k in bits 4k+3:4k, as in the status entry
   * - ``pair_end_valid``
     - 1
     - the pair's last beat was compared, or it was abandoned or aborted
   * - ``pair_end_index``
     - 11
     - the pair p
   * - ``pair_end_abandoned``
     - 1
     - abandoned or aborted

Event pulses and values for the counters in ``top_ring``, all on ``cclk``:
``ev_flush[3:0]``, ``ev_high_water``, ``ev_abort``, ``ev_abandon``,
``ev_pair_out``, ``ev_parity``, ``rel_acquired``, ``rel_expected[10:0]``,
``rel_rate[3:0]``, ``skew_last[11:0]``, ``skew_max[11:0]``. Configuration
from ``top_ring`` to the core, taken when the run begins:
``cfg_run``, ``cfg_pattern[1:0]``, ``cfg_flat_y[9:0]``, ``cfg_flat_c[9:0]``.
The core returns ``core_busy``, which keeps the core clock running while a
stop drains.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in the SDC
     - root gate
     - opens on
   * - ``lclk0`` to ``lclk3``
     - 13.468 ns
     - at the partition's ``lclk`` pin
     - link run and analysis run, a pending ring access, or the link reset
   * - ``cclk``
     - 9.524 ns
     - near the ``cclk`` port
     - analysis run, drain after a stop, a pending ring access, or the core
       reset
   * - ``rclk``
     - 40 ns
     - near the ``rclk`` port
     - a frame in the ring, an outstanding crossing, or the ring reset

Only the gate, its enable and request synchronizers, the reset synchronizers
and the ring's first input stage run on an ungated clock. Every gate is
``clock_gate`` (sg13g2_slgcp_1) with ``test_mode`` on its test enable.

The top synchronizes ``core_rst_n`` and ``ring_rst_n`` on the ungated
``cclk`` and ``rclk`` and passes the synchronized resets to the partitions
under the same names. Each domain's reset is also synchronized into every
domain that it meets at a buffer or handshake, and clears that end too.
``test_mode`` holds every synchronized reset inactive.

Sizes and margins
-----------------

Die outline
~~~~~~~~~~~

The outline is sized from the first synthesis with ``LOG_DEPTH`` = 16 and
from the cell area of its first placement, which includes the scan flops and
the buffers that repair adds. The plan had estimated about 14,000 cells in
each partition and 16,500 in the top, 72,500 in all at an average of
22.6 um2 (1.64 mm2).

.. list-table::
   :header-rows: 1

   * - level
     - estimated cells
     - synthesized cells
     - placed cells
     - placed area (um2)
   * - ``sdi_link``, each copy
     - 14,000
     - 8,132
     - 8,650
     - 153,364
   * - ``badajoz``, own cells
     - 16,500
     - 39,909
     - 42,685
     - 689,543
   * - block, flat
     - 72,500
     - 72,437
     - 77,285
     - 1,302,999

The total is close to the estimate, but the top holds far more of it than
planned. The macro sizes are taken from the kit's LEF:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (mm2)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 8
     - 0.770
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - 10
     - 2.642
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.48 x 336.46
     - 2
     - 0.528
   * - total
     -
     - 20
     - 3.940

Counted flat, the block holds 1.303 + 3.940 = 5.243 mm2. At 52% starting
utilization its core needs 5.243 / 0.52 = 10.08 mm2, and a 2:1 die around
that core is about 4,503 x 2,251 um. The partition row and the routing grids
set the exact die at 4,492.32 x 2,246.16 um (below). Its core of
4,488.00 x 2,237.76 um (9,350 sites in 592 rows) is 10.04 mm2, so the block
starts at 5.243 / 10.04 = 52.2%.

A partition holds 153,364 um2 of cells and two 256x32 macros of 96,267 um2
each, 345,898 um2 in all, which needs 665,188 um2 of core at 52%. The
partitions stand abreast across the die, so the die sets their width and the
height is cut to the area. The core is 1,090.08 um wide (2,271 sites) and
needs 665,188 / 1,090.08 = 610.2 um of height, which is 161 rows of 3.78 um
(608.58 um). With margins of 1.92 um at the sides, 3.78 um at the bottom and
4.2 um at the top, a partition is 1,093.92 x 616.56 um and starts at
345,898 / 663,401 = 52.1%.

Partition pitch and rows
~~~~~~~~~~~~~~~~~~~~~~~~

The four copies of ``sdi_link`` are placed abreast, and their pins must fall
on the top's routing tracks. The pitch is therefore a whole number of the
0.48 um vertical tracks (Metal2 and Metal4). The TopMetal1 strap pitch must
divide it as well, so that the top's straps lie on the supply straps of all
four copies. A die of about 4,503 um with margins of about 15 um leaves about
1,125 um of pitch for each partition. The nearest track count with a divisor
that gives a strap pitch near 75 um is 2,340 = 15 x 156. The pitch is
therefore 1,123.2 um, and the straps of each net are 156 tracks (74.88 um)
apart. A channel of 61 tracks (29.28 um) stays inside the 30 um allowed and
leaves the partition 2,279 tracks (1,093.92 um) wide.

The first partition's origin is (14.88, 10.08), which is 31 vertical tracks
and 24 horizontal tracks of 0.42 um. The last partition ends at
14.88 + 3 x 1,123.2 + 1,093.92 = 4,478.40 um. An east margin of 13.92 um
(29 tracks) makes the die 4,492.32 um wide, and its height of 2,246.16 um is
5,348 horizontal tracks.

The macro rows are 386 um tall, which holds the 385.37 um line-buffer macro
with 0.63 um to spare. Across the die a row holds one error map macro and
five line-buffer macros:
29.76 + 784.48 + 44.00 + 5 x 685.49 + 4 x 44.11 + 30.19 = 4,492.32 um.
The line-buffer macros stand at a pitch of 729.6 um (1,520 tracks), and every
macro's x is a whole number of tracks. In the top, row pieces narrower than
80 um are removed, because a TopMetal1 strap of each net is only certain to
cross a piece that is wider than the 74.88 um strap pitch. The 44 um gaps
between macros, the strips at the die edges beside the macro rows and the
channels between partitions therefore carry wires only.

Line buffer
~~~~~~~~~~~

A picture line holds 3,840 pixels, which is 7,680 samples. Packed three to a
32-bit word this is 2,560 words, and a line pair is 5,120 words. Two pairs
fill the ten 1024x32 macros (10 x 1,024 = 10,240 words), one pair being
written while the other is read. Each line occupies 256 rows of ten words.

Pop t completes the words that end at samples up to 8t + 7, which is
floor((8t + 8) / 3) - floor(8t / 3) words of each line, two or three. They
are consecutive words w to w + 2 at most, on macros w to w + 2 (mod 10) for
picture line 2p and on macros w + 5 to w + 7 (mod 10) for line 2p + 1. The
two sets are disjoint, so each macro's write port takes at most one word per
pop. The reader uses the B ports in the other bank.

Elastic buffer
~~~~~~~~~~~~~~

Each link writes one entry per ``lclk`` cycle during the 960 active cycles of
a line, and a line takes 961 entries with its status entry. The release pops
the four buffers together at up to one entry per ``cclk`` cycle. A released
line therefore drains as fast as the latest link fills it. The buffer only
has to absorb the skew between links.

When the latest link writes its line start, a link that wrote its line
start S ``lclk`` cycles earlier holds S entries. The pointer crossing, the
read-ahead and the registered flags add an estimated 8 entries before the
release can act. With the high-water mark at 192 entries, the release
therefore accepts a skew of up to about 192 - 8 = 184 ``lclk`` cycles
(2.48 us) before a waiting head is flushed. The 64 entries above the mark
(862 ns of writes) absorb the writes that arrive while the flush takes
effect, so that a high-water flush does not also truncate a line. A full
buffer is only reached when the release cannot pop, for example when one
link stops in the middle of a released line, and the truncation rule then
applies.

Line period and stall budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line of 1,100 ``lclk`` cycles at 13.468 ns lasts 14.815 us, which is 1,555
``cclk`` cycles at 9.524 ns. Its 960 active cycles last 1,357 ``cclk`` cycles.
A pair leaves in 960 beats, which allows 1,555 - 960 = 595 cycles of stall in
each pair. Because the line buffer holds two pairs, the reading of one pair
may run from its last sample pop (pop 959) until the writer returns to its
bank, two line periods after its first pop. The status entries that follow are
skipped by ``lb_write`` and do not delay the reading. That window is
2 x 1,555 - 1,357 = 1,753 cycles, which allows a single stall of
1,753 - 960 = 793 cycles. At 74.25/1.001 MHz all periods are 0.1% longer
and both figures grow by one or two cycles. The figures for 74.25 MHz are the
ones stated.

Floorplan
---------

The floorplan follows the data flow from the links on the south edge to the
raster port on the north edge. Coordinates are in um from the die's
south-west corner. The die, the partitions and every pin are those of
release 1.1. From release 1.2 both macro rows stand higher, so that the
release loop lies beside the partitions' pins and the raster registers beside
theirs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - place and contents
   * - partitions
     - ``u_link0`` to ``u_link3`` in R0, 1,093.92 x 616.56 um each, at
       x = 14.88 + 1,123.2 k, y = 10.08, with 29.28 um channels between
       them. No top cell stands below y = 636.72.
   * - release band
     - y 636.72 to 785.02, the lower row's halo. ``release_unit`` and every
       gate of the one-cycle release and pop loop, over the partitions'
       ``buf_*`` pins, and the ``cclk`` trunks into the partitions.
   * - lower macro row
     - y 790.02 to 1,175.39. LB0 to LB4 in MX (pins up) at
       x = 858.24 + 729.6 i, and EM0 in MX at x = 29.76, y = 838.93.
   * - central channel
     - y 1,175.39 to 1,750.14 (574.75 um). ``lb_write``, the read capture
       registers of both rows, ``lb_read`` and its realignment buffer,
       ``pattern_gen``, ``compare``, ``mismatch_log``, ``error_map``, and the
       top ring node, configuration and counters at the west end beside the
       ring pins.
   * - upper macro row
     - y 1,750.14 to 2,135.51. EM1 in R0 at x = 29.76, and LB5 to LB9 in R0
       (pins down) at x = 834.24, 1,586.40, 2,338.56, 3,090.72 and
       3,796.32, so that the gaps under the raster pins are wider (Crossings
       of the macro rows).
   * - north band
     - y 2,135.51 to the core's top at 2,241.54, cells from the halo at
       2,140.51. ``raster_out`` (skid buffer and port registers) and the
       ``raster_ready`` flop, between x = 1,400 and 3,100 under the raster
       pins, which span x = 1,656 to 2,836.
   * - west edge
     - The clock, ring and test pins, centred on y = 1,336.23 as released,
       within the central channel.

Both macro rows turn their pins toward the central channel, so the read
capture flops sit in two rows along its edges, and the writer reaches both
rows from the middle. LB4 ends at x = 858.24 + 4 x 729.6 + 685.49 = 4,462.13,
and EM0 ends at 814.24, 44 um west of LB0. The lower line-buffer macros stand
at y = 1,175.39 - 385.37 = 790.02 and EM0 at 1,175.39 - 336.46 = 838.93, so
that their pin edges meet the channel. In the upper row the gaps are, from
west to east, 20.00, 66.67, 66.67, 66.67 and 20.11 um, and LB9 ends at
4,481.81, 8.11 um inside the core.

Band heights
~~~~~~~~~~~~

Above the partitions' keep-out the die has 2,246.16 - 636.72 = 1,609.44 um.
The two macro rows take 2 x 385.37 = 770.74 um, which leaves 838.70 um for
the three bands. The north band is sized first. Its cells (the raster
registers, the skid buffer's selects and the ready flop, 48,516 um2 with the
placer's padding) must lie within 100 um of pins spread over 1,180 um, so
they take a strip about 1,700 um long. At the placement density of 0.62
that strip needs 48,516 / (0.62 x 1,700) = 46 um of rows. The band's
height is set by its wires, though: every net that crosses the upper row
near the raster pins turns along the band to its register. With 70.79 um of
rows, a trial global route of the placed design overflowed the band's
horizontal tracks under the pins (489 of overflow in three extra
iterations, and 832 over the row's top edge, where Metal5 is the only
horizontal layer over the macros). The upper row therefore stands eight
rows (30.24 um) lower, and the band is 110.65 um up to the die's edge,
101.03 um of rows above the upper row's halo. The same trial route then
left no overflow in the band (run record r33).

The release band takes the loop's 3,474 cells (74,414 um2 with padding).
Spread over the width of the four partitions' pins they need about 27 um of
rows, and the band is 148.30 um of rows, so that the trunks into the
partitions and the buffers of the 160 sample bits that leave the partitions
for the channel find room beside them. The lower row starts at
y = 790.02 (209 rows of 3.78 um above the core's origin).

The central channel keeps the remainder, 574.75 um, 140 um more than the
434.70 um of release 1.1, for about 520,000 um2 of cells and the pins of all
twelve macros.

The 52% starting utilization counts the macros and the partitions, so the
top's own cells (about 755,000 um2 after repair) fill only about a fifth of
the area between the rows and bands, and much of the core holds no cell
whatever the floorplan. The placement density of 0.62 is chosen for routing
and short wires. The floorplan check reports the largest region without a
cell or macro, and the placement picture shows it.

Crossings of the macro rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row pieces narrower than 80 um are removed (see Partition pitch and rows), so
the gaps between macros and the strips at the rows' ends carry wires
and no cells. A net that crosses a row is therefore a straight wire of about
395 um (the row and both halos) with no buffer on it. The gaps of the lower
row are 27.84 + 44.00 + 4 x 44.11 + 27.84 = 276.12 um wide, 575 tracks on
each of the vertical signal layers Metal2 and Metal4. Over the macros, whose
obstructions cover Metal1 to Metal4, a wire crosses on TopMetal1 (the only
vertical layer there) and turns on Metal5. The lower row is crossed by the
160 sample bits, the tags and status of the four partitions, the release
unit's outputs and the configuration, and the upper row by the read side's
head beat, the 185 bits of the leaving beat that ``compare`` takes back
from the port registers, the ready path and the raster's events.

The upper row's crossings gather under the raster pins (x = 1,656 to 2,836):
481 nets cross it between x = 1,500 and 3,000 um on the placement with the
head register. The row gives them room in three ways.

- Its gaps under and beside the pins are 66.67 um wide (about 139 tracks
  of Metal2 and of Metal4 each), taken from the gaps at the row's ends (20 um)
  and from the east strip. The upper row's gaps and strips still add up to
  about 276 um.
- The top's TopMetal1 tracks stand 3.28 um apart, the layer's width plus
  spacing (1.64 + 1.64 um), so that every track can be used. On the kit's
  2.28 um tracks only every other track can be used, and the global router
  then counted one track for each 7.2 um tile. Now it counts two, about
  340 tracks over LB6 and LB7 beside the supply straps. The partition keeps
  the kit's tracks.
- The SRAMs' Metal5 supply stripes stand in pairs every 30 um instead of
  every 10 um. At 10 um the pairs left the global router at most one
  horizontal track a tile over the macros, where Metal3 is obstructed, and
  nets that turn toward a gap had no room there. Each upright Metal4 supply
  pin of a macro still meets 12 or 13 stripe pairs.

With three extra iterations, a trial global route of the clock-tree
database left 3,477 of overflow on the first release 1.2 floorplan, 1,631
with the wider gaps and TopMetal1 tracks, 445 with the stripes as well, and
19 with the taller north band, none of it over the upper row (run record
r33).

The rules that the layout keeps are these:

- No gate of the release and pop loop lies above the lower macro row, and no
  net of it runs over a macro.
- A ``cclk`` data net that crosses a macro row is launched by a register (a
  flop, an SRAM output or a partition output that its timing view gives as
  clocked) and crosses with at most one buffer stage on each side, so that
  the wire gets nearly a whole cycle.
- Clock nets, ``core_rst_n`` and ``ring_rst_n`` with the synchronized copies
  that go to the partitions' pins of the same names, ``scan_en``,
  ``test_mode`` and the ``rclk`` ring nets are exempt and held to the
  transition limits. A register on a raw reset would delay its asynchronous
  assertion.
- The raster port registers and the ``raster_ready`` flop lie within 100 um
  of their pins. The ready flop's output drives the producers' stall logic
  in the channel directly, across the upper row. A register added to that
  path would make the two-entry skid buffer lose a beat whenever ready is
  low for two cycles or more, so ``raster_out`` would have to grow by the
  cycles added.

Placement
~~~~~~~~~

Global placement places every cell with both bands blocked, so that the
top's logic settles in the central channel. The next stage of the flow finds
the loop and the raster cells by connectivity, as the registers
of ``release_unit`` and ``raster_out`` and the gates in the fan-in cones of
the partitions' release inputs, of the raster outputs and of those
registers, back to registers, macros, partitions and ports. They are moved
into their bands, each keeping its order in y and going to the 10 um column
nearest its x that still has room, at a density of 0.35 in the release band
and 0.6 in the north band, and detailed placement legalizes them. At 0.6
the release unit's own nets (its rate counters and time stamps) overflowed
the release band's tracks in a trial global route. By connectivity alone, with no blockage, 2,779 of
the loop's 3,474 cells went into the central channel beside the writer,
which takes the release unit's outputs. The placer's own regions could not
be used: it counted every fixed instance of the die into each region and
diverged.

The read side keeps the beat at the head of its four slots in a register of
its own, loaded every cycle with the slot that the next read pointer
selects, or with the beat being formed when that slot is being written. The
beat therefore leaves ``lb_read`` from a register, exactly as it left the
select before, and the upper row is crossed by that register's 183 bits.
When the beat left through the select, the crossing rule sent all four slots
across (4 x 183 nets), 1,031 nets crossed the upper row, and global routing
could not remove the overflow over it (run record r32). A gate of a band
whose output also reaches cells elsewhere is copied, with the gates of its
band that feed it back to the registers, and the copy drives the cells
elsewhere. In the same way a gate in both cones stays in the north band and
the release band gets a copy. On this release's placement 337 gates are
copied.

The raster port registers and the ready flop are then set under their own
pins, and detailed placement keeps each within a few um of that place.

Every ``cclk`` data net that still crosses a row after placement is driven
by a register (a flop or a partition output). Before repair it gets one
strong buffer beside that register for each band that it reaches, and in
that band one buffer for each group of up to eight loads, so that it crosses
with one buffer stage on each side and keeps a fanout of eight. These nets
are closed to repair, which would otherwise chain buffers along the crossing
wire. On the placement of this release 805 nets were buffered so, with 883
buffers. From global routing on the nets are open to repair again. On global
routes about forty of them broke the 1.0 ns transition limit, all of them
nets that run 1 to 4 mm along a band from a partition output or a band
register to loads far from it in x (the ring's return from ``u_link3`` to
the ring node at the west end, ``analysis_run`` to all four partitions, the
partitions' ``buf_*`` outputs into release logic beside another partition),
and only repeaters mend those. The floorplan check therefore holds the
crossing rule on the placed layout, and a repeater that the later repair
adds on such a net is not counted against it.

The project's floorplan check holds each rule above on the placed layout,
together with the macro places and orientations, the keep-outs and the pins,
which must equal the pin table of the integration notes.

Partitions
~~~~~~~~~~

Inside a partition the front end fills the southern 116 um from the link pins
upward. EB0 (MX) at y = 120.96 and EB1 (R0) at y = 337.93 lie in the middle
at x = 195.36 and face an 80 um channel that holds the write packer on
``lclk`` and the read side on ``cclk``. The ``cclk`` output registers form a
band along the north edge (y 474.90 to 616.56) under the ``buf_*`` pins. The
north band is the taller one because the read side's prefetch queue and the
ring node sit there with the output registers. The link pins are on the south
edge, ``ring_in`` on the west and ``ring_out`` on the east (both centred at
y = 545.7, so that the ring crosses each channel straight), and ``cclk``,
``rclk``, the resets and ``buf_*`` on the north.

Timing budgets
--------------

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, and paths
are timed with 5% OCV at the slow corner (1.08 V, 125 C). Hold is also
timed at the fast corner. A scan flop's setup is about 0.32 ns at the slow
corner, and its hold at most about 0.15 ns.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - link capture
     - data valid from 2.6 ns before to 2.4 ns after the ``lclk`` edge at the
       pin, setup and hold each keep 1 ns at both corners
   * - SRAM read
     - 7.4 ns clock-to-output, about 1.1 ns left for wire, setup and skew
   * - release and pop
     - 1.0 ns partition register to pin, 5.0 ns top wire and logic, 1.0 ns
       pin to register, all derated
   * - raster
     - 3.8 ns output delay and 3.8 ns input delay on ``raster_ready``,
       against the mean ``cclk`` arrival
   * - ring
     - 20 ns each way at 40 ns
   * - crossings and resets
     - ``set_max_delay`` 9.5 ns, hold not timed

Link capture. The input delay is 13.468 - 2.6 = 10.868 ns at most and 2.4 ns
at least, against the ``lclk`` pin. At the slow corner the setup uncertainty
of 0.40 ns, a setup of 0.32 ns, about 0.23 ns of OCV (5% of about 4.5 ns of
clock and data) and the 1 ns margin leave 2.6 - 1.95 = 0.65 ns by which the
data may arrive after the capture clock at the flop. On the hold side the
uncertainty of 0.05 ns, a hold of 0.15 ns, about 0.1 ns of OCV and the 1 ns
margin leave 2.4 - 1.3 = 1.1 ns by which it may arrive earlier. Each data path
is padded with delay cells until it arrives about 0.2 ns ahead of the capture
clock, near the middle of that range, at the slow corner. Clock and data scale
together at the fast corner, and the difference stays in range there.

SRAM read. 7.4 ns plus 5% is 7.77 ns, and 9.524 - 7.77 - 0.29 - 0.32 =
1.15 ns remains for the wire from ``DOUT`` to its flop and for the skew
between the macro's clock pin and that flop. Each ``DOUT`` bit is therefore
registered beside its pin with no logic between, and macro inputs come
straight from flops.

Release and pop. The three budgets take 7.0 of the 9.524 ns. Of the
2.52 ns left, the uncertainty takes 0.29 ns, the capturing scan flop's setup
about 0.32 ns, and 5% OCV on about 7 ns of data and 7 ns of clock about
0.7 ns. This leaves 1.21 ns, which holds the 0.7 ns of ``cclk`` skew allowed
between partitions with 0.5 ns to spare. Because the sub-budgets are already
derated figures, the data half of the OCV term is counted twice, and that
stays as margin.

Raster. With 3.8 ns outside the block, 9.524 - 3.8 - 0.29 = 5.43 ns remain
from the mean ``cclk`` arrival for each output register's clock-to-output, its
wire to the pin, and the amount by which its clock arrives after the mean.
``raster_ready`` has 5.43 - 0.32 = 5.1 ns for its wire and the skid buffer's
select, which is why it drives one flop and a select only.

Ring. 40 - 20 - 1.2 = 18.8 ns remain on each side for the path between the
port and its register. Each ring node adds one register stage.

Crossings. Gray pointer, handshake and synchronized reset paths are
bounded by ``set_max_delay -ignore_clock_latency`` of 9.5 ns with
``set_false_path -hold``. 9.5 ns is below the shortest period on either side
(``cclk``, 9.524 ns). All bits of a Gray pointer therefore settle within one
period of the receiving clock, and its synchronizer does not sample two
changes at once.

Clock plan
----------

.. list-table::
   :header-rows: 1

   * - clock
     - root gate
     - planned insertion
     - limit
     - skew limit
   * - ``lclk0`` to ``lclk3``
     - at the partition's ``lclk`` pin
     - 2.0 to 2.5 ns
     - 4.6 ns
     - 0.5 ns, capture flops within 0.3 ns
   * - ``cclk``
     - where placement puts it, near the die's centre (about 2.3 mm from
       the port on the release 1.2 floorplan)
     - about 1.2 ns in a partition under about 2.6 ns of top trunk
     - 5.1 ns
     - 0.7 ns across the block, macro clock pins and partition flops
       included
   * - ``rclk``
     - near the ``rclk`` port
     - none planned
     - none
     - none

Each ``lclk`` tree lies wholly inside its partition. The 40 capture flops
stand in a row beside the link pins and hang from one branch of the tree, so
they stay within 0.3 ns of each other. An insertion of 2.0 to 2.5 ns leaves
more than 2 ns of the limit, and a short tree also keeps the padding of the
capture data paths short.

The ``cclk`` tree is built in two parts. Inside the partition it reaches the
read side, the two buffer macros and the output band in about 1.2 ns, which
the partition's timing views carry. At the top a trunk of about 2.6 ns runs
from the root gate through the release band to each partition's ``cclk``
pin, and the top's sinks, the twelve macros included, are balanced to the
sum of about 3.8 ns. This leaves 1.3 ns of the 5.1 ns limit. The flat timing
across the hierarchy checks the balance, because the partition's flops are
seen only there.

Each root is gated by ``clock_gate`` (``sg13g2_slgcp_1``) with
``test_mode`` on its test enable. The gate, its enable and request
synchronizers, the reset synchronizers and the ring's first input stage are
the only logic on an ungated clock.

Power
-----

Idle is defined as no video, all ``lclk`` running, the analysis stopped and
no ring traffic. In that state all root gates are closed and the macros are
deselected. Only the ungated logic listed above and leakage then remain. Idle
standard-cell power must be at most 15% of the power at full load. Full load
is measured from the activity of the sustained workload run and idle from the
idle run.

The grids use Metal5 horizontally and TopMetal1 vertically. The partition's
supply pins are its TopMetal1 straps, and the top's TopMetal1 straps over
each partition lie on the same tracks, so the two grids join by overlap. The
strap pitch is 74.88 um for each net. It is 1,123.2 / 15, so the straps fall
alike on all four copies, and it is also a whole number of vertical tracks
(156). Metal5 core straps, 1.2 um wide at 120.96 um for each net, join the
TopMetal1 straps where they cross and take about 3% of the Metal5 tracks.
Metal5 macro grids cross each SRAM to reach its Metal4 supply pins.

The IR-drop limit of 3% per rail is shared as 1% inside a partition and 2%
at the top, since the drops of the two levels add. The top's analysis is fed
at the points given in the integration notes (Power).

Reset lengths
-------------

Every reset must stay low for at least 160 ns. A reset clears its
domain asynchronously, and it also clears the far end of each buffer and
handshake that its domain meets, which runs on another clock. There it
enters through a ``reset_cross``, whose first stage the far reset clears and
which holds it while that clock is stopped, and whose two further stages
bring it in on the far clock's edges, so that its effect on the far domain
starts at a clock edge and is timed as a path from it. The buffers' read
sides take it as a synchronous clear, and the other far ends through their
clears, whose paths the flat timing check (``make flat-timing``) times with
the clear-to-output arcs that sign-off leaves out. Its effect then passes the
far end's own synchronizer and the handshake register behind it.
The length is chosen so that no far end needs to take the reset
asynchronously. Even where a far end samples the reset as a level, one cycle
for the first sampling edge, two for the synchronizer flops and one for the
handshake register are enough. The slowest clock that a reset meets is
``rclk`` at 40 ns, and four of its cycles are 160 ns. This is also 11.9
``lclk`` cycles and 16.8 ``cclk`` cycles, and the faster domains are cleared
well within that time.

Registers without reset
-----------------------

Every register is cleared by the reset of its root clock's domain, with
four exceptions. Registers of the core's datapath that hold samples,
line-buffer words, addresses or time stamps, and that are read only under a
valid bit that is reset, have no reset, so that scan and the tie cells cost
less. The fields that cross a ring handshake (the request's kind, address and
register select, and the result or response) are read on the far side only
under the handshake, and have no reset, so that the reset of their own domain
never changes them between the far side's clock edges. The error map's macro
inputs have no reset, so that a core reset never cuts a record write short,
and take their idle values on the first edge of the reset. A register that
captures a macro output holds the last word read. The ring's input stage on
the ungated ``rclk`` takes the ring input ports on every edge. The registers
without reset are these, and the reset-known check (``make reset-known``)
reads this table:

.. list-table::
   :header-rows: 1

   * - module
     - registers
     - content
   * - ``compare``
     - ``actual``, ``cmp_actual``, ``cmp_expected``
     - received and expected beats
   * - ``error_map``
     - ``even_enable``, ``even_write``, ``even_address``, ``even_data``, ``odd_enable``, ``odd_write``, ``odd_address``, ``odd_data``
     - the record macros' inputs
   * - ``lb_write``
     - ``entry``, ``entry_pair``, ``rest``, ``wr_addr``, ``wr_data``
     - entries on their way into the line buffer, and their addresses
   * - ``lb_read``
     - ``read_address``
     - line-buffer address
   * - ``raster_out``
     - ``skid``
     - a raster beat held while ``raster_ready`` is low
   * - ``release_unit``
     - ``high01``, ``low01``, ``high23``, ``low23``, ``oldest``, ``newest``
     - time stamps of the links' line starts for ``SKEW``
   * - ``top_ring``
     - ``request_kind``, ``request_address``, ``core_result``
     - fields of the top node's handshake with the core
   * - ``link_ring``
     - ``select``, ``response``
     - fields of a link node's handshake with its ``lclk`` registers

Verification
------------

The reference model is written in Python from the interface specification
alone and is bit exact at the links, the raster port and the error records.
It generates the golden files in ``tests/cases/golden/``: one stream for each
link (one 40-bit word per ``lclk`` cycle), the raster beats and the error
records of the pairs.

The self-checking testbench drives the four links with scrambled NRZI streams
and checks each raster beat, the records, the log, the counters and the ring
status codes against the interface specification. Each run is chosen by a
plusarg.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``+test=workload``
     - four skewed PRBS links with ``lclk`` slower than ``cclk``, every beat
       checked, prints ``FIGURE line_pair_cycles`` (960 expected), records,
       counters and ``SKEW``, activity for full load
   * - ``+test=idle``
     - no video with the analysis stopped, ``raster_valid`` low, ring reads
       still answered, prints ``FIGURE idle_start_ns`` and ``idle_end_ns``
   * - ``+test=golden``
     - the model's link streams in, every beat, record and log entry
       compared with the model's files
   * - ``+test=ring +seed=3``
     - accesses into a stopped core, a link with ``RUN`` clear and a link
       with ``lclk`` stopped (81, then 83 until the late acknowledge), a
       dropped second frame, an access in the first cycle after
       ``ring_rst_n``, resets swept across every cycle of a crossing, and a
       read of a link with ``lclk`` stopped that must end 16 to 20 ``rclk``
       cycles after an ID read of the same node
   * - ``+test=lock``
     - links enabled before the analysis, a bit slip on one link inside a
       released line, and a stop inside a written line followed by a restart
       with ``cclk`` held, after which a 255-sample line fills the empty
       buffers exactly and truncates nothing
   * - ``+test=resets_link_core +seed=1``
     - link and core resets alone at 160 ns in mid-traffic at random points,
       with an access in the first cycle after each release
   * - ``+test=resets_ring_all +seed=2``
     - the ring reset alone and all resets together, the same way
   * - ``+test=lines``
     - one corrupted line number on the leading and on a lagging link, a
       source that jumps lines, and two lines that lose one word of their
       EAV, each still written with 960 samples and both CRC errors
   * - ``+test=wrap``
     - the wrap from 1121 to 42, CRC errors on lines 1121 and 42 in records
       1079 and 0, checksum errors
   * - ``+test=stall``
     - 595 cycles of stall in each pair, 793 in one pair without loss, a
       longer stall that abandons one pair, one link at 74.25/1.001 MHz
       flagged in ``RATE``
   * - ``+test=errors``
     - 16 mismatches in one beat, a full log, records, ``MISMATCHES``, 180
       ``lclk`` cycles of skew read back from ``SKEW``; then wrong line
       numbers sent on links 0 to 3 once, twice, three and four times, read
       back as four different counts in ``FLUSH_LINK0`` to ``FLUSH_LINK3``,
       with ``HIGH_WATER``, the pairs lost and their records
   * - ``+test=stop``
     - a stop while a pair is read, no beat repeated, counter reads while
       stopped change no counter, restart

Project scripts cover what sign-off does not measure: a scan shift
simulation through each chain, a four-state simulation in Icarus in which no
control output is unknown after reset, flat timing across the hierarchy with
the release path, clock insertion and skew, the per-link capture slack at
both corners, the idle-to-full power ratio, and the floorplan check in CI.
Sign-off itself runs with the ``signoff`` command for ``sdi_link`` and for
``badajoz``.

RTL freeze
----------

The RTL is frozen as it stands with ``LOG_DEPTH`` = 16, the state in which
both levels were taken through layout. The first full pass called for no
RTL change. The partition's routed sign-off meets setup and hold at every
corner in both modes. The top's worst paths after global routing (the
error map's slot counters fed from the mismatch log's beat mask, and the
mismatch log's entry enables) are left to the flow's sizing and buffering,
which took them from -1.312 to -0.360 ns on global-route parasitics. Their
slack on extracted parasitics later called for the second change below. The open sign-off items are physical, or concern the bench
(mutants that change no port). At freeze the bench reaches 98.2% of lines
and 97.3% of branches in the partition, and 98.9% and 98.8% at the top, and
CI runs coverage at both levels.

Any later RTL change needs a reason from a sign-off or flow report, a review
finding or a failing test, and is listed in this section with it.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Every root gate also opens while its own domain is in reset (the
       ``lclk`` gate on the link reset, the ``cclk`` gate on the core reset,
       the ``rclk`` gate on the ring reset).
     - The gate-level simulation from random power-up states failed 22 of
       24 items. A reset synchronizer that powers up low never falls, so the
       flops behind a closed gate, which simulate the reset on its edge, kept
       their power-up values (link counters, both sides of the elastic
       buffers). With the gates open every such flop also sees clock edges
       while its reset is low.
   * - The mismatch log packs a beat's mismatching lanes into 16 slots
       (slot k holds the k-th mismatch of the beat) ahead of its beat
       register, and after it moves the slots up by the fill count, one
       stage per bit of the count, to their entries. Before, the lanes were
       routed to their entries after the register, through an add of the
       fill count, a compare and a 16-way select for each entry. The log's
       function is unchanged.
     - The top's sign-off setup report on the layout after the repair on the
       routed database: the 81 failing endpoints at the slow corner
       (-1.126 ns) were the log's entry registers, reached from the fill
       count through that routing, and a second repair round with wider
       margins still left -0.736 ns on 9 of them. In a co-simulation of the
       new log against the previous one (``make log-cosim``, random beats,
       masks and arms) every entry and output agreed in each of 100,000
       cycles, and in one run of 400,000. With one mask bit flipped into
       the new log every 1,000 cycles it fails.
   * - A link's run start (the restart of its framer, decoder and counters)
       is held for six ``lclk`` cycles after the run begins, until the
       words that the capture, descrambler and framer stages held while the
       link clock was stopped have left the framer's search window. Before,
       it lasted one cycle.
     - A bench run that stops and starts link 0 near its timing references
       (the second half of the ``lock`` run) failed 8 checks: a link stopped
       2.3 to 3.1 ``lclk`` cycles after a reference kept it in its pipeline,
       counted it towards lock when it started again, and so locked one
       reference early and wrote one line more than the specification
       (section Run and stop) allows. With the longer start the run passes,
       as do the other eleven.
   * - The read side keeps the beat at the head of its four slots in a
       register, loaded every cycle with the slot that the next read pointer
       selects, or with the beat being formed when that slot is written in
       the same cycle. Before, the beat left through a four-way select of
       the slots. The register holds what the select gave in every cycle.
     - The release 1.2 floorplan lets only register outputs cross a macro
       row, so the four slots (4 x 183 nets) crossed the upper row to the
       raster registers, and a trial global route left 30,304 of overflow
       over the row (run record r32). The top's bench, coverage and
       mutants pass as before. In a co-simulation against the version with
       the select (``make read-cosim``, random inputs) every output agreed
       in each of 100,000 cycles, which carried 46,178 beats, and with one
       read-data bit flipped into the new version every 1,000 cycles it
       fails (``make read-cosim-bad``). No formal proof was run.
   * - The error map record names the links that broke an aborted pair
       (bits 43:40) and the kind of each break (bits 54:47: tag out of
       place, truncated, ended early, reset). The release unit forms the
       break in the cycle of the abort. It reaches the record with the
       abort, or with the pair's status when the reader already holds the
       pair.
     - Bits 43:40 were specified as "link k's line was truncated", which no
       pair can set. A truncated line reaches the release as a status entry
       before pop 960, which aborts the pair, and an aborted pair's status
       entries are not popped. The field was a defect of the interface
       specification, which now defines the break fields (sections Release
       and Error map).
   * - The error map keeps each pair's counts in accumulators tagged with
       the pair number until the pair closes: two for the beats (the pair
       being sent and the one before it, which closes two cycles after its
       last beat) and four for the status events (one per pair, at its last
       pops or at a late abort). A close reads and clears only the
       accumulators of its own pair. Before, two slots chosen by bit 0 of
       the pair number were shared by every pair of that parity and cleared
       when any pair of that parity closed.
     - Two pairs of the same parity are often open at once. An abandoned
       pair closes only when the beat that ``raster_out`` holds for it
       leaves, which can be thousands of cycles later, pairs skipped by
       abandonment or an abort make pairs read one after the other the same
       parity, and the next pair's first beat could be counted into a
       closing slot. A record then took another pair's count, first
       mismatch and status bits, and lost its own when the slot was
       cleared. The bench's records test (``+test=records``, which the
       ``stall`` run also runs after its own checks: stalls past the
       single-pair budget with pairs abandoned behind them, an aborted pair,
       mismatches and CRC and checksum errors on every line but one) checks
       records 0 to 31 field by field. It failed 22 checks in seven records
       before the change and passes after it, and fault e1, which matches a
       closing pair by parity, makes the ``stall`` run fail.
   * - Each end of a crossing between two reset domains takes the other
       domain's reset through a ``reset_cross``: the far reset clears only
       its first stage, and two stages behind it carry the reset into the
       domain on clock edges. This domain's own reset still clears every
       stage at once. The read side of each elastic buffer takes the link
       reset this way as a synchronous clear, so that its outputs to the top
       change only at ``cclk`` edges, with the core reset as its own reset,
       and its write side takes the core reset through its clears. The top's core
       and ring ends of its crossing take the ring and core resets the same
       way. A link's ring crossing belongs to the ring's handshake: its
       ``rclk`` end is cleared by the ring reset, its ``lclk`` end by the
       ring reset through a ``reset_cross``, and a link reset leaves both
       as they are, so that neither end sees a phantom request. The
       ``rclk`` end learns that the link is in reset from ``lclk_ready``
       through its ready synchronizer. The top's core gate also opens while
       a link reset is seen, so that the read side clears while the core is
       idle, and it stays open while the error map clears, accesses or
       writes its records, so that a core reset that opens it between edges
       finds the record macros deselected. The handshake fields and the
       error map's macro inputs lose their reset (section Registers without
       reset).
     - A link reset cleared the read side at once, and its outputs reach
       the release unit's registers, every partition's ``pop_taken`` and
       ``lb_write`` through logic, between ``cclk`` edges. The same held
       for the ring reset into the core (the error map's read request, the
       log's arm pulse), the core reset into the ring end and into each
       link's truncation counter, and a link or ring reset into the other
       end of a link's ring crossing. The reset-reach check (``make
       reset-reach``) traces every reset across both levels and listed
       these on the netlists before the change.
   * - A status event that comes after its pair has closed (status
       entries popped late, or a late abort after the last beat left)
       writes the pair's record again with its fields and, for an abort,
       the abandoned flag. The error map keeps the record of the pair
       closed last until the release starts another pair. A status event
       in the cycle of its pair's close goes into that record, and the
       status accumulators keep an abort flag. The read side takes a late
       abort that comes with the hand-over of its own pair in the next
       cycle, once the pair is pending.
     - A status event after the close was lost from the record and held a
       status accumulator that no close freed. After four such pairs every
       later status event was dropped, and every later record lost its CRC
       and checksum bits. A late abort after the last beat left never set
       the abandoned flag, and one in the cycle of the hand-over was
       dropped, so the pair was sent whole. The bench's ``late_status``,
       ``late_abort`` and ``handover_race`` tests cover the three cases
       (``golden`` runs the first and the last after its own checks, and
       ``resets_ring_all`` runs ``late_abort``). Each failed on the RTL
       before the change and passes after it.
   * - The error map holds bits 54:0 of the record of the pair closed
       last and of a record to be written again. Bits 63:55, which are zero
       in every record, are no longer kept in registers.
     - The sign-off RTL check on run Y's top failed: 1,363 of 6,140
       registers' next states and 91 macro inputs (the record macros'
       ``A_DIN[55]`` and up) differed from the RTL, and 194 of the RTL's
       registers had no partner. The 18 registers of those bits load only
       zero or their own value. The flow's synthesis removed them, while the
       check's reading of the RTL kept them, and the registers and macro
       inputs behind them could not be paired. On a netlist synthesized
       from the changed RTL the check passes (6,191 of 6,191 registers'
       next states, 3,996 of 3,996 macro inputs), and so does the bench.

Starting utilization is taken as the flow takes it: the cells and macros of
the placed netlist, before the clock tree and timing repair, over the core.
At the top the partitions count flat, with every cell and macro of each
copy. The floorplan check (``make check-floorplan``) measures it on the
placed databases, and the outline at freeze is the present one:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - starting utilization
   * - ``sdi_link``
     - 1,093.92 x 616.56 um
     - 52.7%
   * - ``badajoz``
     - 4,492.32 x 2,246.16 um
     - 52.1%

Both figures come from the layouts rebuilt with the held run start (run I).
The routed cell area is not the base, because the clock tree, timing repair
and hold buffers add 15 to 20% to it. Taking 52% of the routed areas would
ask for a die of about 4,577 x 2,295 um (10.50 mm2), outside the die area
that the limits allow (9.95 to 10.25 mm2).
