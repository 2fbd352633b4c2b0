# CRQ, the ingress credit-request compressor

CRQ serves one ingress slice of 16,384 virtual output queues on a line card. It takes every queue's new depth,
quantizes it to one of four request levels with per-profile hysteresis, marks the queues whose level changed in
dirty bitmaps, and sends the fabric 512-bit request cells that list them, the hungriest level first, as
delta-coded queue numbers. A sweep lists every queue again once an epoch. The block is one flat level, `crq`, in
ASAP7 at 900 MHz, with 24 `fakeregfile_128x64` register files and about 43,000 standard cells as routed. It is
configured over a daisy-chained register ring on its own 125 MHz clock and has full scan. A0 carries spare
modules, and B0 is its metal-only revision: it lists level 0 at least once in every 16 entries while level 0 has
work, and reports a queue that the sweep finds two epochs overdue in `STATUS[1]`. B1 is B0 with one more metal-only
change, which fixes the cell output stage's core reset. The compact derivative is A0's
design laid out anew for the next chip's smaller slot. The 1.0 GHz speed grade is A0's function at a 1.0 GHz core
clock in A0's slot, outline and pins, synthesized and laid out anew, with one fix of A0's cell output stage. The
12K derivative is B1's function for a slice of 12,288 queues, with 12 state banks and 20 register files of two
sizes, in an outline of its own. C0 is B1 with six counters of the credit released per level, added as a
base-layer ECO in free sites of B1's routed block, with every B1 cell in its place.

![Routed CRQ block](doc/images/crq_routed.png)

The routed A0 block: state banks and bitmap macros in facing pairs along the north and south edges, the keep-out
(red) a third of the way in from the west and south, logic in the central band.

![Routed compact derivative](doc/images/crq_compact_routed.png)

The compact derivative, A0's design laid out anew in the next chip's slot of 162.5 x 125.0 um: 14 macros span the
north edge, and the south row keeps one pair west of the keep-out and four east of it.

![Routed 1.0 GHz grade](doc/images/crq_fast_routed.png)

The routed 1.0 GHz grade: A0's outline, macro rows, keep-out and pins, with its own netlist and routing.

![Routed 12K derivative](doc/images/crq_12k_routed.png)

The routed 12K derivative in 168.2 x 129.3 um: A0's north row, and in the south row the pair of banks 8 and 9 west
of the keep-out and banks 10 and 11 with the bitmaps of levels 2 and 3 east of it. The four shorter macros are the
bitmaps' 64-word halves.

## Releases

Release 1.0 is commit c02b079. A0 passed the whole sign-off there (run so-a0-3) and B0 ended open on the frozen M1
row below.

Release 1.1 is commit b70733d. It adds the compact derivative and four fixes to what release 1.0 left loose. `make
signoff THREADS=8 SIGNOFF_FLAGS=--release` in a clean clone of it rebuilt A0, B0 and the derivative in 104 minutes
at 8 threads and repeated all three records (run rel-3): A0 and the derivative passed with the release bars, and B0
failed them on its frozen M1 row alone. Later commits add records, notes and the SLVT count's bad cases to the own
checks, and change no layout.

Closed in release 1.1: the compact derivative's floorplan in the specification and its review (rows D1 to D9 of
the design review), its layout from its own settings with A0's scripts, its whole sign-off with `--record`
(SIGNOFF PASS, run so-compact-2), its own checks with bad cases, its views and its integration notes. The probe
runs (starvation, the state write check, B0's run count) now run in CI as `make bench-probes`. The sweep-address
mutant's survival rests on reasoning alone, as the A0 sign-off record now says. Twelve further DRC draws on each
of A0, B0 and the derivative all passed (the record of DRC draws). Still open: B0's frozen M1 row (a fault of the
command, listed in `signoff/pending`), the DRC windows that no draw reached, which the reports do not name, and the
items of the sign-off records' notes.

