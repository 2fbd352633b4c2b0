First placement of the full design
==================================

Run p-1, on the RTL before its first commit: 29,695 cells after synthesis (5,340 flops, 562 clock gates, 24
macros, 5,960 inverters and buffers, 16,707 other gates, 1,100 spare cells), SLVT 3.3%.

The floorplan swapped 5,532 flops for their scan twins and sized the core from 4,478 um2 of cells and 6,741 um2
of macros at 48%: die 179.4 x 138.0 um, core 175.1 x 133.7 um, 47.95%. The keep-out landed at x 48.5 to 72.5 um
and y 34.7 to 58.7 um, 2.0 um clear of the nearest south macro. The south channels west of the keep-out came out at
5.14 um, against 10.8 um aimed at, because the keep-out leaves no more room there.

Placement with ideal clocks at SS, scan flops, clock gates, 5% derates and 30 ps of uncertainty:

.. code-block:: text

   worst slack max 64.2
   tns max 0.0

The trial limit was -55 ps, so no RTL path needed work at this stage. Unconstrained endpoints and unmatched
constraints were zero, and the floorplan check passed 14 of 14 items. Nothing was changed after this run; the
synthesis estimate's tightest path, a 32-bit counter in the registers, had 4 ps of slack.
