Partition rebuilt on the revised request port
=============================================

Run P10 rebuilds the partition from synthesis (``make partition-grt``, twelve threads, commit 892f57a for the partition's RTL and constraints) on a new build machine, whose build folder started empty. Against P9 it changes two things, and nothing in the flow's settings, floorplan or grid:

- the ECC channel's request port judges a request that stays in stage 2 on the next cycle's room and waits (Design review, R35);
- the SDC derates the macros' setup and hold times as well as their delays, which the flow's sessions take as 1.5 for setup and 1.1 for hold (R39).

Over three sessions on one build folder it was routed, finished and put through its ECO, and ``signoff`` then passes it in a whole run with ``--record`` (section Sign-off).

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

Resumed route from the snapshot
-------------------------------

On the same build folder the next session ran ``make partition-route-resume ROUTE_RESUME_FROM=build/flow/iecc_ecc/route_snapshots/pass1/drt_iter0.odb ROUTE_PASS=2`` with the resume script of that time, a plain ``detailed_route`` on the snapshot. It was stopped after 29 minutes, for two causes read from its log:

- Pin access ran again (10 min 47 s) with the snapshot's wires in place, and the first pass then reported two pins without an access point::

      [ERROR DRT-1231] Pin u_ch0/u_pairq/g_slot\[6\].slot_value\[81\]$_DFF_P_/D does not have access point
      [ERROR DRT-1231] Pin u_ch0/u_pcache/valid_q\[99\]$_SDFFE_PP0P_/D does not have access point

- On a database that holds wires, the router runs the first three rows of its schedule as incremental passes, and the first two visit every worker of the die. The first pass was at 10% after 10 min 47 s, with 0 violations counted, which is as slow as a full iteration, so two such passes would have cost more than they saved.

``scripts/route_resume.tcl`` now steps the router (``detailed_route -single_step_dr``, then ``drt::step_dr`` and ``drt::step_end``): it takes the access points stored in the snapshot (``-no_pin_access``), runs one incremental pass, and then the router's own repair rows from row 3, with the rip-up-all rows run as near-violation rows. Before the partition, the stepped resume was run on the flow's small example design (``gcd``), from a snapshot after iteration 0 with 63 violations: 431 nets kept their wires, pin access did not run, the incremental pass counted 49 violations and row 3 left 0. An incremental recheck of that result by the router counted 6, where the same recheck counted 4 on the same design routed in one run with 0 violations reported, so the recheck is not a measure of either. Its run on the partition is in section Stepped resume to the end.

Detailed route from the global route
------------------------------------

The route then started again from the global-route database (``make partition-route``, twelve threads) at 03:28. The first nine minutes of an unintended second start of the same stage ran beside the resumed pass: ``make top-grt`` was started without ``PARTITION_STAGE=5_1_grt``, so its ``views`` prerequisite asked for the partition's final database and started the partition's route. It was stopped at 03:15 in its pin access, before it wrote any result.

The first iteration ended as on the first start, at 43,004 violations, in 1 h 38 min 56 s (the first start: 1 h 13 min 33 s), at a peak of 47.8 GB. The top's global-route run on three threads shared the machine for its first 45 minutes::

    [INFO DRT-0199]   Number of violations = 43004.
    [INFO DRT-0267] cpu time = 18:31:07, elapsed time = 01:38:56, memory = 44940.14 (MB), peak = 47764.02 (MB)

The second iteration ended at 5,731 violations (P9: 5,801) in 2 h 30 min 21 s, and its snapshot was kept as ``build/flow/iecc_ecc/route_snapshots/p10_drt_iter1.odb``::

    [INFO DRT-0199]   Number of violations = 5731.
    [INFO DRT-0267] cpu time = 28:45:24, elapsed time = 02:30:21, memory = 43682.87 (MB), peak = 47780.49 (MB)

The third iteration, the last that rips up every net, could not end before the work stopped, so the route was stopped at its start, and the stepped resume was started from the second iteration's snapshot (``make partition-route-resume ROUTE_RESUME_FROM=build/flow/iecc_ecc/route_snapshots/p10_drt_iter1.odb ROUTE_PASS=2``), to see its start on the partition: the script found all 126,486 nets with wires, set the router up without pin access in about 3 minutes (track assignment 57 s), and began its incremental pass at 08:32 with no DRT-1231 logged; at 12 threads its memory stood at 15 GB after 3 minutes of the pass. Its incremental pass was at 40% (4,069 violations counted) at 09:17, about 11 minutes for each tenth, so a whole pass takes about 1 h 50 min. It ended with that session's stop.

Top level at global route on P10's global-route views
------------------------------------------------------

To judge the revised shell at the top before the partition is routed, ``make views PARTITION_STAGE=5_1_grt`` wrote the partition's views from its global-route database (each corner in a session of its own), and ``make top-grt PARTITION_STAGE=5_1_grt NUM_CORES=3`` built the top from synthesis to global route beside the partition's route. It took 44 minutes: the floorplan with its timing repair 8 min 38 s, global placement 3 min 47 s, the tree stage 6 min 55 s (2,294 hold buffers) and global route 15 min 56 s, each under 1.8 GB.

- Global route: no overflow on any layer, 224,395 um of wire.
- The slew hook: 225 misses before, 44 after ``repair_design``, 0 after 12 stronger drivers and 10 buffers of its own.
- The stage report, on the flow's constraints with ``scan_en`` free: setup -12.94 ps, from ``scan_en`` into the partition; after the hook -28.76 ps and hold +10.03 ps. Sign-off holds ``scan_en`` constant in every mode it times.
- ``scripts/timing_paths.tcl`` at SS with ``TIMING_PROPAGATED=1`` and the top's mode SDCs: no failing setup endpoint in ``ecc_on`` (worst +44.86 ps) or ``ecc_off`` (+245.92 ps). Its worst hold, -157.1 ps at ``mc1_rd_data[140]`` into the shell's read skid register, comes from the script, which applies the mode SDC without the port budgets that the flow sets after the tree; the flow's own report at the same stage reads +10.03 ps.

.. image:: pictures/t8_iecc_grt_preview.png

The picture shows the top's global-route database: the shell's strip along the north edge and the partition's abstract below it. These views are of a partition that is not yet routed, so the top is to be built again on P10's final views; this run shows only that the revised shell meets setup at global route.

Stepped resume to the end
-------------------------

The next session, on the same build folder, ran ``make partition-route-resume ROUTE_RESUME_FROM=build/flow/iecc_ecc/route_snapshots/p10_drt_iter1.odb ROUTE_PASS=2`` on twelve threads from 15:07, with nothing else running. It ended with no violations after row 8, in 4 hours 17 minutes, at a peak of 47.8 GB, with 6 GB in swap at one reading. Its log (``5_2_route_pass2.log``):

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - set-up without pin access
     - (5,731 in the snapshot)
     - 64 s for the router's set-up
   * - incremental pass (row 0, rip-up mode 3)
     - 10,544
     - 1 h 36 min 30 s
   * - row 3 (size 7, offset 0)
     - 303
     - 1 h 23 min 28 s
   * - row 4 (offset -1)
     - 31
     - 17 min 4 s
   * - row 5 (offset -2)
     - 5
     - 22 min 8 s
   * - row 6 (offset -3)
     - 2
     - 4 min 43 s
   * - row 7 (offset -4)
     - 2
     - 2 min 32 s
   * - row 8 (offset -5)
     - 0
     - 26 min 52 s

The incremental pass did not lower the count. Its table by layer equals the second iteration's on every cut-spacing, end-of-line, short and end-of-line keep-out entry, and the recheck entries (930) are gone; the only growth is in metal spacing on M1 (53 to 3,269) and M2 (99 to 2,688)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    178      0    115      0      8      0      3      0
    EOL                  0    248      0     43      0    100      0      9      0      1      0      1
    Metal Spacing     3269   2688      0   1166      0    206      0     52      0      4      0      1
    Short                0    126      2     33      2    143      0      8      0      7      0      0
    eolKeepOut           0   1458      0    198      0    415      0     48      0      9      0      3

So the pass served only to find the violations again, at the cost of a whole iteration, and about 5,800 spacing markers at the pins' first two layers came with the resumed state. Their cause was not traced; the access points taken from the database without a new pin access are the likeliest, and row 3 removed them all (its table has no M1 entry). From row 3 on, the count fell as it did on P9 from the router's iteration 3 (174, 13, 8, 8, 0).

The route then ran its antenna check: no net or pin violation, so the antenna repair did not run. The routed design has 1,087,930 um of wire (P9: 1,077,359) and 28,809 um2 of cells and macros, 49% of the core.

Counted from the global route, the route took 1 h 39 min and 2 h 30 min for the first two iterations, and 4 h 17 min for the resume, about 8 h 26 min of routing against P9's 5 h 4 min in one run. The resume's incremental pass alone took 1 h 36 min. A resume from a snapshot after iteration 1 saves time only against a fresh route.

Finish
------

``make partition-finish`` then wrote the fill, the final database, netlist, parasitics and GDS in 18 minutes. The flow's final report, on the flow's own extraction with both corners loaded and the flow's constraints::

    tns max -327.71
    wns max -26.94
    setup violation count 45
    hold violation count 0
    max slew violation count 0
    max cap violation count 0

The worst setup path runs from the input port ``mc1_cmd_ready`` to ``u_ch1/u_pairq/wd_data[174]`` (-26.94 ps), and the worst between registers from ``u_ch0/u_pairq/occupied_q[9]`` to ``u_ch0/u_pcache/fill_owned_q[7]`` (-12.57 ps). The worst hold path meets by 1.81 ps. P9's final report read -24.75 ps of setup and -175.25 ps of total negative slack (P10: -327.71 ps) at the same point, and its ECO took the worst setup slack to +1.3 ps at sign-off.

.. image:: pictures/p10_iecc_ecc_routed.png

The picture shows the finished database before its ECO: the ten macros along the west, south and east edges, the channels' logic between them, and the M6 and M7 routes over the macros towards the shell's edge in the north.

The finished databases before the ECO are kept in the build folder as ``route_snapshots/p10_pre_eco`` (``6_final`` and ``6_1_fill``), so that an ECO that stops before its stamp can start again from them.

Layout checks before the ECO
----------------------------

The ECO swaps cells only for their threshold-voltage twins, which share their footprint and pins, so it changes no wire. To judge the route before it, a copy of the finished database and GDS (variant ``p10pre``) was given to ``signoff run signoff/iecc_ecc.toml -D variant=p10pre --only routing,antenna,drc,lvs --out build/signoff_p10pre``, beside the ECO::

    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 498 s
    PASS  drc          3 of 3 items passed, 1309 s
            note: the deck ran on 126 of the die's 629 windows; --seed draws others
            note: 83453 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  routing      5 of 5 items passed, 2100 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=1.0879e+06
    SIGNOFF PARTIAL iecc_ecc (not signed off): 3 passed; not applicable: antenna; ...

This is a partial run on the database before the ECO, not sign-off. Its DRC, as in every run of this check, covers a sample of the die's windows.

ECO
---

``make partition-eco-once`` started at 19:42: sign-off's extraction of the finished database (SS and FF), then the skew ECO, which ended at 20:30::

    eco_skew: 22098 clock sinks, 5778 cells on the clock network
    eco_skew: before the swaps: slow 105.0 ps (329.8 to 434.8 ps), fast 72.7 ps (193.5 to 266.2 ps), setup WNS -26.94 ps, hold WNS 1.87 ps
    eco_skew: after 28 swaps: slow 54.9 ps (354.0 to 408.9 ps), fast 54.3 ps (203.4 to 257.8 ps) against a target of 55 ps at each corner, setup WNS -26.89 ps, hold WNS 0.52 ps over slow, fast

It refused 10 swaps (P9: 36 swaps, 12 refused, from 103.1 ps at SS). The threshold-voltage ECO then ran on the skew ECO's database, on the same parasitics, with the setup margin of 5 ps (``ECO_SETUP_MARGIN``), and wrote its result as ``6_1_fill.odb`` at 20:45::

    eco_vt: after the swaps
    worst slack max 5.02
    worst slack min 5.31
    tns max 0.00
    eco_vt: max slew violations 0
    eco_vt: 240 swaps

These are the ECO's own figures on sign-off's parasitics, with both corners loaded in one session; they are not sign-off's. The flow's final report and GDS on that database (the last step of ``make partition-eco-vt``, ``do-6_report do-gds``) had started and had not ended when that session stopped.

The next session, on the same build folder, ran that last step by hand on the ECO's ``6_1_fill.odb``, with the flow's command that ``make partition-eco-vt`` runs (``do-6_report do-gds``, twelve threads), and then wrote the ECO's stamp (``eco_vt.stamp``) by hand, as the recipe of ``make partition-eco-once`` does after it. It took 18 minutes. The flow's final report, on the flow's own extraction::

    tns max 0.00
    wns max 0.00
    worst slack max 5.02
    clk period_min = 1244.98 fmax = 803.23
    setup violation count 0
    hold violation count 0
    max slew violation count 0
    max cap violation count 0

The ECO changes no wire, so the picture of the finished database above stands for the final one.

Views
-----

``make -j3 views PARTITION_STAGE=6_final`` wrote the abstract and the three timing views from the final database, each corner in a session of its own, in 2 min 31 s.

Sign-off
--------

``signoff run signoff/iecc_ecc.toml --record`` ran on the final database from 22:26 to 00:09 (1 h 43 min), beside the top's build (run T9). It passed at its first start::

    PASS  slack        36 of 36 items passed, 925 s
    PASS  power        3 of 3 items passed, 1090 s
            note: activity is counted from 1299 to 6299 ns of the run's 19969.4
    PASS  drc          3 of 3 items passed, 1581 s
            note: the deck ran on 126 of the die's 629 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 2046 s
    PASS  ir           2 of 2 items passed, 2528 s
    PASS  routing      5 of 5 items passed, 3455 s
    PASS  sdc          20 of 20 items passed, 6156 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS iecc_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check (lock, size, design, placement, structure, bench, coverage, crossings, equiv, mutants, grid, gatesim, parasitics, electrical, lvs, corners, macros) passed too. Its figures, recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - P9 after its ECO
     - P10 after its ECO
     - limit
   * - setup slack at SS (ps)
     - +1.3
     - +0.6, ``mc0_rd_tag[1]`` to ``u_ch0/u_decode/syndrome_q[20]``
     - not negative
   * - hold slack (ps)
     - +7.6 at FF
     - +8.0 at FF, ``u_ch0/s1_data[42]`` to ``u_ch0/s2_data[42]``
     - not negative
   * - power at TT (mW, estimate)
     - 78.8 over the whole workload run
     - 81.5 over the storm, 1,299 to 6,299 ns
     - recorded
   * - static IR drop (estimate)
     - 0.99% VDD_ECC, 1.02% VSS
     - 0.99% VDD_ECC (6.93 mV), 1.02% VSS (7.13 mV), both at ``u_ch0/u_rmw/u_mask/u_macro``
     - 1.2%
   * - worst slew and capacitance
     - within limits
     - 294 ps of 320 ps at SS, 17.5 fF of 23.0 fF; 0 pins over
     - Liberty's
   * - wire length (um)
     - 1,077,359
     - 1,087,930
     - recorded
   * - cells at synthesis
     - 113,406
     - 114,030
     - recorded

The setup slack now includes the macros' setup times at 1.5 times their typical value at SS, which P9's did not. The power over the storm is 3.5% above P9's average over the whole run, and the drop is the same to two figures.

Macro checks on the layout
--------------------------

``scripts/macro_checks.tcl`` reports the worst path into the ten macros' inputs on the final database, one corner in a session of its own, with the mode ``ecc_on`` constraints and sign-off's parasitics (``build/signoff/iecc_ecc/parasitics``). ``make macro-checks`` runs it; these figures come from the same two sessions started with the flow's ``run`` target on one thread, before the target was written::

    macro_checks: slow corner, 10 macros, 1460 input pins, path type max
     -75.00 1479.60   library setup time
    macro_checks: worst max slack at a macro input 2.07 ps
    macro_checks: fast corner, 10 macros, 1460 input pins, path type min
      55.00  319.47   library hold time
    macro_checks: worst min slack at a macro input 15.08 ps

The macros' Liberty gives 50 ps of setup and of hold, so the checks carry the derate of 1.5 at SS and 1.1 at FF. The worst setup path into a macro runs from ``mc0_rd_tag[0]`` to the mask register file of channel 0, and the worst hold path from ``u_ch1/u_pcache/drain_data_q[70]`` to that channel's low data macro. This report is not sign-off's, and sign-off's own slack covers these paths.

Project checks on the partition
-------------------------------

``scripts/measure_design.py`` on the final database (the partition's half of ``make measure``) passes in 2 min 22 s: utilization 49.2% of the core, SLVT 13.7% of cells, skew 54.9 ps at SS and 54.3 ps at FF, insertion 408.9 ps at SS. The partition's half of ``make scan-flush`` (``tests/netlist/scan_flush.sh iecc_ecc``) passes: 24 chains flushed, and all 812 clock gates pass the clock in each of 1,895 shift cycles (315 s). The checks that need the top (the top's halves, ``make xprop-netlist``, ``make bist-netlist`` and ``make flat-timing``) follow the top's run T9.

Not run
-------

The project's checks that need the top are in run T9's record. The partition's sign-off DRC, as in every run of that check, covers a sample of the die's windows.
