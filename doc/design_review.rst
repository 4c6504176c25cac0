Badajoz-SDI design review
=========================

The plan was reviewed before any design work against the statement of work
alone. Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that could be shown with a failing case were
kept. Findings R1 to R10 come from that review. Findings C1 to C6 were found
on a later reading of the plan, and nothing was run to find them. Finding C7
came from a reading of the error record against the release rules. The plan
and the interface specification carry all the fixes below.

A serious finding loses or corrupts video, records, register reads or error
counts, hangs the ring or stops the analyzer. A minor one costs a margin, a
target or the accuracy of a reported figure. Each serious finding names a
testbench run that fails without its fix. For R1 to R6 and C1 to C6 this was
shown by taking each fix out again as a planted fault of the sign-off
configuration: every one of the twelve makes its named run fail, and the
sign-off run's fault check repeats that.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The top pops on a count that does not yet show its previous pop, so
       about one pop in six takes an empty buffer. With a single head
       register the pop rate falls to one in three cycles, and a leading
       buffer overflows within half a line.
     - serious
     - A prefetch queue of at least 6 entries reports its occupancy, and
       ``release`` pops only where each count less its pops in flight is
       at least 1 (implementation plan, Release interface).
     - ``+test=workload`` (skewed links, lclk slower than cclk) fails on a
       repeated or missing beat, and when ``line_pair_cycles`` is not
       960. ``+test=golden`` checks every beat against the model.
   * - R2
     - One link loses lock or is reset mid-line. The other three buffers
       fill, lose their next line start, and the two groups of links then
       miss each other's line starts forever.
     - serious
     - A full buffer discards to the next line start and marks the line
       truncated. A waiting head is flushed when any buffer passes 192
       entries. Writes start only when link and analysis both run, and a
       rate mismatch is reported.
     - ``+test=lock`` (links enabled before the analysis, lock loss),
       ``+test=resets_link_core`` (link reset mid-line) and ``+test=stall``
       (mixed rates, ``RATE``) fail when the raster does not resume.
   * - R3
     - A ring access into a stopped core or a stopped link finds its request
       synchronizer behind a closed gate, so the frame is not answered. A
       frame right after ``ring_rst_n`` meets a node still in reset.
     - serious
     - Each gate also opens for a pending access, with its synchronizer on
       the ungated clock. A timeout and the lclk-present detector end an
       access to a dead domain with status 81. Reset synchronizers run on
       ungated clocks.
     - ``+test=ring`` fails when a read of a record, a link counter or a
       stopped link gets no response or a wrong status.
   * - R4
     - ``core_rst_n`` alone moves the read pointer from 290 to 0 against a
       write pointer of 300. The Gray code jumps six bits and the read side
       sees 300 entries in a 256-entry buffer. Handshakes reset on one side
       make phantom or repeated accesses.
     - serious
     - Either domain's reset clears both ends of each buffer and
       handshake, synchronized into the other domain. No head is reported
       and no access accepted until both ends are out of reset.
     - ``+test=resets_link_core``, ``+test=resets_ring_all`` and
       ``+test=ring`` (each reset alone and together at 160 ns, mid-traffic
       and in each cycle of a crossing) fails on a wrong beat, record or
       register read.
   * - R5
     - Bit 9 of one link's line number flips (100 reads as 612). Dropping the
       head that is behind then discards lines 100 to 611 on the other
       three links.
     - serious
     - After acquisition the release follows the expected line and flushes
       a head that differs. Acquisition needs three heads that agree.
     - ``+test=lines`` fails when more than the bad line's pair is lost,
       and ``+test=wrap`` when the wrap from 1121 to 42 breaks.
   * - R6
     - CRC results ride on the next line's entries, so line 1121's results
       are not written and record 0 gets those of blanking line 41.
     - serious
     - Each line ends with a tagged status entry that is popped with it and
       credited to the record of its line, 961 pops a line.
     - ``+test=wrap`` fails unless CRC errors on lines 1121 and 42 of one
       link show in records 1079 and 0.
   * - R7
     - A receiver that stalls 700 cycles in each pair ends pair 1 at cycle
       3,320 against a deadline of 3,309, and all later pairs are
       abandoned.
     - minor
     - The stall budget is stated as 595 cycles per pair sustained and 793
       in a single pair (interface specification, Line pair and raster
       order).
     - ``+test=stall``
   * - R8
     - The lclk gates follow link run alone, so idle with links enabled
       keeps four clock roots running.
     - minor
     - An lclk gate opens on link run and analysis run, or for a pending
       access.
     - ``+test=idle``, and the idle-to-full power ratio from its activity
   * - R9
     - A release budget of 1.0 + 6.0 + 1.0 ns leaves 0.22 ns for skew
       between partitions against the 0.7 ns allowed.
     - minor
     - The top's share is 5.0 ns and all sub-budgets are derated figures,
       which leaves 1.21 ns (implementation plan, Timing budgets).
     - release-path timing in the flat timing script
   * - R10
     - The 385.37 um macro does not fit a 385 um row, and a 1,160 um
       partition pitch puts the copies' pins off the 0.48 um track grid and
       off a 75.6 um strap pitch.
     - minor
     - Rows of 386 um, a partition pitch on the track grid (now 1,123.2 um,
       2,340 tracks, after the outline was sized from the first synthesis),
       and a TopMetal1 strap pitch that divides it (74.88 um).
     - floorplan check in CI
   * - C1
     - A released line that loses one link to a link reset or a truncation
       is completed with the samples of another line.
     - serious
     - Every pop is checked against its tags. On any violation or buffer
       reset all four buffers are flushed to their next line start, the pair
       is aborted and flagged, and the release acquires again (interface
       specification, Release).
     - ``+test=lock`` (a link that loses lock mid-line after release, and a
       line that ends 20 cycles early inside a released pair) fails on any
       beat holding another line's samples.
   * - C2
     - Stopping the analysis froze ``raster_valid`` high, so the receiver
       took the same beat again in each cycle.
     - serious
     - On a stop the current pairs are aborted or abandoned, ``raster_out``
       delivers what it holds, and ``raster_valid`` then stays low, also
       while a ring access runs the core clock (interface specification,
       Run and stop).
     - ``+test=stop`` fails on a repeated beat or on ``raster_valid`` high
       while stopped.
   * - C3
     - One bad line number on the leading link could stop the picture for
       good. The expected line survived a high-water flush, and the leading
       link's next line was then flushed as a mismatch each time.
     - serious
     - A high-water flush discards the expected line and returns to acquire.
       In acquire no head is flushed for a mismatch until three heads agree
       (interface specification, Release).
     - ``+test=lines`` with the error on the leading link fails when
       the raster does not resume.
   * - C4
     - A late acknowledge after a ring timeout completed the next access to
       that domain with the wrong data.
     - serious
     - After an error completion the crossing stays busy until the late
       acknowledge arrives and is discarded. Accesses meanwhile end with
       status 83, and a timed-out write may still take effect (interface
       specification, Register ring).
     - ``+test=ring`` with a stopped lclk fails on a wrong read value or a
       status other than 81 then 83.
   * - C5
     - Skew taken from head arrivals saturates near 135 lclk cycles, so
       larger skew was reported wrongly.
     - minor
     - Skew is taken from the time each link wrote the line start, carried
       to cclk by a toggle per line start (``buf_mark``) (interface
       specification, Release).
     - ``+test=errors`` fails unless 180 lclk cycles of skew between links
       read back from ``SKEW``
   * - C6
     - Reading a link counter while the analysis is stopped opened the lclk
       gate and ran the link logic in fragments, which counted false errors.
     - serious
     - Counters count only while link run and analysis run are both set,
       and the framer, CRC and checksum state restart when that condition
       begins (interface specification, Link registers).
     - ``+test=stop`` fails when a counter read while stopped changes any
       counter, with the link's stream gone silent a few cycles short of
       losing lock when the analysis stops.
   * - C7
     - The record's bits 43:40 ("link k's line was truncated") could never
       be set. A truncated line reaches the release as a status entry before
       pop 960, which aborts the pair, and an aborted pair's status entries
       are not popped, so a record never told which link broke a pair.
     - minor
     - Bits 43:40 name each link that broke an aborted pair and bits 54:47
       the kind of each break (tag out of place, truncated, ended early,
       reset). A high buffer aborts only after the pops have waited 16
       cycles, so a head refilled after a held core clock is not named
       (interface specification, Release and Error map).
     - ``+test=lock`` (kinds 1 and 2), ``+test=lines`` (kinds 0 and 2) and
       ``+test=resets_link_core +seed=1`` (kind 3) fail on the RTL without
       the break fields; ``+test=stop`` checks that a stop names no link

