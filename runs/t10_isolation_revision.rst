Both levels on the revised isolation logic
==========================================

Runs P11 and T10 build both levels from synthesis at commit d6bba70, on a new build machine whose build folder started empty. The commit holds the request port closed with ``ECC_EN`` cleared under isolation while the partition still holds work from before isolation (Design review, R42). The shell judges that work on the partition's idle flag in the last cycle before the clamps close, and that flag now shows the same cycle, so the partition's RTL changed as well, though not its ports. The top's flow also repairs the long nets after global routing to 288 ps, 10% inside the 320 ps slew limit, for the slew miss of run T9.

P11 is the partition from synthesis to global route (``make partition-grt``, twelve threads). Its detailed route took about eight hours on P10 (1 h 14 min to 1 h 39 min for the first iteration, 2 h 30 min for the second, 4 h 17 min for the stepped resume), more than a session, so it was not started. T10 is the top from synthesis to detailed route on P11's tree-stage views (``make views PARTITION_STAGE=4_cts``, then ``make top-route PARTITION_STAGE=4_cts NUM_CORES=12``), to show the revised shell routed, followed by the flow's fill and final report (the flow's ``do-finish``). Its GDS needs the partition's GDS and was not made. Neither level is signed off, and every timing figure below rests on the partition's tree-stage or global-route estimates and on the typical-only SRAM views, so all are estimates.

Partition to global route (P11)
-------------------------------

A first start was stopped in the tree stage when the partition's idle flag changed, and the build started again from synthesis. The second start ran alone apart from testbench and sign-off function runs.

.. list-table:: Stage times of P11 against run P10
   :header-rows: 1

   * - figure
     - P10
     - P11
   * - synthesis, and floorplan with macros, taps and grid
     - 6 and 4.6 min
     - 4.0 and 3.6 min
   * - global placement, resizing, detailed placement
     - 17, 7 and 8 min
     - 15.5, 5.8 and 6.1 min
   * - clock-tree stage
     - 38 min
     - 22.8 min
   * - global-route stage, with its repair and the slew hook
     - 38 min
     - 33.3 min (5.2 GB)
   * - hold buffers after the tree, and at global route
     - 381 and 349
     - 16 and 713
   * - slew misses on the global routes before the hook, and after it
     - 44 and 0
     - 0 and 0
   * - overflow after global routing
     - none on any layer
     - none on any layer
   * - cells and macros after global routing
     - 28,806 um2, 49.2% of the core
     - 28,799 um2, 49% of the core

Synthesis gives 25,087 um2 of cells and macros (P10: 25,068), and the global route 1,320,970 um of wire. The worst path of every stage report before global routing runs from ``scan_en`` to ``scan_out`` through the scan-out gates (-454 ps after detailed placement), because the flow's constraints leave ``scan_en`` free and budget both ports at 600 ps; sign-off holds ``scan_en`` constant. The worst register path after detailed placement misses by 2.49 ps, into channel 0's merge-mask macro. The repair after the tree ended at setup -4.96 ps and hold -3.26 ps with 16 hold buffers, and the repair at global route placed 713 hold buffers::

    post_grt_repair: slew misses on the global routes: 0 before, 0 after repair_design, 0 after 0 stronger drivers and 0 buffers of their own
    worst slack max -1.41
    worst slack min 8.71

That is within the gate for detailed routing (no overflow, setup no worse than -20 ps, hold met).

.. image:: pictures/p11_iecc_ecc_grt.png

The picture shows P11's global-route database with the supply straps hidden (``scripts/layout_picture.tcl``). The placement has P10's shape.

Top on the partition's tree-stage views (T10)
---------------------------------------------

.. list-table:: Stage times of T10 (twelve threads)
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 51 s
     - 0.8 GB
   * - floorplan with the partition, taps and grid
     - 3 min 43 s
     - 0.9 GB
   * - global placement, with the pins' placement
     - 2 min 26 s
     - 1.4 GB
   * - resize and detailed placement
     - 2 min 52 s
     - 1.1 GB
   * - clock tree and its repair
     - 2 min 51 s
     - 1.3 GB
   * - global route and the slew repair
     - 4 min 11 s
     - 1.8 GB
   * - detailed route
     - 53 min 40 s
     - 14.5 GB
   * - fill and final report
     - 4 min
     - 2.0 GB

The tree stage found 3,236 endpoints under the 10 ps hold margin and placed 2,360 hold buffers, and the global-route stage 112 more. Global routing left no overflow on any layer, with 225,853 um of wire. The slew hook judged the long nets against 288 ps::

    post_grt_repair: long nets judged against 288 ps, 44 misses
    post_grt_repair: slew misses on the global routes: 70 before, 44 after repair_design, 0 after 11 stronger drivers and 11 buffers of their own
    worst slack max -80.08
    worst slack min 10.00

The stage's worst setup path runs from ``scan_en`` into the partition, on the flow's constraints with ``scan_en`` free. T8 read -12.94 ps there on P10's global-route views, and the tree-stage view's scan-enable arcs are longer. ``scripts/timing_paths.tcl`` on the global-route database at SS, with the propagated tree and each of sign-off's mode SDCs (placement parasitics), finds no failing setup endpoint: ``ecc_on`` +3.49 ps, from the partition's ``scan_out[4]`` through its clamp to ``scan_out[10]``, where the tree-stage view gives the partition 621 ps from clock to output; ``ecc_off`` +242.80 ps; ``shift`` no failing endpoint. The script's hold figure (-173.47 ps in each mode) comes from applying the mode SDCs without the port budgets that the flow sets after the tree, as on T8.

Detailed route and final report
-------------------------------

The router ended with no violations after iteration 6 (11,386, 1,984, 1,434, 49, 10, 10 and 0 after iterations 0 to 6; T9: 11,243 after iteration 0), in 53 min 40 s on twelve threads. The flow's final report, on extracted parasitics with the flow's constraints, reads no hold violation and no capacitance miss, setup -66.11 ps from ``scan_en`` into the partition as at global route, and two slew misses::

    Pin                                    Limit    Slew   Slack
    g_channel[1].u_rsp/_4739_/B2          320.00  463.89 -143.89 (VIOLATED)
    g_channel[1].u_rsp/_4762_/B2          320.00  327.40   -7.40 (VIOLATED)

They are of the same kind as T9's miss, in the other channel's response merge: ``_4739_/B2`` is the one load of a two-pin net from an ``AO32x2`` (SLVT) 176 um away along the same row. On the final database the flow's placement estimate reads 288.5 ps and 287.0 ps at these pins, at the hook's 288 ps target, while extraction of the routed wires reads up to 61% more. The hook judged the global routes' estimate, which was not read for these two pins, and it named no miss left. A 10% margin on the estimate is therefore not enough for these nets, and the cause lies in the estimate of long two-pin nets and in the placement that sets the two cells so far apart, as on T9.

OpenSTA on the final database with the extracted parasitics, the propagated tree and each of sign-off's mode SDCs at SS gives setup -13.35 ps in ``ecc_on`` at ``scan_out[10]``, from the tree-stage view's 621 ps clock-to-output of the partition's chain 4 (-4.35 ps at ``scan_out[9]``, every other endpoint met), +191.41 ps in ``ecc_off`` and no failing endpoint in ``shift``. Its hold figure (about -240 ps in each mode) is again a reading without the port budgets after the tree and was not taken further.

.. image:: pictures/t10_iecc_route.png

The picture shows T10's final database with the supply straps hidden (``scripts/layout_picture.tcl``): the shell's strip along the north edge, and the partition's abstract below it.

Checks
------

- ``make xprop-netlist``'s script (``tests/xprop/run_switch_off.sh``) in place of the final netlists, on T10's global-route database with P11's, and again on T10's final database with P11's global-route database: ``XPROP PASS switch_off: 11 of 11 checks passed`` both times (1,725 cycles, 248 and 287 requests). The partition's netlist holds the scan chains, the tree and the repairs of global route, not those of its detailed route and ECO.
- ``make check-floorplan`` with T10's placement present: every rule passes except the design's utilization, 45.8% of the top core against 52% within 6%, which it reads from P11's detailed placement, before the tree and the repairs. CI places no top and does not run that rule.
- ``signoff run --early`` passes on P11's global placement (exceptions, constrained, sdc, placement) and on T10's synthesis netlist.
- Not run on this layout: ``signoff``, flat timing, ``make measure``, the scan flush, the netlist BIST, the IR checks and the hand-off views, because neither level is finished.
