Badajoz-SDI interface specification
===================================

Badajoz-SDI receives four level-A 3G-SDI links that together carry one
2160p60 picture in two-sample interleave. It checks each link, rebuilds
raster order, compares every sample with a regenerated test pattern and sends
the raster to the picture processor. This document gives everything that can
be seen at the ports and through the register ring. A testbench and a
reference model can be written from it alone.

Ports
-----

All ports are listed for the top level ``badajoz``. Every input except the
clocks is sampled on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lclk0`` to ``lclk3``
     - in
     - 1
     -
     - forwarded link clock, 74.25 MHz or 74.25/1.001 MHz
   * - ``link0_data`` to ``link3_data``
     - in
     - 40
     - ``lclkN``
     - raw serial bits of link N, bit 0 first on the wire
   * - ``link0_rst_n`` to ``link3_rst_n``
     - in
     - 1
     - async
     - reset of link N, active low
   * - ``cclk``
     - in
     - 1
     -
     - core clock, 105 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rclk``
     - in
     - 1
     -
     - ring clock, 25 MHz, from the host controller
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``rclk``
     - register ring input
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``rclk``
     - register ring output
   * - ``raster_data``
     - out
     - 160
     - ``cclk``
     - 16 samples of 10 bits, sample 16b+i in bits 10i+9 to 10i
   * - ``raster_valid``, ``raster_ready``
     - out, in
     - 1, 1
     - ``cclk``
     - stream handshake
   * - ``raster_line_start``
     - out
     - 1
     - ``cclk``
     - the beat is the first of a picture line
   * - ``raster_frame_start``
     - out
     - 1
     - ``cclk``
     - the beat is the first of picture line 0
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     -
     - scan chains; ``scan_out`` is low in functional operation

Link input
----------

Each link carries one 1920x1080 sub-image of the picture in level-A mapping.
Every ``lclk`` edge delivers 40 bits, the first bit on the wire in bit 0. The
serial stream is SMPTE scrambled: the transmitter applies the scrambler
G1(x) = x^9 + x^4 + 1 and then NRZI, G2(x) = x + 1. The receiver inverts both
in bit order, so a descrambled bit is ``d(n) = y(n) ^ y(n-4) ^ y(n-9)`` where
``y(n) = r(n) ^ r(n-1)`` and ``r`` is the received bit sequence. Descrambled
bits form 10-bit words, least significant bit first. Words alternate between
the chroma stream C and the luma stream Y, so one ``lclk`` cycle carries four
words in the order C, Y, C, Y once the stream is aligned.

A line N of the sub-image has 1,100 ``lclk`` cycles, which is 2,200 words in
each stream, numbered as in SMPTE 274M:

.. list-table::
   :header-rows: 1

   * - words of each stream
     - content
   * - 0 to 1919
     - active samples of line N
   * - 1920 to 1923
     - EAV: 3FF, 000, 000, XYZ
   * - 1924, 1925
     - LN0, LN1: the line number N
   * - 1926, 1927
     - CR0, CR1: the line's CRC
   * - 1928 to 2195
     - horizontal ancillary space (268 words)
   * - 2196 to 2199
     - SAV: 3FF, 000, 000, XYZ, which opens the active samples of line N+1

In the multiplexed stream a timing reference appears as the word sequence
3FF 3FF 000 000 000 000 XYZ XYZ. XYZ carries F in bit 8, V in bit 7 and H in
bit 6 (H is 1 in EAV and 0 in SAV). Bit 9 is 1 and bits 5 to 0 are protection
bits, which are not checked. The V bit of an SAV is that of the line that it
opens. The line number is LN[6:0] in bits 8 to 2 of LN0 and LN[10:7] in bits
5 to 2 of LN1, the same in both streams. Lines run from 1 to 1125, and lines
42 to 1121 are active (V = 0).

