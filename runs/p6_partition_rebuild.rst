Partition rebuilt to global routing, and where its time goes
=============================================================

Run P6 is the third build of the partition on the frozen RTL (commit 9896b8c), on a new build machine with the flow of commit 4af15c2, on eight threads (``make partition-grt NUM_CORES=8``). It reproduced run P5 to the last digit at every stage it reached, so P5's record and picture stand for its layout. It was stopped after global routing, because detailed routing (three to four hours on eight threads, by P5) could not end before this run's stop.

.. list-table:: Figures of run P6, equal to run P5's
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS after detailed placement
     - -20.55 ps
   * - after the clock-tree stage's repair
     - setup +0.11 ps, hold -27.22 ps, 914 hold buffers (RSZ-0064)
   * - global route
     - no overflow, 30.90% of the resources used, 1,378,098 um of wire
   * - after the global-route stage's repair
     - 1,115 hold buffers, hold +20.0 ps at the repair's end

The run took 4 hours 34 minutes from synthesis to the global-route database. For the first 84 minutes a clean-clone CI run shared the machine. Two repairs take most of it, and in both the hold repair stops improving long before it ends.

.. list-table:: Stage and step times of run P6 (eight threads)
   :header-rows: 1

   * - stage or step
     - time
   * - synthesis
     - 8 min
   * - floorplan
     - 7 min
   * - placement (global placement 17 min, resizing 8 min, detailed placement 11 min)
     - 38 min
   * - clock tree, of which ``repair_timing`` after the tree
     - 102 min, of which 84 min
   * - global route: pin access, routing, ``repair_design``, ``repair_timing``
     - 115 min: 18, 8, 8 and 72 min

After the tree, the hold repair found 22,520 endpoints under the 20 ps margin. Its TNS fell from -90.1 ns to -108 ps by about iteration 5,500 and then did not move for the remaining 17,000 iterations, with the worst endpoint at -31.6 ps on a scan input, while buffers were inserted and taken out again. At global routing the same happened after about iteration 400 of 1,360 (TNS -468 ps, worst -30.2 ps on a scan input); there each iteration also routes the change again, about 2.6 s each. The repair's table, read from ``4_1_cts.log``::

    Iteration   Buffers     WNS       TNS
          990      1934   -34.425   -50988.934
         1990       141   -31.631   -26759.574
         4990      1644   -31.631     -780.042
         5990      2615   -31.631     -108.495
        21990       495   -31.631     -108.495
        final       914   -27.218      -83.450

A trial of the tree stage with the repair capped at 6,000 iterations (``repair_timing -max_iterations``) ran beside the top's routing on four threads. It was stopped after 50 minutes, at hold iteration 3,050 (WNS -31.6 ps, TNS -12.4 ns), to free the machine, so its outcome is not known and the cap is not in the flow.

Not done in this run: detailed routing, fill, GDS, the partition's final views and its whole sign-off run. With the times above, a rebuild of both levels and their sign-off from a clean checkout does not fit in one working session of eight hours; the repair stalls above and the detailed route's eight threads are the first things to cut.
