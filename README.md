# CRQ, the ingress credit-request compressor

CRQ serves one ingress slice of 16,384 virtual output queues on a line card. It takes every queue's new depth,
quantizes it to one of four request levels with per-profile hysteresis, marks the queues whose level changed in
dirty bitmaps, and sends the fabric 512-bit request cells that list them, the hungriest level first, as
delta-coded queue numbers. A sweep marks every queue again once an epoch. The block is one flat level, `crq`, in
ASAP7 at 900 MHz, with 24 `fakeregfile_128x64` register files and about 43,000 standard cells as routed. It is
configured over a daisy-chained register ring on its own 125 MHz clock and has full scan.

A0 is the first design and carries spare modules. B0 and B1 are its metal-only revisions, C0 adds six level
counters to B1 as a base-layer ECO, and the compact derivative, the 1.0 GHz speed grade, the 12K derivative and
the terabit grade (C0's function at 888 ps in A0's slot) are laid out anew. The
[release notes](doc/release_notes.rst) describe each design and each release.

<img src="doc/images/crq_routed.png" alt="Routed CRQ block" width="400">

The routed A0 block: state banks and bitmap macros in facing pairs along the north and south edges, the keep-out
(red) a third of the way in from the west and south, logic in the central band.

## Status

Release 1.6 is commit 5158f55. It adds the terabit grade, C0's function at 888 ps in A0's slot (run so-tb-1),
and its rebuild from a clean clone (run rel-9, 136 minutes at 8 threads) repeated all eight sign-off records and
found the seven earlier designs equal to release 1.5 by checksum.

Closed:

- the whole sign-off of the terabit grade (so-tb-1, SIGNOFF PASS, setup +24.4 ps at 888 ps), with its own checks,
  views and the bench against C0's RTL at 888 ps in both simulators
- the whole sign-off with the release bars for A0, the compact derivative, the 1.0 GHz grade, the 12K derivative
  and C0 (SIGNOFF PASS)
- every sign-off check of B0 and B1 except the frozen M1 row
- the fix of the cell output stage's core reset in B1, the grade, the 12K derivative, C0 and the terabit grade
- exact checks of `FORCED_COUNT` and `OVERDUE_COUNT` in the probe build (`make c0-counter-probes`), and a bad
  case that C0's own equivalence check decides as different (`make c0-equiv-case`)

Open:

- the frozen M1 rows of B0 and B1, a fault of the sign-off command (`signoff/pending` gives the detail)
- the four-state simulator's `b0_overdue` run at 888 ps, which fails on C0's RTL and the grade's alike because
  the locked testbench aims its ring accesses for the core period (a listed miss in `signoff/pending`)
- nothing in the flow steers the terabit grade's clock insertion to its goal, which sign-off alone judges
- the cell output fault of A0, B0 and the compact derivative, which are frozen
- the `queue_range` set-on-clear-edge check, which stays in the probe build
- the DRC windows that no draw reached, and the items of the sign-off records' notes

## Targets and results

Figures name the run that made them (the run table in `runs/`) and the commit of the design.

| design | layout | recorded in |
|---|---|---|
| A0 | commit 744897d | run so-a0-3 at commit ecf09db |
| B0 | the ECO of A0's layout with the patches in `eco/` | run so-b0-1 |
| B1 | the ECO of B0's layout in run b1-2 at commit 03efbb2, with the patches in `eco/` | run so-b1-1 |
| compact derivative | run c-8 at commit 5d417ab | run so-compact-2 |
| 1.0 GHz grade | run f-3 at commit 979f4cd | run so-fast-1 |
| 12K derivative | run k-1 with the layout settings of commit b7e8a76 and the RTL of commit df55130 | run so-12k-1 at commit c2c82f4, and run so-12k-2 at commit 5c666ee with the same figures and 29 of 30 mutants caught |
| C0 | the ECO of B1's layout in run c0-1 at commit 93b0639 | run so-c0-1 |
| terabit grade | run t-2b at commit 1cd16c7 | run so-tb-1 |

