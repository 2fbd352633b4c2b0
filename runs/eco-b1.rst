Revision B1
===========

Run b1-2: ``make b1-eco`` on B0's routed database (run b0-1's ECO, rebuilt from commit 16b6c26), with B1's RTL,
which is A0's with the three patches of ``eco/``. Sign-off run so-b1-1 (``signoff run signoff/crq_b1.toml
--record``) passed 28 checks and failed the frozen one on its ``layer/M1`` item alone, which ``signoff/pending``
now lists as B0's is listed. Run so-b1-2 repeated it with the pending row in place, with the same figures, and ended
in SIGNOFF OPEN:

.. code-block:: text

   OPEN  frozen       7 of 8 items passed
           fail layer/M1: 173 changes: _00001_ (VIA12 new at 165.699 63.801), _00002_ (VIA12 new at 165.159 63.531), ...
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN crq_b1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's mutant report names the survivors of B0: numbers 4 and 11 of the 30 over all modules and number 107 of
the 20 in control logic, with the reasons in the A0 sign-off record.

The fix is four spare gates in ``flow/crq/eco_b1.tcl``. The script finds the three flops of the stage by name, the
clock gate as the driver of their clock net (it fails unless that gate clocks those three flops alone),
``not_restart`` as the one net that the last gates of two of the cones share, ``restart`` behind its inverter, and
the copy of ``reset_early_n`` driven nearest the stage. Each gate takes the free spare of its function nearest the
centre of the three flops and the clock gate. B0's gates are not free, since their outputs drive loads.

.. code-block:: text

   ECO 3: reset_early_n from net692, one of 3 copies, driven 4.8 um from the centre
   ECO 3: clock gate clockgate$_109, not_restart net972, restart _11937_, test enable net159, 6 pins to move
   ECO 3: 759 of 800 spare gates free after B0
   ECO 3 uses g_spare\[98\].u_spare.g_pair\[0\].u_nand (nand) for beat_any, 4.4 um from the centre ...
   ECO 3 uses g_spare\[98\].u_spare.g_pair\[0\].u_nor (nor) for drop, 4.1 um from the centre ...
   ECO 3 uses g_spare\[98\].u_spare.g_pair\[1\].u_nor (nor) for hold_n, 4.3 um from the centre ...
   ECO 3 uses g_spare\[99\].u_spare.u_mux (or) for gate_enable, 16.9 um from the centre ...
   ECO: 19 nets routed again
   Routing: 0 violations after the ECO

