Sign-off
========

Final A0
--------

Run so-a0-3: the whole sign-off, ``signoff run signoff/crq.toml --record``, on the layout of run a0-2 (RTL and flow of
commit 744897d, unchanged since) in a clean checkout of commit ecf09db. It ended in SIGNOFF PASS with 28 checks
passed and wrote the figures to ``runs/signoff.csv``. The IR drop is judged at the 64 and 66 feed points of
``signoff/crq_feed.toml``.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS crq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of so-a0-3
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes (func at SS)
     - +47.1 ps
   * - hold slack, worst (func and shift at FF)
     - +11.5 ps
   * - clock latency, skew, port skew, clock-pin slew at SS
     - 242.5 ps, 22.0 ps, 8.6 ps, 30.6 ps
   * - power on the sustained workload at TT
     - 46.5 mW, 37.0 mW of it in the macros
   * - static IR drop at the feed points, VDD and VSS
     - 0.98% (6.89 mV), 0.97% (6.81 mV)
   * - update rate, write latency
     - 787.5 M/s, 5 cycles
   * - coverage
     - 98.3% of lines, 97.7% of branches
   * - mutants
     - 28 of 30 over all modules, 19 of 20 in control logic
   * - cells after synthesis, placed instances, utilization
     - 31,621, 38,174, 51.1%

Worst paths, from sign-off's timing reports of the run (depth counts the cells on the data path, units are the
modules whose cells it crosses):

.. code-block:: text

   func setup at SS
     +47.1 ps  depth 32  u_state_pipe,u_scanner  u_state_pipe.mark_word[2] -> u_scanner.held_bits[1][17]
     +48.2 ps  depth 32  u_state_pipe,u_scanner  u_state_pipe.mark_word[2] -> u_scanner.held_bits[1][22]
     +48.3 ps  depth 32  u_state_pipe,u_scanner  u_state_pipe.mark_word[2] -> u_scanner.held_bits[1][42]
     +48.6 ps  depth 32  u_state_pipe,u_scanner  u_state_pipe.mark_word[2] -> u_scanner.held_bits[1][16]
     +49.2 ps  depth 32  u_state_pipe,u_scanner  u_state_pipe.mark_word[2] -> u_scanner.held_bits[1][3]
   func hold at FF
     +11.5 ps  depth  6  u_ring                  ring_in_data[9] -> u_ring.ring_address[9]
     +11.8 ps  depth  6  u_ring                  ring_in_data[4] -> u_ring.ring_address[4]
     +12.1 ps  depth  8  g_spare,u_state_pipe    g_spare[3].u_spare.g_pair[1].u_flop -> u_state_pipe.p5_lanes[2]
     +12.2 ps  depth  6  u_ring                  ring_in_data[3] -> u_ring.ring_write_data[19]
     +12.2 ps  depth  6  u_ring                  ring_in_data[6] -> u_ring.ring_address[6]
   shift setup at SS
     +6722.5 ps  depth 16  u_ring                ring_in_data[1] -> clockgate$_322
   shift hold at FF
     +11.5 ps  depth  6  u_ring                  ring_in_data[9] -> u_ring.ring_address[9]

