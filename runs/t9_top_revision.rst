Top level rebuilt on the revised partition
==========================================

Run T9 builds the top level from synthesis on the final views of run P10, the partition rebuilt on the revised request port and the macros' check derate, after P10's ECO. It ran ``make top-finish PARTITION_STAGE=6_final`` on eight threads from 22:26, beside P10's whole sign-off run, and then ``make top-eco-once``. The partition's views were written from its final database before the build started, so the top's placement, tree, routes and ECO all stand on the timing of the partition that signs off.

.. image:: pictures/t9_iecc_merged.png
   :width: 600

The picture shows the top's GDS with the partition of P10 merged in, drawn with the routing metals M2 to M7 only (``scripts/gds_picture.py``): the shell's strip along the north edge and the partition below it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 1 min 24 s
     - 0.8 GB
   * - floorplan, its timing repair, macro, taps and grid
     - 6 min 59 s
     - 0.8 GB
   * - global placement, with the pins' placement
     - 4 min 39 s
     - 1.4 GB
   * - resize and detailed placement
     - 4 min 51 s
     - 0.9 GB
   * - clock tree and its repair
     - 5 min 35 s
     - 1.1 GB
   * - global route and the slew repair
     - 8 min 0 s
     - 1.7 GB
   * - detailed route
     - 2 h 27 min 47 s
     - 14,860 MB
   * - fill, final report and GDS merge
     - 5 min 28 s
     - 2.0 GB

From synthesis to the merged GDS took 3 h 5 min, 22:26 to 01:31, of which the detailed route took 2 h 28 min, partly beside the partition's sign-off run, which ended at 00:09. The router ended with no violations after iteration 6 (11,243, 1,921, 1,486, 96, 13, 13 and 0 after iterations 0 to 6), and the antenna check found none.

The slew repair after global routing read 112 misses on the global routes, 44 after the flow's ``repair_design`` and none after 21 stronger drivers and one buffer of its own::

    post_grt_repair: slew misses on the global routes: 112 before, 44 after repair_design, 0 after 21 stronger drivers and 1 buffers of their own
    worst slack max -14.26
    worst slack min 10.01

The setup figure is on the flow's constraints, which leave ``scan_en`` free so that the flow repairs every mode at once; its worst paths start at ``scan_en``.

ECO
---

``make top-eco-once`` took 10 min 23 s: sign-off's extraction, the skew ECO, the threshold-voltage ECO, and the flow's final report and GDS. The skew was within the target at both corners, so the skew ECO made no swap::

    eco_skew: before the swaps: slow 50.5 ps (331.5 to 382.0 ps), fast 42.5 ps (185.0 to 227.5 ps), setup WNS -33.35 ps, hold WNS 1.67 ps

The threshold-voltage ECO made 34 swaps and took the flow's timing on sign-off's parasitics to setup +11.09 ps and hold +8.02 ps, with one slew miss left, which it could not mend (section Slew miss). The flow's final report then reads no setup or hold violation and that one slew miss::

    max slew
    Pin                                    Limit    Slew   Slack
    g_channel[0].u_rsp/_4718_/B2          320.00  336.36  -16.36 (VIOLATED)

Slew miss
---------

The pin is the only load of a two-pin net 172 um long, from ``g_channel[0].u_rsp/_4717_`` at x = 184.8 um to ``g_channel[0].u_rsp/_4718_`` at x = 12.6 um, in the shell's strip. Its driver is an ``AO32x2_ASAP7_75t_SL``, the kit's strongest AO32 at the fastest threshold voltage, so neither a swap nor a stronger drive of the same cell mends it. Three repairs were tried:

- the slew repair after global routing (``scripts/post_grt_repair.tcl``) and the flow's repairs read no miss on this net, since they judge the global routes' estimate;
- ``make top-eco-route-once`` (``scripts/eco_repair.tcl``) read no slew miss on the same estimate, made no change, and was stopped as it began a detailed route of the whole die for nothing;
- ``scripts/eco_repair.tcl`` now also repairs the slew misses that sign-off's parasitics show, after those of the estimate. Run again, it read this one miss on the SPEF and gave the net one buffer of its own (``eco_spef: g_channel[0].u_rsp/_2288_: 1 of 1 loads behind eco_spef_slew_buffer_1 at (116.1, 170.9)``), and two nets were to be routed again. The router's first iteration visits the whole die. It stood at 774 violations at 60% of that iteration, 27 minutes after the ECO started, and was stopped, as on runs P8 and E1. It wrote no database, and the top's final database is still the one from ``make top-eco-once`` (checked byte for byte against its copy in ``build/flow/iecc/route_snapshots/t9_pre_route_eco``).

The miss stands in ``signoff/pending`` (row ``iecc:electrical``). The slew repair after global routing judges an estimate that put this net under the limit; that repair or the placement that set the two cells 172 um apart is where the cause lies, and neither was changed in this run.

Sign-off
--------