| target | specification | A0 | B0 | B1 | compact derivative | 1.0 GHz grade | 12K derivative | C0 | terabit grade |
|---|---|---|---|---|---|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.111 ns (grades 1.0 and 0.888 ns), setup slack >= 0 | +47.1 ps (so-a0-3) | +33.4 ps (so-b0-1) | +33.4 ps (so-b1-1) | +35.5 ps (so-compact-2) | +32.9 ps at 1.0 ns (so-fast-1) | +22.3 ps (so-12k-1) | +24.0 ps (so-c0-1) | +24.4 ps at 0.888 ns (so-tb-1) |
| hold at SS and FF, 8 ps uncertainty, both modes | >= 0 | +11.5 ps at FF (so-a0-3) | +11.5 ps at FF (so-b0-1) | +11.5 ps at FF (so-b1-1) | +12.4 ps at FF (so-compact-2) | +11.3 ps at FF (so-fast-1) | +10.6 ps at FF (so-12k-1) | +11.6 ps at FF (so-c0-1) | +11.8 ps at FF (so-tb-1) |
| port budgets from the mean clock arrival | 450, 560 ps; ring 3.2 ns | met; port skew 8.6 ps (so-a0-3) | met; port skew 8.7 ps (so-b0-1) | met; port skew 8.7 ps (so-b1-1) | met; port skew 11.1 ps (so-compact-2) | met; port skew 9.4 ps (so-fast-1) | met; port skew 8.5 ps (so-12k-1) | met; port skew 10.2 ps (so-c0-1) | met; port skew 11.5 ps (so-tb-1) |
| clock latency and skew at SS | within the limits | 242.5 ps, 22.0 ps (so-a0-3) | 242.5 ps, 22.0 ps (so-b0-1) | 242.5 ps, 22.0 ps (so-b1-1) | 240.7 ps, 22.3 ps (so-compact-2) | 239.0 ps, 18.5 ps; goal A0's 242.5 +- 5 ps (so-fast-1) | 238.8 ps, 21.5 ps (k-1) | 244.2 ps, 58.2 ps at the registers, within the flow's 60 ps (so-c0-1) | 241.3 ps, 23.7 ps; goal A0's 242.5 +- 5 ps (so-tb-1) |
| sustained update rate | >= 780 M/s (1.0 GHz grade 875 M/s, terabit grade 977 M/s) | 787.5 M/s (so-a0-3) | 787.5 M/s (so-b0-1) | 787.5 M/s (so-b1-1) | 787.5 M/s (so-compact-2) | 875 M/s (so-fast-1) | 787.5 M/s (so-12k-1) | 787.5 M/s (so-c0-1) | 985.3 M/s (so-tb-1) |
| update to state and dirty write | <= 5 cycles | 5 cycles (so-a0-3) | 5 cycles (so-b0-1) | 5 cycles (so-b1-1) | 5 cycles (so-compact-2) | 5 cycles (so-fast-1) | 5 cycles (so-12k-1) | 5 cycles (so-c0-1) | 5 cycles (so-tb-1) |
| static IR drop at 1.0 mW a macro (grades 1.111 and 1.252 mW), fed at the M9 strap ends | <= 2% a rail | 0.98% (6.89 mV), VSS 0.97%, at 46.5 mW (so-a0-3) | 0.98% (6.88 mV), VSS 0.97%, at 46.4 mW (so-b0-1) | 0.98% (6.88 mV) at 46.4 mW (so-b1-1) | 0.91% (6.35 mV), VSS 0.87%, at 46.6 mW (so-compact-2) | 1.09% (7.61 mV), VSS 0.99%, at 51.1 mW, 1.111 mW a macro (so-fast-1) | 0.89% (6.23 mV), VSS 0.89%, at 41.1 mW (so-12k-1) | 0.98% (6.89 mV), VSS 1.00%, at 46.8 mW (so-c0-1) | 1.24% (8.68 mV), VSS 1.13%, at 57.5 mW, 1.252 mW a macro (so-tb-1) |
| DRC, LVS, routing | clean | clean (so-a0-3) | clean (so-b0-1) | clean (so-b1-1) | clean (so-compact-2) | clean (so-fast-1) | clean (so-12k-1) | clean (so-c0-1) | clean (so-tb-1) |
| outline | A0: 1.3 : 1, 25,100 to 25,300 um2; compact: 1.3 : 1 in 162.5 x 125.0 um, 20,000 to 20,312.5 um2; grade: A0's die and pins; 12K: 1.3 : 1 from 48% at its RTL freeze | die 181.116 x 139.320 um, 25,233 um2 (so-a0-3) | same pins and outline (frozen) | same pins and outline (frozen, so-b1-1) | die 162.162 x 124.740 um, 20,228 um2 (so-compact-2) | A0's die, 181.116 x 139.320 um, 25,233 um2 (so-fast-1); pins equal to A0's (f-3, `make fast-check-pins`) | die 168.156 x 129.330 um, 21,748 um2 (so-12k-1) | B1's pins and outline (frozen, so-c0-1) | A0's die, 181.116 x 139.320 um, 25,233 um2 (so-tb-1); pins equal to A0's (t-2b, `make terabit-check-pins`) |
| starting utilization | A0 48%; compact about 60%, set by the slot; grade what its netlist gives in A0's die | 48.1% (a0-2) | |  | 60.4% (c-8) | 48.0% in A0's die (f-3) | 47.9% (k-1) | | 48.8% in A0's die (t-2b) |
| keep-out, 24 x 24 um at a third in | no cell, no M1 to M4 shape, 2 um clear | empty, 2.01 um clear (a0-2) | M1 and below unchanged | M1 and below unchanged (`make b1-masks`) | empty, 2.13 um clear (c-8) | empty, 2.01 um clear (f-3) | empty, 13.5 um clear (k-1) | empty (`make c0-check-final`, c0-1) | empty, 2.01 um clear (t-2b) |
| signal layers | M2 to M7 | M2 to M7, no M1 wire (a0-2) | M2 to M7 | M2 to M7 | M2 to M7, no M1 wire (c-8) | M2 to M7, no M1 wire (f-3) | M2 to M7, no M1 wire (k-1) | M2 to M7 (so-c0-1) | M2 to M7, no M1 wire (t-2b) |
| SLVT share | <= 25% of cells | 0.1% routed, 4.3% after synthesis (a0-2) | no cell changed | no cell changed | 0.1% routed (c-8) | 0.7% routed, 5.4% after synthesis (f-3) | 0.1% routed, 3.1% after synthesis (k-1) | 0.1% routed (`make c0-slvt-share`, c0-1) | 7.4% routed (8.6% of logic cells), 10.9% after synthesis (t-2b) |
| spare modules | >= 1.5% of instances, <= 25 um away | 2.9%, 11.7 um, flops on free leaves (a0-2) | 41 gates and 8 flops used | 4 more gates, 0 flops (b1-2) | 2.8% routed, 12.4 um, flops on free leaves (c-8) | 3.1%, 11.4 um (f-3) | 3.35%, 10.3 um, flops on free leaves (k-1) | 2.77%, 11.8 um, flops on free leaves (`make c0-check-final`, c0-1) | 2.77%, 11.7 um, flops on free leaves (t-2b) |
| spare gates a change | <= 30 | | 24 and 17 (b0-1) | 24, 17 and 4 (b1-2) | |  |  | B1's, none more (`make c0-spares`) |  |
| masks of M1 and below | equal to A0 | | equal on M1 and every layer beneath (b0-1, `make b0-masks`) | equal on M1 and every layer beneath (b1-2, `make b1-masks`) | |  |  | changed on every layer to M7 around the new cells, by design (`make c0-masks`) |  |
| scan | 8 chains on clk, 1 on ring_clk | 688 or 689 flops, 105; flush and pattern pass (a0-2) | same chains; pass (b0-1) | same chains; pass (b1-2) | 688 or 689 flops, 105; pass (c-8) | 688 or 689 flops, 105; pass (f-3) | 654 or 655 flops, 105; flush and pattern pass (k-1) | 713 to 715 flops, 105; flush and pattern pass (`make c0-scan-shift`, c0-1) | 713 or 714 flops, 105; flush and pattern pass (t-2b) |
| no unknown control output after each reset | four-state simulation | pass, RTL and routed netlist (a0-2) | pass (b0-1) | pass, RTL and routed netlist (b1-2) | pass (c-8) | pass, patched RTL and routed netlist (f-3) | pass, RTL and routed netlist (k-1) | pass, RTL and routed netlist (`make c0-x-reset`, c0-1) | pass, RTL and routed netlist (t-2b) |
| core reset with a held beat: no new cell started (interface, Resets) | directed test at the cell port, 110 cases | fails 28 cases, the known fault (`make cell-port-reset-cases`) | fails 28 cases, RTL and routed netlist (b1-2) | pass, RTL and routed netlist (b1-2) | A0's RTL, so the same fault | pass, patched RTL (`make fast-cell-port-reset`) | pass, RTL and routed netlist (k-1) | pass, RTL and routed netlist (`make c0-cell-port-reset`, c0-1) | pass, RTL and routed netlist (`make terabit-cell-port-reset`, t-2b) |
| queue numbers beyond the slice (12K: 12,288 and up) | accepted without a stall, no effect but `STATUS[3]` (interface, 12K derivative) | | | | | | pass, run `queue_range` in sign-off's bench (so-12k-1) and `make 12k-bench-probes` | |  |
| coverage | 90% of lines and branches | 98.3%, 97.7% (so-a0-3) | 98.3%, 97.8% (so-b0-1) | 98.3%, 97.8% (so-b1-1) | 98.3%, 97.7% (so-compact-2) | 98.6%, 98.1% (so-fast-1) | 98.4%, 97.9% (so-12k-1) | 98.4%, 97.9% (so-c0-1) | 98.4%, 97.9% (so-tb-1) |
| mutants | 85% of all, 70% of control | 28 of 30, 19 of 20 (so-a0-3) | 28 of 30, 19 of 20 (so-b0-1) | 28 of 30, 19 of 20 (so-b1-1) | 28 of 30, 19 of 20 (so-compact-2) | 28 of 30, 19 of 20 (so-fast-1) | 28 of 30, 20 of 20 (so-12k-1) | 28 of 30, 19 of 20 (so-c0-1) | 28 of 30, 19 of 20 (so-tb-1) |
| planned size | about 50,000 cells as placed (12K: about 40,000) | 31,621 cells after synthesis, 43,345 routed; corrected to about 43,000 | +0 cells | +0 cells | 31,621 after synthesis, 43,194 routed (c-8) | 31,411 after synthesis, 43,032 routed (f-3) | 29,071 after synthesis, 39,412 routed (k-1); about 40,000 planned | about 1,000 cells planned; 933 from the counters' synthesis, 1,508 added in all, 32,623 after synthesis of the whole RTL (so-c0-1) | 32,829 after synthesis against C0's 32,647, 44,883 routed (t-2b) |
| register files | 24 `fakeregfile_128x64`; 12K: 16 of them and 4 `fakeregfile_64x64` | 24 | 24 | 24 | 24 | 24 | 16 and 4 (k-1) | 24 | 24 |

