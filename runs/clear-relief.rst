A bitmap clear under a busy write port
======================================

Bench run ``starve`` of the testbench's own build (``make -f tb/bench.mk bench-verilator``), on the RTL of commit
6d702d7 and then of commit 744897d.

The scanner clears the bits that it has read from a bitmap word through the macro's write port, and the state
pipeline's marks take that port first. The run makes every accepted update move one of 224 queues of four bitmap
words in the upper half between levels 3 and 2, so both macros of that half are written in each update slot, and
it ticks the epoch every 22,000 cycles, so that the sweep's slots mark the same macros too. It runs 44,000 cycles of
this traffic, then drains and compares every queue's level with the model. Probes at the register-file wrappers
measure each clear from the edge that captures its word to the edge that writes it, and each level 3 mark from its
write to the edge that hands it to the packer.

Without relief, the clears of level 3 waited up to 159 cycles, and the sweep's slots were their only chance. With
the sweep disabled they would wait for ever:

::

   ERROR 1 at cycle 11556: clear of level 3 written on edge 11557, 47 cycles after its capture, over the bound of 46
   ERROR 3 at cycle 11764: clear of level 3 written on edge 11765, 135 cycles after its capture, over the bound of 46
   ERROR 4 at cycle 95327: 8 clears in all waited over 46 cycles

The fix is in the scanner and the slot arbiter (specification, Slot budget and Scanner). A clear that has waited
eight cycles asks for relief, and the arbiter leaves the last eighth slot of the next 32-cycle frame empty unless a
ring access takes it. Neither writes a bitmap, so every waiting clear is written five cycles later. Updates keep
seven slots in eight, and the sweep three of every four eighth slots.

.. list-table:: Run ``starve``
   :header-rows: 1

   * - figure
     - bound
     - without relief (6d702d7)
     - with relief (744897d)
   * - longest wait of a clear
     - 46 cycles
     - 159 cycles
     - 39 cycles
   * - longest time from a level 3 mark to the packer
     - 80 x (W + 1) = 400 cycles, W = 4
     - 272 cycles
     - 139 cycles
   * - the same, to the cell's first beat
     - not bounded
     -
     - 225 cycles
   * - longest wait of a level 2 mark, listed only once level 3 is empty
     - none in A0
     -
     - 44,585 cycles
   * - accepted updates
     - at least 780 M/s
     - 787.5 M/s
     - 787.5 M/s (run ``workload``)

The listing bound did not catch the old RTL: the sweep blocked a level 3 clear only in slots where it marked a
level 3 queue, about one word in 64 cycles, while the bound allows 80 cycles a word. The bad case
``tests/cases/bench/level_order.sed`` (the select serves the lowest level first) shows that the listing check can
fail, and ``no_relief.sed`` brings back the old behaviour and fails the clear bound.

What went unchecked: level 2's clears are barely exercised (61 clears, the longest 8 cycles, nearly all in the
drain), since level 2 loads at most two words while level 3 holds marks. The run is not part of sign-off's bench,
which may not reach inside the design; sign-off runs it as an extra bench. Level 2's wait has no bound in A0, and
B0's run counter bounds only level 0.
