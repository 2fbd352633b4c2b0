CRQ specification
=================

CRQ, the credit-request compressor, serves one ingress slice of a deep-buffer line card. Every enqueue and dequeue
of the slice sends it the queue's new depth. The block turns each depth into one of four request levels, remembers
which queues changed level, and sends the fabric compact request cells that list those queues, the hungriest level
first. A slow sweep marks every queue again once an epoch, so a request cell lost in the fabric is repaired within
an epoch while the block keeps up with the marks (section Sweep and epochs).

The block is one flat level, ``crq``, in ASAP7 at 900 MHz. It holds 24 ``fakeregfile_128x64`` macros (two ports,
128 words of 64 bits, bit write mask) and standard cells. The first revision A0 carries spare modules. The second,
B0, changes only V1, M2 and the layers above, and is made as an ECO of the routed A0 database.

What the ports and registers do is given in the interface description. This document derives the sizes, describes
how the block is built and how it is laid out.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - item
     - value
     - derivation
   * - queues (``QUEUES``)
     - 16,384
     - the slice's queue count; 14-bit queue numbers
   * - update rate needed
     - 781.25 M/s
     - 800 Gb/s in 256-byte cells is 390.6 M cells/s, each with an enqueue and a dequeue
   * - core clock
     - 900 MHz (1.111 ns)
     - seven slots in eight give 787.5 M/s, 0.8% above the need
   * - state entry
     - 8 bits
     - level 2, profile 3, report epoch 3
   * - state memory
     - 16 macros
     - 16,384 entries of 8 bits are 131,072 bits, eight entries to a 64-bit word, 128 words a macro
   * - dirty bitmaps
     - 8 macros
     - 4 levels of 16,384 bits, two macros a level
   * - summaries
     - 4 x 256 flops
     - one bit for each 64-bit bitmap word
   * - depth
     - 20 bits
     - up to 1 M cells of 256 bytes in one queue
   * - thresholds
     - 48 x 20 bits
     - 8 profiles, 3 boundaries, up and down
   * - request cell
     - 512 bits
     - 32-bit header and 480 bits of codes

The RTL of A0, of its metal-only revisions and of the compact derivative and the grade is written for 16,384 queues.
The 12K derivative's patch makes ``QUEUES`` a parameter that sets the number of state banks (``QUEUES / 1024``) and
of bitmap words, and accepts 12,288 and 16,384 queues alone (see the section on the 12K derivative). The first synthesis is compared with the planned size of about 50,000 cells in the section on the
floorplan.

Slot budget
~~~~~~~~~~~

One operation enters the state pipeline each cycle: an update, a sweep word, a ring access to a state entry, or
nothing. A slot counter gives updates seven slots in eight. The eighth goes to a waiting ring access, else to a
relief slot when the scanner asks for one (see Scanner), else to the sweep when it is enabled, else to updates. So
the update port sees 787.5 M slots per second however busy the sweep, the ring and the scanner are. The sweep gets
every eighth slot while the ring is quiet and no clear waits, so a pass over the 2048 state words normally takes
16,384 cycles, 18.2 us.

A relief slot is granted only in the last eighth slot of each 32-cycle frame, so it takes at most one eighth slot in
four. Under the worst update pattern (see Scanner) a pass then takes up to 21,846 cycles, 24.3 us. The chip's epoch
must be longer than a pass, and ``STATUS.tick_early`` counts sweep words, not cycles, so it reports a short epoch
in either case.

State pipeline
--------------

Queue ``q`` lives in state bank ``q[13:10]``, word ``q[9:3]``, lane ``q[2:0]``. Each lane holds level [7:6],
profile [5:3] and report epoch [2:0].

.. list-table:: Five-cycle schedule of an update accepted on edge A
   :header-rows: 1
   :widths: 10 12 78

   * - stage
     - edge
     - work
   * - P1
     - A
     - the input register takes the update; bank decode; read address and enable go to the bank
   * - read
     - A + 1
     - the bank reads (0.22 ns in its Liberty)
   * - P2
     - A + 2
     - 16-way bank select of the read word, registered; depth compared with all 48 thresholds, registered
   * - P3
     - A + 3
     - forwarding, lane select, quantize with the profile that arrives, merged word built, registered
   * - P4
     - A + 4
     - whole merged write word and bitmap set and clear masks registered at the macro pins
   * - write
     - A + 5
     - the state bank and the bitmap macros take the writes; the summary bit is set

An operation reads its word on edge A + 1. Up to four older operations on the same word may then be unwritten,
and the oldest of them is written on that very edge, so the read returns X in the model (and garbage in silicon).
P3 therefore forwards whole 64-bit words. Every operation carries its merged word from P3 to the write and for two
cycles after it, and the newest older operation on the same word replaces the read data in all eight lanes. Lane
forwarding would not do: an update to lane 1 that follows an update to lane 0 by four cycles would keep lane 0's
garbage and write it back.

A ring profile write merges only the three profile bits into the forwarded word in P3, so it can never undo a
level or epoch written by an update between software's read and its write.

A state word is written by exactly these operations: an update that changes its queue's level, a ring profile write
that changes the profile, a sweep word in which at least one lane is marked, and initialization. An update that
keeps its level, a ring read, a profile write of the same profile and a sweep word with no lane marked write
nothing, so the bank is free of writes in those slots.

Quantizer
~~~~~~~~~

The depth is compared with the ``UP`` and ``DOWN`` thresholds of all eight profiles in P2, because the profile is
known only after forwarding in P3. P3 selects the six comparison bits of the queue's profile and applies the
hysteresis rule of the interface: the level rises to the count of passed ``UP`` thresholds, or falls to the count of
passed ``DOWN`` thresholds, or stays. With ``DOWN`` at or below ``UP`` the level moves only when the depth crosses a
band, so a queue that swings around one threshold is not listed on every update.

Marks
~~~~~

An update that changes level writes its lane with the new level, keeps its report epoch, sets the queue's bit in the
new level's bitmap and clears it in the old level's, all on edge A + 5. The eight lanes of one state word are eight
consecutive queues, so they share one bitmap word and one write of each level's macro serves a whole sweep word.
The summary bit of the word is set on the same edge.

Sweep and epochs
----------------

``epoch_tick`` advances a three-bit epoch. The sweep walks the 2048 state words in its slots, over and over. A lane
whose age (current epoch less report epoch, modulo 8) is not zero is marked in its level's bitmap and gets the
current epoch, unless its mark in that level is still pending. So every queue is listed at least once in each epoch
longer than a pass while the scanner and the cell port keep up with the marks, a pass marking up to one queue a
cycle. Under a sustained stream of level changes each change of the listed level closes the open cell, so cells
carry few entries, and the sweep's marks can wait longer than an epoch, which the overdue flag reports, so the epoch
must also allow for the listing of a pass's marks at the expected load. The age is fixed at one epoch rather than
programmable: a programmable age of three or more would make the metal-only overdue flag fire in normal operation,
and above five the three-bit age would wrap.

The report epoch is written only by the sweep, when it marks a queue that has no pending mark. A level change keeps
the epoch, and so does a sweep visit while the mark waits. The age then counts the epochs since the sweep last
found the queue listed. Had the epoch been written at every mark, a level 0 queue held back by higher levels or by
``cell_ready`` would be marked again by each sweep with the current epoch, and its age would never reach 2 however
long it went unlisted.

The sweep learns whether a mark is pending from the scanner. When a sweep word enters P1, the scanner reads, on
edge A + 1, the bitmap word of the sweep's eight queues in each level whose summary bit for that word is set, and
adds the bits it holds in its held, prefetched and in-flight words of the same address. A level whose summary bit
is clear has nothing pending in the macro, so its read port stays with the scanner, and the quiet-block latency of
the interface holds whatever the sweep does. The summary bit is looked up a cycle ahead for the sweep's next word,
since the sweep visits words in order. The 32 pending bits are registered on edge A + 2, and
P3 picks each lane's bit by the lane's forwarded level. If a level's word is written on the edge of that read, the
read would be X, so that level's bits count as not pending and the sweep marks as it would without the test. A
mark written by an older operation between A + 2 and A + 5 is not seen either. Both cases only make the sweep mark
a queue once more, never miss one.

Each lane's age is a three-bit subtraction in P3. The eight age nets, the eight pending bits and their product
"pending and age at least 2" are kept through synthesis. The metal-only revision ORs the eight products, qualified
by a sweep operation, into a sticky overdue flag and reports it in the reserved ``STATUS`` bit.

``STATUS.tick_early`` tells software that an epoch was shorter than a pass. The sweep unit registers
``epoch_tick`` on the edge T that samples it, and on edge T + 1 advances the epoch and clears an 11-bit word
count ``swept_words`` and its flag ``pass_done``. Each sweep grant after that edge adds one to the count until the
2048th grant sets ``pass_done``. The next tick, sampled on edge T', sets ``tick_early`` on edge T' + 1 if
``pass_done`` is still clear. The clear on T + 1 takes priority over a grant on that edge, and the flag is judged
on T' + 1 from the count before that edge, so the window of the tick on T' is the grants on edges T + 2 to T'. The
grant on an edge that advances the epoch counts for neither epoch: it comes too late for the tick that ends the old
one, and the clear on that edge drops it from the new count. After a core reset ``pass_done`` starts set, so the
first tick never sets the flag. With the sweep in every eighth slot, ticks 8 x 2048 = 16,384 cycles apart leave
2047 grants in the window when the grants fall on the edges that advance the epoch, one phase in eight, and 2048 in
the other seven. So 16,385 cycles is the least spacing that never sets the flag. The 12K derivative counts to 1,536
in the same window (see its section). The interface gives the window in port terms, with an example.

Scanner
-------

Level 3 is the hungriest and level 0 the empty level. Level ``L``'s bitmap is macro pair ``L``, half ``q[13]``,
word ``q[12:6]``, bit ``q[5:0]``. Each level has a pointer, a summary search for the next set word at or after it,
one prefetched word and one held word. Each level reads its next marked word as soon as its summary shows one and
it has room for the word, whatever level is listed, and its pointer moves past that word on the read. So a mark made
behind the pointer waits for the wrap even while the level's held, prefetched and in-flight words are unlisted. A
core reset sets every pointer to word 0, so after a reset each level lists its marks from its lowest word up, and
marks of one level that are all made before the scanner reaches them, that is before the level's first read, come
out in one ascending run.

The level select picks the highest level whose held word or summary is not empty. It is computed a cycle ahead and
registered, so the peel loop starts from a flop. Each cycle the peel takes the lowest set bit of the selected held
word, sends the queue and level to the packer and clears the bit. This loop closes in one cycle. A level reads at
most one bitmap word every second cycle, so marks one to a word are listed at one entry in two cycles, and each
change of level closes the open cell. The metal-only revision puts a run counter and an override in front of the
registered select.

A word is loaded by a read, and its captured bits are then cleared in the macro by a masked write. The pipeline's
writes take the write port first, and the scanner's clear waits in a one-word buffer per level. A mark made on a
captured bit meanwhile is taken out of that buffer, so the clear does not erase it. A clear of an old level's bit
also clears it in the held, prefetched or in-flight word, so a queue that left a level is not listed there.

The next read of a level waits until its clear is written. If every update moves a queue of one half between the
same two levels, and the sweep marks the same macros in its slots, both macros are written in every cycle and
their levels' clears could wait for ever, so those levels would stop being listed. We therefore count each clear's
waiting cycles. Once a clear has waited eight cycles the scanner asks the arbiter for relief, and the arbiter leaves
the next eighth slot that ends a 32-cycle frame empty, unless a ring access takes it. Neither an empty slot nor a
ring access writes a bitmap, so five cycles later every waiting clear is written. The bounds that follow, with
``cell_ready`` held high, are checked by the starvation bench run:

* A clear is written at most 46 cycles after the edge on which its word's read data is captured.
* While level ``L`` is the highest level that holds marks, the scanner reads a word of level ``L`` at least every
  80 cycles, so a mark in level ``L`` is handed to the packer within ``80 * (W + 1)`` cycles of its write, where
  ``W`` is the largest number of bitmap words of level ``L`` that hold marks during the wait (at most 256). The
  cell that lists it starts at most ``90 * IDLE_CYCLES + 20`` cycles later.

A lower level waits until every higher level is empty, so its marks have no bound of their own in this revision.
In normal traffic a clear almost never waits eight cycles, because an update writes only two of the eight macros,
and the sweep keeps its slots.

