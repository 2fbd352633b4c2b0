CRQ integration notes
=====================

CRQ is one flat hard block, ``crq``, in ASAP7. Its die is 181.116 x 139.320 um with the core at (2.160, 2.160) um,
176.796 x 135.000 um. Updates come in on the west edge and request cells leave on the east, the configuration ring
and the epoch tick enter on the north edge, and the core clock, its reset and scan on the south. What the ports
and registers do is given in the CRQ interface.

Coordinates are in um from the die's lower left corner, with the block in R0. Measured figures name their run,
which is the layout of run a0-2 for A0 and run b0-1 for B0.

Signal pins
-----------

Each signal pin is a shape 0.024 um wide that reaches 0.192 um in from the die edge. The pins of an edge form one
row in the order given below, with bit 0 of each bus at the low end. West and east pins face the central
band between the macro rows. The north pins sit in the gap of the north macro row, between state bank 7 and
bitmap macro 0, and the south pins sit in the gap that the south row leaves below the keep-out.

.. table:: Signal pins in the layout of run a0-2, centres in um

   =====  =====  ====  ====================  =====  ===========================================================
   edge   layer  pins  span                  pitch  ports, from the low end
   =====  =====  ====  ====================  =====  ===========================================================
   west   M4     36    y 61.932 to 75.372    0.384  ``upd_valid``, ``upd_queue[0:13]``, ``upd_depth[0:19]``,
                                                    ``upd_ready``
   east   M4     131   y 43.692 to 93.612    0.384  ``cell_ready``, ``cell_valid``, ``cell_last``,
                                                    ``cell_data[0:127]``
   north  M5     37    x 114.924 to 121.836  0.192  ``epoch_tick``, ``ring_clk``, ``ring_rst_n``,
                                                    ``ring_in_valid``, ``ring_in_data[0:15]``,
                                                    ``ring_out_valid``, ``ring_out_data[0:15]``
   south  M5     22    x 57.084 to 65.148    0.384  ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``,
                                                    ``scan_in[0:8]``, ``scan_out[0:8]``
   =====  =====  ====  ====================  =====  ===========================================================

Signals inside the block use M2 to M7. M8 and M9 carry only the power grid.

Power pins
----------

The block has one supply pair, ``VDD`` and ``VSS`` at 0.7 V. Its supply pins are on M9 only, and only where the M9
straps end at the north and south core edges: a 1.6 x 1.6 um square at each end of each strap. The straps between
the ends are drawn in the layout but are not part of the pin, so the abstract shows the chip where it may connect.

.. table:: Supply pins in the layout of run a0-2, centres in um

   =======  ======  =======  ================  =====  ===============================
   net      straps  squares  x of first, last  pitch  y of the squares
   =======  ======  =======  ================  =====  ===============================
   ``VDD``  32      64       6.360, 173.760    5.4    2.951 (south), 136.369 (north)
   ``VSS``  33      66       3.660, 176.460    5.4    2.951 (south), 136.369 (north)
   =======  ======  =======  ================  =====  ===============================

The chip must feed the block at every one of these squares on both edges. The grid was sized, and is checked in
sign-off, with ideal supplies at exactly these points, so a connection elsewhere on the straps only lowers the drop
and cannot make up for a square left open.

The limit is a static drop of 2% of 0.7 V, 14 mV on each rail, measured from the feed points to the cells on the
sustained workload at TT with 1.0 mW added to each register file. Each rail then carries about 66 mA (CRQ
specification, Power grid). The block's own check takes the whole 14 mV with ideal supplies at its feed
points. In a chip the drop of the chip's own grid up to the squares adds to the block's, and the project's
requirements share the limit out between the levels. With the figures below, the chip's grid may lose at most
7.1 mV on ``VDD`` and 7.2 mV on ``VSS`` up to the squares if the total is to stay within 14 mV.

.. table:: Static drop of the block at its feed points

   =======  ==============  =====
   rail     drop            run
   =======  ==============  =====
   ``VDD``  6.9 mV (0.98%)  so-a0-3
   ``VSS``  6.8 mV (0.97%)  so-a0-3
   =======  ==============  =====