The named loops and pins, from ``make path-report`` (the flow's timer on the same database and its own
extraction, without sign-off's 10% derate on the register files):

.. code-block:: text

   peel loop, held word to held word        +157.4 ps  depth 20  u_scanner.held_bits[1][0] -> held_bits[1][17]
   packer offset and close loop             +644.7 ps  depth 10  u_packer.offset[0] -> u_packer.offset[8]
   16-way state read, bank to P2            +436.9 ps  depth  4  g_bank[15] rdata_out[41] -> p2_read_word[41]
   macro write pins                         +293.7 ps  depth 13  u_state_pipe.mark_set[15] -> g_bitmap[3] wmask_in[60]
   registered level select                  +58.0 ps   depth 25  u_state_pipe.mark_valid -> u_scanner.level_select_valid

What limits the block is the scanner's refill: a mark or clear written by the state pipeline in P4
(``mark_word``, ``mark_set``) is taken out of the prefetched and captured words in the same cycle, and the result
goes through the refill choice into the held word and the level select. The peel loop itself has 157 ps to spare.
If the clock rose by 10% (1.010 ns, 101 ps less), these paths would fail first by about 50 ps. We would change
first the withdrawal of marks from the captured word: register ``mark_word`` compared against the held, prefetched
and in-flight word addresses one stage earlier, in P3, so the refill sees a ready match bit instead of an 8-bit
compare, which takes about 8 of the 32 levels. Next would come hold at the ring's inputs (+11.5 ps), set by the ring
budget of 3.2 ns and not by the clock.

Sign-off's mutant report names three survivors, two of the 30 mutants over all modules and one of the 20 in
control logic, which is what the counts of 28 of 30 and 19 of 20 leave. In the set over all modules they are
number 4, the sweep term of the state write enable stuck at 1 (``lane_sweep_mark != 8'd0`` in the logic of
``u_state_pipe.p3_write``), and number 11, bit 7 of the sweep address inverted. In the control set it is number
105, the scanner pointer's reset condition stuck at 0. The report of run so-a0-3 itself is not kept; the mutants
check run alone on the same RTL (run mu-a0) names these three. The reason each stays: the state write enable held
on writes back an unchanged word in every slot, which no port shows; the testbench's own build kills it at the register-file
wrapper (``make bench``), which sign-off's bench may not reach. Bit 7 of the sweep address inverted at its
register's output also feeds the hold path of that register, so the bit toggles in every cycle without a grant;
grants come only in the eighth slot of the slot counter, which resets with the sweep, so the bit is right at every
grant and no output changes. This argument is reasoning from the RTL only: no proof of it is kept in the project,
and no run shows it. The pointer's reset condition stuck at 0 lets a pending read set
the pointer only on the first edge of a core reset; ``search_valid`` is cleared on that edge, so the second edge
writes 0, and a core reset always lasts at least two edges. The checks of the ``epochs`` and ``cells`` runs catch
the neighbouring faults (the sweep or a pointer restarting at word 1 after a reset).

Release 1.1 rebuild
-------------------

Run rel-3: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit b70733d, release 1.1,
with an empty build folder. It took 6,229 s (104 minutes) at 8 threads, beside three DRC draws of three jobs each:
synthesis, the A0 layout to GDS and its own checks with their bad cases, B0's patched RTL, synthesis, ECO, GDS,
spare count, mask comparison and its bad cases and its scan and X checks, the compact derivative's synthesis,
layout to GDS and own checks with their bad cases, and the three sign-offs with the release bars. A0 and the
compact derivative ended in SIGNOFF PASS, each with its record check finding all 19 figures equal to so-a0-3's
and so-compact-2's. B0 passed 29 checks, its record check included, and failed only on the open frozen row, which a
release does not accept. The mask comparison found A0 and B0 equal on M1 and every layer beneath it.

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS crq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  frozen       7 of 8 items passed
           fail layer/M1: 153 changes: _00237_ (VIA12 new at 169.965 44.235), ...
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL crq_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS crq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off failed: crq_b0

The compact derivative's own sign-off record is the derivative's sign-off record in this folder. The SLVT count's
bad cases joined the own checks in commit b49d9a5, after the release, and change no layout or record.

Release rebuild
---------------

Run rel-2: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit b2beb63 with an empty
build folder. It took 3,710 s (62 minutes) at 8 threads: synthesis, the A0 layout to GDS, the own checks with
their bad cases, B0's patched RTL, synthesis, ECO and GDS, the spare count, the mask comparison and its bad cases,
B0's scan and X checks, and both sign-offs with the release bars. A0 ended in SIGNOFF PASS with 29 checks passed,
its record check finding all 19 figures equal to so-a0-3's. B0 passed 29 checks, its record check included, and
failed only on the open frozen row, which a release does not accept:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS crq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL crq_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

Earlier runs
------------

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

This run's mutant report is not kept. Its counts, 28 of 30 over all modules and 18 of 20 in control logic, leave
four survivors, two in each set, and the list below names four; the two of the set over all modules are the same
as in the later runs. The later bench adds the ``probe_delay`` run, which kills the probe conflict (design review
row T3). Mutants that survive, each with the reason the bench cannot see it at the ports: the state write enable held on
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

Release 1.2 rebuild
-------------------

Run rel-4: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit f6a124f, release 1.2, with
an empty build folder and an empty ``HOME``. It took 7,832 s (131 minutes) at 8 threads, beside two DRC draws of
three jobs each on the grade's layout: synthesis, layout to GDS and own checks with their bad cases for A0, B0, the
compact derivative and the 1.0 GHz grade, and the four sign-offs with the release bars. A0, the compact
derivative and the grade ended in SIGNOFF PASS, each with its record check finding all 19 figures equal to
so-a0-3's, so-compact-2's and so-fast-1's. B0 passed 29 checks, its record check included, and failed only on the
open frozen row, which a release does not accept. The mask comparison found A0 and B0 equal on M1 and every layer
beneath it. The routed DEFs of A0, the derivative and the grade are byte for byte those of the working build, so
the grade's constraint file, which made A0's period a variable, changed none of the released layouts.

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS crq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  frozen       7 of 8 items passed
           fail layer/M1: 153 changes: _00237_ (VIA12 new at 169.965 44.235), ...
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL crq_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS crq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS crq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 rebuild
-------------------

Run rel-5: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit 4c6bddd, release 1.3, with
an empty build folder (``HOME`` as set on the machine). It took 4,033 s (67 minutes) at 8 threads, with nothing
else running: synthesis, layout to GDS and own checks with their bad cases for A0, B0, B1, the compact derivative
and the 1.0 GHz grade, and the five sign-offs with the release bars. A0, the compact derivative and the grade ended
in SIGNOFF PASS, each with its record check finding all 19 figures equal to so-a0-3's, so-compact-2's and
so-fast-1's. B0 and B1 each passed 29 checks, their record checks included (so-b0-1's and so-b1-2's figures), and
failed only on the open frozen row, which a release does not accept; the command, still version 1.6d, reports the
V1 pads under ``layer/M1`` as before (153 for B0, 173 for B1). The mask comparisons found A0 equal to B0 and to B1
on M1 and every layer beneath it, B1's routed netlist was proved equal to its RTL, and the core reset test at the
cell port passed on B1 and the grade and failed on A0 and B0 as it must. The routed DEFs of A0, B0, B1 and the
grade are byte for byte those of the working build, so moving the cell output fix into ``eco/`` left the grade's
layout as it was. Every mutant report names the same survivors as the records: numbers 4 and 11 of the set over
all modules and the pointer's reset of the control set (105 in A0, the derivative and the grade, 107 in B0 and B1).

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS crq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  frozen       7 of 8 items passed
           fail layer/M1: 153 changes: _00237_ (VIA12 new at 169.965 44.235), ...
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL crq_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   FAIL  frozen       7 of 8 items passed
           fail layer/M1: 173 changes: _00001_ (VIA12 new at 165.699 63.801), ...
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL crq_b1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS crq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS crq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.4 rebuild
-------------------

Run rel-7: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit c5794b3, release 1.4, with
an empty build folder and an empty ``HOME``. It took 5,797 s (97 minutes) at 8 threads, its last hour beside the
12K derivative's further DRC draws (two at 3 jobs each): synthesis, layout to GDS and own checks with their bad
cases for A0, B0, B1, the compact derivative, the 1.0 GHz grade and the 12K derivative, the comparison of the five
released designs with release 1.3, and the six sign-offs with the release bars. The synthesized netlists and routed
DEFs of A0, B0, B1, the derivative and the grade equal release 1.3's (``make released-check`` against the checksums
of run rel-6 in ``runs/release-1.3.sha256``), and the changed sum of its bad case failed as it must. The 12K
derivative's netlist and DEF equal those of run k-1 in the working build. A0, the compact derivative, the grade and
the 12K derivative ended in SIGNOFF PASS, each with its record check finding all 19 figures equal to its recorded
run. B0 and B1 each passed 29 checks, their record checks included, and failed only on the open frozen row; the
command, still version 1.6d, reports the V1 pads under ``layer/M1`` as before (153 for B0, 173 for B1). The mutant
reports name the same survivors as the records: numbers 4 and 11 over all modules and 105 (107 in B0 and B1) in
control logic for the released designs, and numbers 4 and 5 over all modules for the 12K derivative.