The line CRC of each stream is CRC-18 with the polynomial
x^18 + x^5 + x^4 + 1, cleared before word 0, taken over bits 0 to 9 of the
words of that stream from word 0 through LN1 (words 0 to 1925 when the EAV
is in place), least significant bit first. CR0 carries CRC bits 8 to 0 in
its bits 8 to 0, CR1 carries CRC bits 17 to 9, and bit 9 of each is the
inverse of bit 8. A line has a CRC error when either received word differs
from the computed one.

An ancillary data packet in either stream starts with the flag 000 3FF 3FF,
followed by DID, SDID (or DBN), DC and DC user words, and ends with the
checksum CS. CS bits 8 to 0 are the 9-bit sum of bits 8 to 0 of DID through
the last user word, and CS bit 9 is the inverse of CS bit 8. A packet has a
checksum error when CS differs. Packets are checked in the horizontal
ancillary space (words 1928 to 2195) of every line, and a packet must end
inside it.

Link receiver
-------------

Alignment. The framer searches the descrambled stream for 3FF 3FF 000 000 000
000 at every bit position. It is locked once two timing references in a row
are found at the same bit position. While locked, a timing reference at
another position counts as a miss, and so does a line of 1,100 cycles with no
timing reference at all. Three misses in a row end the lock, and the framer
searches again as at the start, from the next timing reference after the
third miss. Words are decoded only while the framer is locked, and the timing
reference that completes the lock is decoded. When a link's run begins, the
framer searches afresh: a reference whose last word arrives in the first
three cycles of the link's clock, or one held from before a stop, is not
counted.

Line number. The active samples of a line arrive before its LN words, so a
line start is tagged with the predicted number: the LN received in the
previous line plus one, wrapping from 1125 to 1. A line start has a
prediction only when the LN of the line before it was decoded, so a line that
follows one without an EAV has none. A line without a prediction is not
written. The CRC and the packets of a line are checked only when its SAV was
decoded. After a lock at an EAV, the next line has a prediction, and the line
under way is not checked and gets no status entry. After a lock at an SAV,
the line that it opens is checked but has no prediction.

Writing. A link writes active lines into its elastic buffer while the link
run bit (link ``CONTROL.RUN``) and the analysis run bit (top
``CONTROL.RUN``) are both set. A line is written when the SAV that opens it
has V = 0 and its predicted number lies in 42 to 1121. Writing begins with
the first such line that starts after both bits are set. Each link takes
both run bits through a synchronizer on its ``lclk``, by the third ``lclk``
edge after the node takes the write, so links may begin or end their runs a
few cycles apart. The first line after a start can be written by some links
only and then lost to a high-water flush. After a stop, a link can still
write and count a line that the release no longer takes. A line is written
as 960 sample entries, each holding four consecutive active words (C, Y, C,
Y), followed by one status entry. The status entry is written at the SAV that
ends the line, once its CRC words and its ancillary space have been checked.
It carries the results of that line: CRC error in C, CRC error in Y, any
checksum error in the line's ancillary space, and truncation. A line whose
active part ends early at a timing reference is written as far as it came and
then gets its status entry; one that closes without an EAV has both CRC error
bits set. A line interrupted by loss of lock is not written further and gets
no status entry.

The port-to-write latency is six ``lclk`` cycles in every link, fixed by
construction. The instrument reports skew between links from it.

Full buffer. The buffer holds 256 entries. When a write finds the buffer full
the writer discards entries until the next line start, and the status entry
of the truncated line, where it still fits, has its truncation bit set.

Release
-------

The release unit forms lockstep pops across the four buffers. A buffer head
is ready when it is a line start. A head that is neither a line start nor
part of a released line (a stray sample entry or status entry) is flushed to
the next line start at once.