A read is never taken on the edge of a write to the same word, because the macro would return X. The pipeline's
write is registered at the macro pins one edge early, so the scanner compares the addresses and delays its read by
one cycle on a match.

Packer and cells
----------------

The cell format is given in the interface description. The first entry goes into the header and each later one is
coded by its delta from the previous queue number. A delta of 1 to 16 takes 5 bits and any other 15 bits. 89 short
codes take 445 bits, so a cell of 90 entries fits in 480 bits whenever most deltas are short, and a cell of long
codes closes at 33 entries (32 codes of 15 bits). The entry limit of 90 keeps the count within seven bits and the
longest cell of short codes within the field.

The bit offset and the close decision form one loop that closes in one cycle: the next offset is the current one
plus 5 or 15, and the cell closes when that passes 480, when the entry count reaches 90, on a level change, on a
queue number that does not ascend, or after ``IDLE_CYCLES`` edges with no entry. The code is placed in the 480-bit
field by a shifter one stage after the decision.

Two cell buffers let one cell fill while the other goes out as four beats. The buffer that goes out sits in the
cell output stage, so a cell already offered survives a core reset of the packer. Back-pressure on ``cell_ready``
stalls the output, then the packer, then the scanner. It never stalls the update port, and marks wait in the
bitmaps meanwhile.

Cell port timing
~~~~~~~~~~~~~~~~

Every port is registered at the boundary, with two exceptions. ``upd_ready`` comes from a register through at most
one gate. ``cell_ready`` holds the output register and its beat pointer through a few gates, because a registered
``cell_ready`` would learn of a taken beat one cycle late and either repeat or skip a beat. It has 0.55 ns after
its 560 ps budget. A two-entry skid buffer gives the packer a registered ready.

Ring and registers
------------------

The ring node runs on ``ring_clk``. It passes words on through one register stage, lowers the hop count of request
headers, and takes request frames whose hop count is zero. A taken request is held in registers and handed to the
core by a four-phase request and acknowledge, each through a two-flop ``crq_sync`` synchronizer. The request's
address, command and data are held stable while the request is high and are qualified by it, so they need no
synchronizer. The core answers a register access at once and a state access after its pipeline slot, then raises
the acknowledge with the read data held stable. The node lowers the request and sends the response frame between passing frames. It may take the next request at
once, but raises it to the core only after the acknowledge has fallen.

A round trip takes about two ring cycles for the request to cross, up to 14 core cycles for the slot and the
pipeline, and two ring cycles for the acknowledge, so a response leaves five to seven ring cycles after the
request's last word.

Registers live in the core domain. They are listed in the interface description.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``, ``scan_mode``
   * - ``func``
     - 1.111 ns
     - 8 ns, asynchronous to ``clk``
     - 0, 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1

Uncertainty is 30 ps for setup and 8 ps for hold in both modes, with 5% derates on cells and nets, and 10% on the
macros, whose only Liberty view is typical. Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF.

Each domain has its own reset, asserted asynchronously and released through a two-flop synchronizer whose flops
clear asynchronously. Every other flop resets synchronously, because ASAP7's scan flops have no asynchronous reset.
The synchronizer's output changes at any time when the reset falls, so it is followed by two plain flops, and every
synchronous reset is taken from them. The first of them clears ``upd_ready``, one cycle before the second resets the
logic behind it, so no update is taken on the edge that clears the input register. In ``shift`` the synchronizer
outputs are forced inactive by ``scan_mode``.

A core reset alone stops the update port, finishes a cell already offered on the cell port, returns the core to its
defaults and then runs the initialisation: 128 cycles in which every macro word is written with zeros. The ring
keeps passing frames and answers requests to this node with status 1 while the core is in reset, because the ring
node sees the core reset through a synchronizer of its own. After a core reset the chip must program the thresholds
and profiles again and replay one update per queue (16,384 updates, 21 us at seven slots in eight), since the
initialisation leaves every queue at level 0.

A ring reset alone stops the ring port and holds the request to the core low for at least two ring cycles. The
request's address, command and data registers are left out of the ring reset and stay unchanged while the request
is low, so the core never sees a request with changing data. The core abandons an access whose synchronized request
falls before it answers. One not yet in the pipeline is dropped, and one already in it completes without an
acknowledge. The node raises a new request only once the synchronized acknowledge is low, so a stale acknowledge
can never complete it.

Power-up is both resets asserted together. The cell output stage, which otherwise waits for a cell in progress,
cannot tell a cell in progress from random power-up state, so it clears at once when the ring reset, synchronized to
``clk``, is asserted together with the core reset.

The only crossings are the ring to core handshake, the core reset into the ring domain, the ring reset into the core
domain, and the two resets into their own domains. They are listed in the sign-off configuration.

Verification
------------

A reference model in SystemVerilog holds each queue's entry, the profiles' thresholds and the marks. It applies an
update's level change and marks at the write edge and the rules of the interface description for listing. The
self-checking testbench drives the ports only, and its scoreboard checks every cell beat, every listed queue and
level against the model, the invariant that a queue is marked in at most one level, that no mark is lost, and the
final level of every queue after the scanner has drained.

The testbench has at most twelve runs. The sustained workload offers an update in every slot, with the sweep
running, ring traffic and back-pressure on ``cell_ready``. It reports ``FIGURE update_mps`` (accepted updates per
microsecond at the signed-off period) and ``FIGURE write_latency_cycles`` and gives the activity for power. The
other runs cover the review cases, each reset alone in mid-traffic, power-up, the ring, epochs and the sweep, and the
cell rules.

Size
----

The first synthesis of the full design gave 29,702 cells: 5,340 flops, 562 clock gates, 24 macros, 5,904
inverters and buffers, 16,770 other gates, 1,100 spare cells and 2 ties. The sweep's pending test (review row S2)
then brought it to 31,409: 5,406 flops, 564 clock gates, 24 macros, 6,038 inverters and buffers, 18,275 other
gates, 1,100 spare cells and 2 ties. ``QUEUES`` is already at its largest accepted value, 16,384, so the design is
kept as it is. After scan insertion, the clock trees, hold repair, port buffers, tie cells and taps, the routed
block holds 43,063 standard cells and 5,439 um2 of them, so the planned size of about 50,000 cells as placed is
corrected to about 43,000. Most of the difference lies in the hold buffers, which the plan expected at 3,000 to
6,500 and which came to a few hundred once the macros' clock pins were balanced with the registers. The sign-off
limit on cells is unchanged.

Floorplan
---------

The die is a rectangle 1.3 times as wide as tall, with a 2.16 um margin round the core. Utilization is the
standard-cell area of the scan netlist at the floorplan, spares included, plus the macro area, over the core area.
With 4,708 um2 of cells and 6,741 um2 of macros at 48%, the core is 176.8 x 135.0 um and the die 181.1 x 139.3 um,
smaller than the plan's estimate of 182 x 140 um from 5,500 um2 of cells.

.. image:: images/crq_routed.png
   :width: 60%

The keep-out is 24 x 24 um, centred a third of the core width from the west edge and a third of its height from
the south edge, at x 49.1 to 73.1 um and y 35.2 to 59.2 um. It is a placement blockage and a routing blockage on M1
to M4. Its lower edge lies 0.6 um below the top of the south macro row, so the south row leaves a gap under it.

Data flows west to east. The macros stand in two rows along the north and south edges, in facing pairs, the west
macro of a pair mirrored (MY) and the east one in R0, so that the pair's pins face one channel. Their pins are on
M4 along one side only, so they keep R0 or MY. The north row holds the state banks 0 to 7 and then the bitmap
macros 0 to 3. In the south row the banks 8 to 11 stand west of the gap and the banks 12 to 15 and the bitmap
macros 4 to 7 east of it.

.. list-table:: Channels, measured by the floorplan script after every resize
   :header-rows: 1

   * - place
     - width
   * - north pair channels
     - 10.54 um
   * - south pairs west of the keep-out
     - 5.46 um
   * - south pairs east of the keep-out
     - 8.81 um
   * - keep-out to the nearest macro
     - 2.01 um
   * - gap in the north row, under the ring pins
     - 11.03 um

A pair's channel carries the pair's 420 nets out of the macros and the buffers in front of their inputs. We aimed at
10.8 um, room for two macros' 146 inputs with up to five hold buffers each, and the south-west pairs get only 5.46
um because the keep-out's position leaves no more. The floorplan script measures the clearance to the keep-out and
every channel by query and fails below 2 um. The central band between the rows holds the ingress and state
pipeline in the west, the summaries and scanner in the middle and the packer and cell port in the east. The ring
node and the registers sit under the north-edge gap.

Pins are on M4 on the west and east edges and on M5 on the north and south edges, placed by script in the groups of
the port table: updates west, cells east, the ring and the epoch tick north, clocks, resets and scan south.

Power grid
----------

