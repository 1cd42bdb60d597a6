Partition rebuilt for its electrical misses
===========================================

Run P9 rebuilds the partition from synthesis (``make partition-grt FLOW_VARIANT=p9``, twelve threads, the flow of commit 8999bd2) to carry the cells that E1's electrical check misses and that the routed ECO could not add (runs/e1_eco_closure.rst). It is built in a variant of its own, so that E1 stays the build's final partition until P9 is routed and judged. Against P8 it changes three things:

- the stitch's buffer at each scan output's port, between the ``scan_en`` gate and the port (``scripts/scan_stitch.tcl``, since run T6);
- a fixed hold delay (``HB3xp67``) after each scan input's buffer, which the stitch places beside the chain's first flop;
- the slew repair after the global-route stage (``scripts/post_grt_repair.tcl``, Design review R33).

RTL, floorplan, grid, placement settings and the tree are as in P8. The run stopped at global routing; its detailed route is the next step.

Stages
------

.. list-table:: Stage times and hold repair against run P8
   :header-rows: 1

   * - figure
     - P8
     - P9
   * - synthesis to global route
     - about 2 hours
     - 1 hour 56 minutes, beside sign-off runs and a CI run
   * - global placement, resizing, detailed placement
     - 21, 8 and 9 min
     - 23, 7 and 8 min
   * - clock-tree stage
     - 26 min
     - 28 min
   * - endpoints under the 10 ps hold margin after the tree, and hold buffers there
     - 4,290 and 214
     - 4,453 and 271
   * - global-route stage
     - 45 min
     - 35 min, of which 8 min of pin access, 2 min of routing, 11 min of timing repair and 3.5 min of the new hook
   * - endpoints under the hold margin after global routing, and hold buffers there
     - 489 and 612
     - 222 and 222
   * - overflow after global routing
     - none on any layer
     - none on any layer
   * - cells and macros after global routing
     - 28,651 um2, 48.9% of the core
     - 28,628 um2, 48.9% of the core

The stitch log shows the 24 chains as in P8 (22,086 scan flops, 289 clock groups, 920 flops in chain 0), and the database holds the 24 delay cells.

Slew
----

.. list-table:: Pins over the 320 ps slew limit by the flow's own reports
   :header-rows: 1

   * - stage
     - P8
     - P9
   * - after the tree
     - 0
     - 0
   * - global route, after its timing repair (the flow's stage report)
     - 152
     - 127
   * - global route, after the new hook
     - (no hook)
     - 0
   * - final database
     - 46 (E1 by sign-off: 46 at SS, 17 at FF)
     - not yet routed

The hook's log::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 9 buffers in 6 nets.
    post_grt_repair: slew misses on the global routes: 127 before, 0 after repair_design, 0 after 0 stronger drivers and 0 buffers of their own
    worst slack max -16.60
    worst slack min 10.02

Unlike T6's, the partition's misses after the stage's timing repair all lie on nets that repair_design sees, so the fallback of stronger drivers and single buffers had nothing to do, and the incremental global route ended without a congestion warning.

Timing at global route
----------------------

The stage's own repair ended with setup at +0.11 ps and hold at +10.0 ps; its report after power recovery reads -6.62 ps of setup (TNS -7.16 ps). The hook's 9 buffers then took setup to -16.6 ps at SS, by the flow's estimate from the global routes, and left hold at +10.0 ps. That is within the gate for detailed routing (no overflow, setup no worse than -20 ps, hold met). The threshold-voltage ECO after the route is there for the rest, as on E1, where 16 swaps took -15.8 ps to +5.1 ps.

.. image:: pictures/p9_iecc_ecc_grt.png

The picture shows P9's global-route database with the supply straps hidden. The placement is P8's in its shape: the channels' logic under the north pins and around the macro pairs on the south edge, and the middle of the die nearly empty.

Not run
-------

Detailed routing, finishing, views, sign-off and the project's checks. P8's detailed route took 5 hours 7 minutes on twelve threads with the machine's memory full, so it did not fit beside this session's sign-off runs. The route starts from ``5_1_grt.odb`` of the variant, and ``make partition-route-resume FLOW_VARIANT=p9`` goes on from its snapshots.
