Clock ECO on run U
==================

Run U's final layout misses two clock targets of the specification at the
slow corner (``make clock-report``): the link capture skew is 0.368 ns
against 0.3 ns in every link, and the cclk skew is 0.868 ns against 0.7 ns.
Both come from ``balance_clock`` deciding delay cells on estimated wires.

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

``flow/badajoz/clock_eco.tcl`` takes out the pair's four delay cells and the
six north-band cells, puts two ``sg13g2_buf_4`` at the root of the ungated
branch, sizes the delay cells ahead of the u_link3 and u_link0 pins to
``sg13g2_buf_8``, and gives eight synchronizer scan inputs a
``sg13g2_dlygate4sd2_1``, because the later clock took their shift paths
below hold at the fast corner (-0.009 ns without it).

Results
-------

The stages were run on copies of run U's ``route.odb`` and ``antenna.odb``,
filled as the final stages do, and extracted as sign-off extracts (the
partition's extraction of run U reproduces sign-off's file).

=========================  ========  ========
figure                     run U     ECO
=========================  ========  ========
capture skew, every link   0.368     0.130
lclk skew                  0.477     0.477
cclk skew                  0.868     0.590
cclk insertion             4.028     3.914
capture setup slow/fast    1.980     2.114 / 2.236
capture hold slow/fast     1.615     1.615 / 1.962
flat setup WNS slow        0.243     0.248
flat hold WNS slow         0.127     0.125
flat hold WNS fast         0.043     0.031
=========================  ========  ========

Both detailed routes ended with no violations and no antenna violation. The
clock-path slew passed on the first trial of the top, before the scan hold
cells were added.

The fast hold figure is now ``captured[3]`` SCD from ``descrambled[13]``
(0.031 ns), since the flop's clock is 0.28 ns later. It is still met, but a
delay cell on that scan input was not tried. The clock-path slew of the
second trial, the partition's new Liberty views and the top's abstract
timing, sign-off, DRC and LVS were not run. The floorplan check's failure on
``_22264_`` is a placement finding (``check-floorplan`` reads
``place.odb``), so the ECO does not clear it.
