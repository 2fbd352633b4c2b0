CRQ interface
=============

This page gives what a user of the CRQ block sees at its ports and registers: the update stream, the cell
stream, the epoch tick, the configuration ring and the resets. It is written so that a testbench can be built
from it alone. The block's internals are described in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 12 42

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - core reset, active low
   * - ``upd_valid``
     - in
     - 1
     - west
     - clk
     - an update is offered
   * - ``upd_queue``
     - in
     - 14
     - west
     - clk
     - queue number of the update
   * - ``upd_depth``
     - in
     - 20
     - west
     - clk
     - the queue's new depth
   * - ``upd_ready``
     - out
     - 1
     - west
     - clk
     - the block takes an update on this edge
   * - ``epoch_tick``
     - in
     - 1
     - north
     - clk
     - one-cycle pulse that starts a new epoch
   * - ``cell_valid``
     - out
     - 1
     - east
     - clk
     - a cell beat is offered
   * - ``cell_data``
     - out
     - 128
     - east
     - clk
     - cell beat, most significant quarter of the cell first
   * - ``cell_last``
     - out
     - 1
     - east
     - clk
     - the beat is the fourth of its cell
   * - ``cell_ready``
     - in
     - 1
     - east
     - clk
     - the receiver takes the beat on this edge
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - ring clock, 8 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - north
     - ring_clk
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - north
     - ring_clk
     - ring words to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - south
     - static
     - held at 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - south
     - clk, ring_clk
     - scan chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

All inputs are sampled on the rising edge of their clock and all outputs change just after it. A transfer on
either stream takes place on a rising edge of ``clk`` at which both valid and ready are high.

Update stream
-------------

An update carries a queue number and the queue's new depth. The source holds ``upd_valid``, ``upd_queue`` and
``upd_depth`` until a transfer. The block may lower ``upd_ready`` in any cycle, independently of
``upd_valid``. It does so in at most one cycle of every eight while the block runs, to give that pipeline slot to
the sweep, to a ring access or to a relief slot of the scanner, and for the whole of a core reset and the initialisation after it. An accepted
update is never refused later: the source can count on every transfer being processed unless a core reset
intervenes.

Each accepted update is processed in the order of acceptance. Its queue's entry holds a level (0 to 3), a profile
(0 to 7) and a report epoch (0 to 7). The new level follows from the depth, the profile's thresholds and the old
level, with hysteresis:

* ``up`` counts the boundaries ``b`` (1 to 3) of the profile with ``depth >= UP[b]``,
* ``down`` counts the boundaries with ``depth >= DOWN[b]``,
* the new level is ``up`` if ``up`` is above the old level, else ``down`` if ``down`` is below the old level,
  else the old level.

If the level changes, the entry gets the new level and keeps its report epoch, and the queue is marked in the new
level's dirty bitmap and unmarked in the old one. An update that leaves the level alone changes nothing. The state
write and the bitmap writes of an update accepted on edge ``A`` take place on edge ``A + 5``. Every later
operation sees them, whatever the spacing, including updates to other queues of the same state word (eight
consecutive queue numbers ``8k`` to ``8k + 7``).

For example, with the default thresholds a queue at level 0 that gets depth 2000 moves to level 2 (2000 passes
``UP[1]`` and ``UP[2]``). Depth 900 then keeps it at level 2, because 900 is still at or above ``DOWN[2]``. Depth
700 takes it to level 1.

Cell stream
-----------

Cells list queues whose level changed or that the sweep found stale, one level per cell. A cell is 512 bits,
sent as four beats of 128 bits: bits 511:384 first, bits 127:0 last with ``cell_last`` high. Once ``cell_valid``
has risen for a cell's first beat, the block keeps ``cell_valid`` high and ``cell_data`` and ``cell_last``
unchanged until the beat is taken, and sends all four beats of that cell: ``cell_valid`` stays high from a cell's
first beat to its fourth, a power-up reset excepted (section Resets). Cells may follow each other with no idle
cycle. ``cell_ready`` may be held low for any time. The block never drops or repeats a beat.

.. list-table:: Cell format
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 511:510
     - level of every entry
   * - 509:503
     - entry count, 1 to 90
   * - 502:489
     - queue number of the first entry
   * - 488:486
     - epoch in force when the first entry was packed
   * - 485:480
     - cell sequence number, 0 after a core reset, one more for each cell, modulo 64
   * - 479:0
     - codes, from bit 479 downwards, zero after the last code