M1 rails with M2 over them follow the rows. Straps run on M5 to M7, and M8 and M9 carry power alone. M5 straps
cross the macros at a 2.16 um pitch and join their M4 power pins. The supplies enter on the M9 straps where they
cross the north and south core edges: 32 straps of ``VDD`` and 33 of ``VSS``, each fed at both ends, so 64 and 66
feed points. The block's M9 pins are those ends only, a 1.6 um square at each end of each strap, so the abstract
shows the chip where it may connect, and sign-off feeds the grid at exactly those points (``power.sources``, written
from the floorplan's list by ``scripts/feed_sources.py``). A connection elsewhere on the straps would only lower the
drop.

.. list-table:: Straps, width and pitch for each net
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um (2.16 um over the macros)
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um, each pair under an M9 pair of the same nets
   * - M8
     - horizontal
     - 1.6 um
     - 5.4 um
   * - M9
     - vertical
     - 1.6 um
     - 5.4 um

The straps are sized from the power that sign-off applies. Sign-off adds 1.0 mW to each macro's Liberty power, and
the Liberty charges 1.345 pJ on every edge of each macro clock pin. With every macro clock gated by its port's
enable, the sustained workload draws 46.5 mW at TT, of which 37.0 mW is in the macros (24 mW of it the added
figure), so each rail carries about 66 mA. Ungated, the macros alone would draw about 143 mW, three times as much.
The limit is 2% of 0.7 V, 14 mV on each rail.

The current flows north and south to the fed edges, so the vertical straps set the drop. At the widths and pitches
above, one net's vertical straps have a sheet resistance of 1.10 ohm a square (M9 1.35, M7 7.96 and M5 20.8 ohm a
square, with sign-off's 0.40 ohm a square on M9). For a load spread evenly over the core and fed from both edges,
the drop at the middle is ``I * R * H / (8 * W)``, 7 mV for 66 mA, a height of 135 um and a width of 177 um. The
first grid had M8 and M9 straps at a 21.6 um pitch, 2.79 ohm a square and eight feed points a net on each edge,
and measured 24.6 mV on ``VDD`` when fed there, with the worst drop in the packer's corner east of the last ``VDD``
strap. Its M8 straps also stopped short of the east edge. The present grid measured 6.9 mV (0.98%) on ``VDD`` and
6.8 mV on ``VSS``. The run record on IR drop has both drop maps.

Scan and clock tree
-------------------

Every flop but the eight of the reset synchronizers becomes a scan flop after synthesis. The flow stitches eight
chains on ``clk`` of 686 or 687 flops and one on ``ring_clk`` of 105, by placement, with no lockup latch, and no
chain ends on a synchronizer's first stage. Clock gates come from the ``crq_clock_gate`` wrapper or from synthesis,
and every one has its test enable on ``scan_en``, which gets a buffer tree of its own.

The register files' clock gates are sized up before the tree, because the smallest gate took 175 ps at SS to drive a
macro clock pin. The tree builder then balances the macro pins behind their gates with the registers, so the macros
see the registers' latency without being taken off the tree, and the hold buffers at the macro pins stay few.
Insertion delay and skew are measured by the flow's own report after every clock and final stage.

Spares and the metal-only revision
----------------------------------

A spare module (``crq_spare``) holds two NAND2, two NOR2, two inverters, a two-input mux built from AO22 with its
select inverter, an XOR2 and two scan flops. The 100 modules make 2.9% of the logic instances. 77 stand on a 10 x 8
grid over the core and 23 more around the scanner's level select and the sweep and status registers. No logic cell
is farther than 11.7 um from a spare cell, against the limit of 25 um. Their inputs are tied through routed nets on
M2 and above, so that B0 changes no M1, and their flops hang on clock leaves that no clock gate drives and sit in
the scan chains.

B0 changes only V1, M2 and the layers above, and moves no A0 cell. Signals in A0 route on M2 to M7. Each of the two
changes below is written as a patch of the A0 RTL, uses at most 30 spare gates (the NAND2, NOR2, inverters, AO22
and XOR2 of the spare modules, counted one each, with spare flops counted apart) and is proved equal to the patched
RTL. The patch names the spare flops that hold each new register, so the equivalence check pairs them by name.
Registers keep their names through synthesis, so the changes reach any register's pins by its name. A0 keeps the
other nets that the changes connect to:

.. list-table:: Nets kept in A0 for B0
   :header-rows: 1
   :widths: 34 66

   * - net
     - meaning
   * - ``u_scanner.pending[3:0]``
     - the level has work: a held or prefetched word with marks, a read in flight or a marked summary word
   * - ``u_scanner.peel_any``
     - the peel hands an entry to the packer in this cycle
   * - ``u_state_pipe.lane_overdue[7:0]``
     - lane pending and age at least 2, valid in the cycle before edge A + 3
   * - ``u_regs.access_live``, ``u_regs.register_write``, ``u_regs.register_read``, ``u_regs.status_selected``
     - a ring access in its first core cycle, a register write, a register read, the ``STATUS`` address

Revision B0
-----------

ECO 1, the level 0 run counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In A0 the scanner always drains the highest level first, so under steady traffic in levels 1 to 3 the queues that
fell to level 0 are listed late, and the credit that they release lags. B0 adds a four-bit run counter in front of
the registered level select. The counter works on registered copies of the peel and of level 0's work, because both
are settled only late in the cycle of the peel loop: ``peel_seen`` is ``peel_any`` one cycle later and
``level0_seen`` is ``pending[0]`` one cycle later. The level of the entry that ``peel_seen`` stands for is then in
the scanner's ``entry_level`` register. On each ``clk`` edge the counter

* clears to 0 during a core reset, when ``level0_seen`` is low, and when ``peel_seen`` is high with ``entry_level``
  at 0,
* else counts up by one when ``peel_seen`` is high.

While ``level0_seen`` is high and the counter stands at 13 or more, the level select register loads level 0 on the
next edge. The counter runs two cycles behind the peel, and the select is computed one cycle ahead, so a run of
consecutive entries from higher levels ends after the 15th: the 13th brings the count to 13 two cycles later, and
the two entries peeled meanwhile make 15. The next entry is then from level 0. If the peel pauses within those
cycles, level 0 comes sooner. The counter never passes 15, since the select stays on level 0 from the count of 13
until level 0 takes an entry.

The forced select waits for level 0's held word. If level 0's marks are only in its summary or in a read in flight,
the scanner takes nothing until the word arrives, at most four cycles plus any wait of the read for its clear (see
Scanner). The entry from level 0 clears the counter two cycles later, and the override acts until then, so level
0 gets one to three entries in a turn, as many as its held word has marks. If level 0 loses its work meanwhile (its marks withdrawn by level changes), the stale
``level0_seen`` can force one cycle on level 0 in which nothing is taken. Under back-pressure on ``cell_ready`` the
peel stops and the counter holds, but the override can still move the select to level 0 during the stall, so the
first entry after the stall may be from level 0.

A level 0 entry goes into a cell of its own level, so the forced change closes the open cell of the higher level as
any level change does. While level 0 has work, each forced turn of level 0 can add the wait above to the listing
bound of the highest level given in the Scanner section.

The counter, ``peel_seen`` and ``level0_seen`` take six spare flops, which hold their values inverted, since the
spare flops have only a QN output. The override enters the select register through its scan multiplexer, so that
the select path itself gains no gate: in mission mode ``scan_en`` is low, the override raises the flop's SE, and its
SI is gated low. In shift the scan enable and scan input pass as in A0.

ECO 2, the overdue flag
~~~~~~~~~~~~~~~~~~~~~~~

A queue is two epochs overdue when the sweep visits it while its mark is still pending and its age is at least 2. In
A0 nothing reports this. B0 ORs the eight ``lane_overdue`` nets of a sweep word in P3 and registers the result,
qualified by the sweep operation, on edge A + 3 (``overdue_seen``). The flag, on a spare flop, reads as
``STATUS[1]`` (``overdue``), which A0 reserves and reads as 0. On each ``clk`` edge the flag

* clears during a core reset, whatever else happens on that edge,
* else sets when ``overdue_seen`` is high, so it is set on edge A + 4 of the sweep word,
* else clears when a ring write to ``STATUS`` with data bit 1 at 1 is taken (the edge of ``register_write``),
* else holds.

A set and a clear on the same edge leave the flag set, so an overdue queue found then is not lost. A ring reset
leaves the flag, since it lives in the core domain. A read of ``STATUS`` returns the flag as it stood before the
edge on which the core takes the read into its response register.

The flag means what the sweep sees, and three cases follow from the report epoch rule of the sweep. A queue whose
level changes just before the sweep's visit in two epochs in a row is pending at both visits, so its report epoch
is not renewed and the flag sets, although the level changes themselves listed the queue. A queue whose bitmap word
is written on the edge of the sweep's pending read counts as not pending and is marked with the current epoch, so
its overdue state is seen one visit later. And with ticks only one pass apart, the sweep's own marks (up to eight a
word, one word in eight cycles) can fill the scanner, so that level 0 goes unlisted for two epochs in normal
operation. The flag is meant for ticks at least two passes apart.

The flag takes two spare flops (``overdue`` and ``overdue_seen``), both holding their values inverted. Its read
joins the ``STATUS`` read data bit ahead of the response register.

Compact derivative
------------------

The compact derivative is A0's design in the next chip's slot of 162.5 x 125.0 um. It has A0's RTL and testbench,
ports, registers and every target of this specification but the starting utilization, and is synthesized and laid
out anew as a full-layer layout of its own. B0's two changes are not in it. Once they are qualified, they can reach
it as a metal-only ECO, as they reached A0. Its sign-off configuration is ``signoff/crq_compact.toml`` and its build
folder ``build/compact``. The layout settings that differ from A0's (outline, macro rows, pin stretches, channel
floor, keep-out ring, placement density and fanout bound) stand in the flow's layout file of each outline, and the
scripts are A0's.

Outline
~~~~~~~

The die is whole rows high and whole sites wide around the 2.16 um margin (8 rows, 40 sites). At most 462 rows of
0.27 um fit the slot's height, so the die is 124.74 um high, and 1.3 times that is 162.162 um, exactly 3,003 sites.
The die is therefore 162.162 x 124.74 um, 20,228 um2, and the core 157.842 x 120.42 um, 19,007 um2, 0.80 of A0's.

Utilization is defined as for A0, over the scan netlist at the floorplan. The derivative's own synthesis gives the
same 4,730 um2 of cells as A0's, and with 6,741 um2 of macros it starts at 60.4%. The slot forces this: at A0's 48%
the core would hold 9,123 um2, less than the cells and macros. The floorplan check holds the starting utilization to
60 +- 1%, so a netlist that grows by more than 2.6% is caught at the floorplan. The rows give no slack, since 461
rows miss the ratio and 460 rows still start at 60.9%.

Standard cells can only go in the band between the macro rows, in the south gap round the keep-out and in the pin
channels, which take the buffers in front of the macro inputs. The band and the south gap hold 9,077 um2, so the
logic starts at 52% of them, against at most 48% in A0, and A0's routed 5,439 um2 of cells would fill 60%. This is
why the floorplan is judged by global route overflow before detailed routing. Global placement aims at a density
of 0.50 in the derivative, against 0.62 in A0: at 0.62 and 0.55 global routing left one gcell edge over capacity in
the band, and at 0.50 none.

The keep-out is centred a third of the core in from the west and a third up from the south, at x 42.774 to
66.774 um and y 30.30 to 54.30 um. Its lower edge lies 5.46 um below the top of the south macro row. As in A0 the
rows are split round it, so no follow-pin rail enters it, and the floorplan stage fails on any supply shape below M5
inside it. Global placement keeps a ring of 1.08 um round it free, because the gcells that the keep-out half covers
lose their lower tracks: without the ring the placer packed cells against its north-east corner and global routing
left one M2 gcell edge over capacity.

Macro arrangement
~~~~~~~~~~~~~~~~~

A0's arrangement does not fit. Its north row of twelve macros with a pin gap of 10.8 um would leave 7.4 um
channels, but the 38.6 um west of the keep-out would give its two south-west pairs 2.3 um channels, and five pairs
east of it would give 1.1 um. The derivative therefore moves two banks to the north row:

.. list-table:: Macro rows of the derivative, as the floorplan script measures them
   :header-rows: 1

   * - row
     - macros
     - pairs
     - channel
   * - north, across the core
     - banks 0 to 9, bitmaps 0 to 3
     - 7
     - 5.73 um
   * - south, west of the keep-out
     - banks 10 and 11
     - 1
     - 10.81 um
   * - south, east of the keep-out
     - banks 12 to 15, bitmaps 4 to 7
     - 4
     - 6.00 um

Pairs stand back to back one site apart (0.064 um between the macros), where A0 leaves 0.55 um, since nothing
connects on that side. With no site between them the macros' obstructions stood 0.01 um apart, below the spacing of
M1 to M3, and the router flagged every joint. The south-east row ends at the core's east edge, 2.13 um clear of the
keep-out.

A pair's channel carries its 420 macro pins (146 inputs and 64 outputs a macro) and the buffers in front of the
inputs. Up to five hold buffers on each of a pair's 292 inputs take about 130 um2, and a 5.73 um channel holds
about 116 um2 at 60% density along the macro's 33.6 um. The rest stands at the channel's mouth. The mouth of a
5.73 um channel has about 370 vertical tracks on M3, M5 and M7 for the 420 nets, so some nets leave over the
macros, which block M1 to M4 only. A0's south-west pairs closed with 5.46 um channels, and the whole block needed
only a few hundred hold buffers. The floorplan script and the floorplan check therefore fail any channel of the
derivative below 5.3 um.

The band between the rows is 52.8 um high (A0 67.8 um), from the south row's top at 35.76 um to the north row at
88.56 um. A single placement row remains above the north macro row.

Pins
~~~~

Ports keep A0's edges and layers. The north row spans the core, so the ring ports and the epoch tick cross it on
M5. M5 over the macros carries the macro grid's straps, one every 1.08 um, which leave about 140 free tracks a
macro. The north pins stand over the back-to-back joint of bank 9 and bitmap 0, clear of every channel.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pitch
     - where
   * - west
     - M4
     - 36
     - 0.384 um
     - centred in the band, from y 55.45 um
   * - east
     - M4
     - 131
     - 0.384 um
     - centred in the band, 50.0 um of its 50.6 um, from y 37.21 um
   * - north
     - M5
     - 37
     - 0.384 um
     - over banks 9 and bitmap 0, centred at 0.7133 of the core width, from x 107.82 um
   * - south
     - M5
     - 22
     - 0.384 um
     - in the gap between the south-west pair and the south-east row, under the keep-out, from x 45.23 um

Power grid
~~~~~~~~~~

The straps are A0's, with the same widths and pitches, so the vertical straps keep their 1.10 ohm a square. The
core has 29 M9 straps of each net, fed at both ends on the north and south core edges, so 58 feed points a net
(A0 64 and 66). The workload and the macros are A0's, so each rail carries about 66 mA, 1.14 mA a feed point. For
a load spread evenly and fed from both edges the drop at the middle is ``I * R * H / (8 * W)``, 6.9 mV for a height
of 120.4 um and a width of 157.8 um, as in A0, since the ratio of height to width is the same. The macros' current
is not spread evenly, though: with 14 macros north and 10 south a one-dimensional model puts the derivative about
9% above A0, so we expect about 7.5 mV (1.07%). The limit is 14 mV.

Spares
~~~~~~

The spare modules are A0's 100, placed by the same rule on the smaller core: a grid scaled to the core's shape,
with points that fall on a macro moved sideways into the nearest channel within reach, and the two hot spots at
the same core fractions. The share is counted as in A0, spare gates and flops over every standard-cell instance
without taps and fill, and the floorplan check prints both numbers and the farthest logic cell from a spare cell.

