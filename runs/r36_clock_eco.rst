Clock ECO on run U: run V
=========================

Run U's final layout misses two clock targets of the specification at the
slow corner (``make clock-report``, run record r35): the link capture skew
is 0.368 ns against 0.3 ns in every link, and the cclk skew is 0.868 ns
against 0.7 ns. Both come from ``balance_clock`` deciding delay cells on
estimated wires. The clock trees are repaired by a ``clock_eco`` stage on
each level's routed database, so that the block keeps run U's placement and
routes apart from the changed clock nets. Run V is run U's layout with
these stages.

Capture skew
------------

In the partition, 38 capture flops sit each behind a ``sg13g2_buf_4`` delay
cell from the CTS stage's balance, while ``captured[3]`` and ``captured[4]``
stay on ``clkbuf_leaf_102``. On the placement estimate that leaf read slow,
and the capture skew was 0.180 ns. On the global routes it came 0.13 ns
faster and the leaves of the delay cells 0.09 ns slower (0.409 ns), and the
detailed routes kept it (0.368 ns)::

    lclk0 capture: 2.711 - 2.194 - 0.149 credit = 0.368

``flow/sdi_link/clock_eco.tcl`` moves the two flops onto the delay cells of
``captured[2]`` and ``captured[5]`` and routes the three clock nets again.
No cell is added, removed or moved.

cclk skew
---------

The 18 synchronizers ahead of the core gate take the ungated branch
(``cclk_regs``), 23 buffers on short wires, while the gated tree is mostly
wire. The branch ended 0.3 ns ahead of the gated tree, except the pair
``u_link_reset_sync`` stage1[0] and stage2[0], which carry two delay cells
each and held the branch's latest arrival near the balance target. The gated
tree alone measured 0.695 ns, set by six delay cells of the global-route
balance in the north band that feed their leaves across the upper macro row
(44 flops at 4.00 to 4.03 ns), and by the u_link3 and u_link0 cclk pins.

``flow/badajoz/clock_eco.tcl`` takes out the second delay cell of each of
the pair's two chains and the six north-band cells, puts two
``sg13g2_buf_4`` at the root of the ungated branch, sizes the delay cells
ahead of the u_link3 and u_link0 pins to ``sg13g2_buf_8``, and gives eight
synchronizer scan inputs a ``sg13g2_dlygate4sd2_1``, because the later clock
took their shift paths below hold at the fast corner (-0.009 ns without it,
on the trial routes).

Trials
------

Both stages were first tried on copies of run U's ``route.odb`` and
``antenna.odb``, filled as the final stages do and extracted as sign-off
extracts. That trial took all four delay cells of the pair out and gave the
capture skew 0.130 ns and the cclk skew 0.590 ns; the project's clock-slew
check passed on it, against the specification's 0.5 ns.

The first sign-off of the top with the stages (commit f3d29b1) failed
clocks: with all four cells out, the pair hung straight on
``clkbuf_2_2_0_cclk_regs`` over 0.6 mm, and their clock pins reached
168.65 ps against sign-off's clock transition limit of 150 ps at the typical
corner. Commit 594b631 keeps the first cell of each chain, which stands
beside its flop.

Run V
-----

The build folder of run U (commit 3df2d73), with the partition's final
layout and views moved to ``build/flow/sdi_link/route``, where the flow now
keeps them for the top's stages up to its antenna ECO. The flow's files
other than the new stages differ from 3df2d73 only in where they find those
views, so the stages up to ``route`` (partition) and ``antenna`` (top) were
marked up to date with ``make -t`` rather than run again. Then, on
2026-12-28: the partition's ``clock_eco``, ``final``, views and GDS from
14:52 to 14:57 UTC (commit f3d29b1), its sign-off from 14:57 to 15:10; the
top's ``clock_eco``, ``final`` and GDS from 15:59 to 16:05 (commit 594b631),
and its sign-off, the project's checks and the strict antenna check from
16:06 to 16:37, then the hand-off views and their checks to 16:45.

A comparison of the DEF components of run U and run V (fill cells left
out): in the partition none changed; at the top the eight cells taken out,
the ten added and the two resized are the only changes, and every other
placed cell stands where run U placed it (51,074 components against run U's
51,072).

