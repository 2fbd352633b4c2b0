12K derivative: floorplan, closure and IR drop
==============================================

Run k-1, at 8 threads, from the derivative's own synthesis in ``build/12k`` (commit b7e8a76 for the layout
settings, with the RTL of commit df55130). A trial of the same settings on a snapshot of the RTL before its last
edits, in a scratch folder, gave the same outline and figures and is not counted as a run.

Floorplan
---------

The outline comes from 48% utilization of the scan netlist at the floorplan, as A0's does. Synthesis gave 29,071
cells (A0 31,621), and the floorplan 4,387 um2 of cells and 5,431 um2 of macros:

.. code-block:: text

   Outline: die 168.156 x 129.330 um (ratio 1.300), core 163.836 x 125.010 um at (2.160 2.160)
   Outline: cells 4387.2 um2, macros 5430.7 um2, core 20481.1 um2, utilization 47.94%
   Keep-out: 44.772 31.830 68.772 55.830 um, placement and M1 M2 M3 M4 blocked
   Macros: 12 state banks and 8 bitmaps of fakeregfile_128x64 fakeregfile_64x64, 20 macros in all
   Macros: keep-out clearance 13.524 um

The macro rows follow the data flow as in A0 (banks west, bitmap macros east, facing pairs). The core is 163.8 um
wide, so the 42.6 um west of the keep-out holds one pair and not two: banks 8 and 9 stand there, and banks 10 and
11 join the bitmaps of levels 2 and 3 east of the keep-out. The north row keeps A0's twelve macros and its pin gap
for the ring ports. Channels came out at 8.38 um in the north row and 10.81 um in the south row, with an 11.03 um
pin gap. Each level's bitmap pair holds a large and a small macro, so the band's edges have notches of 5.6 um
(south) and 4.3 um (north) beside the four small macros.

Global routing left no gcell edge over capacity, and the congestion map shows the band's busiest gcells in the
scanner's columns east of the keep-out, none full:

.. code-block:: text

   layer  gcells  over 90%  over 100%  worst
   M2      66670     21208          0   100%
   M3      66670     18930          0   100%
   M4      66670     19825          0   100%
   M5      66670       487          0   100%
   M6      66670      1043          0   100%
   M7      66670      1986          0   100%

Most of the gcells counted over 90% on M2 to M4 lie over the macros, which block those layers, so their few
tracks are full of the macros' own pin stubs. The map is ``runs/images/crq_12k_congestion.png`` (``make
12k-congestion-map``) and the routed layout ``doc/images/crq_12k_routed.png``.

.. image:: images/crq_12k_congestion.png
   :width: 60%

Closure
-------

The first layout met every target, so no idea needed judging beyond it. Slack at each stage, from the flow's own
reports (estimates before routing, extracted parasitics after it):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells
   * - placement
     - +84.1 ps
     -
     - 32,798 with spares and taps
   * - clock tree, after repair
     - +34.8 ps
     - +8.0 ps
     - 38,806
   * - global route, after repair
     - +23.3 ps
     - +10.3 ps
     - 39,323
   * - ECO stage on the routed database
     - +25.8 ps
     - +5.7 ps before, +10.3 ps after
     - 39,412
   * - final
     - +25.5 ps
     - +10.3 ps
     - 39,412, 5,081 um2

The ECO stage (``flow/crq/eco.tcl``, as for A0) repaired the shift mode's hold at FF from -0.2 ps to +11.1 ps and
routed with no violation. Sign-off measured +22.3 ps of setup and +10.6 ps of hold (run so-12k-1). The routed
block holds 39,412 standard cells against the planned size of about 40,000, and SLVT is 0.1% of them.

IR drop
-------

The straps are A0's. Sign-off fed each net at its 60 or 62 points on the north and south core edges and measured
6.23 mV (0.89%) on ``VDD`` and 6.20 mV (0.89%) on ``VSS`` at 41.1 mW, against the specification's estimate of
6.3 mV at about 42 mW. The worst point on ``VDD`` lies at a clock leaf at (147.2, 52.1) um, in the band east of the
middle, as far from both fed edges as the band allows. The drop map (``scripts/drop_map.py`` on sign-off's
``ir/VDD.voltage.csv``, the worst drop in each bin, red at the 14 mV limit) is ``runs/images/drop_vdd_12k.png``.

.. image:: images/drop_vdd_12k.png
   :width: 60%

Not done: no second floorplan was tried, since the first met every target with margin, and the register files'
power is only what their Liberty and the sign-off configuration state.
