Terabit grade: sign-off
=======================

Run so-tb-1: the whole sign-off, ``signoff run signoff/crq_terabit.toml --record``, on the layout of run t-2b at
commit 1cd16c7, 11 minutes. It ended in SIGNOFF PASS with 28 checks passed and wrote the grade's 17 figures to
``runs/signoff.csv``. Earlier, runs st-t1 and st-t2b (``--only timing``, folders of their own) had read t-1 at
-24.4 ps and t-2b at +24.4 ps.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 94 s
   PASS  bench        16 of 16 items passed, 149 s
   PASS  slack        39 of 39 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  power        4 of 4 items passed, 586 s
   PASS  gatesim      24 of 24 items passed, 634 s
   PASS  ir           2 of 2 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 669 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS crq_terabit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of so-tb-1 beside the 1.0 GHz grade's so-fast-1 and C0's so-c0-1
   :header-rows: 1

   * - figure
     - terabit grade
     - 1.0 GHz grade
     - C0
   * - core clock
     - 888 ps
     - 1,000 ps
     - 1,111 ps
   * - setup slack, worst of both modes (func at SS)
     - +24.4 ps
     - +32.9 ps
     - +24.0 ps
   * - hold slack, worst (func and shift at FF)
     - +11.8 ps
     - +11.3 ps
     - +11.6 ps
   * - clock latency and skew at SS, port skew
     - 241.3 ps, 23.7 ps, 11.5 ps
     - 239.0 ps, 18.5 ps, 9.4 ps
     - 244.2 ps, 58.2 ps, 10.2 ps
   * - power on the sustained workload at TT
     - 57.5 mW, 45.3 mW of it in the macros, 3.1 mW leakage
     - 51.1 mW, 40.7 mW in the macros, 3.1 mW leakage
     - 46.8 mW
   * - static IR drop at the feed points, VDD and VSS
     - 1.24% (8.68 mV), 1.13% (7.90 mV)
     - 1.09% (7.61 mV), 0.99% (6.94 mV)
     - 0.98% (6.89 mV), 1.00%
   * - update rate, write latency
     - 985.3 M/s, 5 cycles
     - 875 M/s, 5 cycles
     - 787.5 M/s, 5 cycles
   * - coverage
     - 98.4% of lines, 97.9% of branches
     - 98.6%, 98.1%
     - 98.4%, 97.9%
   * - mutants
     - 28 of 30 over all modules, 19 of 20 in control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - cells after synthesis, placed instances, cell area, utilization
     - 32,805, 39,688, 5,473 um2, 51.8%
     - 31,387, 37,861, 5,288 um2, 51.0%
     - 32,623 after synthesis, 5,512 um2
   * - wire length
     - 374,991 um
     - 361,739 um
     - 375,672 um

