Flush counter registers in the bench
====================================

A one-line fault in the top's counter register select,
``5'h0e: selected = totals[6*31 +: 32];`` in place of ``totals[6*32 +: 32]``
(``rtl/top_ring_counters.v``), passed every CI test. ``FLUSH_LINK2`` then
reads bits 25:0 of link 2's flush count shifted up six places over bits
31:26 of link 1's. No bench run expected a flush count other than zero for
link 1 or link 2, so the register read zero either way.

The ``errors`` run now goes on with a flush counter part (bench task
``test_flush_links``; plan, section Verification): one link at a time sends
a wrong line number (the number XOR 512) in the EAV of a planned line, link 0
once, link 1 twice, link 2 three times and link 3 four times, ten lines in
all. The run checks ``FLUSH_LINK0`` to ``FLUSH_LINK3`` (1, 2, 3, 4),
``HIGH_WATER`` (10), ``PAIRS_OUT``, ``PAIRS_ABORTED`` and ``PAIRS_ABANDONED``
(0), ``MISMATCHES`` and the records of lines 42 to 75, with the pair of the
line after each wrong number lost. No RTL was changed. The fault is kept as
``tests/faults/m1_flush_link2_slice.patch``, a ``[[fault]]`` that must fail
``bench:run/test=errors``, and CI now runs ``signoff run --only faults`` at
the top.

Runs, 2026-12-29, on the working tree of the commit that adds the part
(Verilator 5.046):

- The part alone (``+test=flush_links``): BENCH PASS at 635 us, 1.56 s.
- The ``errors`` run with the fault: ``FLUSH_LINK2 reads 192, expected 3``,
  BENCH FAIL. Without it: BENCH PASS at 780 us, 2.0 s.
- ``signoff run signoff/badajoz.toml --only faults -j 8``::

    PASS  faults       14 of 14 items passed, 337 s

- ``signoff run signoff/badajoz.toml --only lock,design,bench,coverage,mutants
  -j 8`` (run beside the probe below, so its times are long)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        20 of 20 items passed, 109 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 505 s

  The survivors are those of run V's draw (1, 3, 9 and 24; control 99, 100
  and 102).
- ``signoff run signoff/badajoz.toml --only bench -j 8`` alone: 20 of 20
  items; the twelve runs' Verilator wall times add up to 32.5 s (the
  ``lock`` run 17.3 s of it, against 12.3 s in a run before the change,
  from load alone), against 22.6 s before the change.

Probe of the other counter registers
------------------------------------

The same fault was planted in each other counter register of the select in
turn (``totals[k*31 +: 32]`` for ``totals[k*32 +: 32]``, k = 1 to 8; k = 0
is the same slice), and all twelve runs were simulated with each, seed 1:

.. list-table::
   :header-rows: 1

   * - k
     - register
     - runs that fail
   * - 1
     - ``PAIRS_ABANDONED``
     - ``stall``
   * - 2
     - ``PAIRS_ABORTED``
     - ``golden``, ``lock``, ``resets_link_core``, ``resets_ring_all``,
       ``lines``, ``stall``
   * - 3
     - ``HIGH_WATER``
     - ``golden``, ``lock``, ``resets_link_core``, ``lines``, ``stall``,
       ``errors``
   * - 4
     - ``FLUSH_LINK0``
     - ``lines``, ``errors``
   * - 5
     - ``FLUSH_LINK1``
     - ``errors`` only (the new part)
   * - 6
     - ``FLUSH_LINK2``
     - ``errors`` only (the new part; fault m1)
   * - 7
     - ``FLUSH_LINK3``
     - ``lines``, ``errors``
   * - 8
     - ``PARITY_ERRORS``
     - none

With k = 8 the register reads bits 23:0 of the parity error count shifted
up eight places over bits 31:24 of ``FLUSH_LINK3``. No input at the ports
makes a line-buffer parity error, since the SRAMs return what was written,
and bits 31:24 of ``FLUSH_LINK3`` need 2^24 flushes, so no short run can
show that fault. It is listed as a weakness in the README.
