Antenna ECO for release 1.1, and the stopped run M
==================================================

Release 1.0 (run K) fails ``make antenna-strict`` on three line-buffer SRAM
inputs, and its sign-off's antenna count skipped every partition input,
because the partition's abstract had no antenna properties. Release 1.1 is
to be release 1.0 with the antenna stage done again on the same eco
database. No RTL, timing constraint or floorplan changes, and the
partition's layout and the top's stages up to eco stay run K's. Its release
run (run M) was stopped in the top's sign-off on three open nets, described
at the end of this record, so release 1.1 has not been made.

Antenna properties of the abstracts
-----------------------------------

``flow/common/antenna_lef.py`` writes each signal pin's antenna properties
into the LEF from the level's routed database (integration notes, section
Antenna properties). The partition's abstract with them,
``sdi_link_antenna.lef``, is read by the top's antenna stage, by its
sign-off and by the hand-off. The top's stages up to eco still read the
abstract without them, so that they rebuild release 1.0's layout. On run K's
partition, 64 of its 139 signal pins reach gates. The top's hand-off LEF
gives 204 of its 396 signal pins a gate area, 171 of them through the
partitions.

``make check-lef`` now holds every figure to the database. A first version
of the writer left out the router's patches on 62 of the partition's metal
figures (0.0609 against 0.1459 um2 on Metal2 for most of them), and the
check found them. On the preview of the ECO both levels pass with no
difference::

   ok   antennas: 396 signal pins held to the database ... ANTENNAGATEAREA 204 (0.00%),
        ANTENNAMAXAREACAR 256 (0.00%) ...
   check_lef badajoz: 9 items, 0 failed: PASS
   check_lef sdi_link: 9 items, 0 failed: PASS

