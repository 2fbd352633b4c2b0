Runs
====

Every layout run that reached a stage, with its figures. Slack in ps, setup at SS and hold the worse of SS and FF,
from estimates up to global routing and from extracted parasitics after it. Area and cells are standard cells
without fill, taps included. Runs before commit 4bdb720 used the RTL as it stood before its first commit. Runs c-1
to c-7 of the compact derivative used the intermediate layout settings that its floorplan record describes, before
commit 5d417ab took the last of them.

.. list-table::
   :header-rows: 1
   :widths: 9 10 12 8 6 11 7 6 8 8 15

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area um2
     - cells
     - record
   * - p-1
     - before 4bdb720
     - placement
     - +64.2
     - 0
     -
     -
     -
     - 4,478 at floorplan
     - 29,695 synth
     - :doc:`placement`
   * - cts-1
     - before 4bdb720
     - cts
     - +0.7
     - 0
     - +8.0
     -
     -
     - 5,531.8
     - 44,328
     - :doc:`clock-tree`
   * - cts-2
     - before 4bdb720
     - cts
     - +48.5
     - 0
     - +8.3
     -
     -
     - 5,194.7
     - 40,422
     - :doc:`clock-tree`
   * - cts-6
     - before 4bdb720
     - cts
     - +39.0
     - 0
     - +8.1
     -
     -
     - 5,172.6
     - 40,569
     - :doc:`clock-tree`
   * - route-1
     - before 4bdb720
     - route, failed
     - +13.9
     - 0
     - +2.4
     - 1
     - 2,368
     - 5,172.6
     - 40,569
     - :doc:`pin-access`
   * - route-2
     - before 4bdb720
     - route
     - +15.7
     - 0
     - +1.9
     - 1
     - 0
     - 5,172.6
     - 40,569
     - :doc:`pin-access`
   * - route-3
     - before 4bdb720
     - route
     - +16.3
     - 0
     - +1.8
     - 0
     - 0
     - 5,172.6
     - 40,569
     - :doc:`global-route`
   * - eco-1
     - before 4bdb720
     - eco, failed
     - +24.5
     - 0
     - -0.8
     -
     -
     -
     -
     - :doc:`hold-eco`
   * - eco-2
     - before 4bdb720
     - final
     - +24.2
     - 0
     - +11.6
     - 0
     - 0
     - 5,195.3
     - 40,877
     - :doc:`hold-eco`
   * - full-3
     - before 4bdb720
     - gds
     - +19.9
     - 0
     - +12.2
     - 0
     - 0
     - 5,207.0
     - 41,157
     - :doc:`hold-eco`
   * - route-4
     - 4bdb720
     - route, failed
     - 
     - 
     - 
     - 1
     -
     - 5,139.3
     - 40,571
     - :doc:`global-route`
   * - so-trial
     - 6bf85d4
     - gds, sign-off
     - +31.9
     - 0
     - +11.9
     - 0
     - 0
     - 5,178.8
     - 41,095
     - :doc:`signoff`
   * - a0-1
     - bd326d7
     - gds
     - +23.1
     - 0
     - +12.0
     - 0
     - 0
     - 5,439.0
     - 43,063
     - :doc:`signoff`
   * - so-a0-1
     - bd326d7
     - sign-off
     - +33.5
     - 0
     - +12.3
     - 0
     - 0
     - 5,288.2
     - 37,892 placed
     - :doc:`signoff`
   * - rel-1
     - 4963338
     - clean rebuild, sign-off
     - +33.5
     - 0
     - +12.3
     - 0
     - 0
     - 5,288.2
     - 37,892 placed
     - :doc:`signoff`
   * - ir-1
     - f9c1668
     - sign-off, power and IR only
     - +33.5
     - 0
     - +12.3
     - 0
     - 0
     - 5,288.2
     - 37,892 placed
     - :doc:`ir-drop`
   * - a0-2
     - 744897d
     - gds
     - +33.9
     - 0
     - +12.5
     - 0
     - 0
     - 5,463.5
     - 43,345
     - :doc:`signoff`
   * - so-a0-2
     - 744897d
     - sign-off, mutants not run (the extra bench did not build)
     - +47.1
     - 0
     - +11.5
     - 0
     - 0
     - 5,312.7
     - 38,174 placed
     - :doc:`signoff`
   * - b0-1
     - 744897d with eco/
     - metal-only ECO to gds
     - +22.4
     - 0
     - +12.6
     - 0
     - 0
     - 5,463.5
     - 43,345
     - :doc:`eco-b0`
   * - so-a0-3
     - ecf09db (layout of 744897d)
     - sign-off, recorded
     - +47.1
     - 0
     - +11.5
     - 0
     - 0
     - 5,312.7
     - 38,174 placed
     - :doc:`signoff`
   * - so-b0-1
     - 9428e6d (A0 layout of 744897d with eco/)
     - B0 sign-off, recorded, open: frozen M1
     - +33.4
     - 0
     - +11.5
     - 0
     - 0
     - 5,312.7
     - 38,174 placed
     - :doc:`eco-b0`
   * - rel-2
     - b2beb63
     - clean rebuild of A0 and B0, release sign-off
     - +47.1 / +33.4
     - 0
     - +11.5
     - 0
     - 0
     - 5,312.7
     - 38,174 placed
     - :doc:`signoff`
   * - c-1
     - before 5d417ab
     - cts, stopped: scan enable net of 66 loads
     - +57.3 at placement
     - 0
     - 
     - 
     - 
     - 4,730 at floorplan
     - 31,621 synth
     - :doc:`compact-floorplan`
   * - c-2
     - before 5d417ab
     - global route, stopped: overflow 1 (M2)
     - +57.0
     - 0
     - +8.2
     - 1
     - 
     - 5,438.0
     - 42,535
     - :doc:`compact-floorplan`
   * - c-3
     - before 5d417ab
     - global route, stopped by the script
     - +33.6
     - 0
     - +8.1
     - 
     - 
     - 5,457.4
     - 42,667
     - :doc:`compact-floorplan`
   * - c-4
     - before 5d417ab
     - detailed route, stopped: 27 violations
     - +35.7
     - 0
     - +8.0
     - 0
     - 27
     - 5,446.9
     - 42,550
     - :doc:`compact-floorplan`
   * - c-5
     - before 5d417ab
     - global route, stopped: overflow 1 (M4)
     - +29.6
     - 0
     - +8.1
     - 1
     - 
     - 5,417.8
     - 42,052
     - :doc:`compact-floorplan`
   * - c-6
     - before 5d417ab
     - global route, stopped: overflow 1 (M6)
     - +51.4
     - 0
     - +8.1
     - 1
     - 
     - 5,461.8
     - 42,435
     - :doc:`compact-floorplan`
   * - c-7a
     - before 5d417ab, 4 threads
     - detailed route
     - +16.8
     - 0
     - +5.7
     - 0
     - 0
     - 5,462.6
     - 42,538
     - :doc:`compact-floorplan`
   * - c-7
     - before 5d417ab
     - GDS; rst_n left without its port buffer
     - +26.5
     - 0
     - +12.6
     - 0
     - 0
     - 5,510.6
     - 43,160
     - :doc:`compact-floorplan`
   * - c-8
     - 5d417ab
     - GDS
     - +26.0
     - 0
     - +12.6
     - 0
     - 0
     - 5,511.6
     - 43,170
     - :doc:`compact-floorplan`
   * - so-compact-1
     - 5d417ab (layout of c-8)
     - sign-off, failed only record (no row yet)
     - +35.5
     - 0
     - +12.4
     - 0
     - 0
     - 5,381.0
     - 38,691 placed
     - :doc:`compact-signoff`
   * - so-compact-2
     - 5d417ab (layout of c-8)
     - sign-off, recorded
     - +35.5
     - 0
     - +12.4
     - 0
     - 0
     - 5,381.0
     - 38,691 placed
     - :doc:`compact-signoff`
   * - rel-3
     - b70733d (release 1.1)
     - clean rebuild of A0, B0 and the compact derivative, release sign-off
     - +47.1 / +33.4 / +35.5
     - 0
     - +11.5 / +11.5 / +12.4
     - 0
     - 0
     - 5,312.7 / 5,312.7 / 5,381.0
     - 38,174 / 38,174 / 38,691 placed
     - :doc:`signoff`
   * - f-0
     - b560bf3 (A0's layout)
     - A0's routed database timed at 1,000 ps, no new layout
     - -77.1
     -
     - +12.5
     -
     -
     - 5,439.3
     - 43,063
     - :doc:`fast-closure`
   * - f-1
     - before dfefcdd
     - GDS; 1.0 GHz grade, LVT first in synthesis
     - +15.8
     - 0
     - +10.5
     - 0
     - 0
     - 5,522.0
     - 44,295
     - :doc:`fast-closure`
   * - st-1
     - before dfefcdd (layout of f-1)
     - sign-off, timing checks only
     - +27.7
     - 0
     - +9.9
     -
     -
     -
     -
     - :doc:`fast-closure`
   * - f-2
     - dfefcdd
     - GDS; 1.0 GHz grade, A0's synthesis order
     - +21.4
     - 0
     - +11.2
     - 0
     - 0
     - 5,489.0
     - 43,405
     - :doc:`fast-closure`
   * - st-2
     - dfefcdd (layout of f-2)
     - sign-off, timing checks only
     - +28.6
     - 0
     - +10.7
     -
     -
     -
     -
     - :doc:`fast-closure`
   * - fb-1
     - dfefcdd
     - sign-off, lock, design and bench on A0's RTL at 1.0 ns: bench failed (run random 10)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`fast-signoff`
   * - f-3
     - 979f4cd
     - GDS; 1.0 GHz grade with the cell output patch
     - +24.8
     - 0
     - +12.9
     - 0
     - 0
     - 5,439.1
     - 43,032
     - :doc:`fast-closure`
   * - so-fast-1
     - 979f4cd (layout of f-3)
     - sign-off, recorded
     - +32.9
     - 0
     - +11.3
     - 0
     - 0
     - 5,288.3
     - 37,861 placed
     - :doc:`fast-signoff`
   * - rel-4
     - f6a124f (release 1.2)
     - clean rebuild of A0, B0, the compact derivative and the 1.0 GHz grade, release sign-off
     - +47.1 / +33.4 / +35.5 / +32.9
     - 0
     - +11.5 / +11.5 / +12.4 / +11.3
     - 0
     - 0
     - 5,312.7 / 5,312.7 / 5,381.0 / 5,288.3
     - 38,174 / 38,174 / 38,691 / 37,861 placed
     - :doc:`signoff`
   * - mu-a0
     - ced8177 (RTL of so-a0-3)
     - sign-off, mutants check alone: 28 of 30 and 19 of 20, survivors named in the record
     -
     -
     -
     -
     -
     -
     -
     - :doc:`signoff`
   * - mu-b0
     - ced8177 (RTL of so-b0-1)
     - sign-off, mutants check alone: 28 of 30 and 19 of 20, survivors named in the record
     -
     -
     -
     -
     -
     -
     -
     - :doc:`eco-b0`
   * - mu-compact
     - ced8177 (RTL of so-compact-2)
     - sign-off, mutants check alone: 28 of 30 and 19 of 20, survivors named in the record
     -
     -
     -
     -
     -
     -
     -
     - :doc:`compact-signoff`
   * - mu-fast
     - ced8177 (RTL of so-fast-1)
     - sign-off, mutants check alone: 28 of 30 and 19 of 20, survivors named in the record
     -
     -
     -
     -
     -
     -
     -
     - :doc:`fast-signoff`
   * - b1-1
     - before 03efbb2 (B0's layout, eco/)
     - metal-only ECO on B0 to GDS, reset_early_n from the flop's QN
     - +22.4
     - 0
     - +12.6
     - 0
     - 0
     - 5,463.5
     - 43,345
     - :doc:`eco-b1`
   * - b1-2
     - 03efbb2 (B0's layout, eco/)
     - metal-only ECO on B0 to GDS, reset_early_n from its nearest copy
     - +22.4
     - 0
     - +12.6
     - 0
     - 0
     - 5,463.5
     - 43,345
     - :doc:`eco-b1`
   * - so-b1-1
     - 16b6c26 (layout of b1-2)
     - B1 sign-off, recorded, failed: frozen M1 (not yet pending)
     - +33.4
     - 0
     - +11.5
     - 0
     - 0
     - 5,312.7
     - 38,174 placed
     - :doc:`eco-b1`
   * - so-b1-2
     - 33b8794 (layout of b1-2)
     - B1 sign-off, recorded, open: frozen M1
     - +33.4
     - 0
     - +11.5
     - 0
     - 0
     - 5,312.7
     - 38,174 placed
     - :doc:`eco-b1`
   * - rel-5
     - 4c6bddd (release 1.3)
     - clean rebuild of A0, B0, B1, the compact derivative and the 1.0 GHz grade, release sign-off
     - +47.1 / +33.4 / +33.4 / +35.5 / +32.9
     - 0
     - +11.5 / +11.5 / +11.5 / +12.4 / +11.3
     - 0
     - 0
     - 5,312.7 / 5,312.7 / 5,312.7 / 5,381.0 / 5,288.3
     - 38,174 / 38,174 / 38,174 / 38,691 / 37,861 placed
     - :doc:`signoff`
   * - drc-b1-1 to 12
     - 3476e40 (layout of b1-2)
     - sign-off, DRC alone, seeds 1 to 12: PASS in each
     -
     -
     -
     -
     - 0
     -
     -
     - :doc:`drc-draws`
   * - rel-6
     - 4c6bddd (release 1.3)
     - clean build of A0, B0, B1, the compact derivative and the grade to GDS with their syntheses, at 8 threads, in
       235 s: the checksums of ``runs/release-1.3.sha256``
     -
     -
     -
     -
     -
     -
     -
     - :doc:`12k-signoff`
   * - k-1
     - b7e8a76 (RTL of df55130)
     - 12K derivative, own floorplan at 48%, to GDS
     - +25.5
     - 0
     - +10.3
     - 0
     - 0
     - 5,081.1
     - 39,412
     - :doc:`12k-floorplan`
   * - so-12k-p1
     - b7e8a76 (layout of k-1)
     - 12K derivative sign-off, logic, layout and timing groups only: 19 passed
     - +22.3
     - 0
     - +10.6
     - 0
     -
     - 4,953.7
     - 29,051 synth
     - :doc:`12k-signoff`
   * - so-12k-1
     - c2c82f4 (layout of k-1)
     - 12K derivative sign-off, recorded: SIGNOFF PASS, 28 checks
     - +22.3
     - 0
     - +10.6
     - 0
     - 0
     - 4,953.7
     - 29,051 synth
     - :doc:`12k-signoff`
   * - rel-7
     - c5794b3 (release 1.4)
     - clean rebuild of A0, B0, B1, the compact derivative, the 1.0 GHz grade and the 12K derivative, comparison with
       release 1.3, release sign-off
     - +47.1 / +33.4 / +33.4 / +35.5 / +32.9 / +22.3
     - 0
     - +11.5 / +11.5 / +11.5 / +12.4 / +11.3 / +10.6
     - 0
     - 0
     - 5,312.7 / 5,312.7 / 5,312.7 / 5,381.0 / 5,288.3 / 4,953.7
     - as recorded
     - :doc:`signoff`
   * - mu-12k-1
     - 69e4da0 and the tick window of the epochs run (RTL of so-12k-1)
     - sign-off, mutants check alone: 29 of 30 and 20 of 20, survivor 4 named in the record
     -
     -
     -
     -
     -
     -
     -
     - :doc:`12k-signoff`
   * - c0-1
     - 93b0639 (ECO on B1's routed database of b1-2)
     - C0: counters synthesized alone at 600 ps, added in free sites with every B1 cell held, repair stage with hold
       to 5 ps on B1's endpoints and 30 ps on the counters'; clock skew 59.6 ps, clock pin slew 59.1 ps at SS in the
       flow's report
     - +10.7 flow
     - 0
     - +12.2 flow
     - 0
     - 0
     - 5,511.7
     - 1,508 added
     - :doc:`eco-c0`
   * - so-c0-p1, so-c0-p2, so-c0-p3
     - 69e4da0 to 93b0639
     - partial sign-offs of C0 while the ECO was settled (slack, frozen, equivalence, electrical, clocks, bench): the
       first read 43 ps less hold at FF than the flow, then a bench build without ``bind``
     -
     -
     -
     -
     -
     -
     -
     - :doc:`eco-c0`
   * - so-c0-1
     - 93b0639 (layout of c0-1)
     - C0 sign-off, recorded: SIGNOFF PASS, 29 checks
     - +24.0
     - 0
     - +11.6
     - 0
     - 0
     - 5,511.7
     - 32,623 synth
     - :doc:`eco-c0`
   * - so-12k-2
     - 5c666ee (layout of k-1)
     - 12K derivative sign-off, recorded again with the tick window phase: SIGNOFF PASS, 28 checks, 29 of 30 mutants
     - +22.3
     - 0
     - +10.6
     - 0
     - 0
     - 4,953.7
     - 29,051 synth
     - :doc:`12k-signoff`
   * - rel-8
     - 2d0bf82 (release 1.5)
     - clean rebuild of A0, B0, B1, the compact derivative, the 1.0 GHz grade, the 12K derivative and C0,
       comparison with release 1.4, release sign-off
     - +47.1 / +33.4 / +33.4 / +35.5 / +32.9 / +22.3 / +24.0
     - 0
     - +11.5 / +11.5 / +11.5 / +12.4 / +11.3 / +10.6 / +11.6
     - 0
     - 0
     - 5,312.7 / 5,312.7 / 5,312.7 / 5,381.0 / 5,288.3 / 4,953.7 / 5,511.7
     - as recorded
     - :doc:`signoff`
   * - t-0
     - ee56560 (layouts of f-3 and c0-1)
     - timing only: the 1.0 GHz grade's and C0's routed databases timed at 888 ps
     - -87.2 / -214.7
     -
     -
     -
     -
     -
     -
     - :doc:`terabit-closure`
   * - t-1
     - 1cd16c7 without the two cell levers
     - GDS; terabit grade, C0's RTL synthesized for 888 ps with A0's settings
     - -23.3
     - -410.5
     - +12.2
     - 0
     - 0
     - 5,674.2
     - 45,179
     - :doc:`terabit-closure`
   * - st-t1
     - (layout of t-1)
     - sign-off, timing checks only
     - -24.4
     - -426
     - +11.6
     -
     -
     -
     -
     - :doc:`terabit-closure`
   * - t-2a
     - 1cd16c7 without SLVT repair
     - GDS; LVT clock gates behind ``cell_ready``
     - +0.5
     - 0
     - +12.2
     - 0
     - 0
     - 5,696.1
     - 44,920
     - :doc:`terabit-closure`
   * - t-2c
     - 1cd16c7 without the LVT port gates, 4 threads
     - GDS; SLVT allowed in repair
     - +5.0
     - 0
     - +11.5
     - 0
     - 0
     - 5,638.8
     - 44,985
     - :doc:`terabit-closure`
   * - t-2b
     - 1cd16c7
     - GDS; terabit grade with both levers
     - +16.4
     - 0
     - +12.2
     - 0
     - 0
     - 5,623.6
     - 44,859
     - :doc:`terabit-closure`
   * - st-t2b
     - 1cd16c7 (layout of t-2b)
     - sign-off, timing checks only
     - +24.4
     - 0
     - +11.8
     -
     -
     -
     -
     - :doc:`terabit-closure`
   * - so-tb-1
     - 1cd16c7 (layout of t-2b)
     - terabit grade sign-off, recorded: SIGNOFF PASS, 28 checks
     - +24.4
     - 0
     - +11.8
     - 0
     - 0
     - 5,472.8
     - 32,805 synth
     - :doc:`terabit-signoff`
   * - rel-9
     - 5158f55 (release 1.6)
     - clean rebuild of all eight designs, comparison with release 1.5, release sign-off
     - +47.1 / +33.4 / +33.4 / +35.5 / +32.9 / +22.3 / +24.0 / +24.4
     - 0
     - +11.5 / +11.5 / +11.5 / +12.4 / +11.3 / +10.6 / +11.6 / +11.8
     - 0
     - 0
     - as recorded
     - as recorded
     - :doc:`signoff`
