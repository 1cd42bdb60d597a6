Top level routed to the end, timed by sign-off, and a first ECO
================================================================

Run T4 takes run T3's global route of the top level ``iecc`` (on the partition's views from run P6's tree stage) through detailed routing to the end, with the flow of commit 3e98a8e, on four threads beside the partition's routing (``make top-route PARTITION_STAGE=4_cts NUM_CORES=4``). It then writes the final database without GDS, because the GDS merge needs the partition's GDS (``do-finish`` of the flow on three threads), runs ``signoff run signoff/iecc.toml --only timing`` on it, and tries the ECO stage for the first time on this design.

.. image:: pictures/t4_iecc_route.png
   :width: 600

The picture shows the routed top: the always-on strip along the north edge, routed on M2 to M7, and the partition below as one block under the top's supply straps.

Detailed routing
----------------

The router repeated T3's first three iterations to the violation (11,429, 2,019 and 1,583), and ended with none after seven iterations in 4 hours 13 minutes (15 hours 14 minutes of processor time, peak 11.0 GB). The first three iterations, which reroute every net, took 3 h 16 min of the time; the fourth took 32 min and the last three 25 min.

.. list-table:: Detailed-routing iterations of run T4 (four threads)
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - 0
     - 11,429
     - 53 min
   * - 1
     - 2,019
     - 87 min
   * - 2
     - 1,583
     - 55 min
   * - 3
     - 89
     - 32 min
   * - 4 and 5
     - 8
     - 3 min
   * - 6
     - 0
     - 21 min

Sign-off timing
---------------

``signoff run signoff/iecc.toml --only timing --out build/signoff_t4`` read the final database with its own extraction and the partition's Liberty views from P6's tree stage, in all three modes at SS, TT and FF.

.. list-table:: Sign-off timing of run T4 (before the ECO)
   :header-rows: 1

   * - item
     - result
   * - setup at SS
     - +65.1 ps (``ecc_on``), +70.8 ps (``ecc_off``), +8.8 ns (``shift``): met in every mode and corner
   * - hold
     - -6.9 ps at SS, -4.4 ps at TT, -2.2 ps at FF, one endpoint in every mode: ``scan_in[5]`` to ``g_channel[0].u_ports/u_req/skid_data_q[322]`` (its scan input)
   * - slew (limit 320 ps from Liberty)
     - 110 pins over at SS, worst 471.6 ps at ``g_channel[0].u_rsp/_4726_/B2``; 54 at TT and 65 at FF, worst 383.5 ps at the scan-enable pins of ``g_channel[0].u_ports/u_rsp``
   * - parasitics, corners
     - pass

The flow's own final report on its own extraction gives the same slews: 110 pins over at SS, worst 471.58 ps at the same pin. The earlier gap between the two (run T2: 132 pins by sign-off, 7 by the flow) is therefore not a difference of extraction on this run. The flow repairs slew only before detailed routing, on estimated wires, and has no repair after it; every pin over the limit here lies on a net whose routed wire is longer or more resistive than its estimate.

First ECO on this design
------------------------

``make top-eco ECO_SPEF_DIR=build/eco_spef_t4 ECO_SPEF_SLOW=SS.spef ECO_SPEF_FAST=FF.spef NUM_CORES=3`` read sign-off's parasitics (copied out of the sign-off folder) and repaired. Its slew repair found only 3 slew misses, not 110, and its log shows why::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.

``repair_design`` and ``repair_timing`` do not judge by the parasitics that ``read_spef`` gives the timer: with no ``estimate_parasitics`` in the session they fall back to wire-load models, which have no wire resistance. The stage as written therefore repairs hold, whose misses it does see, but not the slew misses of routed wires.

A probe on the same database (a scratch session that writes nothing) counted the slew violators at both corners as the timer reports them: 128 on the SPEF, 128 after ``global_route -start_incremental``, 113 after ``estimate_parasitics -global_routing``, and 40 after one ``repair_design -slew_margin 10`` on that estimate (5 buffers in 3 nets and one resized cell). Most of the pins over the limit are loads on a few long nets, so three nets repaired remove most of them. The stage now runs ``estimate_parasitics -global_routing`` after the incremental start (commit fdefa17), so that both repairs judge by the global routes' parasitics; sign-off's SPEF gives only the figures before the repair.

The first trial was stopped in its detailed route, which reruns pin access on the whole top (18 minutes on three threads) and then works through every region in its first iteration, even for seven nets. Four more trials followed, each from the same database before the ECO and the same parasitics:

.. list-table:: ECO trials on run T4's top
   :header-rows: 1

   * - trial and commit
     - order of the repairs
     - outcome
   * - 1, 4af15c2
     - slew, then hold, both with no estimate
     - 3 slew buffers (wire-load models), 1 hold buffer; stopped in the detailed route
   * - 2, fdefa17
     - estimate from the global routes, slew, hold
     - 5 buffers and 1 resize for slew; no hold miss seen on the estimate; stopped in the detailed route
   * - 3, 5c03e35
     - hold on the SPEF, estimate, slew
     - 1 hold buffer, then the estimate stopped (RSZ-0074: a global route no longer reached the pins of ``g_channel[0].rsp_data[2]``)
   * - 4, d3578da
     - hold, global route ended and started again, estimate, slew
     - the same stop on the same net
   * - 5, d5df670
     - estimate, slew, SPEF read again, hold
     - 5 buffers and 1 resize for slew, 1 hold buffer, 11 nets to route again; detailed route on eight threads
