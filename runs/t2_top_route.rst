Top level routed on the partition's global-route views
======================================================

Run T2 takes the top level ``iecc`` from synthesis through detailed routing and the flow's final report, with the partition's abstract and timing views written from run P5's database after global routing (``make views PARTITION_STAGE=5_1_grt``, each corner in a session of its own, then ``make top-finish PARTITION_STAGE=5_1_grt NUM_CORES=6``). It ran on six threads beside P5's detailed routing, on the flow of commit fbe9f77 with the partition's GDS named for the merge. The GDS merge stopped, as it must, because the partition had no GDS yet; everything before it was written.

.. image:: pictures/t2_iecc_route.png
   :width: 600

The picture shows the routed top: the always-on strip along the north edge with its port slices under their pins, and the partition below it as one block, with the top's M8 and M9 mesh over it.

.. list-table:: Top-level figures of run T2
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 22,630 with the partition as one cell
   * - setup WNS and TNS at SS after detailed placement
     - -41.2 ps and -1.29 ns
   * - partition's clock pin after the tree
     - on ``delaynet_18_clk``: the partition's registers at 335.8 ps (pin 85.2 ps and the view's insertion of 250.6 ps) against the top registers' mean of 333.5 ps (SS)
   * - hold repair after the tree (margin 20 ps)
     - 8,839 endpoints, 7,346 buffers, +20.0 ps; setup -22.6 ps, only at ``u_ecc/scan_en``
   * - global route
     - no overflow, 21.0% of the resources used, 234,689 um of wire; 351 more hold buffers; setup WNS -28.4 ps at ``u_ecc/scan_en``
   * - detailed route
     - 0 violations, 181,132 um of wire, 92 minutes beside the partition's routing
   * - flow's final report
     - setup WNS -16.1 ps and TNS -16.3 ps, at ``u_ecc/scan_en``, which every sign-off mode holds constant
   * - early IR estimate at placement (``make ir-top``, the partition's power from ``make ir-partition``)
     - VDD 1.004%, VDD_ECC 0.986%, VSS 1.191% against 1.8% (estimates: the SRAM power rests on typical-only views)
   * - stage times
     - synthesis 1 min, floorplan 1 min, placement 4 min, clock tree 3 min, global route 5 min, detailed route 92 min

``signoff run signoff/iecc.toml --only timing,layout`` on the final database, with the views of the same partition stage, gave this. It is no sign-off: the partition's views are from before its detailed routing, and the checks that need the partition's final netlist or GDS could not run.

.. list-table:: Sign-off checks of run T2
   :header-rows: 1

   * - check
     - result
   * - slack
     - PASS, 45 of 45: setup +71.2 ps and hold +15.0 ps over ``ecc_on``, ``ecc_off`` and ``shift`` at SS, TT and FF, timed by the partition's views as given
   * - clocks, corners, sdc, constrained, exceptions
     - PASS
   * - placement, grid, macros, routing, antenna, parasitics
     - PASS
   * - electrical
     - FAIL: 132 pins over the 320 ps slew limit at SS, worst 425 ps at ``g_channel[1].u_rsp/_4762_/B2``, and scan-enable pins of the port slices at 353 ps; 6 pins over at TT and 11 at FF
   * - power, ir
     - could not run: the partition has no final GDS

The worst pin is the B2 input of an AO222x2 driven alone by an AO32x1 (SLVT) in the response path; the scan-enable pins share one net of 91 pins from a BUFx5. The flow's own repair, on its own extraction of the same database with a 10% slew margin, found only 7 slew misses, so sign-off's and the flow's slews differ on these nets; the cause was not found in this run.

What the tools printed::

    clock tree     post_cts: u_ecc/clk on delaynet_18_clk, 0 delay buffers at the root; block registers at 335.8 ps (pin 85.2 + insertion 250.6) against the top's mean 333.5 ps
                   [INFO RSZ-0032] Inserted 7346 hold buffers.
                   worst slack max -22.58
                   worst slack min 20.00
    global route   Total  1476488  310441  21.03%  0 / 0 / 0
                   [INFO RSZ-0032] Inserted 351 hold buffers.
    detail route   [INFO DRT-0199]   Number of violations = 0.
    sign-off       figures: ... setup_slack_ns=0.071168 hold_slack_ns=0.015024 timed_endpoints=42832 exceptions=4