.. list-table::
   :header-rows: 1

   * - state
     - behaviour
   * - acquire
     - No expected line. When at least three ready heads carry the same line
       number L, L becomes the expected line. Ready heads that differ are not
       flushed before that.
   * - wait
     - When all four heads are ready with the expected line, that line is
       released. When at least three ready heads carry the same line number
       L other than the expected line (the source jumped), L becomes the
       expected line. Otherwise a ready head whose line differs from the
       expected line is flushed to its next line start and counted in
       ``FLUSH_LINKn``, but only while another ready head carries the
       expected line. Without one it waits, since heads of a jumped source
       arrive in different cycles.
   * - pop
     - The four buffers are popped together, 961 times for the line: 960
       sample entries and the status entry. The expected line then becomes
       the released line plus one, wrapping from 1121 to 42.

In acquire or wait, the release flushes every ready head, increments
``HIGH_WATER`` and returns to acquire, so that the expected line is
discarded, in any cycle in which:

- at least one buffer holds 192 entries or more,
- at least one head is ready, and
- no release, acquisition, jump or mismatch flush takes place.

During pop, every popped entry is checked. Pops 1 to 959 must be plain sample
entries and pop 960 a status entry, in all four links, and no buffer may be
reset. A buffer that holds 192 entries or more during pop, once the pops
have waited 16 ``cclk`` cycles for an entry, is a violation too, because a
link that stopped delivering would otherwise hold the release. The wait
lets a buffer whose head is still being refilled (after the core clock was
held, for example) deliver before it is taken for a stopped link. On
any violation the line pair is aborted: all four buffers are
flushed to their next line start, the pair's record gets the abandoned flag,
``PAIRS_ABORTED`` increments and the release returns to acquire. No entry of
another line is ever delivered as part of a released line. When the violation
was a line start popped early, that line start is lost with the aborted
pair.

The record of an aborted pair names each link that broke it, and how. Every
link with a violation in the cycle of the abort is named. A buffer that
reaches 192 entries is not named for that, and a pair aborted by a stop
names no link.

.. list-table::
   :header-rows: 1

   * - code
     - kind
     - violation at link k
   * - 0
     - tag out of place
     - anything but a status entry at pop 960, or no entry where one was
       popped
   * - 1
     - truncated
     - a status entry with its truncation bit at pops 1 to 959
   * - 2
     - ended early
     - a status entry without its truncation bit, or a line start, at pops 1
       to 959, or no entry for the next pop when a high buffer aborts the
       pair
   * - 3
     - reset
     - the link's buffer is reset

A release takes one ``cclk`` cycle from the buffers' registered flags, and
pops never take an entry from an empty buffer.

Skew and rate. The time at which each link wrote the line start of the
released line is taken in ``cclk`` cycles. ``SKEW.LAST`` is the spread of the
four times (latest minus earliest) for the last released line and
``SKEW.MAX`` the largest since the run began, each within one cycle. Each
link's line period is measured over 8 lines. A link whose period differs by
more than 6 ``cclk`` cycles from at least two of the others is flagged in
``RELEASE_STATUS.RATE``.

Line pair and raster order
--------------------------

Line L of the links (42 to 1121) is line pair p = L - 42, which holds picture
lines 2p and 2p+1. Links 0 and 1 carry picture line 2p and links 2 and 3 carry
picture line 2p+1. Pop t (0 to 959) of line L holds, for each picture line,
samples 8t to 8t+7 in multiplexed order: the link 0 (or 2) entry gives
samples 8t to 8t+3 and the link 1 (or 3) entry gives samples 8t+4 to 8t+7.
Sample s of a picture line (0 to 7679) is C for even s and Y for odd s, and
belongs to pixel floor(s/2). C is Cb when s mod 4 is 0 and Cr when it is 2.

The raster stream emits each line pair as 960 beats, picture line 2p in
beats 0 to 479 and picture line 2p+1 in beats 480 to 959. Beat b of a picture
line holds samples 16b to 16b+15. ``raster_line_start`` is high on beats 0
and 480, and ``raster_frame_start`` on beat 0 of pair 0.

The stream follows the usual valid and ready rules. Data and the start flags
are held while ``raster_valid`` is high and ``raster_ready`` low, and a beat
transfers in a cycle where both are high. With ``raster_ready`` held high,
the 960 beats of a pair leave in 960 consecutive cycles.

