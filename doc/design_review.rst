CRQ design review
=================

Before the RTL was written, concrete cases were worked through the plan to break it, from the requirements and the
plan alone. Each row below is a fault shown with such a case, the fix now in the specification, and the test or
run that covers it. Rows R1 to R12 come from the first pass over the plan and S1 to S6 from a second reading of the
plan against the requirements. Rows T1 to T6 come from reading the first signed-off A0, and B1 to B11 from the
same kind of pass over the specification of revision B0, made before its RTL patch was written. Rows D1 to D9 come
from a pass over the compact derivative's section of the specification, from the requirements, the specification
and the interface, before its layout scripts were settled. Rows G1 to G6 come from a pass over the 1.0 GHz speed
grade's section in the same way, before its layout was closed. Row G7 is the fault that the grade's testbench
configuration found in A0's cell output stage, and rows G8 to G10 come from a pass over the patch that fixes
it, which found no fault in the patched RTL. Rows H1 to H5 come from a pass over the specification of revision B1,
read against the requirements, the interface and B0's routed netlist before B1's layout was closed. Rows J1 to J16
come from a pass over the 12K derivative's sections of the specification and the interface, read against the
requirements, the derivative's floorplan and placement logs and the views of both register files, before its
sign-off. Rows K1 to K14 come from a pass over revision C0's sections of the specification and the interface, read
against the requirements and B1's run records before C0's ECO scripts were settled. Rows L1 to L10 come from a
pass over the terabit grade's section of the specification, its constraints, layout settings and sign-off
configuration, and the logs and timing reports of its first layouts, before its sign-off.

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

   * - T1
     - The floorplan made every M9 strap a pin over its whole length and sign-off had no sources, so it fed each
       strap along all of it and measured 0.82%. Fed at the specified edge points, the grid dropped 24.6 mV
       (3.5%) on ``VDD``.
     - serious
     - M8 and M9 straps at a 5.4 um pitch, M7 pairs under M9 pairs, M9 pins cut to the strap ends, and the feed
       points written into the sign-off configuration from the floorplan
     - run ir-1 and the final A0 run; ``make feed-check`` and its bad cases
   * - T2
     - Every update moves a queue of one half between two levels and the sweep marks the same macros, so both
       bitmap macros are written in every cycle. The scanner's clear of those levels waits for ever, and the
       levels stop being listed.
     - serious
     - A clear that has waited eight cycles asks for a relief slot, the last eighth slot of a 32-cycle frame, which
       writes no bitmap. A clear waits at most 46 cycles.
     - bench run ``starve`` (failed on the RTL without relief)
   * - T3
     - A one-cycle delay of level 0's read when the sweep probes any other word of the same half survived the
       mutation run: no run checked the listing cycle.
     - minor
     - none needed in the design
     - bench run ``probe_delay``, with a cycle-exact check of the listing
   * - T4
     - The state write enable held on survived the mutation run: the specification did not say which operations
       write a state word, and an unneeded write puts back the same word.
     - minor
     - The specification lists the operations that write a state word.
     - a cycle-exact check in every bench run that bank ``q[13:10]`` is written on edge A + 5 exactly when the
       update changes its level
   * - T5
     - The records gave slack totals but no paths and no clock figures by group, so nothing showed what limits
       the block.
     - minor
     - The sign-off record quotes the worst paths of each mode, and the clock-tree record gives latency and skew
       by group.
     - the final A0 run
   * - T6
     - This table said who had reviewed the plan, which no table of the project should.
     - minor
     - It says what was done.
     - none
   * - B1
     - A queue changes level just before the sweep's visit in two epochs in a row. It is pending at both visits,
       its report epoch is not renewed, and the overdue flag sets although its level changes listed it.
     - minor
     - Kept as the rule: the flag reports what the sweep sees. The specification's section on ECO 2 states the
       case, and that a mark written on the edge of the pending read delays detection by one visit.
     - bench run ``b0_overdue``
   * - B2
     - With ticks one pass apart, the sweep's own marks (up to one a cycle) fill the scanner, and level 0 can go
       unlisted for two epochs in normal operation.
     - minor
     - The flag is specified for ticks at least two passes apart.
     - the specification's section on ECO 2
   * - B3
     - A level 0 entry in the cycle after the forced select leaves the count at 15 for one more cycle, so level 0
       is forced twice, or the scanner idles a cycle.
     - minor
     - The counter now works on registered copies of the peel and of level 0's work and forces from a count of 13.
       The specification states that level 0 gets one to three entries a turn, and that a stale copy can cost one idle
       cycle.
     - bench run ``b0_run``
   * - B4
     - Under back-pressure the override can move the select to level 0 during a stall, so the order of entries
       differs from the order without the stall, against what the first text said.
     - minor
     - The claim is gone. The specification says the first entry after a stall may be from level 0.
     - bench run ``b0_run`` with ``cell_ready`` stalls
   * - B5
     - The list of nets kept in A0 missed the reset, the select register's pins, the sweep qualifier, write data
       bit 1 and the ``STATUS`` read bit.
     - serious
     - Registers keep their names, so their pins need no kept net. The kept nets are listed, and A0 keeps
       ``register_write``, ``register_read``, ``access_live`` and ``status_selected``.
     - the ECO script finds every net by name and stops on a missing one; ``rtl`` and ``equiv`` of B0
   * - B6
     - As first written, ECO 1 needed 33 gates, and the override added a gate on the select's critical path.
     - serious
     - The counter clears to 0 with no saturation, works on registered inputs, and the override enters the
       select flops through their scan multiplexer. ECO 1 uses 24 spare gates and six flops, ECO 2 17 and two.
     - ``make b0-spares`` and the B0 sign-off's timing
   * - B7
     - The listing bound of the highest level did not allow for the forced turns of level 0 in B0.
     - minor
     - The specification adds the wait of each forced turn.
     - bench run ``starve`` in B0 mode (levels 3 and 2, so level 0 has no work)
   * - B8
     - The interface gave no set condition of the flag and counted the run of 15 where a testbench cannot see it.
     - serious
     - The interface gives the flag's condition with an example, and says where a testbench counts the run.
     - bench runs ``b0_run`` and ``b0_overdue``
   * - B9
     - A ring reset during a write 1 to ``STATUS`` leaves unsaid whether the write took effect.
     - minor
     - The interface says that a write the core has taken keeps its effect, so software reads the register again.
     - bench run ``ring_reset``
   * - B10
     - "As it stands on the edge" and "the edge after it passes P3" could each be read two ways, and which of
       reset and set wins was not said.
     - minor
     - Edges are named (A + 3, A + 4), a read returns the value before the edge that takes it, and reset wins.
     - bench run ``b0_overdue``
   * - B11
     - The run counter's clear value and threshold had to be consistent with the one-cycle look-ahead of the
       select, or a run of 16 passes.
     - serious
     - Worked through for consecutive peels and a pause: at most 15 in a row.
     - bench run ``b0_run``
   * - D1
     - The floorplan script failed a channel only below 2 um, while the plan needs 5.36 um. A back gap of 1.0 um
       instead of 0.55 um would shrink the north channels to 4.97 um and pass. A 5.36 um channel holds about 108
       um2 of buffers at 60% density, against 130 um2 for five hold buffers on each of a pair's 292 inputs, and
       its mouth has 342 vertical tracks for the pair's 420 nets.
     - serious
     - Pairs stand back to back one site apart, which gives 5.73 um north and 6.00 um south-east channels (0.01
       um apart, the macros' obstructions broke the spacing of M1 to M3). The derivative's floorplan script and
       floorplan check fail any channel below 5.3 um. The nets that the mouth
       cannot take leave over the macros on M5 to M7, which the macros leave open.
     - floorplan check on the placed and routed derivative, global route overflow by layer in the floorplan
       record
   * - D2
     - The spare grid's rows at y 100 and 115 um fall on the north macro row, and a hold buffer at the deep end
       of a north channel is about 32 um from the band.
     - minor
     - No change. The placement script moves a grid point that falls on a macro sideways into the nearest
       channel within reach, as in A0, and the check measures the farthest logic cell from a spare cell.
     - floorplan check ``spare-distance`` on the placed and routed derivative
   * - D3
     - The 11,690 um2 given as room for cells includes 2,379 um2 of channels and 233 um2 of slivers. Logic can
       go only in the band and the south gap, 9,077 um2, so the cells start at 52% of it, not 40%, and reach about
       60% at A0's routed size. A0's band is 67.8 um high, not 60 um.
     - serious
     - The specification gives the band's density and A0's band height. The run record of the floorplan gives
       global route overflow and the congestion map, and detailed routing starts only with no overflow.
     - floorplan run record, CI places the derivative and runs the early sign-off
   * - D4
     - The requirement's starting utilization of 48% cannot hold in the slot: at 48% the core holds 9,123 um2
       against 11,471 um2 of cells and macros. The window of 60 +- 1% fails if a new synthesis grows by more than
       2.6%, and the outline cannot absorb that.
     - minor
     - The specification states the derivative's 60% as forced by the slot, with the arithmetic. The window stays,
       so that a larger netlist is caught at the floorplan rather than at routing.
     - floorplan check ``utilization``
   * - D5
     - M5 over the macros carries the macro grid's straps, one strap every 1.08 um, so some north pins line up
       with a strap, and 14 of the 37 pins dropped straight into north channel 4.
     - minor
     - The north pins stand over the back-to-back joint of bank 9 and bitmap 0, clear of every channel, and the
       specification says that M5 over the macros carries straps.
     - floorplan check ``pin-sides``, global route of the derivative
   * - D6
     - One placement row (y 122.31 to 122.58 um) lies above the north macro row, reached from the band only
       through the channels or above M4.
     - minor
     - No change. Cells in that row connect on M2 along it or on M5 and above, and the router is judged on the
       whole block.
     - global and detailed route of the derivative
   * - D7
     - The plan did not say that the follow-pin rails and their vias stop at the keep-out, and about 90 M1 and M2
       rail segments would cross it.
     - minor
     - The rows are split round the keep-out, so no rail enters it, and the floorplan stage fails on any supply
       shape below M5 inside it. The specification says so.
     - floorplan check ``keep-out-empty`` and its bad case ``macro_in_keep_out``
   * - D8
     - A0's cell area is given as 4,708 and as 4,730 um2, and the spare share has no stated numerator and
       denominator.
     - minor
     - The derivative's figures name the run that gave them. The share is spare gates and flops over every
       standard-cell instance without taps and fill, as the floorplan check prints it.
     - floorplan check ``spare-share``
   * - D9
     - The IR estimate "as in A0" ignores the new split of 14 macros north and 10 south. A one-dimensional model
       gives about 7.5 mV on the derivative against A0's 6.9 mV, and the current a feed point carries rises from
       1.04 to 1.14 mA.
     - minor
     - The specification quotes about 7.5 mV, within the 14 mV limit.
     - sign-off's IR drop on the derivative, with its drop map in the run record
   * - G1
     - The planned refill change matched the in-flight word against its own register, which in P3 still holds
       the previous word. A queue moved from level 1 to level 0 on the edge on which level 1's read of its word
       issues would be captured, listed at level 1 after its clear was written, and listed again at level 0.
     - serious
     - The specification takes the in-flight match from ``search_word`` where a read issues, and the clear
       buffer's from the in-flight match where a capture fills it.
     - none run: the change was not needed and was not built. The specification lists the assertion and the
       hazards run that it would need.
   * - G2
     - Registering the match bits alone removes only the 8-bit equality, about one cell of 40 ps against the
       87 ps that the refill needs, because the 3-to-8 decode of ``mark_group`` with its 96 loads stays in P4.
       The plan's count of 32 flops should have been 16.
     - serious
     - The specification registers each level's decoded 64-bit clear mask as well, 272 flops in all (2.1% of
       the cells).
     - none run: the change was not built
   * - G3
     - The skew lever named only ``held_bits`` and ``level_select`` and bounded the delay by the hold slack of
       the paths they launch, which a later clock only improves. With 40 ps the refill into ``held_word`` would
       stay at -77 ps, and scan hops into the group would miss hold by about 28 ps.
     - serious
     - The specification names every refill endpoint and bounds the delay by the setup slack of the group's
       launched paths and the hold slack at FF of its captured ones, scan hops included.
     - none run: the lever was not used
   * - G4
     - The hold section left out that LVT scan flops have 8 to 9 ps less clock-to-Q at FF, which takes the
       +12 ps scan hops to a few ps.
     - minor
     - The specification says so. The grade keeps A0's RVT flops, since LVT flops first also lost 6 ps of setup
       after routing (runs f-1 and f-2).
     - sign-off hold at FF in both modes (run so-fast-1); runs f-1 to f-3 in the run table
   * - G5
     - The plan judged closure at +10 ps on global-route estimates, while A0's netlist read 23 ps worse after
       extraction (runs cts-6 and route-3), so a class at +10 ps could end at -13 ps.
     - minor
     - A class counts as closed only on the routed, extracted layout, and sign-off decides. Ideas are still
       judged at placement and global route.
     - run table: f-3 at +1.8 ps at global route, +25.0 ps routed and extracted, and its sign-off
   * - G6
     - Port budgets count from the mean clock arrival, and a new tree may move it. A shift at ``clk`` moves every
       port's timing at a top built for A0, against the drop-in aim.
     - minor
     - The grade's sign-off configuration holds the mean arrival at ``clk`` at SS to A0's 242.5 ps +- 5 ps as
       a goal, and the integration notes give the grade's latency.
     - sign-off's goals check (run so-fast-1)
   * - G7
     - A0's testbench run ``random`` with seed 10 fails at 1.0 ns: a core reset of 8 cycles while the port holds
       the last beat of a cell with ``cell_ready`` low and the next cell buffered. The stage clears only while
       the port is idle, so the buffered cell starts 121 cycles after the release, during initialization.
     - serious
     - The grade's patch drops a buffered cell not yet offered while the early reset is high, and B1 carries the
       same patch as a metal-only change. A0, B0 and the compact derivative keep the fault, as their RTL is
       frozen.
     - the grade's testbench configuration in sign-off (run so-fast-1), and the same runs at 1.111 ns with
       ``make fast-bench-verilator FAST_TB_PERIOD=1.111``; the directed core reset test at the cell port on
       B1 and the grade (``make b1-own-checks``, ``make fast-own-checks``)
   * - G8
     - The specification said that a cell already offered has ``next_beat`` at 1 to 3. In the fixed case the
       held cell's last beat is in the output register with ``next_beat`` at 0, and only ``sending_valid``
       marks the buffered cell behind it.
     - minor
     - The specification describes both cases. The RTL was right.
     - none needed beyond G7's
   * - G9
     - From reading the testbench: if a cell's last beat is held from before one core reset until after the
       first edge of a second reset during initialization, the scoreboard replaces its saved state at the
       second reset and would check the cell against the wrong state, a false error. A0 is exposed in the
       same way, and no run of the testbench reaches the case.
     - minor
     - None in the project: the testbench is locked, and the design behaves correctly in the case. Listed as a
       weakness of the testbench.
     - none run
   * - G10
     - Only the ``random`` run with seed 10 at 1.0 ns reaches the fixed case, and another period changes its
       stimulus. The ``core_reset`` run never holds a last beat through the release.
     - minor
     - A random testbench of the cell output stage alone, with stalls of up to 40 cycles and core resets of 2
       to 21 cycles, some back to back, which fails on A0's stage and passes on the grade's.
     - ``make fast-cell-out-check`` and ``fast-cell-out-check-cases``, three seeds of 200,000 cycles each
   * - H1
     - The plan took ``reset_early_n`` from the QN pin of ``reset_early``, whose flop stands about 61 um from the
       spare module that the fix uses. The wire adds about 10 fF to a net that drives a few fF today, and the
       flop's delay at SS rises from 97 to 156 ps, so every path from ``reset_early`` (``take_cell`` into many
       clock gate enables among them) becomes about 60 ps slower.
     - minor
     - The ECO follows the QN net through buffers and inverters and takes the copy of the same polarity driven
       nearest the stage (``net692``, 4.8 um from it).
     - ``make b1-eco`` (run b1-2): block setup +22.4 ps, B0's figure
   * - H2
     - The plan's delays were too low: ``hold_n`` drives six pins and about 13 um of wire from a NOR2xp33, about
       110 ps rising at SS rather than 20 to 30, and the path to the clock gate's SE is 260 to 330 ps rather than
       150. The conclusions hold, since the worst paths into the beat flops start at ``cell_ready``.
     - minor
     - The specification quotes the ECO's report for every touched pin, before and after.
     - ``make b1-eco`` (run b1-2) and the B1 sign-off
   * - H3
     - The interface said that a core reset starts no new cell, without an exception, and listed no B1. A
       testbench written from it fails A0 and B0: with the last beat of cell X held and cell Y buffered, an
       8-cycle reset, and ``cell_ready`` rising 20 cycles after the release, A0 sends Y's four beats after X's.
     - minor
     - The interface has a section on revision B1 that says which levels keep the fault and what a receiver sees.
     - ``make b1-own-checks`` runs the directed core reset test at the cell port on B1's RTL and routed netlist;
       ``make b1-own-checks-cases`` sees it fail on A0's and B0's RTL and B0's routed netlist
   * - H4
     - The plan took its RTL change from ``fast/``, while an ECO's RTL change belongs in ``eco/``, and did not name
       B1's sign-off configuration, its frozen table or its mask comparison. It also breaks the rule that every
       clock gate's test enable is ``scan_en``, without saying so.
     - minor
     - The fix is ``eco/eco3_cell_out_reset.patch``, applied by the grade and by B1. The specification names
       ``signoff/crq_b1.toml``, its frozen table and ``make b1-masks``, and says why the gate's test enable may
       carry ``drop``: in shift ``scan_en`` still opens it.
     - ``make b1-masks``, the B1 sign-off's frozen check, ``make b1-own-checks`` (scan shift)
   * - H5
     - B1's capture response differs from B0's wherever ``reset_early`` captures 1 with ``next_beat`` at 0, so a
       test pattern set made for B0 does not hold for B1 unchanged.
     - minor
     - The integration notes say that B1 needs its own capture responses. The project makes no test patterns.
     - none run
   * - J1
     - The plan gives two structures for the range test. The section on units sets ``op_outside`` on the accepting
       edge A with ``op_update`` low, so the compare must sit ahead of the input register, and the flag sets on
       A + 1. The section on timing computes the compare in P1 from the input register and joins the set term to
       the status write logic in P3, which sets the flag on A + 3 or A + 4 and leaves ``op_update`` high on edge A.
       Built the second way, an update of queue 12,300 with depth 2,000 selects no bank, so P2 passes no bank's word (zero, say),
       P3 quantizes from level 0 to level 2, and P4 writes half 1 of levels 0 and 2 at address ``q[11:6]`` = 0, bit 12. Queue 8,204 is
       then marked at level 2 and loses its level 0 mark. Every queue from 12,288 up aliases onto queue
       ``q - 4096`` in this way.
     - moderate
     - Done: the timing subsection now places the compare in front of the input register, as the units subsection
       and the RTL do, and the flag is set on A + 1.
     - run queue_range (alias queues q - 4096, q - 8192 and q - 12288 unchanged and never listed), in sign-off's
       bench
   * - J2
     - The scanner's assertion "every macro access is to a word the macro has" cannot fail where it matters. Half 1
       is addressed by ``q[11:6]``, so a stray access to word 192 (queue 12,288) reaches address 0 of the
       64-word macro, which the macro has. An assertion on the 6-bit macro address never fires on the aliasing of
       J1.
     - moderate
     - Done. The failing case does not hold for the patch as written: its assertion compares the seven-bit word
       address before the wrapper cuts it to six bits, so word 192 reaches it as address 64 and it fires. The patch
       now also asserts on the whole word, below 192 for every mark, read, probe and clear of a bitmap
       (``a_mark_word``, ``a_bitmap_word``) and below 1,536 for every state pipeline operation
       (``a_state_word``). Synthesis ignores assertions, and the derivative's netlist keeps its checksum.
     - run queue_range's alias checks; the bad case ``queue_alias.sed`` of ``make 12k-bench-derivative-selftest``,
       which lets updates beyond the slice into the pipeline, fails on ``a_mark_word``, ``a_state_word`` and the
       macro address assertion; ``make 12k-synth`` gives the netlist of run k-1 by sha256
   * - J3
     - The interface sets ``STATUS[3]`` "no later than edge A + 5" and lets a set win over a clear on the same
       edge, but a testbench never sees the edge on which the core takes a ring write. With an out-of-range update
       accepted a few cycles before or after a write 1 to clear reaches the node, the interface does not decide
       whether the flag reads 1 afterwards. State reads have such a rule in port terms, and the flag has none.
     - moderate
     - Done: the interface gives the window in port terms, and the model leaves the flag open inside it.
     - run queue_range, reads and clears of STATUS around out-of-range updates, in sign-off's bench. That a set
       wins over a clear on the same edge is checked in the probe build only (``make 12k-bench-probes``): the
       updates that could show it are exactly those the port rule leaves open, so only the core's edge of the
       access, which sign-off's bench may not reach, tells which way a read must go
   * - J4
     - The ring node sees the core reset through its own synchronizer, so it answers status 1 by itself until two
       to four ``ring_clk`` cycles (16 to 32 ns) after ``rst_n`` rises. The core leaves reset two to four
       ``clk`` cycles after the release and starts the initialization at once. A state read of 12,288 that arrives
       about 10 ``clk`` cycles after the release falls in the initialization, where the interface promises status
       2, and gets status 1.
     - moderate
     - Done: the interface allows status 1 for up to four ring_clk cycles after rst_n rises.
     - run queue_range, state accesses out of range in reset, across the release and in the initialization
   * - J5
     - The interface sets ``tick_early`` when fewer than 1,536 sweep words were granted "since the previous tick",
       without naming the edges. With ticks 12,287 cycles apart and the sweep in every eighth slot, the window holds
       1,535 or 1,536 grants, depending on whether a grant on the tick's own edge counts for the old epoch or the
       new one. A counter that clears on the tick and drops the grant of that edge also reports a short epoch for
       ticks exactly 12,288 cycles apart in one phase of eight. This holds for every design, at 2,047 and 2,048
       words.
     - moderate
     - Done, for every design: the interface and the specification name the window. A tick sampled on edge T counts
       the words granted on edges P + 2 to T after the tick of edge P, so the grant on an edge that advances the
       epoch counts for neither epoch, and ticks 8 W + 1 cycles apart (16,385 or 12,289) never set the flag.
     - bench run epochs, which ends with ticks aimed at the sweep's grants at 16,384 and 12,288 queues: W - 1
       words with grants on both edges that advance the epoch must set the flag, and W words from the window's
       first edge to its last must not; bench cases ``sweep_pass_short.sed`` (A0) and ``sweep_pass_1279.sed`` (12K
       derivative); sign-off's mutant 5 of the 12K derivative caught by the epochs run (run mu-12k-1)
   * - J6
     - The plan sizes a pair's channel at 6.5 um (five hold buffers on each of 292 inputs, about 130 um2 at 60%
       density along 33.6 um), and the compact derivative's check fails below 5.3 um for that reason. The 12K
       derivative's script and check fail a channel only below 2 um, so an edit of the layout file that shrinks
       the north channels to 3 um passes the floorplan stage. The present 8.38 and 10.81 um pass either way.
     - moderate
     - Done: the derivative's layout settings and floorplan targets fail any channel below 5.3 um.
     - the floorplan check, and its bad edit north_channel_narrow.sed
   * - J7
     - The integration notes give the pins of A0 and of the compact derivative only. The chip needs the 12K
       derivative's die (168.156 x 129.330 um), pin spans (west from y 57.612, east from y 39.372, north from
       x 106.284 at 0.192 um, south from x 51.948), its 30 and 31 fed M9 straps, ``STATUS[3]`` and the replay of
       12,288 updates.
     - moderate
     - Done: the integration notes have a section on the 12K derivative with its pins, supply pins, clock figures
       and STATUS[3].
     - none; the notes' figures name run k-1 and so-12k-1
   * - J8
     - The text says north macros align their tops to the core's top edge and that a half 1 macro leaves a 5.6 um
       notch. In the floorplan the north large macros end at y 126.48, 0.69 um below the core's top at 127.17,
       and bitmaps 1 and 3 stand at 97.2 to 125.2 um. So the north notches are 4.32 um high, with a 1.97 um strip
       of seven rows above each half 1 macro. Only the south notches are 5.6 um. The 2.16 um grid is not what
       puts the M4 pins on track either, since any multiple of 0.048 um does.
     - minor
     - Done: the specification gives both notches and the strip above the north row.
     - the floorplan check's macro positions; global route overflow 0 in run k-1
   * - J9
     - Three figures are wrong. The ``fakeregfile_64x64`` LEF has 144 inputs, not 145 (6 and 6 address bits, 64
       data, 64 mask, two enables, two clocks). Two pairs west of the keep-out need 55.6 um (four macros of
       8.36 um, two channels of 10.81 um and the 0.55 um back gap), not 55.1 um. A0's ``clk`` chains are 686 or
       687 flops long, not 688.
     - minor
     - Done: the three figures are corrected; the conclusions stand.
     - none needed
   * - J10
     - At 48% the cells and macros (9,817.9 um2) need 20,454 um2 of core, not 20,481. The 20,481 um2 is the core
       after rounding up to 463 rows and 3,034 sites, and it starts at 47.94%. With the outline held, the window
       of 48 +- 1% admits 4,195 to 4,605 um2 of cells, so it catches a netlist that grows by more than 5.0%, not
       "about 2%".
     - minor
     - Done: the specification gives the rounding, 47.94% and the 5% growth.
     - the floorplan check's utilization item
   * - J11
     - The spare share is given as "about 3%" of "about 29,000 logic instances". The 1,100 spare cells are 3.8% of
       the 29,071 instances of the synthesis, which count the 20 macros, while A0's 2.9% is over the routed block
       without taps and fill. The placed block has 73 modules on the grid and 27 at the hot spots (A0 77 and
       23), while the rule as written moves every grid point that falls on a macro into a channel. The plan does
       not say what becomes of a point that no channel is near or that falls in the keep-out, and gives no
       figure for the farthest logic cell from a spare.
     - minor
     - Done: the specification gives the rule for dropped grid points, 73 and 27 modules, 3.35% and 10.3 um.
     - the floorplan check's spare-share and spare-distance items on the routed block
   * - J12
     - The timing section says the sweep counter loses one bit and that every path the queue count changes gets
       shorter or stays. Words 0 to 1,535 need 11 bits, as 0 to 2,047 do, and the counter gains a compare with
       1,535 for its wrap. The scanner's pointer and prefetch keep 8 bits and gain a compare with 191. Only the
       tick counter (1,536 against 2,048) loses a bit.
     - minor
     - Done: the timing subsection says which counters gain a wrap compare and which loses a bit.
     - sign-off's timing, run so-12k-1
   * - J13
     - With ``QUEUES`` at 16,384 "synthesis gives B1's netlist apart from the 24 macro instance names". B1's netlist
       is B0's routed netlist with spare gates rewired by an ECO, which no synthesis of RTL reproduces, so the
       claim cannot be checked as written.
     - minor
     - Done: the sentence now names the netlist of B1's RTL, build/b1/synth/crq.v, which is synthesized from B1's
       RTL and is not the ECO's routed netlist.
     - the comparison of the two synthesized netlists, which differ in the 24 macro names alone
   * - J14
     - "The pointer, the prefetch and the wrap stop at word 191" does not say that the pointer goes to word 0 after
       word 191, as A0's 8-bit pointer goes to 0 after 255, nor that a search from the pointer sees words 192 to
       255 as empty. With level 2 marks at words 191 and 5, the order in which a new mark on word 191, made after
       that word was taken up, and the mark on word 5 are listed depends on the pointer's value.
     - minor
     - Done: the specification gives word 0 as the successor of word 191 and treats the missing summary bits as
       clear.
     - the final listing of every run at 12,288 queues; no run aims marks at words 191, 0 and 5
   * - J15
     - The specification cites run k-1 for the routed setup slack of +22.3 ps and for a global route with no
       overflow round the notches, but the run table has no row k-1 and runs/ no record of it.
     - minor
     - Done: run k-1 is in the run table, with its record.
     - the run table
   * - J16
     - The specification's section on verification does not say how the reference model and the testbench take
       the queue count, nor which runs cover queue numbers 12,288 to 16,383, the sweep's wrap at word 1,535,
       ticks at 1,535 and 1,536 words and ring accesses above 12,287. The interface's table also names a largest
       ``W`` "in the scanner's bound", which the interface never gives.
     - minor
     - Done: the specification's section gives the model's plusarg and the runs, and the interface's table no
       longer names W.
     - the derivative's testbench configuration
   * - K1
     - The read selection puts a 2:1 gate in front of every response flop, and the section on revision C0 says only
       that it adds one gate. B1's worst setup path in sign-off ends at one of these flops: the core reset register to
       ``u_regs.core_read_data[18]``, +33.4 ps at SS (run so-b1-1). In run b1-2's path at SS an INVx1 took 54 ps and
       an AO22x1 99 ps, so the selection alone takes the path to between about -20 and -65 ps, and the ECO holds B1's
       cells as they are. The counters' reset taps the same reset tree, which the worst path starts from, and the
       select's D nets, which the section places off the peel loop, end the registered level select path that had
       +58.0 ps in A0's path report. No slack is given for any of them. The section also says that every event is
       taken from a register, while ``select_next`` and ``select_override`` are gate outputs.
     - serious
     - Done: the counters' answer enters the 34 response flops through their scan multiplexers (SE takes ``scan_en``
       or the take, SI the count or the chain), so B1's D paths gain no gate. Every tap, the reset's too, hangs on
       a new buffer or inverter beside its source, the reset from the copy with the most setup slack, and the
       select's D nets are no longer tapped: the counters register ``pending[3:1]`` and the override instead. The
       specification says which taps are registers and which are nets.
     - C0's sign-off setup at SS (worst path ``reset_core`` to ``u_regs.core_read_data[18]`` as in B1)
   * - K2
     - ``packed_level`` is ``entry_level`` registered once, which is the level of the entry taken only if the packer
       takes each entry on the edge after its peel. The specification gives the packer a two-entry skid buffer, and
       the section itself says that the take may come later. With ``cell_ready`` low, the 15th level 2 entry of a run
       and the forced level 0 entry after it are both peeled into the skid buffer, and ``entry_level`` then holds 0.
       When ``cell_ready`` rises the packer takes the level 2 entry with ``packed_level`` at 0, so ``LEVEL0_COUNT``
       gains one and ``LEVEL2_COUNT`` loses one, while the cells carry one entry of each. The sum still equals
       ``ENTRY_COUNT``, so no sum check sees it. Under back-pressure this can happen at every level change, and B0's
       rule makes one about every 16 entries while level 0 has work.
     - serious
     - Not a fault: the scanner peels only when its entry register is free (``!entry_valid || entry_ready``), so
       ``entry_level`` holds a waiting entry's level until the packer takes it. The two-entry skid buffer of the
       specification is the cell output stage's, not the packer's. The specification now says so in the section on
       revision C0.
     - the stalls run of C0's testbench, which holds ``cell_ready`` low across level changes and compares each
       ``LEVELn_COUNT`` with the cells once drained
   * - K3
     - The interface says that after the update stream has stopped and the last cell has gone, ``LEVELn_COUNT`` equals
       the entries of level n in the cells sent since the last core reset. A core reset that comes while
       ``cell_ready`` holds back the first beat of a cell of 90 level 3 entries clears the counts, and that cell is
       then sent after the release. Its entries were counted before the clear, so ``LEVEL3_COUNT`` ends 90 below the
       rule in any run that resets in mid-traffic.
     - moderate
     - Done: the interface counts the cells numbered from sequence number 0 after the last core reset, and says
       that a cell already offered when the reset came keeps its old number and is not in the counts.
     - the core reset runs of C0's testbench
   * - K4
     - The interface counts "sweep visits that find an overdue queue", and the section on revision B0 of the interface
       sets the flag on the visit of a queue. The counter counts ``overdue_seen``, the OR of the eight lanes of a
       sweep word. Eight queues of one state word (8k to 8k + 7) that stay marked while ``cell_ready`` is low for two
       epochs count 1 at the next visit, where a testbench or driver written from the interface expects 8.
     - moderate
     - Done: the interface says that a visit covers one state word, the queues ``8k`` to ``8k + 7``, and counts
       once however many of them are overdue.
     - the b0_overdue run of C0's testbench, which reads the count after its aimed visits
   * - K5
     - The interface calls an entry forced when a level from 1 to 3 had marks that the block would otherwise have
       listed first, which a checker at the ports can follow only through marks. The counter uses the select's view,
       in which a level has work while its held word or a summary bit is not empty. The pipeline's write only sets
       summary bits, and on the documents a bit clears only when the scanner reads its word. With the run counter at
       13 and level 2's last mark withdrawn from a word not yet read, the select still shows level 2, the override
       loads level 0, and the next level 0 entry counts as forced although no higher level has a mark. The interface
       gives no cycle rule from which a testbench could predict ``FORCED_COUNT``.
     - moderate
     - Done in part: the interface defines a forced entry by the rule as the scanner applies it, says that work is
       the scanner's view (a withdrawn mark counts until the scanner reads its word back) and that a testbench can
       only bound the count at the ports. No cycle bound on a withdrawn mark's life is given, so sign-off's bench
       checks bounds, and since release 1.6 the probe build counts ``FORCED_COUNT`` and ``OVERDUE_COUNT``
       exactly from the scanner's select and the sweep's finds.
     - the b0_run run of C0's testbench, with the bounds of the interface; ``make c0-counter-probes`` on six runs
       in both simulators, and its four bad cases
   * - K6
     - The section puts about 40 ps on the counters' clock behind gates that drive 32 flops each, directly or through
       one leaf buffer. Run cts-1 measured an ICGx1 at about 175 ps at SS into 25 fF, about the load of 32 scan flop
       clock pins and their wire, and an ICGx4 (LVT) at 55 ps. Synthesized with A0's settings the gates come out small
       (B1's ``clockgate$_109`` is an ICGx1), so the counts can be clocked up to about 175 ps late at SS and about 100
       ps at FF, against B1's registers at 132.3 to 153.2 ps at FF and a worst hold of +11.5 ps. The hold cost falls
       on the scan input of each chain's first counter flop and on the core reset into the counts. The taps reach only
       the clock gates' enables and the four ungated flops, which sit at leaf latency. Repair on new nets only cannot
       buffer a B1 net such as the cut flop's output. No gate size, slew limit, FF latency or skew is given.
     - moderate
     - Done: the clock gates are sized to the macros' gate (ICGx4, LVT), stand beside the buffer of a leaf among
       the earliest quarter, and each B1 leaf takes at most three new clock pins. Hanging them a level higher moved
       B1's leaves by up to 35 ps, so they stay on leaves. The flow's clock report keeps skew and clock pin slew
       within 60 ps, and hold is repaired on the routed block, to 30 ps on the counters' endpoints (scan inputs,
       the taps' paths and the chain cuts), with buffers allowed on the new branches of tapped nets. The run
       record gives latency and skew.
     - the run record's clock report of the new sinks at SS and FF; C0's sign-off hold at FF in func and shift
   * - K7
     - The ECO places about 900 cells, about 150 um2 (196 scan flops at about 0.3 um2 and some 700 gates at B1's mean
       of 0.126 um2), at the mean position of their pins, between the response flops under the north gap and the
       select in the middle of the band. The documents give B1's free area only as a block average (5,439 um2 of cells
       in about 16,550 um2 of rows outside the macros and the keep-out, 33%). The gap is 11.03 um wide, about 370 um2
       beside the north macros, and the registers' 48 thresholds alone are 960 flops, about 290 um2, so the sites near
       ``u_regs`` are likely taken. Neither the free area within reach nor a limit on how far detailed placement may
       carry a new cell is given, and a cell carried 20 um adds wire to the paths of K1.
     - moderate
     - Done in part: the global placer spreads the new cells at a density of 0.6 over the free sites around their
       start with every B1 cell fixed, and the run record gives the free area that the ECO found and the largest
       distance of a new cell from the response registers. The ECO does not fail on a distance, since the tap
       cells stand beside their sources by design.
     - the ECO's placement report in the run record; the floorplan check on C0's routed block
   * - K8
     - Each chain is cut between its two flops nearest the counters. The chains are stitched by placement, so a chain
       that runs far from ``u_regs`` is cut far from the counters, and the new scan nets run from the cut flop's
       output, which is also a functional net of B1 (the scan flops have only a QN output). That wire is not timed in
       the section. The section gives the chains as 710 to 712 without saying which take 25 flops, and since the
       chains invert at each flop, a chain of 686 that takes 25 changes its overall polarity, so the scan shift check
       cannot take its expected lengths and polarities from the documents.
     - minor
     - Done: each cut takes a new buffer beside the cut flop, so the B1 net gains one input and the strip's wire
       hangs on the buffer. Every chain takes 25 or 26 flops (713 to 715 in all), and the ECO prints each cut and its
       distance. Cut flops are not chosen by slack; sign-off's setup covers the cut nets.
     - the scan shift simulation through all nine chains on C0's routed netlist, with its bad cases
   * - K9
     - Two taps are named by description where B1 has more than one candidate. The test enable nets of B1's inferred
       clock gates are several nets of the ``scan_en`` tree, and since B1 one of them is ``scan_en || drop``
       (``clockgate$_109``). Taken from that gate, the counters' SE pins follow ``drop`` in mission mode, so in a core
       reset with the cell port held on its last beat the counts load their scan inputs instead of clearing until the
       last reset edge, which an equivalence check with ``scan_en`` at 0 rejects. "The nearest copy of the core reset"
       can also be a copy of ``reset_early``, one edge earlier, on which the level counts clear an edge before
       ``ENTRY_COUNT`` and the sum fails on that edge. The 202 new SE and test enable pins get no buffer.
     - minor
     - Done: the scan enable comes from the nearest net of the ``scan_en`` port's buffer tree whose driver traces
       back to the port through buffers only, and the reset from copies of the ``reset_core`` register's output.
       The ECO fails when it finds no such net. The new SE pins spread over the copies by distance, and
       sign-off's electrical item judges their slew and fanout.
     - the equivalence check of C0's routed netlist against its RTL; sign-off's electrical item
   * - K10
     - The section describes one selection in front of the 32 data and 2 status flops, opened on an edge that answers
       a register read or write. A write to 0x008 must answer status 0 where B1 answers 2, so the status selection
       opens on writes. If the data selection opens with it, the response carries the count in its data words, where
       the interface requires zero for a write. The section does not say which. The decode "``access_address[15:3]``
       at 1" also reads as all thirteen bits high.
     - minor
     - Done: the data take opens on a counter read only and the status take on a read or a write, and the
       specification writes the decode as ``access_address[15:3]`` equal to 1. The interface says that a write
       answers status 0 and read data 0.
     - the ring run of C0's testbench
   * - K11
     - The interface has software take the difference of two reads modulo 2^32. That is right across a wrap (a read of
       0xFFFFFFFF and then of 0x00000002 gives 3), but only while fewer than 2^32 events fall between the reads. At
       one entry a cycle a level count wraps in 4.77 s, and the interface gives no longest interval between reads.
     - minor
     - Done: the interface gives the longest interval between reads, 4.7 s for the level counts and
       ``FORCED_COUNT`` and 38 s for ``OVERDUE_COUNT``.
     - none run: no bench run reaches a wrap; the equivalence check covers the 32-bit increment
   * - K12
     - The interface gives a read's window only as "before the core took the read" and the sum of the level counts "at
       every edge". Software reads one register an access, and one access takes about 12 ring cycles (seven frame
       words and five to seven cycles of latency), about 86 core cycles. Four level reads and an ``ENTRY_COUNT`` read
       in traffic can then differ by a few hundred entries, and unlike the 12K derivative's flag no window in port
       terms is given against which a testbench can check a read.
     - minor
     - Done: the interface gives the window of a read in port terms and says that the sum and the exact counts
       hold only with the block quiet.
     - the end-of-run reads of C0's testbench in a quiet block, and its reads in traffic against bounds
   * - K13
     - The section gives no power or IR figure for C0 and does not say how much decap the ECO takes out. An estimate
       of ten sinks clocked every cycle and at most one 32-bit count clocked per entry gives well under 0.1 mW,
       against B1's 46.4 mW and 6.88 mV (0.98%), so the static drop stays near 0.98%. The decap in the sites that the
       new cells take (up to about 150 um2, beside the response flops) is lost to dynamic supply noise, which sign-off
       does not judge.
     - minor
     - Done in part: the specification gives the estimate, and the run record gives the power, the drop and the
       decap removed and put back.
     - C0's sign-off power and IR checks
   * - K14
     - The section names no sign-off configuration for C0, no ``[frozen]`` table and no check that no B1 cell moved.
       B1's frozen table compares with A0's DEF and lets only V1, M2 and above change, which C0 breaks by design, so
       that no B1 cell moves and that only the listed nets are routed again rests on the ECO script alone, while the
       router may push B1 wires aside and hold repair cannot touch them.
     - minor
     - Done: ``signoff/crq_c0.toml`` includes B1's limits and feed file and has a ``[frozen]`` table against B1's
       routed DEF that keeps ports, placement, pins, pin order and outline. The clock tree is not kept, since the
       counters' clock pins join B1's leaves, and the routed nets are given by the ECO's log, not the check.
     - C0's sign-off frozen check; a bad case for sign-off's own check is not the project's to write
   * - L1
     - The planned refill change does not take the refill path off the mark. Case: level 1's held word W holds only
       queue q's bit, and the prefetched word is W'. Update A, in P4, moves q out of level 1, so ``held_clear``
       empties the held word, ``keep`` falls and ``held_word`` reloads from W' on that edge. Update B, one edge
       behind in P3, marks a queue of W'. B's registered held-word match must be the compare with W', and which word
       the held register will hold is known only after A's clear has passed the 8-bit compare with ``held_word``,
       the 64-bit mask, ``held_any``, ``keep`` and ``from_prefetch`` in that same cycle. The match flop's D path is
       therefore today's refill path (mark to ``held_word``, +28.0 ps in t-2b, -87.2 ps for the 1.0 GHz grade's
       layout at 888 ps) plus a word multiplexer and an 8-bit compare with ``p3_word``, so the 97 ps that the
       section asks of the lever cannot come from it.
     - moderate
     - Done in the plan: the specification's refill change now registers a compare with each word a register can
       take on the next edge and picks the bit in P4 by the registered source. The change was not needed, since
       the refill keeps +28.0 ps in run t-2b, and was not built.
     - the planned bench assertion against A0's compare, the hazards run with A's clear emptying the held word on
       the edge before B's mark on the prefetched word, and the path report's refill class ending at the new flops
   * - L2
     - The refill change does not fit the outline window. The grade starts at 4,908.9 um2 of cells (48.81%), and the
       floorplan check stops at 49%, 4,954 um2, so 45 um2 are left. The change as planned adds 272 flops, about
       99 um2 by the 1.0 GHz grade's own estimate, which gives 5,008 um2 and 49.2%, and the floorplan check fails
       before the lever can be judged. The outline is fixed by the slot, so the window cannot move.
     - moderate
     - Done in the plan: the specification gives the 45 um2 left under the window and the smaller change (one
       shared clear mask, about 110 flops, 48.98%). Not built.
     - the floorplan check on the patched netlist, whose utilization line must stay at or below 49%
   * - L3
     - The skew lever is bounded by the wrong path. The peel loop runs from ``held_bits`` to ``held_bits``, so a later
       clock on the refill's endpoints moves its launch and capture alike and leaves its slack as it is. The paths
       that lose the skew leave the group for registers outside it (``held_bits`` through ``peel_bit`` to
       ``entry_queue``, ``held_live`` through ``pending`` to the select and C0's ``pending_seen``), and no report
       gives their slack. The bound that does apply is hold: the scan hop from ``u_packer.fill_codes[135]`` to
       ``u_scanner.held_bits[3][61]`` has +12.8 ps at FF in t-2b, so with the ECO's 5 ps margin about 8 ps at FF,
       about 15 ps at SS, can be spent before hold buffers are needed. The section's bound (the peel loop's 56 ps
       less 10) would put about 23 ps at FF on that hop, 10 ps past zero.
     - minor
     - Done in the plan: the specification bounds the skew by the paths from the group to registers outside it and
       by the hold slack into it at FF (+12.8 ps on the scan hop). Skew was not used.
     - the path report with the two new groups, and sign-off's hold at FF in both modes
   * - L4
     - The cell port is sign-off's worst path and has nothing left in cell choice. In t-2b it runs from
       ``cell_ready`` at 823.8 ps through the port buffer and five gates, all SLVT, to ``clockgate$_101``'s enable
       at 959.0 ps, checked at the gate's clock pin at 164.8 ps (early) against the reference register's 263.8 ps
       (late), with the LVT gate's setup of 39.4 ps, +24.4 ps. The RVT gate's setup in t-1 was 66.8 ps, so LVT saves
       27.4 ps, not the 16 ps that the layout settings state. The section rules out an RTL lever because the stage
       must act on ``cell_ready`` in the cycle it is seen, but that needs no clock gate. The 22 gates hold only the
       128 ``cell_data`` flops, and with those flops ungated (a hold multiplexer in front of D) the check moves to
       the flops' clock, about 99 ps later, for a multiplexer and the flop's setup in place of the gate's. Port
       behaviour and cycle timing stay as they are.
     - moderate
     - Done: the settings' comment and the records give 27.4 ps (66.9 to 39.5 ps at the path's slews), and the
       specification names the ungated ``cell_data`` registers as the cell port's RTL lever. Not needed, since
       sign-off reads +24.4 ps on the path (run so-tb-1).
     - sign-off's setup at SS on ``cell_ready``, the cells and stalls runs of the testbench at 888 ps, and the
       equivalence proof of the netlist
   * - L5
     - The supply does not drop into A0's slot. C0 measured 7.03 mV (1.00%) at 46.8 mW, so the grade's static
       drop is about 8.7 to 8.8 mV. The integration notes let a chip's grid lose 7.1 mV up to the squares with A0,
       and that grid now carries about 25% more of this block's current, about 8.9 mV, so a top built for A0's slot
       reaches about 17.6 mV against the limit of 14 mV (2.5%). The power estimate also scales leakage with the
       clock: C0's 46.8 mW holds 3.1 mW of leakage, so the estimate is about 57.7 mW, not 58.6 mW, and the 3,312
       SLVT cells add about 0.04 mW at TT. Neither the power nor the IR check was run on t-2b.
     - serious
     - Done: sign-off measured 57.5 mW and 8.68 mV (1.24%) on ``VDD``, 7.90 mV on ``VSS`` (run so-tb-1). The
       specification corrects the estimate to 57.7 mW, and the integration notes give the chip's allowance at the
       grade's current (5.3 mV on ``VDD``, 6.1 mV on ``VSS``) and say that a grid built for A0 must be checked again.
     - sign-off's power and IR checks on the grade, and the figure in the integration notes
   * - L6
     - Nothing holds the mean clock arrival at ``clk`` to 242.5 +- 5 ps. The layout settings and clock stage have no
       target for it. In t-2b the tree stage measured a mean of 247.4 ps at SS, 0.1 ps inside the goal, and routing
       moved it to 241.2 ps, a 6.2 ps move. A rebuild with another tree can land outside and fail sign-off's
       clock-arrival goal at the end of the flow, with no step that can steer it.
     - moderate
     - Done in part: sign-off's goal judges the mean arrival (241.3 ps in run so-tb-1), and the sign-off record
       says that no stage steers it. No flow check or root adjustment was added, so a layout with another tree can
       still land outside the goal and fail sign-off.
     - the new check and its bad case, and sign-off's clock-arrival goal
   * - L7
     - The class figures cannot be reproduced from the path report. It has no class for state forwarding, the cell
       port, the register read or the level counters, so the +45.2, +22.8, +74.4 and +54.9 ps given for t-2b come
       from no make target, and the t-2b table leaves three of those four out. The flow's timer and sign-off's
       also part by more than the 1 ps stated. The flow's worst path in t-2b is the summary search at +16.4 ps, while
       sign-off's worst is the cell port at +24.4 ps, so sign-off reads the summary search at least 8 ps better.
     - minor
     - Done: the path report has the state forwarding, cell port, register read and level counter classes
       (the last only where the design has the counters), and the sign-off record gives every class from ``make
       terabit-path-report`` and the two timers' readings of the worst paths.
     - ``make path-report`` on the grade, with no class missing
   * - L8
     - The grade's bench comparison cannot fail for the period. The grade's RTL and C0's are the same four patches
       on the same sources, so comparing the grade's bench with C0's RTL at 888 ps compares a build with itself. The
       period changes the stimulus, as the 1.0 GHz grade found with the random run of seed 10, and the aimed cases
       can then be missed. Case: the core_reset run draws one reset of 3 to 30 cycles and starts a counter read 2
       cycles into it. At 888 ps that is 2.7 to 26.6 ns, while the read's request frame is four 8 ns ring words
       and the node's view of the reset ends about two ring cycles after the release, so for resets under about
       20 cycles the read arrives after the reset. Whether the status 1 answer is exercised depends on that draw
       and on the period, and no line of the run says which happened.
     - moderate
     - Still open, listed: the testbench is locked, so no aimed-case line was added, and the comparison with C0's
       RTL stays a comparison of one RTL with itself while the grade has no RTL patch. The sign-off record lists
       it.
     - the grade's testbench configuration at 888 ps, with every aimed line present
   * - L9
     - The SLVT share counts physical cells in its base. The routed figure of 3,312 of 44,883 (7.4%) counts the 24
       macros and 6,202 tie, tap and other physical cells. Over the 38,657 logic cells it is 8.6%, and the 10.9% of
       synthesis has no taps in its base, so the two shares are not comparable. The cap is met either way.
     - minor
     - Done: the specification and the sign-off record give both shares (7.4% of all cells, 8.6% of logic cells).
     - the SLVT share check on the routed netlist
   * - L10
     - The section reads as closed on a partial sign-off. Run t-2b ran the slack, clock, electrical and constraint
       checks only. Equivalence, the bench and gate-level runs, crossings, placement, routing, power, IR drop, DRC,
       LVS and the goals were not run. The 22 LVT gates are swapped into the placed netlist after the scan chains
       are stitched, so the routed netlist differs from synthesis's in those masters, and no proof covers it.
     - moderate
     - Done: run so-tb-1 is the whole sign-off (SIGNOFF PASS, 28 checks, equivalence and the bench at 888 ps
       among them), and ``make terabit-equiv`` proved the routed netlist with the LVT gates equal to the RTL.
     - the grade's full sign-off run, with equivalence and the bench at 888 ps

