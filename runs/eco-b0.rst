The metal-only revision B0
==========================

Run b0-1: ``make b0-eco`` on the routed A0 database of run a0-2 (commit 744897d) with the patches of ``eco/``, and
the whole B0 sign-off run so-b0-1 (``signoff run signoff/crq_b0.toml --record`` at commit 9428e6d) on its result.
It passed 28 checks, the bench and mutants with the model in B0 mode among them, and ended in SIGNOFF OPEN on the
frozen row below.

Each change is a list of spare gates in ``flow/crq/eco_b0.tcl``. The script takes, for each gate, the free spare of
that function nearest the change's registers, cuts its inputs from their tie cells, joins them to the change's
nets, and gives its output a net of its own named after the gate (``eco1.*``, ``eco2.*``). The spare flops are the
ones that the patch names, so that the registers of the patched RTL and of the layout pair by name. Every net whose
pins changed loses its wires and is routed again on M2 to M7. No cell is added, moved, resized or removed.

The first version of ECO 1 put the counter on the live peel and level 0's work and the override in front of the
select's D pins. It met the 30-gate budget but missed setup by 408 ps at SS: ``peel_any`` settles about 800 ps
into the cycle, and five spare gates followed it on long wires. The specification changed before the patch was
written: the counter now counts registered copies of the peel and of level 0's work (two more spare flops), forces
from a count of 13 so that a run still ends after 15 entries, and the override reaches the select flops through
their scan multiplexer (SE raised by an OR with ``scan_en``, SI held low by an AND with it), so the select's own
path gains no gate. The overdue flag registers its find before setting the flag, for the same reason.

.. list-table:: Spare use and routing, from ``make b0-spares`` and the ECO's log
   :header-rows: 1

   * - change
     - spare gates
     - spare flops
     - furthest gate from the change's registers
     - nets with new wiring
   * - ECO 1, level 0 run counter
     - 24 (13 AO22 as AND or OR, 5 NAND2, 4 XOR2, 2 inverters)
     - 6, modules 81, 80 and 89
     - 43.5 um
     - 24 new
   * - ECO 2, overdue flag
     - 17 (8 AO22 as AND or OR, 5 NOR2, 4 NAND2)
     - 2, module 42
     - 21.7 um
     - 17 new
   * - both
     - 41
     - 8
     -
     - 159 in sign-off's count, 118 of them A0 nets (ties and the nets that the changes tap)

.. list-table:: Slack before and after, sign-off on extracted parasitics
   :header-rows: 1

   * - figure
     - A0 (so-a0-2)
     - B0 (so-b0-1)
   * - setup, worst of both modes at SS
     - +47.1 ps
     - +33.4 ps
   * - hold, worst at FF
     - +11.5 ps
     - +11.5 ps
   * - clock latency, skew, port skew at SS
     - 242.5, 22.0, 8.6 ps
     - 242.5, 22.0, 8.7 ps
   * - power, IR drop
     - 46.5 mW, 0.98%
     - 46.4 mW, 0.98%
   * - coverage, mutants
     - 98.3% and 97.7%, 28 of 30 and 19 of 20
     - 98.3% and 97.8%, 28 of 30 and 19 of 20
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0

B0's worst setup path now starts at the core reset register, whose net gained two far loads, and ends at the
scanner's pending bits and the response register (+22.4 ps in the flow's own report). The peel loop, the packer's
loop, the state read and the macro write pins keep A0's slack.

The changed nets, red for ECO 1 and blue for ECO 2, with the A0 nets routed again in green and the register files
in grey (``make b0-picture``):

.. image:: images/b0_eco_nets.png

The mask comparison (``make b0-masks``, 161 s at 4 threads) on the GDS of A0 and B0:

.. code-block:: text

   V0                               18/0    2827551    2827551  equal
   M1                               19/0     602932     602932  equal, V1 via pads 148395 and 148360 inside it
   M1 pin                         19/251     709554     709554  equal
   black box fakeregfile_128x64        -         24         24  equal
   MASKS EQUAL

All 17 layers at or beneath M1 compare equal. Its bad cases (``make b0-masks-cases``: an M1 shape moved one grid
step, a cell shifted one site, a macro shifted, a duplicated M1 box, a layer in one file only) all fail, and an
M2 shape moved compares equal, as it must.

Sign-off's mutant report names three surviving mutants, the two of the 30 over all modules and the one of the 20
in control logic that the counts leave (the mutants check run alone on the same RTL, run mu-b0, names them; the
report of so-b0-1 is not kept): numbers 4 and 11 (the sweep term of the state write enable stuck at 1, bit 7 of the
sweep address inverted) and number 107 of the control set (the scanner pointer's reset condition stuck at 0,
number 105 in A0's list). The reasons are A0's, in the A0
sign-off record.

What failed or went unchecked: sign-off's frozen check fails on ``layer/M1``, because it counts the M1 pad of each
new V1 via as an M1 shape. The requirement lets B0 change V1, and ``make b0-masks`` finds M1 and every layer
beneath it equal as masks, with each new via pad inside the unchanged M1, so the row stays open as a fault of the
command (``signoff/pending``). The register files are black boxes in both GDS files, so their inside is not
compared.