.. list-table:: Spare use, from ``make b1-spares`` against A0's netlist
   :header-rows: 1

   * - change
     - spare gates
     - spare flops
     - furthest gate
   * - ECO 1 and ECO 2 (B0's)
     - 24 and 17
     - 6 and 2
     - as in B0
   * - the fix (change 3)
     - 4 (2 NOR2, 1 NAND2 of module 98, the AO22 of module 99)
     - 0
     - 16.9 um

The script routed 19 nets again. Against B0's DEF, 21 nets have new wiring: the four new nets, the eight tie nets
that the spare inputs left, the net of module 99's select inverter, which the AO22 left, the six nets that the fix
taps or moves (the two beat flops' outputs, ``net692``, ``restart``, ``not_restart`` and the scan enable net
``net159``), and two nets that the detailed router moved beside them (``_11933_`` and ``net4558``). The four spare
output nets of A0 went with the gates' old outputs. Sign-off counts 180 nets rerouted against A0, where B0 had 159.
No cell was added, removed, resized or moved.

Timing at the touched pins, from the ECO's own report on extracted parasitics (``build/b1/pnr/fix_timing.rpt``):

.. list-table:: Slack at the fix's pins, ps
   :header-rows: 1

   * - endpoint
     - B0 setup at SS
     - B1 setup at SS
     - B0 hold at FF
     - B1 hold at FF
   * - ``sending_valid`` data input
     - +581.7
     - +417.5
     - +63.6
     - +66.2
   * - ``next_beat[0]`` data input
     - +229.7
     - +227.1
     - +21.1
     - +21.4
   * - ``next_beat[1]`` data input
     - +302.8
     - +301.4
     - +23.5
     - +24.1
   * - clock gate SE
     - not timed
     - +498.2
     - not timed
     - +144.7
   * - clock gate enable
     - +65.8
     - +64.5
     - +131.6
     - +132.2

The new worst path into ``sending_valid`` runs from ``reset_early`` through ``rebuffer692``, the ``drop`` NOR2 and
the ``hold_n`` NOR2, whose output rises with a slew of about 160 ps at SS. The SE path takes the same start to the
AO22:

.. code-block:: text

   269.3  ^ reset_early$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   388.4  v reset_early$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   442.6  ^ _36550_/Y (INVx3_ASAP7_75t_R)
   497.0  v rebuffer692/Y (INVx1_ASAP7_75t_R)
   587.6  ^ g_spare[98].u_spare.g_pair[0].u_nor/Y (NOR2xp33_ASAP7_75t_R)
   686.4  ^ g_spare[99].u_spare.u_mux/Y (AO22x1_ASAP7_75t_R)
   687.2  ^ clockgate$_109/SE (ICGx1_ASAP7_75t_R)      slack +498.2 ps

.. list-table:: B0 against B1, sign-off on extracted parasitics
   :header-rows: 1

   * - figure
     - B0 (so-b0-1)
     - B1 (so-b1-1)
   * - setup, worst of both modes at SS
     - +33.4 ps
     - +33.4 ps
   * - hold, worst at FF
     - +11.5 ps
     - +11.5 ps
   * - clock latency, skew, port skew at SS
     - 242.5, 22.0, 8.7 ps
     - 242.5, 22.0, 8.7 ps
   * - power, IR drop
     - 46.4 mW, 0.98%
     - 46.4 mW, 0.98% (6.88 mV)
   * - coverage, mutants
     - 98.3% and 97.8%, 28 of 30 and 19 of 20
     - 98.3% and 97.8%, 28 of 30 and 19 of 20
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - update rate, write latency
     - 787.5 M/s, 5 cycles
     - 787.5 M/s, 5 cycles

The block's worst paths in sign-off are B0's, far from the fix: setup at SS from the core reset register, whose net
gained two far loads in B0, to ``u_regs.core_read_data[18]`` (+33.4 ps) and to ``u_scanner.sweep_pending[11]``
(+44.1 ps), and hold at FF from the ring's inputs (``ring_in_data[9]`` to ``u_ring.ring_address[9]``, +11.5 ps).
No path through the fix's nets is among the worst in either report.

The changed nets of the fix in orange, with the nets routed again in green and the register files in grey
(``make b1-picture``, B0's DEF against B1's):

.. image:: images/b1_eco_nets.png

Proof and tests
---------------

``make b1-equiv`` proved B1's routed netlist equal to B1's patched RTL (verdict EQUIVALENT, ``scan_en`` held at 0),
and ``make b1-equiv-case`` found B0's routed netlist different from it. Sign-off's equivalence and RTL checks passed.
The testbench in ``design_b1.json`` passed all 12 runs on the RTL in sign-off and on the netlist in its gate-level
check, and ``make b1-bench`` passed the same runs with B0's three own runs in Verilator and in the four-state
simulator (15 of 15 each).

The directed test of the core reset at the cell port (110 cases) passed on B1's RTL and routed netlist and on the
grade's RTL, and failed 28 cases, in groups (a) and (c), on A0's and B0's RTL and on B0's routed netlist, as it
must. The cell output stage's random testbench passed three seeds of 200,000 cycles on B1's stage (about 1,750
core resets each). The scan shift through all nine chains and the four-state check after each reset passed on B1's
routed netlist, the latter on its RTL too, and B0's two scan bad cases fail on B1's netlist.

``make b1-masks`` (56 s at 4 threads) on the GDS of A0 and B1:

.. code-block:: text

   V0                               18/0    2827551    2827551  equal
   M1                               19/0     602932     602932  equal, V1 via pads 148395 and 148356 inside it
   M1 pin                         19/251     709554     709554  equal
   black box fakeregfile_128x64        -         24         24  equal
   MASKS EQUAL

Its bad cases (``make b1-masks-cases``, on faulty copies of B1's GDS) all gave their verdicts.

What was tried and what failed
------------------------------

Run b1-1 took ``reset_early_n`` from the QN pin of the ``reset_early`` flop, about 61 um from module 98. Its figures
were those of b1-2 within 8 ps at the fix's pins (``sending_valid`` +409.6 ps, SE +519.4 ps) and the block's worst
slack did not move, but the long wire on the flop's own output would have slowed every path from ``reset_early``,
which the run did not time one by one (design review row H1). b1-2 takes the nearest copy of the same polarity.
Gating the data input of ``sending_valid`` alone was not tried: the stage's clock gate is closed in the fixed case,
and with it opened, ``next_beat[0]`` would load 1 (specification, Revision B1). The scan multiplexer route of ECO 1
was not needed, since every data input kept more than 200 ps.

Twelve further DRC draws on B1's layout (seeds 1 to 12) all passed, as the record of DRC draws gives.

What went unchecked: sign-off's frozen check fails on ``layer/M1`` for B1 as for B0, now with 173 new or moved VIA12
pads, and ``make b1-masks`` stands in for it. The register files are black boxes in both GDS files. No scan test
patterns exist in the project, so B1's changed capture response (design review row H5) is not exercised.
