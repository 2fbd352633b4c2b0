Sign-off of A0
==============

Run so-a0-1: the whole sign-off, ``signoff run signoff/crq.toml --record``, on the layout of run a0-1 (RTL and
flow of commit bd326d7) with the testbench of commit 6b0213d. It ended in SIGNOFF PASS and wrote the figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   N/A   rebuilt, frozen, antenna, levels, faults, record
   SIGNOFF PASS crq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes (func at SS)
     - +33.5 ps
   * - hold slack, worst (func and shift at FF)
     - +12.3 ps
   * - clock latency, skew, port skew, clock-pin slew
     - 237 ps, 17 ps, 7.9 ps, 27.9 ps
   * - power on the sustained workload at TT
     - 46.5 mW, 37.0 mW of it in the macros
   * - static IR drop
     - 0.82% (5.7 mV)
   * - update rate, write latency
     - 787.5 M/s, 5 cycles
   * - coverage
     - 98.3% of lines, 97.7% of branches
   * - mutants
     - 28 of 30 over all modules, 18 of 20 in control logic
   * - cells after synthesis, placed instances, utilization
     - 31,385, 37,892, 51.0% (cells, taps and macros over the core)

What the run notes left out or estimated: the register files have a typical timing view only, so paths that
touch them and the macros' power are estimates; one set of RC rules serves both corners; ASAP7 has no antenna
rules and no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no device; the DRC
deck ran on 54 of the die's 266 windows, and 37,278 markers lie in 13 rules that stock blocks break too; the
register files are black boxes in the GDS; the equivalence and RTL checks compared functional mode only, with the
scan outputs left out; crossings were checked for structure, and the shift mode was not searched.

Mutants that survive, each with the reason the bench cannot see it at the ports: the state write enable held on
(every operation writes back an unchanged word), bit 7 of the sweep address inverted (the bit flips an odd number
of times between grants, so each grant visits the right word), the scanner's probe conflict of level 0 held on (a
one-cycle delay when the sweep probes the word being read, not tested), and the pointer's reset condition (the
second reset cycle clears it anyway).

The own checks on the same layout, each seen to fail on its bad input: the floorplan check on the placed and the
routed block (14 of 14 items), the scan shift through all nine chains (flush and random pattern, no error), the
four-state simulation after power-up, core and ring resets (no unknown control output, RTL and routed netlist),
and the SLVT share (0.2%).

Rebuild from a clean checkout
-----------------------------

Run rel-1: ``make signoff`` in a fresh clone of commit 4963338 with an empty build folder, 8 threads. It rebuilt
synthesis, the layout to GDS, the own checks with their bad cases and the whole sign-off in 29 minutes, and ended in
SIGNOFF PASS with 29 checks passed. The record check compared its 19 figures with ``runs/signoff.csv`` and found
them equal to so-a0-1's, so the flow repeats exactly at a fixed thread count.
