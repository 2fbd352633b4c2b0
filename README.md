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

The whole sign-off passes on A0 (run so-a0-1, SIGNOFF PASS, 28 checks passed), and `make signoff` from a clean
checkout repeats it with the same figures (run rel-1, 29 checks passed, the record included). Figures name the run that made
them (the run table in `runs/`) and the commit of the design.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.111 ns, setup slack >= 0 | +33.5 ps | so-a0-1, bd326d7 |
| hold at SS and FF, 8 ps uncertainty, both modes | >= 0 | +12.3 ps (FF), +26.5 ps (SS) | so-a0-1, bd326d7 |
| port budgets from the mean clock arrival | 450, 560 ps; ring 3.2 ns | met; port skew 7.9 ps | so-a0-1, bd326d7 |
| sustained update rate | >= 780 M/s | 787.5 M/s | so-a0-1, bd326d7 |
| update to state and dirty write | <= 5 cycles | 5 cycles | so-a0-1, bd326d7 |
| SLVT share | <= 25% of cells | 0.2% | a0-1, bd326d7 |
| starting utilization, spares included | 48% | 47.97% | a0-1, bd326d7 |
| outline | 1.3 : 1 | die 181.1 x 139.3 um, core 176.8 x 135.0 um | a0-1, bd326d7 |
| keep-out, 24 x 24 um at a third in | no cell, no M1 to M4 shape, 2 um clear | empty, 2.01 um clear | a0-1, bd326d7 |
| signal layers | M2 to M7 | M2 to M7, no M1 wire | a0-1, bd326d7 |
| spare modules | >= 1.5% of instances, <= 25 um away | 2.90%, 11.7 um, flops on ungated leaves | a0-1, bd326d7 |
| static IR drop at 1.0 mW a macro | <= 2% a rail | 0.82% (5.7 mV), at 46.5 mW | so-a0-1, bd326d7 |
| DRC, LVS, routing | clean | clean, 0 router violations | so-a0-1, bd326d7 |
| scan | 8 chains on clk, 1 on ring_clk | 686 or 687 flops, 105 flops; flush and pattern pass | a0-1, bd326d7 |
| no unknown control output after each reset | four-state simulation | pass, RTL and routed netlist | a0-1, bd326d7 |
| coverage | 90% of lines and branches | 98.3%, 97.7% | so-a0-1, bd326d7 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | so-a0-1, bd326d7 |
| planned size | about 50,000 cells as placed | 31,385 standard cells after synthesis, 43,063 routed; corrected to about 43,000 | a0-1, bd326d7 |

The sign-off run's report and what it left out or estimated are in its record, Sign-off of A0, in `runs/`. Paths that touch the register
files and their power rest on the macro's typical-only view and are estimates. Open: the metal-only revision B0
(its two ECOs, its sign-off configuration and the mask comparison) is not built yet, and so are its tests of
review rows R6 and S2.

## RTL freeze

The RTL is frozen at commit bd326d7, the RTL that passed the whole sign-off in run so-a0-1. Later RTL changes
need a reason from a report, a review or a failing test, and CI runs coverage from here on.

| class | cells after synthesis |
|---|---|
| flops | 5,406 |
| clock gates | 564 |
| macros | 24 |
| inverters and buffers | 6,038 |
| other combinational | 18,275 |
| spare cells | 1,100 |
| ties | 2 |
| total, macros included | 31,409 |

The outline from 48% starting utilization is a die of 181.116 x 139.320 um and a core of 176.796 x 135.000 um,
and the sign-off configuration holds the die to it.

## Building

The build needs the sign-off command `signoff`, the four tools named in the tool notes in `tools/` (synthesis, place and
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
| `scripts/` | own checks and the small programs the flow calls |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that each own check must fail on |