Timing and cells
~~~~~~~~~~~~~~~~

Clocks, modes, uncertainty, port budgets and exceptions are A0's, in the same constraint files. The denser core
shortens the band's wires, but the ring and north-row nets cross the macros. Placement repair bounds every net's
fanout at 64 in the derivative, because the denser core gave one scan enable buffer 66 loads, above the limit that
the clock stage holds the scan enable tree to. A0 used 0.1% SLVT cells against the cap of 25%, and the same repair
settings keep to LVT and RVT.

1.0 GHz speed grade
-------------------

The 1.0 GHz speed grade is A0's function for a line card whose core clock runs at 1.0 GHz. It drops into A0's slot
with A0's die, pins, keep-out and supply pins, so the chip can take either block without a change at its top level.
Ports, registers and cycle timing are A0's: one update a cycle, the sweep and configuration one slot in eight, and
at most 5 cycles from an update to its state and dirty write. At 1.0 GHz the sustained rate is therefore 875 M
updates/s. The grade is synthesized for a 1,000 ps core clock from A0's frozen RTL with one patch, which corrects
the cell output stage's core reset (below), and laid out anew as a full-layer layout of its own. B0's two changes
are not in it. Its sign-off configuration is
``signoff/crq_fast.toml``, its testbench configuration ``design_fast.json`` (every run of A0's testbench, at a
1.0 ns core clock) and its build folder ``build/fast``.

The grade's constraint file sets the core clock's period to 1,000 ps and then reads A0's mission-mode file, so
uncertainty, port budgets, drivers, loads and every exception are A0's. The reset, crossing and scan-out bounds
follow the core period and tighten to 1,000 ps with it. The shift mode is A0's. The ring clock stays at 8 ns, and
the port budgets stay at 450 and 560 ps, since the chip's interface timing does not change with the grade.

Outline and pins
~~~~~~~~~~~~~~~~

The slot fixes the outline, so the grade's layout settings name A0's die (181.116 x 139.32 um, 516 rows and 3,354
sites) as the slot rather than deriving it from utilization. Everything else in the floorplan is derived as in A0
from that die: the keep-out at x 49.1 to 73.1 um and y 35.2 to 59.2 um, the macro rows, channels and orientations,
the pin positions and the grid with its 64 and 66 feed points. The grade uses A0's feed point list unchanged.

The starting utilization is then whatever the grade's netlist gives. With 4,713 um2 of cells in the scan netlist
and 6,741.5 um2 of macros over a core of 23,867.5 um2 it is 47.99%, against A0's 48.06% from 4,730 um2. The
floorplan check holds it to 48 +- 1%: the window admits 4,476 to 4,954 um2 of cells, so synthesis for the faster
clock may grow the cells by up to 5.1% before the check fails. The outline stays A0's in either case.

A separate check compares every pin of the grade's routed layout with A0's: layer, position, edge and order.

Where the time goes at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The A0 layout of run so-a0-3 met 1,111 ps with 47.1 ps to spare at sign-off. Timed again at 1,000 ps, every
register-to-register path loses the 111 ps of the period. The table gives the worst path of each class from the
flow's timer on A0's routed database with its own extraction (``make path-report``), which reads 13 ps more
pessimistic than sign-off on the worst path. Depth counts the cells on the data path.

.. list-table:: Path classes of A0 at SS, slack in ps
   :header-rows: 1

   * - class
     - path
     - depth
     - at 1,111 ps
     - at 1,000 ps
   * - refill
     - ``mark_word`` to ``held_word`` and ``held_bits``
     - 25
     - +33.9
     - -77.1
   * - summary search
     - ``pointer`` to ``search_word``
     - 22
     - +48.4
     - -62.6
   * - registered level select
     - ``mark_valid`` to ``level_select_valid``
     - 25
     - +58.0
     - -53.0
   * - ring entry counter
     - ``entry_count`` to itself, 32 bits
     - 28
     - +79.0
     - -32.0
   * - peel loop
     - ``held_bits`` to itself
     - 20
     - +157.4
     - +46.4
   * - macro write pins
     - ``mark_set`` to the bitmap's ``wmask_in``
     - 13
     - +293.7
     - +182.7
   * - 16-way state read
     - bank ``rdata_out`` to ``p2_read_word``
     - 4
     - +436.9
     - +325.9
   * - packer offset loop
     - ``offset`` to itself
     - 10
     - +644.7
     - +533.7

Each class has a budget of 1,000 ps less the capture flop's setup time, the 30 ps of uncertainty and the 5% OCV
derate on its data path, with the clock skew between its registers on top. The flow repairs to a margin of 10 ps
after the tree and 5 ps in the ECO on extracted parasitics. Ideas are judged at placement and global route, where
the estimate can miss the extracted figure by 20 ps either way (A0's netlist read 23 ps worse after extraction in
run route-3 than in run cts-6), so a class counts as closed only on the routed, extracted layout, and sign-off
decides. The refill must therefore gain 87 ps, the summary search 73 ps, the level select 63 ps
and the entry counter 42 ps. The other four classes meet 1,000 ps as they stand. The refill, the level select and
the macro write pins start at the state pipeline's P4 registers in the central band and end in the scanner or at
the bitmap macros' pins across a channel, while the summary search and the entry counter stay within one unit.

Levers
~~~~~~

The levers are tried in this order, and each is judged at placement and global route by the worst path of each
class, the SLVT share and the overflow by layer.

#. Cell choice within the SLVT cap. Synthesis maps for the 1,000 ps clock from the same constraint files, which
   alone changes the mapping of all four failing classes, since A0's synthesis met its 1,111 ps estimate with few
   fast cells. Synthesis may use all three thresholds, and placement and clock repair keep to LVT and RVT as in
   A0. The first threshold named gives the flops and clock gates, and LVT flops are tried against A0's RVT flops.
   SLVT must stay at most 25% of the cells, and LVT is free. A0 used 0.1% SLVT.
#. Placement and macro pin access, for the refill, level select and macro write classes that cross the band
   and the channels: the state pipeline's P4 registers placed nearer the scanner, and the channels' buffers in
   front of the bitmap macros' write pins.
#. Clock skew, only for a named register group and with a written reason for each group. For the refill this
   means every endpoint of the class clocked later (``held_bits``, ``held_word``, ``level_select`` and the
   prefetch registers) by an amount bounded by the setup slack of the paths that the group launches (the peel
   loop at +46 ps at 1,000 ps in A0) and by the hold slack of the paths that it captures at FF, scan hops into
   the group included.
#. RTL pipelining, only where a report shows that a class cannot close by the first three. For the refill this
   is the mark compare moved one stage earlier, described below.

What the first lever bought
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis for the 1,000 ps clock with A0's settings closed every class, so the second to fourth levers were not
used. Synthesis kept RVT flops and put 5.4% of its cells in SLVT and 6.2% in LVT, and the repairs after it added
LVT and RVT cells only. Trying LVT flops and clock gates first gave 6 ps less setup slack after routing and more
hold buffers, so the grade keeps A0's order. The figures of each class, from the flow's timer on the routed
layouts, are in the run record of the grade's closure.

.. list-table:: Path classes at 1,000 ps at SS, slack in ps
   :header-rows: 1

   * - class
     - A0's layout
     - the grade
   * - refill
     - -77.1
     - +24.8
   * - summary search
     - -62.6
     - +30.6
   * - registered level select
     - -53.0
     - +44.4
   * - ring entry counter
     - -32.0
     - +60.9
   * - peel loop
     - +46.4
     - +168.5
   * - macro write pins
     - +182.7
     - +202.9

The routed grade has 0.7% SLVT cells (282 of 43,032), far under the cap of 25%.

The planned refill change
~~~~~~~~~~~~~~~~~~~~~~~~~

A mark or clear registered in P4 (``mark_word``, ``mark_group``, ``mark_set``, ``mark_clear``) is taken out of the
level's held, prefetched, in-flight and clear-buffer words in the same cycle. Each takes an 8-bit compare of
``mark_word`` with the word register and the decode of ``mark_group`` into a 64-bit mask, with its 96 loads. The
change would compute both in P3 from ``p3_word`` and register them beside ``mark_word``: four match bits a level
and each level's decoded 64-bit clear mask with ``mark_valid`` gated in, 272 flops in all (about 99 um2, 2.1% of the
cells). A match bit is the compare with the word that the register will hold when the mark is applied, one edge
later:

* the held word: the prefetched word where the held word reloads from it, the in-flight word where a capture goes
  to it, its own word otherwise;
* the prefetched word: the in-flight word where a capture goes to it, its own word otherwise;
* the in-flight word: ``search_word`` where a read issues on that edge, and no match otherwise, because a word in
  flight is captured on the next edge and leaves the in-flight register;
* the clear buffer: the in-flight word's match where a capture fills it, its own word otherwise.

The compare of the match bits alone would save only the 8-bit equality, about one cell of 40 ps against the 87 ps
that the refill needs, which is why the masks go with them. No port behaviour or cycle count changes. The hazards
it meets are these:

* Two updates of one bitmap word on consecutive edges. Each carries its own match bits, computed against the word
  registers as they stand when that mark is applied, so the second sees the reload that the first caused.
* A mark registered on the edge on which its word's read issues. A0 compares the mark with ``inflight_word`` in
  the next cycle and takes the bit out of the captured word. The match must therefore come from ``search_word``,
  since the in-flight register still holds the previous word in P3: a queue moved from level 1 to level 0 on that
  edge would otherwise be captured, listed at level 1 after its clear and at level 0.
* A mark and the scanner's clear of one word in the same cycle. The clear buffer's match follows the capture, so
  a mark on a word whose read data is captured on that edge is taken out of the new clear buffer, as in A0.
* A core reset in mid-traffic. The word registers have no reset and hold old words after it, but every use of a
  match bit is gated by ``mark_valid``, which the reset clears, so a stale match bit withdraws nothing.

It is built only if the first three levers leave the refill class short, as a patch that make applies to a copy of
``rtl/``. It would need a testbench assertion that each registered match bit equals A0's compare whenever
``mark_valid`` is high, the hazards run with a mark on its word's read edge, the grade's testbench configuration at
1.0 and 1.111 ns, and a proof of its netlist against the patched RTL.

The cell output stage's reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's testbench configuration found a fault in A0's cell output stage. In the ``random`` run with seed 10
at 1.0 ns, the port holds the last beat of one cell with ``cell_ready`` low while the next closed cell waits in the
sending buffer, and a core reset of 8 cycles comes. A0 clears the stage on the early reset only while the port is
idle (``reset_early && !cell_valid``), and the held beat keeps ``cell_valid`` high past the end of the early reset.
The buffered cell is therefore kept, and its first beat goes out 121 cycles after the reset's release, while
initialization is still running. The interface forbids this: after a core reset only a cell whose first beat was
offered finishes, and no new cell starts. The same run passes at 1.111 ns only because the testbench draws from one
generator for both clocks' threads, so another period gives another stimulus (there a reset of 27 cycles, during
which the port goes idle and the stage clears).

The grade's RTL carries one patch, applied by make to a copy of ``rtl/``. While the early reset is high, a
buffered cell whose first beat has not been offered (``sending_valid`` with ``next_beat`` at 0) is dropped, as the
stage's restart drops it when the port is idle. A cell already offered still finishes: either its later beats
come from the buffer (``next_beat`` at 1 to 3), or its last beat is in the output register, where the restart
leaves it while ``cell_valid`` is high, and only ``sending_valid`` tells the next cell behind it apart. No cycle count changes, and the port behaves as the interface describes in the case that A0 got wrong.
Synthesis gives 31,411 cells, against A0's 31,621 at its own period. The cases the change meets are these:

* A cell that closes on the edge on which the early reset rises. ``take_cell`` needs the early reset low, so the
  buffer takes no cell while the reset lasts.
* The buffered cell's first beat due on an edge during the early reset. The stage offers no first beat from the
  buffer while the early reset is high, so the cell is dropped before it is offered.
* A cell between its second and fourth beats. It keeps its beat pointer and finishes as ``cell_ready`` allows.
* Power-up. The stage's restart clears everything, as before.

The locked testbench reaches the fixed case in one run only, so a random testbench of the stage alone
(``make fast-cell-out-check``) drives cells, long stalls and core and ring resets, some back to back, and checks
that no cell is cut, repeated, lost without a reset or offered after a reset that followed its hand-over. It passes
on the grade's stage and fails on A0's.

