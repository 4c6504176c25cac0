Link restart near a timing reference
====================================

A bench sweep written from the interface specification (sections Link
receiver and Run and stop) stops link 0 two cycles after the EAV or SAV of
line 40, so that this reference is still in its pipeline, and starts it
again from 6 cycles before to 6 after the same reference of line 41, after
the stop alone or after a link reset: 52 cases, each checking lock, the
first line written, every link counter, the beats and the records. It runs
as the second half of the ``lock`` run (the bench holds at most twelve
runs) and alone as ``+test=restart``.

Failure on the frozen RTL
-------------------------

On the RTL of commit 6f7f3a3 (the layouts of r18 to r20) the ``lock`` run
failed 8 checks, among them::

   BENCH ERROR at 1700381.000 ns: link 0 writes from line 42 on after stop at 2.85, start at -5.16 cycles from the EAV, from line 43 expected
   BENCH ERROR at 4518061.000 ns: a restart writes line 44 first at offset 4 from SAV 41, but line 43 after it

The start offset is not the cause: a scratch sweep with the start 300
cycles from any reference locked one reference early too, for stops 2.4 to
3.1 cycles after a reference. The link clock stops with the capture,
descrambler and framer registers holding the last words, and the framer's
restart lasted one cycle, so a reference held in the search window set the
lock candidate as soon as the link started, and the next reference locked.

Fix
---

The run start (``restart`` of ``link_clocks``) now lasts six cycles of the
link clock, until the held words have left the search window, and its
history clears whenever the run is low. A first version that only widened
the start kept its history across the stop; the bench's existing lock case
with a stop inside a written line found it (all four links counted one
truncated line), and it was not kept.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``lock`` run
     - other eleven runs
   * - frozen (commit 6f7f3a3)
     - BENCH FAIL, 8 errors
     - pass
   * - held start, first version
     - BENCH FAIL, 4 errors (TRUNCATED after the restart)
     - pass
   * - held start (commit 9e8e0cd)
     - BENCH PASS
     - pass

These runs used Verilator with the bench's flags outside ``signoff``.

Reference model
---------------

The reference model counted every reference that began in or after the
first cycle of a run, so it also counted those whose last bit arrived in
the run's second or third cycle. A partition simulation in Icarus (RTL of
commit 9e8e0cd, link 0 of the golden stream, ``link_run`` forced) swept the
first cycle of the gated link clock (S) from 6 cycles before to 6 after the
cycle holding the last bit of the SAV of line 40 (L), after reset and after
stops at nine points around the EAV before it, with the stream also
delayed by 1, 20 and 39 bits. The design counts a reference only when its
last bit lies in cycle S + 3 or later, as the interface specification
states, and never one held across a stop.

.. list-table::
   :header-rows: 1

   * - S - L
     - design, first line written
     - model before
     - model now
   * - -6 to -3
     - 42
     - 42
     - 42
   * - -2, -1
     - 43
     - 42
     - 43
   * - 0 to 6
     - 43
     - 43
     - 43

The model now takes the rule (``START_CYCLES``) and agreed with the design
on lock and on all 256 written entries, time and value, in each of the
221 simulated cases. Three new model tests pin the rule at the cycle
before a run, its first three cycles and its fourth, and five of their
cases fail on the model before the change. The golden files are unchanged.
The simulation is not part of the repository or of CI. The bench's sweep
still accepts either first line for a reference that straddles the start,
because its start lands up to one cycle past the nominal offset.
