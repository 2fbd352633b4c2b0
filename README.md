# CRQ, the ingress credit-request compressor

CRQ serves one ingress slice of 16,384 virtual output queues on a line card. It takes every queue's new depth,
quantizes it to one of four request levels with per-profile hysteresis, marks the queues whose level changed in
dirty bitmaps, and sends the fabric 512-bit request cells that list them, the hungriest level first, as
delta-coded queue numbers. A sweep lists every queue again once an epoch. The block is one flat level, `crq`, in
ASAP7 at 900 MHz, with 24 `fakeregfile_128x64` register files and about 43,000 standard cells as routed. It is
configured over a daisy-chained register ring on its own 125 MHz clock, carries spare modules for a metal-only
revision, and has full scan.

![Routed CRQ block](doc/images/crq_routed.png)

The routed block of commit bd326d7: state banks and bitmap macros in facing pairs along the north and south
edges, the keep-out (red) a third of the way in from the west and south, logic in the central band.

## Targets and results

Figures name the run that made them (the runs table in `runs/runs.rst`) and the commit of the design.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.111 ns, setup slack >= 0 | +23.1 ps (flow, extracted) | a0-1, bd326d7 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +12.0 ps (FF), +27.5 ps (SS) | a0-1, bd326d7 |
| sustained update rate | >= 780 M/s | 787.5 M/s (bench) | bench, 389a2e5 |
| update to state and dirty write | <= 5 cycles | 5 cycles (bench) | bench, 389a2e5 |
| SLVT share | <= 25% of cells | 0.2% | a0-1, bd326d7 |
| starting utilization, spares included | 48% | 47.97% | a0-1, bd326d7 |
| outline | 1.3 : 1 | die 181.1 x 139.3 um, core 176.8 x 135.0 um | a0-1, bd326d7 |
| keep-out, 24 x 24 um at a third in | no cell, no M1 to M4 shape, 2 um clear | empty, 2.01 um clear | a0-1, bd326d7 |
| spare modules | >= 1.5% of instances, <= 25 um away | 2.90%, 11.7 um | a0-1, bd326d7 |
| static IR drop at 1.0 mW a macro | <= 2% a rail | 0.71% (5.0 mV) | so-trial, 6bf85d4 |
| scan | 8 chains on clk, 1 on ring_clk | 686 or 687 flops, 105 flops; flush and pattern pass | a0-1, bd326d7 |
| no unknown control output after each reset | four-state simulation | pass, RTL and routed netlist | a0-1, bd326d7 |
| planned size | about 50,000 cells as placed | 31,409 after synthesis, 43,063 routed; corrected to about 43,000 | a0-1, bd326d7 |

The sign-off command `signoff` is the project's sign-off. Its last whole run and the open items are in
`runs/signoff.rst`; only SIGNOFF PASS is signed off, and the block is not signed off yet.

## Building

The build needs the machine's sign-off command, the four tools named in `tools/README.rst` (synthesis, place and
route, simulation, equivalence), OpenROAD, KLayout with its Python module, Verilator, Python 3 and GNU make, and
the ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants, flow through placement, equivalence of the placed netlist, early sign-off, floorplan check and its bad case |
| `make synth` | synthesis and the cell count by class |
| `make place`, `make gds` | the layout flow to placement or to GDS, a database per stage |
| `make own-checks` | floorplan, scan shift, X-after-reset and SLVT checks of the routed block, each with its bad case |
| `make signoff` | rebuilds to GDS from a clean checkout, runs the own checks and the whole sign-off |
| `make bench` | the testbench runs in the simulator and in Verilator |
| `make views` | hand-off views: LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, each checked on reading back |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation model of the register file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the layout flow: settings, floorplan, placement, clock, routing, ECO and finishing scripts |
| `scripts/` | own checks and helpers |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that each own check must fail on |
