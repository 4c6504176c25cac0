Late status events, and a clean build with the clock ECO by query
=================================================================

Two record defects were repaired on 2026-12-28, the clock ECO stages were
rewritten to decide their changes from the routed trees, and main was laid
out from a clean clone and signed off (run Y). This record gives the
causes, the tests and the run.

Late status events
------------------

The error map closes a pair two cycles after its last beat, and keeps a
pair's status event (its status pop, or the break of a late abort, which
takes the status path) in one of four accumulators tagged with the pair
number, which only a close of that pair freed. A status event can come
after the close: the release waits at pop 960 for status entries that a
link sends late (a line whose ending SAV is missing), or aborts a pair at
pop 960 after a relock, while the pair's 960 beats have already left. The
event was then missing from the record, and its accumulator was held until
the same pair number closed a frame later. After four such pairs every
later status event found no free accumulator, and every later record lost
its CRC and checksum bits. ``lb_read`` also ignored a late abort of a pair
that was no longer pending, so no close carried the abandoned flag.

The error map now keeps the record of the pair closed last until the
release starts another pair (its first pop). A status event of that pair
writes the record again with the event's fields and, for an abort, the
abandoned flag, and takes no accumulator. A status event in the cycle of
its pair's close goes into that record, and the accumulators keep an abort
flag, so that a late abort of a pair whose last beats are still queued
marks its record as well. The interface specification (Compare, log and
records) says that such a record is written again within four cycles.

Hand-over race
--------------

A violation that the release sees two cycles after pop 959, in the cycle in
which ``handed`` is set, reaches ``lb_read`` as a late abort together with
``lb_write``'s hand-over of the same pair. ``lb_read`` matched aborts only
against pending pairs, and the pair became pending at the end of that
cycle, so the abort was dropped and the pair was sent whole. ``lb_read`` now
takes such an abort in the next cycle, once the pair is pending, as it
takes one that comes a cycle later.

Tests
-----

Three bench tests were written from the interface specification. Each
checks every record of its run field by field and the counters that apply.
The command takes at most twelve runs, so ``golden`` runs ``late_status``
and ``handover_race`` after its own checks, and ``resets_ring_all`` runs
``late_abort``.

- ``late_status``: every active line with C and Y CRC errors, and the SAV
  that ends lines 43, 46, 49 and 52 missing on all four links.
- ``late_abort``: as above, with the four links' bit alignment slipped by 3
  bits in the blanking of lines 43, 48, 53 and 58, so that pop 960 takes
  the next line starts after the relock.
- ``handover_race``: ``link1_rst_n`` pulsed for 160 ns in lines 43 to 51,
  stepped one ``cclk`` cycle apart across the hand-over cycle, with
  ``raster_ready`` low one cycle in eight.

On the RTL before the change they fail, for example::

    record 1 CRC error bits 35:28 is 00000000, expected 11111111
    record 1 abandoned bit 44 is 0, expected 1
    pair 3 sent 960 beats after its link 1 reset, at most 2 may leave

and after it the top's bench passes 20 of 20 items, with coverage and
mutants (4 passed in a CI-equivalent run). The race test aims its pulses
with an offset found once from the release unit's signals, since the bench
may not read inside the design; if a later change moves the hand-over by
more than the two cycles that the sweep covers on either side, the test
would pass without reaching the race. Fault e1's patch was regenerated for
the new line numbers of ``error_map.v``.

Clock ECO by query
------------------

Run V's clock ECO named cells of run U's trees, and main's flow no longer
builds those trees. Both stages now measure the routed trees and decide
their changes from the measurements. Each extracts its input database in
an OpenROAD session of its own (``flow/common/extract.tcl``, with the slow
and fast corners' capacitance scaled as sign-off scales it) and reads the
parasitics, because a trial that extracted and then routed in one session
stopped with DRT-1010 on nets that it had not changed.

The partition moves every capture flop that is more than 0.1 ns ahead of
the capture flops' median on a shared leaf onto the delay cell of the
nearest capture flop that sits alone behind one. The top's stage runs
twice (``clock_eco_1`` from the antenna database, then ``clock_eco``),
because a changed wire's delay is known only once it is routed. Each pass:

- takes out every delay cell of the tree stages' balance whose sinks all
  end more than 0.05 ns behind the bulk of the top's sinks (the latest but
  one in a hundred), where it feeds a tree buffer or a sink within 100 um
  of the cell's driver;
- takes out the delay cell ahead of a partition pin whose registers end
  more than 0.1 ns behind the top's latest, and sizes it up when they end
  more than 0.03 ns behind;
