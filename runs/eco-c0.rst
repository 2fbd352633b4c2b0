Revision C0
===========

Run c0-1: ``make c0-eco`` on B1's routed database, with C0's RTL, which is A0's with the four patches of ``eco/``.
The ECO is two scripted stages. ``flow/crq/eco_c0.tcl`` adds the counters, their taps, the read path and the scan
cuts in free sites, routes what changed and writes ``6_4_eco.odb``. ``flow/crq/eco_c0_fix.tcl`` repairs hold on
the routed database with every B1 cell held, fills the block again and writes the final views. Each stage took
under 20 s at 8 threads. Sign-off run so-c0-1 (``signoff run signoff/crq_c0.toml --record``, commit 93b0639) passed
29 checks with A0's limits:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS crq_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against B1's routed DEF counted 1,508 cells added and none removed, resized or moved, the ports,
pins, pin order and outline unchanged, and 1,770 nets routed again. Coverage is 98.4% of lines and 97.9% of
branches. Of the mutants, 28 of 30 over all modules and 19 of 20 in control logic are caught. The survivors are
B1's: the sweep term of the state write enable stuck at 1 (which writes back an unchanged word), bit 7 of the sweep
address inverted, and the core reset of the scanner's pointers stuck at 0, with the reasons given in the A0
sign-off record. Three earlier runs of this configuration failed and led to fixes: so-c0-p1 read 43 ps less hold at
FF on a counter's scan input than the flow did (hold margin of 30 ps on the counters' endpoints), the first whole run
found the bench's ``bind`` refused and 656 nets without parasitics, because the new cells' names held unescaped
brackets, and the second found the new clock gates' SE pins at 469 ps of slew on B1's ``scan_en`` copies (new
buffers).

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
     - 928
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
   * - buffers of ``scan_en`` for the new SE pins
     - 15
     - among the counters
   * - repair buffers, slew and hold
     - 446
     - most on the counters' scan inputs and the taps' short paths, 64 on B1 endpoints whose leaves gained new pins
   * - all
     - 1,508
     - sign-off's frozen check counts the same

No B1 cell moved or went: the ECO fails if a B1 instance was unlocked, and sign-off's frozen check compares every
instance's place with B1's routed DEF. Only fill and decap cells came and went, 60,020 removed and 59,914 placed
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

   Latency slow added: 201 flops, 267.9 to 290.4 ps, mean 281.3 ps
   Latency slow others: 5508 flops, 230.8 to 253.9 ps, mean 244.2 ps
   Latency fast added: 201 flops, 155.4 to 171.1 ps, mean 163.0 ps
   Latency fast others: 5508 flops, 132.7 to 153.3 ps, mean 142.9 ps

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

.. list-table:: Sign-off figures of C0 beside B1's
   :header-rows: 1

   * - figure
     - B1 (so-b1-1)
     - C0 (so-c0-1)
   * - setup slack at SS, worst path
     - +33.4 ps, ``reset_core`` to ``u_regs.core_read_data[18]``
     - +24.0 ps, the same path
   * - hold slack at FF
     - +11.5 ps
     - +11.6 ps, a spare flop's QN to ``u_state_pipe.p5_lanes[2]`` SI
   * - clock latency at SS, mean, and skew
     - 242.5 ps, 22.0 ps
     - 244.2 ps, 58.2 ps
   * - clock pin slew at TT, worst
     - 
     - 43.9 ps, a counter flop
   * - power on the sustained workload at TT
     - 46.4 mW
     - 46.8 mW
   * - static drop, VDD and VSS
     - 0.98% (6.88 mV)
     - 0.98% (6.89 mV), 1.00% (7.03 mV)

The worst setup path is B1's, and it gained no gate. It lost 9.4 ps against B1, from loads and wiring that
changed around it: its cells are B1's, and the router moved neighbouring wires. The path reports below name its
stages.

