Top level routed on the partition's tree-stage views
====================================================

Run T3 takes the top level ``iecc`` from synthesis into detailed routing on the partition's abstract and timing views written from run P6's database after the clock tree (``make views PARTITION_STAGE=4_cts``, then ``make top-route PARTITION_STAGE=4_cts``), with the flow of commit 4af15c2. It started from the tree stage rather than global routing so that the top could run beside the partition's global routing, which took almost two hours in P6.

The partition's abstract is the same from the tree stage on: it obstructs M1 to M7 over the partition's whole area, and the pins are placed in the floorplan. A top routed on these views therefore stands for the final partition, and ``make top-refinish`` redoes only its fill, final report and GDS once the final views exist. Its timing must then be judged again, because the views from the tree stage give the partition's clock insertion and output delays before global routing.

.. image:: pictures/t3_iecc_grt.png
   :width: 600

The picture shows the top after global routing: the always-on strip along the north edge with its port slices, its pins above it, and the partition below as one block under the top's power straps.

Synthesis to global routing ran on four threads beside P6. Detailed routing was started on four threads, stopped after 35 minutes at 70% of its first iteration, and started again on ten threads once P6 no longer needed the machine.

.. list-table:: Top-level figures of run T3
   :header-rows: 1

   * - figure
     - value
   * - setup WNS and TNS at SS after detailed placement
     - -68.5 ps and -9.30 ns, worst from the ``scan_en`` port, which every sign-off mode holds constant; -10.5 ps on the worst path from the partition
   * - partition's clock pin after the tree
     - on ``delaynet_20_clk``: the partition's registers at 334.6 ps (pin 84.0 ps and the view's insertion of 250.6 ps) against the top registers' mean of 327.4 ps (SS)
   * - hold repair after the tree (margin 20 ps)
     - 7,302 buffers, +20.0 ps; setup -104.6 ps, only at ``u_ecc/scan_en``
   * - global route
     - no overflow, 21.06% of the resources used, 234,825 um of wire; 133 more hold buffers; setup -117.4 ps at ``u_ecc/scan_en``
   * - detailed route, ten threads
     - first iteration 23 min (3 h 13 min of processor time), 11,429 violations; second 33 min, 2,019; third 27 min, 1,583; peak memory 13.2 GB
   * - stage times
     - synthesis 2 min, floorplan 12 min, placement 11 min, clock tree 9 min, global route 14 min (four threads, beside P6)

The first iteration's violations, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    121      0     81      0      4      0     12      0
    EOL                  0    390      0    167      0     64      0      5      0      0      0      0
    Metal Spacing      339    216      0   1571      0    167      0     38      0      5      0      0
    Recheck              9   1887      0   1357      0    331      0     32      0      8      0      1
    Short                0    975     47    254      7    157     12     65      1     17      3      8
    eolKeepOut           0   2250      0    533      0    277      0     18      0      0      0      0

Detailed routing was in its fourth iteration at the stop, so this run has no routed database. T2's routing of a netlist from the same RTL, on the partition's global-route views and six threads, ended at 0 violations in 92 minutes, while T3's stood at 1,583 after 83 minutes on ten threads. Each iteration here took 3 to 4.5 hours of processor time for 181,000 um of wire, far above what the flow's notes give for blocks of this size. Neither difference was looked into.

Not done in this run, for lack of time: the end of detailed routing, the final report, ``signoff --only timing,layout``, the comparison of sign-off's slews with the flow's on T2's 132 misses, and a trial of the ECO stage on sign-off's parasitics.
