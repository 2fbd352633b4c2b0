Compact derivative: floorplan and congestion
============================================

Runs c-1 to c-8, all at 8 threads but the trial c-7a, each from the derivative's own synthesis in
``build/compact``.

The derivative's first floorplan (c-1) took A0's placement settings unchanged. The clock stage then stopped
because one buffer of the scan enable tree drove 66 flops, above the tree's limit of 64: the denser core packs more
flops into each buffer's reach. Placement repair now bounds every net's fanout at 64 in the derivative (c-2), and
the tree kept to 44 loads a net.

From there global routing was the test of each floorplan. The stage fails on any gcell edge over its adjusted
capacity, and every failure below was a single edge one track over, with free real tracks, in a layout that
otherwise had room. We took each as a sign of where the floorplan crowds the router rather than as noise.

.. list-table:: Floorplan runs to detailed routing
   :header-rows: 1
   :widths: 8 40 14 14 24

   * - run
     - change
     - setup after the tree
     - overflow
     - outcome
   * - c-2
     - fanout bound of 64, pairs 0.55 um apart, density 0.62
     - +57.0 ps
     - 1 on M2
     - at the keep-out's north-east corner, (66.1, 54.2) um
   * - c-3
     - soft placement ring of 1.08 um round the keep-out
     - +33.6 ps
     -
     - the routing script took the ring for a second keep-out and stopped; it now skips soft blockages
   * - c-4
     - pairs abut back to back (0.01 um apart), channels 5.79 and 6.06 um
     - +35.7 ps
     - 0
     - 27 detailed routing violations, M1 to M3 spacing between the abutting macros' obstructions
   * - c-5
     - pairs one site apart, channels 5.73 and 6.00 um
     - +29.6 ps
     - 1 on M4
     - in the band at (69.5, 62.7) um
   * - c-6
     - placement density 0.55
     - +51.4 ps
     - 1 on M6
     - over the south-west pair's east macro, (29.1, 9.1) um
   * - c-7a
     - placement density 0.50, trial at 4 threads
     - +33.2 ps
     - 0
     - routed with no violation
   * - c-7
     - the same at 8 threads
     - +33.2 ps
     - 0
     - routed, +26.5 ps setup and +12.6 ps hold after the ECO stage; sign-off's electrical check found ``rst_n``
       without its port buffer
   * - c-8
     - the clock stage buffers again any input that setup repair left bare
     - +33.2 ps
     - 0
     - routed with no violation, +26.0 ps setup and +12.6 ps hold by the flow's estimate

Two of the changes follow from the floorplan review (rows D1 and D5): the pairs stand back to back, which widens
every channel by 0.4 um, and the north pins moved over the joint of bank 9 and bitmap 0, out of the channel below
them. Abutting the macros with the 0.01 um left by the site grid (c-4) put their M1 to M3 obstructions closer than
the layers' spacing, so they now stand one site apart.

The band is what the density settles. The logic starts at 52% of the band and the south gap, and at A0's target of
0.62 the placer clumped it there. Each lower target spread it further, and at 0.50 global routing left nothing over
capacity. The cost is wire: total global route usage rose from 27.2% of the adjusted resources in c-4 to 30.2% in
c-8, and setup after global routing fell from about +35 ps at the tree to +16.8 ps, still met.

.. code-block:: text

   c-8, global route (flow/crq/route.tcl)
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              257812         72847           28.26%             0 /  0 /  0
   M3              434708        156034           35.89%             0 /  0 /  0
   M4              368188        141671           38.48%             0 /  0 /  0
   M5              462648        104063           22.49%             0 /  0 /  0
   M6              401228        133265           33.21%             0 /  0 /  0
   M7              369684         85304           23.07%             0 /  0 /  0
   Total          2294268        693184           30.21%             0 /  0 /  0
   Tightest area (74.1, 13.7) (76.4, 16.0) um: 119% of what detailed routing can fill; 2.8% of the die is
   above 100%.

The tightest area lies over bank 12, the first macro east of the keep-out, 1 to 3 um from its pin edge. Detailed routing closed there with no violation.

The congestion map of c-8 below shows, for each gcell, the global route's usage over capacity summed over M2 to M7
(blue empty, red full). The router counts blocked tracks as used, so the macros' and the keep-out's lower layers
read as full. The warm strips run north and south beside the keep-out's west side, where the state pipeline's
buses meet the south-west pair, and at the mouth of the north-east bitmap channel. A0's map, from its released
layout, is beside it at the same scale.

.. list-table::
   :widths: 50 50

   * - .. image:: images/crq_compact_congestion.png
     - .. image:: images/crq_congestion.png
   * - compact derivative, c-8
     - A0, a0-2

.. code-block:: text

   make compact-congestion-map, c-8        make congestion-map, A0 (a0-2)
   layer  gcells  over 90%  over 100%      layer  gcells  over 90%  over 100%
   M2      61912     25548          0      M2      77348     26199          0
   M3      61912     23680          0      M3      77348     23076          0
   M4      61912     23760          0      M4      77348     24487          0
   M5      61912       802          0      M5      77348       636          0
   M6      61912      1600          0      M6      77348      451           0
   M7      61912      1724          0      M7      77348     2613           0

The placed layout of c-8 (``make compact-layout-picture``) shows the band evenly filled, the south gap under the
keep-out full to the keep-out's ring, and the channels holding the buffers in front of the macro inputs.

.. image:: ../doc/images/crq_compact_placed.png
   :width: 70%

Not checked here: the density of each channel after hold repair, which no script reports; the final figures are
in the derivative's sign-off record.
