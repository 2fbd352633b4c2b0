1.0 GHz speed grade: closure
============================

Runs f-0 to f-3 took A0's design from 1,111 to 1,000 ps in A0's slot. Each run went from synthesis to GDS in
about five minutes at 8 threads, so each was judged at placement and global route and then followed through to
extracted timing, since the estimate at global route missed the extracted figure by 5 to 23 ps (review row G5).
Figures are the flow's timer at SS with its own extraction, slack in ps.

f-0: A0 at 1,000 ps
-------------------

A0's routed database of run so-a0-3, timed again with the grade's constraint file (``make path-report`` with
``PATH_REPORT_SDC`` set to it). Every register-to-register path lost the 111 ps of the period, and four classes
failed: the refill by 77.1 ps, the summary search by 62.6, the registered level select by 53.0 and the ring's
32-bit entry counter by 32.0. The specification's section on the grade gives the table and each class's budget.

f-1 and f-2: synthesis for 1,000 ps
-----------------------------------

The first lever is cell choice. Synthesis reads the period from the grade's constraint file, so it maps for
1,000 ps on its own. Run f-1 put LVT first in synthesis, which gives LVT flops and clock gates, and f-2 kept A0's
order (RVT first, then LVT and SLVT). Layout settings were A0's in both.

.. list-table:: Runs f-1 and f-2, before the RTL patch
   :header-rows: 1

   * - figure
     - f-1, LVT first
     - f-2, A0's order
   * - synthesis estimate
     - met by 3 ps
     - missed by 2 ps
   * - setup after placement (ideal clocks)
     - +48.1
     - +19.8
   * - setup after the tree
     - +20.1
     - +19.9
   * - setup, hold at global route
     - +9.6, +2.3
     - -0.1, +4.3
   * - setup, hold routed and extracted
     - +15.9, -0.2
     - +21.5, +7.8
   * - after the ECO: setup, hold
     - +15.8, +10.5
     - +21.4, +11.2
   * - sign-off's timer, setup at SS and hold at FF
     - +27.7, +9.9
     - +28.6, +10.7
   * - standard cells, area
     - 44,295, 5,522.0 um2
     - 43,405, 5,489.0 um2
   * - SLVT, LVT share of the routed cells
     - 0.3%, 23.1%
     - 0.7%, 12.8%

LVT flops shortened every path's clock-to-Q but took the scan hops and short paths at FF down to -0.2 ps before
the ECO, whose hold repair then added 1,091 cells against 817 in f-2, and f-1 ended with 890 cells more. With A0's order, synthesis used faster gates where
1,000 ps needed them and left the flops in RVT, and the result was better on setup, hold, cells and leakage. The
grade keeps A0's synthesis settings, and the sign-off figures of both were read with ``signoff run ... --only
timing`` in folders of their own. Global route overflow was 0 in every run, so routing was never the question.

f-3: with the cell output fix
-----------------------------

The grade's testbench configuration failed one run on A0's RTL at 1.0 ns, a fault of A0's cell output stage (review
row G7). Run f-3 is f-2 with the patch, then in ``fast/`` and since release 1.3 ``eco/eco3_cell_out_reset.patch``, and it is the grade's layout. The patch changed one branch of
one register, and the netlist moved enough for the layout to differ throughout, but the classes closed as in f-2.

.. list-table:: Worst path of each class at SS, slack in ps
   :header-rows: 1

   * - class
     - f-0 (A0 at 1,000 ps)
     - f-2
     - f-3
   * - refill
     - -77.1
     - +22.1
     - +24.8
   * - summary search
     - -62.6
     - +21.4
     - +30.6
   * - registered level select
     - -53.0
     - +28.0
     - +44.4
   * - ring entry counter
     - -32.0
     - +53.4
     - +60.9
   * - peel loop
     - +46.4
     - +144.3
     - +168.5
   * - macro write pins
     - +182.7
     - +129.3
     - +202.9
   * - 16-way state read
     - +325.9
     - +318.7
     - +333.7
   * - packer offset loop
     - +533.7
     - +523.2
     - +538.6

The first lever gained 102 ps on the refill and 93 to 97 ps on the other failing classes, so placement, skew and
the planned refill change were not tried. The depth of the refill path fell from 25 to 24 cells and that of the
level select from 25 to 16, since synthesis restructured the logic for the shorter period, not only resized it.

SLVT share
----------

Synthesis put 1,704 cells in SLVT (5.4%) and 1,940 in LVT. Placement repair keeps to LVT and RVT, and resized
1,011 of the SLVT cells into them, so the placed netlist held 693, and the later repairs left 282 in the routed
block: 0.7% of its 43,032 cells, against the cap of 25%. They are wide AND and OR gates on the scanner's search and
the refill's masks (50 OR5x1, 30 AND4x1, 28 AND5x1, 25 AND2x2, 21 OR3x1 and smaller counts of others). The
routed block has 5,437 LVT cells (12.6%), most of them tie cells and the clock tree's buffers. ``make
fast-slvt-share`` counts them.

Not tried
---------

Placement moves, clock skew and the refill change were not needed, so no run measured them. The refill change
stays a plan in the specification, with the corrections of review rows G1 and G2.