- gives every branch with a sink more than 0.2 ns ahead of the latest
  sink left ``sg13g2_buf_4`` delay cells, as many as its own latest sink
  allows, and splits a branch that can take none;
- repairs hold on the moved clocks (0.02 ns margin, 0.05 ns of setup kept)
  and routes the changed nets.

Trials before the run, on copies of earlier databases:

- run U's partition ``route.odb``: captured[3] and captured[4] move, and
  the capture spread is 0.054 ns on the new routes (nominal extraction);
- run U's top ``antenna.odb``: the first pass took out six north-band
  delay cells, sized one partition pin's cell and delayed 42 branches, the
  second delayed 21. The block's ``cclk`` sinks went from 3.462 to
  4.028 ns to 3.590 to 3.853 ns (slow corner, the stage's own extraction),
  with hold +0.062 ns and setup +0.157 ns;
- run Y's own top ``route.odb``, ahead of its eco stage: eight delay cells
  in front of single ``u_release`` flops, 0.12 ns behind the bulk, led to
  the rule for a sink within 100 um (commit 90ab6c7).

Run V's scripts stay in ``eco/run_v`` (commit 594b631), outside the build.

Run Y
-----

``make signoff RUN=Y`` from a clean clone of commit 5cc1e64 with an empty
build folder, started at 20:37 UTC on 2026-12-28. The partition and the
top up to the antenna stage ran from that commit; the top's old clock ECO
then stopped, as expected, on cell names of run U's trees
(``clock eco: no cell clock_delay35565``). The clone was brought to commit
135bf04, which changes only the bench, the plan, the clock ECO stages and
their Makefile rules, and ``make signoff RUN=Y`` went on in the same folder
at 23:38. So the stages up to the partition's route and the top's antenna
stage ran from commit 5cc1e64 with the same scripts as 135bf04, and the
clock ECO stages, the final stages, both sign-offs, the project's checks
and the hand-off views from commit 135bf04. It ended at about 01:50 on
2026-12-29.

On run Y's layout the top's floorplan check passes with no crossing
failing (881 nets cross a macro row, 832 pass, 49 exempt), so the row
crossing of the core gate's enable that run U had is gone. The top's eco
stage ended at +0.065 ns of setup and +0.013 ns of hold. The clock ECO's
first pass took out 16 delay cells and delayed 20 branches (sinks 3.747 to
4.299 ns before it, 3.849 to 4.193 ns after it on the stage's own
extraction); the second delayed 7 branches.

Project checks, all passing (``make clock-report`` and the others of
``make signoff``):

=================================  ======  ==========================
figure                             limit   run Y
=================================  ======  ==========================
capture skew, every link           0.3     0.127
lclk insertion, skew               4.6/0.5 2.729, 0.478
cclk insertion                     5.1     4.234
cclk skew                          0.7     0.579
clock-path slew, partition         0.5     0.311
flat setup, func slow                      +0.015
flat hold, func fast                       +0.009
top setup (sign-off)                       +0.014
top cell area                              888,791 um2
top power (workload)                       121.82 mW
=================================  ======  ==========================

Sign-off: the partition ends SIGNOFF OPEN (28 passed; only mutants is
open, 24 of 30, as before). The top ends SIGNOFF FAIL, with 26 checks
passed, clocks, drc, lvs, routing, ir and bench among them, and three
failed::

    fail nets: 1 nets break an antenna rule: cclk on Metal5 at
      clock_eco_delay38488/A (ratio 211.80, at most 200.00)
    fail slew/func/slow_1p08V_125C: 2 pins over; worst route_diode_0_46/A
      1.036 ns (at most 1), hold38323/A 1.036 ns (at most 1)
    fail registers: 1363 of 6140 registers' next states differ from the
      RTL: u_ring.request_kind[0], u_ring.request_kind[1],
      u_error_map.rewrite_pair, ...
    fail macros: 91 of 3996 macro inputs differ from the RTL:
      u_error_map.u_em1.u_macro/A_DIN[55], ...

The antenna and slew misses come from the clock ECO: a delay cell that it
put on the ``cclk`` root net takes a long Metal5 wire, and a hold buffer of
its hold repair drives a net 0.036 ns over the transition limit. The
stage has no antenna or transition repair of its own yet; the antenna
stage's (flow/common/pin_diodes.tcl, flow/common/strengthen.tcl) would
have to run after it. The strict antenna check fails on the same net. The
cause of the rtl check's register and macro differences was not examined
in this session: the equivalence check (equiv) and the gate-level bench
(gatesim, 24 of 24) pass on the same netlist. The two tool rows (port
buffers, 181 ports, and shift-mode hold, -0.516 ns) stand as before.