A0, B0 and the compact derivative keep the fault, since their RTL and layouts are frozen, and revision B1 carries
the fix to B0 as a metal-only change. It needs a core reset while ``cell_ready`` holds
back the last beat of one cell with the next already closed, so the receiver sees one extra, well-formed cell of
entries packed before the reset.

Hold, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

Hold is checked at SS and FF in both modes with A0's 8 ps uncertainty. A0's closest hold paths (the ring's inputs
at +11.5 ps and the scan connections between neighbouring flops) do not depend on the period, but they do depend on
the first and third levers. LVT scan flops at FF have 8 to 9 ps less clock-to-Q than RVT ones and a hold time up
to 3 ps longer, so the scan hops of +12 ps fall to a few ps with LVT flops, and a later clock on a group takes its
amount off every path into it. The flow repairs hold to an 8 ps margin, and the ECO to 5 ps, and each hold buffer
in a channel counts against the five a macro input that the channels were sized for.

The chip's top times the ports from the block's Liberty, whose arcs include the clock's insertion delay, so the
grade must keep A0's insertion delay at ``clk`` for the top to take it unchanged. A0 signed off with a mean arrival
of 242.5 ps at SS. The grade's sign-off holds its mean arrival to 242.5 +- 5 ps at SS.

The macros' added power scales with the clock to 1.111 mW each, 26.7 mW in all. Dynamic power scales likewise, so
the sustained workload draws about 46.5 x 1.111 = 51.7 mW at TT against A0's 46.5 mW, before any change in
leakage. Each rail then carries about 74 mA, and the drop at the middle of the core scales from A0's 6.9 mV to
about 7.7 mV (1.1%). The limit is 14 mV.

Revision B1
-----------

B1 is B0 with the cell output stage's reset fix of the 1.0 GHz grade, made as a metal-only change on B0's routed
database. Its RTL is A0's with the three patches of ``eco/``, applied by make to a copy in order: B0's two and the
fix, ``eco3_cell_out_reset.patch``, which the grade applies alone, so the fix has one source. Like B0, B1 changes only V1, M2 and the layers above, and adds, moves, resizes or removes no A0 cell. At
the ports it differs from B0 only in the reset case that the patch fixes.

The registers at gate level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis made ``u_cell_out.sending_valid`` and ``u_cell_out.next_beat[1:0]`` three scan flops on one inferred clock
gate (``clockgate$_109`` in B0), and that gate clocks no other flop. Its enable is the stage's
``restart || (advance && from_sending) || take_cell``. In the case that the patch fixes, the early reset is high,
``next_beat`` is 0 and the held beat keeps ``cell_valid`` high, so ``restart``, ``from_sending`` and ``take_cell``
are all low and the gate is closed, whatever ``cell_ready`` does. A new data input alone would therefore never be
loaded. Each of the three data inputs is synthesized as ``not_restart`` AND a term of the stage's state, and the
three cones share one ``not_restart`` net, the inverter of the ``restart`` net that also feeds the gate's enable.
The ECO finds all of these by query: the flops by their register names, the gate as the driver of their clock net,
``not_restart`` as the one input net that the last gates of ``sending_valid``'s and ``next_beat[0]``'s cones share
apart from the flops' own outputs, and ``restart`` as the input of its inverter.

The fix adds one signal and two connections:

* ``drop`` is ``reset_early && !next_beat[0] && !next_beat[1]``, from the QN outputs of the two beat flops and
  the copy of ``reset_early_n`` nearest the stage (see below);
* ``hold_n`` is ``!(restart || drop)`` and takes the place of ``not_restart`` at the six pins of the three cones
  that read it (three on ``sending_valid``'s last gate, one on ``next_beat[0]``'s, two on ``next_beat[1]``'s);
* the clock gate's test enable, its SE pin, becomes ``scan_en || drop``.

It takes four spare gates and no flop:

.. list-table:: The fix in spare gates
   :header-rows: 1
   :widths: 18 18 64

   * - net
     - gate
     - function
   * - ``beat_any``
     - NAND2
     - ``next_beat[0] || next_beat[1]``, from the two QN nets
   * - ``drop``
     - NOR2
     - ``!(reset_early_n || beat_any)``
   * - ``hold_n``
     - NOR2
     - ``!(restart || drop)``
   * - ``gate_enable``
     - AO22 as OR
     - ``scan_en || drop``, to the clock gate's SE pin

Gating ``sending_valid``'s input alone would not do. With the gate open and ``cell_ready`` high in the fixed case,
``next_beat[0]``'s cone loads 1 (its OR terms are all true and only ``not_restart`` can stop it), so B1 would start
the dropped cell at its second beat. Taking ``hold_n`` into all three cones makes every one of them load 0 there.

The ``reset_early`` flop stands about 60 um west of the stage, and a wire of that length on its QN pin would add about
60 ps to every path from it, the enables of the clock gates behind ``take_cell`` among them. Synthesis left copies of
its output behind inverters and buffers, and one of them (``net692`` in B0, two inverters behind the QN pin) is
driven 4.8 um from the stage. The ECO follows the QN net through buffers and inverters and takes the copy of the
same polarity whose driver is nearest.

The clock gate's test enable is then no longer ``scan_en`` alone, as the plan of the scan structure has it for every
gate. In shift ``scan_en`` is high, so the gate is open as before, and in mission mode ``drop`` opens it only in the
fixed case. B1's sign-off configuration is B0's with B1's files: the same limits and feed points, and the same
``[frozen]`` table against A0's routed DEF, which keeps ports, placement, base layers, pins and the clock tree and
lets only V1, M2 and above change. ``make b1-masks`` compares A0's and B1's GDS on M1 and every layer beneath it.

Why it equals the patch
~~~~~~~~~~~~~~~~~~~~~~~

The patch adds one branch after ``restart``, ``advance && from_sending`` and ``take_cell``: while the early reset
is high and ``next_beat`` is 0, ``sending_valid`` clears and ``next_beat`` keeps its value, which is 0. With the
early reset high and ``next_beat`` at 0, ``from_sending`` and ``take_cell`` are both low, so the branch is taken
exactly when ``drop`` is high and ``restart`` is low. Case by case:

* ``drop`` low. ``hold_n`` equals ``not_restart`` and the gate's SE equals ``scan_en``, so the flops see B0's
  logic, and the patch leaves B0's behaviour unchanged.
* ``restart`` high. The gate is enabled by ``restart`` and the three inputs are 0, as in B0 and in the patch,
  whatever ``drop`` is.
* ``take_cell``. It needs the early reset low, so ``drop`` is low.
* A beat advancing from the sending buffer. With the early reset high it needs ``next_beat`` at 1 to 3, and with
  the early reset low ``drop`` is low, so either way ``drop`` is low.
* The fixed case, ``drop`` high and ``restart`` low. SE opens the gate, all three inputs are 0 through ``hold_n``,
  so ``sending_valid`` clears and ``next_beat`` stays 0, with ``cell_ready`` low or high. The held beat is in
  ``cell_valid``, ``cell_data`` and ``cell_last``, which sit on other clock leaves and are not touched.
* Scan shift, ``scan_en`` high. The gate's SE is high as in B0 and the flops' own SE pins are not touched, so they
  shift their SI. In capture (``scan_en`` low) the fix acts like the patched RTL, which the equivalence check proves
  with ``scan_en`` held at 0 and ``scan_mode`` free.

The proof of B1's routed netlist against B1's patched RTL (``make b1-equiv``) covers every case at once. The
directed test of the core reset at the cell port drives the fixed case and its neighbours on B1's RTL and routed
netlist.

Spares, distances and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After B0's 41 gates and 8 flops, 759 of the 800 spare gates are free. The ECO takes, for each gate of the fix, the
free spare of its function nearest the centre of the three flops and the clock gate, and it found these (Manhattan
distance between cell centres, run b1-2):

.. list-table:: Spares of the fix
   :header-rows: 1
   :widths: 20 50 30

   * - net
     - spare
     - distance, um
   * - ``beat_any``
     - module 98, NAND2 of pair 0
     - 4.4
   * - ``drop``
     - module 98, NOR2 of pair 0
     - 4.1
   * - ``hold_n``
     - module 98, NOR2 of pair 1
     - 4.3
   * - ``gate_enable``
     - module 99, AO22
     - 16.9

Module 98's AO22 serves B0, so the AO22 comes from the next module. Only the 19 nets whose pins changed were routed
again.

Slack at the pins that the fix touches, from B0's routed database and from B1's after the ECO (``make b1-eco``, run
b1-2), each with its extracted parasitics:

.. list-table:: Timing at the fix's pins
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - endpoint
     - B0 setup at SS, ps
     - B1 setup at SS, ps
     - B0 hold at FF, ps
     - B1 hold at FF, ps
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
   * - clock gate test enable (SE)
     - not timed
     - +498.2
     - not timed
     - +144.7
   * - clock gate enable (from ``cell_ready``, not changed)
     - +65.8
     - +64.5
     - +131.6
     - +132.2

``hold_n`` puts a NOR2xp33 with six pin loads in place of an INVx1 on the ``not_restart`` path. Its rising edge is
slow at SS, and the worst path into ``sending_valid`` now runs through it, at 164 ps less slack than in B0 but still
more than 400 ps. The worst paths into the two beat flops start at ``cell_ready`` and do not pass it, and their hold
paths (from the beat flops' own outputs and from ``cell_ready``) are not touched. The gate's SE was not timed in
mission mode, because ``scan_en`` is a case-analysis constant there. It now has a clock-gating check from the beat
flops and ``reset_early`` through three spare gates, with about 500 ps of setup slack. The enable path from
``cell_ready``, the closest at this gate, gains no gate and no load. The scan multiplexer route of ECO 1 is therefore
not needed. The block's worst slack is B0's: +22.4 ps of setup at SS, and +12.6 ps of hold at FF, in the flow's own
report.

12K derivative
--------------

The 12K derivative is the block for a chip whose ingress slices hold 12,288 virtual output queues, the smallest
size that this specification accepts. It has B1's function, ports, clocks, modes, register map, ring, scan and
targets, for queue numbers 0 to 12,287, and is synthesized and laid out anew in an outline of its own. Its RTL is
A0's with the three patches of ``eco/`` and one patch of its own, ``derivatives/queues_12k.patch``, which make
applies to a copy in ``build/12k/source``. Its sign-off configuration is ``signoff/crq_12k.toml``, its testbench
configuration ``design_12k.json`` and its build folder ``build/12k``. The layout settings that differ from A0's
stand in the flow's layout file of the derivative, and the scripts are A0's.

The queue count
~~~~~~~~~~~~~~~

The released RTL, A0's and the patches of ``eco/``, is written for 16,384 queues, and every width in it follows from
that number. The derivative's patch makes the count a parameter, ``QUEUES``, on ``crq``. It is 12,288 in the
derivative, and only 12,288 and 16,384 are accepted. Any other value stops elaboration with the message "crq: QUEUES must be
12288 or 16384", because the macro arrangement below is worked out for those two alone. The released RTL stays as it is, so that A0, B0, B1, the
compact derivative and the grade rebuild byte for byte, and the patches of ``eco/`` apply to it unchanged. With
``QUEUES`` at 16,384 the patched RTL behaves as B1's: B1's testbench runs give the same logs on it, and its synthesis
gives the netlist of B1's RTL (the one that equivalence checks B1's routed netlist against) apart from the 24 macro
instance names, which gain the wrapper's generate block. That difference
is why the parameter lives in the patch and not in ``rtl/``: with it in ``rtl/``, the released netlists and routed
DEFs would change in those names, and the patches of ``eco/`` would no longer apply.

.. list-table:: What the queue count sets
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - rule
     - 16,384 queues
     - 12,288 queues
   * - state banks
     - ``QUEUES / 1024``
     - 16
     - 12
   * - state words, sweep pass
     - ``QUEUES / 8``
     - 2,048
     - 1,536
   * - bitmap words a level
     - ``QUEUES / 64``
     - 256
     - 192
   * - words in bitmap half 1
     - ``QUEUES / 64 - 128``
     - 128
     - 64
   * - summary bits a level
     - ``QUEUES / 64``
     - 256
     - 192
   * - first queue number out of range
     - ``QUEUES``
     - none
     - 12,288
   * - macros
     - banks and 8 bitmaps
     - 24 ``fakeregfile_128x64``
     - 16 ``fakeregfile_128x64`` and 4 ``fakeregfile_64x64``

Memories
~~~~~~~~

The state banks are 12 ``fakeregfile_128x64``, bank ``q[13:10]`` = 0 to 11, 1,536 state words. Each level's
bitmap keeps half 0, queues 0 to 8,191, in a ``fakeregfile_128x64`` and half 1, queues 8,192 to 12,287, in a
``fakeregfile_64x64``. The smaller macro has the same two masked ports with a 6-bit address, is 8.36 um wide like
the larger one and 28.0 um tall instead of 33.6 um. The register file wrapper ``crq_regfile`` takes the depth as a
parameter, ``WORDS``, and instantiates ``fakeregfile_64x64`` for 64 words and ``fakeregfile_128x64`` otherwise,
inside a generate block ``g_macro``. The macros are therefore ``u_state_pipe.g_bank[b].u_bank.g_macro.u_ram`` and
``u_scanner.g_bitmap[k].u_bitmap.g_macro.u_ram``, one level deeper than in the released designs. Half 1 of each
level (odd ``k``) is addressed by the low six bits of the bitmap word. No unit addresses a half 1 word above 63:
the scanner and the sweep stop at word 191 of a level, and the initialization, which walks addresses 0 to 127 of
every macro in its 128 cycles, holds a 64-word macro's write enable low for addresses 64 to 127, so its gated write
clock does not pulse for them. An assertion in the scanner checks that every macro access is to a word the macro
has, on the seven-bit address before the cut to six bits, and further assertions check the whole bitmap word (below
192) of every mark, read, probe and clear and the state word (below 1,536) of every pipeline operation.
Synthesis ignores assertions, and the derivative's netlist is the same with them as without.

Units
~~~~~

State pipeline
  P2 selects the read word of 12 banks, not 16. The bank decode in P1 compares ``q[13:10]`` with 0 to 11, so a queue
  number of 12,288 or more selects no bank.

Sweep
  The sweep visits words 0 to 1,535 and starts again after word 1,535. Its address and its summary lookahead go
  back to 0 after the last word, where at 16,384 queues the counters wrap by themselves. ``STATUS.tick_early`` counts up to 1,536
  sweep words, in the window of Sweep and epochs: grants on edges T + 2 to T', so ticks 12,289 cycles apart or more
  never set it and ticks 12,288 cycles apart set it in one phase of eight. A pass normally takes 12,288 cycles,
  13.7 us, and up to 16,384 cycles, 18.2 us, with the scanner's relief slots.

Scanner
  Each level's summary has 192 bits, one for each bitmap word, and the search for the next set word at or after the
  pointer covers them in the same groups of 16 as in A0, twelve groups instead of sixteen. The pointer, the prefetch
  go from word 191 to word 0, and the search treats the summary bits of words 192 to 255, which do not exist, as
  clear. Half 1 is words 128 to 191, read and cleared at address ``q[11:6]``. The bounds of the starvation run hold
  with ``W`` at most 192.

Queue numbers out of range
  The port carries 14 bits, so a chip can send queue numbers 12,288 to 16,383, which the slice does not have. A
  production block must neither stall on them nor let them change another queue, and the chip's software must be
  able to see that they came. Such an update is accepted as any other (``upd_ready`` is unchanged and
  ``UPDATE_COUNT`` counts it), but the input register takes it as an empty slot: ``op_update`` stays low, no bank
  is selected, and the flop ``op_outside`` is set on the accepting edge A instead. The update therefore reads and
  writes no state word, sets and clears no bitmap or summary bit, and no cell lists it. ``STATUS[3]``, the sticky
  ``queue_range`` flag, takes ``op_outside`` on edge A + 1. A write 1 to clear on the same edge loses to the set,
  as for ``STATUS[1]``, and a core reset clears the flag. At 16,384 queues the compare is constant and the flag
  synthesizes to nothing.

Ring
  A state read or profile write whose queue number is 12,288 or more is answered at once with status 2 and data
  zero, like a register address that does not exist, and takes no pipeline slot. During the initialization the
  range test comes first, so such an access gets status 2 rather than 1.

Register map
  ``STATUS[3]`` is ``queue_range``, write 1 to clear. It reads as zero in every other design of this block. Nothing
  else in the register map changes.

Verification
~~~~~~~~~~~~

The reference model and the testbench take the queue count from the plusarg ``+queues`` (12,288 or 16,384, and
16,384 without it), and everything the count sets follows from it. ``design_12k.json`` runs the runs of
``design_b0.json`` at 12,288 queues, but for the random run of seed 10, which gives its place to the run
``queue_range`` under sign-off's limit of twelve runs and runs among the derivative's own runs instead.
``queue_range`` sends queue numbers 12,288 to 16,383 among ordinary traffic and on the first edge after each core
reset's initialization, and ring state reads and profile writes of 12,287 to 16,383 in reset, in the
initialization and in normal operation, and checks the interface's rules with the model. The sweep's wrap and the
search at word 191 are covered by the final listing of every run, which ticks the epoch and waits until every stale
queue has been listed. The tick threshold is tested at both edges of its window by the ``epochs`` run, which ends
with ticks aimed at the sweep's grants (1,535 words must set ``STATUS.tick_early``, 1,536 must not).
``make 12k-bench-probes`` runs the probe runs at 12,288 queues.

Outline
~~~~~~~

The outline follows from utilization, as A0's does: the standard-cell area of the scan netlist at the floorplan,
spares included, plus the macro area, over the core area, at 48%, with the die 1.3 times as wide as tall round a
2.16 um margin. The derivative's synthesis gives 29,071 cells (A0 31,621) and 4,387 um2 of cells at the
floorplan (A0 4,730 um2). The 16 large macros take 16 x 8.36 x 33.6 = 4,494.3 um2 and the four small ones
4 x 8.36 x 28.0 = 936.3 um2, 5,430.7 um2 in all. At 48% the core needs 20,454 um2. Rounded up to whole rows and sites (463 rows, 3,034 sites) the core is
163.836 x 125.010 um and the die 168.156 x 129.330 um, 21,748 um2, 0.86 of A0's. The floorplan check holds the starting utilization to
48 +- 1% and the derivative starts at 47.94%, so, with the outline held, a netlist whose cell area grows by more than
5% is caught at the floorplan. These are the figures at this
job's RTL freeze, and the sign-off configuration holds the die's width and height to them.

The derivative was planned at about 40,000 cells as placed. Its first synthesis gave 29,071 cells, 92% of A0's
31,621, and the routed block holds 39,412 standard cells (run k-1), so the planned size stands and is not
corrected.

The keep-out is 24 x 24 um, centred a third of the core in from the west and a third up from the south, at
x 44.772 to 68.772 um and y 31.830 to 55.830 um. As in A0 the rows are split round it, no follow-pin rail enters it, and the floorplan stage fails on any
supply shape below M5 inside it.

Macro arrangement
~~~~~~~~~~~~~~~~~

Data flows west to east as in A0: the ingress and state pipeline in the west of the band between the macro rows,
the summaries and scanner in the middle, the packer and cell port in the east. The state banks feed P2 and the
bitmap macros feed the scanner, so the banks stand west and the bitmap macros east, in the same facing pairs as in
A0, west macro mirrored (MY), east macro in R0, pins facing one channel. The north row keeps A0's twelve macros,
banks 0 to 7 and the bitmaps of levels 0 and 1, with A0's pin gap after bank 7 for the ring ports. The south row
loses A0's banks 12 to 15. With a core 163.8 um wide, the room west of the keep-out (42.6 um less the
2 um clearance) takes one pair and not two (55.6 um), so banks 8 and 9 stand there and banks 10 and 11 move east of
the keep-out, beside the bitmaps of levels 2 and 3.

