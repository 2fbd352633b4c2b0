CRQ design review
=================

The plan was reviewed before the RTL was written, by engineers who had no part in it and who worked concrete cases
through it. Each row below is a fault shown with such a case, the fix now in the specification, and the test or
run that covers it. Rows R1 to R12 come from the first review and S1 to S6 from a second reading of the plan
against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - row
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - R1
     - Queues 0x0100 and 0x0101 share a state word. The first changes level on edge 0 and is written on edge 5.
       The second is accepted on edge 4 and reads the word on edge 5, so its read is X in every lane. Forwarding
       only the lane that was written leaves lane 0 as garbage, which the second update writes back.
     - serious
     - Forward whole 64-bit words. Every operation carries its merged word to the write and two cycles beyond,
       and the newest older operation on the word replaces the read data in all lanes.
     - bench run ``hazards``: updates to different lanes of one word at spacings 1 to 5, updates that follow
       the sweep word by word, entries read back over the ring; an assertion in the state pipeline that a
       colliding read is always forwarded
   * - R2
     - The scanner reads a bitmap word on the edge where the pipeline sets or clears a bit of it. The read is X,
       so the peel lists queues that never changed or strands marks.
     - serious
     - The pipeline's write is registered at the macro pins one edge early. The scanner compares addresses and
       delays its read one cycle on a match.
     - bench run ``hazards``: marks landing in the word the scanner loads at offsets 0 to 15; assertion in the
       scanner that no read and write of one word share an edge
   * - R3
     - With ``cell_ready`` registered at the boundary the block learns of a taken beat a cycle late, so it sends a
       beat twice or skips one.
     - serious
     - ``cell_ready`` holds the output register and beat pointer through a few gates, behind a two-entry skid
       buffer. Its 560 ps budget leaves 0.55 ns for those gates.
     - bench run ``stalls``: ``cell_ready`` every other cycle, random, held low for 1,500 cycles and in
       bursts, every beat checked; the 560 ps input budget at sign-off
   * - R4
     - The ring resets during a state read that waits for a slot, and then sends a new request. The core's late
       acknowledge of the old read completes the new one, so a write is lost or a read returns wrong data.
     - serious
     - A ring reset holds the request low for two ring cycles. The core abandons an access whose request falls
       before it answers. The node raises a request only once the acknowledge is low.
     - bench run ``ring_reset``: a ring reset in each kind of access, then a write and a read at once; the read
       returns the new data
   * - R5
     - The core resets between beats 1 and 2 of a cell. ``cell_valid`` drops without ``cell_last`` and the
       receiver joins the next cell's beats to the cut one.
     - serious
     - The cell in flight is finished, as ``cell_ready`` allows, before the output stage resets.
     - bench run ``core_reset``: a core reset at every beat of a cell and at the last beat on the first three
       edges, with ``cell_ready`` low for some cycles; the monitor checks whole cells
   * - R6
     - With a programmable stale age S, the metal-only term "age at least 2" fires in normal operation for S = 3,
       and for S of 6 or more the three-bit age wraps. A term relative to S needs over 30 spare gates.
     - serious
     - The stale age is fixed at one epoch. Each lane's age is a kept three-bit subtraction, and the overdue flag
       ORs the two upper age bits over eight lanes.
     - not built yet: the metal-only ECO's gate count and its RTL test of the overdue flag with a queue held
       back for two epochs
   * - R7
     - At the plan's keep-out position the keep-out's lower edge is 1.1 um above the south macro row, and a core
       below 136.8 um tall puts it over the south banks.
     - serious
     - The south row leaves the keep-out's width plus 2 um on each side free of macros. The floorplan script
       measures clearance and channel widths by query and fails below 2 um.
     - the floorplan check in CI: clearance, and no cell or M1 to M4 shape in the keep-out
   * - R8
     - Sign-off adds 1.0 mW to each macro's Liberty power, which charges 1.345 pJ on every edge of each clock pin.
       Ungated, one macro draws about 6 mW and the 24 about 143 mW, six times the planned 24 mW, so a grid sized
       for 24 mW misses 2%.
     - serious
     - Each macro's read and write clocks are gated by their enables. The straps are derived from the power that
       sign-off applies.
     - sign-off's power and IR-drop checks on the routed layout; the derivation in the specification
   * - R9
     - About 3,300 macro input pins miss the macros' 50 ps hold at FF by 6 to 22 ps when driven straight from a
       flop, so 3,000 to 6,500 hold buffers go unbudgeted.
     - minor
     - The buffers are counted in the cell estimate and in the channel widths.
     - hold at FF after the clock tree; cell count by class in the run record
   * - R10
     - ``rst_n`` falls, and the ready flop resets only on the edge that also clears the input register, so one
       update is accepted and lost.
     - minor
     - The reset reaches ``upd_ready`` one cycle before the logic behind it.
     - bench run ``core_reset``: core reset in mid-traffic; ``upd_ready`` low from the second edge after
       ``rst_n`` falls, no transfer in reset or initialisation
   * - R11
     - A spare flop hung on a gated leaf (the threshold registers' gate) misses the sweep's one-cycle set in B0.
     - minor
     - Spare flops hang only on leaves that no clock gate drives.
     - the floorplan check: each spare flop's clock source
   * - R12
     - After a core reset alone every queue is at level 0. A deep queue whose source has stopped gets no update,
       so it is reported empty every epoch and never gets credit.
     - minor
     - The chip must program the registers again and replay one update per queue after a core reset (16,384
       updates, about 21 us).
     - the interface description; bench run ``replay``: reset in mid-traffic, reprogram, replay, check the listed
       levels of all 16,384 queues
   * - S1
     - The reset synchronizer's output falls asynchronously, a few picoseconds before an edge. The flop that
       delays the reset for the logic catches it while ``upd_ready`` does not, so the one-cycle lead is lost and an
       update is taken on the clearing edge. The cell port's valid and beat pointer can split the same way.
     - serious
     - Two plain flops follow the synchronizer, and every synchronous reset, the early one for ``upd_ready``
       included, is taken from them.
     - the reset structure in the RTL, whose retiming flops are timed as ordinary paths; bench run
       ``core_reset``: ``upd_ready`` low from the second edge after ``rst_n`` falls, no transfer in reset. A
       simulation cannot show the sub-cycle race itself.
   * - S2
     - The report epoch is written when a queue is marked, not when it is listed. A level 0 queue held back by
       higher levels or by ``cell_ready`` is marked again by each sweep, which writes the current epoch, so its age
       never reaches 2 and the overdue flag of B0 stays clear although the queue went unlisted for three epochs.
       B0 cannot repair this in 30 spare gates.
     - serious
     - Only the sweep writes the report epoch, and only for a queue with no pending mark. The scanner tells the
       sweep which of a word's queues are pending (bitmap words and its own held, prefetched and in-flight words),
       and A0 keeps "pending and age at least 2" for each lane.
     - bench run ``epochs``: a level 0 queue held back by ``cell_ready`` over three ticks a pass apart keeps its
       report epoch (ring state reads) and is listed when ``cell_ready`` returns; the metal-only revision's
       overdue flag test, not built yet
   * - S3
     - Software reads a state entry to change the profile, an update moves the queue from level 2 to 3 and marks
       it, and software writes back level 2 with the new profile. State and mark then disagree, and a later sweep
       can mark both levels.
     - serious
     - Ring writes change only the three profile bits, merged in P3 with the forwarded level and epoch. Level and
       epoch are read-only from the ring.
     - bench run ``ring``: the read-modify-write race with an update between read and write
   * - S4
     - A profile write waits in the core with the synchronized request high. A ring reset clears the request and,
       on the same edge, the address and data registers, while the core still sees the request for two cycles.
       A slot granted then writes the wrong queue.
     - serious
     - The request's address, command and data registers are left out of the ring reset and held while the
       request is low.
     - bench run ``ring_reset``: a ring reset in each kind of access, a profile write among them; no other entry
       changes
   * - S5
     - At power-up the cell port's valid and beat pointer are random. With only the deferred reset, the stage
       refuses to reset and sends random beats, and in four-state simulation ``cell_valid`` never becomes known.
     - serious
     - Power-up is both resets asserted together. The output stage then clears at once, using the ring reset
       synchronized to ``clk``, and defers its reset only when the core reset comes alone.
     - every bench run starts with both resets low from unknown values; the four-state X-after-reset
       simulation of the RTL and the routed netlist
   * - S6
     - The ring has no ready signal. A state read to this node followed at once by frames to other nodes makes the
       response collide with passing words, and a second access to the node during the first has no defined
       outcome.
     - minor
     - The master keeps one access outstanding on the whole ring. A frame that arrives while the node sends a
       response is lost, and a second request during an access is dropped without a response.
     - the interface description; bench run ``ring``: a request dropped while the node is busy, and frames for
       other nodes right behind a request

Checked and found to hold: the throughput of 787.5 M updates per second against 781.25 M needed, the five-cycle
bound, the code space (89 short codes in 445 bits, deltas of 16, 17 and 16,383), the port budgets against a
registered boundary, and the spare count.