With the partition's properties in place, sign-off's antenna check no
longer notes the partition inputs as skipped (run K: "not checked, for want
of ANTENNAGATEAREA in the LEF: the inputs of sdi_link").

The antenna stage
-----------------

The stage reads the eco database and, in rounds, puts a fix on the free
sites next to each gate pin that is within 10% of its limit by the router's
count. The router's ratio of a pin is taken with three additions:

* the partition inputs' gate and diffusion areas, given to the partition's
  master from its antenna abstract;
* the macro's own ratio behind each SRAM and partition input
  (``ANTENNAMAXAREACAR``), which ``check_antennas`` leaves out;
* a factor of 2.1 for a gate that shares its net with a macro input. On
  run L the strict deck read ``place16035/A`` on ``net16035`` at 204.9
  against the router's 99.2 on Metal2, because the SRAM's gate joins its
  pin's metal only on Metal3 and the router shares that Metal2 with it
  (run record r28, largest ratio 2.09).

The margin of 10% follows the measurement of run record r28. Over every
gate that both report, the deck reads nets without a macro input at most
2.55% above the router from a ratio of 150 up.

A pin still over after its diode had one that joins above the layer that
is over, because the sites beside its trunk are taken. Such a pin gets an
``sg13g2_buf_4`` beside it instead, which drives the pin alone and takes
the long net on its own input, and the diode is taken off. On the preview
(run K's eco database through the stage at commit c4e71f2, eight threads,
47 minutes beside other runs):

.. list-table::
   :header-rows: 1

   * - round
     - pins within 10% or over
     - diodes
     - buffers
     - nets routed again
   * - 0
     - 53
     - 53
     - 0
     - 4,155 (with the 4,122 SRAM nets, against DRT-1010)
   * - 1
     - 10
     - 7
     - 3
     - 9
   * - 2
     - 2
     - 2
     - 0
     - 2
   * - 3
     - 1
     - 1
     - 0
     - 1
   * - 4
     - 0
     -
     -
     -

The pins of rounds 1 to 3, apart from the three buffered ones, were new,
on nets that the first round routed again. The three buffers replaced
diodes that left their pins over:

.. list-table::
   :header-rows: 1

   * - pin
     - ratio after the diode
     - buffer, from the pin
   * - ``u_compare.actual[88]`` D
     - 617.84 on Metal2
     - 37.67 um
   * - ``u_lb7`` ``A_ADDR[6]``
     - 130.85 on Metal2, with 72.51 in the macro
     - 36.30 um
   * - ``u_lb7`` ``A_ADDR[3]``
     - 198.22 on Metal2, with 21.47 in the macro
     - 33.95 um

Every other diode left its pin under the margin, so by the router's count
each joins at or below the layer that was over. 60 diodes and 3 buffers
stay, and no pin is within 10% of its limit. The buffers' new nets were
left unrouted, which the stage did not check (see the end of this record),
so the three pins that they drive had no wire to count.

First preview
-------------

A first preview without the factor for shared nets left no pin near its
limit by the router's count, and the strict deck then passed with 18
markers within its old tolerance of 1.1. All 18 were ``place16035/A`` at
204.9 to 208.4, which led to the factor above. The strict check now holds
every ratio to the kit's limit of 200.

Changes from release 1.0
------------------------

``make layout-changes`` compares release 1.0's top (run K) with run M's, as
a flat XOR of every layer and a comparison of the DEFs. Run M's layout
lacks the wires of the three buffers' nets, so a fixed run will differ from
it on those nets.
On the release's GDS and DEF it took 7 minutes on three threads (peak 2.6 GB)::

   master                            added    removed      moved    resized
   sg13g2_antennanp                     60          6          0          0
   sg13g2_buf_4                          3          0          0          0
   sg13g2_fill_1 to sg13g2_fill_8      451        474          0         25
   pins: 398 old, 398 new, 0 changed
   nets: 45295 old, 45298 new, 3 added, 0 removed, 59 with changed connections,
         501 with changed routing
   special net VDD: same (63828 elements)
   special net VSS: same (65514 elements)
   layout-changes: FAIL, 6 components removed (antenna_diode_0_0, ...)

The verdict fails by design of this ECO, not of the layout. The antenna
stage starts again from the eco database, so the six diodes that release
1.0's own antenna stage placed are gone, and the verdict passes only on
additions. No other placed cell moved or changed its master, and the fill
cells took exactly the sites that the changed cells freed (0 um2 left empty
or taken twice).

.. list-table::
   :header-rows: 1

   * - layer
     - XOR area (um2)
     - markers
   * - Activ
     - 457.3
     - 999
   * - GatPoly
     - 635.3
     - 954
   * - Cont
     - 14.6
     - 570
   * - Metal1 (and Metal1.pin)
     - 73.6 (20.4)
     - 114 (66)
   * - Via1
     - 5.0
     - 140
   * - Metal2
     - 2,092.2
     - 870
   * - Via2
     - 37.9
     - 1,059
   * - Metal3
     - 2,887.6
     - 769
   * - Via3
     - 15.3
     - 425
   * - Metal4
     - 1,997.3
     - 442
   * - Via4
     - 15.8
     - 438
   * - Metal5
     - 1,416.3
     - 246
   * - TopVia1
     - 0.4
     - 2
   * - TopMetal1
     - 13.7
     - 1
   * - Recog.diode
     - 124.8
     - 120

The wells, the implants, the SRAM and boundary layers, every pin layer
other than Metal1.pin and every text layer are unchanged. GatPoly changes
because each fill cell holds a dummy poly and a diode none. Of the 501 nets
with new routing, most are SRAM nets that the first round routed again,
and seven are ``cclk`` tree nets. One of them (``clknet_1_0_0_cclk_gated``)
has a new diode, and the router moved the other six to make room.

.. image:: badajoz_eco.png

Run M
-----

``make signoff RUN=M`` ran from a clean clone of commit c4e71f2 with an
empty build folder, from 15:32 UTC on 2026-12-26.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - partition, synthesis to abstract
     - 14 minutes
     - DEF identical to run I's, as in release 1.0
   * - partition, sign-off
     - 23 minutes, beside the top's build
     - SIGNOFF OPEN, 28 passed, mutants open
   * - top, floorplan to repair
     - 30 minutes
     - placement DEF identical to run K's
   * - top, route stage
     - 45 minutes
     -
   * - top, eco stage
     - 90 minutes
     - its parasitics identical to run K's apart from their date
   * - top, antenna stage
     - 41 minutes
     - the rounds of the preview, setup +0.298 ns and hold +0.016 ns
   * - top, final and GDS
     - 1 minute
     - DEF identical to the preview's

The top's sign-off had passed 19 checks, antenna among them with no
partition input left out, when routing failed::

   FAIL  routing      5 of 6 items passed, 1223 s
         fail opens: 3 of 45298 signal nets open: antenna_fix_1_3_net
         (u_compare.actual[88]$_DFF_P_/D on Metal1 at 2308.247 1540.120 um does not
         reach antenna_fix_1_3/X), antenna_fix_1_8_net (...), antenna_fix_1_9_net (...)
   FAIL  parasitics   0 of 3 items passed, 268 s

Slack and electrical were open only on their two tool rows, with the same
figures as run K (183 ports; -0.561, -0.456 and -0.375 ns), so both rows
stay. The run was stopped at 19:37, before drc, lvs, the strict check and
the project's scripts had ended, and no hand-off view was written.

The cause is the order of the stage's steps. The buffers and their nets
were created before ``global_route -start_incremental``, so the router's
callbacks never saw the new nets, and a net without a wire has nothing to
take off that would mark it. The diodes' nets were routed because their
wires were taken off after the router had started. The stage now starts the
incremental router ahead of its edits, and stops if any net that it changed
is left without a wire (commit 527a3f7). A preview of the fixed stage on
run K's eco database took a different first round, and in its second round
it put a buffer on a ``cclk`` tree net (``clock_delay23243/A`` on
``clknet_1_0_0_cclk_gated``, 197.64 on Metal4 after its diode). A clock tree
must not get a buffer there, so a clock net's pin now keeps its diode and
is listed at the end of the stage (commit after 527a3f7). That stage has
not been run through to a sign-off. The next release run must start from a commit at or
after 527a3f7 and be followed by the comparison above.

The release run that followed, run N from commit 260c36b, is in run record
r30.