Each level's bitmap pair is its half 0 macro (MY) and its half 1 macro (R0), which are of two heights. Every macro
stands on a 2.16 um grid from the core's bottom edge, which keeps its M4 pins on their tracks. South macros sit on
the core's bottom edge, so a half 1 macro leaves a notch of 5.6 um on the band's side. North macros stand as high
as the grid allows: the large ones end 0.69 um below the core's top edge and the half 1 macros 1.97 um below it,
so a north half 1 macro leaves a notch of 4.32 um on the band's side and a strip of seven rows above it. The
band is bounded by the large macros: it is 57.1 um high (A0 67.8 um). The notches take buffers and spares like the
band, and global route saw no overflow round them (run k-1).

.. list-table:: Macro rows of the 12K derivative, as the floorplan script measures them
   :header-rows: 1

   * - row
     - macros
     - pairs
     - channel
   * - north, across the core with a pin gap
     - banks 0 to 7, bitmaps 0 to 3
     - 6
     - 8.38 um, pin gap 11.03 um
   * - south, west of the keep-out
     - banks 8 and 9
     - 1
     - 10.81 um
   * - south, east of the keep-out
     - banks 10 and 11, bitmaps 4 to 7
     - 3
     - 10.81 um

A pair's channel is sized as in A0 for 146 inputs a macro with up to five hold buffers each, 6.5 um at 60% density
along 33.6 um, and 10.8 um was the aim. The half 1 macro has 144 inputs and the same 64 outputs, so its pair's
channel needs no more. The north channels are narrower than A0's 10.54 um because the core is narrower, and stay
above the 5.46 um with which A0's south-west pairs closed. The floorplan script and check fail any channel below
5.3 um, as for the compact derivative, and any clearance to the keep-out below 2 um.

Pins
~~~~

Ports keep A0's edges, layers and groups: updates on the west edge and cells on the east edge, both on M4 and
centred in the band, the ring and the epoch tick on M5 in the north row's pin gap, and clocks, resets and scan on M5
on the south edge, in the stretch between the south-west pair and the south-east row, under the keep-out.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pitch
   * - west
     - M4
     - 36
     - 0.384 um
   * - east
     - M4
     - 131
     - 0.384 um
   * - north
     - M5
     - 37
     - 0.192 um
   * - south
     - M5
     - 22
     - 0.384 um

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The straps are A0's, with the same widths and pitches, so one net's vertical straps keep their 1.10 ohm a square.
The core has 30 M9 straps of ``VDD`` and 31 of ``VSS``, each fed at both ends on the north and south core
edges. The macros' added power is 1.0 mW each, 20 mW for 20 macros (A0 24 mW). The half 1 macro's Liberty charges
the same 1.345 pJ a clock edge as the large one, and an update still reads one bank and writes one bank and two
bitmap macros, so the macros' clock power stays near A0's 13 mW, and the logic's near A0's 9.5 mW. We therefore
expect about 42 mW on the sustained workload, about 60 mA a rail. For a load spread evenly and fed from both
edges, the drop at the middle is ``I * R * H / (8 * W)``, 6.3 mV (0.9%) for a height of 125 um and a width of
164 um. The limit is 14 mV.

Scan, clock tree and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are A0's: eight on ``clk`` and one on ``ring_clk``, stitched by placement, with no lockup latch, and
no chain ending on a synchronizer's first stage. The summary loses 256 flops, so the eight ``clk`` chains are
654 or 655 flops long (A0 686 or 687). The tree and the macro clock gates are built as in A0, with 40 macro clock gates (a
read and a write gate a macro) sized up before the tree. The spare modules are A0's 100, placed by the same rule
on the derivative's core: a 10 x 8 grid scaled to the core, points on a macro moved into the nearest channel, and
the two hot spots at A0's core fractions. A grid point that falls on a macro or in the keep-out with no free column within half a grid pitch is dropped, and
the hot spots take the modules left over, so 73 modules stand on the grid and 27 at the hot spots (A0 77 and 23). Counted as in A0, over the placed block's
instances without taps and fill, they make 3.35% of them, and the farthest logic cell stands 10.3 um from a spare
cell (run k-1).

Timing
~~~~~~

Clocks, modes, uncertainty, port budgets and exceptions are A0's, in the same constraint files. The paths that the
queue count changes all get shorter or stay: P2's bank select has 12 inputs instead of 16, one level of a 4:1 tree
less for four of its groups; the summary search covers twelve groups of 16 instead of sixteen; the tick counter loses one
bit. The sweep address keeps its 11 bits and the scanner's pointer and prefetch their 8 bits, and each gains a
compare with its last word for the wrap, in its next-state logic and off the summary search's worst path. The new
logic is small: the range compare is an AND of ``upd_queue[13:12]`` in front of the input register, beside the
valid and ready terms of ``op_update``, and sets the one flop ``op_outside`` on the accepting edge, which sets the
flag on the next. The ring's range compare sits on the request's held address, which the synchronized request qualifies, so it
adds nothing to the crossing. The band is shorter than A0's (57.1 um against 67.8 um) and narrower, so the
state pipeline's wires from the banks and the scanner's from the bitmap macros are no longer. The first layout met
setup with +22.3 ps after routing (run k-1).

