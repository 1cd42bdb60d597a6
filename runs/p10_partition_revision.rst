Partition rebuilt on the revised request port
=============================================

Run P10 rebuilds the partition from synthesis (``make partition-grt``, twelve threads, commit 892f57a for the partition's RTL and constraints) on a new build machine, whose build folder started empty. Against P9 it changes two things, and nothing in the flow's settings, floorplan or grid:

- the ECC channel's request port judges a request that stays in stage 2 on the next cycle's room and waits (Design review, R35);
- the SDC derates the macros' setup and hold times as well as their delays, which the flow's sessions take as 1.5 for setup and 1.1 for hold (R39).

The detailed route had not ended when the work stopped, so nothing here is routed, finished or signed off.

Stages
------

.. list-table:: Stage times and repair against run P9
   :header-rows: 1

   * - figure
     - P9
     - P10
   * - synthesis to global route
     - 1 hour 56 minutes
     - 2 hours 3 minutes, beside bench, mutation and proof runs
   * - synthesis, and floorplan with macros, taps and grid
     - not recorded
     - 6 and 4.6 min
   * - global placement, resizing, detailed placement
     - 23, 7 and 8 min
     - 17, 7 and 8 min
   * - clock-tree stage
     - 28 min
     - 38 min, beside mutation and proof runs
   * - endpoints under the 10 ps hold margin after the tree, and hold buffers there
     - 4,453 and 271
     - 4,405 and 381
   * - global-route stage, with its repair and the slew hook
     - 35 min
     - 38 min
   * - endpoints under the hold margin after global routing, and hold buffers there
     - 222 and 222
     - 348 and 349
   * - slew misses on the global routes before the hook, and after it
     - 127 and 0
     - 44 and 0
   * - overflow after global routing
     - none on any layer
     - none on any layer
   * - cells and macros after global routing (before the hook)
     - 28,628 um2, 48.9% of the core
     - 28,806 um2, 49.2% of the core

Synthesis gives 25,068 um2 of cells and macros, and the global route 1,326,371 um of wire. The global-route repair inserted 150 setup buffers. The tree stage inserted 110 more hold buffers than P9's, and the global-route stage 127 more. The flow's sessions now hold the macros' inputs to 55 ps of hold time in place of 50 ps; how many of the extra buffers stand at macro inputs was not counted.

Timing at global route
----------------------

The repair after the tree began at -245.3 ps (1,735 endpoints) and ended at +0.42 ps. The repair at global route found 856 endpoints under 0, ended at +0.06 ps, and the stage report then reads -0.36 ps at one endpoint. The hook's slew repair then took it to -4.93 ps, with hold at +10.0 ps::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          6592115       1891269           28.69%             0 /  0 /  0
    post_grt_repair: slew misses on the global routes: 44 before, 0 after repair_design, 0 after 0 stronger drivers and 0 buffers of their own
    worst slack max -4.93
    worst slack min 10.00

That is within the gate for detailed routing (no overflow, setup no worse than -20 ps, hold met). The worst path of the stage report runs from ``u_ch0/u_pcache/dirty_q[137]`` through the 256-way pick of the candidate's dirty bit, the write-back reservation and the room comparisons to ``u_ch0/req_ready``, the path that the request port's prediction lengthened. The threshold-voltage ECO after the route is there for a miss of this size, as on P9.

.. image:: pictures/p10_iecc_ecc_grt.png

The picture shows P10's global-route database with the supply straps hidden. The placement is P9's in its shape.

Early IR estimate
-----------------

``make ir-partition PARTITION_CORES=2`` on P10's detailed placement, beside the detailed route::

    early_ir: 54351 via stacks from M2 up
    early_ir: iecc_ecc cells 123.70 mW, macros and blocks 35.20 mW, total 158.90 mW
    early_ir: iecc_ecc VDD_ECC worst drop 9.32 mV, 1.331% of 0.70 V, over 2040 source points
    early_ir: iecc_ecc VSS worst drop 9.51 mV, 1.359% of 0.70 V, over 1972 source points
    early_ir: FAIL

It misses the 1.2% limit by more than P8's estimate did (1.302% and 1.206%), with the worst point among channel 1's cells near x = 260 um, y = 111 um, where P8 had one of its two encoder peaks. The grid and the via stacks are P8's; the assumed cell power rose from 120.6 mW to 123.7 mW. Sign-off's drop on the workload, which this estimate stands ahead of, passed on P9 at 0.99% and 1.02%, and has not run on P10.

Restart of the detailed route
-----------------------------

The first start of ``make partition-route`` synthesized the partition again, because its stage list read every file in rtl/ and the shell's sources had changed after the partition's synthesis. The rerun's databases matched the first run's in every checksum up to the pin placement (``1_synth`` 4710c098f521ec1d796f to ``3_2_place_iop`` 15b91c4bc75ca3025d77), so it was stopped in global placement, the later stages' results were given newer dates in their own order, and the route started again 17 minutes after the first start. The partition's configuration now names only the partition's sources, so a change of the shell no longer dates its stages. A synthesis with the new list in a folder of its own gave the same netlist and the same ``1_synth`` checksum (4710c098f521ec1d796f).

Detailed route, first iterations
---------------------------------

``make partition-route`` ran on twelve threads, beside a CI run on six threads for its first hour. Its first iteration ended at 43,004 violations (P9: 43,170) in 1 hour 13 minutes (P9: 55 minutes), at a peak of 46.7 GB, and its snapshot is ``build/flow/iecc_ecc/route_snapshots/pass1/drt_iter0.odb``::

    [INFO DRT-0199]   Number of violations = 43004.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1826     91    508     52   1171     99    885     10    104      1     22
    eolKeepOut           0  10092      0    958      0   1755      0    300      0     57      0      0
    [INFO DRT-0267] cpu time = 13:44:29, elapsed time = 01:13:33, memory = 42979.53 (MB), peak = 46722.99 (MB)

The router's memory then stood at 47 GB with up to 1.5 GB in swap, and its second iteration was at 60% (22,389 violations) after 72 minutes when the work stopped. The route is to go on from the snapshot with ``make partition-route-resume ROUTE_RESUME_FROM=build/flow/iecc_ecc/route_snapshots/pass1/drt_iter0.odb ROUTE_PASS=2`` on this build folder, or from synthesis on a new one.

Not run
-------

The detailed route, the finish, the ECO on sign-off's parasitics, sign-off and the project's checks on the layout have not run. The top level has not been rebuilt on P10.
