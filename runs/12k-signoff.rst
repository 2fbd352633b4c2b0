12K derivative: sign-off
========================

Run so-12k-1: the whole sign-off, ``signoff run signoff/crq_12k.toml --record``, on the layout of run k-1 (RTL of
commit df55130, layout settings of commit b7e8a76, testbench of commit c2c82f4), 8.5 minutes. It ended in SIGNOFF
PASS with 28 checks passed and wrote the derivative's figures to ``runs/signoff.csv``. A partial run before it
(``--only logic,layout,timing``, before the testbench was finished) passed the 19 checks that it ran. The layout
settings later gained the channel floor of 5.3 um (review row J6); the flow rebuilt the same synthesized netlist and
routed DEF, byte for byte, so the run stands for the committed settings.

Run so-12k-2 recorded the derivative again at commit 5c666ee, with the testbench of release 1.5 (the tick window
phase of the ``epochs`` run, C0's counter addresses after the ``ring`` run, the assertions on the whole word in the
patch), on the same synthesized netlist and routed DEF, in 8.5 minutes. It ended in SIGNOFF PASS with 28 checks
passed and the same 17 figures in ``runs/signoff.csv``. Its mutants check caught 29 of 30 over all modules and 20
of 20 in control logic; survivor 4 is the only one left, as in run mu-12k-1 below.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  slack        39 of 39 items passed, 130 s
   PASS  drc          3 of 3 items passed, 446 s
   PASS  gatesim      24 of 24 items passed, 461 s
   PASS  ir           2 of 2 items passed, 469 s
   PASS  mutants      2 of 2 items passed, 503 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS crq_12k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of so-12k-1 beside A0's so-a0-3
   :header-rows: 1

   * - figure
     - 12K derivative
     - A0
   * - die, area
     - 168.156 x 129.330 um, 21,748 um2
     - 181.116 x 139.320 um, 25,233 um2
   * - setup slack, worst of both modes (func at SS)
     - +22.3 ps
     - +47.1 ps
   * - hold slack, worst (func and shift at FF)
     - +10.6 ps
     - +11.5 ps
   * - clock latency (flow report), skew, port skew at SS
     - 238.8 ps, 21.5 ps, 8.5 ps
     - 242.5 ps, 22.0 ps, 8.6 ps
   * - power on the sustained workload at TT
     - 41.1 mW
     - 46.5 mW
   * - static IR drop at the feed points, VDD and VSS
     - 0.89% (6.23 mV), 0.89% (6.20 mV), at 60 and 62 points
     - 0.98% (6.89 mV), 0.97% (6.81 mV), at 64 and 66 points
   * - update rate, write latency
     - 787.5 M/s, 5 cycles
     - 787.5 M/s, 5 cycles
   * - coverage
     - 98.4% of lines, 97.9% of branches
     - 98.3% of lines, 97.7% of branches
   * - mutants
     - 28 of 30 over all modules, 20 of 20 in control logic
     - 28 of 30, 19 of 20
   * - cells after synthesis (sign-off's count), routed standard cells, cell area
     - 29,051, 39,412, 4,954 um2
     - 31,409, 43,063, 5,439 um2

Worst paths
-----------

From ``make 12k-path-report`` on the final database, with the final SPEF, at SS for setup and FF for hold:

.. code-block:: text

   func setup, worst 5 at SS
      25.5 ps  depth 22  u_state_pipe.p2_forward[3] -> u_state_pipe.p3_lanes[38]
      28.0 ps  depth  8  cell_ready -> clockgate$_104/ENA
      28.2 ps  depth  8  cell_ready -> clockgate$_103/ENA
      30.0 ps  depth 23  u_state_pipe.p2_forward[3] -> u_state_pipe.p3_lanes[54]
      30.4 ps  depth 21  u_scanner.pointer[1][6] -> u_scanner.search_word[1][2]
   func hold, worst 5 at FF
      10.3 ps  depth  1  ring_in_data[11] -> u_ring.ring_write_data[11]
      11.1 ps  depth  1  g_spare[59].u_spare.g_pair[0].u_flop -> u_state_pipe.p2_bank_select[11]/SI
      11.5 ps  depth  1  g_spare[5].u_spare.g_pair[1].u_flop -> g_spare[5].u_spare.g_pair[0].u_flop/SI
      12.3 ps  depth  1  u_packer.place_offset[4] -> u_scanner.prefetch_word[2][2]/SI
      12.4 ps  depth  1  g_spare[45].u_spare.g_pair[1].u_flop -> u_state_pipe.p4_lanes[40]/SI

The flow's own report reads +25.5 ps where sign-off reads +22.3 ps on the ``cell_ready`` path to a clock gate's
enable, which sign-off times with the gate's own check.

.. list-table:: Named loops and paths at SS, worst slack
   :header-rows: 1

   * - path
     - 12K derivative
     - A0 (so-a0-3)
   * - peel loop, held word to held word
     - +205.3 ps, depth 19
     - +157.4 ps, depth 20
   * - packer offset and close loop
     - +604.3 ps, depth 9
     - +644.7 ps, depth 10
   * - state read and bank select, bank to P2 (12-way, A0 16-way)
     - +534.2 ps, depth 4
     - +436.9 ps, depth 4
   * - macro write pins
     - +299.0 ps
     - +293.7 ps
   * - registered level select
     - +48.5 ps, depth 24
     - +58.0 ps, depth 25
   * - refill, mark to held word
     - +35.3 ps, depth 24
     - (not quoted in so-a0-3)
   * - summary search, pointer to search word
     - +30.4 ps, depth 21
     - (not quoted in so-a0-3)

The 12-way bank select gives the state read 97 ps more than A0's, and the peel loop 48 ps more. What limits the
derivative is the state pipeline's P3 merge from the forwarding select and the scanner's refill and summary search,
all within 36 ps of each other. Its setup slack is below A0's because its ``cell_ready`` path into the cell output
stage's clock gate is longer: the cell port's pins stand 39 to 89 um up the east edge of a narrower core.

Mutants and coverage
--------------------

In run so-12k-1 two of the 30 mutants over all modules survived, none of the 20 in control logic. Number 4 is A0's
survivor 4, the sweep term of the state write enable stuck at 1 (``lane_sweep_mark != 8'd0`` in
``u_state_pipe.p3_write``), which writes back an unchanged word and which no port shows. Number 5 was new: bit 8 of
the constant 1,535 inverted in the sweep's pass compare (``swept_words == 11'(STATE_WORDS - 1)``), so the pass ends
after 1,280 words and a tick after 1,280 to 1,535 words does not set ``STATUS.tick_early``. No run of that
testbench ticked in that window, since it set ``tick_early`` only with two ticks while the sweep was off. Coverage
leaves 12 lines and 7 branches, in ``crq_regs`` among others, as for A0.

