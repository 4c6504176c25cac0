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
     - link run and analysis run, or a pending ring access
   * - ``cclk``
     - 9.524 ns
     - near the ``cclk`` port
     - analysis run, drain after a stop, or a pending ring access
   * - ``rclk``
     - 40 ns
     - near the ``rclk`` port
     - a frame in the ring, or an outstanding crossing

Only the gate, its enable and request synchronizers, the reset synchronizers
and the ring's first input stage run on an ungated clock. Every gate is
``clock_gate`` (sg13g2_slgcp_1) with ``test_mode`` on its test enable.

The top synchronizes ``core_rst_n`` and ``ring_rst_n`` on the ungated
``cclk`` and ``rclk`` and passes the synchronized resets to the partitions
under the same names. Each domain's reset is also synchronized into every
domain that it meets at a buffer or handshake, and clears that end too.
``test_mode`` holds every synchronized reset inactive.