Release 1.2 is commit f6a124f. It adds the 1.0 GHz speed grade. `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
in a clean clone of it rebuilt A0, B0, the derivative and the grade in 131 minutes at 8 threads and repeated all
four records (run rel-4): A0, the derivative and the grade passed with the release bars, and B0 failed them on its
frozen M1 row alone. The routed DEFs of A0, the derivative and the grade came out byte for byte as in the working
build. Later commits add records and notes, and change no layout.

Closed in release 1.2: the grade's plan in the specification (where the time goes at 1,000 ps by path class, the
budgets and the levers) and its review (rows G1 to G10 of the design review), its settings in a layout file of its
own with A0's scripts and one constraint file that sets the period, its whole sign-off with `--record` (SIGNOFF
PASS, run so-fast-1, setup +32.9 ps at 1.0 ns), its own checks with bad cases, a pin comparison with A0's, its
views and its integration notes, and a third CI lane. The grade needed no pipelining: synthesis for 1,000 ps closed
every path class (the run record of the grade's closure). Its testbench configuration found a fault of A0's cell
output stage, which a core reset with a held last beat and a buffered cell lets start a cell during
initialization (review row G7). The grade carries a patch for it, now `eco/eco3_cell_out_reset.patch`. A0, B0 and
the compact derivative keep the fault, since they are frozen. Twelve further DRC draws on the grade all passed.
Still open then: B0's frozen M1 row, the fault of A0, B0 and the compact derivative above, the DRC windows that no
draw reached, and the items of the sign-off records' notes.

Release 1.3 is commit 4c6bddd. `make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a clean clone of it rebuilt A0,
B0, B1, the derivative and the grade in 67 minutes at 8 threads and repeated all five records (run rel-5): A0, the
derivative and the grade passed with the release bars, and B0 and B1 failed them on their frozen M1 rows alone. The
routed DEFs of A0, B0, B1 and the grade came out byte for byte as in the working build. Later commits add records
and notes, and change no layout.

Closed in release 1.3: B1, B0 with the cell output fix as a metal-only change on B0's routed database: four spare gates,
no cell added, moved, resized or removed, M1 and every layer beneath it equal to A0's (run b1-2). Its routed netlist
is proved equal to B1's RTL, the testbench passes in `design_b1.json`, and a directed test of the core reset at the
cell port passes on B1 and the grade and fails on A0 and B0. Its sign-off (run so-b1-2) passed 28 checks and is open
on the frozen M1 row alone, the same fault of the command as B0's. The sign-off records now name the surviving
mutants of each set (design review rows H1 to H5 cover the B1 plan). Twelve further DRC draws on B1 all passed. Still open: the frozen M1 rows of B0 and B1,
the cell output fault of A0, B0 and the compact derivative, which are frozen, the DRC windows that no draw reached,
and the items of the sign-off records' notes.

Release 1.4 is commit c5794b3. It adds the 12K derivative. `make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a
clean clone of it, with an empty build folder and `HOME`, rebuilt A0, B0, B1, the compact derivative, the grade and
the 12K derivative in 97 minutes at 8 threads (run rel-7), found the five released designs' synthesized netlists and
routed DEFs equal to release 1.3's by checksum, and repeated all six records: A0, the compact derivative, the grade
and the 12K derivative passed with the release bars, and B0 and B1 failed them on their frozen M1 rows alone. Later
commits add records and notes, and change no layout.

Closed in release 1.4: the 12K derivative, B1's function for 12,288 queues with 12 state banks and 16 large and 4
small register files. Its queue count is a parameter of its own RTL patch (`derivatives/queues_12k.patch`), while
`rtl/` stays as released, since the wrapper's choice of macro renames the macro instances. Queue numbers 12,288 and
up are accepted without effect and set `STATUS[3]`, and ring state accesses to them answer status 2. Its plan is in
the specification and its review in rows J1 to J16 of the design review, its layout comes from its own settings
with A0's scripts, its own checks pass with their bad cases, its whole sign-off passed (run so-12k-1, SIGNOFF PASS),
its views are written and read back, CI runs a fourth lane for it, and twelve further DRC draws on it all passed. The testbench and model take the queue count
from `+queues` and give release 1.3's results at 16,384. Still open: the frozen M1 rows of B0 and B1, the cell output
fault of A0, B0 and the compact derivative, review rows J2 and J5, the 12K derivative's surviving mutant of the
sweep's pass compare, the DRC windows that no draw reached, and the items of the sign-off records' notes.

Release 1.5 is commit 2d0bf82. It adds C0. `make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a clean clone of
it, with an empty build folder and `HOME`, rebuilt all seven designs in 112 minutes at 8 threads (run rel-8), found
the six released designs' synthesized netlists and routed DEFs equal to release 1.4's by checksum, and repeated all
seven records: A0, the compact derivative, the grade, the 12K derivative and C0 passed with the release bars, and
B0 and B1 failed them on their frozen M1 rows alone. Later commits add records and notes, and change no layout.

