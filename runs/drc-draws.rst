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

on the layouts of runs a0-2 (A0), b0-1 (B0) and c-8 (the compact derivative). Seed 0 is the draw of each whole
sign-off (so-a0-3, so-b0-1, so-compact-2), which passed. A draw takes 16 to 31 minutes at 3 or 4 jobs.

.. list-table:: Further draws
   :header-rows: 1

   * - die
     - seeds run
     - result
     - seeds not yet run
   * - A0
     - 1 to 4
     - PASS each, 0 violations beyond the stock rules
     - 5 to 12
   * - B0
     - 1 to 3
     - PASS each, 0 violations beyond the stock rules
     - 4 to 12
   * - compact derivative
     - none
     -
     - 1 to 12

A draw that had failed would have been fixed at its cause in the layout. None failed. The windows of low wire
density, over the macros' cores and along the die's edges, are drawn least often, so even twelve draws may leave
some of them unjudged, and we have no way to count them from the reports.