Stall budget. Reading a pair may begin once its last sample entry (pop 959)
is written, and the line buffer holds two pairs. The receiver may hold ``raster_ready`` low for
up to 595 cycles in every line pair, or up to 793 cycles in a single pair. A
pair that is still being read when the writer starts the pair two later is
abandoned. Beats of it that ``raster_out`` already holds, at most two, still
leave as the valid and ready rules require. No other beat of it is sent, and
the next pair starts at its line start. The abandoned pair's record gets the
abandoned flag and ``PAIRS_ABANDONED`` increments.

Test pattern
------------

The expected value of sample s of picture line y (pixel x = floor(s/2)) is
set by ``CONTROL.PATTERN``:

.. list-table::
   :header-rows: 1

   * - code
     - pattern
     - Y samples
     - C samples
   * - 0
     - flat field
     - ``FLAT.Y``
     - ``FLAT.C``
   * - 1
     - ramp
     - 64 + ((x + y) mod 512)
     - 512
   * - 2
     - colour bars
     - by bar, below
     - by bar, below
   * - 3
     - PRBS
     - by sequence, below
     - by sequence, below

Colour bars are eight bars of 480 pixels, bar floor(x/480), with 75% values:

.. list-table::
   :header-rows: 1

   * - bar
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Y
     - 721
     - 646
     - 525
     - 450
     - 335
     - 260
     - 139
     - 64
   * - Cb
     - 512
     - 176
     - 625
     - 289
     - 735
     - 399
     - 848
     - 512
   * - Cr
     - 512
     - 567
     - 176
     - 231
     - 793
     - 848
     - 457
     - 512

PRBS. For picture line y the bit sequence q is q(i) = bit i of (y + 1) for i
from 0 to 22, and q(i) = q(i-23) ^ q(i-18) from i = 23 on. Sample s takes
bits q(10s) to q(10s+8) as its bits 0 to 8, and its bit 9 is the inverse of
bit 8. Bits q(10s+9) are not used.

Compare, log and records
------------------------

Every sample of every beat that leaves is compared with its expected value.
Samples of abandoned or aborted pairs that did not leave are not compared.

Mismatch log. Writing ``LOG_ARM`` clears the log and arms it. From the next
beat on, the log keeps the first ``LOG_DEPTH`` mismatching samples in raster
order, up to 16 from one beat, and then stops. ``LOG_DEPTH`` is 16.

.. list-table::
   :header-rows: 1

   * - log entry bits
     - field
   * - 11:0
     - picture line y
   * - 24:12
     - sample s
   * - 34:25
     - received value
   * - 44:35
     - expected value
   * - 63:45
     - zero

Error map. Each line pair has a 64-bit record, written once the pair's last
beat has left or the pair has been abandoned or aborted. When the pair's
status entries are popped, or the pair is aborted, after that, the record is
written again within four ``cclk`` cycles, with the fields of those entries
or of the abort added. Records are cleared
to zero when ``CONTROL.RUN`` is set. They are held in SRAM, which no reset
clears, so they are undefined after power-up until the first run starts.

.. list-table::
   :header-rows: 1

   * - record bits
     - field
   * - 13:0
     - number of mismatching samples in the pair
   * - 26:14
     - sample s of the first mismatch, 8191 when there is none
   * - 27
     - the first mismatch is on picture line 2p+1
   * - 35:28
     - CRC error of link k: bit 28+2k for C, bit 29+2k for Y
   * - 39:36
     - checksum error of link k in bit 36+k
   * - 43:40
     - link k broke the aborted pair, bit 40+k
   * - 44
     - the pair was abandoned or aborted
   * - 45
     - parity error in the line buffer
   * - 46
     - record written
   * - 54:47
     - kind of link k's break, bits 48+2k:47+2k, zero for a link not named
   * - 63:55
     - zero

The CRC and checksum fields come from the status entries popped with the
pair. An aborted pair whose status entries were not popped has them zero.
A truncated line never completes its pair, so its truncation bit reaches the
record only as a break of kind 1.