Clocks
------

``clk`` (1.111 ns) and ``ring_clk`` (8 ns) are asynchronous to each other, and every crossing between them goes
through a synchronizer in the block, so the chip may take them from unrelated sources. Each port drives its own
tree, and the register files' clock pins are balanced with the registers. In scan shift both clocks run at 10 ns.

The flow's clock report after the final stage, on extracted parasitics, gives the insertion delay that the block
presents at each clock port. The slow corner is SS (0.63 V, 100 C) and the fast corner FF. The flow does not
report TT.

.. table:: Clock insertion delay and skew at the registers, the layout of run a0-2, in ps

   ============  ======  ===============  =====  =====
   clock         corner  insertion delay  mean   skew
   ============  ======  ===============  =====  =====
   ``clk``       SS      230.3 to 253.4   243.6  23.1
   ``clk``       FF      132.3 to 153.2   142.6  20.9
   ``ring_clk``  SS      132.7 to 138.8   134.5  6.2
   ``ring_clk``  FF      76.4 to 82.9     79.5   6.5
   ============  ======  ===============  =====  =====

Port budgets count from the mean clock arrival at the block's registers, not from the clock port. The constraints
take the register nearest the mean as the reference of every input and output delay. So a chip register that
exchanges data with ``upd_*`` or ``cell_*`` should see its clock edge when the block's registers see theirs,
about 244 ps after the edge at the ``clk`` pin at SS. The chip's tree then drives the block's clock pin about one
insertion delay ahead of its own leaves nearby.

Port budgets
------------

A budget is the part of the period that lies outside the block. For an input it runs from the clock edge at the
block's registers until the signal reaches the pin, and for an output from the pin to the capturing edge. The
block meets the rest. Minimum delays are 0 ps throughout, so a signal may change right at the edge as the
registers see it. The constraints drive every input with a ``BUFx2_ASAP7_75t_R`` and load every output with 5 fF,
with 30 ps of setup and 8 ps of hold uncertainty and 5% derates (10% on the register files).

.. table:: Budgets in the func mode, in ps

   ============  =====  ======  ===================================================================
   clock         input  output  ports
   ============  =====  ======  ===================================================================
   ``clk``       450    450     ``upd_valid``, ``upd_queue``, ``upd_depth`` in, ``upd_ready`` out
   ``clk``       450            ``epoch_tick``
   ``clk``       560    560     ``cell_ready`` in, ``cell_valid``, ``cell_data``, ``cell_last`` out
   ``ring_clk``  3200   3200    ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``,
                                ``ring_out_data`` out
   ============  =====  ======  ===================================================================

The two reset inputs are bounded by 1111 ps to their synchronizers with no hold check. ``scan_en``,
``scan_mode`` and ``scan_in`` are held at 0, and ``scan_out`` is bounded by 1111 ps.

Every port is registered at the boundary, with two exceptions. ``upd_ready`` comes from a register through at most
one gate. ``cell_ready`` reaches the cell port's output register and beat pointer through a few gates, because a
registered ready would learn of a taken beat a cycle late. The 560 ps budget leaves those gates 0.55 ns, so the
chip should drive ``cell_ready`` from a register close to the east edge.

In the shift mode both clocks run at 10 ns, ``scan_en`` and ``scan_mode`` are held at 1, and every other port has
2500 ps on each side. The core ports, ``rst_n`` and chains 0 to 7 are timed on ``clk``, and the ring ports,
``ring_rst_n`` and chain 8 on ``ring_clk``.

Power-up and resets
-------------------

Each clock domain has its own active-low reset, asserted asynchronously and released through a synchronizer, so
its effect ends two to four cycles of its own clock after release. Both clocks must run during a reset. Power-up
is both resets asserted together:

#. Start ``clk`` and ``ring_clk``, and assert ``rst_n`` and ``ring_rst_n`` together. At power-up both resets must
   be held low together for at least four ``ring_clk`` cycles. The cell port clears at once and ``cell_valid`` is
   low from the second rising ``clk`` edge.
