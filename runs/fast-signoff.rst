1.0 GHz speed grade: sign-off
=============================

Run so-fast-1: the whole sign-off, ``signoff run signoff/crq_fast.toml --record``, on the layout of run f-3 at 8
jobs, 20 minutes. It ended in SIGNOFF PASS with 28 checks passed and wrote the grade's figures to
``runs/signoff.csv``. Before it, run fb-1 (``--only lock,design,bench``) on A0's RTL at 1.0 ns had failed the
testbench in its ``random`` run with seed 10, which is review row G7 and the reason for the grade's one RTL patch.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS crq_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of so-fast-1 beside A0's so-a0-3
   :header-rows: 1

   * - figure
     - 1.0 GHz grade
     - A0
   * - core clock
     - 1,000 ps
     - 1,111 ps
   * - die, area
     - 181.116 x 139.320 um, 25,233 um2
     - 181.116 x 139.320 um, 25,233 um2
   * - setup slack, worst of both modes (func at SS)
     - +32.9 ps
     - +47.1 ps
   * - hold slack, worst (func and shift at FF)
     - +11.3 ps
     - +11.5 ps
   * - clock latency, skew, port skew, clock-pin slew at SS
     - 239.0 ps, 18.5 ps, 9.4 ps, 32.7 ps
     - 242.5 ps, 22.0 ps, 8.6 ps, 30.6 ps
   * - power on the sustained workload at TT
     - 51.1 mW, 40.7 mW of it in the macros, 3.1 mW leakage
     - 46.5 mW, 37.0 mW of it in the macros
   * - static IR drop at the feed points, VDD and VSS
     - 1.09% (7.61 mV), 0.99% (6.94 mV), at 64 and 66 points
     - 0.98% (6.89 mV), 0.97% (6.81 mV), at 64 and 66 points
   * - update rate, write latency
     - 875 M/s, 5 cycles
     - 787.5 M/s, 5 cycles
   * - coverage
     - 98.6% of lines, 98.1% of branches
     - 98.3% of lines, 97.7% of branches
   * - mutants
     - 28 of 30 over all modules, 19 of 20 in control logic
     - 28 of 30, 19 of 20
   * - cells after synthesis, placed instances, cell area, utilization
     - 31,387, 37,861, 5,288 um2, 51.0%
     - 31,621, 38,174, 5,313 um2, 51.1%
   * - wire length
     - 361,739 um
     - (not quoted in so-a0-3)

The mean clock arrival at ``clk`` is 239.0 ps at SS, 3.5 ps earlier than A0's and inside the goal of 242.5 +- 5
ps that keeps the grade a drop-in for a top built for A0 (review row G6).

Worst paths
-----------

From sign-off's timing reports of the run, beside A0's from so-a0-3:

.. code-block:: text

   func setup at SS, grade                          A0 (1,111 ps)
     +32.9  mark_word[3] -> held_bits[1][50]          +47.1  mark_word[2] -> held_bits[1][17]
     +35.2  word_marked[19] -> search_word[1][1]      +48.2  mark_word[2] -> held_bits[1][22]
     +36.0  mark_word[3] -> held_bits[1][48]          +48.3  mark_word[2] -> held_bits[1][42]
     +36.6  mark_group[0] -> prefetch_bits[0][38]     +48.6  mark_word[2] -> held_bits[1][16]
     +38.1  mark_group[0] -> prefetch_bits[0][39]     +49.2  mark_word[2] -> held_bits[1][3]
   func and shift hold at FF, grade                 A0
     +11.3  ring_in_data[11] -> ring_write_data[11]   +11.5  ring_in_data[9] -> ring_address[9]
     +12.6  g_spare[55] flop -> word_marked[79]       +11.8  ring_in_data[4] -> ring_address[4]
     +12.8  last_queue[8] -> mark_word[6]             +12.1  g_spare[3] flop -> p5_lanes[2]
   shift setup at SS
     +6700.7  ring_in_data[5] -> clockgate$_321       +6722.5  ring_in_data[1] -> clockgate$_322

