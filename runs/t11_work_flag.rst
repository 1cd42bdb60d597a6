Both levels on the work flag and the request sort
=================================================

Runs P12 and T11 build both levels from synthesis on a new build machine, whose build folder started empty. The partition (commit 26e442a for its RTL) has the work flag ``ctl_work``, which the shell's isolation mark now takes in place of the idle flag, so that a parity fill alone no longer closes the request port under isolation once ``ECC_EN`` is cleared (Design review, R42). The top (commit 297f123 and later for the shell) also sorts a request by the isolation after the edge that accepts it (R44). The top's flow repairs nets of 100 um and more after global routing to 198 ps, for the slew misses of T10 (section Long nets).

P12 is the partition from synthesis to global route (``make partition-grt``, twelve threads). Its detailed route took about eight hours on P10, more than the time left in the session, so it was not started. T11 is the top from synthesis to detailed route on P12's tree-stage views (``make views PARTITION_STAGE=4_cts``, then ``make top-route PARTITION_STAGE=4_cts NUM_CORES=12``), followed by the flow's fill and final report (the flow's ``do-finish``). Neither level is signed off, and every timing figure below rests on the partition's tree-stage or global-route estimates and on the typical-only SRAM views, so all are estimates.

Partition to global route (P12)
-------------------------------

The run shared the machine with testbench, sign-off function, proof and CI runs for most of its time.

.. list-table:: Stage times of P12 against run P11
   :header-rows: 1

   * - figure
     - P11
     - P12
   * - synthesis, and floorplan with macros, taps and grid
     - 4.0 and 3.6 min
     - 7.4 and 4.6 min
   * - global placement, resizing, detailed placement
     - 15.5, 5.8 and 6.1 min
     - 21.5, 7.7 and 8.2 min
   * - clock-tree stage
     - 22.8 min
     - 42.8 min
   * - global-route stage, with its repair and the slew hook
     - 33.3 min (5.2 GB)
     - 50.0 min (5.2 GB)
   * - hold buffers after the tree, and at global route
     - 16 and 713
     - 1,051 and 367
   * - slew misses on the global routes before the hook, and after it
     - 0 and 0
     - 171 and 0
   * - overflow after global routing
     - none on any layer
     - none on any layer
   * - cells and macros after global routing
     - 28,799 um2, 49% of the core
     - 28,789 um2, 49% of the core

The global route has 1,320,192 um of wire. The tree stage found 4,579 endpoints under the 10 ps hold margin, and its repair ended at setup +0.09 ps and hold +10.00 ps with 1,051 hold buffers. Why P11's repair needed only 16 there was not traced. The stage report at global route, before the slew hook, reads setup -5.72 ps (TNS -15.89 ps), from ``mc1_cmd_ready`` into channel 1's pairing queue. The hook then repaired the 171 slew misses with ``repair_design`` alone (15 buffers on 9 nets)::

    post_grt_repair: slew misses on the global routes: 171 before, 0 after repair_design, 0 after 0 stronger drivers and 0 buffers of their own
    worst slack max -28.36
    worst slack min 9.10

That is 8 ps outside the gate for detailed routing that P10 and P11 met (no overflow, setup no worse than -20 ps, hold met). A session of its own on the database, with the flow's loading, layer adjustments, pin access and a new global route (the estimate of that route, not the hook's), reads setup -24.80 ps and hold -1.80 ps. Its worst paths are the stage report's: from ``mc1_cmd_ready`` into the write-data register of channel 1's pairing queue (``u_pairq/wd_data``), whose ten worst endpoints lie between -24.80 and -17.16 ps. The input reaches its first buffer at 181 ps of slew (90.8 ps on 22.3 fF), and the select then fans out through a ``BUFx24`` to 47 and another to 100 loads of the 256-bit multiplexer::

    400.0  868.0 ^ input external delay
     90.8  958.8 ^ mc1_cmd_ready (in)
     52.1 1314.6 v u_ch1/u_pairq/place15899/Y (BUFx24_ASAP7_75t_SL)
     69.2 1383.7 v u_ch1/u_pairq/wire26830/Y (BUFx24_ASAP7_75t_R)
           -24.8   slack (VIOLATED)

The new flag's paths meet: a session with the flow's constraints and the global routes' guides puts ``dirty_q`` to ``ctl_work[0]`` at +119.1 ps and ``fill_waiters_q`` to ``ctl_idle[0]`` at +207.8 ps. The miss is in logic that the work flag did not change. P10's route began from -4.93 ps, on a path from the dirty bits to the request port's ready. Before a detailed route of the partition, the input's first buffer and the select's fan-out are to be looked at, since the router and the extraction only lengthen such a path.

.. image:: pictures/p12_iecc_ecc_grt.png

The picture shows P12's global-route database with the supply straps hidden (``scripts/layout_picture.tcl``). The placement has P11's shape.

Top on the partition's tree-stage views (T11)
---------------------------------------------

.. list-table:: Stage times of T11 (twelve threads) against run T10
   :header-rows: 1

   * - stage
     - T10
     - T11
   * - synthesis
     - 51 s
     - 1 min 37 s
   * - floorplan with the partition, taps and grid
     - 3 min 43 s
     - 14 min 26 s, beside the partition's tree stage
   * - global placement, with the pins' placement
     - 2 min 26 s
     - 3 min 43 s
   * - resize and detailed placement
     - 2 min 52 s
     - 4 min 23 s
   * - clock tree and its repair
     - 2 min 51 s
     - 4 min 45 s
   * - global route and the slew repair
     - 4 min 11 s
     - 8 min 18 s
   * - detailed route
     - 53 min 40 s
     - 1 h 49 min 48 s (14.4 GB)
   * - fill and final report
     - 4 min
     - 3 min 17 s (2.0 GB)