Each entry after the first is coded by its delta ``d`` from the previous entry's queue number, which is at least
1. A delta of 1 to 16 takes a 5-bit code, ``0`` followed by ``d - 1`` in four bits. Any other delta takes a 15-bit
code, ``1`` followed by ``d - 1`` in fourteen bits. Codes are written most significant bit first. For example,
entries 100, 101 and 140 give a header with first queue 100 and count 3, and the codes ``0 0000`` and
``1 00000000100110``.

A cell closes:

* when it holds 90 entries,
* when the next entry's code would not fit in the 480 code bits (the next entry then opens a new cell),
* when the next entry has another level, or a queue number not above the previous one (it opens a new cell),
* when ``IDLE_CYCLES`` consecutive edges pass with no new entry packed.

The block serves the highest level that holds marks, so level 3 queues are listed ahead of lower levels. Each level
reads its next marked bitmap word (64 queues) ahead of listing, whatever level is being listed, and can hold one
word, one prefetched word and one read in flight. Its position is past the last word it read, not past the last
entry listed, and from there it goes through the queue numbers in ascending order, wrapping round at the end.
After a core reset each level starts at queue 0. So marks that wait together in one level are listed in ascending
order from the level's position, and a mark made behind that position waits for the wrap, even if none of the
waiting marks has been listed yet. A queue is marked in at most one level at a time, the level of its entry.

Reports and marks
-----------------

A mark is what makes the block list a queue. The rules that a checker can rely on:

* A level change to level ``L`` marks the queue in ``L``, and withdraws a mark that the queue has in its old level.
* A mark that is not withdrawn is listed exactly once, in a cell of its level. Two marks of one queue in one level
  that are both made before the first is listed may give one entry or two.
* A withdrawn mark may still be listed once, at its old level, if the scanner had taken it up before the level
  change was written. It is then listed in a cell whose first beat follows that write by at most the number of
  cycles with ``cell_valid`` high in between, in which the packer and the cell port can stall, plus
  ``90 * IDLE_CYCLES + 20`` cycles, since an open cell stays open while entries keep coming within the idle time.
* The sweep marks a queue in its current level when the queue's age, the current epoch less its report epoch
  modulo 8, is not zero and the queue has no pending mark in that level, and gives the queue the current epoch. A
  mark is pending from the write that makes it until the scanner takes it up to list it. A queue whose mark is
  pending keeps its report epoch, so its age counts the epochs since the sweep last found it listed. If the
  bitmap word is written on the edge where the sweep looks at it, the sweep takes the queue as not pending. So
  every queue is listed at least once in each epoch that lasts longer than a sweep pass, while the scanner and the
  cell port keep up with the marks; a pass marks up to one queue a cycle. Under a sustained stream of level
  changes the sweep's marks can wait longer than an epoch, which ``STATUS.overdue`` reports (section Revision
  B0), so the epoch must also allow for the listing of a pass's marks at the expected load.
* In a quiet block (all bitmaps empty, nothing in the scanner, no open cell, ``cell_ready`` high), an update
  accepted on edge ``A`` that changes its queue's level gives a cell whose first beat is valid from edge
  ``A + 12 + IDLE_CYCLES``: five cycles to the writes and seven more to the cell port, plus the idle time that
  closes the cell. A testbench can take the acceptance-to-write latency from this figure.
* After a core reset each level is scanned from its lowest queue up. So marks of one level that are all written
  before the level's first bitmap read after the reset, which takes the first word that holds one of them, are
  listed in ascending order, and go into one cell when they fit in one.
