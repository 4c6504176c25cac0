Both levels rebuilt with the held run start
===========================================

Both levels were built again from RTL to GDS in an empty build folder, on
the RTL with the held link run start of r21 (run I), by ``make all`` at
commit 6b91f99 and, for the top's eco stage, commit eb56d59. The partition
took about ten minutes from synthesis to its abstract, and the top about
two and a half hours, 50 minutes of them lost to the eco stage's first
attempt. Every OpenROAD stage ran on eight threads.

The eco stage's last repair
---------------------------

The first attempt stopped in the last repair, right after two drivers had
been strengthened::

   strengthen: place14643/X sg13g2_buf_1 -> sg13g2_buf_2 (0.288 pF, limit 0.30)
   strengthen: place14692/X sg13g2_buf_1 -> sg13g2_buf_2 (0.279 pF, limit 0.30)
   eco, last repair: 2 drivers strengthened
   [ERROR EST-0104] inconsistent parasitics state

``replace_cell`` runs outside the resizer's incremental mode, so the two
nets stay marked as stale, and ``repair_design`` refuses to start on them.
The stage now estimates the parasitics again once a driver has changed
and reads the routes' extraction back over the estimates at both corners.
The second attempt, from the same routed database, strengthened the same
two drivers and inserted 10 hold buffers (12 cells changed). It reported
no net as routed again, because none of the changed cells' nets still held
a wire at that point. Detailed routing then routed them, and sign-off's
routing and lvs checks judge the result.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run G (r19, r20), RTL before the held start
     - run I
   * - partition cells after synthesis (sign-off's count)
     - 8,072
     - 8,078
   * - partition setup, hold (sign-off)
     - +0.179, +0.027 ns
     - +0.268, +0.038 ns
   * - partition power, workload (sign-off)
     - 15.32 mW
     - 14.30 mW
   * - partition cell area (sign-off)
     - 187,843 um2
     - 184,818 um2
   * - top setup, flow's final extraction
     - +0.657 ns
     - +0.483 ns
   * - flat setup, func slow
     - +0.436 ns
     - +0.339 ns (``u_lb_read.stage3[0]`` to ``slot1[99]``)
   * - flat hold, fast
     - +0.002 ns (``scan_in[19]``)
     - +0.038 ns (``history1[11]`` to ``history2[11]`` in each partition)
   * - release path into each partition
     - met
     - setup at least +1.963 ns, hold at least +0.895 ns
   * - cclk insertion, skew (block-wide)
     - 4.159, 0.420 ns
     - 4.182, 0.360 ns
   * - lclk insertion, skew, capture flops
     - 2.654, 0.289, 0.192 ns
     - 2.631, 0.200, 0.180 ns
   * - link capture setup slow / fast
     - 2.121 / 2.230 ns
     - 2.115 / 2.224 ns
   * - link capture hold slow / fast
     - 1.548 / 1.941 ns
     - 1.559 / 1.954 ns
   * - scan shift, top
     - 20 chains, 31,840 bits
     - 20 chains, 31,820 bits, PASS
   * - partition ports behind one buffer
     - 187 of 187
     - 187 of 187
   * - top setup, func slow (sign-off)
     - +0.436 ns
     - +0.339 ns (``u_lb_read.stage3[0]`` to ``slot1[99]``)
   * - top hold, func fast (sign-off)
     - +0.013 ns
     - +0.039 ns (``wr_data[167]`` into LB5)
   * - top hold, shift, link data inputs (sign-off, pending)
     - -0.574 ns
     - -0.561 ns (slow corner), 160 endpoints
   * - top power, workload (sign-off)
     - 116.97 mW
     - about 112.9 mW (55.72 mW in the instance report, and 14.30 mW for each partition)
   * - idle-to-full power ratio
     - 2.07%
     - 2.13%

Run G's figures are those of r19 and r20. The partition's workload power
is 14.30 mW, against the 15.32 mW of r18 and r19, whose cause was not
found.

Sign-off
--------

The partition's ``signoff run --record`` (six cores, 15 minutes) ends::

   SIGNOFF OPEN sdi_link (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

Its mutant sample is 24 of 30 with 19 of 20 in control logic, the same six
survivors as before under new numbers (10, 14, 15, 20, 21 and 29). The
control sample's survivors are 92 (the link clock gate's enable stuck at 1)
and 110 (the framer's restart stuck at 0 as the condition of its shift
register's clear).

The top's ``signoff run --record`` (ten cores, beside the project's
scripts) had every check but drc and levels done after 2 hours 10
minutes, when this record was written: 24 pass, and mutants, slack and
electrical are open on their pending rows only. Its drc, 88 minutes on
run G, was still running, so it has no verdict and has written no record
yet; its total power and cell area come with the record.

Mutants is 25 of 30 with the same five survivors as before (0, 2, 8, 21,
23). The two tool rows were tried again and are unchanged: port buffers
(183 ports) and shift-mode hold on the 160 link data inputs, at most
-0.561 ns at the slow corner. A run of the partition's own shift-mode
constraints on its final netlist and extraction, outside ``signoff``,
finds those inputs meeting hold by 1.59 ns at the slow corner and 0.60 ns
at the fast one.

Coverage, from ``signoff run --only coverage -v`` on the same checkout:
98.9% of lines and 98.8% of branches at the top, 98.2% and 97.3% in the
partition.

Project scripts
---------------

All nine pass on run I with sign-off's extracted parasitics: floorplan
check (partition 52.7%, top 52.1%), four-state check, scan shift (20 top
chains, 31,820 bits in 2,158 cycles, and the partition's 4 chains, 2,385
bits, also with the link data at X), partition ports (187 of 187), clock
report, link capture, flat timing and the power ratio, with the figures in
the table above. Flat timing::

   mode   corner   setup WNS   setup TNS  fails   hold WNS    hold TNS  fails  verdict
   func   slow         0.339       0.000      0      0.136       0.000      0  PASS
   func   fast         2.224       0.000      0      0.038       0.000      0  PASS
   shift  slow         4.415       0.000      0      0.136       0.000      0  PASS
   shift  fast         7.651       0.000      0      0.038       0.000      0  PASS

The ring's scan input, the flat view's worst hold on run G (+0.002 ns), is
no longer among the worst five paths.
