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
