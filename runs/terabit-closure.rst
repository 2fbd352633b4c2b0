Terabit grade: closure
======================

Runs t-0 to t-2c took C0's function from 1,111 ps to 888 ps in A0's slot. A run from synthesis to GDS takes about
a minute at 8 threads here, so each idea was judged at placement and global route and then followed to extracted
timing. Figures are the flow's timer at SS with its own extraction, slack in ps, unless sign-off is named.

t-0: the 1.0 GHz grade's and C0's layouts at 888 ps
---------------------------------------------------

The routed databases of the 1.0 GHz grade (run f-3) and of C0 (run c0-1) were timed again with the grade's
constraint file (``scripts/path_report.tcl`` with ``PATH_REPORT_SDC`` set to it, and the same timer on named
endpoint groups). The 1.0 GHz grade's figures are its slacks at 1,000 ps less 112 ps within a few tenths: the
refill -87.2, the summary search -81.4, the level select -67.6 and the entry counter -51.1, with the peel loop at
+56.5. Two classes appeared that were not named at 1,000 ps, the state forwarding from ``p2_forward`` to
``p3_lanes`` (-84.8) and the cell port's ``cell_ready`` (-68.2). C0's layout, synthesized for 1,111 ps with
mostly RVT cells, missed by 132 to 215 ps in every class, the worst being the register read from ``reset_core``
into ``core_read_data`` (-214.7). The specification's section on the terabit grade gives the whole table.

t-1: synthesis for 888 ps
-------------------------

The first lever is cell choice, and synthesis reads the period from the grade's constraint file. With A0's
synthesis and layout settings it mapped C0's RTL to 32,829 cells (11,089.6 um2, 3,576 SLVT), against 32,647 cells
at 1,111 ps, and its estimate missed 888 ps by 21 ps at the cell port. Every internal class closed, and the only
paths left failing were the cell port's ready into the cell output stage's clock gates:

.. code-block:: text

   Timing groute slow: setup WNS -30.4 ps, TNS -566.1 ps, hold WNS 8.0 ps
   Timing final slow: setup WNS -23.3 ps, TNS -410.5 ps, hold WNS 28.2 ps
   -23.3 ps  depth  6   cell_ready -> clockgate$_102/ENA

Sign-off's timer (``--only timing``) read the same path at -24.4 ps, 20 endpoints missing by 426 ps in all. The
path starts at the port 560 ps after the reference register's clock (823.4 ps), takes 20 ps in the port buffer
and 129 ps in an inverter, an AO221, an AND3, a NOR2 and a buffer to 16 enables, and arrives at 972.5 ps. The
gate's clock pin sees the next edge at 1,046.1 ps, 105 ps before the registers behind it, and an ``ICGx1`` in RVT
needs 66.9 ps of setup there. Synthesis had no way to see that the gate's check comes a tree level early.

t-2a, t-2c and t-2b: the two cell levers
----------------------------------------

Two changes of cell choice aim at that path. The 22 clock gates whose enable an input port of the core clock
reaches in the cycle (all of them behind ``cell_ready``) take the LVT flavour of their size in the placement stage,
before the tree is built (``port_clock_gate_ports`` in the grade's layout settings). On this path the gate's setup
at SS fell from 66.9 ps in RVT (t-1) to 39.5 ps in LVT (t-2b), 27.4 ps at the slews there. Repair may take SLVT,
which A0's settings forbid. Run t-2a used the LVT gates alone, t-2c SLVT repair alone (at 4 threads, in a build
folder of its own) and t-2b both.

.. list-table:: Worst path of each class at SS after routing and the ECO, slack in ps
   :header-rows: 1

   * - class
     - t-1
     - t-2a, LVT port gates
     - t-2c, SLVT repair
     - t-2b, both
   * - cell port ready
     - -23.3
     - +0.5
     - +5.0
     - +22.8
   * - summary search
     - +15.3
     - +14.1
     - +20.2
     - +16.4
   * - refill
     - +34.5
     - +31.2
     - +33.8
     - +28.0
   * - registered level select
     - +40.6
     - +28.8
     - +35.2
     - +46.1
   * - ring entry counter
     - +26.7
     - +27.8
     - +64.3
     - +60.5
   * - macro write pins
     - +66.2
     - +107.5
     - +98.6
     - +87.6
   * - peel loop
     - +141.7
     - +129.5
     - +155.0
     - +131.9
   * - state read (bank to P2)
     - +223.6
     - +223.2
     - +204.9
     - +178.0
   * - packer offset loop
     - +434.6
     - +431.8
     - +455.8
     - +462.1
   * - standard cells routed
     - 45,179
     - 44,920
     - 44,985
     - 44,859

The LVT gates bought 23.8 ps on the cell port and SLVT repair 28.3 ps, and together 46.1 ps. The internal
classes moved by up to 37 ps between runs, because any change of the netlist before placement moves every cell,
and all stayed above +14 ps. With both levers the setup repair after the tree needed no TNS at global route
(+7.4 ps) and the ECO had no mission-mode setup work. In t-2b the register read keeps +74.4 ps, the level counters'
increments +54.9 and the state forwarding +45.2. Global route overflow was 0 on every layer in every run, and the
congestion map of t-2b shows no gcell over capacity.

.. image:: images/crq_terabit_congestion.png
   :width: 70%

Run t-2b is the grade's layout. Sign-off's timer read +24.4 ps of setup at SS and +11.8 ps of hold, and the
placement, tree and routing were not changed after it, so the second to fourth levers (placement, skew and the
refill change) were not tried and no RTL patch was made.

SLVT share
----------

Synthesis put 3,576 of its 32,829 cells (10.9%) in SLVT, most of them inverters and two- to five-input AND, OR and
AO gates on the scanner's search and the refill's masks (802 INVx1, 381 AND2x2, 307 OR2x2, 271 AO21x1, 265 AND3x1,
236 INVx2 and 222 AND4x1 the largest groups). Placement repair resized some into LVT and RVT and the placed netlist
held 2,877 (6.8%). The repairs after the tree and in the ECO may take SLVT in this grade and brought it back to
3,312 of the routed block's 44,883 cells (7.4%): 565 INVx1, 284 AND2x2, 258 AO21x1, 244 AND4x1, 207 OR2x2, 201
AND3x1, 151 AO32x1 and smaller counts of others, with 107 BUFx3 from repair. The cap is 25%, so about 7,900 more
cells could take SLVT. ``make terabit-slvt-share`` counts them.

Hold at FF
----------

The tree stage's repair added 604 hold buffers in mission mode and 43 in shift mode, and the ECO on extracted
parasitics 377 more in shift mode, where the scan hops between neighbouring flops were at +4.9 ps at FF. Mission
mode needed no ECO repair (+7.0 ps at FF after routing, above the ECO's 5 ps margin). The routed block ends at
+12.2 ps at FF in the flow and +11.8 ps at sign-off. The LVT port gates are swapped before the tree, so the tree
builder balanced their faster clock-to-output with the rest. Sign-off's mean clock arrival at ``clk`` is 241.3 ps at
SS, inside the goal of A0's 242.5 +- 5 ps.

Shortest period
---------------

Every setup check of the grade scales with the core period: register paths, the port budgets measured from the
mean clock arrival, and the reset, crossing and scan-out bounds, which the constraint file sets to the period.
With a worst setup slack of +24.4 ps at 888 ps at sign-off, the routed layout meets setup at SS down to about 864
ps (1.158 GHz, 1,013 M updates/s), with the tree and its latency as they are. No run at a shorter period was made
to confirm it.