.. code-block:: text

   SIGNOFF PASS crq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
           fail layer/M1: 153 changes: _00237_ (VIA12 new at 169.965 44.235), ...
   SIGNOFF FAIL crq_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
           fail layer/M1: 173 changes: _00001_ (VIA12 new at 165.699 63.801), ...
   SIGNOFF FAIL crq_b1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crq_12k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off failed: crq_b0 crq_b1

Release 1.5 rebuild
-------------------

Run rel-8: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit 2d0bf82, release 1.5, with
an empty build folder and an empty ``HOME``. It took 6,719 s (112 minutes) at 8 threads, its first half beside a
run of every release 1.4 bench configuration at 3 threads and a CI run: synthesis, layout to GDS and own checks
with their bad cases for A0, B0, B1, the compact derivative, the 1.0 GHz grade, the 12K derivative and C0, the
comparison of the six released designs with release 1.4, and the seven sign-offs with the release bars. The
synthesized netlists and routed DEFs of A0, B0, B1, the derivative, the grade and the 12K derivative equal release
1.4's (``make released-check`` against the checksums of run rel-7 in ``runs/release-1.4.sha256``), and the changed
sum of its bad case failed as it must. C0's netlist and DEF equal the working build's of run c0-1, and
``runs/release-1.5.sha256`` holds all seven designs' sums from this run. A0, the compact derivative, the grade, the
12K derivative and C0 ended in SIGNOFF PASS, each with its record check finding all 19 figures equal to its
recorded run. B0 and B1 each passed 29 checks, their record checks included, and failed only on the open frozen
row; the command, still version 1.6d, reports the V1 pads under ``layer/M1`` as before (153 for B0, 173 for B1).
The mutant reports name the same survivors as the records: numbers 4 and 11 over all modules and 105 (107 in B0
and B1) in control logic for the released designs, number 4 alone for the 12K derivative, and 4, 12 and 108 for C0.