The ``epochs`` run now ends with ticks aimed at the sweep's grants (review row J5), after its summary line, so its
earlier lines are unchanged. A window of 1,535 words with grants on both edges that advance the epoch must set the
flag, so mutant 5 fails the run. Run mu-12k-1 is the mutants check alone with that testbench,
``signoff run signoff/crq_12k.toml --only mutants -j 4``, on the RTL of so-12k-1 (``build/12k/source`` from the
patch of commit df55130; the check drops assertions, so the whole-word assertions of review row J2 make no
difference). It took 193 s on four cores and caught mutant 5 in ``test=epochs,seed=8,revision=B0,queues=12288``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 193 s
           note: survivor 4 (all): .../12k/source/rtl/crq_state_pipe.sv:271: 'lane_sweep_mark != 8'd0' stuck at 1
           in 'level_change || profile_change || lane_sweep_mark != 8'd0', in the logic of u_state_pipe.p3_write

.. list-table:: Mutants of the 12K derivative
   :header-rows: 1

   * - run
     - over all modules
     - in control logic
     - survivors
   * - so-12k-1
     - 28 of 30
     - 20 of 20
     - 4 and 5
   * - mu-12k-1
     - 29 of 30 (one more proved equivalent)
     - 20 of 20
     - 4

Survivor 4 dies in the testbench's own build, as in A0. There the probes check at the register file wrapper of
every state bank that an update accepted on edge A writes its bank on edge A + 5 exactly when it changes the
queue's level. ``make 12k-bench-derivative-selftest`` applies the patch of A0's bad case (every operation writes
its word back, which is mutant 4) to the derivative's state pipeline and runs ``stalls`` at 12,288 queues with the
probes in the four-state simulator. The run fails from the first update that keeps its level:

.. code-block:: text

   ERROR 1 at cycle 295: state banks 0000000000000010 written on edge 296 for queue 1655, accepted on edge 291,
   which keeps its level
   BENCH FAIL: 31 errors, stopped early

Sign-off's bench may not reach the wrapper, so number 4 stays a listed survivor of the sign-off report. Coverage
was not rerun with the longer ``epochs`` run.

Left out or estimated
---------------------

The register files have a typical timing view only, derated by 10%, and are black boxes in the GDS, in DRC and in
LVS. One set of RC rules serves both corners. ASAP7 has no antenna rules and no LVS device deck. The DRC deck ran
on 45 of the die's 221 windows. Power and IR drop take the register files' power from their Liberty and the
configuration's 1.0 mW each.