The refill still limits the grade, now with 32.9 ps to spare, and the summary search follows it. Hold is set by the
ring's inputs as in A0, by the ring budget of 3.2 ns and not by the clock. The named loops, from ``make
fast-path-report`` (the flow's timer on the final database and its own extraction, without sign-off's 10% derate on
the register files), beside the same report on A0's database:

.. code-block:: text

   loop or class                     grade at 1,000 ps   A0 at 1,111 ps
   peel loop, held word to itself      +168.5 ps           +157.4 ps
   packer offset and close loop        +538.6 ps           +644.7 ps
   16-way state read, bank to P2       +333.7 ps           +436.9 ps
   macro write pins                    +202.9 ps           +293.7 ps
   registered level select              +44.4 ps            +58.0 ps
   refill, mark to held word            +24.8 ps            +33.9 ps
   summary search                       +30.6 ps            +48.4 ps
   ring entry counter                   +60.9 ps            +79.0 ps

Shortest period
---------------

Every setup check of the grade scales with the core period: register paths, the port budgets measured from the
mean clock arrival, and the reset, crossing and scan-out bounds, which the constraint file sets to the period.
With a worst setup slack of +32.9 ps at 1,000 ps, the routed layout meets setup at SS down to about 967 ps (1.034
GHz), as long as the tree and its latency stay as they are. No run at a shorter period was made to confirm it.

IR drop
-------

The grid and feed points are A0's. At 1.111 mW a macro the sustained workload draws 51.1 mW at TT, close to the
specification's estimate of 51.7 mW, and the drop is 7.61 mV on ``VDD`` (1.09%), at bitmap macro 7 in the south-east
corner, and 6.94 mV on ``VSS``, against the estimate of 7.7 mV and the limit of 14 mV. The drop map
(``scripts/drop_map.py`` on sign-off's ``ir/VDD.voltage.csv``, the worst drop in each bin, red at the 14 mV limit,
feed points black):

.. image:: images/drop_vdd_fast.png
   :width: 70%

Own checks
----------

``make fast-own-checks`` passed on the routed grade, and each bad case failed as it must: the floorplan
(utilization 47.98%, A0's outline, keep-out, macro orientation, pin sides, chains, layers, spares), the pins against
A0's (356 pin ports equal, five bad cases), the feed points, the scan shift through all nine chains, X after every
reset in the netlist and in the RTL, and the SLVT share (0.7%). ``make fast-equiv`` proved the placed netlist equal
to the patched RTL. ``make fast-bench-verilator`` passed all 13 runs at 1.0 ns and, with
``FAST_TB_PERIOD=1.111``, at 1.111 ns (787.5 M/s there). ``make fast-cell-out-check`` ran the cell output stage
alone through about 5,300 core resets in three seeds with no error, and ``fast-cell-out-check-cases`` saw A0's
stage fail in each seed (61 to 74 cells offered after a reset). ``make fast-views`` wrote and read back the views, and
``make fast-views-cases`` saw all 21 bad views fail.

Not checked or estimated
------------------------

As for A0: the register files are black boxes with a typical view only, derated by 10%, and their power is the
specified figure. DRC ran on 54 of the 266 windows of one draw, and twelve further draws (seeds 1 to 12, the record of DRC
draws) all passed. LVS has no ASAP7 device deck and traced the metal to
the cells' pins. Sign-off's mutant report names three surviving mutants, those of A0 (the mutants check run alone on the same
RTL, run mu-fast, names them; the report of this run is not kept): numbers 4 and 11 of the 30 over all modules (the
sweep term of the state write enable stuck at 1, bit 7 of the sweep address inverted) and number 105 of the 20 in
control logic (the scanner pointer's reset condition stuck at 0), with the reasons that A0's sign-off record gives.
