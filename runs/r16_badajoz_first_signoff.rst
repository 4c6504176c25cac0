First full sign-off of the top on the bounded route
===================================================

The bounded route of run record r15 (commit f6f4745, 12 passes and one
antenna round, 4,351 router markers left) was taken through fill, extraction
and GDS, and ``signoff run signoff/badajoz.toml`` ran in full on it with six
cores. It took 93 minutes, most of it in drc, and ended SIGNOFF FAIL: 19
checks pass, levels is open (the partition's run is OPEN) and twelve fail.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - routing, drc, lvs, antenna
     - 2,412 rule violations in the routing check, 291 shorts, 15 shorts
       in lvs, 5 antenna nets
     - the route that did not converge over the upper macro row (r15)
   * - slack
     - setup -2.457 ns (func, slow), hold -0.090 ns (func), -0.565 ns (shift)
     - detours of the same route; in shift mode the link data hold at the
       partitions' pins (see below)
   * - electrical
     - 69 slew and 75 capacitance misses at the slow corner; 184 ports
       without a buffer
     - the route, and the partitions' own port buffers, which the abstract
       hides
   * - equiv, rtl
     - scan_out[16] to scan_out[19] and 5,426 registers differ
     - the top's scan was not listed as inserted
   * - crossings
     - 362 crossings with no entry
     - the top's crossing list was missing
   * - constrained
     - scan_out[0] to scan_out[15] unconstrained in both modes
     - the partition's views had no arc to scan_out, because they were
       written with scan_en held low
   * - gatesim
     - 2 of 24 items pass; every run from all ones passes, 20 of 24 fail
       from random power-up states
     - not yet found (see below)
   * - record
     - no row in runs/signoff.csv
     - the run was not recorded

These pass: lock, design, size, structure, bench, placement, grid,
parasitics, corners, coverage, macros, clocks, exceptions, sdc, power (116.0
mW), ir, mutants, goals and faults.

Fixes
-----

Scan is now listed as inserted, with scan_en held low. The top's crossings
are listed in ten groups, and the crossings check passes with them on this
layout. The partition's views are written with the scan ports free, and gain
the scan_out arcs.

Two misses come from reading the partitions as abstracts, and each has a
project check in its place. The 188 top ports wired straight to a partition
meet exactly one buffer inside it (``make partition-ports``). In shift mode
the top takes the link data's budget against an lclk that has no registers
at the top, while inside the partition the same budget meets hold by 0.60
ns. Flat timing, which reads the partitions' netlists, finds no link data
path among the worst hold paths in shift mode, and a scan flush of the
partition with the link data at X shifts every chain clean (``make
scan-shift-link-x``), so the link data reach no shifted bit.

Gate-level simulation from random power-up states
--------------------------------------------------

The gate-level failures depend on the power-up state alone: with the
testbench's own seed changed and every register starting at one, all runs
pass, and with only the reset synchronizers' flops starting at one, every
failing run passes. A reset synchronizer's output flop that powers up low
holds its reset asserted from time zero, so the testbench's reset gives it no
falling edge. The partitions are simulated as their RTL at the top, where a
flop with an asynchronous reset clears only on an edge of its clock or of its
reset, and the flops behind a clock gate that is closed during reset see
neither. They keep their power-up values: the link counters behind the link
clock gate (LINES read 29,085 before the analysis run), the elastic buffer's
write side (FLUSH_LINK2 read 21) and, with the top's core clock gate closed
as well, its read side (no release, error records zero). The silicon clears
these flops on the level of the reset, so the layout is not at fault, but the
sign-off simulation is.

Opening each clock gate while its own domain is in reset (the link gate in
``link_clocks.v``, the core and ring root gates in ``top_ring.v``) gave 96 of
96 passing runs on both netlists from all ones and seeds 1 to 3, and 528 of
528 from seeds 4 to 25, against 200 of 264 failing before. That simulation
took the partition's RTL with the change and the top's netlists edited by
hand to match, since the change needs both levels synthesized and laid out
again. The twelve planted review faults still fail their runs with it. The
change is not made yet, so gatesim stays open.

Project measurements on the same layout
---------------------------------------

Run with sign-off's extracted parasitics of the top and of the partition.

.. list-table::
   :header-rows: 1

   * - measurement
     - result
   * - clock report
     - PASS: lclk insertion 2.653 ns, skew 0.258 ns, capture skew 0.181 ns;
       cclk insertion 4.793 ns, skew 0.618 ns block-wide
   * - link capture slack
     - PASS: setup 2.090 / 2.189 ns, hold 1.522 / 1.942 ns (slow / fast)
   * - flat timing
     - FAIL: setup -2.624 ns (func, slow), hold -0.132 ns; the release path
       into every partition meets setup and hold
   * - power ratio
     - PASS: idle 2.15% of full load (cells)
   * - scan shift at the top
     - PASS: 20 chains, 31,756 bits
