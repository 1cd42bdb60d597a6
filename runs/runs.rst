Runs
====

Each row is one flow run that decided something. Timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 30 ps uncertainty, scan flops, clock gates and the macro derates in, from the flow's own reports: before the clock tree with ideal clocks, and after it with the built tree. Hold is at the fast corner. Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - placer overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - ``iecc_ecc``
     - detailed placement
     - -675
     - -2,309
     - not read
     - 2.05% of tiles
     - not routed
     - 28,475 with macros, 51% of the core
     - First placement
   * - P1
     - ``iecc``
     - detailed placement
     - +11
     - 0
     - +13.9
     - 0.02% of tiles
     - not routed
     - 3,660 of shell cells at synthesis
     - First placement
   * - P2
     - ``iecc_ecc``
     - detailed placement
     - -32
     - -1.73
     - not read
     - 1.77% of tiles
     - not routed
     - 26,680 with macros, 48% of the core
     - CI run on the final commit
   * - P3
     - ``iecc_ecc``
     - clock tree trials, no repair
     - -386 (stock tree), -430 (split gates)
     - not read
     - not read
     - not routed
     - not routed
     - as P2
     - Clock tree trials on the P2 placement
   * - P4
     - ``iecc_ecc``
     - global route
     - -2.5
     - -0.008
     - +14.1
     - 0 on every layer
     - not routed
     - 30,300 with macros, 54.6% of the core
     - Partition to global route on the frozen channel
   * - P5
     - ``iecc_ecc``
     - global route; detailed routing running
     - -19.8
     - -0.066
     - -10.2 in the report after global routing (+20.0 at the repair's end)
     - global route 0 on every layer
     - not routed
     - 30,440 with macros, 54.8% of the core
     - Partition on the frozen RTL
   * - P6
     - ``iecc_ecc``
     - global route (stopped there)
     - -19.8
     - -0.066
     - +20.0 at the global-route repair's end
     - global route 0 on every layer
     - not routed
     - as P5
     - Partition rebuilt to global routing, and where its time goes
   * - T1
     - ``iecc``
     - clock tree (T1a, partition views after global route); global route (T1b, views after placement)
     - -13.3 after the tree, only at ``u_ecc/scan_en`` (T1a)
     - not read
     - +20.0 after the tree (T1a)
     - global route 0 on every layer (T1b)
     - not routed
     - not read
     - Top-level trials on early partition views
   * - T2
     - ``iecc``
     - detailed route and final report, on the partition's views after global routing (P5); GDS merge waits for the partition
     - -16.1 by the flow (only at ``u_ecc/scan_en``); +71.2 by ``signoff --only timing,layout``
     - -0.016 by the flow
     - +15.0 by ``signoff``
     - global route 0 on every layer
     - 0 after detailed routing
     - 4,759 of shell cells (``signoff``)
     - Top level routed on the partition's global-route views
   * - T3
     - ``iecc``
     - detailed route, fourth iteration at the stop, on the partition's views after the tree (P6)
     - -68.5 after detailed placement (from ``scan_en``; -10.5 from the partition)
     - -9.30 after detailed placement
     - +20.0 at the global-route repair's end
     - global route 0 on every layer
     - 1,583 after the third iteration
     - not read
     - Top level routed on the partition's tree-stage views
   * - G1
     - ``iecc_ecc``
     - early IR estimate on P6's placement with trial grids
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - as P5
     - Partition grid trials on one placement
   * - P7
     - ``iecc_ecc``
     - first pass: route capped at one iteration, final netlist, SPEF, GDS and views; full route stopped in its second iteration; whole ``signoff`` run
     - -81.3 by ``signoff`` timing reports on the first pass (route with shorts)
     - -3.80 by ``signoff``
     - -2.6 at FF by ``signoff`` (+24.1 at SS)
     - global route 0 on every layer
     - 68,936 after the first iteration
     - as P5
     - Partition detailed routing: full route stopped, first pass with a capped route
   * - T4
     - ``iecc``
     - detailed route, final database and ECO trial, on the partition's views after the tree (P6); no GDS
     - +65.1 by ``signoff --only timing``
     - 0
     - -6.9 at SS, one scan input, by ``signoff``
     - global route 0 on every layer
     - 0 after detailed routing
     - not read
     - Top level routed to the end, timed by sign-off, and a first ECO
   * - T5
     - ``iecc``
     - T4's route finished again on P7's final views, GDS merged with P7's first pass, relinked to the final abstract; whole ``signoff`` runs; ECO trial stopped by DRT-1231
     - +70.0 by ``signoff``
     - 0
     - -46.7 at SS, partition scan inputs, by ``signoff``
     - as T4
     - 0 by the router; 2 shorts of the top's grid against the final abstract, and the partition's markers in the merged GDS
     - 4,743 of the top's cells
     - Top level on the partition's final views: whole sign-off, relink and a larger ECO
   * - T6
     - ``iecc``
     - rebuilt from synthesis on P8's final views to the merged GDS in 3 h 12 min (route 1 h 59 min on eight threads), then a whole ``signoff`` run with ``--record``
     - +138.5 by ``signoff``
     - 0
     - -15.0 at SS, one shell scan input, by ``signoff``
     - not read
     - 10,877 after the first iteration, 0 after the seventh; sign-off's routing, DRC and LVS pass
     - not read
     - Top level rebuilt from synthesis on the routed partition
   * - R1
     - ``iecc_ecc``
     - global route with adjustments of 0.6 on M2 and 0.5 on M3, on P6's global-route database, and the first detailed-routing iteration
     - not timed
     - not timed
     - not timed
     - global route 0 on every layer; M2 demand -43%, M3 -30%
     - 53,598 after the first iteration (P7: 68,936)
     - as P5
     - Partition global route with heavier adjustments on M2 and M3
   * - G2
     - ``iecc_ecc``
     - early IR estimates of four sparser grids on P7's placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - as P7
     - Partition grid under the 1.2% share
   * - P8
     - ``iecc_ecc``
     - rebuild from synthesis to global route with the closure fixes, the detailed route on twelve threads with a snapshot after each iteration, finishing, a whole ``signoff`` run with ``--record``, and the threshold-voltage ECO on a copy
     - -15.8 by ``signoff``; +5.1 after the threshold-voltage ECO (copy)
     - -0.056 by ``signoff``; 0 after the ECO
     - -3.5 at TT by ``signoff``; +2.3 after the ECO
     - global route 0 on every layer; M2 demand -44% and M3 -25% against P7
     - 43,333 after the first iteration (P7: 68,936), 0 after the ninth, 5 h 7 min for the stage; sign-off's routing, DRC and LVS pass
     - 28,651 with macros, 48.9% of the core
     - Partition rebuilt for closure
   * - E1
     - ``iecc_ecc``
     - P8 with the threshold-voltage ECO in its build (63 swaps), a whole ``signoff`` run with ``--record``; trials of the routed ECO on E1 and on a copy of T6, both stopped in their first iteration
     - +5.1 by ``signoff``
     - 0
     - +2.3 at FF by ``signoff``
     - as P8
     - as P8; the routed ECO's trials stood at 1,804 (E1) and 2,304 (T6 copy) violations in their first iterations
     - as P8
     - ECOs on the routed levels
   * - P9
     - ``iecc_ecc``
     - rebuild from synthesis with port buffers at the scan outputs, a hold delay at the scan inputs and the slew repair after global routing; detailed route (5 hours 4 minutes, 12 threads) and finish; no ECO or sign-off yet
     - -16.6 at global route (flow's estimate); -24.75 in the flow's final report
     - -0.175 in the flow's final report
     - +10.0 at global route (flow's estimate); no hold, slew, capacitance or fanout violation in the flow's final report
     - global route 0 on every layer; 0 slew misses on the global routes after the hook (127 before it)
     - routed with no violations (43,170 after the first iteration); antenna check 0
     - 28,628 with macros, 48.9% of the core
     - Partition rebuilt for its electrical misses
   * - T6 on E1
     - ``iecc``
     - T6 judged again with E1's views and its GDS merged again with E1's (``make top-gds``), a whole ``signoff`` run with ``--record``
     - +138.5 by ``signoff``
     - 0
     - -15.0 at SS, one shell scan input, by ``signoff``
     - as T6
     - as T6; sign-off's routing, DRC and LVS pass with E1 merged
     - as T6
     - ECOs on the routed levels
   * - S1
     - ``iecc``
     - the skew ECO (``scripts/eco_skew.tcl``) on a copy of T6's final database, at SS on the flow's parasitics, without the threshold-voltage ECO after it
     - -9.77 by the flow's constraints and parasitics, unchanged by the swaps
     - not read
     - -13.13 at SS, unchanged; FF not read
     - as T6
     - as T6; no wire changed
     - as T6 (5 cells swapped)
     - Clock skew ECO
   * - S1 on E1
     - ``iecc_ecc``
     - the skew ECO on a copy of E1's final database at SS (41 swaps), then the threshold-voltage ECO from it (141 swaps), both on sign-off's parasitics, without the final report or sign-off
     - +0.12 by the flow's constraints at SS and FF after both ECOs (-9.45 after the skew ECO)
     - 0
     - +4.98 after both ECOs
     - as P8
     - as E1; no wire changed
     - as E1 (182 cells swapped)
     - Clock skew ECO
   * - S2
     - ``iecc``
     - the skew ECO at both corners on the same copy of T6, without the threshold-voltage ECO after it
     - -9.77, unchanged by the swaps
     - not read
     - -13.13 over both corners, unchanged
     - as T6
     - as T6; no wire changed
     - as T6 (the same 5 cells swapped as in S1)
     - Clock skew ECO at both corners
   * - P9 ECO
     - ``iecc_ecc``
     - ``make partition-eco-vt`` on P9: the skew ECO at both corners (36 swaps), the threshold-voltage ECO (241 swaps), the flow's final report and GDS, on sign-off's parasitics
     - -0.10 by the flow's constraints at SS (-24.75 before, -17.93 after the skew ECO)
     - -0.0001
     - +7.86 over both corners
     - as P9
     - as P9; no wire changed
     - as P9 (277 cells swapped); skew 55.6 ps at SS and 54.0 ps at FF by ``make measure``; ``SIGNOFF PASS`` with setup +1.3 ps at SS and hold +7.6 ps at FF
     - Clock skew ECO at both corners; Partition rebuilt for its electrical misses
   * - T7
     - ``iecc``
     - ``make top-finish`` from synthesis on P9's views, then ``make top-eco-once`` (no skew swap, 24 threshold-voltage swaps); ``SIGNOFF PASS`` with ``--record``
     - +141.0 by ``signoff`` at SS (the flow's constraints, which leave ``scan_en`` free: -55.06)
     - 0 by ``signoff``
     - +6.7 at FF by ``signoff``
     - 0 router violations after iteration 6 (11,316 after iteration 0)
     - 0 by ``signoff`` beyond the stock blocks' rules; LVS clean
     - 4,262 of shell cells; die 69,938 um2, utilization 48.7%
     - Top level rebuilt on P9
   * - P10
     - ``iecc_ecc``
     - rebuild from synthesis on the revised request port and the macros' check derate, on a new build machine; detailed route from the global route to its second iteration (5,731 violations), then the stepped resume from that snapshot to 0 violations after row 8; finish; routing, DRC and LVS pass before the ECO (partial signoff run); the ECO is the next row
     - -26.94 in the flow's final report (-4.93 at global route after the slew hook)
     - -0.328 in the flow's final report
     - +1.81 in the flow's final report
     - global route 0 on every layer; 0 slew misses in the final report
     - 0 router violations after row 8 of the resume; antenna check 0; not judged by ``signoff``
     - 28,809 with macros, 49% of the core
     - Partition rebuilt on the revised request port
   * - P10 ECO
     - ``iecc_ecc``
     - ``make partition-eco-once`` on P10: sign-off's extraction, the skew ECO at both corners (28 swaps), the threshold-voltage ECO (240 swaps); its last step (the flow's final report and GDS) run by hand in the next session and the stamp written; views; ``SIGNOFF PASS`` with ``--record``
     - +0.6 by ``signoff`` at SS, with the macros' checks derated (+5.02 in the flow's final report)
     - 0 by ``signoff``
     - +8.0 at FF by ``signoff``
     - as P10
     - as P10; no wire changed; ``signoff`` routing, DRC and LVS pass
     - cell area 18,725 by ``signoff``; skew 54.9 ps at SS and 54.3 ps at FF, utilization 49.2%, SLVT 13.7% by ``make measure``'s script
     - Partition rebuilt on the revised request port
   * - T8
     - ``iecc``
     - ``make top-grt PARTITION_STAGE=5_1_grt NUM_CORES=3`` from synthesis on P10's global-route views, beside P10's route; stopped at global route, to judge the revised shell
     - -12.94 in the stage report, -28.76 after the slew hook, both from ``scan_en`` (flow's constraints); no failing endpoint at SS in ``ecc_on`` (+44.86) or ``ecc_off`` by ``scripts/timing_paths.tcl``
     - not read
     - +10.03 at global route (flow's estimate)
     - global route 0 on every layer; 0 slew misses on the global routes after the hook (44 before it)
     - not routed
     - not read
     - P10 record, section Top level at global route on P10's global-route views
   * - T9
     - ``iecc``
     - ``make top-finish PARTITION_STAGE=6_final`` from synthesis on P10's final views (3 h 5 min, eight threads), then ``make top-eco-once`` (no skew swap, 34 threshold-voltage swaps); the routed ECO for the one slew miss stopped in its detailed route; whole ``signoff`` run with ``--record``
     - +109.0 by ``signoff`` at SS (+11.09 in the flow's final report after the ECO)
     - 0 by ``signoff``
     - +8.0 at FF by ``signoff``
     - global route 0 on every layer; 0 slew misses on the global routes after the hook (112 before it)
     - 0 router violations after iteration 6 (11,243 after iteration 0); ``signoff`` DRC and LVS pass; one pin over the slew limit at SS (``SIGNOFF OPEN``)
     - die 69,938 um2, utilization 49.0%, SLVT 14.0% of cells by ``make measure``'s script
     - Top level rebuilt on the revised partition
   * - P11
     - ``iecc_ecc``
     - ``make partition-grt`` from synthesis at commit d6bba70 (the partition's idle flag in the same cycle), twelve threads, on a new build machine; stopped at global route, since its detailed route takes longer than a session
     - -1.41 at global route (-2.49 after detailed placement; -454 from ``scan_en`` to ``scan_out`` on the flow's constraints)
     - not read
     - +8.71 at global route
     - global route 0 on every layer; 0 slew misses on the global routes
     - not routed
     - 28,799 with macros, 49% of the core
     - Both levels on the revised isolation logic
   * - T10
     - ``iecc``
     - ``make top-route PARTITION_STAGE=4_cts NUM_CORES=12`` from synthesis at commit d6bba70 on P11's tree-stage views, with the long nets repaired to 288 ps after global routing; detailed route (53 min 40 s), fill and the flow's final report; no GDS, since the partition has none
     - -80.08 at global route from ``scan_en`` (flow's constraints); no failing endpoint at SS in ``ecc_on`` (+3.49) or ``ecc_off`` (+242.80) by ``scripts/timing_paths.tcl``; on the final database's extraction -66.11 in the final report from ``scan_en``, and by OpenSTA with the mode SDCs -13.35 in ``ecc_on`` at ``scan_out[10]`` from the tree-stage view, +191.41 in ``ecc_off``
     - not read
     - +10.00 at global route; no violation in the final report
     - global route 0 on every layer; 0 slew misses on the global routes after the hook (70 before it)
     - 0 router violations after iteration 6 (11,386 after iteration 0); two slew misses in the final report, 463.9 ps and 327.4 ps at SS; not judged by ``signoff``
     - not read
     - Both levels on the revised isolation logic
   * - P12
     - ``iecc_ecc``
     - ``make partition-grt`` from synthesis at commit 26e442a (the work flag ``ctl_work``), twelve threads, on a new build machine; stopped at global route, since its detailed route takes longer than a session
     - -5.72 in the global-route report before the slew hook, -28.36 after it (path not read in the flow's session)
     - -0.016 before the hook
     - +9.10 after the hook
     - global route 0 on every layer; 0 slew misses on the global routes after the hook (171 before it)
     - not routed
     - 28,789 with macros, 49% of the core
     - Both levels on the work flag and the request sort
   * - T11
     - ``iecc``
     - ``make top-route PARTITION_STAGE=4_cts NUM_CORES=12`` from synthesis at commit 0d0141d on P12's tree-stage views, with nets of 100 um and more repaired to 198 ps after global routing; detailed route (1 h 45 min 48 s), fill and the flow's final report; no GDS, since the partition has none
     - -56.05 at global route from ``scan_en`` (flow's constraints); on the final database's extraction -44.30 in the final report from ``scan_en``, and by OpenSTA with the mode SDCs +13.73 in ``ecc_on`` and ``ecc_off`` from ``pwr_iso_en``, +8,757.95 in ``shift``
     - -1.531 in the final report (flow's constraints)
     - +10.01 at global route; no violation in the final report
     - global route 0 on every layer; 0 slew misses on the global routes after the hook (319 before it), 16 long nets buffered
     - 0 router violations after iteration 6 (11,097 after iteration 0); no slew miss in the final report (worst 286.4 ps at SS); not judged by ``signoff``
     - 64,041 with the partition's block
     - Both levels on the work flag and the request sort