* Levels are listed hungriest first. In A0 a level is listed only while no higher level has work. In B0, while
  level 0 has work, the scanner hands the packer at most 15 entries in a row from levels 1 to 3 before it takes
  one from level 0 (the specification's section on ECO 1 gives the cycle rule), and level 0 then takes one to
  three entries. The run is counted on the edges where the scanner takes each entry up. A level has work from the
  edge that writes its first mark into the bitmap until the scanner has taken up its last one, or until level
  changes withdraw its last mark. The level select is registered, so an entry of a lower level can still be taken
  up on the edge after that first write, and from the second edge on none is, but for level 0 under the level 0
  rule. Because entries wait in the packer and the cell buffers, an entry taken up just before level 0's first
  mark is written can reach the packer after it, so a testbench counts the run at the scanner's output, or at the
  cell port from marks written while ``cell_ready`` is high and the packer is empty. At most 182 entries that
  the scanner has taken up wait for a cell whose first beat has been offered: up to 90 in each of two cells and the
  rest in the scanner's and the packer's registers.

Epoch tick
----------

``epoch_tick`` is high for one ``clk`` cycle. The epoch counter (three bits) advances on the next edge. An operation
uses the epoch held when it is accepted, so a tick sampled on edge T applies to operations accepted from edge T + 2
on. A tick while the core is in reset or initialising is ignored: in port terms, a tick sampled before the edge on
which ``upd_ready`` first rises after the release of ``rst_n`` (within 140 cycles of it) is ignored, and one sampled
on that edge or later is taken. Ticks should be at least a sweep pass apart: 2048 sweep slots, normally 16,384
cycles (18.2 us at 900 MHz), and up to 21,846 cycles (24.3 us) when the scanner takes relief slots under a sustained
stream of level changes between two levels of one half. They should also leave time to list a pass's marks at the
expected load (section Reports and marks). If fewer than 2048 sweep words were granted in its counting window, a
tick sampled on edge T sets ``STATUS.tick_early`` on edge T + 1, with the epoch. A sweep word is granted on the edge
that ends the cycle of the sweep's slot, a cycle in which ``upd_ready`` is low (such a cycle can also be a ring
access's or a relief slot's), and writes its marks and report epochs on edge G + 5 for a grant on edge G. The window
of the tick on edge T holds the words granted on edges P + 2 to T, both included, where P is the edge that sampled
the previous tick that the core took. The word granted on edge P + 1, where the epoch advances, counts for neither
epoch. The first tick after a core reset never sets the flag.

While the sweep has every eighth slot, ticks sampled 16,385 cycles apart or more never set the flag, and ticks
exactly 16,384 cycles apart set it in one phase of eight. For example, with sweep words granted on edges 9, 17, 25
and so on, a tick on edge 8 and the next on edge 16,392 leave the words of edges 17 to 16,385 in the window, 2047
words, so the second tick sets the flag. Sampled on edge 16,393, it would take the word of that edge as well and
leave the flag clear.

The sweep visits the 2048 state words, one in each slot it gets, from word 0 up, and starts again after word 2047.
A core reset starts it again from word 0.
A tick in the middle of a pass changes nothing in the pass: words already visited are stale from the new epoch on
and are marked on the next visit.

Configuration ring
------------------

The ring is a chain of nodes on ``ring_clk``. Every node passes each word on with one cycle of delay. The master
sends request frames and receives the response frames at the end of the chain. A frame is a run of words with the
valid bit high. Request frames have four words and response frames three. Frames may follow each other without a
gap, and a gap in the middle of a frame ends it.

.. list-table:: Request frame
   :header-rows: 1
   :widths: 12 88

   * - word
     - bits
   * - 0
     - [15] 0 for a request, [14:12] command, [11:8] zero, [7:0] hop count
   * - 1
     - register address, or queue number in [13:0]
   * - 2
     - write data [31:16]
   * - 3
     - write data [15:0]

.. list-table:: Commands
   :header-rows: 1
   :widths: 12 28 60

   * - code
     - command
     - action
   * - 0
     - register read
     - returns the register
   * - 1
     - register write
     - writes the register
   * - 2
     - state read
     - returns the queue's entry in data [7:0]: level [7:6], profile [5:3], report epoch [2:0]
   * - 3
     - profile write
     - sets the queue's profile to data [2:0]
   * - 4 to 7
     - none
     - answered with status 2

A node takes a request frame whose hop count is zero and answers it. It passes any other request frame on with the
hop count one lower, and passes response frames on unchanged. A frame that the node takes is not passed on, so
``ring_out_valid`` stays low for those four cycles.

.. list-table:: Response frame
   :header-rows: 1
   :widths: 12 88

   * - word
     - bits
   * - 0
     - [15] 1 for a response, [14:12] the command, [11:10] status, [9:0] zero
   * - 1
     - read data [31:16], zero for a write and in every response whose status is not 0
   * - 2
     - read data [15:0], zero likewise

Status 0 is done, 1 is not ready (the core is in reset, or a state access came during the initialisation) and 2 is
a bad address or command. A request that is not done changes nothing.