Closed in release 1.5: C0, B1 with six read-only counters (four level counts, forced entries and overdue visits at
0x008 to 0x00D), as `eco/eco4_level_counters.patch` on B1's RTL and a base-layer ECO on B1's routed database in two
scripted stages: the counters synthesized alone with A0's libraries and settings, added in free sites with every B1
cell held, taps isolated at their sources, the counts brought into the response registers through their scan
multiplexers so that B1's worst path gains no gate, the new flops stitched into chains 0 to 7 and clocked from B1's
leaves, and hold repaired on the routed block. Its plan is in the specification and interface and its review in
rows K1 to K14. Its sign-off passed with A0's limits and a frozen table against B1's routed DEF (run so-c0-1,
SIGNOFF PASS), its own checks pass with their bad cases, its views are written and read back, and CI runs a fifth
lane with its testbench. From the release 1.4 review: the edges of the `tick_early` window are specified (row J5)
and the `epochs` run now ticks inside it, which kills the 12K derivative's mutant of the sweep's pass compare
(recorded again in run so-12k-2); the register file address assertions see the whole word (row J2); an illegal
queue count stops the bench's build in both simulators; the 12K derivative's survivor 4 dies in the testbench's own
build. Still open: the frozen M1 rows of B0 and B1, the cell output fault of A0, B0 and the compact derivative, the
`queue_range` set-on-clear-edge check, which stays in the probe build (tb/README.rst says why), the bounds rather
than exact checks of `FORCED_COUNT` and `OVERDUE_COUNT`, the DRC windows that no draw reached, and the items of the
sign-off records' notes.

## Targets and results

Figures name the run that made them (the run table in `runs/`) and the commit of the design. A0 is the layout of
commit 744897d (recorded in run so-a0-3 at commit ecf09db), B0 the ECO of that layout with the patches in `eco/`,
the compact derivative the layout of run c-8 at commit 5d417ab (recorded in run so-compact-2), and the 1.0 GHz
grade the layout of run f-3 at commit 979f4cd (recorded in run so-fast-1). B1 is the ECO of B0's layout in run b1-2
at commit 03efbb2, with the patches in `eco/` (recorded in run so-b1-1). The 12K derivative is the layout of run k-1
with the layout settings of commit b7e8a76 and the RTL of commit df55130 (recorded in run so-12k-1 at commit
c2c82f4, and again in run so-12k-2 at commit 5c666ee with the same figures and 29 of 30 mutants caught). C0 is the ECO
of B1's layout in run c0-1 at commit 93b0639 (recorded in run so-c0-1).

