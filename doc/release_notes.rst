CRQ release notes
=================

CRQ is the ingress credit-request compressor, one flat block, ``crq``, in ASAP7. It has eight designs. A0 is the
first, B0 and B1 are its metal-only revisions, C0 is a base-layer ECO of B1, and the compact derivative, the
1.0 GHz speed grade and the 12K derivative are laid out anew. Each release is a commit, and from release 1.1 on we
rebuilt every release in a clean clone with ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` to repeat the
sign-off records. The README gives the targets against the measured figures, and the run table in ``runs/`` gives
every run named here.

Releases
--------

Release 1.6
~~~~~~~~~~~

Release 1.6 is commit 5158f55, and it adds the terabit grade. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
in a clean clone of it, with an empty build folder and ``HOME``, rebuilt all eight designs in 8,130 s (136 minutes) at 8 threads (run rel-9). It found the seven released
designs' synthesized netlists and routed DEFs equal to release 1.5's by checksum, and the terabit grade's equal to
the working build's of run t-2b, and repeated all eight records. A0, the compact derivative, the 1.0 GHz grade,
the 12K derivative, C0 and the terabit grade passed with the release bars, and B0 and B1 failed them on their
frozen M1 rows alone. ``runs/release-1.6.sha256`` holds all eight designs' sums. Later commits add records only.

CI runs ``.ci/run``, which calls ``make ci``. It took 5.8 minutes (349 s) in a clean clone of commit 0146f40 with
an empty ``HOME`` at 8 threads, its six lanes side by side (29 steps passed), and 5.2 minutes (313 s) at commit
5158f55 beside the start of the release rebuild. The terabit grade's lane synthesizes and places it, runs the
early sign-off on the placed block and the floorplan and pin checks.

Closed in release 1.6:

* The terabit grade: C0's function (A0's RTL with the four patches of ``eco/``) synthesized for 888 ps and laid
  out anew in A0's slot, with A0's die, pins, keep-out and feed points. Its own settings allow SLVT in repair and
  give the clock gates behind ``cell_ready`` the LVT flavour, the two cell levers that closed the cell port (run
  t-2b). No RTL patch was needed. Sign-off passed (run so-tb-1: setup +24.4 ps, hold +11.8 ps, 57.5 mW, IR drop
  1.24%, 985.3 M updates/s), and the own checks, the equivalence proof of the routed netlist, the views and the
  bench against C0's RTL at 888 ps in both simulators pass.
* The grade's plan in the specification and its review in rows L1 to L10 of the design review.
* From the release 1.5 review: the README is short, with the history and the other pictures here; C0's own
  equivalence check has a bad case that the checker decides as different, and ``make c0-equiv-case`` is in
  ``make signoff``; ``FORCED_COUNT`` and ``OVERDUE_COUNT`` are counted exactly in the probe build
  (``make c0-counter-probes``, with four bad cases).

Still open after release 1.6:

* The four-state simulator's ``b0_overdue`` run fails at 888 ps on C0's RTL and on the grade's alike, because the
  locked testbench aims its ring accesses for the core period. It stays in as a listed miss.
* The terabit grade's comparison with C0's RTL compares one RTL with itself while the grade has no patch, and no
  line shows that C0's aimed cases are still hit at 888 ps (row L8).
* No flow stage steers the grade's clock insertion to its goal (row L6).
* B0's and B1's frozen M1 rows, the cell output fault of A0, B0 and the compact derivative, the ``queue_range``
  set-on-clear-edge check and the DRC windows, as before.

Release 1.5
~~~~~~~~~~~

Release 1.5 is commit 2d0bf82, and it adds C0. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone
of it, with an empty build folder and ``HOME``, rebuilt all seven designs in 112 minutes at 8 threads (run rel-8).
It found the six released designs' synthesized netlists and routed DEFs equal to release 1.4's by checksum and
repeated all seven records. A0, the compact derivative, the grade, the 12K derivative and C0 passed with the
release bars, and B0 and B1 failed them on their frozen M1 rows alone. Later commits add records and notes, and
change no layout.

CI runs ``.ci/run``, which calls ``make ci``. It took 6.6 minutes (394 s) in a clean clone of commit b7c4397 with
an empty ``HOME`` at 8 threads, its five lanes side by side (25 steps passed), and 8.3 minutes at commit d791dfc
beside the release rebuild. C0's lane runs its testbench in sign-off and its 18 bad cases.

Closed in release 1.5:

* C0, which is B1 with six read-only counters (four level counts, forced entries and overdue visits at 0x008 to
  0x00D). It is made as ``eco/eco4_level_counters.patch`` on B1's RTL and a base-layer ECO on B1's routed database
  in two scripted stages. The counters are synthesized alone with A0's libraries and settings and added in free
  sites with every B1 cell held. Their taps are isolated at their sources, and the counts are brought into the
  response registers through their scan multiplexers, so B1's worst path gains no gate. The new flops are stitched
  into chains 0 to 7 and clocked from B1's leaves, and hold is repaired on the routed block.
* C0's plan in the specification and interface, and its review in rows K1 to K14 of the design review.
* C0's sign-off with A0's limits and a frozen table against B1's routed DEF (run so-c0-1, SIGNOFF PASS). Its own
  checks pass with their bad cases, its views are written and read back, and CI runs a fifth lane with its
  testbench.
* From the release 1.4 review, the edges of the ``tick_early`` window are specified (row J5), and the ``epochs`` run
  now ticks inside it. This kills the 12K derivative's mutant of the sweep's pass compare (recorded again in run
  so-12k-2).
* The register file address assertions see the whole word (row J2).
* An illegal queue count stops the bench's build in both simulators.
* The 12K derivative's survivor 4 dies in the testbench's own build.

Still open after release 1.5:

* the frozen M1 rows of B0 and B1
* the cell output fault of A0, B0 and the compact derivative
* the ``queue_range`` set-on-clear-edge check, which stays in the probe build (section 12K derivative of the CRQ
  testbench notes says why)
* the bounds rather than exact checks of ``FORCED_COUNT`` and ``OVERDUE_COUNT``
* the DRC windows that no draw reached
* the items of the sign-off records' notes

Release 1.4
~~~~~~~~~~~

Release 1.4 is commit c5794b3, and it adds the 12K derivative. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
in a clean clone of it, with an empty build folder and ``HOME``, rebuilt A0, B0, B1, the compact derivative, the
grade and the 12K derivative in 97 minutes at 8 threads (run rel-7). It found the five released designs'
synthesized netlists and routed DEFs equal to release 1.3's by checksum and repeated all six records. A0, the
compact derivative, the grade and the 12K derivative passed with the release bars, and B0 and B1 failed them on
their frozen M1 rows alone. Later commits add records and notes, and change no layout.

Closed in release 1.4:

* The 12K derivative, B1's function for 12,288 queues with 12 state banks and 16 large and 4 small register files.
  Its queue count is a parameter of its own RTL patch (``derivatives/queues_12k.patch``), while ``rtl/`` stays as
  released, because the wrapper's choice of macro renames the macro instances.
* Queue numbers 12,288 and up are accepted without effect and set ``STATUS[3]``, and ring state accesses to them
  answer status 2.
* Its plan in the specification and its review in rows J1 to J16 of the design review.
* Its layout from its own settings with A0's scripts, and its own checks, which pass with their bad cases.
* Its whole sign-off (run so-12k-1, SIGNOFF PASS), and its views, written and read back.
* A fourth CI lane. It runs the derivative's flow through placement with the early sign-off, the floorplan check
  with its bad edits, and its testbench in sign-off beside A0's.
* Twelve further DRC draws on it, which all passed.
* The testbench and model take the queue count from ``+queues`` and give release 1.3's results at 16,384.

Still open after release 1.4:

* the frozen M1 rows of B0 and B1
* the cell output fault of A0, B0 and the compact derivative
* review rows J2 and J5
* the 12K derivative's surviving mutant of the sweep's pass compare
* the DRC windows that no draw reached
* the items of the sign-off records' notes

Release 1.3
~~~~~~~~~~~

Release 1.3 is commit 4c6bddd. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of it rebuilt A0,
B0, B1, the compact derivative and the grade in 67 minutes at 8 threads and repeated all five records (run rel-5).
A0, the compact derivative and the grade passed with the release bars, and B0 and B1 failed them on their frozen M1
rows alone. The routed DEFs of A0, B0, B1 and the grade came out byte for byte as in the working build. Later
commits add records and notes, and change no layout.

Closed in release 1.3:

* B1, which is B0 with the cell output fix as a metal-only change on B0's routed database. It uses four spare gates,
  and no cell is added, moved, resized or removed. M1 and every layer beneath it are equal to A0's (run b1-2).
* B1's routed netlist is proved equal to B1's RTL, and the testbench passes in ``design_b1.json``.
* A directed test of the core reset at the cell port passes on B1 and the grade and fails on A0 and B0.
* B1's sign-off (run so-b1-2) passed 28 checks and is open on the frozen M1 row alone, the same fault of the command
  as B0's.
* The sign-off records now name the surviving mutants of each set. Design review rows H1 to H5 cover the B1 plan.
* Twelve further DRC draws on B1, which all passed.

Still open after release 1.3:

* the frozen M1 rows of B0 and B1
* the cell output fault of A0, B0 and the compact derivative, which are frozen
* the DRC windows that no draw reached
* the items of the sign-off records' notes

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit f6a124f, and it adds the 1.0 GHz speed grade. ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in a clean clone of it rebuilt A0, B0, the compact derivative and the grade in 131 minutes
at 8 threads and repeated all four records (run rel-4). A0, the compact derivative and the grade passed with the
release bars, and B0 failed them on its frozen M1 row alone. The routed DEFs of A0, the compact derivative and the
grade came out byte for byte as in the working build. Later commits add records and notes, and change no layout.

Closed in release 1.2:

* The grade's plan in the specification (where the time goes at 1,000 ps by path class, the budgets and the
  levers) and its review (rows G1 to G10 of the design review).
* Its settings in a layout file of its own with A0's scripts and one constraint file that sets the period.
* Its whole sign-off with ``--record`` (SIGNOFF PASS, run so-fast-1, setup +32.9 ps at 1.0 ns).
* Its own checks with bad cases, a pin comparison with A0's, its views and its integration notes, and a third CI
  lane.
* Twelve further DRC draws on the grade, which all passed.

The grade needed no pipelining, because synthesis for 1,000 ps closed every path class (the run record of the
grade's closure). Its testbench configuration found a fault of A0's cell output stage. A core reset with a held
last beat and a buffered cell lets the stage start a cell during initialization (review row G7). The grade carries
a patch for it, now ``eco/eco3_cell_out_reset.patch``. A0, B0 and the compact derivative keep the fault, since they
are frozen.

Still open after release 1.2:

* B0's frozen M1 row
* the cell output fault of A0, B0 and the compact derivative
* the DRC windows that no draw reached
* the items of the sign-off records' notes

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit b70733d. It adds the compact derivative and four fixes to what release 1.0 left loose.
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of it rebuilt A0, B0 and the derivative in
104 minutes at 8 threads and repeated all three records (run rel-3). A0 and the derivative passed with the release
bars, and B0 failed them on its frozen M1 row alone. Later commits add records, notes and the SLVT count's bad
cases to the own checks, and change no layout.

Closed in release 1.1:

* The compact derivative's floorplan in the specification and its review (rows D1 to D9 of the design review).
* Its layout from its own settings with A0's scripts.
* Its whole sign-off with ``--record`` (SIGNOFF PASS, run so-compact-2), its own checks with bad cases, its views
  and its integration notes.
* The probe runs (starvation, the state write check, B0's run count) now run in CI as ``make bench-probes``.
* The sweep-address mutant's survival rests on reasoning alone, as the A0 sign-off record now says.
* Twelve further DRC draws on each of A0, B0 and the derivative, which all passed (the record of DRC draws).

Still open after release 1.1:

* B0's frozen M1 row, a fault of the command, listed in ``signoff/pending``
* the DRC windows that no draw reached, which the reports do not name
* the items of the sign-off records' notes

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit c02b079. A0 passed the whole sign-off there (run so-a0-3), and B0 ended open on its frozen M1
row.

Designs
-------

A0
~~

A0 is the first design, and it carries spare modules. Its RTL is in ``rtl/``, one module per file. The README shows
its routed layout.

B0 and B1
~~~~~~~~~

B0 is A0's metal-only revision. It lists level 0 at least once in every 16 entries while level 0 has work, and it
reports a queue that the sweep finds two epochs overdue in ``STATUS[1]``. Its two RTL patches are in ``eco/``, and
the ECO script that applies the change to A0's routed database is in ``flow/``.

B1 is B0 with one more metal-only change, which fixes the cell output stage's core reset. It applies the three
patches of ``eco/`` to A0's RTL, and the testbench runs it in B0's configuration.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is A0's design laid out anew for the next chip's smaller slot.

.. image:: images/crq_compact_routed.png
   :alt: Routed compact derivative
   :width: 60%

The compact derivative, A0's design laid out anew in the next chip's slot of 162.5 x 125.0 um. 14 macros span the
north edge, and the south row keeps one pair west of the keep-out and four east of it.

1.0 GHz speed grade
~~~~~~~~~~~~~~~~~~~

The 1.0 GHz speed grade is A0's function at a 1.0 GHz core clock in A0's slot, outline and pins, synthesized and
laid out anew, with one fix of A0's cell output stage. Its own ``func`` constraint file in ``constraints/`` sets the
period.

.. image:: images/crq_fast_routed.png
   :alt: Routed 1.0 GHz grade
   :width: 60%

The routed 1.0 GHz grade has A0's outline, macro rows, keep-out and pins, with its own netlist and routing.

12K derivative
~~~~~~~~~~~~~~

The 12K derivative is B1's function for a slice of 12,288 queues, with 12 state banks and 20 register files of two
sizes, in an outline of its own. Its RTL patch in ``derivatives/`` is applied after the three of ``eco/``.

.. image:: images/crq_12k_routed.png
   :alt: Routed 12K derivative
   :width: 60%

The routed 12K derivative in 168.2 x 129.3 um has A0's north row. In the south row, the pair of banks 8 and 9 sits
west of the keep-out, and banks 10 and 11 with the bitmaps of levels 2 and 3 sit east of it. The four shorter
macros are the bitmaps' 64-word halves.

C0
~~

C0 is B1 with six counters of the credit released per level, added as a base-layer ECO in free sites of B1's
routed block, with every B1 cell in its place. The counters' boundary for their own synthesis is in
``constraints/c0/``, and the ECO scripts are in ``flow/``. The testbench and model run C0 in a configuration of
its own.

What the figures leave out
--------------------------

The sign-off records in ``runs/`` say what each run left out or estimated:

* The register files have a typical timing view only and are black boxes in the GDS.
* One set of RC rules serves both corners.
* ASAP7 has no antenna rules and no LVS device deck.
* The DRC deck runs on a sample of the die's windows in each run, and the record of DRC draws gives the further
  draws.

The starvation run, the state write check and B0's run count at the scanner need probes inside the design, which
sign-off's bench may not reach, so they run in CI as ``make bench-probes``. The IR drop record, the clear relief
record, the B0 ECO record, the clock-tree record and the compact derivative's floorplan and sign-off records give
the runs behind the figures in the README's table.

Make targets
------------

Every make target that runs the layout keeps ``THREADS`` at 8 unless told otherwise, and a stage reruns when the
content of its inputs or the thread count changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make ci``
     - the test command: C0's testbench in sign-off and its bad cases, bench and mutants, the probe runs, the core
       reset test at the cell port on B1's RTL and its bad case on A0's, A0, the compact derivative, the 1.0 GHz
       grade and the 12K derivative through placement with the early sign-off and the floorplan check and its bad
       cases, the grade's pins against A0's with their bad cases, equivalence of A0's placed netlist, the 12K
       derivative's testbench in sign-off
   * - ``make synth``
     - synthesis and the cell count by class
   * - ``make place``, ``make gds``
     - the A0 layout flow to placement or to GDS, a database per stage
   * - ``make own-checks``
     - floorplan, feed points, scan shift, X-after-reset and SLVT checks of the routed A0 block, each with its bad
       case
   * - ``make b0-gds``, ``make b0-checks``
     - B0: patched RTL, its synthesis, the ECO on A0's routed database, GDS. Spare count, mask comparison, scan and
       X checks, with bad cases.
   * - ``make b1-gds``, ``make b1-checks``
     - B1: A0's RTL with the three patches of ``eco/``, its synthesis, the ECO on B0's routed database, GDS. Spare
       count, mask comparison against A0, proof of the routed netlist against B1's RTL (and B0's netlist as its bad
       case), scan and X checks, the cell output stage's testbench and the core reset test at the cell port, with
       bad cases. Any other target runs for it as ``make b1-TARGET``, the testbench too (``make b1-bench``).
   * - ``make compact-gds``, ``make compact-own-checks``
     - the compact derivative: its own synthesis and layout in ``build/compact``, and A0's own checks with the
       derivative's targets and four bad edits of its floorplan. Any flow target runs for it as
       ``make compact-TARGET``.
   * - ``make fast-gds``, ``make fast-own-checks``
     - the 1.0 GHz grade: A0's RTL with the cell output fix of ``eco/`` in a copy, its synthesis and layout in
       ``build/fast``, A0's own checks with the grade's targets, the pin comparison with A0's, a random testbench of
       the fixed cell output stage and the core reset test at the cell port. Any target runs for it as
       ``make fast-TARGET``, the testbench too (``make fast-bench-verilator``, at 1.111 ns with
       ``FAST_TB_PERIOD=1.111``).
   * - ``make 12k-gds``, ``make 12k-own-checks``
     - the 12K derivative: B1's RTL with ``derivatives/queues_12k.patch`` in a copy, its synthesis and layout in
       ``build/12k``, A0's own checks with its targets and six bad edits of its floorplan, the cell output stage's
       testbench and the core reset test at the cell port. Any target runs for it as ``make 12k-TARGET``, the
       testbench too (``make 12k-bench``, ``make 12k-bench-probes`` at 12,288 queues).
   * - ``make c0-gds``, ``make c0-checks``
     - C0: B1's RTL with ``eco/eco4_level_counters.patch``, its synthesis and the counters' own, the ECO and its
       repair stage on B1's routed database in ``build/c0``, GDS. The own checks with their bad cases (floorplan and
       spares, feed points, scan shift at C0's chain lengths, X after reset, SLVT share, the cell output stage's
       testbench, the core reset test at the cell port) and a mask comparison with B1 on every layer.
       ``make c0-equiv`` proves the routed netlist against C0's RTL. Its bad case, ``c0-equiv-case``, the
       counter address decode without its inverter, ends in a verdict of difference (since release 1.6). Any other target runs for it as
       ``make c0-TARGET``, the testbench too (``make c0-bench``, ``make c0-bench-cases``).
   * - ``make released-check``
     - the synthesized netlists and routed DEFs of A0, B0, B1, the compact derivative, the grade and the 12K
       derivative against release 1.4's checksums in ``runs/release-1.4.sha256``, with a bad case
   * - ``make signoff``
     - rebuilds A0, B0, B1, the compact derivative, the 1.0 GHz grade, the 12K derivative and C0, compares the
       first six with release 1.4, runs their own checks and the whole sign-off of each.
       ``SIGNOFF_FLAGS=--release`` applies the release bars.
   * - ``make bench``
     - the testbench runs in the simulator and in Verilator, with the own build's probe runs
   * - ``make bench-probes``
     - the testbench runs that need the probes inside the design, in the simulator: A0 starve and stalls, and B0's
       level 0 and overdue runs with its own runs, each with the state write check
   * - ``make views``, ``make b0-views``, ``make b1-views``, ``make compact-views``, ``make fast-views``,
       ``make 12k-views``, ``make c0-views``
     - hand-off views of each layout: LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF, GDS and a
       standalone SDC for each mode, each checked on reading back
   * - ``make path-report``
     - the worst paths of each mode and of the named loops, on the final database
   * - ``make congestion-map``
     - the global route's usage over capacity by gcell, as a picture and a table by layer