The master keeps one access outstanding on the whole ring. It sends nothing after a request until that request's
response has come back. A node cannot hold a passing word and send a response word in the same cycle, so a frame
that reaches this node while it sends a response is lost, and a second request to this node while it is answering
one is dropped without a response. The node answers within 40 ``ring_clk`` cycles of taking the request's last word,
also while the core is in reset or enters it during the access.

A state read or profile write takes a pipeline slot, so it is ordered with the updates. A state read returns the
entry as left by every update accepted before the request's last word reached the node, and perhaps by some
accepted later, before the response's first word leaves. With the update stream quiet the answer is exact. A profile write changes only the profile.
Level and report epoch are read-only from the ring, so a read-modify-write of an entry by software can never undo a
level change made between the read and the write. An update accepted after the profile write uses the new
profile.

Registers
---------

Registers are 32 bits wide, at word addresses. Unused bits read as zero and ignore writes. A write to a read-only
register is answered with status 0 and changes nothing. An address not in the
table reads as zero with status 2, and a write to it changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CONTROL``
     - RW
     - 0x1
     - [0] ``sweep_enable``: the sweep takes its slots
   * - 0x001
     - ``IDLE_CYCLES``
     - RW
     - 64
     - [7:0] edges with no new entry that close an open cell; 0 acts as 1; a new value applies at once, also to
       a cell already open
   * - 0x002
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``init_busy`` (read-only), [1] ``overdue`` in B0 (write 1 to clear), reserved and 0 in A0,
       [2] ``tick_early``, set by a tick whose window held fewer sweep words than a pass (section Epoch tick;
       write 1 to clear, and a set on the edge of the clear wins, as for the other two flags), [3] ``queue_range``
       in the 12K derivative (write 1 to clear), reserved and 0 in the others
   * - 0x003
     - ``EPOCH``
     - RO
     - 0
     - [2:0] the current epoch
   * - 0x004
     - ``UPDATE_COUNT``
     - RO
     - 0
     - accepted updates, modulo 2^32
   * - 0x005
     - ``CELL_COUNT``
     - RO
     - 0
     - cells whose last beat was taken, modulo 2^32; a cell that a core reset lets finish counts if its last
       beat is taken after the reset has ended, and not if it is taken during the reset
   * - 0x006
     - ``ENTRY_COUNT``
     - RO
     - 0
     - entries packed into cells, modulo 2^32
   * - 0x008 to 0x00D
     - ``LEVEL0_COUNT`` to ``LEVEL3_COUNT``, ``FORCED_COUNT``, ``OVERDUE_COUNT``
     - RO
     - 0
     - revision C0 only, see below; bad addresses in the other designs
   * - 0x040 to 0x07F
     - ``THRESHOLD``
     - RW
     - see below
     - [19:0] threshold, at ``0x40 + 8 * profile + 2 * (b - 1) + direction`` for boundary ``b`` 1 to 3 and
       direction 0 (``UP``) or 1 (``DOWN``); offsets 6 and 7 of each profile are bad addresses

.. list-table:: Threshold defaults, every profile
   :header-rows: 1

   * - boundary
     - ``UP``
     - ``DOWN``
   * - 1
     - 1
     - 1
   * - 2
     - 1024
     - 768
   * - 3
     - 16384
     - 12288

Updates accepted after the first word of a threshold write's response has left the node use the new threshold,
and updates accepted before the request's last word reached the node use the old one. The change falls between
two updates in the order of acceptance.

Resets
------

Each clock domain has its own reset. A reset input may be asserted at any time and asynchronously. It is released
through a synchronizer, so its effect ends two to four cycles of its own clock after release. Both clocks run
during reset.

Core reset alone (``rst_n`` low, ``ring_rst_n`` high):

* ``upd_ready`` is low from the second rising ``clk`` edge after ``rst_n`` falls, one cycle before the logic behind
  it resets, so no update is taken on an edge that clears the input register. Updates accepted before that are
  discarded with the state.
* A cell whose first beat has been offered is finished first, as ``cell_ready`` allows (at most four beats), and
  only then does the cell port go idle. The receiver never sees a cut cell. No new cell is started.
* Registers return to their reset values, and the epoch and sequence number to zero.
* After release the block writes every state entry to level 0, profile 0 and epoch 0 and clears every bitmap.
  This takes 128 cycles, with ``STATUS.init_busy`` high. ``upd_ready`` rises within 140 cycles of the release.
* The ring keeps passing frames. A request to this node is answered with status 1 while the core is in reset.
  Register accesses are served during the initialisation, and state accesses are answered with status 1.