Revision C0
-----------

C0 is B1 with six read-only counters for the credit that each level releases, added as a base-layer ECO on B1's
routed database. Its RTL is A0's with the four patches of ``eco/``, applied in order: B0's two, the cell output
stage's fix, and ``eco4_level_counters.patch``. The patch adds the module ``crq_level_counters`` inside
``u_regs``, two outputs of the scanner and five inputs of ``crq_regs``. Every B1 port, pin, register, mode and
timing stays, and no crossing is added.

The counters
~~~~~~~~~~~~

Each counter is 32 bits wide, counts modulo 2^32, clears during a core reset and holds through a ring reset. Every
event is taken from a register that B1 already has, so the counters add loads only to settled nets.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - counter
     - address
     - counts, on each ``clk`` edge outside a core reset
   * - ``LEVEL0_COUNT`` to ``LEVEL3_COUNT``
     - 0x008 to 0x00B
     - one when ``entry_packed`` is high and ``packed_level`` is the counter's level
   * - ``FORCED_COUNT``
     - 0x00C
     - one when ``entry_new`` and ``forced_peel`` are both high
   * - ``OVERDUE_COUNT``
     - 0x00D
     - one when ``overdue_seen`` is high

``entry_packed`` is the packer's register of the entry it took on the previous edge, and ``ENTRY_COUNT`` counts on
the same condition. The level of that entry stood in the scanner's ``entry_level`` register on the edge of the
take, so ``packed_level`` is ``entry_level`` registered once. The four level counts therefore add up to
``ENTRY_COUNT`` after every edge, modulo 2^32.

A forced entry is one that the scanner peels from level 0 while the run counter's override holds the select on
level 0 and a higher level has work, that is, on a select loaded while ``run_override`` is high and
``level_select_next`` is not 0. ``level_select_next`` is not 0 exactly when ``pending[1]``, ``pending[2]`` or
``pending[3]`` is high. The select's inputs settle too late in the cycle for a gate after them, so the counters
register ``run_override``, ``pending[3:1]`` and the core reset on the edge that loads the select
(``override_seen``, ``pending_seen``, ``reset_seen``). One edge later ``forced_select``, which is ``!reset_seen &&
override_seen && pending_seen != 0``, says whether the select was forced, and it is registered once more
(``forced_peel``, cleared in a core reset) to stand beside ``entry_new``. ``entry_new`` says that the scanner's
entry register took an entry on the edge before: the register holds one (``entry_valid``) and was free one edge
earlier (``!entry_valid || entry_ready``, registered as ``entry_free_seen``), and the scanner peels exactly on the
edges on which it is free. B0's ``peel_seen`` says the same, but it sits in a spare flop, and the two simulators
order the kit's flop model differently against the RTL's registers on one edge, so in Verilator a count taken from
it slipped by an edge against ``forced_peel``. For a select loaded
by the override on edge ``E``, the peel in the following cycle hands its entry to the packer on ``E + 1`` and
``FORCED_COUNT`` counts it on ``E + 2``. A select forced while level 0's held word is still empty peels nothing and
counts nothing, and a select that the override loads with level 0 when level 0 is the highest level with work
anyway is not forced. Forced entries are also counted in ``LEVEL0_COUNT`` once packed, one edge or more
after ``FORCED_COUNT`` counts them, depending on when the packer takes them.

``overdue_seen`` is B0's registered find of an overdue lane in a sweep word, so ``OVERDUE_COUNT`` counts on edge
``A + 4`` of every sweep word with an overdue lane, the edge on which ``STATUS[1]`` sets. It counts whether the flag
is already set or not, and a write 1 to clear on the same edge does not stop the count. ``overdue_seen`` sits in a spare flop as
``peel_seen`` does, so in Verilator's RTL runs the count may move by an edge against the flag. Only a read taken on
that edge could see it, and the gate-level netlist has kit cells on both sides.

The read path
~~~~~~~~~~~~~

The counters decode the captured address themselves: a counter is hit when ``access_address[15:3]`` equals 1
(0x008 to 0x00F) and ``access_address[2:1]`` is not 3. On the edge that takes a register read of a counter
(``access_live`` and ``register_read``), the response register loads the counter in place of the zero that B1
loads (``read_take``), and the status register loads 0 in place of 2. A register write to a counter address is
answered with status 0 and read data 0 and changes nothing, as for ``ENTRY_COUNT`` (``status_take`` covers reads
and writes, ``read_take`` reads only). Both takes imply an edge on which the response registers' clock gate is
open, because ``access_live`` with a register read or write moves the access to its answer.

B1's worst setup path in sign-off ends on ``u_regs.core_read_data[18]`` (+33.4 ps, run so-b1-1), so nothing may
be added between B1's answer and the response registers' D pins. The counters' answer enters through the
response flops' scan multiplexers instead, as ECO 1 brought the override into the select register: each of the 34
flops keeps its D net, its SE pin takes ``scan_en || read_take`` (``status_take`` for the two status flops), and
its SI pin takes ``scan_en ? chain : count bit`` (``scan_en && chain`` for the status flops, whose take loads 0).
In mission mode ``scan_en`` is low, so SE is the take. In shift SE and SI pass the chain as in B1.

A read returns the count as it stood before the edge that takes the read, so an event on that edge shows in the
next read. A read taken during a core reset is answered with status 1 as every register read is, since
``access_live`` is low then, and a read taken on the first edge after the reset returns 0 or the events counted
since. A ring reset leaves the counters alone and only abandons the access, as for every register.

The ECO
~~~~~~~

The counters are synthesized alone, with A0's libraries, cell restrictions, clock gate and register settings and a
constraint file for the module's boundary (``constraints/c0/crq_level_counters.sdc``), so their cells are what A0's
synthesis would make of them. That file asks for a 600 ps clock: at the block's 1,111 ps synthesis built each
32-bit increment as a ripple of 28 gates, which took 1.2 ns once its cells were spread among B1's. Each instance
and net takes the prefix ``u_regs.u_level_counters.``, and each register takes the name that a synthesis of the
whole C0 RTL gives it. ``make c0-synth`` makes that whole netlist too, as the reference of the equivalence check
and of sign-off's synthesis figures.

``flow/crq/eco_c0.tcl`` starts from B1's routed database and finds every B1 object by query. Each input of the
module is joined to a B1 net through a new buffer or inverter placed beside that net's driver, so that the B1 net
gains one small input and the wire to the counters hangs on the new cell. In the first trials, taps that branched
off existing copies slowed B1's read paths by up to 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - input
     - B1 net
   * - ``clk``
     - the nearest leaf net of the core clock tree: a net of ``clk``'s tree after its last buffer and before any
       clock gate
   * - ``reset_core``
     - the copy of the ``reset_core`` register's output, through B1's buffers and inverters and of the true
       polarity, with the most setup slack
   * - ``scan_en``
     - the nearest net of the ``scan_en`` port's buffer tree (a net whose driver traces back to the port through
       buffers only, so never ``eco3.gate_enable``)
   * - ``entry_packed``, ``entry_level[1:0]``
     - the QN nets of ``u_packer.entry_packed`` and ``u_scanner.entry_level``, inverted
   * - ``entry_valid``, ``entry_ready``
     - the QN nets of ``u_scanner.entry_valid`` and ``u_packer.entry_ready``, inverted
   * - ``overdue_seen``
     - the QN net of spare module 42's flop 1, which holds its value inverted
   * - ``select_override``, ``select_pending[2:0]``
     - ``eco1.override``, and the kept nets ``u_scanner.pending[3:1]``
   * - ``access_address[15:0]``
     - the QN nets of ``u_regs.access_address``, inverted
   * - ``access_live``, ``register_read``, ``register_write``
     - the kept nets of those names in ``u_regs``

The level of a packed entry is exact because the scanner peels only when its entry register is free
(``!entry_valid || entry_ready``), so ``entry_level`` holds a waiting entry's level until the packer takes it, and
``packed_level`` samples it on that edge.

Placement. Every B1 instance is locked, and the fill and decap cells are removed. Each new cell starts at the mean
position of the pins that it shares a net with, with the response registers' centre counted as one more pin, so the
counts stay together near their reads. The tap cells are legalized beside their sources and held there. The
global placer then spreads the other new cells by their nets over the free sites around that start, at a density
of 0.6, with every B1 cell fixed, and detailed placement moves only the new cells. Each clock gate then stands in
the middle of its flops. Fill and decap cells go back into every site left free. No B1 cell moves, and the outline,
pins and macros stay.

Clock. Every new clock pin, the clock gates' and the ungated flops', hangs on a leaf net of the core tree, at
most three on one leaf: with up to ten, B1's flops on the most loaded leaves saw 100 ps of clock slew. A clock
gate takes the nearest leaf among the earliest quarter of the leaves at SS and moves beside that leaf's buffer, so
that the wire to its flops hangs on the gate, and it is sized to the macros' gate, ICGx4 in LVT. The ungated flops reach a leaf of the earlier half through new buffers (BUFx4, LVT) beside the leaf's own, up to
four flops a buffer within 15 um, so that each leaf carries one short branch for them. As ICGx2 on any leaf the gates put their flops 80 ps after B1's earliest, and as ICGx3 on the
earlier half 74 ps, over the flow's skew limit of 60 ps. Hanging the gates one level higher, in place of a leaf
buffer, balanced them but moved B1's leaves below by up to 35 ps.

Scan. The counters' flops become their scan twins, as the flow's flop swap makes them, and take ``scan_en`` on SE
from the nearest copy. The new flops are cut into eight strips from west to east, each ordered south to north, and
each strip goes into one of chains 0 to 7, in front of the chain flop nearest its end, behind any hold buffers that
feed that flop. A flop whose scan input comes through B0's gated inputs (``eco1.select0_si``) is never a place to
cut. A new buffer beside the cut takes the strip, since the net at the cut is the functional output of a B1 flop.
Each chain takes 25 or 26 of the 201 flops, so the eight ``clk`` chains grow from 688 or 689 flops, as the ECO
counts them through the port buffers, B0's gated inputs and the repair's inverter pairs, to 713 to 715. The cuts and their distances
are in the ECO's log and the run record.

Routing and repair. The new nets and every net that gained or lost a pin are routed again by the incremental global
route and the detailed router, with B1's other wires in place. The router may push neighbouring wires aside, so the
masks of M2 and above change near the counters, and M1 changes where the new cells stand. Setup and slew are
repaired at placement on the new cells and nets only. ``flow/crq/eco_c0_fix.tcl`` then repairs hold on the routed
database with every B1 cell held (repairs may add buffers but size or move no B1 cell). It brings every endpoint to
the flow's margin of 5 ps, and the endpoints of the counters to 30 ps, repairing for the second margin only nets
that a new cell drives or that end on a new flop's D or SI pin. The flow reads one set of extracted wires at both
corners, and sign-off's fast corner, with its own minimum-RC extraction, read 43 ps less hold on a counter's scan
input than the flow did (run so-c0-p1). The block is then filled again and routed once more for the decaps' M1.

Size and timing
~~~~~~~~~~~~~~~

The counters take 201 flops (six counts, ``packed_level``, ``entry_free_seen``, ``override_seen``,
``pending_seen``, ``reset_seen`` and ``forced_peel``), the incrementers, the read selection and 30 clock gates. Their synthesis gave 933 cells at the
600 ps constraint, the taps take 29 buffers and inverters, the scan multiplexer inputs 37 gates and the scan cuts
8 buffers. The cells added in all, with the repairs' buffers, and their share of the block are given in the run
record, against B1's 43,369 instances without fill.