#. Release both resets. The core then clears every state entry and bitmap in 128 cycles, with
   ``STATUS.init_busy`` high, and ``upd_ready`` rises within 140 cycles of the release of ``rst_n``.
#. Program the thresholds, profiles and other registers over the ring where the defaults do not suit. Register
   accesses are served during the initialisation, and state accesses are answered with status 1 until it ends.
#. Start the updates and the epoch ticks. Ticks must lie at least a sweep pass apart and leave time to list a
   pass's marks at the expected load (CRQ interface, Epoch tick).

A core reset alone stops the update port, finishes a cell already offered and then runs the same initialisation.
Afterwards every queue is at level 0, so the chip must program the block again and replay one update per queue
(16,384 updates, about 21 us). A ring reset alone stops the ring port and abandons an access in progress without
a response, while updates, cells and registers go on. The CRQ interface, section Resets, gives every case in
full.

Configuration ring
------------------

The ring is a daisy chain on ``ring_clk``. The chip connects ``ring_out_valid`` and ``ring_out_data`` of each
node to ``ring_in_valid`` and ``ring_in_data`` of the next, and the master sends request frames into the first
node and receives the responses from the last. Each node passes a word on after one cycle and lowers the hop
count of request headers, and takes a request whose hop count is zero. So the master addresses CRQ with the number
of nodes in front of it as the hop count. The master keeps one access outstanding on the whole ring, because a
node cannot pass a word and send a response word in the same cycle. CRQ answers within 40 ``ring_clk`` cycles
of a request's last word, also while the core is in reset or enters it during the access. The frame formats, commands and status codes are given in the CRQ
interface, section Configuration ring.

Scan
----

``scan_en`` and ``scan_mode`` are held low in functional operation. In shift both clocks run at 10 ns and both
pins are high, and each chain shifts from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop passes its inverted
output on, so a chain with an odd number of flops delivers its input inverted. No chain crosses between the
clocks, so the chains carry no lockup latch and the tester may skew the two shift clocks freely. The eight flops
of the reset synchronizers clear asynchronously and stay out of the chains, and ``scan_mode`` holds their outputs
inactive during shift. Every clock gate takes its test enable from ``scan_en``.

.. table:: Scan chains, stitched after placement in the layout of run a0-2

   ==========  ============  =============
   chains      clock         flops in each
   ==========  ============  =============
   0, 2, 4, 6  ``clk``       688
   1, 3, 5, 7  ``clk``       689
   8           ``ring_clk``  105
   ==========  ============  =============

So chains 1, 3, 5, 7 and 8 deliver their input inverted, and chains 0, 2, 4 and 6 deliver it as it went in. In the
same layout ``scan_en`` reaches 6,181 pins through a tree of 440 buffers, and hold in shift has 11.9 ps of slack at
FF. Shift is the only test mode that the constraints time, and no capture mode is constrained.

Keep-out
--------

The chip's process and thermal monitor goes into a 24 x 24 um keep-out, a third of the way in from the west and a
third up from the south. The box spans x 49.092 to 73.092 um and y 35.160 to 59.160 um in the layout of run a0-2,
and the nearest register file stands 2.014 um away. The block places no cell there, splits its rows around it so
that no rail enters, and has no shape of its own on M1 to M4 inside it. Its wires and grid straps on M5 and above
may pass over the box.

Hand-off views
--------------

``make views`` writes the views of a routed database into ``build/views`` and reads each one back. For A0 it takes
the database in ``build/pnr``. For B0 and B1 it runs with ``PNR_DIR=build/b0/pnr`` or ``build/b1/pnr`` and a
``VIEWS_DIR`` of its own (``make b0-views``, ``make b1-views``).