.. code-block:: text

   SIGNOFF PASS crq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL crq_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL crq_b1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crq_12k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crq_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sign-off failed: crq_b0 crq_b1

The bench run beside it took the final ``tb/`` and ``model/`` through the benches of ``design.json``,
``design_b0.json``, ``design_b1.json``, ``design_fast.json`` and ``design_12k.json``, their own runs and their probe
runs, at 16,384 and 12,288 queues, in both simulators, and ``scripts/compare_bench_lines.py`` against a clean build
of commit c5794b3 found 159 logs: 139 the same, 20 with added lines only (the ``epochs`` run's tick window phase and
the ``ring`` run's counter addresses), and none with a lost or changed NOTE, ERROR, FIGURE, SUMMARY or BENCH line.

Release 1.6 rebuild
-------------------

Run rel-9: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit 5158f55, release 1.6, with
an empty build folder and an empty ``HOME``. It took 8,130 s (136 minutes) at 8 threads, its start beside a CI run
and its last 16 minutes beside a second run of the terabit grade's sign-off with the release bars in a folder of
its own (938 s, SIGNOFF PASS, record 19 of 19). It rebuilt all eight designs with their own checks and bad cases,
C0's equivalence case and counter probes, and the terabit grade's bench against C0's RTL at 888 ps, whose only
failed run was the listed miss. ``make released-check`` found the seven released designs equal to release 1.5's
sums, and the changed sum of its bad case failed as it must. The terabit grade's netlist and DEF equal the working
build's of run t-2b, and ``runs/release-1.6.sha256`` holds all eight designs' sums. Every design but B0 and B1
ended in SIGNOFF PASS with its record check, and B0 and B1 failed only on the open frozen row.

.. code-block:: text

   SIGNOFF PASS crq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL crq_b0 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL crq_b1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crq_12k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crq_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crq_terabit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off failed: crq_b0 crq_b1