* Afterwards every queue is at level 0, so the chip must program the thresholds and profiles again and replay one
  update per queue (16,384 updates, about 21 us). A deep queue whose source has gone quiet is otherwise reported
  empty for ever.

Ring reset alone (``ring_rst_n`` low, ``rst_n`` high):

* ``ring_out_valid`` is low from the second rising ``ring_clk`` edge after ``ring_rst_n`` falls until the reset
  has ended. Words that arrive meanwhile are lost.
* An access in progress is abandoned. The core drops it if it has not yet entered the pipeline, and otherwise lets
  it complete (a profile write takes effect) without answering. No response frame is sent for it. A register write
  that the core has taken, a write 1 to clear of ``STATUS`` included, keeps its effect. The core may take such a
  write up to a few ``clk`` cycles after ``ring_rst_n`` rises, so software must read the register again after a
  ring reset to know whether the write took effect.
* Updates, cells and the registers are not affected.
* The first request after the reset is answered normally. A stale answer to the abandoned access can never
  complete it.

Both resets together (power-up):

* At power-up both resets must be held low together for at least four ``ring_clk`` cycles.
* The two count as together when the later of them falls while the other is still low, or before the second
  rising ``clk`` edge after the other rises.
* The cell port is cleared at once, without waiting for a cell to finish, because at power-up its state is
  unknown. ``cell_valid`` is low from the second rising ``clk`` edge after the later of the two falls.
* Everything else is as for each reset alone.

Scan
----

``scan_en`` and ``scan_mode`` are held low in functional mode. In scan shift both clocks run at 10 ns,
``scan_en`` and ``scan_mode`` are high, and the chains shift from ``scan_in[i]`` to ``scan_out[i]``, inverting at
each flop. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``.

Revision B0
-----------

B0 keeps every port, pin and timing of A0. It changes two behaviours:

* The listing rule of level 0 above (at most 15 entries from higher levels in a row while level 0 has work).
* ``STATUS[1]`` is the sticky ``overdue`` flag. It is set when the sweep visits a queue whose mark in its current
  level is still pending and whose age (current epoch less report epoch, modulo 8) is at least 2, four edges
  after the sweep word's slot. Writing 1 to ``STATUS[1]`` clears it. A set on the edge of the clear wins, a core
  reset clears it, and a ring reset leaves it. A read returns the flag as it stood before the core took the read.
  For example, with ticks two passes apart, a queue marked while ``cell_ready`` stays low for two whole epochs
  sets the flag at the sweep's first visit after the second tick. A queue that is listed between the sweep's
  visits, and whose level does not change just before them, never sets it.

Revision B1
-----------

B1 keeps every port, pin, timing and behaviour of B0, and corrects one case of the core reset. In A0, B0 and the
compact derivative, a core reset that comes while ``cell_ready`` holds back the last beat of one cell, with the next
cell already closed inside the block, does not drop that next cell. Once the held beat is taken after the reset's
release, the next cell follows as a whole, well-formed cell of entries packed before the reset, during or after the
initialization, and its sequence number continues from before the reset. B1, like the 1.0 GHz speed grade, drops
it, so that no new cell is started, as the section on resets above requires.

For example, with a reset of 8 cycles and ``cell_ready`` low from before the reset until 60 cycles after its
release, A0 and B0 send the held last beat and then the four beats of the next cell, and B1 sends the held beat
alone. The first cell after the initialization then has sequence number 0 in B1.

Revision C0
-----------

C0 keeps every port, pin, timing and behaviour of B1 and adds six read-only counters in the core domain. Each is 32
bits wide and counts modulo 2^32, so software reads it twice and takes the difference modulo 2^32 as the events
between the two reads. That holds while fewer than 2^32 events fall between the reads: at most one entry a cycle
counts, so the level counts and ``FORCED_COUNT`` need a read at least every 4.7 s at 900 MHz, and ``OVERDUE_COUNT``,
at most one a sweep slot, every 38 s. A core reset clears them, and a ring reset leaves them.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - address
     - name
     - counts
   * - 0x008 to 0x00B
     - ``LEVEL0_COUNT`` to ``LEVEL3_COUNT``
     - entries packed into cells of level 0, 1, 2 and 3. They count on the edges on which ``ENTRY_COUNT`` counts,
       so the four add up to ``ENTRY_COUNT`` at every edge, modulo 2^32.
   * - 0x00C
     - ``FORCED_COUNT``
     - entries listed from level 0 because of the level 0 rule of B0: entries that the block takes from level 0
       while the rule holds its selection on level 0 and a level from 1 to 3 still has work in the scanner
   * - 0x00D
     - ``OVERDUE_COUNT``
     - sweep visits that find an overdue queue, each of the events that set ``STATUS[1]``, whether the flag was
       already set or not. A visit covers one state word, the eight queues ``8k`` to ``8k + 7``, and counts once
       however many of them are overdue.