=====================================  ======================================================================
file                                   content
=====================================  ======================================================================
``crq.lef``                            abstract with the outline, the 226 signal pins and the supply squares
``crq_<mode>_<corner>.lib``            timing models of the func and shift modes at SS, TT and FF, six in all
``crq.v``                              routed netlist without fill cells
``crq.spef``                           parasitics of the routed block
``crq.gds``                            layout, merged from the routed DEF
``crq_func.sdc``, ``crq_shift.sdc``    standalone constraints of each mode, with every value resolved
=====================================  ======================================================================

The views have these limits:

* The models are extracted from the block's own timing. They hold setup and hold checks at the inputs and
  clock-to-output arcs, with the clock insertion delay inside each arc, but no power.
* One extraction serves every corner, since the platform gives one set of RC rules.
* The register files have a typical timing view only, so every path through them is an estimate at SS and FF.
* The register files are black boxes in ``crq.gds``, so the chip's merge must add their layout.
* The standalone constraints refer each port budget to a register inside the netlist. They serve flat timing with
  ``crq.v`` and ``crq.spef``, not the timing models.
* The abstract blocks M1 to M7 over the whole outline, except the keep-out on M1 to M4, where the chip's monitor
  goes. On M8 and M9 it blocks only the block's straps, so the supply squares at the strap ends stay free for
  the chip's connections. No chip signal crosses the block, which keeps its extracted parasitics valid.

Revision B0
-----------

B0 is a metal-only revision made on the routed A0 database. It changes no port and no pin: the pin section of the
DEF of run b0-1 is the same as that of run a0-2, outline and supply squares included. Every A0 cell and the clock
tree stay in place, the scan chains are not stitched again, and the same constraints apply. The two changes take
24 and 17 spare gates and six and two spare flops in run b0-1. At the ports and registers:

* ``STATUS[1]`` becomes the sticky ``overdue`` flag, cleared by writing 1. A0 reads it as 0.
* While level 0 has work, the scanner takes at most 15 entries in a row from levels 1 to 3 before it takes one
  from level 0. A0 lists a level only while no higher level has work.

The CRQ interface, section Revision B0, gives both rules. The B0 views are made the same way and differ from A0's
only by the changed logic inside. Sign-off measured a setup slack of +33.4 ps at SS in run so-b0-1 against +47.1 ps in run
so-a0-3, and a hold slack of +11.5 ps at FF in both.

Compact derivative
------------------

The compact derivative is A0's design laid out anew for the next chip's slot of 162.5 x 125.0 um. Its ports,
registers, clocks, modes, port budgets and constraints are A0's, and everything that the CRQ interface and the
sections above say of them holds unchanged. It has none of B0's changes. Only the layout differs, and so do the
figures that come from it. Its measured figures name the layout of run c-8 and the sign-off run of the derivative.

The die is 162.162 x 124.740 um with the core at (2.160, 2.160) um, 157.842 x 120.420 um. The keep-out spans
x 42.774 to 66.774 um and y 30.300 to 54.300 um, and the nearest register file stands 2.130 um away. The north
macro row spans the whole core, so the north pins stand over it, on M5 above banks 9 and bitmap 0.

.. table:: Signal pins of the derivative in the layout of run c-8, centres in um

   =====  =====  ====  ====================  =====  =========================================
   edge   layer  pins  span                  pitch  ports, in A0's order from the low end
   =====  =====  ====  ====================  =====  =========================================
   west   M4     36    y 55.452 to 68.892    0.384  the ``upd_*`` ports
   east   M4     131   y 37.212 to 87.132    0.384  the ``cell_*`` ports
   north  M5     37    x 107.820 to 121.644  0.384  ``epoch_tick`` and the ring ports
   south  M5     22    x 45.276 to 53.340    0.384  ``clk``, ``rst_n``, the scan ports
   =====  =====  ====  ====================  =====  =========================================

The supply pins are 1.6 um squares at both ends of the M9 straps, as in A0, and the chip must feed every one. The
drop limit and its conditions are A0's. With the block's own drop below, the chip's grid may lose at most 7.6 mV
on ``VDD`` and 7.9 mV on ``VSS`` up to the squares if the total is to stay within 14 mV.

