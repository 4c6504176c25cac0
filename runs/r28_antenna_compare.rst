Strict antenna deck against the router's count
==============================================

The strict antenna check (``make antenna-strict``) lets a ratio up to 1.1
times its limit stand, on the grounds that the deck's drawn shapes and the
router's wire model differ by a few percent. That agreement had been read
on two nets. ``make antenna-compare`` measures it on every gate pin and
metal layer that both count from a ratio of 50, here on run L (the top's
GDS and the routed databases of both levels).

Method
------

``antenna_strict.py --report-above 50`` writes the deck copy with the
selection of Ant.b lowered to 50, and that of Ant.d to the same fraction of
its own limit (5). The rule descriptions keep the kit's limits, so the
verdict and the listed markers are those of a normal run, followed by one
line that counts the markers below the limit.

Each marker is one gate polygon. The instance at its centre is found in
the routed database, and the point is taken into the master's own
coordinates, where a table of the master's gates gives the input pin. The
table is extracted with KLayout from the same GDS (poly, contacts and the
metal stack, with the nets named by the cell's pin labels). A gate inside a
partition is mapped through the partition's own database and then to its
port. ``check_antennas -verbose`` on each level's database gives the first
cumulative area ratio of every metal layer of every gate pin. A layer whose
required ratio is above 200 is protected by a diffusion. Those layers are
left out, because the strict deck stops adding area once a diffusion joins.

``make antenna-compare`` took 24 minutes, nearly all of it in the deck,
which runs mostly on one thread although it is given three.

Results
-------

::

   22537 deck markers, 72 not mapped to exactly one input pin
         48  the highest Ant.b_Metal2 132.5 at (1934.66, 1782.53) in RM_IHPSG13_2P_1024x32_c2_bm_bist: ...
         24  the highest Ant.b_Metal2 118.2 at (410.27, 1750.69) in RM_IHPSG13_1P_1024x64_c2_bm_bist: ...
   antenna-compare: 2154 pin layers compared (1413 s)

The 72 unmapped markers lie on internal nets of the SRAM layouts, which
neither the router nor the SRAM LEF covers. Every other marker maps to
exactly one input pin. No via ratio reached 5, so Ant.d has nothing to
compare.

.. list-table:: deck / router - 1 on unprotected pin layers
   :header-rows: 1

   * - population
     - count
     - mean
     - median
     - p90
     - p99
     - max
     - min
   * - top, nets without an SRAM pin
     - 1,960
     - +1.44%
     - +0.99%
     - +3.11%
     - +7.25%
     - +12.59%
     - +0.15%
   * - top, nets with an SRAM pin
     - 17
     - +30.70%
     - +0.92%
     - +108.95%
     - +109.25%
     - +109.25%
     - +0.43%
   * - partition
     - 177
     - +1.18%
     - +1.08%
     - +1.54%
     - +4.91%
     - +6.71%
     - +0.25%
   * - all
     - 2,154
     - +1.65%
     - +1.00%
     - +3.01%
     - +7.35%
     - +109.25%
     - +0.15%
   * - nets without an SRAM pin, router from 150
     - 140
     - +0.57%
     - +0.44%
     - +1.23%
     - +2.31%
     - +2.55%
     - +0.15%

On nets of standard cells alone the deck never reads below the router.
The whole difference is the cells' own Metal1 behind each input pin, which
the deck counts and the router does not, because the kit's cell LEF gives
no metal area for inputs. With the marker's Metal1 term taken off, the two
agree to within 0.01% on 2,052 of 2,053 pin layers. The exception
(``hold24925/A`` on ``ring_in_data[3]``, +3.9%) is a gate on a top-level
input, whose pin shape the deck counts as well. In ratio units the deck
reads 0.24 to 5.62 above the router (median 0.72), so the relative
difference shrinks as the ratio grows, to at most 2.6% from 150 upward.

Eight pin layers on four nets that also reach an SRAM input differ by 20%
to 109%:

.. list-table::
   :header-rows: 1

   * - gate pin
     - net (SRAM pin)
     - layer
     - deck
     - router
   * - ``place16035/A``
     - ``net16035`` (``u_lb4`` ``A_ADDR[2]``)
     - Metal2, Metal3, Metal4
     - 204.86, 208.10, 208.39
     - 99.17, 99.45, 99.73
   * - ``place16024/A``
     - ``net23916`` (``u_lb2`` ``A_ADDR[5]``)
     - Metal2
     - 75.86
     - 42.96
   * - ``place16082/A``
     - ``net23960`` (``u_lb0`` ``A_ADDR[1]``)
     - Metal2
     - 79.46
     - 51.83
   * - ``place16019/A``
     - ``net17236`` (``u_lb4`` ``A_ADDR[5]``)
     - Metal2, Metal3, Metal4
     - 155.03, 155.31, 155.59
     - 128.57, 128.85, 129.13

The router leaves out the macro's own metal behind its pin (the SRAM LEF's
``ANTENNAPARTIALMETALAREA``, 11 to 13 um2 of Metal2 on these pins), and
that metal loads every gate on the net, not only the macro's. On
``net16035`` the macro's gate also joins ``A_ADDR[2]`` only through Metal3
inside the macro, yet the router shares the net's Metal2 between both
gates. The LEF gives ``ANTENNAGATEAREA`` on Metal3 for this pin and for 9
more of the line-buffer SRAM, and for 7 pins of the error-map SRAM. The
Metal2 area works out at 51.1 um2 from the router and 64.3 um2 in the deck,
the difference being the pin's 13.1 um2 of macro Metal2. The 208.4 at
``place16035`` is the worst of the 32 markers that the check lets stand
within the tolerance, so it does not come from a difference of wire models.
The antenna stage of r27 adds the macro's own ratio to the SRAM pin alone,
not to the other gates on its net.

The SRAM pins themselves (560 pin layers, 118 of them on the partition's
elastic buffers) are listed apart, since only the deck counts the macro's
metal. On them the deck reads at most 0.68% above the router's ratio plus
the pin's ``ANTENNAMAXAREACAR`` (median +0.43%). It reads below that sum
only on the 11 pin layers where another gate shares the net (a buffer at
the top, or the other elastic buffer in the partition). There the LEF's
figure, taken over the macro's gate alone, overstates the macro's share, by
up to 31%.

The top's router has no figure for the partition's ports, because the
abstract carries no antenna data. The deck has 280 marked port, gate and
layer entries there, the highest 79.7 (``rclk`` into ``clkbuf_0_rclk``),
where the partition's own count of the same gate reads 79.4.

Five router pin layers at or above 50 carry no deck marker. All are SRAM
address pins whose gate joins on Metal3 (``u_lb7`` ``A_ADDR[3]`` 198.22 on
Metal2, ``u_em1`` ``A_ADDR[8]`` 152.25 on Metal2, and ``u_lb4``
``A_ADDR[2]`` 99.17 to 99.73 on Metal2 to Metal4). The router adds the
net's Metal2 to the macro's gate, which is not joined to it while Metal2 is
etched. The deck also marks 2,195 pin layers that a diffusion protects in the router's
count, and repeats the cumulative ratio on 5,380 layers above the highest
one that the router lists for the pin. Neither set is compared.

This run did not change the tolerance. The antenna stage of release 1.1
then took a margin of 10% on every gate and a factor of 2.1 on gates that
share a net with a macro input, and the strict check now holds every ratio
to the kit's limit (run record r29).