Note that the register files are black boxes in the GDS, ASAP7 has no LVS device deck and DRC runs on a sample of
the die's windows. The sign-off records in `runs/` and the release notes say what else each run left out.

## Building and testing

The build needs the sign-off command `signoff`, the four tools named in the tool notes in `tools/` (synthesis,
place and route, simulation, equivalence), OpenROAD, KLayout with its Python module, Verilator, Python 3, GNU make
and `patch`, and the ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and may be a link to a cache
folder. Every make target that runs the layout keeps `THREADS` at 8 unless told otherwise, and a stage reruns when
the content of its inputs or the thread count changes. CI runs `.ci/run`, which calls `make ci`.

| command | what it does |
|---|---|
| `make ci` | the test command: C0's testbench in sign-off and its bad cases, bench and mutants, the probe runs, the core reset test at the cell port on B1's RTL and its bad case on A0's, A0, the compact derivative, the 1.0 GHz grade and the 12K derivative through placement with the early sign-off and the floorplan check and its bad cases, the grade's pins against A0's with their bad cases, equivalence of A0's placed netlist, the 12K derivative's testbench in sign-off, and the terabit grade through placement with the early sign-off, the floorplan check and its pins |
| `make gds`, `make own-checks` | the A0 layout flow to GDS, and the own checks of the routed block, each with its bad case |
| `make signoff` | rebuilds A0, B0, B1, the compact derivative, the 1.0 GHz grade, the 12K derivative, C0 and the terabit grade, compares the first seven with release 1.5, runs their own checks, the terabit grade's bench against C0's RTL at 888 ps and the whole sign-off of each; `SIGNOFF_FLAGS=--release` applies the release bars |

The other designs have targets of their own with a prefix (`b0-`, `b1-`, `compact-`, `fast-`, `12k-`, `c0-`, `terabit-`),
such as `make b1-gds` and `make c0-checks`. The release notes list every make target.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/`, `macros/` | SystemVerilog of A0, and simulation models of the two register files |
| `eco/`, `derivatives/` | the RTL patches of the revisions, the grade's cell output fix and the 12K derivative |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/`, `flow/` | SDC of the `func` and `shift` modes, and the layout flow with the settings of each layout |
| `scripts/` | own checks and the small programs the flow calls |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits, the feed points and the open rows |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that each own check must fail on, and A0's pin list |