.. table:: Static drop of the derivative at its feed points

   =======  ==============  ===========
   rail     drop            run
   =======  ==============  ===========
   ``VDD``  6.4 mV (0.91%)  so-compact-2
   ``VSS``  6.1 mV (0.87%)  so-compact-2
   =======  ==============  ===========

.. table:: Supply pins of the derivative in the layout of run c-8, centres in um

   =======  ======  =======  ================  =====  ===============================
   net      straps  squares  x of first, last  pitch  y of the squares
   =======  ======  =======  ================  =====  ===============================
   ``VDD``  29      58       6.360, 157.560    5.4    2.951 (south), 121.789 (north)
   ``VSS``  29      58       3.660, 154.860    5.4    2.951 (south), 122.460 (north)
   =======  ======  =======  ================  =====  ===============================

.. table:: Clock insertion delay and skew of the derivative at the registers, the layout of run c-8, in ps

   ============  ======  ===============  =====  =====
   clock         corner  insertion delay  mean   skew
   ============  ======  ===============  =====  =====
   ``clk``       SS      231.2 to 254.4   242.0  23.2
   ``clk``       FF      132.5 to 151.1   140.1  18.5
   ``ring_clk``  SS      154.3 to 163.1   158.5  8.8
   ``ring_clk``  FF      89.3 to 96.3     94.0   6.9
   ============  ======  ===============  =====  =====

``ring_clk`` reaches its registers about 24 ps later than in A0 at SS, because its pin now stands over the north
macro row and its tree starts with a longer wire. ``make compact-views`` writes the derivative's views into
``build/compact/views`` and reads each one back, as for A0.

1.0 GHz speed grade
-------------------

The 1.0 GHz speed grade is A0's function for a chip whose core clock runs at 1.0 GHz. Its outline, keep-out, signal
pins and supply squares are A0's exactly: the pin check compares every pin port of the routed grade with a list
written from A0's routed DEF (``tests/cases/pins/a0_pins.txt``), and all 356 are equal in layer, shape, position
and orientation. A chip can therefore place either block in the slot without a change to its floorplan or routing.
Ports, registers, modes, port budgets in ps and the ring clock are A0's, and everything that the CRQ interface and
the sections above say of them holds. It has none of B0's changes.

What differs for the chip:

* ``clk`` runs at 1.0 ns. The reset, crossing and scan-out bounds follow it.
* The sustained workload draws 51.1 mW at TT (run so-fast-1), against A0's 46.5 mW, with 1.111 mW a register file.
  The static drop is 7.61 mV on ``VDD`` and 6.94 mV on ``VSS`` at the supply squares, so the chip's grid may lose
  at most 6.3 mV on ``VDD`` and 7.0 mV on ``VSS`` up to the squares.
* The timing models come from the grade's own layout, ``build/fast/views``, made by ``make fast-views``.
* A core reset while ``cell_ready`` holds back the last beat of one cell, with the next cell already closed, no
  longer lets that next cell out during initialization. A0, B0 and the compact derivative keep this fault (design
  review row G7), and a receiver of any of them sees one extra, well-formed cell of entries packed before the
  reset in that case. B1 and the grade are free of it.

.. table:: Clock insertion delay and skew of the grade at the registers, the layout of run f-3, in ps

   ============  ======  ===============  =====  =====
   clock         corner  insertion delay  mean   skew
   ============  ======  ===============  =====  =====
   ``clk``       SS      229.8 to 247.0   239.7  17.2
   ``clk``       FF      133.0 to 151.1   141.1  18.1
   ``ring_clk``  SS      142.4 to 153.5   147.0  11.1
   ``ring_clk``  FF      80.8 to 92.5     86.9   11.7
   ============  ======  ===============  =====  =====

Sign-off measured a mean arrival at ``clk`` of 239.0 ps at SS, 3.5 ps earlier than A0's 242.5 ps, and the grade's
sign-off holds it within 5 ps of A0's, so a chip tree balanced for A0 sees at most that much more skew at the
port registers. ``ring_clk`` arrives about 12 ps later than in A0 at SS.