=========================  =============  ==============
figure                     run U          run V
=========================  =============  ==============
capture skew, every link   0.368          0.130
lclk insertion, skew       2.729, 0.478   2.729, 0.478
cclk insertion             4.028          3.914
cclk skew                  0.868          0.636
clock-path slew, worst     0.418          0.349
capture setup slow/fast    1.980 / 2.179  2.114 / 2.236
capture hold slow/fast     1.614 / 1.962  1.615 / 1.962
partition setup, hold      0.190, 0.046   0.190, 0.031
top setup slow             0.243          0.247
top hold func fast         0.043          0.043
flat setup WNS slow        0.243          0.247
flat hold WNS fast         0.043          0.031
far resets setup, hold     1.577, 0.247   1.298, 0.247
link data shift hold       1.564 / 0.581  1.566 / 0.582
idle power ratio           2.38%          2.39%
top power                  119.38 mW      119.33 mW
=========================  =============  ==============

The cclk skew's worst pair is now ``u_lb_write.wr_data[302]`` (late
3.889 ns) against ``u_ring.u_link_reset_sync.stage1[0]`` (early 3.225 ns),
with 0.027 ns of common-path credit. The capture skew's is
``captured[37]`` (late 2.713 ns) against ``captured[2]`` (early 2.401 ns),
0.183 ns of credit.

The partition's and the flat timing's worst fast-corner hold is now
``captured[3]`` SCD from ``descrambled[13]`` (+0.031 ns), since that flop's
clock is 0.28 ns later than on run U. It is met; a delay cell on that scan
input was not tried.

Sign-off: the partition ends SIGNOFF OPEN (28 passed, mutants open, as on
run U) and the top SIGNOFF OPEN (28 passed; slack and electrical open only
on their two tool rows, levels open while the partition is). Every project
check passes except ``check-floorplan``, which fails on the same net
``_22264_`` as on run U: it reads ``place.odb``, which the clock ECO does
not change.

Run W: a clean build
--------------------

Run W is ``make signoff RUN=W`` from a clean clone of commit 594b631 with an
empty build folder, started at 15:59 UTC on 2026-12-28 and stopped at 18:01
in the top's antenna stage (an earlier start from commit f3d29b1 at 15:11
was stopped at 15:59 for the fix above). Its partition came out as run U's
and run V's: the same final DEF and netlist after its clock ECO. Its top
matched run U's through global placement (DEFs written from each stage's
database compared), and then:

- its bands stage made 374 band-edge copies, run U's 373. The stage looped
  over ``lsort -unique`` of the cells' handles, whose text holds their
  addresses in memory, so the order of the copies, and whether a copy was
  made or reused, could change between runs;
- its place stage, and every stage after it, differed from run U's. Run
  U's place stage run again from run U's own ``stitch.odb``, twice, gave
  run U's result exactly, so the place stage itself repeats;
- its eco stage ended at +0.144 ns of setup and +0.023 ns of hold against
  run U's +0.113 ns and +0.012 ns, and in its trees ``clock_delay35564`` to
  ``clock_delay35567`` were other cells: ``clock_delay35565``, for one,
  feeds ``clkbuf_2_1_0_cclk_gated_regs`` and not a synchronizer. The clock
  ECO as committed then would have removed the wrong cells without an
  error.

Changes that follow:

- the bands stage takes the cells in the order of their names. Two runs
  from run U's ``gpl.odb`` made the same 374 copies and the same DEF;
- each clock ECO stage first checks every cell that it names: the top's,
  the driver and the loads of each of eleven tree cells as run U's trees
  have them; the partition's, that both capture flops hang on
  ``clknet_leaf_102_lclk_gated_regs``. On run W's ``eco.odb`` given as the
  antenna database, the top's stage stopped at the first check
  (``clock_delay35565 is driven by clkbuf_1_0_1_cclk_gated_regs``). From
  run U's ``route.odb`` and ``antenna.odb``, the stages with the checks
  and the final stages gave run V's final DEF and netlist exactly at both
  levels.

So a clean build of main makes a top layout of its own from the bands
stage on, and its clock ECO stage stops there. That layout was not made in
this run, and its clock ECO has to be worked out on it.

Run X, ``make signoff RUN=X`` from a clean clone of commit 1bd4cd6 with an
empty build folder, started at 18:12 UTC on 2026-12-28. Its bands stage
wrote the same DEF as the two runs from run U's ``gpl.odb`` (374 copies).
Its global route had no overflow, and its repair stage ended at +0.058 ns
of setup and +0.050 ns of hold (run U's: +0.050 ns and +0.051 ns). At the
time of this record it was in the top's route stage. Its top clock ECO is
expected to stop at the stage's checks, since its trees are not run U's.
