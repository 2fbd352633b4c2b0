Compact derivative: sign-off
============================

Run so-compact-2: the whole sign-off, ``signoff run signoff/crq_compact.toml --record``, on the layout of run c-8
(commit 5d417ab) at 8 jobs, 26 minutes. It ended in SIGNOFF PASS with 28 checks passed and wrote the derivative's
figures to ``runs/signoff.csv``. The run before it, so-compact-1 on the same layout, passed the same 28 checks and
failed only ``record``, since the derivative had no recorded row yet. A quick run of the timing and electrical
checks on run c-7 had failed ``port_buffers`` on ``rst_n``, which c-8 mended in the clock stage.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS crq_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of so-compact-2 beside A0's so-a0-3
   :header-rows: 1

   * - figure
     - compact derivative
     - A0
   * - die, area
     - 162.162 x 124.740 um, 20,228 um2
     - 181.116 x 139.320 um, 25,233 um2
   * - setup slack, worst of both modes (func at SS)
     - +35.5 ps
     - +47.1 ps
   * - hold slack, worst (func and shift at FF)
     - +12.4 ps
     - +11.5 ps
   * - clock latency, skew, port skew, clock-pin slew at SS
     - 240.7 ps, 22.3 ps, 11.1 ps, 29.5 ps
     - 242.5 ps, 22.0 ps, 8.6 ps, 30.6 ps
   * - power on the sustained workload at TT
     - 46.6 mW, 37.0 mW of it in the macros
     - 46.5 mW, 37.0 mW of it in the macros
   * - static IR drop at the feed points, VDD and VSS
     - 0.91% (6.35 mV), 0.87% (6.10 mV), at 58 and 58 points
     - 0.98% (6.89 mV), 0.97% (6.81 mV), at 64 and 66 points
   * - update rate, write latency
     - 787.5 M/s, 5 cycles
     - 787.5 M/s, 5 cycles
   * - coverage
     - 98.3% of lines, 97.7% of branches
     - 98.3% of lines, 97.7% of branches
   * - mutants
     - 28 of 30 over all modules, 19 of 20 in control logic
     - 28 of 30, 19 of 20
   * - cells after synthesis, placed instances, cell area, utilization
     - 31,621, 38,691, 5,381 um2, 64.5%
     - 31,621, 38,174, 5,313 um2, 51.1%
   * - wire length
     - 399,120 um
     - (not quoted in so-a0-3)

Worst paths from sign-off's timing reports of so-compact-2, beside A0's from so-a0-3:

.. code-block:: text

   func setup at SS, compact
     +35.5 ps  u_state_pipe.mark_word[3] -> u_scanner.prefetch_bits[1][18]
     +36.0 ps  u_state_pipe.mark_word[3] -> u_scanner.held_bits[1][3]
     +36.7 ps  u_state_pipe.mark_word[3] -> u_scanner.prefetch_bits[1][8]
     +38.7 ps  u_state_pipe.mark_word[3] -> u_scanner.held_bits[1][16]
     +39.2 ps  u_state_pipe.mark_word[3] -> u_scanner.held_bits[1][43]
   func setup at SS, A0
     +47.1 ps  u_state_pipe.mark_word[2] -> u_scanner.held_bits[1][17]
     +48.2 ps  u_state_pipe.mark_word[2] -> u_scanner.held_bits[1][22]
   func hold at FF, compact (shift hold at FF has the same five)
     +12.4 ps  u_packer.place_header[25] -> u_scanner.entry_level[1] (SI)
     +12.5 ps  g_spare[69].u_spare.g_pair[1].u_flop -> u_packer.sequence_number[0] (SI)
     +12.8 ps  u_scanner.clear_word[1][5] -> g_spare[79].u_spare.g_pair[0].u_flop (SI)
     +12.8 ps  u_sweep.sweep_address[4] -> g_spare[12].u_spare.g_pair[1].u_flop (SI)
     +12.9 ps  g_spare[1].u_spare.g_pair[0].u_flop -> u_regs.access_data[5] (SI)
   func hold at FF, A0
     +11.5 ps  ring_in_data[9] -> u_ring.ring_address[9]
   shift setup at SS
     +6574.0 ps  ring_in_data[4] -> clockgate$_324 (compact), +6722.5 ps ring_in_data[1] -> clockgate$_322 (A0)

The same path limits both layouts: the scanner's refill, where a mark written by the state pipeline in P4 is taken
out of the prefetched and captured words in the same cycle. It has 11.6 ps less in the derivative. Hold is set by
the scan chains' SI pins, where A0's worst hold was at the ring's inputs.

``make compact-path-report`` gives the named loops on the flow's own extraction, without sign-off's 10% derate on
the register files:

.. code-block:: text

   peel loop, held word to held word        +218.9 ps  depth 16  (A0 +157.4 ps)
   packer offset and close loop             +640.1 ps  depth 10  (A0 +644.7 ps)
   16-way state read, bank to P2            +419.9 ps  depth  5  (A0 +436.9 ps)
   macro write pins                         +132.1 ps  depth 13  (A0 +293.7 ps)
   registered level select                  +76.0 ps   depth 25  (A0 +58.0 ps)

The macro write pins lost most, 162 ps. Their worst endpoint is a write mask of bitmap 1, which now stands in the
north row, and they keep 132 ps.

IR drop
-------

The grid is A0's with 29 M9 straps of each net, fed at their 58 ends. The drop is 6.35 mV on ``VDD`` and 6.10 mV
on ``VSS``, below A0's 6.89 and 6.81 mV and below the specification's estimate of about 7.5 mV, which took the
macros' current to be fed through longer straps. The worst spot is a clock buffer in the band's east half
(143.2, 63.5 um), about as far from both fed edges as the core allows. The drop map (``scripts/drop_map.py`` on
sign-off's ``ir/VDD.voltage.csv``, the worst drop in each bin, red at the 14 mV limit, feed points black):

.. image:: images/drop_vdd_compact.png
   :width: 70%

Not checked or estimated
------------------------

The same notes as A0's record hold: the register files have a typical timing view only and are black boxes in the
GDS, their power is the Liberty's and the specified 1.0 mW, activity comes from a run without cell delays, one set
of RC rules serves every corner, and ASAP7 has no antenna rules. The DRC deck ran on 45 of the die's 221 windows
in this run; the further draws are in the DRC draws record. Sign-off's mutant report names three surviving
mutants, those of A0 (the mutants check run alone on the same RTL, run mu-compact, names them; the report of this
run is not kept): numbers 4 and 11 of the 30 over all modules (the sweep term of the state write enable stuck at 1,
bit 7 of the sweep address inverted) and number 105 of the 20 in control logic (the scanner pointer's reset
condition stuck at 0), with the reasons given in the A0 sign-off record.
