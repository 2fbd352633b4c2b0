IR drop at the specified feed points
====================================

Runs ir-1 (first grid) and so-a0-2 (dense grid, layout a0-2), both on the sustained workload at TT, 46.5 mW.

Until run so-a0-1 the floorplan made every M9 strap a block pin over its whole length, and the sign-off
configuration named no sources, so sign-off fed each M9 strap along all of it. The 0.82% of so-a0-1 is that
figure. The specification feeds the grid only where the M9 straps cross the north and south core edges. Run ir-1
gave sign-off those points as ``power.sources`` (eight a net on each edge) on the routed database of commit
f9c1668 (``signoff run --only power,ir``), and ``VDD`` missed the limit:

::

   FAIL  ir           1 of 2 items passed, 744 s
           fail drop/VDD: 3.5149 % (at most 2), 24.6 mV at clkbuf_leaf_27_clk (168.264, 73.17)
           note: static, with ideal supplies: VDD at the 16 points of power.sources; VSS at the 18 points of power.sources

The drop map (below, ``scripts/drop_map.py`` on sign-off's ``ir/VDD.voltage.csv``, the worst drop in each 1.1 um
bin, red at 25 mV, black squares the feed points) shows no cell under 14 mV: even the rows beside a feed point had
lost 14 mV, so most of the drop was in the upper grid between the feed and the first crossing straps, not in the
rails. The worst area is the packer's corner in the east, where the last ``VDD`` strap on M9 stood at x 167 um and
the ``VDD`` straps on M8 stopped at x 171 um, so the 8 um strip along the east edge got its current sideways on M6.
M9 and M8 were 1.6 um straps at a 21.6 um pitch for each net, 5.4 ohm a square each at sign-off's 0.40 ohm a square,
and carried most of the current to the middle of the die.

.. image:: images/drop_vdd_first_grid.png

The feed stays as specified. M8 and M9 carry power only, so their straps went to a 5.4 um pitch at the same
1.6 um width (two nets fill 59% of each layer, and the deck's rule of 1 um between wide straps holds with 1.1 um).
That also puts a ``VDD`` strap within 5.4 um of every point and 32 ``VDD`` feed points on each edge. The M7 pairs now
lie under M9 pairs of the same nets, so the current reaches M7 through one stacked crossing. The via arrays between
M8 and M9 are held to 4 by 4 cuts, which keeps the grid's via count near the first grid's. The floorplan writes the
feed points, and ``make feed-check`` fails when the configuration's copy differs.

.. list-table:: Drop at the specified feed points, sustained workload at TT
   :header-rows: 1

   * - grid
     - feed points (VDD, VSS)
     - VDD drop
     - VSS drop
     - where VDD is worst
   * - first, 21.6 um pitch on M8 and M9 (ir-1)
     - 16, 18
     - 24.6 mV, 3.51%
     - 12.3 mV, 1.75%
     - packer corner, 168.3 um, 73.2 um
   * - dense, 5.4 um pitch on M8 and M9 (so-a0-2)
     - 64, 66
     - 6.9 mV, 0.98%
     - 6.8 mV, 0.97%
     - bitmap macro 7, 174.8 um, 19.1 um

.. image:: images/drop_vdd_dense_grid.png

Same scale as above. What went unchecked: the drop is static, and the macros' current is Liberty's and the
specification's 1.0 mW each, spread over their pins; current density is not judged (ASAP7 gives no limits).