The mutants that survive are C0's three: 4 (``lane_sweep_mark != 8'd0`` stuck at 1 in the state pipeline's write
condition), 12 (``sweep_address[7]`` inverted) and 108 (``reset_core`` stuck at 0 in the scanner's pointer reset).
The mean clock arrival at ``clk`` is 241.3 ps at SS, inside the goal of A0's 242.5 +- 5 ps. The flow's clock stage
had read 247.4 ps after the tree, 0.1 ps inside, and routing moved it by 6.2 ps. No stage steers it, so a layout
that changes the tree can land outside the goal, which sign-off then fails (review row L6).

Worst paths
-----------

From sign-off's timing reports of the run, beside the 1.0 GHz grade's and C0's:

.. code-block:: text

   func setup at SS, terabit grade (888 ps)
     +24.4  cell_ready -> clockgate$_101/ENA
     +25.1  cell_ready -> clockgate$_103/ENA
     +25.3  cell_ready -> clockgate$_99/ENA
   1.0 GHz grade (1,000 ps)                          C0 (1,111 ps)
     +32.9  mark_word[3] -> held_bits[1][50]           +24.0  reset_core -> core_read_data[18]
   func and shift hold at FF, terabit grade
     +11.8  cell_data[93] -> sending_cell[466] (scan hop)
     +12.2  cell_data[49] -> sending_cell[176] (scan hop)
     +12.5  fill_codes[373] -> cell_data[121] (scan hop)
   1.0 GHz grade                                     C0
     +11.3  ring_in_data[11] -> ring_write_data[11]    +11.6  g_spare[3] flop -> p5_lanes[2] SI

The cell port limits the grade. Its check is at the LVT clock gate's enable, 105 ps before the registers' clock,
with the port's 560 ps budget fixed, so it does not scale with the period like the other classes. Hold is set by
scan hops in the cell output stage. The named loops and classes, from ``make terabit-path-report`` (the flow's
timer on the final database with its own extraction, without sign-off's 10% derate on the register files), beside
the same report on the 1.0 GHz grade's and C0's databases at their own periods:

.. code-block:: text

   loop or class                     terabit at 888 ps   1.0 GHz at 1,000 ps   C0 at 1,111 ps
   peel loop, held word to itself      +131.9 ps           +168.5 ps             +155.9 ps
   packer offset and close loop        +462.1 ps           +538.6 ps             +644.7 ps
   state read, bank to P2              +178.0 ps           +333.7 ps             +437.1 ps
   macro write pins                     +87.6 ps           +202.9 ps             +293.7 ps
   registered level select              +46.1 ps            +44.4 ps              +52.9 ps
   refill, mark to held word            +28.0 ps            +24.8 ps              +33.5 ps
   summary search                       +16.4 ps            +30.6 ps              +48.7 ps
   ring entry counter                   +60.5 ps            +60.9 ps              +77.9 ps
   state forwarding, P2 to P3 lanes     +45.2 ps            +27.2 ps              +47.9 ps
   cell port ready                      +22.8 ps            +43.8 ps              +61.9 ps
   register read, to core_read_data     +74.4 ps            +55.1 ps               +8.3 ps
   level counters                       +54.9 ps            (none)                +90.8 ps

The flow's timer reads the summary search as the grade's worst path at +16.4 ps, and sign-off's the cell port at
+24.4 ps, so the two timers part by at least 8 ps on the summary search while they agreed within 1.1 ps on the
cell port of t-1.

IR drop
-------

The grid and feed points are A0's. At 1.252 mW a macro the sustained workload draws 57.5 mW at TT, against the
specification's estimate of 58.6 mW, which scaled C0's leakage with the clock as well. The drop is 8.68 mV on
``VDD`` (1.24%), at a clock buffer near the east edge of the central band (164.8, 62.4 um), and 7.90 mV on
``VSS`` (1.13%), against the limit of 14 mV. The drop map (``scripts/drop_map.py`` on sign-off's
``ir/VDD.voltage.csv``, the worst drop in each bin, red at the 14 mV limit, feed points black):

.. image:: images/drop_vdd_terabit.png
   :width: 70%

SLVT share
----------

``make terabit-slvt-share`` counts 3,312 SLVT cells of the routed block's 44,883 (7.4%), against the cap of 25%.
The count's base holds the 24 macros and 6,202 tie, tap and physical cells, and over the 38,657 logic cells the
share is 8.6% (review row L9). The closure record lists the masters.

Own checks
----------

``make terabit-own-checks`` passed on the routed grade, and each bad case failed as it must: the floorplan
(utilization 48.81% at the floorplan against 48 +- 1%, A0's outline, keep-out, macro orientation, pin sides,
chains, layers, spares at 2.77% and at most 11.7 um away), the pins against A0's (356 pin ports equal, five bad
cases), the feed points, the scan shift through all nine chains (713 or 714 flops on ``clk``, 105 on
``ring_clk``), X after every reset in the netlist and in the RTL, and the SLVT share. The cell output stage's
testbench passed on the grade's stage in three seeds (about 1,760 core resets each, 0 errors) and failed on A0's
(61 to 74 errors), and the core reset test at the cell port passed its 110 cases on the grade's RTL and routed
netlist. ``make terabit-equiv`` proved the routed netlist, LVT port gates included, equal to the grade's RTL.
``make terabit-views`` wrote and read back the views, and ``make terabit-views-cases`` saw all 21 bad views fail.

Not checked or estimated
------------------------

As for A0: the register files are black boxes with a typical view only, derated by 10%, and their power is the
specified figure. DRC ran on 54 of the 266 windows of one draw. LVS has no ASAP7 device deck and traced the
metal to the cells' pins. The grade's RTL is C0's unchanged, so the comparison of its bench with C0's RTL at 888 ps
compares one RTL with itself, and no run shows that the aimed cases of C0's runs are still hit at the faster
clock (review row L8).
