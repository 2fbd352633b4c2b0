Revision C0
===========

Run c0-1: ``make c0-eco`` on B1's routed database, with C0's RTL, which is A0's with the four patches of ``eco/``.
The ECO is two scripted stages. ``flow/crq/eco_c0.tcl`` adds the counters, their taps, the read path and the scan
cuts in free sites, routes what changed and writes ``6_4_eco.odb``. ``flow/crq/eco_c0_fix.tcl`` repairs hold on
the routed database with every B1 cell held, fills the block again and writes the final views. Each stage took
under 20 s at 8 threads. SIGNOFF_RESULT

What was added
--------------

.. code-block:: text

   ECO: 43369 B1 instances locked, 60020 fill and decap cells removed
   ECO: response registers centred at 77.1 90.7 um
   ECO tap reset_core: net1668, on no timed path
   ECO: 965 cells added, 201 of them scan flops, 30 tap inverters, 97 clock pins to hang on the tree
   ECO: new cells placed up to 101.8 um from the response registers
   ECO: 24 clock gates and 73 flops on 36 of 175 leaf nets of clk, 73 of the flops through 44 new buffers, ...
   ECO: chains 0 to 7 after the change, 713, 714, 713, 714, 713, 714, 713, 715 flops
   Cells: 1095 added to B1's 43369, before fill
   ECO: 1184 nets routed again
   Routing: 0 violations after the ECO

.. list-table:: Cells added to B1, from the ECO's logs and ``make c0-picture``
   :header-rows: 1
   :widths: 40 15 45

   * - group
     - cells
     - where
   * - the counters, from their own synthesis at 600 ps (201 scan flops, 24 clock gates)
     - 933
     - north of the band, around the response registers at (77.1, 90.7) um
   * - tap buffers and inverters
     - 30
     - beside each tapped net's driver, in ``u_regs``, the scanner and the packer
   * - read path at the response registers' scan multiplexers (1 inverter, 2 OR2, 32 AO22, 2 AND2)
     - 37
     - beside the 34 response flops
   * - scan cut buffers
     - 8
     - beside the eight cut flops
   * - leaf buffers of the ungated new flops
     - 44
     - beside the leaf buffers of the earlier half
   * - repair buffers, slew and hold
     - REPAIR_CELLS
     - on the counters' scan inputs and the taps' short paths, and 64 on B1 endpoints whose leaves gained new pins

No B1 cell moved or went: the ECO fails if a B1 instance was unlocked, and sign-off's frozen check compares every
instance's place with B1's routed DEF. Only fill and decap cells came and went, 60,020 removed and FILL_BACK placed
again. The cells went into free sites because B1's core is 48% utilized, and the global placer, at a density of
0.6 around the response registers, kept the counts within about 15 um of them. The tap cells stand beside their
sources (up to 101.8 um away, by the scanner and the packer) and the clock gates beside the buffers of early leaves.

.. figure:: images/c0_added_cells.png

   C0's added cells over B1's register files: the counters red, the taps and read path blue, the scan cuts purple,
   repair buffers orange, and in pale green the nets with new wiring.

Clock
-----

The counters' flops hang one clock gate (ICGx4, LVT) or one new buffer behind a leaf, so they come after B1's
flops on the same leaves. ``make c0-sink-latency``:

.. code-block:: text

   SINK_LATENCY

The block's skew is within the flow's limit of 60 ps at both corners, and the clock pin slew within 60 ps
(clock report of ``eco_c0_fix.tcl``):

.. code-block:: text

   Clock clk: 5713 registers, 1125 tree cells, 8 levels from port clk, clock pin slew up to 58.3 ps
   Clock clk slow: insertion 231.0 to 290.5 ps, mean 245.6 ps, skew 59.5 ps
   Clock clk fast: insertion 132.7 to 171.2 ps, mean 143.7 ps, skew 38.4 ps

The first trials missed both limits. With the clock pins on their nearest leaves, up to ten on one leaf, B1's
flops on those leaves saw 100.8 ps of clock slew. With the gates (ICGx2) at their flops, the counts came 80 ps
after B1's earliest flops. Hanging the gates one level higher, in place of a leaf buffer, moved B1's leaves under
those nets by up to 35 ps and broke hold on B1's spare flops. The fix that stands caps each leaf at two new pins,
moves each gate beside the buffer of an early leaf and sizes it up, and feeds the ungated flops through new
buffers.

Timing
------

SIGNOFF_TIMING

The worst paths by group at SS and FF, from ``make c0-path-report`` and ``make b1-path-report`` on the same
reports of B1:

PATHS

Power, drop and masks
---------------------

POWER

``make c0-masks`` compares C0's GDS with B1's on every layer, for the record: MASKS

Own checks
----------

OWN_CHECKS

Left out or estimated
---------------------

The counters cannot reach 2^32 - 1 in a bench run, so their wrap rests on the equivalence proof. The bench bounds
``FORCED_COUNT`` and, away from its aimed visits, ``OVERDUE_COUNT``, rather than predicting them (interface,
Revision C0). In Verilator's RTL runs ``OVERDUE_COUNT`` may count an edge apart from ``STATUS[1]``, since it
samples B0's spare flop. The flow's hold margin for the counters (30 ps) rests on one comparison of the flow's
fast corner with sign-off's. The register files keep their typical-only views, as in B1.