Revision B1
-----------

B1 is a metal-only revision made on the routed B0 database, and it takes B0's place in the same slot. Outline, signal
pins, supply squares, the keep-out, every cell and the clock tree are A0's and B0's: sign-off's frozen check found
no cell added, removed, resized or moved and the ports, pins and placement unchanged (run so-b1-1), and ``make
b1-masks`` found M1 and every layer beneath it equal to A0's. The ring registers are B0's, ``STATUS[1]`` and the
level 0 listing rule included, and the same constraints, budgets and reset rules apply.

At the ports B1 differs from B0 in one case only. A core reset that comes while ``cell_ready`` holds back the last
beat of one cell, with the next cell already closed inside the block, drops that next cell, so the port sends the
held beat and then nothing until a cell of updates accepted after the initialization. A0, B0 and the compact
derivative send the dropped cell after the held beat, during or after the initialization. The CRQ interface,
section Revision B1, gives the rule.

B1 takes four spare gates and no flop, and one clock gate's test enable now also opens in that reset case. In shift
the chains and their order are B0's, but a test pattern set made for B0 needs B1's own capture responses wherever
``reset_early`` captures 1 with the beat pointer at 0. The views come from ``make b1-views``. Sign-off measured a
setup slack of +33.4 ps at SS and a hold slack of +11.5 ps at FF in run so-b1-1, as in B0's run so-b0-1, with the
same clock insertion delay at ``clk`` (242.5 ps mean at SS) and 46.4 mW on the sustained workload.

Revision C0
-----------

C0 is B1 with six read-only counters, added as a base-layer ECO on B1's routed database, and it takes B1's place
in the same slot. Outline, signal pins, supply squares, the keep-out, the register files and every B1 cell are
B1's: sign-off's frozen check found no B1 cell moved or removed and the ports, pins, pin order and outline
unchanged (run so-c0-1). The 1,508 cells added stand in sites that were free, and the masks change on every layer
up to M7 around them (``make c0-masks``), so C0 needs a full mask set, unlike B0 and B1. M8, M9 and the supply
squares are B1's. The ports, budgets, constraints and reset rules are B1's, and at the ports C0 behaves as B1 but
for the six registers.

.. table:: Counters of revision C0, read-only, cleared by a core reset

   =========  ==================  ============================================================
   address    register            counts
   =========  ==================  ============================================================
   0x008      ``LEVEL0_COUNT``    entries packed into cells of level 0
   0x009      ``LEVEL1_COUNT``    entries packed into cells of level 1
   0x00A      ``LEVEL2_COUNT``    entries packed into cells of level 2
   0x00B      ``LEVEL3_COUNT``    entries packed into cells of level 3
   0x00C      ``FORCED_COUNT``    entries taken from level 0 by the level 0 rule of B0
   0x00D      ``OVERDUE_COUNT``   sweep visits of a state word with an overdue queue
   =========  ==================  ============================================================

Software reads a counter twice and takes the difference modulo 2^32 as the events in between, which holds while
the reads are less than 4.7 s apart (38 s for ``OVERDUE_COUNT``). The four level counts add up to
``ENTRY_COUNT``, and the credit that level ``n`` released over an interval is the difference of ``LEVELn_COUNT``
across it. A read returns the count as it stood before the core took the read. The CRQ interface, section
Revision C0, gives the counting windows in port terms. In A0, B0, B1 and the derivatives the six addresses answer
status 2.

The counters' flops hang one clock gate or one buffer behind the leaves of the core clock tree, so C0's clock
figures differ from B1's at the registers but not at the ports: the mean insertion delay of ``clk`` is 244.2 ps at
SS (B1 242.5 ps), the skew at the registers 58.2 ps (B1 22.0 ps), and the port registers' skew 10.2 ps at SS, so
the port budgets hold as in B1 (run so-c0-1). Sign-off measured a setup slack of +24.0 ps at SS, a hold slack of
+11.6 ps at FF, 46.8 mW on the sustained workload and a static drop of 0.98% on ``VDD`` and 1.00% on ``VSS``. The
chip may lose at most 7.1 mV on ``VDD`` and 7.0 mV on ``VSS`` up to the squares if the total is to stay within 14 mV.

