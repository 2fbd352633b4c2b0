DRC draws
=========

Sign-off's DRC runs the flow's KLayout deck on a sample of the die's 10 um windows: 54 of A0's 266 (and B0's),
45 of the compact derivative's 221. The draw favours windows that hold more signal wire, and ``--seed`` draws
others. The report names how many windows a draw took, but not which, so we cannot tell when every window has been
judged. Each die therefore gets at least twelve further draws, each a run of its own:

.. code-block:: text

   signoff run signoff/crq.toml --only drc --seed N -j 3 --out build/signoff/drc-a0-N
   signoff run signoff/crq_b0.toml --only drc --seed N -j 3 --out build/signoff/drc-b0-N
   signoff run signoff/crq_compact.toml --only drc --seed N -j 3 --out build/signoff/drc-compact-N

on the layouts of runs a0-2 (A0), b0-1 (B0) and c-8 (the compact derivative), the same ones that release 1.1
rebuilt. The 1.0 GHz grade's layout of run f-3 got the same twelve draws with
``signoff run signoff/crq_fast.toml --only drc --seed N -j 3 --out build/signoff/drc-fast-N``, two side by side
at 3 jobs each, partly beside the release 1.2 rebuild, each taking 20 to 34 minutes. Seed 0 is the draw of each whole sign-off (so-a0-3, so-b0-1, so-compact-2), which passed. Seed 1 of A0
ran at 4 jobs, every other draw at 3, up to six side by side, and each took 16 to 32 minutes.

.. list-table:: Further draws
   :header-rows: 1

   * - die
     - seeds
     - windows a draw
     - result
   * - A0
     - 1 to 12
     - 54 of 266
     - PASS in each, no violation beyond the rules that stock blocks break
   * - B0
     - 1 to 12
     - 54 of 266
     - PASS in each, no violation beyond the rules that stock blocks break
   * - compact derivative
     - 1 to 12
     - 45 of 221
     - PASS in each, no violation beyond the rules that stock blocks break
   * - 1.0 GHz grade
     - 1 to 12
     - 54 of 266
     - PASS in each, no violation beyond the rules that stock blocks break
   * - B1
     - 1 to 12
     - 54 of 266
     - PASS in each, no violation beyond the rules that stock blocks break
   * - 12K derivative
     - 1 to 12
     - 45 of 221
     - PASS in each, no violation beyond the rules that stock blocks break

.. code-block:: text

   signoff run signoff/crq_compact.toml --only drc --seed 12 -j 3 --out build/signoff/drc-compact-12
   PASS  drc          3 of 3 items passed, 1387 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 45 of the die's 221 windows; --seed draws others

B1's layout of run b1-2 got the same twelve draws with ``signoff run signoff/crq_b1.toml --only drc --seed N -j 3
--out build/signoff/drc-b1-N``, four side by side at 3 jobs each, after the release 1.3 rebuild, each taking 561 to
673 s. Its last draw:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 673 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 54 of the die's 266 windows; --seed draws others
           note: 58466 markers lie in 15 rules that stock blocks break too, and are not judged

No draw failed, so nothing was fixed. The windows of low wire density, over the macros' cores and along the die's
edges, are drawn least often, so even thirteen draws with seed 0 may leave some of them unjudged, and the reports
do not let us count them. The macros are black boxes, so the deck sees only their pins there in any case.

The grade's last draw, as the run printed it:

.. code-block:: text

   signoff run signoff/crq_fast.toml --only drc --seed 12 -j 3 --out build/signoff/drc-fast-12
   PASS  drc          3 of 3 items passed, 1712 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 54 of the die's 266 windows; --seed draws others

The 12K derivative's layout of run k-1 got the same twelve draws with ``signoff run signoff/crq_12k.toml --only drc
--seed N -j 3 --out build/signoff/drc-12k-N``, two side by side at 3 jobs each, beside the release 1.4 rebuild
(run rel-7) and then alone, each taking 534 to 857 s. Its last draw:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 533 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 45 of the die's 221 windows; --seed draws others
           note: 50689 markers lie in 15 rules that stock blocks break too, and are not judged