Every tap is a register's output, a kept net of the access state machine, ``eco1.override`` (two gates after the
run counter's spare flops) or a ``pending`` net, and each gains one buffer input. Each ``pending`` net is read by
its tap buffer and a flop of the counters only, ahead of the select's priority logic. The peel loop itself
(``level_select`` to ``peel_any``) and the packer's offset and close loop gain no gate: ``entry_valid``,
``entry_ready``, ``entry_level`` and ``entry_packed`` are taken at their flops' outputs, and ``entry_valid`` and
``entry_ready``, which start the loop's ``entry_free`` term, gain one inverter input each. The read path adds no gate between B1's
answer and the response registers: its take reaches the SE pins from ``access_live`` through the counters' decode
and one OR gate, and the count reaches the SI pins through the counters' selection and one AO22 gate. The new
clock gates put their flops after their neighbours (the run record gives by how much), which helps setup from the
taps and costs hold, so hold
buffers sit on the counters' scan inputs and on the taps' short paths. The power of about 1,000 small cells, most
of them clocked only on an event, is well under 0.1 mW against B1's 46.4 mW, and the static drop stays at B1's.
The run record gives the power, the drop and the decap area removed and put back.

Terabit grade
-------------

The terabit grade is revision C0's function for the line card whose slices buffer 1.0 Tb/s in 256-byte cells.
That needs about 977 M enqueue and dequeue updates per second, and with updates in seven slots of eight the core
clock must run at 1.116 GHz or faster. The grade is closed at 888 ps (1.126 GHz), which gives 985.4 M updates/s.
Its RTL is A0's with the four patches of ``eco/`` (B0's run counter and overdue flag, B1's cell output fix and
C0's level counters), so ports, registers and cycle timing are C0's: one update a cycle, the sweep and
configuration one slot in eight, at most 5 cycles from an update to its state and dirty write, and the six
counters at 0x008 to 0x00D. It is synthesized for the 888 ps clock and laid out anew in A0's slot, with A0's die,
pins, keep-out and supply pins. Its sign-off configuration is ``signoff/crq_terabit.toml``, its testbench
configuration ``design_terabit.json`` (every run of C0's, at an 888 ps core clock) and its build folder
``build/terabit``.

The grade's constraint file sets the core clock's period to 888 ps and reads A0's mission-mode file, so
uncertainty, port budgets, drivers, loads and exceptions are A0's, and the reset, crossing and scan-out bounds
follow the period. The ring clock stays at 8 ns and the shift mode is A0's. The port budgets stay at 450 and 560
ps, because the chip's interface timing does not change with the grade. The macros' power scales with the clock
to 1.252 mW each.

Outline and pins
~~~~~~~~~~~~~~~~

The layout settings name A0's die (181.116 x 139.32 um) as the slot, as the 1.0 GHz grade's do, and derive the
keep-out, macro rows, channels, pins and grid from it as in A0. The grade uses A0's feed point list. The starting
utilization is what the grade's netlist gives in that die: 4,908.9 um2 of cells in the scan netlist and 6,741.5
um2 of macros over a core of 23,867.5 um2 give 48.81%, against A0's 48.06%. The floorplan check holds it to 48
+- 1%, which admits up to 4,954 um2 of cells, so the netlist can grow by another 45 um2 (0.9%) before the check
fails. A pin check compares every pin of the routed layout with A0's.

Where the time goes at 888 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The starting point is two routed layouts timed again with the grade's constraint file by the flow's timer, which
read within 1.1 ps of sign-off's on the worst path of the grade's first layout, but 8 ps or more apart on the
summary search of the final one. The 1.0 GHz grade's layout (run f-3)
has A0's function and was synthesized for 1,000 ps, and C0's layout was synthesized for 1,111 ps. Taking 112 ps
off the 1.0 GHz grade's slacks gives its column. C0 adds two classes, the counters' read into the response
registers and the counters' own 32-bit increments, and the 1.0 GHz grade's report adds two more that were not
named at 1,000 ps: the state pipeline's forwarding into P3 and the cell port's ready.

.. list-table:: Path classes at 888 ps at SS, slack in ps
   :header-rows: 1

   * - class
     - path
     - 1.0 GHz grade at 1,000 ps
     - 1.0 GHz grade at 888 ps
     - C0 at 888 ps
   * - refill
     - ``mark_word`` to ``held_bits`` and ``held_word``
     - +24.8
     - -87.2
     - -189.5
   * - state forwarding
     - ``p2_forward`` to ``p3_lanes``
     - not named
     - -84.8
     - -175.1
   * - summary search
     - ``pointer`` to ``search_word``
     - +30.6
     - -81.4
     - -174.3
   * - cell port ready
     - ``cell_ready`` to the cell output stage's clock gates and registers
     - not named
     - -68.2
     - -161.1
   * - registered level select
     - ``mark_word`` or ``mark_valid`` to ``level_select_valid``
     - +44.4
     - -67.6
     - -170.1
   * - register read
     - ``access_address`` or ``reset_core`` to ``core_read_data``
     - not named
     - -56.9
     - -214.7
   * - ring entry counter
     - ``entry_count`` to itself, 32 bits
     - +60.9
     - -51.1
     - -145.1
   * - level counters
     - a count to itself, 32 bits
     - none
     - none
     - -132.2
   * - peel loop
     - ``held_bits`` to itself
     - +168.5
     - +56.5
     - -67.1
   * - macro write pins
     - ``mark_set`` or ``mark_clear`` to the bitmap's ``wmask_in``
     - +202.9
     - +90.9
     - +70.7

The state read from the banks and the packer's offset loop keep more than 200 ps in both layouts. Each class has a
budget of 888 ps less the capture flop's setup time, the 30 ps of uncertainty and the 5% OCV derate on its data
path, with the skew between its registers on top. The flow repairs to a margin of 10 ps after the tree and 5 ps in
the ECO, so from the 1.0 GHz grade's layout the refill must gain 97 ps, the state forwarding 95, the summary search
91, the cell port 78, the level select 78, the register read 67 and the entry counter 61. The peel loop keeps 56
ps, which bounds any later clock on the refill's endpoints, since they launch the loop.

The cell port differs from the others because its budget does not shrink with the period. ``cell_ready`` arrives
560 ps after the mean clock, and it enables the clock gates of the cell output stage's registers, whose enable is
checked at the gate's clock pin, about 105 ps before the registers' clock. With the RVT gate's setup of about 67 ps
at SS, the port buffer and its four or five gates have 888 - 560 - 30 - 105 - 67 = 126 ps. The update port's
inputs at 450 ps reach registers only and keep about 100 ps, and the outputs (``upd_ready`` at 450 ps and
``cell_*`` at 560 ps) leave flops through one port buffer. The ring's 3.2 ns in 8 ns keeps several nanoseconds.

Levers
~~~~~~

The levers are tried in this order. Each is judged at placement and global route by the worst path of each class,
the SLVT share and the overflow by layer, and a class counts as closed only on the routed and extracted layout.

#. Cell choice within the SLVT cap. Synthesis maps for 888 ps from the same constraint files with A0's threshold
   order (RVT flops and clock gates, LVT and SLVT logic where the clock needs them). Repair may take SLVT in this
   grade, which A0's settings forbid. The named endpoints get LVT: the clock gates whose enable an input port of
   the core clock reaches in the cycle, which are ``cell_ready``'s, take the LVT flavour of their size before the
   tree is built, so the tree builder balances the registers behind them. LVT flops are not used elsewhere, since
   in the 1.0 GHz grade they cost more hold buffers than they saved. SLVT must stay at most 25% of the cells
   (about 11,000 of 45,000), and LVT is free.
#. Placement and macro pin access, for the classes that cross the band and the channels (refill, level select,
   macro write pins): the P4 registers placed nearer the scanner, and the channels' buffers in front of the bitmap
   write pins. The macros may be moved inside the outline only where a path report shows a channel crossing
   limiting a class.
#. Clock skew, only for a named register group with a written reason: for the refill, its endpoints clocked later.
   The peel loop runs from ``held_bits`` to itself and keeps its slack under such a skew, so the bound is the
   setup slack of the paths from the group to registers outside it (``held_bits`` through the peel to
   ``entry_queue``, the held words through ``pending`` to the select and the counters) and the hold slack of the
   paths into the group at FF, scan hops included (+12.8 ps into ``held_bits`` in run t-2b, so about 8 ps at FF
   before hold buffers are needed). For the cell port, the port clock gates fed from a later branch of the tree.
#. RTL restructuring, only where a report shows that a class cannot close by the first three. For the refill this
   is the mark compare moved one stage earlier, as planned for the 1.0 GHz grade, in a patch in ``derivatives/``
   that make applies to a copy after the four of ``eco/``. For the cell port it is the cell output stage's 128
   ``cell_data`` registers taken out of clock gating, with their enable as a multiplexer in front of D. The check
   then moves from the gates' enable to the registers' clock, about 100 ps later, and no port behaviour or cycle
   count changes.

The planned refill change needs two corrections at this period. A registered match bit must not depend on the
mark ahead of it: when one update's clear empties the held word and it reloads from the prefetched word on that
edge, the next update's match must be the compare with the prefetched word, which is known only after the
first clear's compare and mask. So P3 registers a compare of ``p3_word`` with each word that a register can take
on the next edge, and P4 picks the bit by the registered source, a choice of three flops in place of a compare.
The change must also fit the utilization window. The grade starts at 4,908.9 um2 of cells and the floorplan
check stops at 4,954 um2, so 45 um2 are left, while the change as planned for the 1.0 GHz grade adds about 99
um2. Since an update's clear withdraws one queue, one decoded 64-bit mask and a clear bit for each level serve
all four levels, which with the match bits comes to about 110 flops (about 40 um2, 48.98%).

What the levers bought
~~~~~~~~~~~~~~~~~~~~~~

Synthesis for 888 ps with A0's settings closed every internal class and left the cell port 23.3 ps short after
routing (run t-1). The LVT port clock gates and SLVT in repair closed it, and together they gave the port 22.8 ps
to spare (run t-2b), so the second to fourth levers were not used and the RTL is C0's unchanged. In t-2b the register read keeps
+74.4 ps, the level counters +54.9 and the state forwarding +45.2. The run record of
the grade's closure gives each lever alone. Sign-off's timer read +24.4 ps of setup and +11.8 ps of hold on run
t-2b.

.. list-table:: Path classes of the grade at 888 ps at SS, slack in ps, routed
   :header-rows: 1

   * - class
     - t-1, synthesis for 888 ps
     - t-2b, with SLVT repair and LVT port gates
   * - refill
     - +34.5
     - +28.0
   * - summary search
     - +15.3
     - +16.4
   * - cell port ready
     - -23.3
     - +22.8
   * - registered level select
     - +40.6
     - +46.1
   * - ring entry counter
     - +26.7
     - +60.5
   * - peel loop
     - +141.7
     - +131.9
   * - macro write pins
     - +66.2
     - +87.6

Synthesis gives 32,829 cells and 11,089.6 um2 against C0's 32,647 cells and 11,056.4 um2 at 1,111 ps, so the
faster clock costs 182 cells (0.6%), and no logic is added. It puts 3,576 cells (10.9%) in SLVT. Placement repair
resizes some of them into LVT and RVT, and the routed block has 3,312 SLVT cells, 7.4% of 44,883. That base
holds the 24 macros and 6,202 tie, tap and physical cells, and over the 38,657 logic cells the share is 8.6%.

Hold, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

Hold is checked at SS and FF in both modes with 8 ps of uncertainty. The closest hold paths are the scan hops
between neighbouring flops and the ring's inputs, which do not depend on the period. The LVT port gates are
swapped before the tree is built, so their faster clock-to-output is balanced like any other gate's, and the
flow repairs hold to 8 ps after the tree and 5 ps in the ECO. The grade's mean clock arrival at ``clk`` is held to
A0's 242.5 +- 5 ps at SS, as the 1.0 GHz grade's is, so that a chip top built around A0's slot takes the grade's
Liberty with the same insertion delay.

Dynamic power scales with the clock by 1.111 / 0.888 = 1.25, and leakage does not. C0 drew 46.8 mW on the
sustained workload at TT with 3.1 mW of leakage, so the grade should draw about 57.7 mW, with the macros at 1.252
mW each. The static drop scales from C0's 1.00% to about 1.25% per rail, against the limit of 2%, and sign-off
measured 57.5 mW and 1.24% (run so-tb-1). The chip's grid then carries about 25% more of this block's current
than with A0, so a chip that takes the grade must check its own drop up to the supply squares again: with the
block's 8.7 mV it may lose at most 5.3 mV on ``VDD``, against 7.1 mV with A0.