``signoff run signoff/iecc.toml --record`` ran on the top's final database from 02:25 to 03:09 (44 min), after P10's whole run had passed, with the row ``iecc:electrical`` in ``signoff/pending``. An earlier start on the same database, at 01:49, was stopped after its electrical check had failed on that pin and while the routed ECO ran; it wrote nothing that this run reads::

    OPEN  electrical   16 of 19 items passed, 119 s
            fail slew/ecc_on/SS: 1 pins over; worst g_channel[0].u_rsp/_4718_/B2 0.3364 ns (at most 0.32) [open: ...]
            fail slew/ecc_off/SS: (the same pin)
            fail slew/shift/SS: (the same pin)
    PASS  slack        45 of 45 items passed, 127 s
    PASS  ir           3 of 3 items passed, 516 s
    PASS  sdc          29 of 29 items passed, 1404 s
    PASS  lvs          7 of 7 items passed, 2462 s
    PASS  drc          3 of 3 items passed, 2628 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN iecc (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The earlier start had failed electrical on the same three items before the row was written. Every other check passes in the recorded run, among them lock, placement, size, grid, structure, macros, parasitics, equiv, crossings, corners, bench, design, coverage, rtl, gatesim, power, routing, exceptions, clocks, constrained and mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - T7 after its ECO
     - T9 after its ECO
     - limit
   * - setup slack at SS (ps)
     - +141.0
     - +109.0, ``fab1_req_valid`` to a clock gate's enable in channel 1's request port
     - not negative
   * - hold slack (ps)
     - +6.7 at FF
     - +8.0 at FF
     - not negative
   * - slew and capacitance misses
     - none
     - one pin at SS, 336.4 ps (288.2 ps at TT, 266.6 ps at FF)
     - none
   * - static IR drop, VDD, VDD_ECC and VSS (estimate)
     - 0.28%, 0.56%, 0.31% on the whole workload run
     - 0.28%, 0.58%, 0.32% on the storm
     - 1.2%
   * - power with the partition (mW at TT, estimate)
     - 83.1 on the whole workload run
     - 86.1 on the storm, of it 81.5 in the partition
     - recorded
   * - clock skew at SS (ps)
     - 45.3
     - 50.5
     - 62.5
   * - wire length (um)
     - 174,566
     - 174,179
     - recorded

The figures are in ``runs/signoff.csv``. The slack in every mode rests on the partition's timing views, as sign-off notes, and on the macros' typical-only views, so paths through a macro are estimates.

Hand-off
--------

``make handoff -j3 HANDOFF_PARTITION_RUN=P10 HANDOFF_TOP_RUN=T9`` wrote the views of both levels from the final databases in 12 min 14 s, beside the top's sign-off. ``make handoff-check`` then passed in 5 min 48 s::

    read_back: PASS, 15 sessions read the views back
    power_intent: state shift: ss_ecc ON, clamp = 0, scan_en = 1, iso_q$_SDFF_PN1_ free
    power_intent: 1249 clamps checked on 32 enable nets
    power_intent: result PASS

``make handoff-bad`` passed in 1 min 46 s: ``checks_bad: PASS, each of 6 cases fails on its fault``, among them ``power_intent_signal``, which gives the UPF ``iso_q`` as its isolation signal. The manifest names commit de7c2df with a dirty tree, because this record and the documents were not yet committed when it was written.

Project checks
--------------

On P10 and T9 after their ECOs (the partition's halves of ``make measure`` and ``make scan-flush`` are in P10's record):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``make measure`` (the top's half)
     - passes: skew 50.5 ps at SS and 42.5 ps at FF, insertion 382.0 ps at SS, utilization 49.0% of the core, SLVT 14.0% of cells
     - 1 min 55 s
   * - ``make xprop-netlist``
     - ``XPROP PASS switch_off: 11 of 11 checks passed``
     - 3 min 40 s
   * - ``make flat-timing``
     - fails on hold: -5.8 ps at FF in ``ecc_on``, ``ecc_off`` and ``shift`` over 5 endpoints (-17.1 ps in all), worst ``scan_in[25]`` to ``u_ecc/u_ch0/u_rsp/g_entry[2].tag_value[2]``, the first flop of the partition's chain 19; hold +12.9 ps at SS; setup met in every mode, +2.0 ps at SS (``u_ecc/u_ch1/u_pcache/buffer_index_q[7]`` to ``u_ecc/u_ch1/u_pairq/older_q[2][4]``)
     - 13 min 28 s
   * - ``make scan-flush`` (the top's half)
     - ``scan_flush: PASS iecc, 30 chains flushed``: 27,880 scan flops, and every one of 1,076 clock gates passed the clock in each of 1,985 shift cycles
     - 8 min 23 s
   * - ``make bist-netlist``
     - ``bist: PASS iecc, every macro passes and each faulty macro is reported``, in the good run and in each of ten runs with one faulty macro
     - 14 min 58 s

These checks ran side by side on the top's final database from ``make top-eco-once``, which is the top's final database (section Slew miss). Flat timing now meets setup at SS, which missed by 1.75 ps on P9 and T7, and misses hold at FF at the scan input of one partition chain, which met by 1.0 ps there. Its hold miss stands in ``signoff/pending`` (row ``flat_timing``); the path was not traced further.

Bad inputs, and what did not run
--------------------------------

``make checks-bad`` ran on P10 and T9 in 28 min 56 s and failed: its layout checks' cases passed (``checks_bad: PASS, each check fails on its bad input``), and then ``tests/measure_bad.sh`` missed one case, ``measure_bad: FAIL flat_timing missing SPEF let this pass: FAIL build/measure/bad/missing.spef does not exist``. Flat timing did fail on the missing SPEF, but it names every input by its absolute path, which the case's expected message did not allow for, so the target stopped before ``tests/flat_timing_bad.sh``. With the expectation corrected, ``bash tests/measure_bad.sh`` passed (3 passed, 0 failed, 3 min 17 s) and ``bash tests/flat_timing_bad.sh`` passed (3 passed, 0 failed, 1 min 16 s), each run on its own. ``make checks-bad`` then ran again as a whole and passed in 24 min 56 s: ``checks_bad: PASS, each check fails on its bad input``, ``3 passed, 0 failed`` in each of the other two scripts.

No clean checkout's ``make signoff`` has run, and ``make ci`` was not run locally in this session; nothing that it runs changed.
