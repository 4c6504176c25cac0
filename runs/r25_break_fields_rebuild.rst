Break fields in the error record, and the top rebuilt
======================================================

The error record's bits 43:40 were specified as "link k's line was
truncated", which no pair could set: a truncated line reaches the release
as a status entry before pop 960, which aborts the pair, and an aborted
pair's status entries are not popped. The interface specification now
names, in an aborted pair's record, each link that broke the pair (bits
43:40) and the kind of each break (bits 54:47: tag out of place, truncated,
ended early, reset). The release unit forms the break in the cycle of the
abort, and it reaches the record with the abort, or with the pair's status
when the reader already holds the pair. The partition's RTL is unchanged,
so its run I layout stands. The top was built again from an empty folder
on the new RTL (run J).

The held core clock
-------------------

The bench's lock run holds ``cclk`` for 400 ``lclk`` cycles inside a
released line, so that every buffer fills and truncates. On the first
version of the break fields it failed::

   BENCH ERROR at 390821.000 ns: record 13 is 0040580007ffc000,
   expected 0000500000000000 under mask fffffffff0003fff

The record named link 3 as ended early, although its buffer was full. When
the core clock runs again, a buffer's head is refilled from its macro a few
cycles after its count has crossed, so the high buffers of the other links
aborted the pair while link 3 still showed no entry. A high buffer now
aborts a pair during pop only once the pops have waited 16 ``cclk`` cycles
for an entry. With that, the pops go on after the held clock, and the pair
is aborted on the truncated status entries, with all four links named as
truncated (``002adf0007ffc000``), as the revised rule in the specification
gives. A link that stops delivering still aborts the pair, 16 cycles
later.

Antenna repair on the detailed routes
-------------------------------------

The top's route stage stopped twice after detailed routing, in the
router's own antenna repair::

   [INFO ANT-0002] Found 92 net violations.
   [INFO GRT-0012] Found 92 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, ...)

The first stop came with three rounds of diodes and jumpers, the second
with one round of jumpers (which left all 92 nets over their ratio) and
then diodes. Eleven of the 96 pins over their ratio are inputs of the
line-buffer macros, which run I did not have. The route and eco stages now
place a diode beside every pin that ``check_antennas`` reports, at the gate
for a cell and at the pin for a macro, legalize only the diodes with every
other cell locked, take the wires of their nets off and route again. On
run J the first round placed 96 diodes on 92 nets and left 3 nets over
their ratio, and the second round placed 3.

Run J
-----

The top was built by ``make all`` from an empty folder in a separate
worktree of the repository, on the RTL of commit 40c6dee and the route and
eco stages of commit 0f9e053, with the partition's run I products copied
in. Synthesis to the repair stage took 26 minutes. The route stage's last
attempt took 54 minutes (a detailed route of 22 minutes and three antenna
rounds), after two attempts of 34 and 32 minutes that stopped, and the eco
stage took 75 minutes. Every OpenROAD stage ran on eight threads.

The eco stage's first antenna rounds placed 65 diodes on 55 nets, then one
diode twice on ``raster_data[88]``. Its last rounds ended with two nets
over their ratio::

   raster_data[88]14978 on Metal2 at u_compare.actual[88]$_DFF_P_/D
     (ratio 619.17, at most 200.00)
   net23410 on Metal3 at output17214/A (ratio 248.39, at most 200.00)

A diode beside the pin did not protect either run on three tries, and how
the router joined the diodes was not examined. Both stay open in the
pending list, and an ECO on the routed database is the next step.

Sign-off of run J
-----------------

The top's sign-off ran in three parts, all ``--only`` and so PARTIAL: the
RTL checks (lock, design, bench, coverage, mutants, faults) while the
layout was built, then drc in one run and every other check in another,
side by side, with ``--record``. A whole run with drc is still to come.

The RTL part (commit 0f9e053) passed lock, design, bench, coverage,
mutants and faults. The layout part ended::

   FAIL  antenna      0 of 1 items passed, 73 s
   OPEN  electrical   18 of 19 items passed, 201 s
   OPEN  slack        36 of 39 items passed, 207 s
   PASS  power        8 of 8 items passed, 543 s
   PASS  gatesim      24 of 24 items passed, 546 s
   PASS  routing      6 of 6 items passed, 1104 s
   PASS  ir           2 of 2 items passed, 1616 s
   PASS  lvs          12 of 12 items passed, 2207 s
   OPEN  levels       0 of 1 items passed, 0 s
   ERROR goals        2 of 3 items passed, 0 s
   figures: synth_cells=39633 die_area_um2=1.009e+07 cell_area_um2=7.5489e+05
     power_mw=112.64 setup_slack_ns=0.29794 hold_slack_ns=-0.56084
   SIGNOFF FAIL badajoz (not signed off): 19 passed; failed: antenna, goals;
     open: slack, electrical, levels

The antenna row of the pending list was written after that check had run,
and goals misses only the bench figure, which the RTL part measures. The
die-area goal passes (10.09 mm2). Slack and electrical are open on their
two tool rows alone, and levels while the partition is OPEN.

The top's mutant sample now meets its bar: the bench with the abort-kind
cases leaves survivors 2, 8, 21 and 23 of the 30, so its pending row was
removed. The partition's sign-off at commit cee04fa, on the bench with
the same cases, is OPEN on mutants alone (24 of 30).

Flat setup fell from +0.339 to +0.249 ns. The worst path is now the
release's pop count fed from a partition's head count
(``u_link2/u_ebuf.u_prefetch.count[1]`` to ``u_release.pops[7]``). The
RTL change hangs the wait counter's clear on the pop decision, one more
load on that net, and the placement moved with the new logic; the path's
cells were not compared with run I's. It still meets the period.

.. list-table::
   :header-rows: 1

   * - figure
     - run I (r22)
     - run J
   * - top cells in the final netlist
     - 44,910
     - 45,074
   * - top setup, flow's final extraction
     - +0.483 ns
     - +0.700 ns
   * - top setup, sign-off, func slow
     - +0.339 ns
     - +0.298 ns
   * - top functional hold, sign-off
     - +0.039 ns
     - +0.036 ns
   * - flat setup, func slow
     - +0.339 ns
     - +0.249 ns
   * - flat hold, fast
     - +0.038 ns
     - +0.036 ns
   * - link data hold in shift mode, flat (slow, fast)
     - +1.591, +0.601 ns
     - +1.591, +0.601 ns
   * - cclk insertion and skew (slow)
     - 4.182, 0.360 ns
     - 4.120, 0.442 ns
   * - scan shift, top
     - 31,820 bits in 2,158 cycles
     - 32,467 bits in 2,196 cycles
   * - idle-to-full power ratio
     - 2.13%
     - 2.11%
   * - top antennas
     - none over
     - 2 nets over
   * - top drc
     - not ended
     - not ended (front, wells and two extra decks without a marker)

Not run on run J: a whole top sign-off with ``--record`` in one run, and
the release build from a clean checkout. The partition's layout, its
pictures and its figures are run I's.