| target | specification | A0 | B0 | B1 | compact derivative | 1.0 GHz grade | 12K derivative | C0 |
|---|---|---|---|---|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.111 ns (grade 1.0 ns), setup slack >= 0 | +47.1 ps (so-a0-3) | +33.4 ps (so-b0-1) | +33.4 ps (so-b1-1) | +35.5 ps (so-compact-2) | +32.9 ps at 1.0 ns (so-fast-1) | +22.3 ps (so-12k-1) | +24.0 ps (so-c0-1) |
| hold at SS and FF, 8 ps uncertainty, both modes | >= 0 | +11.5 ps at FF (so-a0-3) | +11.5 ps at FF (so-b0-1) | +11.5 ps at FF (so-b1-1) | +12.4 ps at FF (so-compact-2) | +11.3 ps at FF (so-fast-1) | +10.6 ps at FF (so-12k-1) | +11.6 ps at FF (so-c0-1) |
| port budgets from the mean clock arrival | 450, 560 ps; ring 3.2 ns | met; port skew 8.6 ps (so-a0-3) | met; port skew 8.7 ps (so-b0-1) | met; port skew 8.7 ps (so-b1-1) | met; port skew 11.1 ps (so-compact-2) | met; port skew 9.4 ps (so-fast-1) | met; port skew 8.5 ps (so-12k-1) | met; port skew 10.2 ps (so-c0-1) |
| clock latency and skew at SS | within the limits | 242.5 ps, 22.0 ps (so-a0-3) | 242.5 ps, 22.0 ps (so-b0-1) | 242.5 ps, 22.0 ps (so-b1-1) | 240.7 ps, 22.3 ps (so-compact-2) | 239.0 ps, 18.5 ps; goal A0's 242.5 +- 5 ps (so-fast-1) | 238.8 ps, 21.5 ps (k-1) | 244.2 ps, 58.2 ps at the registers, within the flow's 60 ps (so-c0-1) |
| sustained update rate | >= 780 M/s (grade 875 M/s) | 787.5 M/s (so-a0-3) | 787.5 M/s (so-b0-1) | 787.5 M/s (so-b1-1) | 787.5 M/s (so-compact-2) | 875 M/s (so-fast-1) | 787.5 M/s (so-12k-1) | 787.5 M/s (so-c0-1) |
| update to state and dirty write | <= 5 cycles | 5 cycles (so-a0-3) | 5 cycles (so-b0-1) | 5 cycles (so-b1-1) | 5 cycles (so-compact-2) | 5 cycles (so-fast-1) | 5 cycles (so-12k-1) | 5 cycles (so-c0-1) |
| static IR drop at 1.0 mW a macro (grade 1.111 mW), fed at the M9 strap ends | <= 2% a rail | 0.98% (6.89 mV), VSS 0.97%, at 46.5 mW (so-a0-3) | 0.98% (6.88 mV), VSS 0.97%, at 46.4 mW (so-b0-1) | 0.98% (6.88 mV) at 46.4 mW (so-b1-1) | 0.91% (6.35 mV), VSS 0.87%, at 46.6 mW (so-compact-2) | 1.09% (7.61 mV), VSS 0.99%, at 51.1 mW, 1.111 mW a macro (so-fast-1) | 0.89% (6.23 mV), VSS 0.89%, at 41.1 mW (so-12k-1) | 0.98% (6.89 mV), VSS 1.00%, at 46.8 mW (so-c0-1) |
| DRC, LVS, routing | clean | clean (so-a0-3) | clean (so-b0-1) | clean (so-b1-1) | clean (so-compact-2) | clean (so-fast-1) | clean (so-12k-1) | clean (so-c0-1) |
| outline | A0: 1.3 : 1, 25,100 to 25,300 um2; compact: 1.3 : 1 in 162.5 x 125.0 um, 20,000 to 20,312.5 um2; grade: A0's die and pins; 12K: 1.3 : 1 from 48% at its RTL freeze | die 181.116 x 139.320 um, 25,233 um2 (so-a0-3) | same pins and outline (frozen) | same pins and outline (frozen, so-b1-1) | die 162.162 x 124.740 um, 20,228 um2 (so-compact-2) | A0's die, 181.116 x 139.320 um, 25,233 um2 (so-fast-1); pins equal to A0's (f-3, `make fast-check-pins`) | die 168.156 x 129.330 um, 21,748 um2 (so-12k-1) | B1's pins and outline (frozen, so-c0-1) |
| starting utilization | A0 48%; compact about 60%, set by the slot; grade what its netlist gives in A0's die | 48.1% (a0-2) | |  | 60.4% (c-8) | 48.0% in A0's die (f-3) | 47.9% (k-1) | |
| keep-out, 24 x 24 um at a third in | no cell, no M1 to M4 shape, 2 um clear | empty, 2.01 um clear (a0-2) | M1 and below unchanged | M1 and below unchanged (`make b1-masks`) | empty, 2.13 um clear (c-8) | empty, 2.01 um clear (f-3) | empty, 13.5 um clear (k-1) | empty (`make c0-check-final`, c0-1) |
| signal layers | M2 to M7 | M2 to M7, no M1 wire (a0-2) | M2 to M7 | M2 to M7 | M2 to M7, no M1 wire (c-8) | M2 to M7, no M1 wire (f-3) | M2 to M7, no M1 wire (k-1) | M2 to M7 (so-c0-1) |
| SLVT share | <= 25% of cells | 0.1% routed, 4.3% after synthesis (a0-2) | no cell changed | no cell changed | 0.1% routed (c-8) | 0.7% routed, 5.4% after synthesis (f-3) | 0.1% routed, 3.1% after synthesis (k-1) | 0.1% routed (`make c0-slvt-share`, c0-1) |
| spare modules | >= 1.5% of instances, <= 25 um away | 2.9%, 11.7 um, flops on free leaves (a0-2) | 41 gates and 8 flops used | 4 more gates, 0 flops (b1-2) | 2.8% routed, 12.4 um, flops on free leaves (c-8) | 3.1%, 11.4 um (f-3) | 3.35%, 10.3 um, flops on free leaves (k-1) | 2.77%, 11.8 um, flops on free leaves (`make c0-check-final`, c0-1) |
| spare gates a change | <= 30 | | 24 and 17 (b0-1) | 24, 17 and 4 (b1-2) | |  |  | B1's, none more (`make c0-spares`) |
| masks of M1 and below | equal to A0 | | equal on M1 and every layer beneath (b0-1, `make b0-masks`) | equal on M1 and every layer beneath (b1-2, `make b1-masks`) | |  |  | changed on every layer to M7 around the new cells, by design (`make c0-masks`) |
| scan | 8 chains on clk, 1 on ring_clk | 688 or 689 flops, 105; flush and pattern pass (a0-2) | same chains; pass (b0-1) | same chains; pass (b1-2) | 688 or 689 flops, 105; pass (c-8) | 688 or 689 flops, 105; pass (f-3) | 654 or 655 flops, 105; flush and pattern pass (k-1) | 713 to 715 flops, 105; flush and pattern pass (`make c0-scan-shift`, c0-1) |
| no unknown control output after each reset | four-state simulation | pass, RTL and routed netlist (a0-2) | pass (b0-1) | pass, RTL and routed netlist (b1-2) | pass (c-8) | pass, patched RTL and routed netlist (f-3) | pass, RTL and routed netlist (k-1) | pass, RTL and routed netlist (`make c0-x-reset`, c0-1) |
| core reset with a held beat: no new cell started (interface, Resets) | directed test at the cell port, 110 cases | fails 28 cases, the known fault (`make cell-port-reset-cases`) | fails 28 cases, RTL and routed netlist (b1-2) | pass, RTL and routed netlist (b1-2) | A0's RTL, so the same fault | pass, patched RTL (`make fast-cell-port-reset`) | pass, RTL and routed netlist (k-1) | pass, RTL and routed netlist (`make c0-cell-port-reset`, c0-1) |
| queue numbers beyond the slice (12K: 12,288 and up) | accepted without a stall, no effect but `STATUS[3]` (interface, 12K derivative) | | | | | | pass, run `queue_range` in sign-off's bench (so-12k-1) and `make 12k-bench-probes` | |
| coverage | 90% of lines and branches | 98.3%, 97.7% (so-a0-3) | 98.3%, 97.8% (so-b0-1) | 98.3%, 97.8% (so-b1-1) | 98.3%, 97.7% (so-compact-2) | 98.6%, 98.1% (so-fast-1) | 98.4%, 97.9% (so-12k-1) | 98.4%, 97.9% (so-c0-1) |
| mutants | 85% of all, 70% of control | 28 of 30, 19 of 20 (so-a0-3) | 28 of 30, 19 of 20 (so-b0-1) | 28 of 30, 19 of 20 (so-b1-1) | 28 of 30, 19 of 20 (so-compact-2) | 28 of 30, 19 of 20 (so-fast-1) | 28 of 30, 20 of 20 (so-12k-1) | 28 of 30, 19 of 20 (so-c0-1) |
| planned size | about 50,000 cells as placed (12K: about 40,000) | 31,621 cells after synthesis, 43,345 routed; corrected to about 43,000 | +0 cells | +0 cells | 31,621 after synthesis, 43,194 routed (c-8) | 31,411 after synthesis, 43,032 routed (f-3) | 29,071 after synthesis, 39,412 routed (k-1); about 40,000 planned | about 1,000 cells planned; 933 from the counters' synthesis, 1,508 added in all, 32,623 after synthesis of the whole RTL (so-c0-1) |
| register files | 24 `fakeregfile_128x64`; 12K: 16 of them and 4 `fakeregfile_64x64` | 24 | 24 | 24 | 24 | 24 | 16 and 4 (k-1) | 24 |

