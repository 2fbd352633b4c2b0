Clock tree: where the register files join the tree
==================================================

Runs cts-1 to cts-6, on the RTL before its first commit (29,695 cells after synthesis), placed with setup
+64 ps at SS.

Each register file's ``rclk`` and ``wclk`` are driven by a clock gate in ``crq_regfile``, so the macro pins sit
one gate behind the clock net. In cts-1 we took those gates off the clock net before the tree and hung each on the
input of its nearest leaf buffer afterwards, as the plan says. The macros were then clocked 171 ps after the
registers' mean at SS (73 ps at FF). Hold at the write pins missed by 148 ps before repair, and hold repair added
about 4,600 buffers. The cause is the gate: an ICGx1 (RVT) takes about 175 ps at SS to drive the 25 fF of a macro
clock pin, against 55 ps for an ICGx4 (LVT) and 37 ps for an ICGx8DC. The clock stage now sizes the 48 macro gates
to ICGx4_ASAP7_75t_L before the tree.

With the stronger gates hung two levels above the leaf nets (cts-2) the macros were still 21 ps late and the
register skew rose from 9 to 55 ps, because the gates loaded nets that the builder had already balanced. Choosing
the level per gate (cts-3) and a stronger gate (cts-4) made it worse, 65 and 89 ps. Taking only the macro pins off
(cts-5) left the gates as sinks and the macros 62 ps late. Leaving gates and macros connected (cts-6) lets the tree
builder take the macro pins as sinks behind their gates and balance them with the registers.

.. list-table::
   :header-rows: 1

   * - run
     - macro pins against the registers' mean (SS)
     - register skew (SS)
     - setup WNS
     - cells
   * - cts-1
     - +171 ps
     - 13 ps
     - +0.7 ps
     - 44,328
   * - cts-2
     - +21 ps
     - 55 ps
     - +48.5 ps
     - 40,422
   * - cts-6
     - +2.7 ps
     - 13 ps
     - +39.0 ps
     - 40,569

The flow keeps cts-6. This departs from the plan's "take the macro pins off before the tree and hang them on the
register tree after", but meets its aim, the macros at the registers' latency, on this tree builder. The clock
stage prints the macro pins' offset from the registers' mean, so a change shows in every run.

The final A0 layout by group
----------------------------

Run a0-2 (commit 744897d), from the flow's own clock report of the final stage on extracted parasitics
(``build/pnr/6_final.log``). Gated registers take their clock through a clock gate, free registers straight from a
leaf of the tree, and the spare flops hang on free leaves. The register files' clock pins sit behind their ICGx4
gates. ``clk`` has 5,512 registers, 1,081 tree cells and 8 levels, and its clock pins' slew is at most 49.4 ps.
``ring_clk`` has 109 registers, 33 tree cells and 4 levels, with slew up to 27.6 ps.

.. list-table:: Insertion delay and skew by group, ps
   :header-rows: 1

   * - clock, group
     - flops
     - SS, from to (mean)
     - SS skew
     - FF, from to (mean)
     - FF skew
   * - clk, all registers
     - 5,512
     - 230.3 to 253.4 (243.6)
     - 23.1
     - 132.3 to 153.2 (142.6)
     - 20.9
   * - clk, gated registers
     - 2,692
     - 231.2 to 250.6 (242.2)
     - 19.4
     - 132.3 to 146.7 (140.1)
     - 14.4
   * - clk, free registers
     - 2,620
     - 230.7 to 253.4 (245.0)
     - 22.7
     - 134.5 to 153.2 (145.0)
     - 18.7
   * - clk, spare flops
     - 200
     - 230.3 to 253.4 (243.1)
     - 23.1
     - 135.6 to 153.0 (143.5)
     - 17.4
   * - clk, register file clock pins
     - 48 pins
     - 232.8 to 251.1, -2.2 from the registers' mean
     -
     - 136.9 to 155.9, +2.5 from the registers' mean
     -
   * - ring_clk, gated registers
     - 73
     - 132.7 to 138.8 (135.1)
     - 6.2
     - 76.4 to 81.1 (78.5)
     - 4.8
   * - ring_clk, free registers
     - 36
     - 132.7 to 134.0 (133.4)
     - 1.3
     - 81.0 to 82.9 (81.6)
     - 1.9

Sign-off measured a latency of 242.5 ps at SS, a skew of 22.0 ps and a port skew of 8.6 ps on the same layout
(run so-a0-2). B0 keeps every clock tree cell and sink of A0 (the frozen check), and its eight new registers sit on
spare flops that are already on free leaves.