Release 1.2 floorplan
---------------------

The change of the top's floorplan for release 1.2 (plan, Floorplan) was
reviewed in the same way against the statement of work. Findings F1 to F5
come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A crossing rule for every net that crosses a macro row cannot be met
       by the clock trunks, ``core_rst_n``, ``ring_rst_n``, ``scan_en``,
       ``test_mode`` and the ``rclk`` ring nets, which must cross the rows.
       A register on a raw reset would also delay its asynchronous
       assertion.
     - minor
     - The rule covers ``cclk`` data nets only. Those nets are named
       exemptions, crossing at the rows' ends or in the gaps and held to the
       transition limits. The floorplan check takes clock nets from the clock
       network and the others by name, and fails on any other crossing net
       that breaks the rule.
     - The floorplan check's bad input in CI (a ``cclk`` data net crossing a
       row from a gate with no launching register), and the check on the
       placed top in ``make signoff``
   * - F2
     - Launching the ready path by a register in the north band before it
       crosses the upper row adds a cycle between ``raster_ready`` and the
       producers' stall logic. The two-entry skid buffer then loses a beat
       whenever ready is low for two cycles or more.
     - serious
     - The ``raster_ready`` flop drives the stall logic in the channel
       directly across the upper row, as a register-launched crossing. If a
       register is ever added to that path, ``raster_out`` must grow by the
       cycles added.
     - The testbench's stall run (ready low for 1, 5, 595, 793 and 1,600
       cycles, every beat checked in order) on the release 1.2 netlist at
       gate level in sign-off, and the flat setup slack from the ready flop
       to the stall logic at the slow corner in the run record
   * - F3
     - A rule that no large region of the core stays empty cannot be met,
       because the 52% starting utilization counts the macros and the
       partitions, and the top's own cells fill only about a fifth of the
       area between the rows and bands.
     - minor
     - The rule is dropped. The plan states the placement density, and the
       floorplan check's report and the placement picture give the largest
       empty region.
     - The floorplan check's report on the placed top
   * - F4
     - A clock-slew check against the constraints' 0.5 ns alone passes an
       SRAM clock pin at 0.45 ns at the fast corner, where the macro's own
       Liberty limit is 0.38 ns.
     - minor
     - The clock-slew script compares each pin with the lower of the
       constraints' clock-path limit and its own Liberty limit. SRAM inputs
       and clock pins allow 0.595 ns at the slow corner and 0.38 ns at the
       fast corner.
     - ``make clock-slew-bad`` (an SRAM clock pin at 0.45 ns at the fast
       corner must fail), and ``make clock-slew`` on the final layout
   * - F5
     - The TopMetal1 strap pitch must divide the partition pitch, or the
       top's straps miss the supply straps of some partition copies and the
       two grids do not join. The pitch is 1,123.2 um.
     - minor
     - The plan gives 1,123.2 um (2,340 tracks, 15 straps of 74.88 um), and
       the floorplan keeps the partitions' places of release 1.1.
     - ``make check-lef`` and the top's grid check in sign-off on the
       release 1.2 layout