Register ring
-------------

The ring runs on ``rclk``. A frame is eight valid bytes at ``ring_in``;
cycles with ``ring_in_valid`` low between them are ignored. The frame passes
the top node, link nodes 0 to 3 and the top again, and leaves at
``ring_out`` as a response frame of eight bytes.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - bit 7 write, bits 2:0 node (0 top, 1 to 4 link 0 to 3)
     - unchanged
   * - 1, 2
     - register address, high byte first
     - unchanged
   * - 3 to 6
     - write data, bits 7:0 first
     - read data, or the write data unchanged
   * - 7
     - 00
     - status

Status 80 is done, 81 means that the register's domain did not answer
(timeout, no ``lclk``, or the domain in reset), 82 means that the address is
not decoded or the register is read-only for a write, and 83 means that the
domain's crossing is still waiting for a late acknowledge. A frame that
leaves with status 00 was addressed to no node. Only one frame may be in the
ring. The next frame is taken when its first byte is sampled at ``ring_in``
at the ``rclk`` edge after the one that launches the last byte of the
previous response at ``ring_out``, or later. The first byte may therefore be
presented in the cycle in which the last response byte is at ``ring_out``. A
frame whose first byte is sampled earlier is discarded whole and counted in
``RING_DROPPED``.

A node that takes a frame holds it until the access ends. Registers that live
on ``lclk`` or ``cclk`` are reached through a request and acknowledge
handshake. An access ends with status 81 when no acknowledge arrives within
64 ``rclk`` cycles, or for a link register once the ``lclk`` detector has
seen no edge for 16 ``rclk`` cycles. After such an error the crossing stays
busy until the late acknowledge arrives and is discarded. Accesses to that
domain in the meantime end at once with status 83. A write that ended with
81 may still take effect.

Bits that no field below names read as zero, and writes to them are ignored.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - clock
     - content
   * - 0000
     - ``ID``
     - RO
     - rclk
     - 5344_01xx, xx = ``LOG_DEPTH``
   * - 0001
     - ``CONTROL``
     - RW
     - rclk
     - bit 0 ``RUN``, bits 2:1 ``PATTERN``
   * - 0002
     - ``FLAT``
     - RW
     - rclk
     - bits 9:0 ``Y``, bits 25:16 ``C``
   * - 0003
     - ``LOG_ARM``
     - WO
     - cclk
     - any write arms the log; reads return 82
   * - 0004
     - ``LOG_STATUS``
     - RO
     - cclk
     - bits 7:0 entries held, bit 8 full, bit 9 armed (cleared when the log
       is full)
   * - 0005
     - ``RELEASE_STATUS``
     - RO
     - cclk
     - bits 10:0 expected line, bit 16 acquired, bits 23:20 ``RATE``
   * - 0006
     - ``SKEW``
     - RO
     - cclk
     - bits 11:0 ``LAST``, bits 27:16 ``MAX``
   * - 0008
     - ``PAIRS_OUT``
     - RO
     - cclk
     - pairs whose 960 beats left
   * - 0009
     - ``PAIRS_ABANDONED``
     - RO
     - cclk
     - pairs abandoned for a stall
   * - 000A
     - ``PAIRS_ABORTED``
     - RO
     - cclk
     - released pairs aborted for a violation
   * - 000B
     - ``HIGH_WATER``
     - RO
     - cclk
     - high-water flushes
   * - 000C to 000F
     - ``FLUSH_LINK0`` to ``FLUSH_LINK3``
     - RO
     - cclk
     - heads flushed for a line mismatch
   * - 0010
     - ``MISMATCHES``
     - RO
     - cclk
     - mismatching samples
   * - 0011
     - ``PARITY_ERRORS``
     - RO
     - cclk
     - beats with a line-buffer parity error
   * - 0012
     - ``RING_DROPPED``
     - RO
     - rclk
     - frames discarded because another was in the ring
   * - 0100 + 2i, 0101 + 2i
     - log entry i
     - RO
     - cclk
     - bits 31:0, then bits 63:32, i from 0 to ``LOG_DEPTH`` - 1; zero for i
       at or beyond the entries held
   * - 1000 + 2p, 1001 + 2p
     - record of pair p
     - RO
     - cclk
     - bits 31:0, then bits 63:32, p from 0 to 1079