A read returns the count as it stood before the core took the read. A write is answered with status 0 and read
data 0 and changes nothing. In the other designs the six addresses read as zero with status 2.

The level counts are complete once the cells that list the entries have left. In port terms, a read counts every
entry of every cell whose first beat left after the last core reset and before the request's last word reached
the node, and no entry packed after the response's first word has left. So with the update stream stopped and the
last cell sent, ``LEVELn_COUNT`` equals the entries of level ``n`` in the cells numbered from sequence number 0
after the last core reset, modulo 2^32. A cell whose first beat was already offered when the reset came keeps its
old sequence number and is sent after the release, and its entries are not in the counts. In traffic the four reads
and a read of ``ENTRY_COUNT`` are taken at different times, so their sum is exact only with the block quiet.

Whether a level from 1 to 3 still has work is the scanner's view: marks held in its words or shown by the summary
of its bitmaps, including a mark withdrawn by a level change that the scanner has not yet read back. The ports show
marks and cells only, so a testbench can bound ``FORCED_COUNT`` but not predict it: it is at most
``LEVEL0_COUNT`` plus the one level 0 entry that may wait between the scanner and the packer, and it stays 0 while
level 0 never waits behind higher levels. A forced entry also counts in ``LEVEL0_COUNT`` once it is packed.

12K derivative
--------------

The 12K derivative serves a slice of 12,288 queues, numbers 0 to 12,287. It keeps every port, clock, mode,
register and timing of B1, and its cell output stage behaves as B1's. ``upd_queue`` stays 14 bits wide, so the
port can carry queue numbers 12,288 to 16,383, which the slice does not have. The block never stalls on them and
never lets them touch another queue:

* An update with such a queue number is accepted like any other. ``upd_ready`` does not change, and
  ``UPDATE_COUNT`` counts it. It writes no state entry and no bitmap, and no cell lists it.
* It sets ``STATUS[3]``, the sticky ``queue_range`` flag, no later than edge ``A + 5`` for an update accepted on
  edge ``A`` (the edge on which an update in range writes its state). Writing 1 to ``STATUS[3]`` clears it. A set
  on the edge of the clear wins, a core reset clears it, and a ring reset leaves it. This holds for an update
  accepted on the first edge after a core reset's initialization, as for any other. In port terms, a read or a
  write 1 to clear of ``STATUS`` sees the flag set by every such update accepted before the request's last word
  reached the node. An update accepted after the response's first word has left sets the flag after a clear. For
  an update accepted between the two, either outcome is allowed.
* A state read or profile write whose queue number (word 1, bits [13:0]) is 12,288 or more is answered with status
  2 and read data zero, and changes nothing. While the core is in reset it is answered with status 1, as every
  request is, and so it may be for up to four ``ring_clk`` cycles after ``rst_n`` rises, while the ring node
  still sees the reset through its synchronizer. From then on, in the initialization too, it is answered with
  status 2.

``STATUS[3]`` reads as zero in A0, B0, B1, the compact derivative and the 1.0 GHz grade.

The numbers of the sections above scale with the queue count:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - 16,384 queues
     - 12,288 queues
   * - state words that the sweep visits, last word
     - 2048, 2047
     - 1536, 1535
   * - sweep words below which a tick sets ``STATUS.tick_early``
     - 2048
     - 1536
   * - tick spacing that never sets ``STATUS.tick_early`` with the sweep in every eighth slot, and the spacing
       that sets it in one phase of eight
     - 16,385 and 16,384 cycles
     - 12,289 and 12,288 cycles
   * - sweep pass, normally and at most
     - 16,384 and 21,846 cycles
     - 12,288 and 16,384 cycles
   * - bitmap words of one level
     - 256
     - 192
   * - updates to replay after a core reset
     - 16,384, about 21 us
     - 12,288, about 16 us

Initialization still takes 128 cycles, and the listing order, cell format and every other rule are as above for
queue numbers 0 to 12,287.