In shift the eight ``clk`` chains hold 713 to 715 flops (B1 688 or 689), since each takes 25 or 26 of the counters'
flops, so C0 needs test patterns of its own. ``make c0-views`` writes C0's views into ``build/c0/views``, as for
the other layouts: the LEF, whose pins and outline are B1's, Liberty of the func and shift modes at SS, TT and FF,
each written in a session of its own, the netlist, SPEF, GDS and a standalone SDC for each mode, each read back.

12K derivative
--------------

The 12K derivative is the block for a chip whose ingress slices hold 12,288 queues. Its ports, clocks, modes,
port budgets, constraint files, registers and cycle timing are B1's, and everything that the CRQ interface and the
sections above say of them holds, for queue numbers 0 to 12,287. It has its own outline, pins and supply pins, and
20 register files. Its measured figures name the layout of run k-1 and its sign-off run so-12k-1.

The die is 168.156 x 129.330 um, 21,748 um2, with the core at (2.160, 2.160) um, 163.836 x 125.010 um. The keep-out
spans x 44.772 to 68.772 um and y 31.830 to 55.830 um, and the nearest register file stands 13.5 um away. As in A0
the north pins stand in a gap of the north macro row.

.. table:: Signal pins of the 12K derivative in the layout of run k-1, centres in um

   =====  =====  ====  ====================  =====  =========================================
   edge   layer  pins  span                  pitch  ports, in A0's order from the low end
   =====  =====  ====  ====================  =====  =========================================
   west   M4     36    y 57.612 to 71.052    0.384  the ``upd_*`` ports
   east   M4     131   y 39.372 to 89.292    0.384  the ``cell_*`` ports
   north  M5     37    x 106.284 to 113.196  0.192  ``epoch_tick`` and the ring ports
   south  M5     22    x 51.948 to 60.012    0.384  ``clk``, ``rst_n``, the scan ports
   =====  =====  ====  ====================  =====  =========================================

.. table:: Register files of the 12K derivative

   ========================  =====  ===============================================================
   master                    count  use
   ========================  =====  ===============================================================
   ``fakeregfile_128x64``    16     state banks 0 to 11, bitmap half 0 of each level (queues 0 to 8,191)
   ``fakeregfile_64x64``     4      bitmap half 1 of each level (queues 8,192 to 12,287)
   ========================  =====  ===============================================================

Both have a typical timing view only, which sign-off derates by 10%, and both are black boxes in the GDS. The chip's
GDS merge must supply both layouts.

A queue number of 12,288 to 16,383 on ``upd_queue`` is accepted without a stall and changes nothing but
``STATUS[3]``, the sticky ``queue_range`` flag, which software clears by writing 1. A ring state read or profile
write of such a queue number is answered with status 2 and data zero. After a core reset the chip replays 12,288
updates, about 16 us. ``STATUS[3]`` reads 0 in every other design of the block, so software written for the
derivative can run on the others.

The supply pins are 1.6 um squares at both ends of the M9 straps, as in A0, and the chip must feed every one.

.. table:: Supply pins of the 12K derivative in the layout of run k-1, centres in um

   =======  ======  =======  ================  =====  ===============================
   net      straps  squares  x of first, last  pitch  y of the squares
   =======  ======  =======  ================  =====  ===============================
   ``VDD``  30      60       6.360, 162.960    5.4    2.951 (south), 126.379 (north)
   ``VSS``  31      62       3.660, 165.660    5.4    2.951 (south), 126.379 (north)
   =======  ======  =======  ================  =====  ===============================