The sign-off records in `runs/` say what each run left out or estimated: the register files have a typical timing
view only and are black boxes in the GDS, one set of RC rules serves both corners, ASAP7 has no antenna rules and
no LVS device deck, and the DRC deck runs on a sample of the die's windows in each run (the record of DRC draws
gives the further draws). The starvation run, the state write check and B0's run count at the scanner need probes
inside the design, which sign-off's bench may not reach, so they run in CI as `make bench-probes`. The IR drop
record, the clear relief record, the B0 ECO record, the clock-tree record and the derivative's floorplan and
sign-off records give the runs behind the figures above.

## Building

The build needs the sign-off command `signoff`, the four tools named in the tool notes in `tools/` (synthesis, place and
route, simulation, equivalence), OpenROAD, KLayout with its Python module, Verilator, Python 3, GNU make and
`patch`, and the ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and may be a link to a cache folder.
Every make target that runs the layout keeps `THREADS` at 8 unless told otherwise, and a stage reruns when the
content of its inputs or the thread count changes. `.ci/run`, which calls `make ci`, took 6.6 minutes (394 s) in a
clean clone of commit b7c4397 with an empty `HOME` at 8 threads, its five lanes side by side (25 steps passed),
and 8.3 minutes at commit d791dfc beside the release rebuild. The 12K derivative's lane runs its flow through
placement with the early sign-off, the floorplan check with its bad edits, and its testbench in sign-off beside
A0's, and C0's lane runs its testbench in sign-off and its 18 bad cases.

