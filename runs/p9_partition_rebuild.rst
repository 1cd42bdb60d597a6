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

Detailed route
--------------

``make partition-route FLOW_VARIANT=p9`` ran on twelve threads from the global-route database, with nothing large beside it but the skew ECO's trials of run S1 near its end. The route ended with no violations after the router's iteration 7, in 5 hours 3 minutes 56 seconds for the stage, at a peak of 48.96 GB; the swap held up to 1.5 GB of it during the first three iterations and up to 4 GB while the skew trial ran beside the last ones. Its antenna check found no violations.

.. list-table:: Violations after each iteration, against run P8
   :header-rows: 1

   * - iteration
     - P8
     - P9
   * - 0
     - 43,333
     - 43,170
   * - 1
     - 5,709
     - 5,801
   * - 2
     - 4,262
     - 3,856
   * - 3
     - 140
     - 174
   * - 4
     - 10
     - 13
   * - 5 and 6 (guides tiles)
     - 5 and 3
     - 8 and 8
   * - last
     - 0 after iteration 8
     - 0 after iteration 7

The first iteration's violations by layer, from the router's log::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      0      0      1      0      0      0      0
    CutSpcTbl            0      0      0      0    662      0    937      0     66      0     22      0
    EOL                  0   1272      0    284      0    366      0     60      0     14      0      0
    Metal Spacing      110    739      0   3381      0   1396      0    645      0    105      0      9
    Recheck             38   8025      0   5155      0   1663      0    377      0     34      0      6
    Short                0   1842     87    491     53   1165    104    857     17    121      0     17
    eolKeepOut           0   9858      0   1025      0   1775      0    328      0     63      0      0

Without the rechecks, M2 holds 13,711 (P8: 13,441), M3 5,181 (5,162), M4 4,702 (5,004), the V3 and V4 cuts 1,599 (1,533) and M5 1,891 (1,969). The first iteration took 55 minutes (P8: 57). The stitch's port buffers, the scan-input delays and the hook's 9 buffers changed the route's demand by less than 1%: the route has 1,077,359 um of wire (P8: 1,077,827).

.. image:: pictures/p9_iecc_ecc_routed.png

The picture shows P9's routed database with the supply straps hidden (``scripts/layout_picture.tcl``): signal wiring fills the channels' halves and the columns above the macro pairs, as in P8.

Finish
------

``make partition-finish FLOW_VARIANT=p9`` wrote the fill, the final database, netlist, parasitics and GDS. The flow's final report, on the flow's own extraction with both corners loaded::

    tns max -175.25
    wns max -24.75
    max slew violation count 0
    max fanout violation count 0
    max cap violation count 0
    hold violation count 0

P8's final report had read 0 after its threshold-voltage ECO, and sign-off read -15.8 ps of setup on P8 before it. The route added about 8 ps of setup loss over the global route's estimate (-16.6 ps). The threshold-voltage ECO recovered 21 ps on P8 and 9.6 ps after the skew ECO on E1 (run S1); whether it recovers P9's -24.75 ps, with the skew ECO's cost on top, is the next run's question.

ECO and sign-off
----------------

``make partition-eco-vt`` ran on P9's finished database with sign-off's parasitics of its routing: the skew ECO at both corners (36 swaps), then the threshold-voltage ECO (241 swaps), then the flow's final report and GDS, in 1 h 35 min (run S2 has its lines). The flow's final report then read setup at -0.10 ps on its own constraints, and no hold, slew or capacitance violation. ``make measure``'s script passes on the result, with 55.6 ps of skew at SS and 54.0 ps at FF.

The whole ``signoff run signoff/iecc_ecc.toml --record`` then ran on it. Its first run failed only the electrical check, on the pending row of that check itself (``nothing fails under the pending row iecc_ecc:electrical: remove the row``). Every slew, capacitance and port-buffer item passed, so the row was removed and the run was started again from the beginning. In the second run:

::

    PASS  electrical   13 of 13 items passed, 1591 s
    PASS  slack        36 of 36 items passed, 1622 s
    PASS  ir           2 of 2 items passed, 4598 s
    PASS  routing      5 of 5 items passed, 5482 s
    PASS  sdc          20 of 20 items passed, 7918 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS iecc_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 2 h 13 min on the cores that the top's build and ECO left free, against 1 h 40 min for E1's. Its timing audit of each mode at SS took most of it. Its figures, recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - E1
     - P9 after its ECO
     - limit
   * - setup slack at SS (ps)
     - +5.1
     - +1.3
     - not negative
   * - hold slack (ps)
     - +2.3 at FF
     - +7.6 at FF
     - not negative
   * - slew, capacitance and port-buffer misses
     - 46 slew at SS, 24 bare scan outputs
     - none
     - none
   * - static IR drop, workload (estimate)
     - 0.99% VDD_ECC, 1.02% VSS
     - 1.02% (7.1 mV), the worse rail
     - 1.2%
   * - clock skew (ps)
     - 118.6 at SS
     - 55.6
     - 62.5
   * - DRC, beyond the stock blocks' rules
     - 0
     - 0
     - 0
   * - power on the workload (mW, estimate)
     - not read
     - 78.8, of it 62.4 in the macros
     - none
   * - die area (um2)
     - 59,691
     - 59,691
     - 59,700

The setup and hold figures rest on the macros' typical-only timing views, so they are estimates where a path touches a macro, as sign-off notes.

Not run
-------

The partition's own ECO ran as ``make partition-eco-vt`` after a separate sign-off extraction, which are the two steps of ``make partition-eco-once``, and its stamp was written by hand after them. After finishing, P9's folders took the place of ``base`` in this machine's build folder, and E1's were kept as the variant ``e1``, so that ``make partition-eco-once`` and ``make signoff`` go on from P9 with nothing rebuilt (``make -n partition-finish`` has nothing to do). A new machine rebuilds P9 in ``base`` with ``make partition-finish`` from synthesis in about 7 hours on twelve threads.