Checked and found to hold: the throughput of 787.5 M updates per second against 781.25 M needed, the five-cycle
bound, the code space (89 short codes in 445 bits, deltas of 16, 17 and 16,383), the port budgets against a
registered boundary, and the spare count.

Checked in the derivative's pass and found to hold: the outline on whole rows and sites (462 rows, 3,003 sites,
20,228 um2), the keep-out box and its clearances, the macro pins (146 inputs and 64 outputs a macro, blocked on M1
to M4 only), the pins per edge at 0.384 um, the port budgets across the longer north crossing, the IR formula and
its sheet resistances, the scan chain totals and the SLVT share.

Checked in the grade's pass and found to hold: the gains of 87, 73, 63 and 42 ps that the four failing classes
need, the delay of LVT and SLVT cells at SS (0.77 and about 0.62 of RVT's for an inverter and a NAND2), the SLVT
count against the cap, the IR estimate (51.7 mW, 73.8 mA, 7.7 mV), the outline and the utilization window (4,476
to 4,954 um2 of cells), 875 M updates per second and the five-cycle bound.

Checked in B1's pass and found to hold: the nets that the plan names (``not_restart``, ``restart`` and the clock
gate's enable, which is ``restart || (advance && from_sending) || take_cell``), the six pins of the three data cones
and the two other loads of ``not_restart`` that stay, the three flops alone on the gated clock, the scan enable net
that also drives three other gates' SE pins and stays on them, and the four spare gates within the budget. A
one-edge comparison over all 256 combinations of the stage's state and inputs, with ``scan_en`` low, found B0's
gates equal to A0's RTL and B1's equal to the patched RTL, and found four mismatches with the SE change left out,
all in the fixed case with ``cell_ready`` high; that comparison is not kept in the project.

Checked in the 12K derivative's pass and found to hold: queue 12,287 through every unit (bank 11, word 127, lane 7,
bitmap half 1 address 63 bit 63, summary bit 191, the packer's header and deltas, the ring), queue 12,288 and up
(no bank, counted, never listed), the flag's clear by a core reset and its set on A + 1 after an initialization,
the sweep's wrap and pass times, the tick counter's width, the summary search over twelve groups, back-to-back
updates of one word in bank 11, half 1 addressing and the initialization's writes, the macro areas, the outline,
keep-out, channels, band and pins against the floorplan log, channel capacity beside macros of two heights, the IR
estimate with 12 macros north and 8 south, and the scan chain lengths.

Checked in the terabit grade's pass and found to hold: the grade's RTL equal to C0's file for file, the level
counters' independence of the period and the crossings between the 8 ns ring clock and the 888 ps core clock, the
budget arithmetic (126 ps for the cell port's logic, 1.252 mW a macro, 985.4 M updates per second), hold at FF
(+11.8 ps, all hold buffers RVT), the output and ring budgets (+114.7 ps on the cell outputs, 3.93 ns on the
ring), and the clock gate swap, which keeps the test enable and touches only the 22 gates behind ``cell_ready``.