The worst paths by group at SS and FF, from ``make c0-path-report`` and ``make b1-path-report``, on the flow's
extraction (which reads setup about 15 ps below sign-off's on this path):

.. list-table:: Worst slack of each named loop and group, in ps
   :header-rows: 1

   * - group
     - B1
     - C0
   * - func setup at SS, ``reset_core`` to ``u_regs.core_read_data[18]``
     - +22.4 (its worst is to ``u_scanner.sweep_pending[11]``)
     - +8.3
   * - func hold at FF
     - +13.5
     - +12.3
   * - peel loop (held word to held word)
     - +157.4
     - +155.9
   * - packer offset and close loop
     - +644.7
     - +644.7
   * - state read and bank select
     - +436.9
     - +437.1
   * - macro write pins
     - +293.7
     - +293.7
   * - registered level select
     - +58.3
     - +52.9
   * - refill (mark to held word)
     - +33.9
     - +33.5
   * - summary search
     - +48.7
     - +48.7
   * - ring entry counter
     - +78.9
     - +77.9
   * - shift hold at FF
     - 
     - +10.8, ``scan_in[1]`` to a chain flop

The peel loop lost 1.5 ps and the registered level select 5.4 ps, the two loops whose nets C0 taps
(``entry_valid`` and ``entry_ready``, ``eco1.override`` and ``pending[3:1]``). The loops that C0 does not tap
changed by 1 ps at most.

Power, drop and masks
---------------------

C0 draws 0.4 mW more than B1 on the sustained workload (46.8 against 46.4 mW, both at TT). The static drop rises by 0.01 mV on VDD and
reads 1.00% on VSS at the clock buffer of leaf 13, within the limit of 2%. The ECO removed 60,020 fill and decap
cells and placed them again around the new cells, so the decap lost is about the new cells' own area.

``make c0-masks`` compares C0's GDS with B1's on every layer, for the record. The base layers change where the
new cells and the moved fill stand, and the metals up to M7 where nets were routed again; M8, M9, V7, V8, the pins
and the 24 register files are B1's:

.. code-block:: text

   21 layers changed: Gate, GCut, Active, LIG, LISD, V0, M1, SDT, LVT, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   area touched: 424.194 um2 of changed shapes on all layers together, within (34.771, 41.143; 176.702, 128.615),
   141.931 x 87.472 um, 12415.0 um2 (49.2% of the die)

Own checks
----------

``make c0-checks`` ran each own check on the routed block of run c0-1, and each bad case failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and spares (``c0-check-final``, A0's targets)
     - 14 passed; spares 2.77% of 39,682 cells, farthest logic cell 11.8 um from a spare, 200 spare flops on
       ungated clocks; bad cases: a counter flop in the keep-out, a counter flop's SE open, a response bit's scan
       multiplexer swapped, half the spare modules renamed
   * - spare use against A0 (``c0-spares``)
     - changes 1, 2 and 3 as in B1 (24, 17 and 4 gates); four spare flops gained only a new scan input and stay spares
   * - feed points (``c0-feed-check``)
     - 64 ``VDD`` and 66 ``VSS`` squares equal to ``signoff/crq_feed.toml``
   * - scan shift (``c0-scan-shift``)
     - pass through all nine chains at 713 to 715 flops and 105, with A0's, B0's and three C0 bad cases failing
   * - X after each reset (``c0-x-reset``)
     - pass on the RTL and the routed netlist
   * - SLVT share (``c0-slvt-share``)
     - 0.1% of routed cells
   * - cell output stage and the core reset at the cell port
     - unit testbench passes; 110 cases pass on the RTL and the routed netlist, and fail on A0's RTL, on C0's without
       the fix and on B0's netlist
   * - equivalence (``c0-equiv``)
     - the routed netlist proved equal to C0's RTL with ``scan_en`` at 0 (verdict EQUIVALENT)

The equivalence check's first bad cases ended undecided. The checker reports a difference only when one of its
runs shows it at a port, and a fault that shows only on a counter address needs a ring frame that hits one of six
addresses in 65,536. Its bad case is now a copy of C0's netlist whose counter address decode has lost its inverter
(``tests/cases/equiv_c0/counter_hit_inverted.sed``), so that every other register access is answered as a
counter's. ``make c0-equiv-case`` passes only on a verdict of difference, and it is in ``make signoff`` since
release 1.6. The cases tried, on copies of C0's routed netlist:

.. list-table:: Bad cases of C0's own equivalence check
   :header-rows: 1

   * - change
     - runs
     - verdict
   * - a count bit swapped at the response registers (``read_bit_swapped.sed``)
     - 2 in ``make c0-equiv-case``
     - INCONCLUSIVE, no relation between the registers found
   * - B1's routed netlist as it stands
     - 1 at 8 threads, 2 at 4 threads
     - INCONCLUSIVE at 8 threads, NOT-EQUIVALENT at 4 (``ring_out_data[11]``)
   * - the counters' write status taken from the read (``status_write_from_read.sed``)
     - 2 at 4 threads
     - INCONCLUSIVE
   * - LEVEL2_COUNT's select decoding 0x009 (``read_select_swapped.sed``)
     - 1 at 4 threads
     - INCONCLUSIVE
   * - LEVEL0_COUNT bit 0's data input inverted (``count_d_inverted.sed``)
     - 1 at 4 threads
     - INCONCLUSIVE
   * - the counter address decode without its inverter (``counter_hit_inverted.sed``)
     - 5 at 4 threads, 3 in ``make c0-equiv-case`` at 8
     - NOT-EQUIVALENT every run, at ``ring_out_data[11]`` (status bit 1 of the response)

The four cases that show only on a counter address stay listed misses of the checker, kept in
``tests/cases/equiv_c0/`` and run by no target. The checker's search is random, so its trace length changed from
run to run (58 to 471 frames), and the rate at which the chosen case might end undecided was not measured.
Sign-off's own equivalence and RTL checks proved the netlist in run so-c0-1.

Left out or estimated
---------------------

The counters cannot reach 2^32 - 1 in a bench run, so their wrap rests on the equivalence proof. The bench bounds
``FORCED_COUNT`` and, away from its aimed visits, ``OVERDUE_COUNT``, rather than predicting them (interface,
Revision C0). In Verilator's RTL runs ``OVERDUE_COUNT`` may count an edge apart from ``STATUS[1]``, since it
samples B0's spare flop. The flow's hold margin for the counters (30 ps) rests on one comparison of the flow's
fast corner with sign-off's. The register files keep their typical-only views, as in B1.