| command | what it does |
|---|---|
| `make ci` | the test command: C0's testbench in sign-off and its bad cases, bench and mutants, the probe runs, the core reset test at the cell port on B1's RTL and its bad case on A0's, A0, the compact derivative, the 1.0 GHz grade and the 12K derivative through placement with the early sign-off and the floorplan check and its bad cases, the grade's pins against A0's with their bad cases, equivalence of A0's placed netlist, the 12K derivative's testbench in sign-off |
| `make synth` | synthesis and the cell count by class |
| `make place`, `make gds` | the A0 layout flow to placement or to GDS, a database per stage |
| `make own-checks` | floorplan, feed points, scan shift, X-after-reset and SLVT checks of the routed A0 block, each with its bad case |
| `make b0-gds`, `make b0-checks` | B0: patched RTL, its synthesis, the ECO on A0's routed database, GDS; spare count, mask comparison, scan and X checks, with bad cases |
| `make b1-gds`, `make b1-checks` | B1: A0's RTL with the three patches of `eco/`, its synthesis, the ECO on B0's routed database, GDS; spare count, mask comparison against A0, proof of the routed netlist against B1's RTL (and B0's netlist as its bad case), scan and X checks, the cell output stage's testbench and the core reset test at the cell port, with bad cases; any other target runs for it as `make b1-TARGET`, the testbench too (`make b1-bench`) |
| `make compact-gds`, `make compact-own-checks` | the compact derivative: its own synthesis and layout in `build/compact`, and A0's own checks with the derivative's targets and four bad edits of its floorplan; any flow target runs for it as `make compact-TARGET` |
| `make c0-gds`, `make c0-checks` | C0: B1's RTL with `eco/eco4_level_counters.patch`, its synthesis and the counters' own, the ECO and its repair stage on B1's routed database in `build/c0`, GDS; the own checks with their bad cases (floorplan and spares, feed points, scan shift at C0's chain lengths, X after reset, SLVT share, the cell output stage's testbench, the core reset test at the cell port) and a mask comparison with B1 on every layer; `make c0-equiv` proves the routed netlist against C0's RTL (its bad case, `c0-equiv-case`, ends undecided, not different: listed in the C0 record); any other target runs for it as `make c0-TARGET`, the testbench too (`make c0-bench`, `make c0-bench-cases`) |
| `make 12k-gds`, `make 12k-own-checks` | the 12K derivative: B1's RTL with `derivatives/queues_12k.patch` in a copy, its synthesis and layout in `build/12k`, A0's own checks with its targets and six bad edits of its floorplan, the cell output stage's testbench and the core reset test at the cell port; any target runs for it as `make 12k-TARGET`, the testbench too (`make 12k-bench`, `make 12k-bench-probes` at 12,288 queues) |
| `make released-check` | the synthesized netlists and routed DEFs of A0, B0, B1, the compact derivative, the grade and the 12K derivative against release 1.4's checksums in `runs/release-1.4.sha256`, with a bad case |
| `make fast-gds`, `make fast-own-checks` | the 1.0 GHz grade: A0's RTL with the cell output fix of `eco/` in a copy, its synthesis and layout in `build/fast`, A0's own checks with the grade's targets, the pin comparison with A0's, a random testbench of the fixed cell output stage and the core reset test at the cell port; any target runs for it as `make fast-TARGET`, the testbench too (`make fast-bench-verilator`, at 1.111 ns with `FAST_TB_PERIOD=1.111`) |
| `make signoff` | rebuilds A0, B0, B1, the compact derivative, the 1.0 GHz grade, the 12K derivative and C0, compares the first six with release 1.4, runs their own checks and the whole sign-off of each; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make bench` | the testbench runs in the simulator and in Verilator, with the own build's probe runs |
| `make bench-probes` | the testbench runs that need the probes inside the design, in the simulator: A0 starve and stalls, and B0's level 0 and overdue runs with its own runs, each with the state write check |
| `make views`, `make b0-views`, `make b1-views`, `make compact-views`, `make fast-views`, `make 12k-views`, `make c0-views` | hand-off views of each layout: LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF, GDS and a standalone SDC for each mode, each checked on reading back |
| `make path-report` | the worst paths of each mode and of the named loops, on the final database |
| `make congestion-map` | the global route's usage over capacity by gcell, as a picture and a table by layer |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of A0, one module per file |
| `eco/` | the RTL patch of each change: B0's two, the cell output fix that B1 and the 1.0 GHz grade apply, and C0's counters |
| `macros/` | simulation models of the two register files |
| `derivatives/` | the RTL patch of the 12K derivative, applied after the three of `eco/` |
| `model/`, `tb/` | reference model and self-checking testbench, for A0, B0 (B1 runs B0's configuration) and C0, with the queue count from `+queues` |
| `constraints/` | SDC of the `func` and `shift` modes, the grade's `func` file that sets its period, and in `c0/` the boundary of C0's counters for their own synthesis |
| `flow/` | the layout flow: settings of each layout, floorplan, placement, clock, routing, ECO, finishing, and the B0, B1 and C0 ECO scripts |
| `scripts/` | own checks and the small programs the flow calls |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations of A0, B0, B1, the compact derivative, the 1.0 GHz grade, the 12K derivative and C0, the locked limits, the feed points and the open rows |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that each own check must fail on, and A0's pin list |
