The top routed: logic between the macro rows
============================================

The bounded route of run record r15 stalled over the upper macro row, where a
third of the top's logic had been placed north of the row and 1,039 nets
crossed it over the line buffers. The SRAMs' Metal4 supply pins leave the
router too little room there.

Placement
---------

A placement blockage over the north band, from y = 1,890 um to the die's
north edge, now holds during global placement and is removed after it. The
logic stays between the macro rows, and only the raster port buffers and the
repair buffers of the nets that cross the row stand north of it. Setup at
placement went from -0.026 to +0.077 ns (commit 03273e8), and on the
routed layout 341 nets cross the upper row.

TopMetal1 in global routing
---------------------------

The first global route of this placement also removed every other TopMetal1
track, which the kit lays 2.28 um apart, below the layer's width plus
spacing. It had no overflow, but most tiles then held no TopMetal1 track
beside the supply straps (0.5% of the layer used), the clock's long branches
went to Metal3 to Metal5, and the latest clock sink came 2.4 ns later than
estimated. Balanced to it, the tree reached 6.3 ns of insertion. The global
router now keeps the kit's tracks and gets half of TopMetal1 by its layer
adjustment, and the detailed route removes every other track as before
(commit 91ab7e0).

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - cclk on the routes before balancing (ns)
     - after three rounds (ns)
     - setup after the repair stage (ns)
   * - every other TopMetal1 track
     - 0
     - 3.512 to 6.274
     - 4.589 to 6.343
     - -0.634 (SRAM read paths)
   * - kit's tracks, TopMetal1 at half
     - 0
     - 3.605 to 4.478
     - 4.041 to 4.584
     - -0.121 (one scan input)

Detailed route
--------------

The detailed route converged in six passes and its antenna round (184 nets,
283 diodes) in four more, in 25 minutes on eight threads with the fill,
extraction and GDS.

::

   [INFO DRT-0199]   Number of violations = 32129.
   [INFO DRT-0199]   Number of violations = 6788.
   [INFO DRT-0199]   Number of violations = 5626.
   [INFO DRT-0199]   Number of violations = 157.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.

On the flow's own extraction (nominal rules) the final database reads setup
-1.277 ns and hold -0.333 ns. The worst setup paths are the mismatch log's
entry enables and the line-buffer writer's data enables, where two-input
gates of the smallest size now drive long nets (a nand2_1 on 0.14 pF, 1.15
ns). These nets were 1.4 ns faster on global-route parasitics.

Repair on the routed database
-----------------------------

The new eco stage extracts the routes, repairs design rules, setup and hold
on them, and routes every signal again on the updated guides. Routing only
the changed nets again failed: the router could not read back wires of some
SRAM pins' nets (DRT-1010, a non-orthogonal segment on Metal2), so every
signal wire is removed and the guides kept. The stage took 51 minutes on
eight threads: the repair added 131 buffers and 39 hold buffers and resized
78 cells, the route converged in seven passes, and its antenna round
(79 nets) in five more.

.. list-table::
   :header-rows: 1

   * - flow's extraction (nominal)
     - setup, slow (ns)
     - failing endpoints
     - hold, fast (ns)
     - antenna nets after the router
   * - after routing
     - -1.277
     - 44
     - -0.333
     - 7
   * - after the eco stage
     - -0.461
     - 7
     - +0.041
     - 5

Sign-off
--------

``signoff run signoff/badajoz.toml --record`` ran in full on the routed
layout before the eco stage (commit b1ea71a). While it ran, the eco stage
was added (commit a0b6cd3), and the layout it gives was built into a folder
of its own and judged by the same configuration with the checks that the
stage can change (``--only``). The full run took 108 minutes with six cores,
101 of them in drc.

::

   SIGNOFF FAIL badajoz (not signed off): 26 passed; failed: gatesim, antenna, slack, electrical; open: levels; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - check
     - full run, before the eco stage
     - eco stage, checks it can change
   * - slack, setup (func, slow)
     - -2.018 ns, 159 endpoints
     - -1.126 ns, 81 endpoints
   * - slack, hold (func)
     - -0.316 ns, up to 72 endpoints
     - met at every corner
   * - slack, hold (shift)
     - -0.565 ns, 174 to 232 endpoints
     - -0.565 ns, the 160 link data inputs only
   * - electrical, slow corner
     - 68 slew and 66 capacitance misses
     - 6 slew and 46 capacitance misses
   * - antenna
     - 7 nets
     - 5 nets
   * - routing, lvs, ir, power, clocks, constrained
     - pass
     - pass (ir 0.17%, power 116.88 mW)
   * - equiv, crossings, rtl, bench, coverage, mutants, faults
     - pass
     - equiv passes, the rest not rerun
   * - gatesim
     - 2 of 24
     - not rerun
   * - drc
     - pass in 101 minutes (sign-off notes that density was not checked)
     - not rerun

A second round, tried outside the flow
--------------------------------------

A second round of the eco stage on its own result, with 35% slew and
capacitance margins and a setup margin of 0.7 ns (about the gap between the
flow's nominal extraction and sign-off's slow corner), took 40 minutes. On
the flow's extraction it ended at setup -0.034 ns and hold +0.078 ns. Sign-off
(``--only antenna,electrical,slack``) found setup -0.736 ns on 9 endpoints,
all from the mismatch log's fill pointer to its entry registers, 9 slew and 8
capacitance misses at the slow corner (a repair buffer at the end of a long
wire, 3.6 ns), and 6 antenna nets. Neither this round nor its margins are in
the flow yet. The remaining paths run from one fill pointer bit through the
entry decode to the 16 entries of 45 bits (720 registers), which more rounds
of sizing do not shorten.
