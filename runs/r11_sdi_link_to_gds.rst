Link partition to GDS and its first sign-off
============================================

``sdi_link`` now runs through every stage: global placement, scan
stitching (r10), placement, clock trees, global route with antenna repair,
detailed route, fill and the GDS, with the abstract for the top written from
the final database. Each stage saves its database, and ``make gds-sdi_link
abstract-sdi_link`` takes about five minutes on 8 cores.

Clock trees
-----------

The tree builder gives ``lclk`` 1.6 to 2.0 ns and ``cclk`` about 1.0 ns. Four
buffers at the ``lclk`` port and one at the ``cclk`` port lift every sink
alike, until the mean insertion at the slow corner reaches the planned
figure. The ``lclk`` tree then had 0.49 ns of skew against the 0.5 ns
allowed, so delay cells now go in front of every branch whose latest sink is
early, from the root down, until each branch ends near the latest one
(``balance_clock``, the same procedure that balances the top).

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, slow (ns)
     - skew, slow (ns)
     - target
   * - ``lclk``
     - 2.21 to 2.60
     - 0.38
     - 2.0 to 2.5 ns planned, 4.6 ns limit, skew at most 0.5 ns
   * - ``lclk``, 40 capture flops
     -
     - 0.098
     - at most 0.3 ns
   * - ``cclk``
     - 1.19 to 1.32
     - 0.21
     - about 1.2 ns
   * - ``rclk``
     - 0.74 to 0.82
     - 0.08
     - none

Link capture
------------

Each capture flop's data path gets ``sg13g2_dlygate4sd3_1`` cells in front of
its ``D`` pin until its hold slack at the slow corner reaches 1.6 ns. Three
cells a bit did it. The cells are kept from later repair.

.. list-table::
   :header-rows: 1

   * - corner
     - setup before padding (ns)
     - hold before padding (ns)
     - setup after (ns)
     - hold after (ns)
   * - slow
     - +3.896
     - +0.248
     - +2.042
     - +1.773
   * - fast
     - +3.082
     - +1.256
     - +2.248
     - +1.983

The figures before padding are those of r08, on a shorter tree.

Sign-off runs
-------------

The first run on the routed partition failed eleven checks.

::

   FAIL  electrical   fail port_buffers: 83 ports meet logic with no buffer or pad between: analysis_run, buf_count[0], ...
   FAIL  slack        fail output_setup/func/slow_1p08V_125C: -0.053175 ns (at least 0), u_ebuf.u_prefetch.store[48]$_DFFE_PN0P_/Q to buf_line[6]
   ERROR power        the workload test=workload fails on the final netlist: BENCH ERROR at 7941.000 ns: scan_out is 00002 in functional operation

The ports now meet a buffer each (``buffer_ports``, and one by one for
inputs that it leaves out). The ``buf_line[6]`` miss came from a hold fix:
with a hold margin of 0.1 ns, repair put a 0.7 ns delay cell between the
prefetch register and the port, whose 1.0 ns budget could not take it. The
hold margin is now 0.05 ns and the setup margin 0.1 ns. ``scan_out`` is held
low in functional operation by an AND with ``scan_en`` (r10).

Runs 2 to 4 then failed on the slew of a few long nets at the slow corner,
where sign-off takes 12% more capacitance than the flow's extraction.

::

   run 2  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_framer.aligned[2]$_DFF_PN0_/D 2.643 ns (at most 2.507)
   run 3  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_framer.aligned[24]$_DFF_PN0_/D 2.517 ns (at most 2.507)
   run 4  fail slew/func/slow_1p08V_125C: 8 pins over; worst u_ebuf.write_data[50]$_DFF_PN0_/RESET_B 2.516 ns (at most 2.507)

In run 3 ``_07946_`` (``sg13g2_o21ai_1``) drove 0.15 pF of wire to its one
flop. Electrical repair now keeps a 20% slew and capacitance margin in
placement and 30% after global routing, which cleared that net. The reset
net of run 4 was repaired before the antenna diodes went on it. Antenna
repair now comes first after global routing and timing repair after it, and
diodes that land on a clock tree are replaced by jumpers (r13).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 5
   * - setup slack, worst (ns)
     - -0.053
     - +0.288
   * - hold slack, worst, fast (ns)
     - +0.005
     - +0.021
   * - clock skew, sign-off's own (ns)
     - 0.353
     - 0.257
   * - power, workload (mW)
     - not run
     - 14.34
   * - static IR drop (% of supply, 1% allowed)
     - not run
     - 0.57
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - standard cell area (um2)
     - 175,953
     - 184,646
   * - checks failed
     - 11
     - 1

Run 5 (with ``--record``, which wrote ``runs/signoff.csv``) passes every
check of the layout, timing and function. It ends SIGNOFF FAIL only because
the pending row ``sdi_link:electrical`` now covers nothing, and ``mutants``
stays open at 23 of 30 caught (76.7%, 85% needed). ``gatesim`` failed in runs
1 to 3 from registers of the top's RTL started at ones, and passes since the
testbench changed.

The scan shift simulation and flat timing with the top were not run.
