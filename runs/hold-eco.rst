Hold on extracted parasitics, port buffers and shift-mode hold
==============================================================

Runs eco-1, eco-2, signoff-1, full-2, signoff-2 and full-3.

On extracted parasitics the routed block had setup +24.5 ps at SS but hold -0.8 ps at FF on 46 endpoints, where the
estimates after the tree had said +1.8 ps. The ECO stage repairs hold on the routed database with an incremental
route. With the tree stage's hold margin of 8 ps it added 825 buffers and touched 801 nets (eco-1). With 3 ps it
added 308 (eco-2), and the detailed router closed clean.

The first sign-off of the four layout and timing groups (signoff-1) failed 42 input ports with no buffer, which
placement had left out, and shift-mode hold by 40 ps on the scan inputs. The clock stage now buffers the 51 input
ports (the clock ports keep their root buffers) and ends with a hold repair under the shift constraints, and the
ECO checks both modes. Sign-off then passed (signoff-2) with only 0.7 ps of hold, so the ECO now also runs when hold
is under 5 ps (full-3, hold +12.2 ps at FF in both modes).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (SS)
     - hold WNS
     - cells
   * - eco-1
     - +24.5 ps
     - -0.8 ps before repair
     - not kept
   * - eco-2
     - +24.5 ps
     - +11.6 ps (FF)
     - 40,877
   * - full-3
     - +19.9 ps
     - +12.2 ps (FF), shift +12.0 ps
     - 41,157
