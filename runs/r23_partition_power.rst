Partition power of runs G and I
===============================

The partition's workload power at sign-off fell from 15.32 mW on run G to
14.30 mW on run I. Nearly all of it is in the clock network, and there in
the delay cells that the clock tree stage adds in front of early branches:
run G's layout holds 764 of them and run I's 537. The activity is the same
in both.

Run G's partition was built again from commit 6f7f3a3 in a scratch build
folder (``make gds-sdi_link abstract-sdi_link``) and its power check run
alone (``signoff run signoff/sdi_link.toml --only power``). It gave
15.3211 mW and a cell area of 187,843 um2, both equal to run G's recorded
figures, so the rebuild is taken as run G's layout. Both reports are of the
run ``test=workload`` from 0 to 155,141 ns at the typical corner::

   run G:  15.32 mW on the run test=workload, mode func, corner typ_1p20V_25C
   run I:  14.3 mW on the run test=workload, mode func, corner typ_1p20V_25C

Groups
------

Figures in mW, from sign-off's power reports (``instances.tsv`` summed by
the groups of ``clocks.log``).

.. list-table::
   :header-rows: 1

   * - group
     - run G
     - run I
     - change
   * - clock network
     - 8.421
     - 7.398
     - -1.023
   * - registers
     - 5.293
     - 5.309
     - +0.016
   * - combinational
     - 0.713
     - 0.703
     - -0.010
   * - macros
     - 0.894
     - 0.892
     - -0.002
   * - total
     - 15.321
     - 14.302
     - -1.019
   * - internal, switching, leakage
     - 12.254, 3.064, 0.003
     - 11.372, 2.927, 0.003
     - -0.882, -0.137, 0.000

The registers' rise is the run start history of ``link_clocks``, six
flops in place of one (2.97 uW each).

Activity
--------

The two activity files were compared pin by pin. The clock ports and the
gated link clock (``u_lclk_gate``) toggle at the same rates in both, and
the 1,453 registers that the two netlists share have equal toggle counts
and high times. The held run start changes nothing in this workload, and
the bench's change to the lock run does not reach it. The difference lies
in the layout alone.

Delay cells in the clock tree
-----------------------------

Run I's clock network holds 226 fewer cells, and 227 fewer of them are
``clock_delay`` cells (``sg13g2_buf_4``) from the skew balancing of the
clock tree stage. The tree builder's own buffers changed by 0.04 mW.

.. list-table::
   :header-rows: 1

   * - delay cells
     - run G
     - run I
   * - on cclk
     - 396 (1.660 mW)
     - 88 (0.409 mW)
   * - on lclk
     - 368 (1.132 mW)
     - 449 (1.399 mW)
   * - total
     - 764 (2.791 mW)
     - 537 (1.808 mW)

The clock tree logs show the same split::

   run G:  lclk balance round 1: target 2.459 ns, 349 delay cells
           cclk balance round 1: target 1.310 ns, 396 delay cells
   run I:  lclk balance round 1: target 2.481 ns, 334 delay cells
           cclk balance round 1: target 1.337 ns, 88 delay cells

In run G, 380 of the 396 cclk cells sit in front of a single register
each. In run I, 13 cells in front of whole leaves or groups of leaves
delayed most of the early registers, and 64 sit in front of single
registers.

Cause
-----

The balancing decides on a subtree from its latest arrival as it stood
before the round, because that figure is cached, but it reads each
register's arrival again after the cells inserted so far in the round. The
round's first cell on cclk goes in front of ``delaybuf_0_cclk``, on the
net of the root lift buffer, where a ``sg13g2_buf_4`` input replaces a
``sg13g2_buf_16`` one. That net's load falls from 0.06 to 0.04 pF, and the
other branch of the root (``clkbuf_regs_2_cclk``) then arrives earlier. A
scratch session on run G's placed database repeated this step:

.. list-table::
   :header-rows: 1

   * - arrival, slow corner
     - before the first cell
     - after it
   * - ``clkbuf_regs_2_cclk/A``
     - 0.212 ns
     - 0.195 ns
   * - ``u_ebuf.u_prefetch.store[295]/CLK``
     - 1.215 ns
     - 1.188 ns

Against a target of 1.310 ns that register moves from 0.095 ns early,
inside the 0.1 ns threshold, to 0.122 ns early, past it. Before balancing,
379 of run G's 571 cclk sinks lay between 0.073 and 0.1 ns ahead of the
target. Their leaves were passed as balanced, and each of their registers
was then found early and given a cell of its own. On run I, 471 of the 576
cclk sinks lay 0.1 to 0.15 ns ahead, so whole subtrees were delayed. On
lclk, run I needed more cells in the second and third rounds (115 against
19), and its count rose by 81.

The RTL change of the held run start (8,072 to 8,078 cells after
synthesis) moved placement and the trees enough to shift where the bulk of
each tree fell against that threshold. The delay cell count, and with it
about 1 mW of the partition's power, therefore depends on small placement
changes and not on the design's activity. The top's workload power fell by
about 4.05 mW (116.97 mW on run G, about 112.9 mW on run I), of which the
four partitions give 4.08 mW.

Arrivals read once per round
----------------------------

A scratch copy of the balancing that reads every register's arrival once
before a round, on the same placed databases, would add 68 lclk and 52
cclk cells on run G and 71 and 29 on run I, against 764 and 537 in the
layouts. These counts were the only thing taken from it. Its skew, timing
and power were not taken through the flow, and the flow is unchanged by
this record.

Not run
-------

Only the power check ran on the rebuilt run G. Its flow report gave setup
+0.225 ns and hold +0.033 ns on the flow's extraction, with no routing
violation. The rebuild's OpenROAD stages ran on eight threads, because the
flow's setup sets its own thread count over the command line's. Run I's
layout was not powered with run G's activity. Each activity file is
simulated on its own layout's netlist, and since the registers and clocks
already agree, such a swap would differ only in the names of buffers.