.. table:: Static drop and power of the 12K derivative on the sustained workload at TT

   =======  ===============  =======  ========
   rail     drop             power    run
   =======  ===============  =======  ========
   ``VDD``  6.23 mV (0.89%)  41.1 mW  so-12k-1
   ``VSS``  6.20 mV (0.89%)  41.1 mW  so-12k-1
   =======  ===============  =======  ========

With the block's own drop, the chip's grid may lose at most 7.7 mV on ``VDD`` and 7.8 mV on ``VSS`` up to the
squares if the total is to stay within 14 mV.

.. table:: Clock insertion delay and skew of the 12K derivative at the registers, the layout of run k-1, in ps

   ============  ======  ===============  =====  =====
   clock         corner  insertion delay  mean   skew
   ============  ======  ===============  =====  =====
   ``clk``       SS      229.4 to 250.9   238.8  21.5
   ``clk``       FF      130.1 to 148.7   138.8  18.6
   ``ring_clk``  SS      144.8 to 154.2   150.6  9.4
   ``ring_clk``  FF      82.7 to 88.5     85.9   5.8
   ============  ======  ===============  =====  =====

``make 12k-views`` writes the derivative's views into ``build/12k/views`` and reads each one back, as for A0: the
LEF, Liberty of the func and shift modes at SS, TT and FF, each written in a session of its own, the netlist, SPEF,
GDS and a standalone SDC for each mode.

Terabit grade
-------------

The terabit grade is revision C0's function for a chip whose slices buffer 1.0 Tb/s, with the core clock at 888
ps. Its outline, keep-out, signal pins and supply squares are A0's: the pin check finds all 356 pin ports of the
routed grade equal to A0's in layer, shape, position and orientation (``make terabit-check-pins``), and the supply
squares are those of the table above. Ports, registers, modes, port budgets in ps and the ring clock are C0's, so
the level counters at 0x008 to 0x00D, B0's run counter and overdue flag and B1's cell output fix are all in it,
and everything the CRQ interface says of C0 holds.

What differs for the chip:

* ``clk`` runs at 888 ps (1.126 GHz), and the block takes 985.4 M updates/s. The reset, crossing and scan-out bounds
  follow the period. The Liberty of the func mode at SS gives a minimum period of 871.6 ps and a latest
  clock-to-output of 540.0 ps.
* The sustained workload draws 57.5 mW at TT (run so-tb-1) with 1.252 mW a register file, 3.1 mW of it leakage,
  so each rail carries about 82 mA against A0's 66 mA. The static drop at the supply squares is 8.68 mV (1.24%) on
  ``VDD`` and 7.90 mV (1.13%) on ``VSS``, so the chip's grid may lose at most 5.3 mV on ``VDD`` and 6.1 mV on
  ``VSS`` up to the squares at the grade's current. A chip grid sized for A0's 7.1 mV at A0's current must be
  checked again, because the same grid loses about 25% more with this block in the slot.
* 7.4% of the routed block's cells are SLVT (8.6% of its logic cells), against A0's 0.1%. They are inverters and
  small AND, OR and AO gates on the scanner's search, the refill and the cell port.
* The timing models come from the grade's own layout, ``build/terabit/views``, made by ``make terabit-views``: the
  LEF, Liberty of both modes at SS, TT and FF, the netlist, SPEF, GDS and a standalone SDC for each mode, each
  read back.

.. table:: Clock insertion delay and skew of the terabit grade at the registers, the layout of run t-2b, in ps

   ============  ======  ===============  =====  =====
   clock         corner  insertion delay  mean   skew
   ============  ======  ===============  =====  =====
   ``clk``       SS      230.7 to 256.0   241.2  25.3
   ``clk``       FF      135.3 to 151.4   141.7  16.2
   ``ring_clk``  SS      141.5 to 145.6   143.2  4.1
   ``ring_clk``  FF      82.2 to 88.6     84.9   6.4
   ============  ======  ===============  =====  =====

Sign-off measured a mean arrival at ``clk`` of 241.3 ps at SS, 1.2 ps earlier than A0's, and the grade's sign-off
holds it within 5 ps of A0's, as for the 1.0 GHz grade.