``PATTERN`` and ``FLAT`` are taken into the core when ``RUN`` goes from 0 to
1. The cclk counters are 32 bits, wrap, and clear when ``RUN`` goes from 0 to
1. ``RING_DROPPED`` clears on ring reset only.

Link registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - clock
     - content
   * - 0000
     - ``ID``
     - RO
     - rclk
     - 5344_4C00
   * - 0001
     - ``CONTROL``
     - RW
     - rclk
     - bit 0 ``RUN``
   * - 0002
     - ``STATUS``
     - RO
     - lclk
     - bit 0 locked, bit 1 writing
   * - 0003
     - ``LINES``
     - RO
     - lclk
     - lines written
   * - 0004
     - ``CRC_C``
     - RO
     - lclk
     - lines whose received CR words in C differ from the computed CRC
   * - 0005
     - ``CRC_Y``
     - RO
     - lclk
     - lines whose received CR words in Y differ from the computed CRC
   * - 0006
     - ``CHECKSUM``
     - RO
     - lclk
     - ancillary packets with a checksum error
   * - 0007
     - ``LOCK_LOSS``
     - RO
     - lclk
     - times the lock ended
   * - 0008
     - ``TRUNCATED``
     - RO
     - lclk
     - lines truncated by a full buffer

Link counters are 16 bits and saturate. They count only while the link run
and analysis run bits are both set, they clear when that condition begins,
and they hold their values after it ends. The framer and the CRC and
checksum state also restart when it begins, so that ring accesses while
stopped change no counter.

Run and stop
------------

Setting ``CONTROL.RUN`` starts the analysis. Clearing it stops the release
and the reading of the line buffer within three ``cclk`` cycles of the top
node acting on the write, before the write's response leaves ``ring_out``. A
pair being written is aborted and one being read is abandoned, each with its
record written, and neither is counted in ``PAIRS_ABORTED`` or
``PAIRS_ABANDONED``. A pair whose last beat has already been read from the
line buffer is not abandoned. Its remaining beats leave and the pair
completes. At most six beats leave after the stop: up to four already read
from the line buffer and two in ``raster_out``. Of an abandoned pair, only
the beats in ``raster_out`` leave. ``raster_valid`` then stays low. The
buffers are emptied, and the core clock stops once every buffer has been
empty for 16 cycles and ``raster_out`` is empty. While stopped,
``raster_valid`` stays low, also while a ring access runs the core clock.

Every root clock is gated, and its gate is open only while one of the
conditions in the table holds. Once none holds, the gated clock gives at most
the number of rising edges in the last column, counted in cycles of that
clock, and then stays low.

.. list-table::
   :header-rows: 1

   * - clock
     - gate
     - runs while
     - edges after
   * - ``lclkN``
     - ``u_linkN.u_clocks.u_lclk_gate``
     - the link's and the top's ``CONTROL.RUN`` are both set, a ring access
       to an ``lclk`` register of link N is pending, or ``linkN_rst_n`` is
       asserted
     - 4
   * - ``cclk``
     - ``u_ring.u_cclk_gate``
     - the top's ``CONTROL.RUN`` is set, the core drains after a stop, the
       error map clears or accesses its records, a ring access to a
       ``cclk`` register is pending, ``core_rst_n`` is asserted or a link
       reset is seen
     - 3
   * - ``rclk``
     - ``u_ring.u_rclk_gate``
     - a frame is in the ring, a ring access to another domain is pending,
       or ``ring_rst_n`` is asserted
     - 4