The tree stage found 3,158 endpoints under the 10 ps hold margin and placed 2,219 hold buffers, and the global-route stage 232 more. Global routing left no overflow on any layer.

The first start of the global-route stage stopped in the slew hook's new pass for long nets, which read the slew report's pin ``u_ecc/fab0_req_addr[7]`` and found no pin by the escaped name, because a bus pin of the partition's block carries its index outside its name. The hook now takes such a pin by its plain name, and the stage ran again from the tree-stage database.

Long nets
---------

On T10 the two pins over the slew limit were the loads of two-pin nets of 176 um from the response merge's ``AO32x2`` drivers, and extraction read up to 61% more than the flow's placement estimate of 288 ps (464 ps). The hook's pass at 288 ps cannot catch such a net, so the top's flow now judges every net whose farthest load lies 100 um or more from its driver against 198 ps, 320 ps less that 61%, and gives each net that misses a stronger driver or one buffer (``POST_GRT_LONG_NET_LENGTH`` and ``POST_GRT_LONG_NET_TARGET`` in the top's configuration)::

    post_grt_repair: long nets judged against 288 ps, 44 misses
    post_grt_repair: nets of 100 um and more judged against 198 ps
    post_grt_long: g_channel[0].u_rsp/_2294_: 1 of 1 loads behind post_grt_long_slew_buffer_1 at (115.3, 171.3)
    ...
    post_grt_repair: long nets: 1 stronger drivers and 16 buffers
    post_grt_repair: slew misses on the global routes: 319 before, 43 after repair_design, 0 after 22 stronger drivers and 0 buffers of their own
    worst slack max -56.05
    worst slack min 10.01

The pass at 288 ps had already given 22 of the response merge's ``AO32x1`` drivers the ``AO32x2``. The pass for long nets then buffered 16 of those nets, 8 in each channel, each from a point 40% of the way to its one load, and gave one wire buffer a stronger drive. The stage's worst setup path again runs from ``scan_en`` into the partition, on the flow's constraints with ``scan_en`` free.

Detailed route and final report
-------------------------------

The router ended with no violations after iteration 6 (11,097, 1,907, 1,597, 69, 8, 8 and 0 after iterations 0 to 6; T10: 11,386, 1,984, 1,434, 49, 10, 10 and 0), in 1 h 45 min 48 s on twelve threads. Iterations 0 to 2 took 23, 34 and 21 minutes, against 54 minutes for T10's whole route, with the proofs of surviving mutants and a timing session on the partition beside them for the first hour. The flow's final report, on extracted parasitics with the flow's constraints, reads no hold violation, no slew, capacitance or fanout miss, and setup -44.30 ps from ``scan_en`` into the partition (75 endpoints), where T10 read -66.11 ps::

    finish max_slew_check_slack
    33.57472610473633
    max slew violation count 0
    max cap violation count 0
    hold violation count 0

``make long-nets-top`` (``scripts/long_nets.tcl``) then reads the 60 nets of 100 um and more on the final database. The worst load slew on extraction is 286.4 ps, on a net of 166 um from an ``AO32x2`` that the pass for long nets did not buffer, because the global routes' estimate put it under 198 ps. Extraction reads from 0.56 to 1.43 times the placement estimate on the 30 worst of these nets, so T10's 1.61 did not recur::

    extract   estimate  reach  loads net
        286.4     263.1    166     1 g_channel[0].u_rsp/_2600_
        265.2     255.9    163     1 g_channel[0].u_rsp/_2236_
        223.8     156.8    109     1 g_channel[1].u_rsp/net4852
        215.2     154.6    108     1 g_channel[1].u_rsp/net4836
        165.2     261.3    166     1 g_channel[1].u_rsp/_2245_

The nets named ``net48..`` and ``net49..`` are the second halves of the buffered nets. The script fails where it finds no long net, and it did so with a length of 100,000 um. OpenSTA on the final database with the extracted parasitics, the propagated tree and each of sign-off's mode SDCs at SS gives setup +13.73 ps in ``ecc_on`` and ``ecc_off``, from ``pwr_iso_en`` through the request sort into channel 0's request register (``u_req/out_valid[2]``), the path that the sort by the isolation after the edge adds, and +8,757.95 ps in ``shift``. T10's worst, -13.35 ps in ``ecc_on`` at ``scan_out[10]``, does not appear. These figures rest on the partition's tree-stage view.

.. image:: pictures/t11_iecc_route.png

The picture shows T11's final database with the supply straps hidden (``scripts/layout_picture.tcl``): the shell's strip along the north edge, and the partition's abstract below it.

Checks
------

- ``tests/xprop/run_switch_off.sh`` on T11's final database with P12's global-route database: ``XPROP PASS switch_off: 11 of 11 checks passed`` (1,725 cycles, 248 and 287 requests). The partition's netlist holds the scan chains, the tree and the repairs of global route, not those of a detailed route and ECO.
- ``signoff run --early`` passes on P12's global placement (placement, exceptions, constrained, sdc), and a clean clone's ``make ci`` passed as a whole beside these runs.
- Not run on this layout: ``signoff``, flat timing, ``make measure``, the scan flush, the netlist BIST, the IR checks, the macro checks, the hold of the mode SDCs at FF and the hand-off views, because neither level is finished. The partition's detailed route, its ECO and the top on its final views remain to be run.