A frame is in the ring from its first byte at ``ring_in`` until the last
byte of its response has left ``ring_out``. A discarded frame is in the ring
until its own last byte. A ring access is pending while its frame is in the
ring, and after it ends with status 81 until the late acknowledge has
arrived. A reset holds its gate open until it is released at its port.

The drain lasts until the core clock stops as described above. A link
reset is seen from two edges after ``linkN_rst_n`` falls until two edges
after it rises. With no line
in the buffers or the data path, the core clock gives at most 19 rising
edges after ``CONTROL.RUN`` is cleared. In the idle state (no video, ``lclk``
running, ``RUN`` clear and no ring traffic) none of the conditions holds, so
every gate is closed.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. It must stay low for at least 160 ns, which covers four cycles of the
slowest clock (``rclk``), so that every synchronizer, pipeline and
handshake that it reaches is cleared. In another domain a reset takes effect
through a synchronizer on that domain's clock, by the third clock edge after
it is asserted, and it is held until then while that clock is stopped.

.. list-table::
   :header-rows: 1

   * - reset
     - clears at once
     - clears on another domain's clock
   * - ``linkN_rst_n``
     - link N's lclk logic, counters and the buffer's write side, but not
       the lclk end of the link's ring crossing, which only the ring reset
       clears
     - the buffer's read side (``cclk``)
   * - ``core_rst_n``
     - all cclk logic, the line buffer state, log, counters, every buffer's
       read side and the core end of the top's ring crossing
     - every buffer's write side (``lclkN``) and the ring end of the top's
       ring crossing (``rclk``)
   * - ``ring_rst_n``
     - all rclk logic, every configuration register and the ring ends of
       the links' ring crossings
     - the lclk end of each link's ring crossing (``lclkN``) and the core end
       of the top's ring crossing (``cclk``)

After ``core_rst_n`` is released, each write side writes from the next line
start. A line whose SAV's last words (XYZ) reach the port within three
``lclk`` cycles of the release may or may not be written.

The core clock runs while a link reset is seen, so the read side is cleared
within the reset's length. A link whose ``lclk`` is stopped takes a core or
ring reset only once its ``lclk`` runs again, and until then its write side
holds the entries it had. A core reset must therefore be applied together with
the reset of every link whose ``lclk`` is stopped. A record that is being
written when ``core_rst_n`` is asserted can be left undefined.

A reset of one domain alone leaves the others running. Because ``ring_rst_n``
clears ``CONTROL.RUN``, it also stops the analysis. No port accepts a
transfer while the logic behind it is in reset. ``raster_valid`` is low, and
bytes at ``ring_in`` are ignored while ``ring_rst_n`` is low. The next byte
after the release is taken as the first byte of a frame, and a frame whose
first byte arrives in the first two ``rclk`` cycles after the release is
discarded whole and not counted in ``RING_DROPPED``. The host must therefore
send nothing while ``ring_rst_n`` is low, and no frame may be under way at
``ring_in`` when it is asserted or released. If one is, its bytes after the
release are taken as a new frame, and every later frame is misframed until
the next ring reset.

A link in reset reports no head, so no line is released, and an aborted pair
follows if that link was part of a released line. Ring accesses to a domain
that is in reset end with status 81. After a reset, registers hold their
reset values, zero except ``ID``. The records of the error map are the
exception, since no reset clears them (Compare, log and records).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring read of a counter while it counts
     - the value at the moment the request is taken in its domain
   * - ring read of a record in the cycle it is written
     - the write goes first and the read returns the new record
   * - ring read of a record while the records are cleared
     - zero
   * - ring read of the log while it logs
     - entries below the count are final, the rest read zero
   * - ``LOG_ARM`` while logging
     - the log clears and restarts from the next beat
   * - write of ``PATTERN`` or ``FLAT`` while running
     - takes effect at the next run
   * - a second ring frame while one is in the ring
     - discarded and counted in ``RING_DROPPED``
   * - reset during a ring access to its domain
     - the access ends with status 81
   * - reset during a raster beat
     - ``core_rst_n`` drops ``raster_valid`` at once; the beat is lost
